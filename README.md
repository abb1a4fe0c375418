# LTTPR link-layer core

The 128b/132b link layer of a four-lane DisplayPort 2.1 UHBR20 retimer in
ASAP7 at 1.0625 GHz. Each lane holds block lock, descrambles, absorbs the rate
offset in an elastic buffer and rescrambles. The top aligns the lanes, snoops
AUX, trains both link segments and holds the registers. The design has two
levels: `lane`, a hardened partition placed four times, and the top `lttpr`.

![top level after placement](runs/lttpr.png)

The top after placement (run `lttpr-place-5`, record `runs/lane-place-4.rst`): four lanes in a 2 by 2 array,
the top's cells in the channels and the north band, the eight deskew macros
north of the keep-out (orange).

## Targets and results

The design is **not signed off**. It is placed at both levels and the
lane has a first clock tree and global route; detailed routing, GDS and the
sign-off runs are still to come. Figures below
come from the runs named in `runs/table.rst`: placement on the RTL of commit
`37e3789`, the bench on commit `b1f353b`.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 941 ps | placed at SS with ideal clocks, OCV and uncertainty: lane +12.7 ps, top +58.0 ps setup slack | `lane-place-4`, `lttpr-place-5` |
| throughput | one block per 7 cycles | 7.00 cycles per block | bench `workload` |
| latency | at most 28 cycles | 29 cycles on some blocks (miss) | bench `workload` |
| lane size | about 22,000 cells | 12,020 cells at `SCRAMBLER_WIDTH` 128 | `lane-place-4` |
| top size | about 14,000 cells of its own | about 12,100 cells | `lttpr-place-5` |
| outline | 2:1 | 228.96 x 114.48 um | `lttpr-place-5` |
| keep-out | a fifth of the width by a third of the height, south-east | 45.79 x 38.16 um | `lttpr-place-5` |
| utilization | 54% at the start | lane rows 53.6%, top rows 53.7% | floorplan check of `lane-place-4`, `lttpr-place-5` |
| channels | at most 12 um | 8 um | floorplan check |
| SLVT share | at most 28% of cells | 0% (LVT only so far) | placement |
| scan chains | at most 300 flops, none across the lane boundary | lane 8 chains of 1,787 flops, top 11 chains on `core_clk` and one of 88 on `reg_clk` | floorplan check |
| static IR drop | 2% a rail (lane 0.5%, top 1.5%) | not run | |
| setup and hold at SS and FF, extracted | met | not run (no clock tree yet) | |

## Status

- Specification, interface, design review and the Murphi models are written
  (`doc/`, `model/murphi/`). `make model` passes (AUX model 673,920 states,
  block model 325,600 states).
- RTL of both levels is complete. The bench passes its `adjust`, `aux`,
  `lanes`, `lock`, `regs`, `resets` and `txready` runs; `workload` (latency
  29 against 28), `skew` and `fillerror` fail and are listed in
  `signoff/pending` (`runs/bench-1.rst`). Mutants, coverage and gate-level simulation wait for a
  passing bench.
- The flow runs through placement at both levels on the compact floorplan,
  and `signoff run --early` passes its checks at both levels.
- The top's first global route overflows 1,054 (889 on M6 over the east
  lanes), so the block-bus crossing is still open (`runs/lttpr-route-1.rst`).
- The lane still uses its `rst_n` port directly as the synchronous reset of
  its registers, where every other lane input is registered first. A trial
  that registered it moved the bench's timing enough to fail two other runs
  (`runs/bench-1.rst`), so it waits for the pipeline work.
- The lane's clock tree and global route ran as a first trial
  (`runs/lane-route-1.rst`): after the tree, -8.9 ps setup and +10 ps hold;
  at global route, -47.2 ps setup and -38.4 ps hold with 26 overflowed
  tracks, so detailed routing was not started.
- Not yet run: the top's clock tree, detailed routing, GDS, the sign-off
  runs, flat timing, the scan shift simulation, the four-state simulation,
  IR drop and the ECO.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | the project's own model of the `fakeregfile_64x64` macro |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, which writes the bench data in `tests/cases/`, and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configurations and the project's Tcl hooks |
| `scripts/` | the floorplan and scan check and the landing check |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | specification with floorplan, interface, lane and top units, verification, models, design review |
| `runs/` | the run table, the records of runs that decided something, layout pictures |

## Tools

The project needs the tools installed on the build machine: Yosys with
`read_slang`, OpenROAD and OpenSTA, OpenROAD-flow-scripts (`$FLOW_HOME`) with
its ASAP7 platform, Verilator, KLayout with its Python module, Python 3, and
the `signoff` command, which is the project's sign-off. `make model` also
needs Debian's `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing check, which `.ci/run` calls: lock, design and bench at both levels, the lane flow through placement, early sign-off at both levels, the floorplan and scan check and its failure on bad inputs |
| `make bench` | design and bench at both levels through `signoff` |
| `make lane-place`, `make lane-abstract`, `make lttpr-place` | the flow through placement |
| `make lane-check`, `make lttpr-check` | the floorplan and scan check on a placed level |
| `make model` | the Murphi models, outside CI |
| `make cases` | rewrites `tests/cases/` from the reference model |

The test command is `make ci`.
