Sign-off 2
==========

Whole ``signoff run`` of each level on the frozen RTL (commit
``213a2b5``): the lane of lane route 5 after its routing repair, six
threads, and the top of top route 4, eight threads.

Lane
----

::

    SIGNOFF OPEN lane (not signed off): 23 passed; open: routing, ir, drc, lvs, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The run before it failed slack and electrical only on pending rows with
nothing left under them, because the lane now meets timing and the slew
limit. Those rows were removed. The layout misses sit in the north-east
corner.

=================  ==========================  ====================================
check              figure                      where
=================  ==========================  ====================================
slack, setup SS    +9.3 ps                     clock gate enable of the transmit
                                               scrambler
slack, hold FF     +3.9 ps                     scan input in the transmit gearbox
routing            89 markers, 20 shorts       north-east corner, x 74 to 81 um,
                                               y 43 to 49 um
lvs                13 shorts                   the same corner
drc                13 deck violations          the same corner
ir                 0.74% VDD, 0.70% VSS        east elastic-buffer macro
record             no ``runs/signoff.csv``     --
=================  ==========================  ====================================

Other figures: 12,992 cells at synthesis, 16,263 placed, cell area
2,168.9 um2 in a die of 86.4 x 49.68 um (66.3% utilization), clock skew
52.9 ps and latency 229 ps at SS, power 22.9 mW on the workload (17.7 mW of
it in the two macros), coverage 97.9% of lines and 96.3% of branches,
mutants 93.3% and 75.0% in control. Before the routing repair the same
check read 280 markers (lane route 5, first sign-off run of that layout),
with about 30 channel-edge pins shorted to the M5 straps.

Top
---

::

    SIGNOFF OPEN lttpr (not signed off): 20 passed; open: macros, routing, ir, drc, lvs, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

The run read the final database of top route 4, with the lane's views and
GDS after its routing repair, and followed the lane's run above. A first
run, made before the top's rows and its crossing and unread-input entries
were written, ended FAIL on the placeholder rows that named the missing
layout, on 790 crossings with no entry and on the two low address bits,
which the register port ignores by design. Its figures were the same.

=================  ==========================  ====================================
check              figure                      where
=================  ==========================  ====================================
slack, setup SS    -147.0 ps, 608 endpoints    ``scan_en`` to the deskew input
                                               clock gates' SE
slack, hold FF     -59.6 ps, 531 endpoints     lane outputs into the top's first
                                               flops
electrical         244 pins over 320 ps at SS  deskew logic, up to 594 ps
clocks             port skew 95.5 ps against   deskew input registers
                   47 ps; clock slew 185.5 ps
routing            5,235 markers (flow)        mostly the entry of the deskew
                                               column, x 180 to 200 um
lvs                288 shorts                  the same markers
drc                deck violations, 258 of     the markers, and the stacks over
                   them M6 maximum width       the deskew macros
ir                 3.13% on each rail          north-west of the deskew column
macros             lane LEF differs            the lane's abstract after its
                                               repair, cut supply straps
record             no ``runs/signoff.csv``     --
=================  ==========================  ====================================

Other figures: 12,883 cells at synthesis, cell area 2,707.7 um2, 340,850
um of wire, 167.5 mW on the workload with the four lanes, 17,703 timed
endpoints and 14 exceptions. ``levels`` is open because the lane's own run
ends OPEN.

Not run
-------

The record needs a whole run that passes its layout checks.
