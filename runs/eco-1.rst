ECO 1, elastic buffer window
============================

The late change (Late change: elastic buffer window) was applied to the
signed-off lane database of lane route 7 by ``make eco-src lane-eco-synth
lane-eco-apply lane-eco-abstract``, four threads. The frozen RTL and
flow stay as they are. ``make eco-src`` copies the sources to
``build/eco/src`` and applies ``eco/01-window-rtl.patch`` (lane RTL and
the Murphi block model) and ``eco/02-window-bench.patch`` (bench,
reference model, bench data and run lists).

Patch
-----

``u_eb`` gains the low mark as an input. The insert request needs the
fill below both marks, and ``adjust_count`` becomes two 8-bit counts,
inserts in bits 7 to 0 and drops in bits 15 to 8, both cleared at a
flush. No port, no flop and nothing in the top changes. The patched
Murphi model passes with 637,050 states (``make eco-model``, 68 s). The
bench of the patched copy passes all twelve runs of the ECO's lists,
``window`` among them (see Verification, section ECO bench).

Stage
-----

The patched lane is synthesized with the lane's own settings, and every
register input, clock gate enable, macro input and output port of the
new netlist is matched by name with the signed-off database and its cone
compared by structure. Cones of different structure are simulated and,
where they agree, proved equal with ABC. Only cones that differ are
copied::

   endpoints compared: 2282
   same structure: 2094
   restructured, proved equal: 171
   changed: 17 (0 of them equal on 4096 random patterns but not proved)
   registers added: 0
   registers removed: 0

The 17 changed registers are ``u_eb/adjust_count[15:0]`` and
``u_eb/insert_request``, as the specification of the change states.

========================================  =======
cells copied from the new netlist         62
spare cells used (OA21x2)                 1
cells placed, every other cell locked     61
dead cells removed                        53
cells resized                             0
nets routed again                         123
router markers after detailed route       0
========================================  =======

The stage checks the result against the start database itself and stops
on any difference in die, core, pin shapes, macro places, supply grid
shapes or scan chain order::

   outline, pins, macros and supply grid unchanged; 8 chains, 0 registers added, 0 removed

``make lane-eco-check-bad`` moves a macro by one database unit and sees
that check fail.

Timing, flow report
-------------------

=====================  ============  ============
figure                 lane route 7  ECO 1
=====================  ============  ============
setup at SS            +15.5 ps      +15.6 ps
hold at SS             +15.5 ps      +16.6 ps
setup at FF            +101.6 ps     +101.7 ps
hold at FF             +5.2 ps       +5.4 ps
=====================  ============  ============

Sign-off
--------

The ECO's own sign-off configuration (``signoff/lane_eco.toml``) takes
the lane's locked limits unchanged, the shared lane settings, the patched
copy's design and bench, and a ``[frozen]`` table that starts from the
signed-off ``6_final.odb`` and keeps ports, pins, pin order, outline,
clock tree and placement, with the elastic buffer's removed dead cells as
the one exception. Mutants are drawn in the changed modules only. Its
first whole run passed every check but ``record``, which had no row for
the new configuration yet, and it was run again with ``--record``, which
ends ``SIGNOFF PASS lane_eco: 29 passed``::

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 53 changes

=============================  ============  ============
figure                         lane route 7  ECO 1
=============================  ============  ============
setup at SS                    +13.8 ps      +13.9 ps
hold at FF                     +0.2 ps       +0.6 ps
cells added, removed, resized  --            61, 53, 0
cells moved                    --            0
nets routed again (sign-off)   --            236
cell area                      2,168.2 um2   2,169.0 um2
power on the workload          22.8 mW       22.8 mW
drop, VDD and VSS              0.43, 0.33%   0.43, 0.33%
coverage, lines and branches   97.9, 96.3%   99.5, 99.5%
mutants, all and control       28/30, 15/20  26/30, 15/20
=============================  ============  ============

Sign-off counts 236 nets routed again where the stage counted 123; the
difference was not looked into. The mutants of the ECO run are drawn in
``elastic_buffer`` and ``lane`` only, and all those on changed lines were
caught.

Hand-off and own checks
-----------------------

``make handoff-lane`` wrote the ECO lane's views into
``build/handoff/lane`` (GDS, LEF, Liberty at SS, TT and FF each in a
session of its own, netlist, SPEF and the SDC of each mode) and read each
back. On the lane of lane route 7 the project's own checks passed::

   SCAN PASS: 8 chains, 0 failing, 288 shift cycles
   FOURSTATE PASS: 9 control outputs, 0 failing, 600 cycles
   ok: utilization 63.6%: 2184.7 um2 of cells (16.5 of them taps) in 3433.7 um2 of free core, halo 1.08 um
   ok: SLVT share 1.2%: 197 of 16232 cells

The scan and area checks read the lane's own final database, not the
ECO's; the ECO stage checked the chains of its result itself. The top
with the ECO lanes was not signed off and its views were not written,
because the top has not reached GDS on its new outline.

Not checked
-----------

The stage's retry after a pin without access point (DRT-1231) never ran.
The spare distance of 10 um and the ideal places of the new cells are
the stage's own choices, and the frozen check's exception for ``u_eb``
also hides a move inside it, which the stage's own lock check covers.
