ECO 3, the late change on lane route 11 (trial)
===============================================

The late change was applied to the lane of lane route 11 (the RTL with
the fill count from 72 bits) with ``make eco-src lane-eco-synth
lane-eco-apply``, four threads, at commit ``7614cbe``. The top's final
database did not exist yet, so ``LANE_ECO_TOP`` named top route 22's
detailed route (``5_2_route_drt.odb``) for the M5 wires over the lanes.
The repair rounds after it move some of those wires, so this run stands
only until the ECO lane is applied again after the top's final stage.

Cone comparison
---------------
The first try stopped in the comparison with 20 errors, for example::

   FAIL: added register u_tx_gearbox/_7142_: no scan flop in the database has its clock
   FAIL: new net u_tx_gearbox/_0714_ comes from flop u_tx_gearbox/_7142_, which the database lacks
   FAIL: added ENA gate:u_tx_gearbox/_7142_: clock gates, macro pins and ports must match by name

Synthesis leaves nine registers of ``u_tx_gearbox`` with numbers for
names, and the patched RTL, which changes only the elastic buffer and the
lane, shifted those numbers by 58 (``_7142_`` to ``_7150_`` against the
database's ``_7200_`` to ``_7208_``). The comparison now pairs such
registers by the values of their next-state cones on random patterns, with
every numbered register read as its class (``flow/lane_eco/compare.py``)::

   numbered registers paired by function: 9
     paired u_tx_gearbox/_7142_ with u_tx_gearbox/_7200_
   changed: 17 (0 of them equal on 4096 random patterns but not proved)

Every pair then goes through the same comparison as a named register,
with ABC's cec where the structure differs. The 17 changed registers are
those of ECO 1 and ECO 2.

Result
------
::

   [INFO FLW-1401] 1 s: 9107 shapes of the top's wiring kept clear
   [INFO FLW-1401] 1 s: 67 cells added, 17 endpoints connected
   [INFO FLW-1401] 1 s: 52 dead cells removed
   [INFO FLW-1401] 2 s: 4 spares used
   outline, pins, macros and supply grid unchanged; 8 chains, 0 registers added, 0 removed
   nets routed again: 180
   routing markers: 0

``signoff run signoff/lane_eco.toml -j 5 --out build/signoff/lane_eco-trial``
passed every check but ``record`` (29 passed), whose figures are still
ECO 2's on lane route 8 (power 13.00 mW against 22.76 mW, before the
macros' clocks were gated). Setup +9.4 ps at SS, hold +7.5 ps at FF, port
skew 31.5 ps at SS, frozen 7 of 7. The figures were not recorded, and the
ECO top was not built on this run.
