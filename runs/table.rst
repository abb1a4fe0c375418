Runs
====

Placement runs at SS with scan flops, clock gates, 5% derates and 28 ps
of setup uncertainty, ideal clocks. Hold is the worst of SS and FF, before
hold repair. Overflow is the share of tiles that global placement
reported over capacity, or for a global route the router's overflowed
tracks. Lane route runs 4 to 6 and top route runs 4 to 6 have been
routed in detail, and their DRC count is the router's markers after the
last iteration (for lane route 6 and top route 6, after the repair stage).
Area is the standard-cell area of the level, without macros and
lanes. The top's runs rest on the lane's abstract from placement, so they
are estimates, and runs 1 to 3 are trials with the chain limit raised to
450. Lane runs 3 and 4 and top runs 4 and 5 are on the compact floorplan; lane
run 4 and top run 5 are on the integrated RTL with SCRAMBLER_WIDTH 128.
Lane route runs 1 to 3 have a built clock tree and timing from
global-route parasitics. The hold of run 1 is after the tree's hold repair
only, those of runs 2 and 3 after the repair at global route. Lane route
runs 3 and 4 are on the RTL with the registered reset, and lane route run 5
and top route run 4 on the frozen RTL. The lane's area is the flow's
design area with the macros; the top's is its standard-cell area at the
end of top route runs 4 to 6, filler excluded (for runs 5 and 6, sign-off's
cell area). The final figures of top route 6 and of lane route 7 and ECO 1 are
sign-off's; lane route 7's hold is an output against its 45 ps budget.
Top routes 7 to 9 are on the 54% outline; the global route figures of
top route 7 are those of its repair's first iteration, before it was
stopped, and top route 8 ended its global route with overflow. Top route run 2 is
the flow's global route after the tree of top route run 3, which is a
trial on the lane's abstract from placement, with hold repair turned off
and a global route allowed to end with overflow and without repair.
Top route 19's second row is its third repair round's timing after that
round's slew repair, with the markers of the round's input.
Top routes 10 and 11 copy the clock gates by location; their setup figures
are the flow's, whose worst path in top route 11 is the scan enable at the
clock gates, and top route 11's final area is sign-off's cell area.
The final figures of top routes 12 and 13 are those of sign-offs 7 and 8;
top route 13 is top route 12 with a sixth repair round, and was not kept.
Lane route 8 and ECO 2 are the lane and the ECO rebuilt from an empty
build folder; their figures are sign-off's. Top routes 14 and 15 are on
lane route 8; top route 14's global route overflow is gcells over
capacity after the repair with congestion allowed, and the detailed route
figures of top routes 15 and 16 are the first repair round's extraction.
Top route 16's final figures are sign-off 10's.
The final figures of lane routes 10 and 11 are their sign-offs', with
sign-off's cell area. Top route 21's second row is its second repair
round's input, on the first round's result with every cell free. Top
route 22's round 8 row is that round's input, whose setup miss is the
scan enable into ``SE`` pins that sign-off holds at 0 in ``func``; its
final figures and those of ECO 3 are their sign-offs'. Top route 24's
final figures are its sign-off's, on the database of its first pass of
repair rounds (the three mends after it were not kept). Top routes 25 and 26's
global route overflow is gcells over capacity after the stage's repair,
their repair rows are a round's input, and neither run has finished.

===============  =========  ===========  ============  ==========  ========  =====  ==========
run              stage      WNS (ps)     TNS (ps)      hold (ps)   overflow  DRC    area (um2)
===============  =========  ===========  ============  ==========  ========  =====  ==========
lane-place-1     placement  +2.9         0             -14.7       5.8%      --     1,659
lane-place-2     placement  -5.9         -5.9          -14.7       7.7%      --     1,626
lttpr-place-1    placement  -3,521.9     -9,173,693    not read    7.1%      --     not read
lttpr-place-2    placement  -8.8         -283.8        -0.4        8.4%      --     1,939
lttpr-place-3    placement  +36.0        0             -0.4        8.3%      --     1,939
lane-place-3     placement  +16.3        0             -13.8       9.1%      --     1,635
lttpr-place-4    placement  +35.7        0             -10.5       12.6%     --     1,840
lane-place-4     placement  +12.7        0             -14.8       7.5%      --     1,734
lttpr-place-5    placement  +58.0        0             -9.4        13.8%     --     1,977
lttpr-route-1    global     --           --            --          1,054     --     1,840
                 route
lane-route-1     global     -47.2        -10,625       -38.4       26        --     2,054
                 route
lane-route-2     global     -32.5        -2,613        -0.7        0         --     2,075
                 route
lane-route-3     global     -12.4        -121          -1.3        0         --     2,090
                 route
lttpr-route-2    global     --           --            --          192       --     --
                 route
lttpr-route-3    global     -350.8       -39,451       -375.4      163       --     2,179
                 route
lane-route-4     final      -20.5        -1,750        -6.3        --        120    2,574
lane-route-5     global     +14.7        0             +1.2        0         --     2,622
                 route
lane-route-5     final,     +11.4        0             +3.9        --        91     2,654
                 repaired
lttpr-route-4    global     -142.6       -49,741       -58.6       434       --     2,802
                 route
lttpr-route-4    final      -195.0       -60,829       -59.6       --        5235   2,802
                 route
lane-route-6     global     +29.1        0             +9.7        0         --     2,641
                 route
lane-route-6     final,     +15.5        0             +7.6        --        0      2,651
                 repaired
lttpr-route-5    global     -4.7         -9.1          -2.9        0         --     --
                 route
lttpr-route-5    final      -37.9        -255.5        -7.6        --        1      2,382
lttpr-route-6    global     -4.6         -4.6          -4.8        0         --     --
                 route
lttpr-route-6    final,     +10.2        0             +5.4        --        0      2,447
                 repaired
lane-route-7     final,     +13.8        0             +0.2        --        0      2,168
                 repaired
lttpr-route-7    global     -192.9       -10,275       -143.6      0         --     --
                 route
lttpr-route-8    global     --           --            --          122       --     --
                 route
lttpr-route-9    global     -19.8        -36.8         -34.8       0         --     --
                 route
eco-1            final      +13.9        0             +0.6        --        0      2,169
lttpr-route-9    detailed   --           --            --          --        18     --
                 route
lttpr-route-9    repair,    --           --            -20.1       --        1,262  --
                 round 1
lttpr-route-10   global     -43.0        -235.3        -68.6       0         --     --
                 route
lttpr-route-11   global     -102.1       -1,177.0      -8.4        0         --     --
                 route
lttpr-route-11   detailed   --           --            --          --        1      --
                 route
lttpr-route-11   final      -200.2       -4,482.5      +2.8        --        0      2,512
lttpr-route-12   final,     +3.9         0             +0.2        --        0      2,555
                 repaired
lttpr-route-13   final,     -11.8        not read      -20.2       --        0      not read
                 repaired
lane-route-8     final,     +21.0        0             +5.3        --        0      2,172
                 repaired
eco-2            final      +21.9        0             +4.9        --        0      2,175
lttpr-route-14   global     -366.4       -1,735.2      -20.7       122       --     --
                 route
lttpr-route-14   detailed   --           --            --          --        252    --
                 route
lttpr-route-15   global     -133.5       -133.7        -70.2       0         --     --
                 route
lttpr-route-15   detailed   -37.2        not read      -13.1       --        2      --
                 route
lttpr-route-16   global     +1.2         0             -2.9        0         --     --
                 route
lttpr-route-16   detailed   +36.1        not read      -51.6       --        0      --
                 route
lttpr-route-16   final,     +18.4        0             +4.4        --        0      2,542
                 repaired
lttpr-route-17   final,     +11.9        0             +5.1        --        0      2,544
                 repaired
lttpr-route-18   final,     +12.9        0             +5.2        --        0      2,545
                 repaired
lttpr-route-19   global     -40.9        -43.8         +0.9        0         --     --
                 route
lttpr-route-19   repair     -64.5        -90.4         +5.5        --        2      --
                 round 3
lane-route-9     final,     +12.0        0             +4.2        --        0      2,167
                 repaired
lttpr-route-20   global     -97.5        -477.3        -50.4       0         --     --
                 route
lttpr-route-20   repair     -150.7       --            +6.3        --        0      --
                 round 5
lane-route-10    final,     +12.9        0             +2.9        --        0      2,153
                 repaired
lttpr-route-21   global     -12.9        -95.7         -37.8       0         --     --
                 route
lttpr-route-21   repair     -81.7        --            -14.8       --        28     --
                 round 2
lane-route-11    final,     +8.8         0             +7.5        --        0      2,176
                 repaired
lttpr-route-22   global     -9.2         -25.8         -43.1       0         --     --
                 route
lttpr-route-22   repair     -31.2        --            +5.1        --        0      --
                 round 8
lttpr-route-22   final      +5.5         0             +5.2        --        0      2,626
eco-3            final      +9.3         0             +7.5        --        0      2,180
lttpr-route-23   repair     -14.5        --            -14.0       --        0      --
                 round 10
lttpr-route-23   final      +3.4         0             +5.4        --        0      2,639
lttpr-route-24   global     -9.8         -26.1         -16.6       0         --     --
                 route
lttpr-route-24   final      +1.3         0             +5.0        --        0      2,540
lane-route-12    final,     +8.8         0             +7.5        --        0      2,176
                 repaired
lttpr-route-25   global     -222.6       -404.1        -21.3       141       --     --
                 route
lttpr-route-25   repair     -11.5        --            -10.6       --        149    --
                 round 1
lttpr-route-26   global     -159.4       -159.4        -24.1       46        --     --
                 route
lttpr-route-26   repair     -138.8       --            +2.3        --        10     --
                 round 3
===============  =========  ===========  ============  ==========  ========  =====  ==========
