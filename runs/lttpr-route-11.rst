Top route 11, the 54% outline to GDS
====================================

Top route 11 takes the placement of top route 7 (53.1% of the top's rows,
the lanes of lane route 7), copies the clock gates by location (top route
10), hangs each deskew macro's clock buffer on the nearest copy of its
lane's input gate, and routes through the repair rounds to GDS. The flow
is that of ``31e5093``, with the repair rounds of ``ef1ea46``.

Tree
----

Fourteen gates whose registers spread over more than 50 um got 41 copies.
The tree's hold repair, on placement parasitics, put in 1,777 buffers
(2,026 in top route 10, where the macros hung on the moved gates' nets).

Global route
------------

The global route ended without overflow. The balance on its parasitics::

   clock balance, before: mean 430.9 ps, 377.8 to 477.5 ps, worst 53.1 ps from the mean, 20 registers beyond 47 ps
   clock balance: 80 delay buffers at 77 load pins
   clock balance, after balance_clock_chains: mean 437.0 ps, 406.4 to 476.7 ps, worst 39.7 ps from the mean, 0 registers beyond 47 ps

The repair then ended at::

   slow setup: worst slack -102.1 ps, tns -1177.0 ps, at u_deskew/g_types[0].u_type_gate/u_cell/SE
   fast hold: worst slack -8.4 ps, tns -18.0 ps, at u_deskew/g_input[3].block[25]$_DFF_P_/D

against -68.6 ps and -10,786.3 ps of hold in top route 10. The setup miss
is the scan enable at the clock gates in ``func`` (DR35): with 55 gates its
16 leaf buffers hung on one root buffer over the die, and ``scan_en`` took
430.5 ps from the port to that pin against 328.4 ps. The first repair round
after routing now puts the leaves under eight branch buffers, each over a
group at most 60 um across (``flow/lttpr/eco.tcl``). A session on the same
global route read +139.5 ps at that pin with the branches.

Detailed route
--------------

Ten iterations on eight threads took 25.3 minutes and left one marker::

   9525 1726 1569 192 64 43 30 30 1 1

Repair after routing
--------------------

The extraction of the router's result read -110.6 ps of setup (the scan
enable) and +0.5 ps of hold, and 298 slew misses, the worst 338 ps at
``u_train_downstream/_122_/C`` against 320 ps. The first round made the
scan enable branches, put in 148 buffers on 196 nets for slew, 141 hold
buffers at 86 endpoints, and sent 790 nets back to the router.

That round's incremental global route was still in its maze passes after
55 minutes: the round's session had neither the global route stage's
layer settings nor a bound on its rounds. It was stopped, and the round now
sources the stage's settings and leaves what overflow remains after ten
rounds to the detailed router (``ef1ea46``). Run again, the global route
ended within minutes with congestion left (GRT-0115), and the router
stopped with DRT-1231::

   [ERROR DRT-1231] Pin u_deskew/g_output\[3\].block\[73\]$_DFF_P_/SE does not have access point

The second route took the wires off that pin's scan enable leaf net and
routed the round's nets again, ending at one marker::

   10582 346 154 6 1 1 1 1 1 1 1 1 1 1 1

The second round's extraction read -137.3 ps of setup and +1.1 ps of hold.
Its repair put in 53 buffers on 98 nets for slew and 19 hold buffers, and
left -41.2 ps of setup at ``u_lane0/tx_ready``. Its router took the 217
nets it changed to no marker::

   4742 145 70 5 5 0

Final
-----

The flow's final report::

   slow setup: worst slack -200.2 ps, tns -4482.5 ps, at u_deskew/g_types[0].u_type_gate/u_cell/SE
   slow hold: worst slack 15.2 ps, tns 0.0 ps, at u_deskew/g_output[2].block[36]$_DFF_P_/SI
   fast setup: worst slack 4.1 ps, tns 0.0 ps, at u_deskew/g_input[3].u_in_gate/u_cell_copy_3/SE
   fast hold: worst slack 2.8 ps, tns 0.0 ps, at u_deskew/g_input[3].block[27]$_DFF_P_/D

The scan enable at the clock gates is still the worst setup path, and worse
than before the branches. Its path reads::

   956.90 v scan_en_gates_buffer/Y (BUFx12f_ASAP7_75t_SL)
   994.66 v wire7897/Y (BUFx6f_ASAP7_75t_L)              65.8 fF
  1195.70 v scan_en_gates_branch_7/A                     604 ps of slew, 201 ps of wire
  1311.80 v u_deskew/g_types[0].u_type_gate/u_cell/SE

The branch buffers stand at the leaf nearest their group's centre, so the
root's net now runs to eight points over the die, and the round's slew
repair put a BUFx6f on it that drives 65.8 fF of wire. The branches need a
root of their own beside them, or the root net a proper tree, and a round
after that change; neither was run. Hold meets at FF (+2.8 ps) and the
layout has no router marker.
