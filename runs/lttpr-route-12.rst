Top route 12, repair rounds on route 11's detailed route
=======================================================

Top route 12 starts from the detailed route of top route 11 and runs five
repair rounds (``flow/lttpr/eco.tcl``) with these changes:

- The clock gates' scan enable branches get chains of repeaters of their own
  from a root beside the port buffer (was one weak buffer over the die).
- The core clock's three root buffers leave the 2.6 um rows between lane 3
  and the keep-out, whose one M5 strap meets the M8 straps only north of
  the keep-out.
- The lane's timing views carry 5% on-chip variation on their
  clock-to-output arcs (``flow/ocv_view.py``), since OpenSTA derates no arc
  of an extracted model.
- Gates of nets with a router marker in those rows move north, and drivers
  of nets over the slew limit are sized up or repeated.

Rounds
------

=====  ============  ============  ==========================  ============
round  setup before  hold before   changes                     markers
=====  ============  ============  ==========================  ============
1      -110.6 ps     +0.5 ps       149 slew, 141 hold buffers  1 (DRT-1231, routed again)
2      -65.8 ps      -19.9 ps      53 slew, 496 hold buffers   1
3      -113.0 ps     -3.5 ps       12 slew, 8 hold, 22 sized   1
4      -10.3 ps      -10.5 ps      3 gates moved, 2 hold       0
5      +5.6 ps       +5.1 ps       6 drivers sized, 3 repeaters 0
=====  ============  ============  ==========================  ============

The second round read the views with variation, and 288 endpoints
(lane-to-top paths) took 496 hold buffers. The one marker of rounds 2 and
3 was a spacing to the keep-out at ``net4184``, which fed two gates in the
rows beside it. The flow's final report::

   slow setup: worst slack 3.9 ps, tns 0.0 ps, at u_deskew/g_output[3].block[79]$_DFF_P_/D
   fast hold: worst slack -9.3 ps, tns -15.7 ps, at u_link_control/adjust_count_previous[4]$_SDFF_PN0_/SI

Sign-off 7 timed hold at +0.2 ps (``runs/signoff-7.rst``). The repair
still times each new net with no wire until the next extraction, which is
why a round's result reads worse than the round expected.
