Sign-off 3
==========

Whole ``signoff run`` of each level on the frozen RTL (commit
``213a2b5``): the lane of lane route 6 after its repair stage, six
threads, and the top of top route 5, eight threads.

Lane
----

::

    signoff run signoff/lane.toml -j 6 --record --out build/signoff-l7/lane
    SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run wrote its 14 figures to ``runs/signoff.csv``. An earlier whole
run of the same layout before the slew repair ended OPEN on electrical
and record alone, and the runs before that failed routing, lvs, drc and
ir only on the pending rows of lane route 5, which were removed.

=================  ==========================  ====================================
check              figure                      where
=================  ==========================  ====================================
slack, setup SS    +13.7 ps                    --
slack, hold FF     +7.6 ps                     --
routing            no marker, no short         --
lvs                no short, no open           --
drc                no violation                --
ir                 0.43% VDD, 0.33% VSS        against 0.5%
electrical         no pin over its limits      --
clocks             47.5 ps skew, 29.7 ps port  --
                   skew at SS
=================  ==========================  ====================================

Other figures: 12,992 cells at synthesis, 16,232 placed, cell area
2,166.4 um2 in a die of 86.4 x 49.68 um (66.2% utilization), power
22.8 mW on the workload, coverage 97.9% of lines and 96.3% of branches,
mutants 93.3% and 75.0% in control.

Top
---

::

    signoff run signoff/lttpr.toml -j 10 --out build/signoff-t6/lttpr
    SIGNOFF OPEN lttpr (not signed off): 21 passed; open: macros, routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

A first whole run of the same layout (eight threads) ended FAIL on three
checks. ``macros`` failed ``lef/lane``: the top was routed on the lane's
abstract from before the lane's slew repair, whose rewrite cuts the same
M5 obstruction into other rectangles. ``routing`` failed only on its
shorts row, which had nothing left under it. ``levels`` found no passing
run of the lane under ``build/signoff``, because the lane's run had its
own folder; that run's folder was copied there. The pending list was
then brought up to date, and the run above followed.

=================  ==========================  ====================================
check              figure                      where
=================  ==========================  ====================================
slack, setup SS    -28.8 ps, 11 endpoints      scan_en to lane_seed_out[15] SE
slack, hold FF     -7.6 ps, 68 endpoints       u_lane3/eb_block[44] into the
                                               deskew input registers
electrical         117 pins over 0.32 ns at    output768/A the worst
                   SS, up to 0.448 ns
clocks             52.0 ps port skew at SS     u_deskew/g_output[2]
                   (47 ps), 104.3 ps clock
                   slew at TT (60 ps)
routing            1 M5 spacing marker         keep-out edge at (212.6, 39.6) um
lvs                3 shorts                    two of them with nets inside the
                                               lanes
drc                4 deck violations           M5.AUX.3 at (98.83, 46.21) and
                                               (98.83, 46.74) um, M5.S.2 at
                                               (30.54, 50.80) um
ir                 3.51% VDD, 2.02% VSS        east column's deskew macros
macros             lef/lane differs            M5 obstruction rectangles
=================  ==========================  ====================================

Other figures: 12,883 cells at synthesis, 17,106 placed, cell area
2,382.1 um2, power 75.9 mW on the workload, clock skew 93.7 ps at SS,
coverage 97.0% of lines and 96.2% of branches, mutants 86.7% and 70.0% in
control.

Against sign-off 2 the top's setup miss went from -147.0 to -28.8 ps, its
hold miss from -59.6 to -7.6 ps, its slew misses from 244 to 117 pins and
its shorts from 288 to 3. Its drop rose from 3.13% to 3.51% on VDD.
