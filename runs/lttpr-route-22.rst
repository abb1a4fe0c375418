Top route 22: the top on lane route 11
======================================

The top was built from synthesis at commit ``6de3865`` on lane route
11's abstract (``runs/lane-route-11.rst``), the RTL with the fill count
from 72 bits (DR49), in a build folder of its own. Stage times: synthesis
28 s, floorplan 41 s, placement 201 s, tree 239 s, global route 736 s
(4,371 s in top route 21, whose timing repair had spent 3,154 s on
hold at scan paths).

Tree
----
::

   [INFO FLW-1536] tx_ready0: 0 buffers taken out, 4 repeaters over 202.9 um from (230.9, 97.1) to (66.3, 58.8)
   [INFO FLW-1536] tx_ready1: 0 buffers taken out, 1 repeaters over 89.3 um from (230.9, 78.0) to (160.7, 58.8)
   [INFO FLW-1536] tx_ready2: 0 buffers taken out, 3 repeaters over 172.6 um from (230.9, 58.8) to (66.3, 50.7)
   [INFO FLW-1536] tx_ready3: 0 buffers taken out, 1 repeaters over 71.0 um from (230.9, 49.9) to (160.7, 50.7)
   [INFO FLW-1105] lanes' flops at 403.7 ps (insertion 232.3 ps), top registers at 410.9 ps
   [INFO RSZ-0032] Inserted 1953 hold buffers.

Global route
------------
No overflow. On the global route's parasitics::

   slow setup: worst slack -9.2 ps, tns -25.8 ps, at u_aux_snoop/aux_out_data[4]$_SDFFE_PN0P_/D
   slow hold: worst slack 1.7 ps, tns 0.0 ps, at u_deskew/g_output[0].block[3]$_DFF_P_/SI
   fast setup: worst slack 170.5 ps, tns 0.0 ps, at u_deskew/g_input[0].u_in_gate/u_cell/SE
   fast hold: worst slack -43.1 ps, tns -4168.0 ps, at u_lane3/tx_pattern[0]

The stage's hold repair found 259 endpoints and put in 2 buffers: the
misses at FF are left to the repair rounds after routing, as in top
routes 20 and 21. The clock balance before the repair read 146 top
registers more than 47 ps from the mean (worst 70.7 ps); the sixth round's
gate lead works on those.

Not done
--------
Detailed routing and the repair rounds were running when this was
written. The final database, the top's sign-off, the ECO lane and ECO
top, flat timing and the hand-off have not run on this top.
