# LTTPR link-layer core

The 128b/132b link layer of a four-lane DisplayPort 2.1 UHBR20 retimer in
ASAP7 at 1.0625 GHz. Each lane holds block lock, descrambles, absorbs the rate
offset in an elastic buffer and rescrambles. The top aligns the lanes, snoops
AUX, trains both link segments and holds the registers. The design has two
levels: `lane`, a hardened partition placed four times, and the top `lttpr`.

![lane after routing](runs/lane.png)

The lane after detailed routing and its routing repair (run
`lane-route-5`): the two elastic-buffer macros at its ends, the logic
between them, the block buses' pins on the east and north edges.

## Targets and results

The design is **not signed off**. Both levels have been taken to GDS once
on the frozen RTL (commit `213a2b5`, `runs/rtl-freeze.rst`), the lane with
91 router markers (89 in sign-off) left in one corner and the top with its global route
still overflowing and its detailed route stopped after three iterations.
Both whole sign-off runs end OPEN, every miss listed in `signoff/pending`
(`runs/signoff-2.rst`). Figures name their run in `runs/table.rst` or
their record.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 941 ps | lane: sign-off +9.3 ps setup at SS, +3.9 ps hold at FF; top: sign-off -147.0 ps setup at SS, -59.6 ps hold at FF; flat: -100.4 ps setup at SS, -75.9 ps hold at FF | `signoff-2`, `flat-timing-1` |
| throughput | one block per 7 cycles | 7.00 cycles per block | bench `workload` |
| latency | at most 28 cycles | 27 cycles in the sign-off runs; at most 28 in `lanes` seeds 1 to 24 run by hand | `signoff-2`, DR21 |
| lane size | about 22,000 cells | 12,994 cells at synthesis, 16,829 after routing | `rtl-freeze` |
| top size | about 14,000 cells of its own | 12,895 at synthesis, 17,767 after the clock tree and hold repair | `rtl-freeze` |
| outline | 2:1 | top 237.60 x 118.80 um, lane 86.400 x 49.680 um | `rtl-freeze` |
| keep-out | a fifth of the width by a third of the height, south-east | 47.52 x 39.60 um | floorplan |
| utilization | 54% at the start | lane rows 54% by construction, 66% after routing; top rows 40% at the floorplan (DR11) | `lane-route-5` |
| channels | at most 12 um | 8.0 um | floorplan |
| scan chains | at most 300 flops, none across the lane boundary | lane 8 chains of 223 or 224 flops, top 11 chains on `core_clk` and one of 88 on `reg_clk` | `checks-1` |
| static IR drop | 2% a rail (lane 0.5%, top 1.5%) | lane 0.74% VDD, 0.70% VSS; top 3.13% on each rail | `signoff-2` |
| DRC | clean | lane 89 router markers in its north-east corner; top 5,235 router markers and 288 LVS shorts | `lane-route-5`, `lttpr-route-4` |
| coverage | 90% of lines and branches | top 97.0% and 96.2%, lane 97.9% and 96.3% | `signoff-2` |
| mutants | 26 of 30, 14 of 20 in control | top 26 and 14, lane 27 and 15 | `signoff-2` |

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
  lane-route lane-final lane-abstract`, `runs/lane-route-5.rst`): channel
  pins four tracks apart, a scan enable tree of balanced clusters, M5
  straps every 2.7 um, and a routing repair stage. It meets timing in
  sign-off. Open: 91 router markers in the north-east corner (LVS shorts
  and DRC there too), and 0.74% of drop at the east macro against 0.5%.
- Top (`make lttpr-synth lttpr-place lttpr-cts lttpr-grt lttpr-route
  lttpr-final`, `runs/lttpr-route-4.rst`): the lane's abstract now
  obstructs its own M5 shapes, so the global router no longer halves M6
  over the lanes. The global route still overflows (434 tracks, mostly
  horizontal where the lanes' buses enter the deskew column), so DR8 is
  open. The top reached GDS with its detailed route stopped after three
  iterations, 5,235 markers left, and misses setup and hold in sign-off.
  DR9 is open: a new grid took the deskew column from 4.2% to about 1% in
  a study (`runs/lttpr-ir-1.rst`), but sign-off reads 3.13% on the routed
  top, and its stacks over the deskew macros break M6's maximum width.
- Own checks (`make checks`, `make checks-bad`): scan shift simulation,
  four-state run, area, SLVT, outline and channels at both levels and flat
  timing across both levels (`runs/flat-timing-1.rst`: -100.4 ps setup at
  SS, -75.9 ps hold at FF), each seen failing on a bad input.
- `signoff` is the project's sign-off; nothing in the project stands in
  for any of its checks, and no row of `signoff/pending` has a `tool:`
  reason.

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
| `make lane-eco` | the lane's routing repair alone, rerun on the router's own database |
| `make lttpr-cts lttpr-grt lttpr-route lttpr-final`, `make lttpr-ir` | the top's later stages and its static drop (`LTTPR_ALLOW_CONGESTION=1` lets the global route end with overflow) |
| `make lttpr-sources` | writes sign-off's M9 feed points (`signoff/lttpr_sources.toml`) from the top's final database |
| `make checks`, `make checks-bad` | scan shift, four-state run, area and flat timing, and their bad inputs |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off runs and the checks; outside CI |
| `make lane-check`, `make lttpr-check` | the floorplan and scan check on a placed level |
| `make model` | the Murphi models, outside CI |
| `make cases` | rewrites `tests/cases/` from the reference model |

The test command is `make ci`.
