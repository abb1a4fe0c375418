Sign-off 4
==========

Whole ``signoff run`` of each level on the frozen RTL (commit
``213a2b5``), on a new machine: the lane rebuilt from the committed flow
(six threads), and the top of top route 6 after its two repair rounds
(eight threads).

Lane
----

::

    signoff run signoff/lane.toml -j 6 --record --out build/signoff/lane
    SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The 14 figures it wrote to ``runs/signoff.csv`` are those of sign-off 3
to the last digit (+13.7 ps setup at SS, +7.6 ps hold at FF, 16,232
cells, 22.8 mW), so the rebuilt lane is the signed-off one.

Top
---

::

    signoff run signoff/lttpr.toml -j 8 --record --out build/signoff/lttpr
    SIGNOFF OPEN lttpr (not signed off): 26 passed; open: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The run wrote the top's 15 figures to ``runs/signoff.csv``. Two runs
came before it on the same layout, one with the pending list of sign-off
3, which failed because seven of its rows had nothing left under them
(routing, lvs, drc, setup, hold, the lane's abstract and the record), and
one of the repair's first run, whose setup and capacitance misses are
told in top route 6.

=================  ==========================  ====================================
check              figure                      where
=================  ==========================  ====================================
slack, setup SS    +10.2 ps                    --
slack, hold FF     +5.4 ps                     --
routing            no marker, no short         --
lvs                no short, no open           --
drc                no violation on sign-off's  --
                   58 windows
macros             lane abstract matches       --
ir                 1.55% VDD, 1.68% VSS        east column's deskew macros, against
                                               1.5%, pad-wide feeds
clocks             74.1 ps port skew at SS     u_deskew/read_pointer_next[23], 210
                   (47 ps); 117.1 ps clock     of 2,777 port registers; 19 pins of
                   slew at TT (60 ps)          deskew registers
electrical         3 pins over 0.32 ns at SS,  u_deskew/_07259_/A
                   up to 0.340 ns
=================  ==========================  ====================================

Other figures: 12,883 cells at synthesis, cell area 2,446.6 um2, 305,169
um of wire, power 167.3 mW on the workload with each lane counted at the
22.8 mW of its own run (sign-off 3 read 75.9 mW; the cause of the
difference was not looked into), coverage 97.0% of lines and 96.2% of
branches, mutants 86.7% and 70.0% in control.

Against sign-off 3 the top's setup went from -28.8 to +10.2 ps, its hold
from -7.6 to +5.4 ps, its slew misses from 117 to 3 pins, its router
markers from 1 to 0, its deck violations from 4 to 0 and its shorts from
3 to 0. Its drop fell from 3.51% to 1.55% on VDD with the pad-wide feeds.
Its port skew rose from 52.0 to 74.1 ps, and its clock slew from 104.3
to 117.1 ps on 19 pins in place of 50.
