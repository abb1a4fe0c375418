Top route 21: the ready chains on lane route 10
===============================================

The top was built from synthesis at commit ``1d1722b`` (flow) on lane
route 10's abstract (``runs/lane-route-10.rst``), in a build folder of
its own, with each ``tx_readyN`` fed over a chain of its own
(``flow/lttpr/ready_feed.tcl``, DR44). Stage times: synthesis 28 s,
placement 206 s, tree 248 s, global route 4,371 s (of it 3,154 s in the
stage's timing repair, mostly hold on scan paths).

Tree
----
::

   [INFO FLW-1536] tx_ready0: 1 buffers taken out, 4 repeaters over 202.9 um from (230.9, 97.1) to (66.3, 58.8)
   [INFO FLW-1536] tx_ready1: 0 buffers taken out, 1 repeaters over 89.3 um from (230.9, 78.0) to (160.7, 58.8)
   [INFO FLW-1536] tx_ready2: 0 buffers taken out, 3 repeaters over 172.6 um from (230.9, 58.8) to (66.3, 50.7)
   [INFO FLW-1536] tx_ready3: 0 buffers taken out, 1 repeaters over 71.2 um from (230.9, 51.7) to (160.7, 50.7)
   [INFO FLW-1105] lanes' flops at 407.3 ps (insertion 236.1 ps), top registers at 405.3 ps

The tree stage put in 1,803 hold buffers.

In this run the chain's repeaters were kept from the repairs before
``global_connect`` had given them their supplies, and ``global_connect``
skips a kept cell (ODB-0383). The global route stage's database was
given the nine repeaters' supplies by a script of one ``global_connect``
with the repeaters briefly free; the committed
``flow/lttpr/ready_feed.tcl`` (commit ``18e29fd`` on) connects them
before it keeps them, which changes nothing else in the stage.

Global route
------------
No gcell over capacity. On the global route's parasitics, setup at SS
-12.9 ps (``u_deskew/g_types[2].store[24]``), hold at FF -37.8 ps (the
east lanes' ``scan_in`` pins). The four ready inputs (top route 20:
-97.5 ps at lane 0)::

   tx_ready0 to u_lane0/tx_ready   +100.9 ps
   tx_ready1 to u_lane1/tx_ready   +230.6 ps
   tx_ready2 to u_lane2/tx_ready   +152.2 ps
   tx_ready3 to u_lane3/tx_ready   +230.0 ps

Lane 0's path::

   758.3 v input external delay (330 ps)
   787.1 v wire1840/Y (BUFx12f_ASAP7_75t_SL, the port buffer)
   812.5 v ready_feed_0_0/Y
   842.3 v ready_feed_0_1/Y
   874.8 v ready_feed_0_2/Y
   908.3 v ready_feed_0_3/Y
   916.2 v u_lane0/tx_ready (lane)          slew 27.5 ps
  1176.1 ^ u_lane0/core_clk (lane)
  -130.9   library setup time               (262.1 ps in top route 20 at 428 ps of slew)
   100.9   slack (MET)

Hold at ``tx_ready3`` read -53.6 ps at FF: the lane no longer has hold
buffers on its ready input, and lane 3's chain is 71 um long. The port
buffer is left free for the repairs, which put hold buffers on the
port's own net.

Detailed route and repair rounds
--------------------------------
The router ended with one marker. The first round's input read 1 marker,
-18.2 ps of setup, -51.1 ps of hold and 160 slew misses. Its legalization
with the 19,266 unchanged cells locked could not place 14 new and resized
cells beside the deskew macros (DPL-0036); the rounds now legalize again
with every cell free when that happens (``flow/repair_routed.tcl``), and
a failed round stops the rounds after it (``flow/lttpr.mk``). The rounds
were started again from the first (commit ``13f15f4``).

The first round's locked legalization failed again, and with every cell
free it placed its 947 new cells and routed 2,859 nets again; its router
took 20 iterations to 28 markers (about 80 minutes with the extraction).
The second round's input::

   [INFO FLW-1210] round input: 28 markers, setup -81.7, hold -14.8, 92 slew and 0 capacitance misses

The setup misses are the scan enable into the clock gates' ``SE`` pins
(-81.7 ps at ``u_deskew/g_input[0].u_in_gate``), after the first round
had built the gates' scan enable feeders again, as in top route 20, whose
second round read -81.5 ps there and whose later rounds repaired it.
The second round's legalization also ran with every cell free (222 new
cells, 2,923 nets routed again), and its router started from 43,080
markers (8,533 and 6,363 after its next two iterations).

The second round's router had 5,066 markers after its fifth iteration
(38,841, 8,533, 6,363, 5,463, 5,214 before), about seven minutes an
iteration, mostly shorts on M6, M2 and M3. Besides the free legalization,
the round had moved 636 cells on nets with markers out of the rows beside
the keep-out. The round was stopped there.

The first round was then run again with a failed locked legalization
freeing only the cells within 10 um of the cells that the placer names
(commit ``99dff3e``)::

   [WARNING FLW-1145] legalization with the unchanged cells locked failed on 14 cells: 1500 cells within 10 um of them are free
   [INFO FLW-1141] 947 cells added, 2413 nets routed again

Its router went from 14,872 markers to 8 in 12 iterations and held 8 to
the twentieth. With its extraction the round took 43 minutes (with every
cell free: 28 markers, about 80 minutes). The round put in 665 hold buffers and 193 slew buffers
(166 hold endpoints and 243 slew misses at its input).

Top route 21 ends here. The lane's RTL changed after it (DR49), and the
top is built again as top route 22 on lane route 11.

Not done
--------
The rounds after the first, the final database, the top's sign-off, the
ECO lane and ECO top, flat timing and the hand-off were not run on this
top.
