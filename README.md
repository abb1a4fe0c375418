# LTTPR link-layer core

The 128b/132b link layer of a four-lane DisplayPort 2.1 UHBR20 retimer in
ASAP7 at 1.0625 GHz. Each lane holds block lock, descrambles, absorbs the rate
offset in an elastic buffer and rescrambles. The top aligns the lanes, snoops
AUX, trains both link segments and holds the registers. The design has two
levels: `lane`, a hardened partition placed four times, and the top `lttpr`.

![top after routing](runs/lttpr.png)

Top route 24 (on the 54% outline of 232.74 x 116.37 um), drawn from its
GDS with `make lttpr-picture`: the four lanes with their own wiring in
grey, the top's M6 in blue and M7 in red over them, the top's cells dark in
the channels and the north band, the eight deskew macros in the column
north of the keep-out (hatched).

## Release 1.0

Release 1.0 is not made, and the top is not signed off. After top
route 24 the top's RTL changed once more, in `rtl/link_control.sv` alone,
to mend the rate adaptation (DR52): an insert that the frame's ALIGN
block cancelled could wait about 30 blocks and run a lane empty, and
drops and the first pull after an alignment came late enough to give
blocks of 29 or 30 cycles. The lane's RTL is unchanged. It was built
again at commit `7dbb796` (lane route 12, `runs/lane-route-12.rst`) and
signs off on commit `6ff81a9` (SIGNOFF PASS, 29 checks). The top's
layout on the new RTL is not finished: top routes 25 and 26
(`runs/lttpr-route-25.rst`, `runs/lttpr-route-26.rst`) were in their
repair rounds when these records were written. The last finished top
layout is therefore top route 24, built at commit `1005133` on the RTL
before DR52, whose figures the table gives. It fails port skew at FF
(sign-off `lttpr:clocks`), its ECO lane stops on one router short, and
flat timing 13 on it misses 17 lane budget lines. The ECO top, its
sign-off, `flat-timing-eco`, the hand-off views and the release run are
not made on any layout of the current RTL. The RTL of
both levels changed after sign-off 12 to mend five faults: a lane whose
transmit ready count leads the others' sent its blocks a slot late (DR45),
a RESYNC or the first alignment could end in a link error with legal
phases (DR34), `reg_rdata` changed in a `reg_clk` reset (DR46), the
macros were clocked in every cycle (DR47), and with the request lead of
DR45 a block could take 29 cycles at a rate offset (DR49). The lane on
the RTL with all five mends (lane route 11, `runs/lane-route-11.rst`)
signs off. Top route 24 (`runs/lttpr-route-24.rst`), built on it from
the floorplan, meets setup and hold at every corner, including the ready
inputs that top route 20 missed by 146.3 ps (DR44, mended in the
constraints and the flow: the lane takes 550 ps of the period for its
ready input, and the top feeds each ready pin over a repeater chain of
its own). Its VDD drop passes (1.44% against 1.5%; top route 23 read
2.05%) since the floorplan's grid puts a VDD strap inside the channel's
rows (DR50). Its sign-off ends SIGNOFF OPEN: port skew at FF (54.0 ps
against 47.05 ps; 38.1 ps at SS and 47.03 ps at TT pass) is its one
failing check, listed in `signoff/pending` with its cause. The latest
registers hang at the end of two long level-2 clock nets, whose wire
delay does not fall at FF as the cells' does, while the flow's skew
round balances on the slow corner (DR51, open). Three mends on the
routed top were run and not kept. In the table, the lane's figures come
from lane route 11, the top's from top route 24's sign-off where it ran,
else from sign-off 12 (top route 18, commit `8b26aca`, on the RTL before
the mends). The release run (`make signoff` with `SIGNOFF_RELEASE=1`
from a clean checkout) has not been run. Each row names its run.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 941 ps | lane: +8.8 ps setup at SS, +7.5 ps hold at FF; top route 24: +1.3 ps setup at SS, +5.0 ps hold at FF; ECO lane (ECO 3 under top route 23): +9.3 ps, +7.5 ps; flat, every net annotated, on top route 24: +1.3 ps setup at SS, +1.3 ps hold at FF, lane output setup budget missed by up to 100.7 ps, output hold budget by up to 101.9 ps (shift), input setup budget by up to 14.4 ps | `lane-route-11`, `lttpr-route-24`, `eco-3`, `flat-timing-13` |
| throughput | one block per 7 cycles | 7.00 cycles per block | bench `workload` |
| latency | at most 28 cycles | 26 cycles in `workload` (27 before DR52); 28 in `offset`, `settle`, `sparse_fast` and `drop_runup` (0.59% rate offsets, bunched or steered strobe gaps, resyncs); missed by one block of 29 cycles in `drop_runup_single` seed 44, a listed miss (DR52) | RTL bench on the RTL of DR52, `make bench-rate`, `make bench-misses` |
| lane size | about 22,000 cells | 13,051 cells at synthesis, 16,364 after routing and repair | `lane-route-11` |
| top size | about 14,000 cells of its own | 12,938 at synthesis, 11,965 after routing and repair with buffers and ties aside | `lttpr-route-24` |
| outline | 2:1; lane at most 4,292.4 um2, top at most 27,100 um2 | lane 86.400 x 49.680 um (4,292.4 um2); top 232.74 x 116.37 um (27,083.9 um2) | floorplan, `lttpr-route-7` |
| keep-out | a fifth of the width by a third of the height, south-east | 46.55 x 38.79 um | floorplan |
| utilization | 54% at the start | lane rows 54% of the synthesized cells by construction; top rows 53.1% at placement | floorplan, `lttpr-route-7` |
| channels | at most 12 um | 8.0 um between lanes; 4.3 um from the array to the keep-out | floorplan |
| scan chains | at most 300 flops, none across the lane boundary | lane 8 chains of 223 or 224 flops, top 11 chains on `core_clk` and one of 88 on `reg_clk` | `checks-1`, `eco-1` |
| static IR drop | 2% a rail (lane 0.5%, top 1.5%) | lane 0.19%; top route 24: VSS 1.32%, VDD 1.44% on 82.7 mW (top route 23: VDD 2.05%, failing); ECO lane 0.19% | `lane-route-11`, `lttpr-route-24`, `eco-3` |
| DRC | clean | lane (lane route 11) clean (router, deck, LVS); top route 24 clean (deck and LVS pass); ECO lane under top route 23 clean; under top route 24 one short left by its router (open, listed) | `lane-route-11`, `lttpr-route-24`, `eco-3` |
| clock tree | port registers within 5% of the period (47 ps) of their mean; clock slew at most 60 ps | lane: 31.2 ps port skew, 24.0 ps clock slew; top route 24: 38.1 ps port skew at SS, 47.03 ps at TT, 54.0 ps at FF (fails, listed, DR51), 44.6 ps clock slew (top route 23: 29.7, 25.3 and 26.4 ps); ECO lane 31.2 ps, 23.6 ps | `lane-route-11`, `lttpr-route-24`, `eco-3` |
| coverage | 90% of lines and branches | lane 99.1% and 98.9%, top 97.5% and 97.2%, ECO lane 99.5% and 99.5% | `lane-route-11`, `lttpr-route-24`, `eco-3` |
| mutants | 85% of all, 70% of control | lane 26/30 and 17/20, top 28/30 and 15/20, ECO lane 27/30 and 19/20 | `lane-route-11`, `lttpr-route-24`, `eco-3` |

## Latest runs

- Top routes 25 and 26 (`runs/lttpr-route-25.rst`,
  `runs/lttpr-route-26.rst`), the top on the RTL of DR52, not finished.
  Top route 25 runs the committed flow, top route 26 routes the core
  clock on M6 and M7 only, for DR51 (a change in its own checkout, not
  committed). Both global routes ended with a top output into a lane's
  `tx_block` missing setup (-222.6 and -159.4 ps at SS), after the hold
  repair's legalization moved cells up to 45 um. Top route 25's router
  ended with 149 markers, top route 26's with one. Top route 26's
  rounds so far read -38.5, -107.6 and -138.8 ps of setup at their inputs.
- Lane route 12 (`runs/lane-route-12.rst`): the lane built again from an
  empty folder repeats lane route 11, and signs off (SIGNOFF PASS, 29
  checks) once the bench's latency figure, now 26 cycles, was recorded.
- Rate adaptation mended in the top's RTL (DR52, `doc/top.rst`,
  Adjustment decision). The first pull may come in the start cycle, and
  `WAIT_START` lasts 4 cycles (8 before). A command that an ALIGN block
  cancels is sent again unchanged to FILL block 0 as the ALIGN block
  arrives. A drop needs two readings of three, and three in a row within
  16 pulls of an applied insert. New bench runs `frames_slow` (receive
  0.59% slow, frames drawn anew, lane 1 steered) and `drop_runup`,
  `drop_runup_single` (receive 0.59% fast, strobes steered) failed on the
  RTL before the change in 5 of 200, 14 of 60 and 21 of 30 seeds, and
  `settle` and `sparse_fast` in 6 of 48 and 2 of 240. With it, `make
  bench-rate` passes 458 runs of the six, and wider runs passed
  `frames_slow` seeds 201 to 600, `drop_runup` 61 to 260, `settle` 48 to
  247, `sparse_fast` and `sparse_slow` 120 to 359. `drop_runup_single`
  passed 199 of seeds 31 to 230. Seed 44 gives a block of 29 cycles, kept
  as a listed miss in `make bench-misses`. `make bench-rate` and `make
  eco-src` are now steps of the landing check, and the ECO's bench patch
  is made again on the bench with these runs.
- Top route 24 (`runs/lttpr-route-24.rst`), the top built again from the
  floorplan with the channel's VDD strap inside its rows (DR50): global
  route without overflow (-9.8 ps setup at SS, -16.6 ps hold at FF), one
  router marker, eleven repair rounds with the skew round ninth. Sign-off:
  SIGNOFF OPEN, 28 passed. The VDD drop passes, 1.44% (top route 23:
  2.05%), VSS 1.32%. Setup +1.3 ps at SS, hold +5.0 ps at FF, clock slew
  44.6 ps, DRC and LVS clean, 82.68 mW, 18,253 placed cells. Port skew
  passes at SS (38.1 ps) and TT (47.03 ps) and fails at FF (54.0 ps
  against 47.05 ps), listed with its cause (DR51): the latest registers
  hang at the end of two long level-2 clock nets (245 and 169 um), whose
  wire delay does not fall at FF as the cells' does, and the skew round
  balances on the slow corner. Read at each corner in scratch timing
  sessions, delay chains alone could reach 49.0 ps at best. Three mends
  on the routed top were run and not kept: taking out the delay buffer
  above the ungated tree, a rule of twice the width and spacing on the
  two nets, and routing them again on M6 and M7. Each gained nothing or
  made them slower.
- The ECO lane applied under top route 24's wires (`runs/eco-3.rst`) stops
  on FLW-1414: its router leaves one short between VSS and `net3819` on
  M4 near the lane's west edge, and two retries in the route step (that
  net afresh, then every net of a cell within 5 um of the marker) left
  it. The ECO top, its sign-off and the hand-off are therefore not
  rebuilt on top route 24; the latest valid ones are on top route 23.
  Listed in `signoff/pending` (`lane-eco-apply`).
- Flat timing 13 (`runs/flat-timing-13.rst`) on top route 24: every path
  meets setup and hold flat (+1.3 ps at SS, +1.3 ps hold at FF, 3.7 ps
  tighter than the top alone). 17 lane budget lines fail (flat timing
  12: 18), the worst the output hold budgets at `eb_block` (101.9 ps in
  shift at SS) and the output setup budget at `u_lane0/tx_data[15]`
  (100.7 ps at SS). `make flat-timing-eco` was not run, for want of an
  ECO lane on this top.
- Checks on top route 24: both levels' scan chains shift (`SCAN PASS`, 8
  and 44 chains), the four-state run passes, the keep-out check passes,
  and `lttpr-area` now passes at 64.6% (top route 23: 67.0%, failing).
- Top route 23 (`runs/lttpr-route-23.rst`): top route 22 continued from
  its eighth round with the new skew round (`flow/lttpr/skew.tcl`), which
  works on the routed wires. It sizes up the late clock gate, puts delay
  chains below the 52 leaf buffers whose registers all came early (109
  buffers), and gives each lane's clock pin a BUFx24. The tenth round
  repaired timing with 17 hold buffers. Sign-off: SIGNOFF OPEN, 28
  passed. Port skew passes: 29.7, 25.3 and 26.4 ps at SS, TT and FF
  (top route 22: 66.1, 61.7 and 59.1 ps). Setup is +3.4 ps at SS, hold
  +5.4 ps at FF, DRC and LVS are clean, 83.09 mW. The VDD drop (2.05%)
  is open and listed. Its cause is in the grid: the channel between the
  lanes has one VDD strap stacked down to its rows, 4 um from their west
  edge, where the clock buffer `delaybuf_19_core_clk` stands.
- The ECO lane applied again under top route 23's wires (`runs/eco-3.rst`)
  signs off (SIGNOFF PASS `lane_eco`, 29 checks). The ECO top ends
  SIGNOFF OPEN (29 passed) on the top's own drop.
- Flat timing 12 (`runs/flat-timing-12.rst`) on top route 23: every path
  meets setup and hold flat (+3.4 ps at SS, +5.4 ps hold at FF). 18 lane
  budget lines fail (flat timing 11: 24), the worst the output setup
  budget at `u_lane0/tx_data[1]` (108.8 ps at SS) and the output hold
  budgets at `eb_block` (up to 104.1 ps in shift at SS). The ECO lanes
  read the same.
- DR49: with the request lead of 280 bits (DR45) a block could take 29
  cycles from its last receive word to its first transmit word at a rate
  offset with bunched strobe gaps. A received block now counts toward the
  fill from 72 bits (80 before, `rtl/rx_gearbox.sv`), which moves both
  adjustment thresholds 8 bits earlier and leaves about 2.1 cycles of
  margin against running empty. The new bench run `offset` (0.59% rate
  offsets either way, bunched gaps, resyncs) fails at 29 cycles on the
  RTL before the mend and gives 28 after. It takes the place of
  `workload +seed=2` in the bench list, since sign-off takes twelve runs.
- Lane route 11 (`runs/lane-route-11.rst`), the lane on that RTL: SIGNOFF
  PASS, 28 checks, +8.8 ps setup at SS, +7.5 ps hold at FF, port skew
  31.2 ps, 13.00 mW. Its repair after routing had moved the neighbours of
  7 new cells and left 703 markers; it now locks the unchanged cells, as
  the top's rounds do, and routed clean.
- Top route 22 (`runs/lttpr-route-22.rst`), the top on lane route 11,
  built from synthesis: global route in 736 s without overflow, eight
  repair rounds of 11 to 13 minutes (the first 43), every legalization
  with the unchanged cells locked. Its sign-off failed, with 27 passed:
  +5.5 ps setup at SS, +5.2 ps hold at FF, DRC and LVS clean, 82.77 mW.
  Port skew (66.1 ps at SS, 307 of 2,777 port registers over, the
  earliest 66 ps before the mean) and VDD drop (2.03% at `hold8303`)
  failed.
- ECO 3 (`runs/eco-3.rst`), the late change on lane route 11 under top
  route 22's wires: the cone comparison now pairs registers that synthesis
  named by number (nine in `u_tx_gearbox`, whose numbers the patched RTL
  had shifted) by function. The ECO lane signs off (SIGNOFF PASS
  `lane_eco`, 29 checks, +9.3 ps setup at SS, +7.5 ps hold at FF, frozen
  7 of 7). Its ECO top failed only on the top's own port skew and VDD
  drop.
- The scan shift check models the macros' ICGx5 clock gates; both levels'
  chains shift on lane route 11 and top route 23 (`SCAN PASS`, 8 and 44
  chains). The keep-out check passes on top route 23's final database.
  `lttpr-area` fails: the top's final utilization is 67.0% (top route 22:
  66.7%) against the check's 66%.
- Top route 21 (`runs/lttpr-route-21.rst`), the top on lane route 10
  with the ready chains (DR44), ended in its second repair round, when
  the RTL changed:
  - Each `tx_readyN` port buffer stands at its port and feeds its lane's
    pin over BUFx12f repeaters every 45 um, built before the tree and kept
    from the later repairs (`flow/lttpr/ready_feed.tcl`). At global route
    the four ready inputs had +100.9, +230.6, +152.2 and +230.0 ps of
    setup at SS (top route 20: -97.5 ps).
  - A locked legalization that fails (DPL-0036) now frees only the cells
    within 10 um of the cells it could not place. The first round, run
    again so, routed 2,413 nets again and ended at 8 markers in 43
    minutes; with every cell free it had routed 2,859 and ended at 28 in
    about 80, and the second round's router was at 5,066 markers after
    five iterations when it was stopped.
- Lane route 10 (`runs/lane-route-10.rst`): the lane on a `tx_ready`
  budget of 550 ps (330 ps of port budget and 220 ps of top wiring; 460
  ps before) signs off: SIGNOFF PASS, 28 checks, +12.9 ps setup at SS
  (at the ready input's clock gate), +2.9 ps hold at FF, port skew 29.9
  ps, 12.87 mW, mutants 26 of 30 and 15 of 20.
- Top route 20 (`runs/lttpr-route-20.rst`), the top on lane route 9 with
  the gated macros:
  - The macros' clocks are gated by their read and write enables
    (`rtl/sram_64x64.sv`), and the tree stages of both levels take the
    macro gates, as ICGx5, off the root in place of the macro pins. The
    lane's workload power fell from 22.76 to 12.92 mW and its drop from
    0.43% to 0.19%.
  - The seventh round had stopped with RSZ-0074 on `scan_en`'s port
    buffer net. A round so stopped now runs again with the named nets'
    wires taken up before its incremental route (`flow/lttpr.mk`,
    `flow/lttpr/eco.tcl`); the seventh and eighth rounds then ran.
  - Sign-off on its final database: SIGNOFF FAIL on setup at SS alone,
    -146.3 ps into `u_lane2/tx_ready` (4 of 10,193 endpoints; +13.3 ps at
    TT, +106.8 ps at FF), hold +6.3 ps at FF, port skew 40.5, 40.7 and
    46.0 ps at SS, TT and FF, drop 1.25% and 1.28% on 82.5 mW (sign-off
    12: 1.84% VSS on 167.9 mW), DRC and LVS clean. The drop and port skew
    rows of `signoff/pending` for the top are gone.
  - The keep-out part of the floorplan check now runs on the top's and the
    ECO top's final databases in `make signoff` (DR48); on top route 20's
    final database it passed, and `make keepout-bad` failed each of its
    five planted faults.
- Top route 19 (`runs/lttpr-route-19.rst`), built from an empty build
  folder on the flow of this round:
  - The lane's views take the sign-off's derates and the input's slew on
    their setup and hold constraints, as tables on the input's slew with a
    320 ps limit (`flow/abstract.tcl`, `flow/ocv_view.py`): 25.9 ps more
    setup at `tx_ready` at SS at an ideal slew, 12.2 ps more hold at
    `rx_data[2]` at FF.
  - Clock gate groups under 8 registers join their nearest group (DR40:
    23 folded, 18 copies), and the tree's stage repairs slew before its
    hold repair (DR36).
  - The global route stage's setup repair runs without buffer removal,
    after it had stopped the stage with GRT-0228. The stage ended with no
    overflow, -40.9 ps setup at SS at `u_lane0/tx_ready` and +0.9 ps hold
    at FF.
  - A repair round routes again up to four times after DRT-1231, with the
    nets of every named pin freed (the second round stopped twice).
  - The lane rebuilt from the empty folder signs off with sign-off 9's
    figures (SIGNOFF PASS, 28 checks, +21.0 ps setup at SS, +5.3 ps hold at
    FF).
  - The repair rounds hold about -64 ps of setup at SS into
    `u_lane0/tx_ready` (DR44: the lane's `tx_ready` has no input
    register, and the port stands on the east edge), with hold at +5.1 ps
    at FF. The sixth round swapped five late ungated leaf buffers for SLVT
    (13 to 16 ps earlier each). The eighth round's input read 1 marker,
    -63.8 ps of setup and +5.1 ps of hold. Sign-off and flat timing had
    not run when this was written.
- Top routes 17 and 18 (`runs/lttpr-route-17.rst`), the third attempt at
  port skew. A new sixth repair round (`lead_late_gates` in
  `flow/lttpr/eco.tcl`) works on top route 16's repaired top:
  - each clock gate whose registers arrive more than 40 ps after the mean
    becomes an ICGx4 in SLVT, 13 to 23 ps earlier on the extracted wires
  - a gate or ungated leaf still more than 38 ps after the mean is fed
    from a net higher up its tree, one feeder a net

  The seventh round repairs timing. Sign-off 12 on top route 18:
  - slack: +12.9 ps setup at SS, +5.2 ps hold at FF
  - port skew: 42.8 ps at SS and 44.4 ps at TT (both pass), 47.27 ps at
    FF, 0.2 ps over the limit, at one ungated leaf
  - DRC and LVS clean

  Top route 17, with a feed limit of 47 ps, read 47.16 ps at SS and 47.10
  ps at FF (sign-off 11). A first try that fed 13 gates, five from one net,
  delayed that net's other leaves by up to 40 ps and was stopped.
- Flat timing 9 and 10 (`runs/flat-timing-9.rst`). The check now counts
  the top's ports from the register that the top's own sign-off uses.
  Flat timing 8 had counted them from a register in a lane, 24.7 ps
  later at SS.
  - SS setup: -23.5 ps on top route 18 (flat timing 8: -49.7 ps).
  - The rest of the gap to the lane's view is in that view's input
    constraints, which carry no on-chip variation and are written at an
    ideal input slew.
  - The receive input setup budget misses (up to 78.8 ps) come from the
    top's hold buffers for the lane's 79 ps hold requirement at those
    inputs.
- Top route 16 (`runs/lttpr-route-16.rst`), the top on lane route 8 with
  the deskew input gates clocked 30 ps or more earlier (`INPUT_GATE_LEAD`):
  its detailed route ended with no marker, and three repair rounds (48, 36
  and 35 minutes) took it from -51.6 ps to +4.4 ps of hold at FF with no
  marker left; the fourth round found nothing to mend and ended the repair
  (new: a round whose input is clean keeps it). Sign-off 10 on it passes
  slack (+18.4 ps setup at SS, +4.4 ps hold at FF), electrical, routing,
  DRC and LVS; port skew (67.6 ps at SS, 73 registers under four late clock
  gate copies) and VSS drop (1.84%) are open and listed. Flat timing 8 on
  it fails: -49.7 ps setup at SS, where the top's hold buffers on the
  lanes' receive inputs spend the lanes' input setup budget, and -7.1 ps
  hold at FF.
- Lane route 8 (`runs/lane-route-8.rst`): the lane built from an empty
  build folder signs off with +21.0 ps setup at SS and +5.3 ps hold at FF.
- ECO 2 (`runs/eco-2.rst`): the ECO's repair now times the changed
  counter outputs from the lanes' mean clock arrival and holds them 40 ps
  past the channel budget (DR41), since the unchanged top had missed hold
  by 2.0 ps through the ECO lane of ECO 1. On lane route 8 every counter
  output leaves its register 10.1 to 26.0 ps later than the frozen lane's,
  and the ECO lane signs off. That run had no top wires to keep clear of.
- Top route 15 (`runs/lttpr-route-15.rst`), the top on lane route 8 from
  top route 14's placement, with the deskew macros clocked from feeders of
  their own (DR43): in top route 14 lane 2's macros had taken their clock
  100 ps after the registers that drive their write data, and their hold
  buffers crowded the keep-out's corner (DR42). At global route the hold
  repair now meets 313 endpoints (650) and leaves no gcell over capacity,
  and the router ends with two markers (252). The second repair round's
  router did not converge (647 markers after seven iterations) and was
  stopped: 331 of its 546 hold buffers stood at the keep-out's corner, on
  the east lanes' outputs into the deskew input registers (DR38's cause).
  Top route 15 has no final database and is not signed off. The first run
  of that round had stopped on a name clash of its slew repeaters, now
  fixed. A trial of the next step at global route, the deskew input gates
  clocked 30 ps earlier (`INPUT_GATE_LEAD`, now the default), took the hold
  misses' total from -4,190 ps to -1,009 ps at FF, with no deskew input
  register among the 40 worst, and the global route stage on it ended at
  +1.2 ps of setup at SS and -2.9 ps of hold at FF without overflow
  (top route 15: -133.5 and -70.2 ps). Its detailed route ended with no
  marker; top route 16 is its continuation.
- Top route 14 (`runs/lttpr-route-14.rst`) did not get through routing
  (DR42); its cause is DR43.

## Status

- Specification, interface, design review (DR1 to DR52) and the Murphi
  models are written (`doc/`, `model/murphi/`); `make model` passes. The
  late change is specified in `doc/eco.rst` and was reviewed (DR28 to
  DR33).
- Bench: twelve runs pass at both levels with coverage and mutants in the
  landing check, and a lane bench (`tb/lane_tb.sv`) runs for the lane's
  coverage and mutants. Runs `txready` and `resets` now drive a lane as far
  ahead as the interface allows, RESYNC writes and first alignments with a
  lane ahead, and a `reg_clk` reset that cuts an access, and run `offset`
  checks latency at rate offsets of 0.59% with bunched strobe gaps. Each
  of these failed on the RTL before the mends (DR34, DR45, DR46, DR49).
- Lane: lane route 11 (`runs/lane-route-11.rst`), SIGNOFF PASS, 28 checks.
  The ECO lane on it (ECO 3, `runs/eco-3.rst`): SIGNOFF PASS, 29 checks.
- ECO: `make eco-src` applies `eco/*.patch` to a copy; `make
  lane-eco-apply` copies the 17 changed register cones into the signed-off
  lane database (62 cells in, 53 dead cells out, one spare) and repairs
  the changed region with the counters' output hold (DR41). ECO 2
  (`runs/eco-2.rst`): SIGNOFF PASS under `signoff/lane_eco.toml` with the
  frozen outline, pins, pin order, clock tree and placement.
  The RTL patch in `eco/` applies to the RTL with the five mends (with
  line offsets only). The bench patch was made again on the bench with the
  rate adaptation runs of DR52, and the ECO's run list has `window` in the
  place of `offset`. The landing check runs `make eco-src`, so a bench
  change that breaks a patch fails there. Every ECO
  script and patch still serves the new layout, and none is kept outside
  the build.
- Top: the outline of 232.74 x 116.37 um (DR22, reviewed as DR23 to DR27)
  puts the top's rows at 53.1% at placement. The clock gates are copied by
  location before the tree (DR35 to DR40), and five repair rounds after
  routing fix setup, hold and slew, and stop at the first round that
  finds nothing to mend. On lane route 8 the deskew macros take their
  clock from feeders 40 ps ahead of their write data's registers (DR43)
  and the deskew input gates from feeders 30 ps earlier
  (`INPUT_GATE_LEAD`). A sixth repair round sizes up late clock gates and
  feeds the latest from higher up their trees. Top route 18
  (`runs/lttpr-route-17.rst`), sign-off 12:
  - passing: +12.9 ps setup at SS and +5.2 ps hold at FF, no slew miss,
    VDD drop 1.43%, DRC and LVS clean, port skew at SS (42.8 ps) and TT
    (44.4 ps)
  - failing, and listed then: port skew at FF (47.27 ps against 47.05
    ps, at the ungated leaf `clkbuf_leaf_41_core_clk_regs`) and VSS drop
    at the deskew macros (1.84%)

  Sign-off 12 is on the RTL before the mends of DR34, DR45, DR46 and DR47.
  On the RTL with those four mends, top route 20 (`runs/lttpr-route-20.rst`)
  passes every check of sign-off but setup at SS into the ready inputs
  (DR44), which top route 21 (`runs/lttpr-route-21.rst`) mended at its
  global route. Top route 22 (`runs/lttpr-route-22.rst`) is the top on the
  RTL with all five mends, and top route 23 (`runs/lttpr-route-23.rst`)
  is top route 22 with the skew round after its eighth repair round.
  Top routes 12, 13 and 17 to 18 were the earlier attempts at port skew;
  top route 23's skew round, on the routed wires, met it at every
  corner. Top route 24 (`runs/lttpr-route-24.rst`), built again from the
  floorplan on the mended grid, meets it at SS and TT and misses it at FF
  (DR51).
  The drop check counts each deskew macro at 8.84 mW, its Liberty
  power plus the limits' 3 mW, where the specification gives 3 mW. The
  drop passes even so on top route 24 (1.44%), so no pending row carries
  this note now.
- ECO top: `signoff/lttpr_eco.toml` reads the top's DEF with the ECO
  lanes' abstract and views. On top route 23 with the ECO lane of ECO 3 it
  ends SIGNOFF OPEN with 29 passed: +3.4 ps setup at SS, +5.4 ps hold at
  FF, port skew 29.7 ps, DRC and LVS clean, and the top's own VDD drop
  open under its listed row (`runs/eco-3.rst`). On top route 24 the ECO
  lane could not be applied (its router leaves one short, listed as
  `lane-eco-apply`), so the ECO top has no valid run on it.
- Flat timing 13 (`runs/flat-timing-13.rst`) on top route 24, every net
  annotated, the top's ports counted from the sign-off's own reference
  register: every path meets setup and hold flat (+1.3 ps setup at SS,
  +1.3 ps hold at FF). The lane budget check fails on 17 lines: output
  hold budgets at `eb_block` and `eb_adjust_count` by up to 101.9 ps
  (shift at SS), the output setup budget at `u_lane0/tx_data[15]` by
  100.7 ps, the input setup budget at `u_lane3/rx_data[2]` by 14.4 ps.
  Flat timing 12 (`runs/flat-timing-12.rst`) on top route 23 had failed
  18 lines, and `make flat-timing-eco` read the same lines within 0.1 ps
  there; it was not run on top route 24. Flat timing 11 (`runs/flat-timing-11.rst`) on top
  route 22 had failed 24 lines; flat timing 10 (`runs/flat-timing-9.rst`)
  on top route 18 had missed flat setup by 23.5 ps and hold by 6.0 ps.
- Hand-off: `make handoff` writes every view of both levels as released
  (`doc/integration.rst`). It ran on top route 23 and the ECO lane of
  ECO 3 in 173 s on two threads: 18 files, every view read back, and the
  top's GDS holds the released lane. It was not run again on top route
  24, which has no ECO lane yet. The release run has not been made, so
  these views are not a release.
  `make pin-tables` wrote the pin order again from that top's final
  database (`doc/pins_lttpr.rst`). The committed table had been written
  before top route 14's new placement.
- `signoff` is the project's sign-off. No row of `signoff/pending` has a
  `tool:` reason, and nothing in the project stands in for any of its
  checks.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | the project's own model of the `fakeregfile_64x64` macro |
| `tb/` | the self-checking top-level testbench, and the benches of the scan shift and the four-state run |
| `model/` | the Python reference model, which writes the bench data in `tests/cases/`, and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configurations, the project's Tcl hooks, the ECO stage and the hand-off views |
| `eco/` | the late change as patches to a copy of the sources, and the make target that applies them |
| `scripts/` | the floorplan and scan check, the level checks, flat timing, `make signoff` and the landing check |
| `signoff/` | sign-off configurations (frozen design and ECO), the specification's locked limits and the pending list |
| `doc/` | specification with floorplan, interface, lane and top units, verification, models, design review, the late change, integration notes and pin tables |
| `runs/` | the run table, the records of runs that decided something, layout pictures |

## Tools

The project needs the tools installed on the build machine: Yosys with
`read_slang`, OpenROAD and OpenSTA, OpenROAD-flow-scripts (`$FLOW_HOME`) with
its ASAP7 platform, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, and
the `signoff` command, which is the project's sign-off. `make model` and
`make eco-model` also need Debian's `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing check, which `.ci/run` calls: lock, design, bench, coverage and mutants at both levels, the rate adaptation runs (`make bench-rate`), the ECO's patches (`make eco-src`), the lane flow through placement, the top's floorplan, early sign-off at both levels, the floorplan and scan check of the placed lane, the top's keep-out on its floorplan, the lane's scan shift, the four-state run, the lane's area check, and the failures of these checks on bad inputs |
| `make bench` | design and bench at both levels through `signoff` |
| `make bench-rate`, `make bench-misses` | the top-level bench's rate adaptation runs, which must all pass, and its known failing runs, which must still fail for their listed reason (`scripts/bench_rate.mk`) |
| `make lane-place`, `make lane-abstract`, `make lttpr-place` | the flow through placement (`LANE_ABSTRACT_SOURCE=3_place` writes the lane's abstract from placement) |
| `make lane-cts lane-grt lane-route lane-final` | the lane's clock tree, global route, detailed route with its routing repair, and GDS |
| `make lane-eco`, `make lttpr-eco` | a level's repair stage alone (routing, slew and timing), rerun on the router's own database; `lane-route` and `lttpr-route` end with it |
| `make lttpr-cts lttpr-grt lttpr-route lttpr-final`, `make lttpr-ir` | the top's later stages and its static drop |
| `make lttpr-sources` | writes sign-off's pad-wide M9 feeds (`signoff/lttpr_sources.toml`) from the top's final database |
| `make eco-src`, `make eco-model` | the patched copy of the sources in `build/eco/src`, and its Murphi model |
| `make lane-eco-synth lane-eco-apply lane-eco-abstract`, `make lttpr-eco-gds` | the ECO on the lane's final database, its views, and the top's GDS with the ECO lane |
| `make handoff`, `make pin-tables` | the hand-off views of both levels as released in `build/handoff`, and the pin tables in `doc/` |
| `make checks`, `make checks-bad` | scan shift, four-state run, area, the top's keep-out on its final databases and flat timing, and their bad inputs |
| `make signoff` | every level and the ECO from a clean checkout to GDS, then the four sign-off runs and the checks; `SIGNOFF_RELEASE=1` runs sign-off with `--release`; outside CI |
| `make lane-check`, `make lttpr-check` | the floorplan and scan check on a placed level |
| `make lttpr-keepout` | the keep-out part of that check on the top's floorplan: the placement blockage and the obstruction on every routing layer a fifth of the width by a third of the height at the south-east corner, and no instance, row, grid shape, wire or pin inside it |
| `make model` | the Murphi models, outside CI |
| `make cases` | rewrites `tests/cases/` from the reference model |

The test command is `make ci`.
