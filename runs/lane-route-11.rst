Lane route 11: the lane on the fill count from 72 bits
======================================================

The lane was built again from an empty build folder at commit
``c3e772f``, the RTL of lane route 10 with one change: a received block
counts toward the fill once 72 of its bits have left the receive input
register (80 before), for DR49. Stage times: synthesis 47 s, floorplan
57 s, placement 167 s, tree 174 s, global route 211 s, detailed route
1,263 s on eight threads, finishing 81 s, abstract 59 s.

Repair after detailed routing
-----------------------------
The router ended with no marker. The repair stage then put in 7 slew
buffers and resized 3 cells, and its legalization, with every cell free
as in the earlier lane routes, moved their neighbours::

   [INFO FLW-1141] 7 cells added, 621 nets routed again

Its router left 703 markers after its 8 iterations (6,730 after the
first), 307 of them on M2, all in the north-west of the lane (x 10 to 30
um, y 40 to 50 um). The stage now locks the unchanged cells for its
legalization, as the top's rounds do, and routes up to 20 iterations
(commit ``99dff3e``). Run again on the same detailed route::

   [INFO FLW-1142] 16354 unchanged cells locked for legalization
   [INFO FLW-1141] 7 cells added, 18 nets routed again

Its router went from 371 markers to none in 7 iterations, and the stage
took 441 s with its extraction.

Sign-off
--------
``signoff run signoff/lane.toml -j 4 --record --out build/signoff/lane``::

   SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ================  ================
figure                     lane route 10     lane route 11
=========================  ================  ================
setup at SS                +12.9 ps          +8.8 ps (``released_block[107]`` to the transmit scrambler's gate)
hold at FF                 +2.9 ps           +7.5 ps
port skew at SS            29.9 ps           31.2 ps
clock slew                 27.4 ps           24.0 ps
power on the workload      12.87 mW          13.00 mW
static drop                0.19%             0.19%
placed cells               16,151            16,364
cells at synthesis         12,996            13,051
mutants, all and control   26/30, 15/20      26/30, 17/20
lines and branches         97.9%, 96.2%      99.1%, 98.9%
latency in ``workload``    27 cycles         27 cycles
=========================  ================  ================

The figures recorded in ``runs/signoff.csv`` are this run's, and the
picture ``runs/lane.png`` is drawn from its GDS (``make lane-picture``).
