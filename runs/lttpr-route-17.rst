Top routes 17 and 18, late clock gates sized up and fed from higher up
=====================================================================

Top route 17 continues top route 16 from its fifth repair round's
result (``5_2_route_eco5.odb``, no marker, +4.4 ps hold at FF).
``make -f flow/flow.mk lttpr-eco LTTPR_ECO_FROM=6`` ran the new sixth
round (``lead_late_gates`` in ``flow/lttpr/eco.tcl``) and the repair
rounds after it, on eight threads. This is the third attempt at port
skew (DR38), after top routes 12 and 13.

Cause
-----
In sign-off 10 (top route 16), the port registers beyond 47.05 ps of the
mean at SS sat below clock gate copies whose registers came late. Each
late gate is an ICGx1 that drives a BUFx24. On the round's extraction
(late arrivals at SS, mean 474.9 ps), the worst was the AUX snoop's
``_2002_`` copy 0 at +71.3 ps. The repeater bank gate copy 0 came at
+54.4 ps and four deskew transmit gate copies between +48.1 and +53.9
ps. The early side reached -41 ps (ungated leaves).

An analysis session, from a script that was not kept, swapped each late gate's cell in the timer
on that extraction, with no wire changed. ICGx4 in SLVT brought each
gate's registers 13 to 23 ps earlier. ICGx2 to ICGx5 in LVT brought them
7 to 16 ps earlier. A gate that clocks one register directly gained
nothing.

First try (stopped)
-------------------
The first version gave every gate beyond +35 ps a feeder (a BUFx24 beside
the driver of a net higher up its tree). It estimated each feeder's stage
as the gate's last tree buffer's stage. It fed 13 gates, 5 of them from
one net (``delaynet_15_core_clk``).

The round routed with no marker. On its extraction, the new route of that
net delayed the leaves below it by up to 40 ps:

- ``clkbuf_leaf_8_core_clk`` moved from 379.2 to 419.9 ps, and the
  deskew type gate 2 under it reached +66.6 ps.
- Registers beyond 47 ps of the mean went from 131 to 167.

The feeders' own stages took 31 ps plus about 0.3 ps per um at SS. The
first estimate had put the lead of the ``_2002_`` copy at 79.6 ps, and the
measured gain was 54.7 ps. The run was stopped in its seventh round, and
its result was not used.

The round as it stands
----------------------
- Each gate beyond +40 ps becomes an ICGx4 in SLVT, where the timer finds
  it earlier on the extraction. It is the same function, and 0.16 um
  wider.
- A gate still beyond the feed limit gets a feeder, and so does an ungated
  register leaf beyond that limit.
- Each net above takes one feeder at most.
- A feeder's stage is estimated at 31 ps plus 0.3 ps per um.
- The round repairs no timing. The seventh and eighth rounds repair its
  result.
- ``tb/scan/clock_gate_cell.v`` gains the ICGx4 SLVT model for the scan
  check.

Top route 17 (feed limit 47 ps)
-------------------------------
The sixth round sized 13 gates and fed one, the ``_2002_`` copy, from
``delaynet_25_core_clk``. It added one cell, routed 35 nets again, and
ended with no marker (24 minutes with its extraction). On its extraction
the registers lay from 433.7 to 520.9 ps, within 48.2 ps of the mean of
472.7 ps. Two registers were beyond 47 ps (before: 131). Both were
deskew transmit registers clocked straight from a gate's output.

- Round 7: input +11.5 ps setup at SS and -9.8 ps hold at FF. 8 hold
  buffers at 7 endpoints, 15 nets routed again, router at 0 markers
  (24 minutes).
- Round 8: +11.9 / +5.1 ps, no marker. It found nothing to mend.

Sign-off 11
-----------
``signoff run signoff/lttpr.toml -j 6 --record`` on top route 17 ended
SIGNOFF OPEN with 27 passed. Open items: ir, clocks.

- slack: passes, +11.9 ps setup at SS and +5.1 ps hold at FF. Top route
  16 had +18.4 and +4.4.
- Port skew:
  - SS: 47.16 ps against 47.05 (1 of 2777 port registers). The register
    is ``u_deskew/g_output[1].block[27]``, on transmit gate 1 copy 5, at
    488.8 ps against a mean of 441.7 ps. Top route 16 had 67.6 ps, with
    73 registers over.
  - TT: 44.30 ps, passing. Top route 16 had 54.8 ps.
  - FF: 47.10 ps (2 registers). ``u_deskew/read_pointer_next[22]`` is
    at 324.4 ps against a mean of 277.3 ps, on the ungated leaf
    ``clkbuf_leaf_41_core_clk_regs``. Top route 16 had 47.3 ps.
- Clock slew: 26.4 ps.
- Electrical, routing, DRC and LVS: pass.
- Cell area: 2,543.9 um2. Power: 167.84 mW.
- VSS drop: 1.84%, unchanged and listed.

Top route 18 (feed limit 38 ps, ungated leaves included)
--------------------------------------------------------
Transmit gate 1 copy 5 sits at the end of a chain of three delay buffers
(``delaybuf_0`` to ``delaybuf_2``), and leaf 41 stood at +38.1 to +40.0
ps on round 6's input. So the feed limit went down to 38 ps (now the
default, ``LTTPR_GATE_LEAD = 40 38 25 80``) and the ungated leaves joined
the round. Rounds 6 to 8 ran again from ``5_2_route_eco5.odb``. A run with
a feed limit of 41 ps was stopped in its sixth round when it showed that
leaf 41 would not qualify.

- Round 6: 13 gates sized up, 4 fed:
  - the ``_2002_`` copy, from ``delaynet_25_core_clk``
  - transmit gate 1 copy 5, from ``clknet_leaf_10_core_clk``, past its
    delay chain
  - transmit gate 0 copy 3, from ``delaynet_0_core_clk``
  - transmit gate 2 copy 1, from ``delaynet_14_core_clk``

  Leaf 41, the bank gate copy 0 and transmit gate 2 copy 5 found no free
  net above within 80 um that gains. Router at 0 markers, 26 minutes.
- On its extraction: registers from 433.8 to 518.5 ps, within 45.9 ps of
  the mean of 472.6 ps, none beyond 47 ps. Leaf 41 stood at +40.5 to
  +42.4 ps.
- Round 7: input +12.9 ps setup at SS and -11.1 ps hold at FF. 8 hold
  buffers at 7 endpoints, router at 0 markers (24 minutes).
- Round 8: +12.9 / +5.2 ps, no marker. It found nothing to mend.

Sign-off 12
-----------
``signoff run signoff/lttpr.toml -j 6 --record`` on top route 18 ended
SIGNOFF OPEN with 27 passed. Open items: ir, clocks.

- slack: passes, +12.9 ps setup at SS and +5.2 ps hold at FF.
- Port skew:
  - SS: 42.8 ps, passing. The latest register is
    ``u_deskew/g_output[1].block[2]`` at 484.4 ps against a mean of
    441.6 ps.
  - TT: 44.4 ps, passing.
  - FF: 47.27 ps against 47.05, failing (3 of 2777 port registers). The
    latest is ``u_deskew/read_pointer_next[22]`` at 324.4 ps against a
    mean of 277.1 ps. It sits on the ungated leaf
    ``clkbuf_leaf_41_core_clk_regs``, which hangs on a level-two register
    tree buffer with 13 loads, and no net above that leaf lies within 80 um
    with a gain.
- Shift-mode port skew (limit 500 ps): at most 36.9 ps.
- Clock slew: 26.4 ps.
- Electrical, routing, DRC and LVS: pass.
- Cell area: 2,545.2 um2, of which 13 ICGx4 SLVT gates and 4 feeders are
  new. Power: 167.88 mW.
- Drop: VDD 1.43% passes. VSS 1.84% fails at ``u_deskew/u_ram_hi2``
  (listed).

ECO lanes under top route 18
----------------------------
``make eco-src lane-eco-synth lane-eco-apply lane-eco-abstract
lttpr-eco-gds`` ran again under top route 18's wires.

- ``lane_eco``: SIGNOFF PASS, 29 checks, +21.9 ps setup and +4.9 ps hold.
- ``lttpr_eco``: SIGNOFF OPEN, 28 passed, with +12.9 ps setup at SS and
  +5.2 ps hold at FF. Open are the top's port skew at FF (47.27 ps) and
  VSS drop (1.84%), both listed.

A first ``lttpr_eco`` run beside the ``lane_eco`` run failed power, ir and
levels, because it read ``build/signoff/lane_eco/report.json`` while that
run was rewriting its folder. It ran again alone.

``make flat-timing-eco`` reads within 0.1 ps of flat timing 10, except for
FF hold's total (-93.4 ps against -90.6 ps). ``make handoff`` wrote all
18 views of both levels from these databases, read each back, and found
the released lane in the top's GDS.

What stays open
---------------
Port skew misses by 0.2 ps at FF, at one ungated leaf. This is the third
attempt (after top routes 12 and 13), so the item stays in
``signoff/pending`` with this figure and its cause. The next step
follows from it: leaf 41's registers need a feeder or a parent of their
own nearer the register tree's level-one buffer. Either must be judged on
the FF extraction, since port skew passes at SS and TT.
