Top route 16, the deskew input gates clocked earlier
====================================================

Top route 16 is the top on lane route 8 from the placement of top routes
14 and 15, with the deskew input gates hung on clock feeders 30 ps or more
ahead of their registers' former arrival (``INPUT_GATE_LEAD`` = 30,
``flow/lttpr/cts_repair.tcl``, now the default) besides the macro feeders
of DR43. Its tree, global route and detailed route are those of the trial
described in ``runs/lttpr-route-15.rst`` (section "Trial of the next
step"), built with ``INPUT_GATE_LEAD=30`` on the command line into
``build/trial`` before that value became the default; their databases
(``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route_drt.odb``) were copied into the
flow's folder and ``make lttpr-eco LTTPR_ECO_FROM=1`` ran the repair rounds
there, on eight threads.

Tree and routes (from the trial)
--------------------------------

- Tree: the gates' registers 32.9 to 66.9 ps earlier; 1,855 hold buffers
  on placement parasitics.
- Global route: +1.2 ps setup at SS, -2.9 ps hold at FF, no gcell over
  capacity, 274 hold endpoints repaired; registers from 406.8 to 536.5 ps at
  SS after the balance.
- Detailed route: eight iterations, 55.7 minutes, no marker.

Repair rounds
-------------

=====  ============  ============  ==============================================  ==================
round  setup before  hold before   changes                                         router
=====  ============  ============  ==============================================  ==================
1      +36.1 ps      -51.6 ps      85 slew drivers sized, 11 repeater chains,     7432 399 226 4 2 2 0
                                   the core clock's 3 root buffers off the rows    (36.3 minutes)
                                   beside the keep-out, 41 cells resized and
                                   107 buffers for slew, 641 hold buffers at 212
                                   endpoints; 797 cells, 1,519 nets routed again
2      +24.0 ps      -14.3 ps      12 slew drivers sized, 8 repeater chains,      2389 139 97 2 2 0
                                   27 buffers for slew, 143 hold buffers at 220    (31.9 minutes)
                                   endpoints; 192 cells, 390 nets routed again
3      +31.3 ps      -5.6 ps       one slew driver sized, 3 buffers for slew, 14   394 20 18 1 1 0
                                   hold buffers at 30 endpoints; 17 cells, 34      (30.5 minutes)
                                   nets routed again
4      +31.7 ps      +4.4 ps       none: no marker and no miss on its input        not run
=====  ============  ============  ==============================================  ==================

"Before" is each round's reading of its own extraction at SS (setup) and
FF (hold), with the repair's margins of 5 ps not yet applied. The first
round's hold misses were the receive words from the top's ports into
lane 0 (``rx_data0[1]`` to ``u_lane0/rx_data[1]``, -51.6 ps): lane 0's
clock pin takes its clock at 188.7 ps at FF, 20.8 ps before the port
budgets' reference register (209.5 ps), and the lane's view asks 78.9 ps
of hold at that pin. They are buffered at the ports on the west edge, away
from the keep-out.

The fourth round found nothing to mend and ended the repair (``FLW-1211``,
new in this run: ``flow/lttpr/eco.tcl`` and ``flow/lttpr.mk``); the fifth
only copied its input on. The rounds took 48, 36 and 35 minutes (with
extraction and repair); top route 15's first round took 42.6 minutes.

Final and sign-off 10
---------------------

``make lttpr-final`` then ``make lttpr-sources`` (the feed points came out
unchanged) and ``signoff run signoff/lttpr.toml -j 6 --record`` on the
result (``build/signoff/lttpr``). The flow's final report read +18.0 ps
setup at SS and +4.4 ps hold at FF. Sign-off::

   PASS  slack        36 of 36 items passed
   PASS  routing      5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  clocks       13 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.067569 ns (at most 0.04705), u_aux_snoop/aux_field_data[27]$_DFFE_PP_/CLK at 0.5112, mean 0.4437; 73 of 2777 port registers over
         fail port_skew/func/TT/core_clk: 0.054819 ns (at most 0.04705), ...; 5 of 2777 port registers over
         fail port_skew/func/FF/core_clk: 0.047266 ns (at most 0.04705), ...; 4 of 2777 port registers over
   OPEN  ir           1 of 2 items passed
         fail drop/VSS: 1.8386 % (at most 1.5), 11.6 mV at u_deskew/u_ram_hi2/u_macro (227.48, 58.656)
   PASS  drc          3 of 3 items passed, 1230 s
   figures: ... cell_area_um2=2542.3 wire_length_um=3.2537e+05 power_mw=167.83 setup_slack_ns=0.018411 hold_slack_ns=0.00442 ...
   SIGNOFF OPEN lttpr (not signed off): 27 passed; open: ir, clocks

Every other check passed, among them slack (+18.4 ps setup, +4.4 ps hold),
electrical (no slew miss), routing, DRC and LVS. Both open items are
listed in ``signoff/pending`` with these figures.

Port skew
---------

The late port registers at SS were read from sign-off's own table
(``timing/func/SS/sta.tsv``, its ``sink`` rows) and their clock nets from
the final database. The registers spread from 407.4 to 511.2 ps around a
mean of 443.7 ps, so the early side keeps 36 ps and only the late side
misses. The 73 late registers hang under whole gated branches:

=============================================  =========  ===============
clock gate copy                                registers  latest at SS
=============================================  =========  ===============
``u_repeater_regs/u_bank_gate/u_cell_copy_0``   54 of 56   494.7 ps
``u_deskew/g_output[2].u_tx_gate`` copy 5       11 of 12   495.3 ps
``u_aux_snoop/_2002_`` copy 0                   5 of 6     511.2 ps
``u_deskew/g_output[3].u_tx_gate`` copy 3       3 of 4     493.0 ps
=============================================  =========  ===============

Each gate's registers are late together, so the gate itself takes its
clock late; no single leaf of it is. ``split_late_parents``, the written
third attempt (a sixth repair round), copies a late leaf's parent to its
grandparent's output only where that grandparent is a buffer, and here it
is the clock gate, so it would not move these. The deskew input gates,
clocked 30 ps or more earlier in this run, pull the mean down, which is
why the late side now binds at SS (top route 12: 50.1 ps at FF, 36.0 ps
at SS in sign-off 6). The fix that follows from this is a lead for late
gates as for the input gates: hang each clock gate whose registers arrive
beyond the limit on a feeder higher up its tree. It is not written.

Flat timing 8
-------------

``make flat-timing CHECK_THREADS=4`` on sign-off 10 and the lane of lane
route 8 (sign-off 9), every net annotated (0 unannotated and 0 partly
annotated drivers with loads in all four sessions)::

   FAIL: SS func setup: worst slack -49.7 ps, total negative -108.5 ps
   ok: SS func hold: worst slack +12.9 ps
   FAIL: SS func u_lane0 group 2 input setup budget: the top misses it by 105.1 ps at u_lane0/rx_data[2]
   FAIL: SS shift u_lane0 group 6 output hold budget: the top misses it by 48.7 ps at u_lane0/eb_block[51]
   ok: FF func setup: worst slack +178.6 ps
   FAIL: FF func hold: worst slack -7.1 ps, total negative -102.5 ps
   FAIL: FF func u_lane0 group 4 input hold budget: the top misses it by 10.9 ps at u_lane0/lane_seed[21]
   FAIL: FF shift u_lane3 group 6 output hold budget: the top misses it by 12.5 ps at u_lane3/eb_block[13]

(flat timing 7, on sign-off 7: -33.2 ps setup at SS, -15.6 ps hold at FF,
output hold budgets missed by up to 54.5 ps in func and 99.5 ps in shift.)
The worst setup path runs from the port ``tx_ready1`` through four hold
buffers at the top (``hold7575``, ``hold7129``, ``hold7576``, ``hold7130``),
the input buffer and one hold buffer inside the lane into
``u_lane1/u_tx_gearbox/owed[8]``. The top's hold buffers on the lanes'
receive inputs (group 2) come from the first repair round, whose misses
were those inputs at FF: each lane's clock pin takes its clock before the
port budgets' reference register, and the lane's view asks some 79 ps of
hold there. At SS those buffers spend the lanes' input setup budget, which
the top then misses by 92.1 to 105.1 ps at all four lanes. Sign-off of the
top alone passed setup through the lane's view (+18.4 ps); why the view
and flat timing differ on this path was not read. The remaining output hold misses (lane to top) are
smaller than in flat timing 7, since the deskew input registers now take
their clock earlier.

ECO on top route 16
-------------------

``make lane-eco-apply lane-eco-abstract lttpr-eco-gds`` applied the ECO
again on the lane of lane route 8 under top route 16's wires (62 cells
copied, 53 dead cells removed, 87 added in all, none resized). The
ECO lane's sign-off (``signoff/lane_eco.toml``)::

   figures: ... cell_area_um2=2175 ... setup_slack_ns=0.021916 hold_slack_ns=0.004853 ...
   SIGNOFF PASS lane_eco: 29 passed

The ECO top's (``signoff/lttpr_eco.toml``)::

   FAIL  slack        36 of 37 items passed
         fail pending/hold/*: nothing fails under the pending row lttpr_eco:slack:hold/*: remove the row
   OPEN  clocks       13 of 16 items passed   (port skew as in sign-off 10)
   OPEN  ir           1 of 2 items passed     (drop/VSS 1.8386 %)
   PASS  drc          3 of 3 items passed
   figures: ... setup_slack_ns=0.018404 hold_slack_ns=0.004414 ...
   SIGNOFF FAIL lttpr_eco (not signed off): 27 passed; failed: slack; open: ir, clocks

The ECO top's hold miss of top route 12 (-2.0 ps through the ECO lane of
ECO 1, DR41) is gone, and its pending row was removed after the run; the
run was not repeated with the new rows, which give the ECO top sign-off
10's port skew and drop.

``make flat-timing-eco CHECK_THREADS=6`` (the ECO lanes inside this top,
every net annotated) read within 0.4 ps of flat timing 8: -49.4 ps setup
at SS (receive input setup budget missed by up to 104.7 ps), -7.1 ps hold
at FF, output hold budgets missed by up to 48.6 ps (shift at SS). It
fails for the same causes.

Result and next steps
---------------------

Top route 16 is the first top on the rebuilt lane to reach a final
database and sign-off, with setup, hold, slew, routing, DRC and LVS
passing. It is not signed off: port skew (67.6 ps at SS) and VSS drop
(1.84%) are open, and flat timing fails. Next, in order: the lead for late
clock gates (port skew); the top's hold repair at the lanes' receive
inputs held to the budget's window, or the lanes' clock pins moved to the
budget's reference, so that the flat input setup budget holds.
