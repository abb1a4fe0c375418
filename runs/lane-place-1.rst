Lane placement 1
================

First placement of the lane from the full RTL at ``SCRAMBLER_WIDTH`` 64
(``make lane-synth lane-floorplan lane-place``), slow and fast corners
loaded, scan flops swapped and stitched, functional constraints with the
scan ports.

Synthesis
---------

The lane synthesized to 11,285 cells (1,975 um2 with its two macros), of
which 1,896 are flops and 15 are clock gates. That is about half of the
22,000 cells planned. The scrambler width moves the count little, as the
same RTL synthesized at the other widths showed:

=================  =======
SCRAMBLER_WIDTH    cells
=================  =======
32                 10,978
64                 11,285
128                11,694
=================  =======

Floorplan and placement
-----------------------

The core was sized from the synthesized area with every flop counted as
its scan twin (1,655 um2) at 54% of the rows, which gave a die of 57.024
by 69.120 um. The two macros stand at the west end, mirrored to face
east, and the 1,896 flops were stitched into eight chains of 237.

Tool lines::

    [INFO FLW-0902] lane cells 1654.9 um2, die 57.024 x 69.120 um
    [INFO FLW-0913] scan swap: 1896 flops, 12 clock gates joined to scan_en
    [INFO FLW-0936] scan chain 0 on core_clk: 237 flops
    [INFO FLW-0941] 88 spare cells in 8 clusters
    [INFO GPL-0042] Number of overflowed tiles: 706 (5.83%)

Timing at placement, ideal clocks, 5% derates, 28 ps setup uncertainty:

=====================  =========  =====================================
check                  slack      endpoint
=====================  =========  =====================================
setup, SS              +2.9 ps    ``u_tx_gearbox/staged[61]`` scan enable
hold, SS               +10.7 ps   ``u_eb/types[50][0]`` scan input
setup, FF              +110.7 ps  ``u_tx_gearbox/staged[61]`` scan enable
hold, FF               -14.7 ps   ``u_eb/u_ram_hi`` write data
=====================  =========  =====================================

The worst setup path is the scan enable tree: 612 ps of outside budget,
then three buffer levels to 1,896 scan enables. Functional paths have more
margin. The fast-corner hold miss is at the macro pins and is left to the
hold repair after the clock tree. No SLVT cell was used, and the
floorplan and scan check passed (53.9% of the rows used).

Left open
---------

The lane is half its planned size, so the top's floorplan, which is set
by the lane array, is far larger than the top needs (see the top's
placement records). Clock tree, routing and extraction were not run.
