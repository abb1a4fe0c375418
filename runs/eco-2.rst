ECO 2, the late change on lane route 8 with the counters' output hold
=====================================================================

The late change was applied again, to the lane of lane route 8, with the
flow at ``15e484b``: ``make eco-src lane-eco-synth lane-eco-apply
lane-eco-abstract``, four threads. The patches and the cone comparison are
those of ECO 1 (``runs/eco-1.rst``). Two things are new in the stage
(DR41):

- The region repair reads ``flow/lane_eco/output_hold.sdc`` after the
  clock is propagated, so the changed outputs ``eb_adjust_count`` are timed
  from the lanes' mean clock arrival, as in sign-off, and held 40 ps past
  the 45 ps channel hold budget. With the ECO lane of ECO 1 the unchanged
  top had missed hold by 2.0 ps at FF at ``u_lane0/eb_adjust_count[12]``.
- The cells between the changed counters and their ports join the repair
  region. Without them the repair stopped (RSZ-3009, a buffer before no
  load at ``u_eb/adjust_count[9]``), since their nets were held.

What this run did not have: the top's M5 wires over the lanes. The top of
top route 14 was still being routed, so ``LANE_ECO_TOP`` named the top's
placed database, which has no wires (``0 shapes of the top's wiring kept
clear``). The ECO lane from ``make`` is applied after the top's final
stage and keeps clear of its wires; this run stands for it only until
then, and the ECO top was not built on it.

The stage's lines::

   [INFO FLW-1401] 4 s: 62 cells added, 17 endpoints connected
   [INFO FLW-1401] 4 s: 53 dead cells removed
   [INFO FLW-1401] 5 s: 1 spares used
   [INFO FLW-1407] repair region: 111 cells, 144 nets
   worst slack min -13.16
   [INFO RSZ-0046] Found 16 endpoints with hold violations.
   [INFO FLW-1401] 46 s: 167 nets routed globally
   [INFO FLW-1413] detailed route: 0 markers after 1045 s

The -13.16 ps is the repair's view of the counter outputs against the
raised hold requirement; the repair ended at +5.3 ps over all endpoints.

Output hold of the counters at FF, against the 45 ps budget, on each
layout's own extraction (an OpenSTA session with the lane's constraints,
not a sign-off figure):

=====================  ====================  ==================
output                 lane route 8          ECO 2
=====================  ====================  ==================
eb_adjust_count[15:0]  29.0 to 43.2 ps       47.9 to 57.8 ps
=====================  ====================  ==================

Every counter output leaves its register 10.1 to 26.0 ps later than the
same bit of the frozen lane.

Sign-off of the ECO lane, ``signoff run signoff/lane_eco.toml -j 4
--record``::

   SIGNOFF PASS lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============================  ============  ============
figure                        lane route 8  ECO 2
============================  ============  ============
setup, func SS                +21.0 ps      +21.9 ps
hold, func FF                 +5.3 ps       +4.9 ps
cell area                     2,172.3 um2   2,175.0 um2
placed cells                  16,328        16,362
wire length                   89,996 um     90,581 um
power on the workload         22.76 mW      22.76 mW
static drop                   0.43%         0.43%
router markers, deck          0, pass       0, pass
mutants, control mutants      93.3%, 75%    86.7%, 75%
============================  ============  ============
