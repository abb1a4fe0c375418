Flat timing 1
=============

``make flat-timing`` timed both levels flat in sta: the top's final
netlist of top route 4 with the lane's final netlist (after its routing
repair, lane route 5) for each of the four lanes, each lane's SPEF read
with ``-path`` for its instance, the top's SPEF, and the top's constraints
in both modes. Setup and hold were checked at SS and hold at FF.

The first run read the constraints before the clocks were propagated, so
the port budgets were set against an ideal clock and every scan enable
path missed hold by about 350 ps. ``scripts/flat_timing.tcl`` now sets
the tree as built before it reads the constraints, as the flow does.

=============  ==========================  ==========================
session        setup (worst, total)        hold (worst, total)
=============  ==========================  ==========================
SS, func       -100.4 ps, -1,223 ps        -63.8 ps, -5,411 ps
SS, shift      +409.2 ps                   -63.8 ps, -4,986 ps
FF, func       --                          -75.9 ps, -24,233 ps
FF, shift      --                          -75.9 ps, -23,055 ps
=============  ==========================  ==========================

The worst setup path runs from ``scan_en`` to the SE pin of a deskew input
clock gate, as in the top's own sign-off run (-147.0 ps there, with the
top's view of the lanes). The worst hold paths start on lane flops and end
on the top's first flops: ``u_lane2/u_eb/read_block[95]`` into the deskew
input register at SS, and ``u_lane0/u_status/header_errors[4]`` into the
top's status register at FF (-59.6 ps in the top's sign-off run). The
top repaired hold only after its tree, on estimated wires, and not after
routing.

Each session reported 1,148 drivers without parasitics and 1,594 partly
annotated, the nets that cross a lane's edge, whose lane part hangs on the
lane's port net and is not read. Two endpoints are unconstrained.
