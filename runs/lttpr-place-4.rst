Top placement 4
===============

The top placed on the compact floorplan, against the abstract of lane
placement 3, with twelve chains of its own. ``rtl/lttpr.sv`` still had
``scan_in[38:0]``, so the run synthesized a copy of the RTL with the scan
ports widened to ``[43:0]`` (``RTL_DIR`` on the command line of ``make
lttpr-synth lttpr-place``). No trial setting was needed.

Why the floorplan changed
-------------------------

Top placements 1 to 3 put the 57.0 by 69.1 um lanes, with both macros
stacked at the west end, into a 2 by 2 array 146 um tall. The 2:1 outline
was then set by the height, at twice the area that the design needs::

    [INFO FLW-0952] die 306.720 x 153.360 um, top cells 1561 um2 in about 25275 um2 of rows (6%)

and the floorplan check of run 3 measured 8.8% of the top's rows used.
The lane now has a macro at each end and is 81.2 by 47.5 um (lane
placement 3), and the die is set by the array's width against the
keep-out::

    [INFO FLW-0952] die 224.640 x 112.320 um (array bound 224.4, height bound 219.0), top cells 1761 um2 in about 4938 um2 of rows (36%)

That estimate counted the lanes without their row halos. The script now
counts them, which gives about 3,800 um2 of rows by hand. The floorplan
was not run again for it. The check measures the rows that the
floorplan left, 4,023 um2, of which 48.0% are used at placement.

The eight deskew macros fit the column north of the keep-out as two rows
of four, 3.47 um apart, so the die did not have to grow for them::

    [INFO MPL-0035] Macro u_deskew/u_ram_lo1/u_macro placed. Bounding box (179.712um, 78.672um), (188.072um, 106.672um). Orientation R0
    [INFO MPL-0035] Macro u_deskew/u_ram_hi2/u_macro placed. Bounding box (215.200um, 42.048um), (223.560um, 70.048um). Orientation R0

The first attempt read the old lane size: ``1_synth.odb`` takes the lane's
master from the abstract at synthesis, and the top had been synthesized
before ``lane-abstract`` finished. The top is now synthesized again after
each abstract.

Results
-------

::

    [INFO FLW-0936] scan chain 32 on core_clk: 241 flops
    [INFO FLW-0936] scan chain 42 on core_clk: 240 flops
    [INFO FLW-0936] scan chain 43 on reg_clk: 88 flops
    slow setup: worst slack 35.7 ps, tns 0.0 ps, at u_aux_snoop/reply_offset[1]$_SDFFE_PN0P_/D
    slow hold: worst slack 7.4 ps, tns 0.0 ps, at u_reg_port/access_wdata[22]$_DFFE_PP_/SI
    fast setup: worst slack 217.2 ps, tns 0.0 ps, at u_deskew/g_input[1].block[96]$_DFF_P_/SE
    fast hold: worst slack -10.5 ps, tns -665.6 ps, at u_deskew/u_ram_lo1/u_macro/wdata_in[17]
    cells 13070, cell area 1839.6 um2, slvt 0 (0.0%)
    placement gate passed
    [INFO GPL-0042] Number of overflowed tiles: 9773 (12.59%)

The fast-corner hold miss moved to the deskew macros' write data. It is
left to hold repair after the clock tree, as in the lane.

The floorplan and scan check first failed on three chains::

    FAIL: chain 33 enters the hardened block u_lane2
    FAIL: chain 36 enters the hardened block u_deskew/u_ram_lo2/u_macro

The last flop of each chain also drives a lane's or a macro's functional
input, which the check took for an entry into another level's chain. It
now fails only where a chain reaches a block's scan input, and passes.
Checked with lane chain 0 named as one of the top's chains, it failed as
it should::

    FAIL: chain 0 enters the scan input of u_lane0

=======================  ==================  ==================
figure                   run 3               run 4
=======================  ==================  ==================
lane                     57.02 x 69.12 um    81.22 x 47.52 um
die                      306.72 x 153.36 um  224.64 x 112.32 um
die area                 47,039 um2          25,232 um2
top's rows used          8.8%                48.0%
top's chains             6 of 441, 1 of 88   11 of 241, 1 of 88
setup slack, SS          +36.0 ps            +35.7 ps
hold slack, FF           -0.4 ps             -10.5 ps
tiles overflowed, GPL    8.3%                12.6%
=======================  ==================  ==================

``runs/lttpr.png`` shows the placed level. It was drawn with ``make
lttpr-picture``, in which OpenROAD lists the outlines and KLayout draws
them.

Left open
---------

Clock tree, routing, hold repair and flat timing were not run. The
figures rest on the lane's abstract from placement, with ideal clocks, so
they are estimates. The scan port width must still change in the RTL.
