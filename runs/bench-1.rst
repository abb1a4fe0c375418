Bench on the integrated RTL
===========================

The eleven runs of the top-level bench on the RTL as committed with this
record,
through ``signoff run signoff/lttpr.toml --only lock,design,bench``
(Verilator, 0.941 ns core clock). The lane is tested where it stands, as
``dut.u_lane0``, by the same runs.

=====================  ======  ====================================================
run                    result  first error
=====================  ======  ====================================================
workload               fail    cycle 2230: block 281 latency 29 cycles, limit 28
workload, seed 2       fail    cycle 34332: block 4867 latency 29 cycles, limit 28
lock                   pass
adjust                 pass
skew                   fail    cycle 11504: ALIGN block left where block 1569 was due
lanes                  pass
txready                pass
aux                    pass
regs                   pass
resets                 pass
fillerror              fail    cycle 2937: 53 FILL blocks between 334 and 336
=====================  ======  ====================================================

The workload run prints ``FIGURE cycles_per_block 7.00`` and
``FIGURE latency_cycles 29``.

Causes
------

- ``workload``: a few blocks wait one cycle too long. The fill that
  drives a drop is read two cycles before the pull and a drop needs three
  readings in a row, so the lane that receives last can rest one slot
  above the mark for a while. An earlier elastic-buffer read would let
  both thresholds rise by one cycle.
- ``skew``: with 16 blocks of skew and independent random valid and ready
  patterns, the lane that receives last runs empty (``eb_underflow``) and
  the core resyncs. Over the 16 blocks between FILL blocks such a pattern
  strays by about 2.5 words (one standard deviation) from its mean, while
  the insert threshold lies about 1.5 cycles above empty. A PHY's strobe
  comes from a word clock crossing into ``core_clk`` and strays far less;
  the interface does not yet bound that jitter.
- ``txready`` failed until a round could wait four cycles for its last lane:
  three cycles of ``tx_ready`` phase, which the interface allows, plus one
  cycle by which a lane's own request moves with the gaps in its ready
  pattern, had been taken for a link error.
- ``fillerror``: in each of its three trials the core detects the flipped
  FILL block at the next ALIGN block and resyncs, but the flipped lane then
  resumes one frame (56 blocks) later than the bench expects ("block 393
  left where block 337 was due"). Widening the bench's tolerance window
  for the resync did not change that, and it is not yet decided whether
  the bench or the design is wrong.

Fixes that this bench drove, in order: the register port no longer carries
out an access while the core domain is in reset (``resets``); a resync
whose lanes opened on ALIGN blocks of different frames starts again
(``resets``); a link error stops the pulls (``txready``); the top compares
the lanes' adjustment counts after each command; drops wait for three
readings (``adjust``, ``lanes``, ``lock``).

Not run: mutants, coverage and gate-level simulation, which need a
passing bench.

Sensitivity to phase
--------------------

Two trials on top of this RTL, neither kept, show how close the rate
adaptation and the transmit slots run to their margins:

- Registering ``rst_n`` at the lane's edge, as every other lane input is,
  delays the lanes' reset by one cycle. ``workload`` then passed at 28
  cycles, but ``adjust`` reached 29 and ``lanes`` sent one lane's first
  block after a resync in another slot than the others'.
- A request lead of 272 bits in place of 292 took ``workload`` to 28
  cycles, but ``txready`` then lost slot alignment when lanes' ready
  patterns stood 3 cycles apart.

Both point to the same remedy: take cycles out of the pipeline so that the
margins can grow, rather than moving a threshold.
