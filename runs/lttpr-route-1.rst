Top global route 1
==================

One global route of top placement 4, to judge the block buses' crossing
into the deskew column on the compact floorplan (``make
lttpr-congestion``, M2 to M7, 30 extra iterations, 22 minutes on four
threads). It ran twice and gave the same figures. The first run stopped
in the M6 measurement after routing, on a wrong method name, so the
script now writes the routed database before it measures.

Pins and paths
--------------

Each lane's outgoing block bus leaves on its east edge, next to the
channel, and its incoming bus on the channel edge at the east corner. The
east lanes' buses therefore enter the column directly across the 8 um
channel west of it. The west lanes' buses cross the east lanes on M6, the
only horizontal layer that the lane's abstract leaves free, or run along
the central channel.

Results
-------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              162630         79945           49.16%             3 /  0 / 47
    M3              209005        103757           49.64%             0 /  1 /  2
    M4              162694         86923           53.43%             2 /  0 / 109
    M5              173624         76816           44.24%             1 /  0 /  1
    M6              280596        101596           36.21%             3 /  0 / 889
    M7              432480         75474           17.45%             1 /  1 / 6
    Total          1421029        524511           36.91%            10 /  2 / 1054
    [INFO GRT-0018] Total wirelength: 361052 um
    [INFO FLW-0971] M6 over the east lanes: 33994 um of guides on 120525 um of tracks (28.2%)

The M6 figure counts route guides against every M6 track over the two
east lanes, before the router's derating. Taken in 10 um strips of x, it
is 18 to 29% from x = 90 to 150 um and 39 to 47% from 150 to 172 um,
near the east lanes' own bus pins.

The congestion report puts 794 of the 1,054 overflowed tracks over the
east lanes (426 over ``u_lane1``, 368 over ``u_lane3``), nearly all
horizontal and 753 of them in their east halves (x = 140 to 172 um), over
the full height of the array. The rest lie in the north band (95), the
central channel (86) and the column (58). The west lanes have almost
none.

============================  ===================  ===================
figure                        trial, run 2 layout  run 1, compact
============================  ===================  ===================
die                           306.72 x 153.36 um   224.64 x 112.32 um
total overflow                3,989                1,054
overflow on M6                3,633                889
M6 usage, whole die           25.1%                36.2%
M6 usage over the east lanes  not measured         28.2% (47% at most)
wirelength                    556,293 um           361,052 um
============================  ===================  ===================

Decision on DR8
---------------

The east-edge bus pins and the compact floorplan cut the overflow to a
quarter, but M6 over the east halves of the east lanes still overflows,
so the crossing is not routable as planned and DR8 stays open. The plan's
fallback, two 66-bit beats a block, halves the wires that cross. It was
not tried, and neither was detailed routing.
