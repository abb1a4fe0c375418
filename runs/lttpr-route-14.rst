Top route 14, the top on lane route 8 (not finished)
====================================================

Top route 14 is the top built again by the committed flow from an empty
build folder, on the lane of lane route 8 (``runs/lane-route-8.rst``):
``lttpr-synth``, ``lttpr-place``, ``lttpr-cts``, ``lttpr-grt`` and
``lttpr-route``, which ends with the five repair rounds. It did not reach
its final stage before this record was written, and it was not signed
off.

Global route
------------

The stage's first route ended without overflow (60 rounds allowed, 14
used). Its repair then stopped the stage twice, after 50 and 55 minutes::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The first stop had 96 gcells over capacity, 94 of them by one track. The
second run gave ``-congestion_iterations 60 -allow_congestion`` to the
closing ``global_route -end_incremental`` and stopped in the same way. The
hold repair's table had no final row, so the stop came from the resizer's
own incremental route updates, which run under the flags of
``global_route -start_incremental``. With ``-allow_congestion`` there
(``flow/lttpr/grt_repair.tcl``, DR42) the stage passed in 29 minutes and
left 122 gcells over capacity to the detailed router::

   slow setup: worst slack -366.4 ps, tns -1735.2 ps, at u_lane0/tx_ready
   fast hold: worst slack -20.7 ps, tns -301.5 ps, at u_deskew/u_ram_hi2/u_macro/waddr_in[1]

The setup path runs from the port ``tx_ready0`` on the east edge to lane
0's pin 166 um west: a buffer at x = 208.8 um drives 143 um of wire with
no repeater (458 ps of wire, 1,378 ps of slew at the pin). The repair
rounds after routing repeat such wires.

Detailed route
--------------

The router ended its ten iterations with 252 markers (top route 11: one).
All of them lie at x = 180 to 200 um, y = 20 to 60 um, around the
keep-out's north-west corner at (186.19, 38.79) um: 97 shorts, 91
end-of-line keep-outs, 23 metal spacings, 20 cut spacings, 16 end-of-line
spacings and 5 cut shorts, on M2 to M5.

Of the 122 gcells left over capacity, 67 lie in that area and 40 of those
have no capacity at all, since they lie inside the keep-out. The nets
over them join chains of hold buffers that the repair at global route
placed in the 2.6 um rows between lane 3 and the keep-out and in the rows
north of it, for example ``net6510`` from ``hold6523`` at (185.1, 32.3) um
to ``hold4970`` at (196.0, 40.4) um, which the global route took straight
across the keep-out (22 gcells). With congestion allowed, such a route
stands, and the detailed router cannot follow it.

Repair rounds
-------------

The first round read -227.8 ps of setup and -20.1 ps of hold, sized 91
slew drivers up, hung 16 loads on repeater chains, put in 111 hold
buffers, added 292 cells and sent 1,304
nets back to the router. Its iterations ended with 20,492 and 4,335
markers, and then the router stopped on DRT-1231 (no access point at
``u_deskew/g_output[1].block[75]$_DFF_P_/SE``). The flow routed the
repaired database again (``flow/lttpr/eco_route.tcl``): 20,503, 4,305
and 3,666 markers after three iterations, still routing when this record
was written.

A second trial of the global route stage, on a copy of the clock tree's
database, moved the cells that the repair added in the rows between lane
3 and the keep-out to the rows' north end before legalization (265
cells). A hard blockage over those rows had made the legalization fail
(DPL-0036), since it moved the cells that stood there before. The trial
made things worse, and the change is not in the flow: 1,035 gcells over
capacity (was 122), 220 of them without capacity, again around the
keep-out's north-west corner, and -424.9 ps of setup at SS (was -366.4).
The 265 cells crowded the rows at the strip's north end, and their nets
still cross the corner.

Cause and next step
-------------------

DR42's fix lets the stage go on but moves the problem to the router: the
hold repair at global route puts 265 buffers in the rows beside the
keep-out, where the only ways out lead past its corner, and moving them
north of the rows (the trial above) only crowds the corner more. The
demand comes from the 650 hold misses that the repair meets at global
route, led by the deskew macros' write inputs (-41.6 ps at
``u_deskew/u_ram_lo2/u_macro/wdata_in[5]``). The next attempt should
reduce that demand at its cause (the deskew column's clock and data
paths at the keep-out's corner) rather than move its buffers, and then
give the global route no congestion allowance again.
