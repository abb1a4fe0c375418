Lane route 7, the repair session's dont-use list and the output hold budget
===========================================================================

The repair stage after detailed routing (``flow/lane/eco.tcl``) loads the
routed database with ``load_design``, which sets no dont-use list. Lane
route 6 therefore took seven HB4xp67 cells as hold buffers there, although
every other stage bars ``*xp*`` cells. The stage now calls
``set_dont_use`` with the flow's list before it repairs. The lane was
then rebuilt from the saved detailed route of lane route 6 (``make
lane-eco lane-final lane-abstract``), so placement, tree and routing are
those of lane route 6, and only the repair, the fill and the views are new.

Results
-------

The repair found no setup violation and seven hold endpoints, and put a
buffer of an allowed size on each::

   [INFO RSZ-0046] Found 7 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

The final netlist has no HB cell. The whole sign-off run of the lane
(sign-off 5, ``signoff run signoff/lane.toml -j 4``) ends::

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

============================  ============  ============
figure                        lane route 6  lane route 7
============================  ============  ============
setup at SS                   +13.7 ps      +13.8 ps
hold at FF                    +7.6 ps       +5.2 ps
cells after routing           16,232        16,232
cell area                     2,166.4 um2   2,168.2 um2
power on the workload         22.8 mW       22.8 mW
drop, VDD and VSS             0.43, 0.33%   0.43, 0.33%
HB cells                      7             0
============================  ============  ============

The die area goal (at most 4,292.4 um2) passes at 4,292.4 um2. The hold
figure fell by 2.4 ps, because the seven buffers of allowed sizes are
faster than the HB4xp67 cells they replace.

Output hold budget
------------------

Flat timing 3 read the lane port budgets against the top at all four
placements. The lanes' outputs to the top were promised to hold only
until the lanes' mean clock arrival (``output_ns`` minimum 0), while the
top's registers that capture them were clocked up to 80 ps later, and
the transmit words' budget allowed 130 ps of top wiring where lane 0's
route to the east edge took 218 ps. The budgets now hold the channel
outputs 45 ps past the mean and give the transmit words 260 ps of top
wiring (``constraints/lane_func.sdc``, ``signoff/lane_common.toml``), and
the lane's repair stage was run again on them.

A first try at 50 ps left one output 0.07 ps short in sign-off, and a
hold margin of 10 ps in the repair then added 156 buffers, moved the
cells around them and left 42 router markers, so neither was kept. At
45 ps the repair added 7 hold buffers and routed 385 nets again without a
marker, and the lane's whole sign-off run ends::

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with +13.8 ps of setup at SS and +0.2 ps of hold at FF. That hold figure
is the output hold of ``eb_block[35]`` against the 45 ps budget; between
registers hold is +5.2 ps at FF. The repair stage keeps 5 ps of hold in
hand on its own extraction, and sign-off read that output 4.8 ps lower.
