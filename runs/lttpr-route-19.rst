Top route 19: lane views with variation and slew, the tree's small groups folded
================================================================================

The build folder was empty at the start of this run, so both levels were
built again from the committed files on eight threads, stage by stage, in
the order of ``make signoff`` (``lane-synth`` to ``lttpr-grt`` and on).

Lane, rebuilt
-------------
The lane's stages took 41 s (synthesis), 44 s (floorplan), 155 s
(placement), 61 s (tree), 179 s (global route), 1,364 s (detailed route,
its repair and fill; the router alone 834 s, no marker after six
iterations) and 82 s (final). ``signoff run signoff/lane.toml -j 6
--record`` on it::

   figures: ... die_area_um2=4292.4 core_area_um2=4003.1 cell_area_um2=2172.3 ... setup_slack_ns=0.021035 hold_slack_ns=0.005256 ...
   SIGNOFF PASS lane: 28 passed

These are lane route 8's figures (sign-off 9): the lane's flow repeats
exactly at its thread counts, and its inputs did not change.

Lane views
----------
Flat timing 9 and 10 read the lane's views asking less at their inputs
than the netlists do: the views' setup and hold constraints carried no
on-chip variation, and were scalars at an ideal input slew
(``runs/flat-timing-9.rst``). ``flow/abstract.tcl`` now takes each data
input's worst setup and hold slack, for a rising and a falling input,
against an input delay of 0 from the clock port, once without the derates
at an ideal slew and once with them at each of 0, 10, 20, 40, 80, 160 and
320 ps of input slew; ``flow/ocv_view.py`` adds the difference to the
pin's constraint, which becomes a table on the input's slew
(``constrained_pin_transition``), and gives the pin a ``max_transition``
of 320 ps, the end of its table. On lane route 8 (lines of
``abstract_slow_ocv.txt``, ps added at 0 and 80 ps of slew)::

   tx_ready setup_rise 25.895 ... 43.337
   rx_data[2] setup_rise 18.980 ... 36.567
   lane_seed[21] hold_rise 9.258 ... 0.239      (fast view)
   rx_data[2] hold_rise 12.156 ... 3.097        (fast view)

At an ideal slew the largest additions are 26.9 ps (SS), 19.6 ps (TT)
and 15.6 ps (FF). The 25.9 ps on ``tx_ready`` at SS is the 29 ps that flat
timing 9 estimated from the path's delays. Hold constraints fall with the
input's slew and setup constraints rise with it. The script fails on a
pin or arc it cannot find, a figure that is not a number, a constraint
that is a table already, or a cost of the derates below zero at an ideal
slew (each run once on a broken file).

Clock tree
----------
Two open review rows were taken into this rebuild of the top's tree
(``flow/lttpr/clock_gates.tcl``, ``flow/lttpr/cts_repair.tcl``):

- DR40: a clock gate group of fewer than 8 registers joins its nearest
  group. 23 groups were folded; 15 gates over 50 um took 18 copies.
- DR36: slew, capacitance and fanout are repaired after the tree, before
  its hold repair. It found 2 slew violations and put 5 buffers on 2 nets.

The tree stage's hold repair put in 1,796 buffers, and left -15.9 ps of
setup. The lane branch was balanced to 403.7 ps against the top's
registers at 397.4 ps (SS, placement parasitics).

Global route
------------
The first global route stage, on views without the slew limit, stopped
with GRT-0228 (an edge usage of 65,535 against 3,300) at iteration 84 of
its setup repair. From iteration 30 to 70 the repair had removed and put
back one buffer on the scan enable path to the deskew transmit gates
every two iterations, with the worst slack fixed at -27.9 ps. The repair
now runs without buffer removal (``flow/lttpr/grt_repair.tcl``). The stage
then ended with -183.4 ps of setup at SS at ``u_lane0/tx_ready``: one
180 um net from a repeater beside the east port ``tx_ready0`` to lane 0's
pin, 593 ps of slew at the pin and 197 ps on the wire. The lane pin had no
slew limit, so neither the repair nor sign-off held it to one. With the
views' ``max_transition`` the stage was run again from synthesis.

That run (605 s)::

   clock balance, after balance_clock_chains: mean 428.7 ps, 398.2 to 511.4 ps, worst 82.7 ps from the mean, 43 registers beyond 47 ps
   [INFO RSZ-0038] Inserted 155 buffers in 97 nets.
   [INFO RSZ-0046] Found 599 endpoints with hold violations.
   slow setup: worst slack -40.9 ps, tns -43.8 ps, at u_lane0/tx_ready
   fast hold: worst slack 0.9 ps, tns 0.0 ps, at u_deskew/g_output[0].block[6]$_DFF_P_/SI

No gcell was over capacity. The worst setup path, read on the stage's
database with global route parasitics at SS: the top's reference
register takes its clock at 418.5 ps, the port's 330 ps budget follows,
then 139.4 ps from the port through two repeaters to lane 0's pin, where
the slew is 177.6 ps and the view asks 236.2 ps of setup; lane 0's clock
pin takes its clock at 160.3 ps. The port stands on the east edge with the
transmit words, by the floorplan, and lane 0 in the west. Detailed routing
was started on this result, with the two setup endpoints left to the
repair rounds.

Detailed route
--------------
Ten iterations on eight threads took 21.1 minutes and left one marker::

   1698 1349 103 26 5 5 1 1 1 1

Repair rounds
-------------
The first round's input (its own extraction)::

   [INFO FLW-1210] round input: 1 markers, setup -33.0, hold -5.5, 44 slew and 0 capacitance misses

It stopped at once: its slew repair parses the timer's slew report, and
with the views' input limit the report now names lane pins such as
``u_lane1/tx_block[75]``, which the escaped lookup did not find
(FLW-1199). The lookup now tries the name as it stands as well
(``slew_report_pin`` in ``flow/lttpr/eco.tcl``). The round then added 177
cells and routed 420 nets again; its router stopped on DRT-1231
(``u_aux_snoop/aux_field_data[33]$_DFFE_PP_/SE``), and its second route
ended with one marker.

The second round's input::

   [INFO FLW-1210] round input: 1 markers, setup -63.5, hold -5.7, 46 slew and 0 capacitance misses

It added 322 cells and routed 617 nets again. Its router stopped on
DRT-1231 twice, on the pin above and then on
``u_deskew/g_input[3].block[119]$_DFF_P_/SE``, and the stage stopped,
since a round routed again only once. ``flow/lttpr/eco_route.tcl`` now
reads every failed run's log and frees the nets of each named pin with the
other signal nets of its cell (clock nets aside), and a round routes again
up to four times (``flow/lttpr.mk``). Run by hand on the second round's
repaired database with both logs, it freed 8 nets and routed with 2
markers; its result was kept as ``5_2_route_eco2.odb``, and rounds 3 to 8
were started from it (``make -f flow/flow.mk lttpr-eco LTTPR_ECO_FROM=3``).

The third round's input read -193.5 ps of setup at SS, on nets over the
slew limit; after its slew repair its timing repair found 9 setup
endpoints and was left at -64.5 ps, at ``u_lane0/tx_ready`` again (tns
-90.4 ps), with hold at +5.5 ps at FF. The ready paths are DR44: the
lane's ``tx_ready`` drives its gearbox's logic without a register, so the
lane's view asks 181 to 251 ps of setup from the lane's clock pin, and the
top's ready ports stand on the east edge, up to 180 um from the lane. The
repair rounds have no move that closes this; the choices are listed under
DR44.

A trial on the second round's result (an analysis session on
``5_2_route_eco2.odb`` with global route parasitics, a script that was
not kept) gave each lane input that missed setup repeaters (BUFx16f in
SLVT) on each net of its path longer than 60 or 90 um. The repeaters must
stand in the channels around the lanes, so the path from the port to lane
0's pin grew from 139.4 ps to 228.6 ps (60 um, three repeaters) or
178.5 ps (90 um, two), while the pin's slew fell from 177.6 ps to 21.3
or 24.7 ps and the view's setup from 236.2 ps to 208.3 or 209.3 ps. The
slack went from -71.3 ps to -132.6 or -83.6 ps, so no such step was kept:
the two repeaters that the repair put on that path, with the long wires
over the lanes between them, are the faster choice.

The third round's router stopped on DRT-1231 as well; the new retry
freed 4 nets on its first try and routed. The fourth round's input::

   [INFO FLW-1210] round input: 1 markers, setup -64.0, hold 3.6, 3 slew and 0 capacitance misses

The fifth round's input read 3 markers, -64.1 ps of setup and +5.0 ps of
hold; the sixth's 1 marker, -63.8 ps and +5.1 ps. The sixth round
(``lead_late_gates 40 38 25 80``, late arrivals at SS on its extraction,
mean 483.3 ps) sized up two clock gates and, new in this round, swapped
five ungated leaf buffers for the same buffer in SLVT::

   [INFO FLW-1224] clock gate u_deskew/g_output\[0\].u_tx_gate/u_cell: ICGx1_ASAP7_75t_L to ICGx4_ASAP7_75t_SL, 16 registers up to 54.0 ps after the mean of 483.3 ps, now 42.6
   [INFO FLW-1224] clock gate u_deskew/g_output\[2\].u_tx_gate/u_cell_copy_2: ICGx1_ASAP7_75t_L to ICGx4_ASAP7_75t_SL, 23 registers up to 51.4 ps after the mean of 483.3 ps, now 37.4
   [INFO FLW-1225] leaf buffer clkbuf_leaf_43_core_clk_regs: BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, 14 registers up to 60.5 ps after the mean of 483.3 ps, now 44.3
   [INFO FLW-1225] leaf buffer clkbuf_leaf_42_core_clk_regs_split_1: BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, 2 registers up to 55.2 ps after the mean of 483.3 ps, now 39.8
   [INFO FLW-1225] leaf buffer clkbuf_leaf_44_core_clk_regs: BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, 9 registers up to 53.3 ps after the mean of 483.3 ps, now 38.0
   [INFO FLW-1225] leaf buffer clkbuf_leaf_42_core_clk_regs_split_0: BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, 1 registers up to 43.0 ps after the mean of 483.3 ps, now 28.9
   [INFO FLW-1225] leaf buffer clkbuf_leaf_42_core_clk_regs: BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, 8 registers up to 54.9 ps after the mean of 483.3 ps, now 39.7
   [INFO FLW-1223] 7 late clock gates and leaf buffers sized up, 0 fed from higher up their trees

Four units stayed over the 38 ps feed limit (up to 44.3 ps) with no free
net above within 80 um. Its router ended with one marker. The seventh
round's input read 1 marker, -63.8 ps of setup and +5.1 ps of hold.

The eighth round's input read the same: 1 marker, -63.8 ps of setup at
SS and +5.1 ps of hold at FF, with 3 nets over the slew limit. The rounds
from the fourth on have converged there (105 minutes for rounds 3 to 8).

Not done in this record
-----------------------
When this record was written the final stage was running. The top's
sign-off, the ECO lanes under this top, their sign-offs and flat timing
had not run, so top route 19 has no port skew, drop or sign-off figure
here. Its setup at SS misses by about
64 ps at ``u_lane0/tx_ready`` on the round's own extraction, so its
sign-off cannot pass until DR44 is resolved.
