Top route 9, the 54% outline routed
===================================

Top route 9 takes the placement of top route 7 (53.1% of the top's rows)
and builds the tree without a balance and without moving the clock gates,
leaves far from their sinks moved to them (``flow/lttpr/clock_leaves.tcl``).
The lanes are those of lane route 7.

Global route
------------

The first route cleared its overflow after about 20 of its rounds. The
repair on its parasitics fixed setup at 8 endpoints and put 9 hold
buffers in, but the full route that followed did not clear its overflow
in 60 rounds (98, 128 and 125 congested gcells after 10, 20 and 30), on
the transmit block buses over the east lanes. The repair now routes only
the nets it changed (``flow/lttpr/grt_repair.tcl``), and the stage then
ended without overflow in 19.5 minutes::

   Total          1703618        554339           32.54%             0 /  0 /  0
   slow setup: worst slack -19.8 ps, tns -36.8 ps, at u_deskew/g_output[1].block[113]$_DFF_P_/D
   fast hold: worst slack -34.8 ps, tns -200.8 ps, at u_link_control/eb_read[0]$_SDFF_PN0_/SI

Detailed route
--------------

Ten iterations on eight threads took 24.4 minutes and left 18 markers,
which the repair stage routes again::

   9424 1819 1584 236 56 36 35 35 18 18

Repair after routing
--------------------

The first repair round balanced the tree on the extracted wires. Before
it the registers arrived from 374 to 550 ps at SS, 143 of them more than
47 ps from the mean. It put 325 delay buffers at 236 load pins, and the
repair that followed in the same round then found 706 hold endpoints and
put 1,698 hold buffers in: 2,182 cells added and 3,719 nets to route
again. The router was left with 35,122, 8,514 and 6,182 markers after
its first three iterations and took over seven minutes an iteration, so
the round was stopped. The balance is kept in the flow as an option of
the round (``ECO_CLOCK_BALANCE``) and is not used.

Without the balance, the first round added 431 cells and routed 1,066
nets again. Its router stopped in the third iteration::

   [ERROR DRT-1231] Pin u_deskew/g_types\[2\].store\[37\]$_DFFE_PP_/SE does not have access point

The round now writes its repaired database before routing, and on
DRT-1231 a second route (``flow/lttpr/eco_route.tcl``) takes the wires off
the nets of the pins that the first one named and routes again.

The second route of the first round took the wires off the scan enable
leaf net of that pin and routed the round's 1,067 nets again. Its eight
iterations left markers falling slowly, because the legalization of the
431 new cells moved wires enough to raise the wire length 5%::

   22814 4694 3141 2507 2154 1920 1648 1262

The second round, on a fresh extraction of that result, found hold
misses at the deskew input registers of lane 2 and stopped at the
resizer's buffer cap::

   final |       0 |    2169 |            0 |    +0.7% | -20.123 | -2695.036 | u_deskew/g_input[2].block[28]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 2169 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Its extraction was taken on a layout with 1,262 router markers, so the
parasitics of those nets were those of unfinished wires, and the hold
misses that it found were not separated from that. The run ended there.
The top on the new outline has therefore not reached GDS or sign-off,
and its open items stand as those of sign-off 4 on the earlier outline.

Next
----

- The first repair round's legalization should not move wires this far:
  place the new cells into free sites near their pins before the
  detailed placement, or route the round with more iterations, so that it
  ends without markers before the second round extracts.
- The lane-to-top hold at the deskew input registers should be read on a
  clean extraction before any repair; the lanes' outputs now hold 45 ps
  past their mean clock, and the top's registers that capture them are
  clocked up to about 80 ps later (flat timing 3).
