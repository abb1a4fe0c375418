# LTTPR link-layer core

The 128b/132b link layer of a four-lane DisplayPort 2.1 UHBR20 retimer in
ASAP7 at 1.0625 GHz. Each lane holds block lock, descrambles, absorbs the rate
offset in an elastic buffer and rescrambles. The top aligns the lanes, snoops
AUX, trains both link segments and holds the registers. The design has two
levels: `lane`, a hardened partition placed four times, and the top `lttpr`.

![lane after routing](runs/lane.png)

The lane after detailed routing and its repair stage (run `lane-route-6`):
the two elastic-buffer macros at its ends, the logic between them, the
block buses' pins on the east and north edges.

## Targets and results

The lane is **signed off**: its whole sign-off run ends SIGNOFF PASS (27
checks), on lane route 6 and again on the same layout rebuilt from the
committed flow on a new machine (`runs/signoff-4.rst`), and
`runs/signoff.csv` holds the figures that run recorded. The top is **not
signed off**: routed on that lane and repaired after routing (top route
6), its whole run ends OPEN on three checks, each listed in
`signoff/pending`: drop (1.55% on VDD and 1.68% on VSS against 1.5%),
the clock tree's port skew (74.1 ps against 47 ps) and clock slew
(117.1 ps against 60 ps), and three pins over the slew limit. Setup,
hold, routing, DRC, LVS and the lane's abstract pass there. Both levels
are on the frozen RTL (commit `213a2b5`, `runs/rtl-freeze.rst`); the
layouts behind the figures were built by the flow as committed at
`2853c6e`. Figures name their run in `runs/table.rst` or their
record.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 941 ps | lane: sign-off +13.7 ps setup at SS, +7.6 ps hold at FF; top: sign-off +10.2 ps setup at SS, +5.4 ps hold at FF; flat: +10.2 ps setup at SS, -14.2 ps hold at FF | `signoff-4`, `flat-timing-2` |
| throughput | one block per 7 cycles | 7.00 cycles per block | bench `workload` |
| latency | at most 28 cycles | 27 cycles in the sign-off runs; at most 28 in `lanes` seeds 1 to 24 run by hand | `signoff-4`, DR21 |
| lane size | about 22,000 cells | 12,994 cells at synthesis, 16,232 after routing and repair | `rtl-freeze`, `signoff-3` |
| top size | about 14,000 cells of its own | 12,883 at synthesis, 17,782 after routing and repair | `rtl-freeze`, `lttpr-route-6` |
| outline | 2:1 | top 237.60 x 118.80 um, lane 86.400 x 49.680 um | `rtl-freeze` |
| keep-out | a fifth of the width by a third of the height, south-east | 47.52 x 39.60 um | floorplan |
| utilization | 54% at the start | lane rows 54% by construction, 66.2% after routing; top rows 41.1% at placement (DR11), 49.5% of the free core after routing | `lane-route-6`, `lttpr-route-5`, `lttpr-route-6` |
| channels | at most 12 um | 8.0 um | floorplan |
| scan chains | at most 300 flops, none across the lane boundary | lane 8 chains of 223 or 224 flops, top 11 chains on `core_clk` and one of 88 on `reg_clk` | `checks-1`, `lttpr-route-5` |
| static IR drop | 2% a rail (lane 0.5%, top 1.5%) | lane 0.43% VDD, 0.33% VSS; top 1.55% VDD, 1.68% VSS with pad-wide feeds | `signoff-4` |
| DRC | clean | lane and top clean (router, deck on sign-off's windows, and LVS) | `signoff-4` |
| coverage | 90% of lines and branches | top 97.0% and 96.2%, lane 97.9% and 96.3% | `signoff-3`, `signoff-4` |
| mutants | 26 of 30, 14 of 20 in control | top 26 and 14, lane 28 and 15 | `signoff-3`, `signoff-4` |

## Status

- Specification, interface, design review (DR1 to DR21) and the Murphi
  models are written (`doc/`, `model/murphi/`). `make model` passes. The
  interface bounds the rate offset between receive and transmit at 0.6%.
- The bench's twelve runs pass at both levels, latency 27 cycles. Coverage
  and mutants pass their bars at both levels and run in the landing check.
  Seeds 1 to 24 of every run pass when run by hand (DR21 fixed the 29-cycle case of
  `lanes` seed 13; `adjust` now tests the interface's bound).
- The RTL is frozen at `213a2b5` (`runs/rtl-freeze.rst`).
- Lane (`make lane-synth lane-floorplan lane-place lane-cts lane-grt
  lane-route lane-final lane-abstract`, `runs/lane-route-6.rst`): channel
  pins on tracks clear of the supply straps and west of the east band, M5
  straps every 1.35 um, and a repair stage after detailed routing that cuts
  the straps back from the channel edge and repairs slew and timing on
  parasitics extracted in a session of their own. Signed off. Its repair
  session sets no dont-use list, and seven of its hold buffers are
  HB4xp67 cells, which the flow's own stages bar; sign-off passes them.
- Top (`make lttpr-synth lttpr-place lttpr-cts lttpr-grt lttpr-route
  lttpr-final`, `runs/lttpr-route-6.rst`): each deskew macro is clocked by
  a buffer of its own fed beside its lane's input clock gate, the clock
  gates and the lanes' scan enable pins have branches of their own, the
  scan enable enters at the middle of the north edge, clock leaves that
  span over 40 um are cut, and no row comes within 0.54 um of the
  keep-out. `lttpr-route` ends with two rounds of repair on fresh
  extractions, which move only new and resized cells; the router then
  leaves no marker. Its whole sign-off run ends OPEN on drop, the clock
  tree's port skew and slew, and three signal slew pins. DR9 is open:
  1.55% and 1.68% of drop at the east column's macros against 1.5%, with
  pad-wide M9 feeds.
- Own checks (`make checks`, `make checks-bad`): scan shift simulation,
  four-state run, area, SLVT, outline and channels at both levels and flat
  timing across both levels (`runs/flat-timing-2.rst`: hold at FF misses
  by 14.2 ps on four paths from the lanes into the top), each seen
  failing on a bad input.
- `signoff` is the project's sign-off; nothing in the project stands in
  for any of its checks, and no row of `signoff/pending` has a `tool:`
  reason. `runs/signoff.csv` is written by `signoff run --record`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | the project's own model of the `fakeregfile_64x64` macro |
| `tb/` | the self-checking top-level testbench, and the benches of the scan shift and the four-state run |
| `model/` | the Python reference model, which writes the bench data in `tests/cases/`, and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configurations and the project's Tcl hooks |
| `scripts/` | the floorplan and scan check, the level checks, flat timing, `make signoff` and the landing check |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | specification with floorplan, interface, lane and top units, verification, models, design review |
| `runs/` | the run table, the records of runs that decided something, layout pictures |

## Tools

The project needs the tools installed on the build machine: Yosys with
`read_slang`, OpenROAD and OpenSTA, OpenROAD-flow-scripts (`$FLOW_HOME`) with
its ASAP7 platform, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, and
the `signoff` command, which is the project's sign-off. `make model` also
needs Debian's `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing check, which `.ci/run` calls: lock, design, bench, coverage and mutants at both levels, the lane flow through placement, early sign-off at both levels, the floorplan and scan check, the lane's scan shift, the four-state run, the lane's area check, and the failures of these checks on bad inputs |
| `make bench` | design and bench at both levels through `signoff` |
| `make lane-place`, `make lane-abstract`, `make lttpr-place` | the flow through placement (`LANE_ABSTRACT_SOURCE=3_place` writes the lane's abstract from placement) |
| `make lane-cts lane-grt lane-route lane-final` | the lane's clock tree, global route, detailed route with its routing repair, and GDS |
| `make lane-eco`, `make lttpr-eco` | a level's repair stage alone (routing, slew and timing), rerun on the router's own database; `lane-route` and `lttpr-route` end with it |
| `make lttpr-cts lttpr-grt lttpr-route lttpr-final`, `make lttpr-ir` | the top's later stages and its static drop (`LTTPR_ALLOW_CONGESTION=1` lets the global route end with overflow) |
| `make lttpr-sources` | writes sign-off's pad-wide M9 feeds (`signoff/lttpr_sources.toml`) from the top's final database |
| `make checks`, `make checks-bad` | scan shift, four-state run, area and flat timing, and their bad inputs |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off runs and the checks; outside CI |
| `make lane-check`, `make lttpr-check` | the floorplan and scan check on a placed level |
| `make model` | the Murphi models, outside CI |
| `make cases` | rewrites `tests/cases/` from the reference model |

The test command is `make ci`.
