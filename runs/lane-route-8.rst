Lane route 8, the lane rebuilt from a clean build folder
========================================================

The build folder was empty at the start of this round, so the lane was
built again by the committed flow at ``a9c280d``, stage by stage as
``make signoff`` orders them (``lane-synth`` to ``lane-final`` and
``lane-abstract``), each stage on four threads and detailed routing on
eight. Lane route 7 had not been built that way: it reran only the repair
stage on the saved detailed route of lane route 6, whose placement and
routing came from an earlier state of the flow. Lane route 8 is therefore
a new layout of the same netlist, outline, pins and macros.

Stage times: synthesis 96 s, floorplan 80 s, placement 249 s, clock tree
99 s, global route 275 s, detailed route with its repair stage
2,991 s, finishing 135 s, abstract at three corners 98 s.

Sign-off 9 of the lane, ``signoff run signoff/lane.toml -j 4 --record``::

   SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================  ============  ============
figure                        lane route 7  lane route 8
============================  ============  ============
setup, func SS                +13.7 ps      +21.0 ps
hold, func FF                 +7.6 ps       +5.3 ps
cell area                     2,166.4 um2   2,172.3 um2
wire length                   89,733 um     89,996 um
power on the workload         22.80 mW      22.76 mW
static drop                   0.43%         0.43%
router markers, deck          0, pass       0, pass
============================  ============  ============

Lane route 7's figures are those of ``runs/signoff.csv`` before this run.
In lane route 8 port skew is 32.8 ps, clock slew 25.6 ps and the lane
has 16,328 placed cells. The top and the ECO are built on this lane (top
route 14).
