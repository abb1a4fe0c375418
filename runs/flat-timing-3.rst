Flat timing 3
=============

``make flat-timing CHECK_THREADS=4`` timed the lane of lane route 7 four
times inside the top of top route 6, at SS and FF in both modes, setup
and hold in each. The check now reads each level's netlist and SPEFs from
its own sign-off run (``layout/final.v`` and ``parasitics/CORNER.spef``
under ``build/signoff/lane``, sign-off 5, and ``build/signoff/lttpr``,
sign-off 4). Other inputs can be named by the ``FLAT_*`` variables of
``scripts/checks.mk``. The inputs had the same checksums before and after
the run.

Parasitics
----------

Flat timing 2 read each lane's SPEF with ``-path`` before the top's.
The top's read then started a new network for every net that reaches a
lane pin, and the lane's part of that net was lost. ``lane_insert_request[1]``
was timed with no wire at all, against 15.34 fF of wire in the two
extractions (6.91 fF in the top, 8.42 fF in the lane). Reading the top
first does join the two parts in this sta, but only 9.26 fF remain,
because the 6.08 fF of coupling capacitance on the lane's port node is
not counted.

The check therefore writes one flat SPEF a corner with
``scripts/stitch_spef.py``. Every lane net is renamed under its instance.
A lane net that reaches a port is merged into the top net at that lane
pin, and its subnodes are numbered into the top net's own, so that each
net across a lane's edge is one RC network. In this run 410 port nets of
each lane were joined, none was left without a top net, and the session
read ``lane_insert_request[1]`` with 15.34 fF of wire and no warning. The
SS sessions read both levels' ``SS.spef`` and the FF sessions their
``FF.spef``. Sign-off extracts each corner with the kit's one set of
rules, so the two files of a level are identical and the corners differ
in their cell libraries only. The flow's ``6_final.spef`` of each level
holds the same nets and values. Coupling between the top's wires and the lane wires under them is
in neither extraction and is not timed.

Each session fails if a driver that has a load lacks parasitics or if a
driver's network misses one of its loads. A driver that reaches no load
pin needs none and is left out, and the session prints the count. All
1,106 drivers reported here are of that kind: 740 dummy clock loads, 320
spare cells (80 in each lane), 44 unused tie cells and the unused inputs
``reg_addr[1:0]``.

=================================  =====================  ================
run                                drivers without        partly annotated
                                   parasitics
=================================  =====================  ================
flat timing 2                      1,106                  1,591
same reading, lane route 7         1,106                  1,591
flat timing 3                      1,106, none with load  0
=================================  =====================  ================

Results
-------

=============  ===========  ===========  =====================  ===========
session        setup,       setup,       hold, flat timing 2    hold,
               timing 2     timing 3                            timing 3
=============  ===========  ===========  =====================  ===========
SS, func       +10.2 ps     +1.5 ps      +7.4 ps                +7.4 ps
SS, shift      +416.5 ps    +416.5 ps    +7.4 ps                +7.4 ps
FF, func       not run      +191.0 ps    -14.2 ps, -37.7 ps     +5.2 ps
FF, shift      not run      +622.7 ps    -14.2 ps, -37.7 ps     +5.2 ps
=============  ===========  ===========  =====================  ===========

All eight pass with no negative slack. The worst setup path runs from
``tx_ready0`` into lane 0's transmit gearbox, which now sees the lane's
part of its wires. The worst hold path at FF is inside the lanes
(``u_tx_gearbox/queue_block``), +5.18 ps as in the lane's sign-off 5. Two
endpoints stay unconstrained, the first stages of the two reset
synchronizers. Note that the top's constraints take their port reference
from the mean clock arrival of every register in the session, the lanes'
included: 389.6 ps at SS against 379.1 ps in the top's own sign-off, and
252.0 against 246.2 ps at FF. The flat run therefore times the top's
ports about 10 ps (SS) and 6 ps (FF) later than the top's sign-off does.

The hold miss at FF
-------------------

The 14.2 ps miss of flat timing 2 came from the check itself. On the path
from ``u_lane1/u_eb/insert_request`` into ``insert_request[1]`` (FF,
func), the lane's part of two boundary nets was missing:

=======================================  =============  =============  ==============
term                                     flat timing 2  flat timing 3  top alone,
                                                                       lane_fast view
=======================================  =============  =============  ==============
top clock at ``u_lane1_clock4011/Y``     120.77 ps      120.98 ps      121.30 ps
clock latency in the lane, to CLK        113.41 ps      115.59 ps      in the arc
clock to output, CLK to ``output508/Y``  47.87 ps       56.75 ps       in the arc
view arc, ``core_clk`` pin to port       --             --             185.79 ps
boundary wire to ``_690_/B``             0.00 ps        13.78 ps       4.66 ps
``_690_`` (AND2x2)                       15.78 ps       26.39 ps       23.79 ps
wire to D                                16.24 ps       16.24 ps       16.24 ps
data arrival at D                        314.07 ps      349.72 ps      352.67 ps
capture clock at ``insert_request[1]``   318.01 ps      318.01 ps      318.01 ps
slack                                    -14.20 ps      +21.48 ps      +24.43 ps
=======================================  =============  =============  ==============

The data now arrives 35.7 ps later. The lane's part of its clock net adds
2.2 ps of latency, the lane's output buffer drives 15.7 fF instead of
0.6 fF (+8.9 ps), the boundary wire adds 13.8 ps, and the slower edge
makes the top's AND gate 10.6 ps slower. The top's capture clock is the
same. The other three paths now have +52.7 ps (``read_block[104]``),
+50.8 ps (``[130]``) and +49.0 ps (``[95]``). The top alone, through
``lane_fast.lib``, gives +24.4, +58.7, +53.0 and +49.0 ps on the same
four paths, so the view is within 6 ps of the flat netlist here. Its arc
ends 5.5 ps later at ``_690_/B``, and its sharper output edge makes the
AND gate 2.6 ps faster. The view holds nominal delays. A view written
again in sta from the lane's netlist, SPEF and constraints matched
``lane_fast.lib`` to the last digit with and without the lane's derates,
and the top's session applies its early derate to the arc. With the
reading of flat timing 2 on today's inputs the four paths give -14.3,
-9.0, -8.2 and -5.9 ps.

The lane's budget tells a different story. ``output_ns`` with a minimum
of 0.0 promises only that a lane output does not change before the mean
clock arrival at the lane's registers, 235.5 ps for lane 1 at FF. The
top needs ``eb_insert_request`` held until 271.8 ps (mean + 36.3 ps),
because it captures at 318.0 ps, 82.5 ps after that mean. The lane holds
it until 293.3 ps (mean + 57.8 ps), so the path passes on the lane's
actual delay and not on its budget. Over all channel outputs the top
needs up to mean + 61.6 ps at FF and mean + 80.0 ps at SS, and the lanes
hold from mean + 49.1 ps at FF and mean + 89.7 ps at SS. The term that
differs is the top's clock at its lane-facing registers, not the view.

Port budgets
------------

The check prints, for each lane and budget group of the lane's sign-off
configuration, the worst flat slack through the lane's ports and the
top's margin against each window: its arrival at a lane input and its
required time at a lane output, both against the lane's mean clock
arrival (late for setup, early for hold). Group 2 holds the phy ports,
group 3 the channel ports. Functional mode:

=======  =====  ======  ==========  ==========  ==========  ==========
lane     group  side    SS setup    SS hold     FF setup    FF hold
                        margin      margin      margin      margin
=======  =====  ======  ==========  ==========  ==========  ==========
u_lane0  2      input   +20.3 ps    +20.9 ps    +40.5 ps    +11.4 ps
u_lane0  2      output  -120.1 ps   +79.3 ps    -45.3 ps    +59.4 ps
u_lane0  3      input   +63.3 ps    +33.0 ps    +113.8 ps   +12.5 ps
u_lane0  3      output  +140.7 ps   -57.6 ps    +165.3 ps   -57.2 ps
u_lane1  2      input   +27.6 ps    +57.6 ps    +73.7 ps    +37.6 ps
u_lane1  2      output  -4.6 ps     +56.9 ps    +29.6 ps    +28.9 ps
u_lane1  3      input   +61.1 ps    +25.8 ps    +111.4 ps   +10.2 ps
u_lane1  3      output  +139.5 ps   -71.6 ps    +164.4 ps   -59.6 ps
u_lane2  2      input   +10.4 ps    +52.2 ps    +45.3 ps    +30.0 ps
u_lane2  2      output  -103.4 ps   +77.3 ps    -43.7 ps    +53.2 ps
u_lane2  3      input   +63.2 ps    +36.9 ps    +113.7 ps   +14.2 ps
u_lane2  3      output  +132.1 ps   -50.0 ps    +157.3 ps   -50.5 ps
u_lane3  2      input   +4.8 ps     +55.2 ps    +49.9 ps    +31.0 ps
u_lane3  2      output  +8.8 ps     +50.9 ps    +37.4 ps    +24.8 ps
u_lane3  3      input   +61.0 ps    +34.8 ps    +111.2 ps   +9.9 ps
u_lane3  3      output  +141.6 ps   -80.0 ps    +166.2 ps   -61.6 ps
=======  =====  ======  ==========  ==========  ==========  ==========

In shift mode (group 4, 6.5 ns windows) every setup margin exceeds
2,397 ps and the output hold margins equal those above. Every flat slack
through the lanes' ports is positive. ``make flat-timing`` fails on 21
budget lines such as::

   FAIL: SS func u_lane3 group 3 output hold budget: the top misses it by 80.0 ps at u_lane3/eb_block[8]
   FAIL: SS func u_lane0 group 2 output setup budget: the top misses it by 120.1 ps at u_lane0/tx_data[19]

The second kind comes from the west lanes' transmit words. From
``u_lane0/output546`` to the port ``tx_data0[19]`` the top's buffered
route takes 217.7 ps at SS, and with its 28 ps of uncertainty this
exceeds the 130 ps that the phy window allows beyond the top's 330 ps.

Proposed fix
------------

Keep the design and change the lane's channel output window to
``output_ns = [-0.085, 0.611]``, so that each lane holds its channel
outputs 85 ps past its mean clock arrival (the top needs 80.0 ps at SS).
The lanes hold them from 49.1 ps at FF, so the lane's own hold repair
would add about 36 ps on its fastest channel outputs, where the flat
setup slack is at least +322 ps at SS. The phy output window should
become ``[0.0, 0.59]``. Lane 0 delivers ``tx_data[19]`` 136 ps after
its mean at SS, so the lanes keep ample room. The other remedy
is in the top: clock the registers that capture lane outputs no later
than the lanes' mean (``insert_request[1]`` is clocked 82.5 ps after it,
behind ``wire4013`` and a 52.6 ps wire to ``clkbuf_leaf_29_core_clk_regs``).
Either change needs a new run of this check.

Bad inputs
----------

``make flat-timing-bad`` passed. With the lane's sign-off folder named at
a path that does not exist, both stitches and all four sessions failed
(``FAIL: missing``). With the first net across a lane's edge
(``eb_adjust[0]`` of ``u_lane0``) taken out of the stitched FF SPEF, the
session failed on the count::

   FAIL: FF func annotation: 1 unannotated drivers with loads, 0 partly annotated (of 1107 and 0 reported)

Not run
-------

The TT corner was not timed, nor were the top and lane sign-off runs
repeated. The budget margins are read at the lane cells next to each
port, so the lane's part of a port wire counts on the top's side. The
view comparison and the replay of flat timing 2's reading were single
sta sessions outside make, on the FF corner and the functional mode only.
The top was routed against the abstract of lane route 6. Lane route 7
kept its placement, tree and routing, and the two levels are joined by
pin name.
