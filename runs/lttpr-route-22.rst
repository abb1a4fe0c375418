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

Detailed route and repair rounds
--------------------------------
The router ended with one marker (about 21 minutes on eight threads).
The rounds' inputs::

   [INFO FLW-1210] round input: 1 markers, setup -27.4, hold -8.5, 84 slew and 0 capacitance misses
   [INFO FLW-1210] round input: 2 markers, setup -468.0, hold -46.8, 49 slew and 0 capacitance misses
   [INFO FLW-1210] round input: 0 markers, setup -102.1, hold -2.4, 18 slew and 0 capacitance misses
   [INFO FLW-1210] round input: 0 markers, setup -130.5, hold -14.8, 8 slew and 0 capacitance misses
   [INFO FLW-1210] round input: 0 markers, setup 5.4, hold 5.5, 1 slew and 0 capacitance misses
   (sixth round: gate lead, no input line)
   [INFO FLW-1210] round input: 0 markers, setup -62.1, hold -14.7, 0 slew and 0 capacitance misses
   [INFO FLW-1210] round input: 0 markers, setup -31.2, hold 5.1, 0 slew and 0 capacitance misses

Every round's legalization held its unchanged cells locked. The first
round added 273 cells and routed 620 nets again. The second round's input
had a slew of 1.9 ns at ``wire1686/A``, on a 130 um net from a BUFx3
(``place4465``) that the detailed route already had; why the first round
left it so was not found. The second round's slew repair took its setup
from -468.0 to -43.4 ps, and the round added 1,041 cells in all, routed
1,845 nets again, and its router ended clean in 5 iterations. From
the third round on, the setup misses at the rounds' inputs are the scan
enable's paths into ``SE`` pins (``lane_seed_out[17]``, ``block_lock[3]``,
``u_lane2/scan_en``), which the flow's functional constraints time with
``scan_en`` free and sign-off holds at 0 in ``func``; each round repaired
them by resizing. The sixth round sized up 13 late clock gates and leaf
buffers and fed 2 from higher up their trees. The seventh and eighth rounds
each ran again once after RSZ-0074 on ``u_aux_snoop/_0466_``. Each round
took 11 to 13 minutes, the first 43 with its extraction.

The final stage's figures (flow, every corner's parasitics)::

   slow setup: worst slack 5.5 ps, tns 0.0 ps, at u_link_control/eb_adjust[0]$_SDFF_PN0_/D
   slow hold: worst slack 18.5 ps, tns 0.0 ps, at u_deskew/g_output[0].block[70]$_DFF_P_/SI
   fast setup: worst slack 161.5 ps, tns 0.0 ps, at lane_seed_out[23]$_DFF_P_/SE
   fast hold: worst slack 5.2 ps, tns 0.0 ps, at u_deskew/g_output[1].block[7]$_DFF_P_/D

Sign-off
--------
``signoff run signoff/lttpr.toml -j 8 --record --out build/signoff/lttpr``
on the final database, after ``make lttpr-sources`` (feed points
unchanged), 10 minutes::

   SIGNOFF FAIL lttpr (not signed off): 27 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ==========================  ==========================
figure                         top route 20                top route 22
=============================  ==========================  ==========================
setup at SS                    -146.3 ps (ready inputs)    +5.5 ps
setup at TT / FF               +13.3 / +106.8 ps           +123.0 / +174.7 ps
hold at FF                     +6.3 ps                     +5.2 ps
port skew at SS / TT / FF      40.5 / 40.7 / 46.0 ps       66.1 / 61.7 / 59.1 ps
clock slew                     28.0 ps                     25.6 ps
drop, VSS / VDD                1.25% / 1.28%               1.20% / 2.03%
power on the workload          82.47 mW                    82.77 mW
placed cells                   --                          19,237
DRC and LVS                    clean                       clean
mutants, all and control       28/30, 15/20                28/30, 15/20
lines and branches             97.0%, 96.2%                97.5%, 97.2%
=============================  ==========================  ==========================

The ready inputs, DR44's misses in top route 20, meet setup at SS. Two
checks fail, and both stand in ``signoff/pending``:

- Port skew: 307 of the 2,777 port registers lie more than 47.05 ps from
  the mean of 473.9 ps at SS, the earliest ``adjust_count[28]``, 66.1 ps
  before it. At global route the clock balance had already left 146
  registers more than 47 ps from the mean (top route 21: 36). The sixth
  round's gate lead works only on late gates.
  The clock pins' latest arrivals on the final database with the slow
  parasitics (``build/scratch/clkarr.tcl``, a scratch script that is not
  kept) split the top's registers by group::

     u_link_control      242 registers   mean 460.2 ps   434.3 to 478.2
     lane boundary       about 300       means 440 to 453 ps
     u_aux_snoop         260             mean 490.1 ps   447.6 to 545.4
     u_deskew          1,706             mean 521.8 ps   453.9 to 572.5
     u_repeater_regs     232             mean 532.9 ps   448.2 to 544.6

  The deskew and register blocks, behind their clock gates, arrive about
  60 ps after the registers at the lane boundary and in the link control,
  so both ends of the spread lie outside the limit.
- VDD drop: 2.03% at ``hold8303`` (89.5, 69.9), next to
  ``delaybuf_19_core_clk``, where the worst VSS drop is too.

A run of ``--only clocks,ir`` with those rows listed ended ``OPEN`` on
both. The figures recorded in ``runs/signoff.csv`` for the top are this
run's.

Not done
--------
The port skew has not been mended: the gated deskew and register blocks
would have to arrive earlier, or the boundary registers later. The cause
of the VDD drop has not been found.
The hand-off has not run on this top.
