Top route 25: the top on the RTL of DR52 (not finished)
=======================================================

Top route 25 builds the top from synthesis at commit ``7c8bcf9``, the
flow of top route 24 with the rate adaptation of DR52 in
``rtl/link_control.sv``, on lane route 12. It runs at four threads, and
at eight for detailed routing, beside top route 26 in a build folder of
its own. Its repair rounds had not finished when this record was written,
so it has no sign-off.

Stage times: synthesis 31 s, floorplan and placement 4 minutes, tree 5
minutes, global route 82 minutes, of which the hold repair took 3,754 s.
Top route 24's global route took 821 s.

Global route
------------
The tree came out less balanced than top route 24's on this placement,
and the balance step of the global route stage made it worse::

   [INFO FLW-1161] clock balance, before: mean 420.1 ps, 353.5 to 482.3 ps, worst 66.6 ps from the mean, 355 registers beyond 47 ps
   [INFO FLW-1167] clock balance, after balance_clock_chains: mean 445.5 ps, 405.8 to 516.8 ps, worst 71.3 ps from the mean, 493 registers beyond 47 ps

Top route 24 left 41 registers beyond 47 ps. The hold repair then stayed
at -42.8 ps on ``lane_seed_out[30]$_DFF_P_/SI`` for some 400 iterations
before it moved. Its legalization moved a cell by up to 45.1 um, and the
incremental route left 141 gcells over capacity to the detailed router.
On the global route's parasitics::

   slow setup: worst slack -222.6 ps, tns -404.1 ps, at u_lane0/tx_block[95]
   slow hold: worst slack 7.0 ps, tns 0.0 ps, at u_deskew/g_input[2].block[17]$_DFF_P_/SI
   fast hold: worst slack -21.3 ps, tns -58.6 ps, at lane_seed_out[76]$_DFF_P_/SI

The setup miss is on a top output into a lane's ``tx_block`` whose
driver the legalization moved. In a scratch timing session, one corner a
session, on the global route's guides, the port registers arrived within
45.0 ps of their mean at SS and 28.1 ps at FF (2,785 registers). These
are not sign-off's figures.

Detailed route and rounds
-------------------------
The router took 43 minutes and ended with 149 markers (top route 24:
one). The first round::

   [INFO FLW-1210] round input: 149 markers, setup -11.5, hold -10.6, 72 slew and 0 capacitance misses
   [INFO FLW-1141] 248 cells added, 975 nets routed again

Its router began at 14,324 markers. The later rounds, the final database
and sign-off were not reached when this record was written.
