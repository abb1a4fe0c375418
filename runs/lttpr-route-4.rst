Top route 4, first GDS
======================

The top was built from synthesis on the frozen RTL (commit ``213a2b5``)
against the routed lane's abstract of lane route 5 (``make lttpr-synth
lttpr-place lttpr-cts lttpr-grt lttpr-route lttpr-final``), four threads a
stage and eight in detailed routing, with the grid of top drop 1.

Floorplan and placement
-----------------------

The lane of 86.400 um sets a die of 237.60 x 118.80 um. The top's cells
(1,890 um2 at synthesis) fill 40% of its rows, because the array, not the
top's logic, sets the die (DR11). Placement ended at +7.4 ps of setup at SS
with ideal clocks and 13,897 cells.

Clock tree
----------

The lanes' clock pins get a branch of their own, balanced against the
lanes' insertion delay from the routed lane's slow view (247.6 ps)::

    [INFO FLW-1105] lanes' flops at 408.0 ps (insertion 247.6 ps), top registers at 419.9 ps

Repair after the tree found 1,686 hold endpoints at FF, the worst at
-174.9 ps on the write data of the deskew macros, and inserted 4,744 hold
buffers, which left the top at 17,767 cells. Setup after the repair was
-31.7 ps at SS.

Global route
------------

The lane's abstract now obstructs M1 to M4 in full and M5 by its shapes,
and M6 over the lanes keeps its full capacity (604,432 tracks against
414,193 in top route 2). The flow's global route still ended with
overflow after 30 iterations and stopped on GRT-0116::

    M2              188741         84406           44.72%             2 /  0 / 30
    M4              188852         97583           51.67%             2 /  0 / 62
    M6              604432        165708           27.42%             3 /  0 / 318
    Total                                                             ... / 429

Nearly all of it is horizontal, between x = 180 and 200 um over the whole
height, where the four lanes' block buses and their hold buffers enter the
deskew column. A route of the same tree database with the grid of top
route 3 gave about the same overflow after five iterations (474 against
713), so the new grid is not its cause. ``make lttpr-grt
LTTPR_ALLOW_CONGESTION=1`` then routed with 10 iterations and no repair
(434 overflowed tracks, -142.6 ps setup and -58.6 ps hold on global-route
parasitics).

Detailed route and GDS
----------------------

Detailed routing on eight threads took 54 minutes for its three
iterations, with a peak of 12 GB::

    14040  5108  5235

    Viol/Layer    M1    M2    V2    M3    V3    M4    V4    M5    V5    M6    V6    M7
    CutSpcTbl      0     0     0     0   142     0   132     0    31     0    27     0
    EOL            0   152     0    85     0   154     0    47     0    30     0     3
    Metal Spacing  0    85     0   368     0   137     0   107     0   283     0     7
    Short          0   355    18   175     2   326     2   104     4   148     2     9
    eolKeepOut     0   681     0   280     0   773     0   233     0   132     0    12

The markers did not fall in the third iteration, so more iterations on
this global route would not have cleaned it. The final report, with each
corner's SPEF read, gives::

    slow setup: worst slack -195.0 ps, tns -60828.8 ps, at u_deskew/g_input[1].u_in_gate/u_cell/SE
    slow hold: worst slack -11.0 ps, tns -29.7 ps, at u_deskew/read_pointer_next[17]$_SDFFE_PP0P_/SI
    fast hold: worst slack -59.6 ps, tns -11018.2 ps, at header_errors[4]$_SDFF_PN0_/D

The top has 25,131 standard cells at the end (2,802 um2, filler
excluded), 340,847 um of wire, and its GDS holds the four lanes' layout.
``make lttpr-sources`` wrote sign-off's feed points from this database,
210 a rail.

Not run or not checked
----------------------

DR8 stays open: the crossing into the deskew column needs either more
room west of the column or fewer wires (the plan's fallback of two 66-bit
beats a block), and the hold buffers on the lanes' outputs should sit
east of the crossing. Timing was not repaired after global route.
