RTL freeze
==========

The RTL is frozen at commit ``213a2b5``. From then on an RTL change needs
a reason from a report, a review or a failing test, written in its commit
message. The freeze follows a pass of both levels through the flow on this
RTL: the lane to GDS (lane route 5), the top through placement, clock
tree and global route, and the bench, coverage and mutant runs of both
levels (sign-off 2).

The outlines follow from the rows at 54% of the synthesized cell area, as
the Floorplan section of the specification derives them.

=============================  ===========================  ===========================
quantity                       lane                         top
=============================  ===========================  ===========================
die                            86.400 x 49.680 um           237.60 x 118.80 um
die_area_um2                   4,292.4                      28,226.9
core                           84.240 x 47.520 um           235.44 x 116.64 um
core area                      4,003.1 um2                  27,461.7 um2
cells at synthesis             12,994                       12,895 of its own
cells after routing            16,829 and 2 macros          --
=============================  ===========================  ===========================

The lane's cells after routing hold 3,492 timing repair buffers, most of
them for hold, 287 clock buffers and 14 clock gates. The whole design
holds four lanes and the top's own cells, 13,897 at placement and 17,767
after the clock tree and its hold repair (top route 4), so about 85,000
placed cells in all.

The last RTL changes before the freeze were DR20 (the transmit queue at a
resync flush) and DR21 (the adjustment decision while the last pulled block
is in the deskew input register). The interface's 0.6% bound on the rate
offset changed the bench, not the RTL.
