Top route 13, a sixth repair round for port skew (not kept)
===========================================================

Top route 13 adds one repair round to top route 12
(``make lttpr-eco LTTPR_ECO_FROM=6 LTTPR_ECO_ROUNDS=6``). Its new step,
``rehang_late_leaves`` in ``flow/lttpr/eco.tcl``, feeds a late leaf of the
core clock's register tree from its parent's input net.

Diagnosis, from sign-off 7's sink arrivals (``timing/func/*/sta.tsv``):

- Port registers at FF lie from -26.6 to +50.1 ps about their mean of
  279.2 ps, against 47.05 ps. At SS they lie from -32.9 to +43.9 ps.
- All late registers hang on four leaves at x = 90 um, y = 5 to 37 um
  (``clkbuf_leaf_47`` to ``_50``). Their parent ``clkbuf_2_0_0`` stands
  50 um west of them at (40.9, 52.1) um, and its own driver
  ``clkbuf_1_0_0`` stands at (76.9, 57.0) um.

What the round did (its log, ``5_2_route_eco5_eco.log``):

- FLW-1203 moved five leaves (13, 47, 48, 49 and 50) from
  ``clknet_2_0_0`` to ``clknet_1_0_0``. They had been 36.4 to 47.2 ps after
  the mean at SS.
- The repair added 117 cells and routed 166 nets again. The router ended
  with 0 markers.

Sign-off 8 on that layout, with ``signoff/lttpr.toml``: SIGNOFF FAIL.

=====================  ==================  ==================
item                   sign-off 7 (r. 12)  sign-off 8 (r. 13)
=====================  ==================  ==================
setup, func SS         +3.87 ps            -11.8 ps
hold, func FF          +0.15 ps            -20.2 ps (154 endpoints)
port skew, FF          50.1 ps             58.4 ps
port skew, TT          47.4 ps             57.2 ps
port skew, SS          under the limit     56.5 ps
=====================  ==================  ==================

The late end moved to ``lane_seed_out[16]`` (+58.4 ps at FF), and at SS the
early end moved to ``lane_seed_out[76]``. Five BUFx24 inputs and their
wires on ``clknet_1_0_0`` slowed both of its level-two buffers, and so
every other leaf under them. The moved leaves also came earlier than the
repair allowed for, which left the hold misses.

The round is not kept. The flow's default stays at five rounds, so ``make``
rebuilds top route 12. The step stays in the flow for a later attempt. The
next try should balance within the level-two branch, for example with a
repeater for the four southern leaves, and not load the level-one net.
