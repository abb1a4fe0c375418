# LTTPR link-layer core

The 128b/132b link layer of a four-lane DisplayPort 2.1 UHBR20 retimer in
ASAP7 at 1.0625 GHz. Each lane holds block lock, descrambles, absorbs the rate
offset in an elastic buffer and rescrambles. The top aligns the lanes, snoops
AUX, trains both link segments and holds the registers. The design has two
levels: `lane`, a hardened partition placed four times, and the top `lttpr`.

![top after routing](runs/lttpr.png)

The top of sign-off 6 (top route 11, on the 54% outline of 232.74 x
116.37 um), drawn from its GDS: the four lanes with their own wiring in
grey, the top's M6 in blue and M7 in red over them, the top's cells dark in
the channels and the north band, the eight deskew macros in the column
north of the keep-out (hatched).

## Release 1.0

Release 1.0 is not made. The lane and the lane after the late change
(ECO) are **signed off**; the top is **not**. The top on its 54% outline
reached GDS in top route 11 (`runs/lttpr-route-11.rst`) and its whole
sign-off run (sign-off 6, `runs/signoff-6.rst`) ends OPEN: setup at SS and
TT on the scan enable at the clock gates, slew on the same net, and static
drop. Its clock tree now meets port skew and clock slew, and it meets hold,
DRC and LVS. The release run (`make signoff` with `SIGNOFF_RELEASE=1` from a
clean checkout) has not been run. The lane of lane route 7 and the ECO lane
were built by the flow as committed at `b743076` and `5376d5d`; the top of
top route 11 by the flow as committed at `ef1ea46` (two repair rounds). The
RTL is frozen at `213a2b5`. Each row names its run.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 941 ps | lane: +13.8 ps setup at SS, +0.2 ps hold at FF; ECO lane: +13.9 ps, +0.6 ps; top on the 54% outline: -206.6 ps setup at SS on the scan enable at the clock gates, +2.8 ps hold at FF; flat, released lanes in the earlier top, every net annotated: +3.0 ps setup at SS, +5.4 ps hold at FF, lane hold budget missed by up to 35.1 ps | `lane-route-7`, `eco-1`, `signoff-6`, `flat-timing-4` |
| throughput | one block per 7 cycles | 7.00 cycles per block | bench `workload` |
| latency | at most 28 cycles | 27 cycles | `lane-route-7`, `eco-1` |
| lane size | about 22,000 cells | 12,992 cells at synthesis, 16,232 after routing and repair | `lane-route-7` |
| top size | about 14,000 cells of its own | 12,883 at synthesis, 11,898 after routing and repair with buffers and ties aside | `rtl-freeze`, `signoff-6` |
| outline | 2:1; lane at most 4,292.4 um2, top at most 27,100 um2 | lane 86.400 x 49.680 um (4,292.4 um2); top 232.74 x 116.37 um (27,083.9 um2) | floorplan, `lttpr-route-7` |
| keep-out | a fifth of the width by a third of the height, south-east | 46.55 x 38.79 um | floorplan |
| utilization | 54% at the start | lane rows 54% of the synthesized cells by construction; top rows 53.1% at placement | floorplan, `lttpr-route-7` |
| channels | at most 12 um | 8.0 um between lanes; 4.3 um from the array to the keep-out | floorplan |
| scan chains | at most 300 flops, none across the lane boundary | lane 8 chains of 223 or 224 flops, top 11 chains on `core_clk` and one of 88 on `reg_clk` | `checks-1`, `eco-1` |
| static IR drop | 2% a rail (lane 0.5%, top 1.5%) | lane and ECO lane 0.43% VDD, 0.33% VSS; top 2.87% VDD / 1.84% VSS, with the macros counted at 8.84 mW | `lane-route-7`, `eco-1`, `signoff-6`, `signoff-5` |
| DRC | clean | lane and ECO lane clean (router, deck, LVS); top clean (no router marker, deck and LVS pass) | `lane-route-7`, `eco-1`, `signoff-6` |
| clock tree | port registers within 5% of the period (47 ps) of their mean; clock slew at most 60 ps | lane: met; top: 36.0 ps port skew at SS, 23.7 ps clock slew at TT | `lane-route-7`, `signoff-6` |
| coverage | 90% of lines and branches | lane 97.9% and 96.3%, ECO lane 99.5% and 99.5%, top 97.0% and 96.2% | `signoff-4`, `eco-1`, `signoff-6` |
| mutants | 85% of all, 70% of control | lane 28/30 and 15/20, ECO lane 26/30 and 15/20, top 26/30 and 14/20 | `signoff-4`, `eco-1`, `signoff-6` |

## Latest top run

Top route 12 (`runs/lttpr-route-12.rst`) repaired top route 11's detailed
route in five rounds. Sign-off 7 (`runs/signoff-7.rst`) reads +3.9 ps setup
at SS (was -206.6 ps), +0.2 ps hold at FF, no slew miss and VDD drop within
its limit. Port skew misses by 3.1 ps at FF (50.1 ps against 47.05 ps) and
VSS drop at the deskew macros stays at 1.84%, both listed in
`signoff/pending`; the run's verdict was FAIL on pending rows that no
longer matched, and the rows were corrected after it. The lane's timing
views now carry 5% on-chip variation on their clock-to-output arcs, and the
ECO lane keeps clear of the top's M5 wires and lists its M5 wires in its
abstract. The ECO top on this layout (its sign-off run with the ECO lane)
misses hold at FF by 2.0 ps at u_lane0/eb_adjust_count[12], listed in
`signoff/pending`. Flat timing 7 (`runs/flat-timing-7.rst`) read every net
at both corners: SS func setup misses by 33.2 ps and FF hold by 15.6 ps.
A sixth repair round for port skew, top route 13
(`runs/lttpr-route-13.rst`), made port skew worse (58.4 ps at FF) and is
not kept: `make` rebuilds top route 12. The figures in the table below are
those of sign-off 6 unless named.

## Status

- Specification, interface, design review (DR1 to DR34) and the Murphi
  models are written (`doc/`, `model/murphi/`); `make model` passes. The
  late change is specified in `doc/eco.rst` and was reviewed (DR28 to
  DR33).
- Bench: twelve runs pass at both levels with coverage and mutants in the
  landing check. DR34 is open: on the frozen top a RESYNC written between
  lane 3's transmit slot request and the others' ends in a link error (1 in
  160 RESYNC writes; `window` seeds 2 and 10 of 32 of the ECO bench).
- Lane (`runs/lane-route-7.rst`): the repair session after routing sets the
  flow's dont-use list, and the lane port budgets hold the channel outputs
  45 ps past the lanes' mean clock and give the transmit words 260 ps of top
  wiring. SIGNOFF PASS, 29 checks.
- ECO (`runs/eco-1.rst`): `make eco-src` applies `eco/*.patch` to a copy;
  `make lane-eco-apply` copies the 17 changed register cones into the
  signed-off lane database (62 cells in, 53 dead cells out, one spare, 123
  nets routed again). SIGNOFF PASS under `signoff/lane_eco.toml` with the
  frozen outline, pins, pin order, clock tree and placement.
- Top: a new outline of 232.74 x 116.37 um (DR22, reviewed as DR23 to DR27)
  puts the top's rows at 53.1% at placement. The clock gates are copied by
  location before the tree is built (`runs/lttpr-route-10.rst`, reviewed as
  DR35 to DR40), and top route 11 (`runs/lttpr-route-11.rst`) took the top
  to GDS without a router marker. Sign-off 6 (`runs/signoff-6.rst`) ends
  OPEN: port skew (36.0 ps) and clock slew (23.7 ps) now pass, as do hold,
  DRC and LVS; setup at SS and TT and slew miss on the scan enable's net to
  the clock gates (-206.6 ps, 29 pins), whose branch buffers made in the
  repair round are fed over the die by one weak buffer; and the drop misses
  (2.87% VDD, 1.84% VSS). The drop check counts each deskew macro at 8.84
  mW, its Liberty power plus the limits' 3 mW, where the specification
  gives 3 mW; this is listed with the drop row (`runs/signoff-5.rst`).
- ECO top: `signoff/lttpr_eco.toml` reads a copy of the top's database with
  the ECO lanes' views and layout. Its macros check finds the ECO lane's M5
  obstructions changed (the ECO routed 123 lane nets with M5 free), and its
  frozen check cannot run on a database equal to its start, which is listed
  as a `tool:` row with a `cmp` of the two databases standing in. Its run
  ends OPEN with the top's open items and these two; the deck and LVS on
  the GDS with the ECO lanes pass (`runs/signoff-6.rst`).
- Flat timing 5 (`runs/flat-timing-5.rst`) on the top of sign-off 6: every
  net annotated, hold at FF -6.0 ps on lane-to-top paths, and the lane port
  budgets missed by up to 94.2 ps, because the lanes' clock branch was
  balanced against the top's mean before the gate copies and the balance at
  global route moved it (DR38).
- Flat timing (`runs/flat-timing-3.rst` to `runs/flat-timing-5.rst`) reads
  one stitched SPEF a corner and fails on any unannotated net.
- Hand-off: `make handoff` writes every view of both levels as released
  (`doc/integration.rst`); it has not been run on the released databases.
- `signoff` is the project's sign-off. One row of `signoff/pending` has a
  `tool:` reason: the ECO top's frozen check, for which `make lttpr-eco-gds`
  compares the copied database with the top's (`cmp`). Nothing else in the
  project stands in for any of its checks.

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
| `make ci` | the landing check, which `.ci/run` calls: lock, design, bench, coverage and mutants at both levels, the lane flow through placement, early sign-off at both levels, the floorplan and scan check, the lane's scan shift, the four-state run, the lane's area check, and the failures of these checks on bad inputs |
| `make bench` | design and bench at both levels through `signoff` |
| `make lane-place`, `make lane-abstract`, `make lttpr-place` | the flow through placement (`LANE_ABSTRACT_SOURCE=3_place` writes the lane's abstract from placement) |
| `make lane-cts lane-grt lane-route lane-final` | the lane's clock tree, global route, detailed route with its routing repair, and GDS |
| `make lane-eco`, `make lttpr-eco` | a level's repair stage alone (routing, slew and timing), rerun on the router's own database; `lane-route` and `lttpr-route` end with it |
| `make lttpr-cts lttpr-grt lttpr-route lttpr-final`, `make lttpr-ir` | the top's later stages and its static drop |
| `make lttpr-sources` | writes sign-off's pad-wide M9 feeds (`signoff/lttpr_sources.toml`) from the top's final database |
| `make eco-src`, `make eco-model` | the patched copy of the sources in `build/eco/src`, and its Murphi model |
| `make lane-eco-synth lane-eco-apply lane-eco-abstract`, `make lttpr-eco-gds` | the ECO on the lane's final database, its views, and the top's GDS with the ECO lane |
| `make handoff`, `make pin-tables` | the hand-off views of both levels as released in `build/handoff`, and the pin tables in `doc/` |
| `make checks`, `make checks-bad` | scan shift, four-state run, area and flat timing, and their bad inputs |
| `make signoff` | every level and the ECO from a clean checkout to GDS, then the four sign-off runs and the checks; `SIGNOFF_RELEASE=1` runs sign-off with `--release`; outside CI |
| `make lane-check`, `make lttpr-check` | the floorplan and scan check on a placed level |
| `make model` | the Murphi models, outside CI |
| `make cases` | rewrites `tests/cases/` from the reference model |

The test command is `make ci`.
