Top route 6, rebuilt on a new machine, and a repair stage that finishes
========================================================================

Both levels were built again from the committed flow on a new machine,
the lane first (``make lane-synth`` to ``lane-abstract``, four threads a
stage, eight in detailed routing, six in its repair stage), then the top
on the lane's new abstract. The frozen RTL is unchanged (commit
``213a2b5``).

Lane
----

The lane came out as in lane route 6: its repair stage found 9 slew
violations and 7 hold endpoints and routed 460 nets again, the router
ended without a marker, and its whole sign-off run ended SIGNOFF PASS
with the same 14 figures in ``runs/signoff.csv`` (+13.7 ps setup at SS,
+7.6 ps hold at FF). The top's abstract of it is therefore the one that
sign-off 3 compared against, and ``macros:lef/lane`` passes.

Causes and changes in the top
-----------------------------

- Scan enable. A trial of the top on the lane's placement abstract showed
  the ``scan_en`` pin at the north-east corner of the die, where the
  other north pins had pushed it, and 110 ps of wire at SS from its port
  buffer to the first buffer of its tree; the enable reached
  ``lane_seed_out`` 20.1 ps late after the tree. The pin now enters at the
  middle of the north edge (``flow/lttpr/pins.tcl``); in the same trial
  that path then had +87.7 ps.
- Clock leaves. In the same trial 47 clock nets spanned more than 40 um,
  up to 140 um, mostly the deskew registers of one gated clock standing
  partly beside the macros and partly at their lane's pins. Leaves whose
  sinks span more than 40 um are now cut into groups of at most 25 um,
  each with its own copy of the leaf buffer (``flow/lttpr/clock_leaves.tcl``).
  In the trial the register clock pins over 60 ps at SS fell from 20 to 4
  (the four were the lanes' clock pins of the placement abstract).
- Keep-out. Top route 5's last router marker was an M5 spacing against
  the keep-out's obstruction. No row now comes within 0.54 um of the
  keep-out (``flow/lttpr/macros.tcl``). Hard blockages beside it were tried
  first and failed legalization on the end caps and taps in those rows.
- Repair stage. Its legalization now locks the cells that it neither adds
  nor resizes, so that only those move (``flow/repair_routed.tcl``), and it
  routes again the nets that the router left markers on. It is part of
  ``make lttpr-route``.

Run
---

======================================  ==================================
step                                    result
======================================  ==================================
tree                                    21 leaves cut, 27 buffers added;
                                        2,020 hold buffers; setup met
global route                            no overflow; -4.6 ps setup at SS,
                                        -4.8 ps hold at FF; 30 minutes, 21
                                        of them in the hold repair, which
                                        found 587 endpoints and placed one
                                        buffer
detailed route, markers by iteration    7821 1128 1002 47 6 6 1 1 1 1,
                                        26 minutes on eight threads
======================================  ==================================

The router's last marker was again an M5 spacing against the keep-out's
obstruction at its north edge, on a repair buffer's net that runs from
the column's bottom row to the south edge along the keep-out.

The repair stage's first run read -37.8 ps of setup and -6.8 ps of hold
on the extracted wires, fixed slew on 184 nets and hold at 16 endpoints,
and its router ended with one marker on 522 nets, in about ten minutes.
The final report then read -196.3 ps of setup at SS: the repair session
had no dont-use list, since ``load_design`` sets none, and repair_design
had buffered a long wire of the deskew output registers with an
HB1xp67, which drove 42.8 fF at 824 ps of slew. Sign-off of that layout
found that path and 89 pins over their capacitance limit, all on such
buffers; its ``macros``, ``lvs``, ``drc`` and hold items passed. The
repair session now sets the flow's dont-use list (``flow/lttpr/eco.tcl``).

With the list, the first round fixed slew on 184 nets (126 buffers, 112
cells resized) and hold at 28 endpoints, added 154 cells, routed 540
nets again, and its router ended without a marker (7569 261 90 12 6 6 1 1
0). Setup was still -22.9 ps at SS in the final report, at
``u_link_control/eb_adjust[1]``: the nets that the slew repair changes
lose their extracted parasitics in that round, so the timing repair
saw them without wires. A second round on a new extraction of the first
one's result read -22.9 ps and +2.1 ps, fixed slew on 98 nets (43
buffers), swapped two cells' threshold voltage, added 4 hold buffers and
routed 123 nets again without a marker (2457 81 43 6 6 0). The final
report then read +10.2 ps of setup at SS and +5.4 ps of hold at FF.
``make lttpr-eco`` runs both rounds.

Final
-----

The flow's final report, with each corner's SPEF read::

    slow setup: worst slack 10.2 ps, tns 0.0 ps, at u_repeater_regs/u_bank_gate/u_cell/ENA
    slow hold: worst slack 7.4 ps, tns 0.0 ps, at u_aux_snoop/aux_mode_data[2]$_DFFE_PP_/SI
    fast hold: worst slack 5.4 ps, tns 0.0 ps, at u_deskew/g_output[1].block[38]$_DFF_P_/SI

Sign-off reads the same setup and hold (sign-off 4). The top has 17,782
cells at the end (the area check, 421 of them SLVT), 2,446.6 um2 of cell
area (sign-off), 49.5% of its free core, and 305,169 um of wire. Sign-off
4 leaves open the drop, the clock tree's port skew (74.1 ps) and clock
slew (117.1 ps), and three pins up to 0.340 ns of slew at SS against
0.32 ns, which the repair rounds do not see at their 20% margin: a third
round on the same settings added 6 cells, routed 12 nets again and left
the three pins as they were. A second round with a 30% margin in place
of the recorded one, from the same first round, fixed slew on 188 nets
(118 buffers, 76 cells resized) and routed without a marker, but the
final report then read -37.0 ps of setup at SS at
``u_deskew/g_output[1].block[107]``: more nets changed by the slew repair
were timed without wires in that round. It was not kept, and sign-off's
electrical check was not run on it.

Clock tree
----------

A timing session of the repair's first run (same tree) put the top's
registers at a mean clock latency of 408.9 ps at SS. The gated tree of the
deskew output registers of lane 1 arrives about 59 ps early, and five
register leaves about 70 to 78 ps late, among them ``clknet_leaf_38``,
which the leaf cut had split and whose buffer it had moved to its group.
The worst clock slew is on a deskew output leaf whose buffer stands about
100 um from its five sinks, whose own spread (40 um) stayed under the
cut's limit: the cut looks at the sinks' spread and not at the buffer's
distance from them.

Feed points (DR9)
-----------------

The plan has pad-wide M9 feed points, 25 um apart for each rail, standing
for the chip grid above the core. ``flow/lttpr/sources.tcl`` wrote single
points, which sign-off turns into squares as wide as the M9 strap. Each
feed is now 5 um long along its strap, as six points 1 um apart. On the
same layout (the repair's first run before the dont-use fix) sign-off read
3.51% on VDD and 2.02% on VSS with single points and 1.55% and 1.68% with
pad-wide feeds, at the east column's macros both times. The width of 5 um
is a choice of the model, not a figure of the chip grid, which the
specification does not give.

Not run or not checked
----------------------

The clock leaves' cut was judged at the tree of a trial on the placement
abstract, not on the routed top before and after. No third repair round
was tried before the one recorded above.
