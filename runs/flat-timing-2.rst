Flat timing 2
=============

``make flat-timing`` on the layouts of lane route 6 (as rebuilt, see top
route 6) and top route 6 after its two repair rounds: both final
netlists, each lane instance's SPEF read with ``-path``, the top's SPEF,
the top's constraints in both modes, one corner and mode a session.

=============  ==========================  ==========================
session        setup (worst, total)        hold (worst, total)
=============  ==========================  ==========================
SS, func       +10.2 ps                    +7.4 ps
SS, shift      +416.5 ps                   +7.4 ps
FF, func       --                          -14.2 ps, -37.7 ps
FF, shift      --                          -14.2 ps, -37.7 ps
=============  ==========================  ==========================

The check fails at FF on four endpoints, all on paths from a lane's flop
into the top's first flop:
``u_lane1/u_eb/insert_request`` into ``insert_request[1]`` (-14.2 ps) and
``u_lane2/u_eb/read_block`` bits 104, 130 and 95 into the deskew input
registers of lane 2 (-9.1, -8.4 and -6.0 ps). The top's own sign-off,
which times the lanes through their Liberty views, meets hold at FF by
+5.4 ps. The sessions again reported 1,106 drivers without parasitics
and 1,591 partly annotated: the nets that cross a lane's edge, whose
lane part hangs on the lane's port net and is not read. Such a net is
timed with less wire than it has, which makes its data early, so part of
the gap may come from the check itself; that was not separated from
the gap between the lane's view and its netlist. Against flat timing 1
(top route 4) setup at SS went from -100.4 to +10.2 ps and hold at FF
from -75.9 to -14.2 ps.
