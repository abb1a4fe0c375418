Lane placement 3
================

The lane placed on the compact floorplan, from the netlist of run 2
(``make lane-floorplan lane-place lane-abstract lane-check
check-floorplan-bad``).

Floorplan
---------

Runs 1 and 2 stacked both macros at the west end, which made the lane
69.1 um tall and the top's 2:1 outline 306.72 um wide (see Top placement
1). The macros now stand at the two ends of the lane, ``u_eb/u_ram_lo``
at the west end mirrored to face east (MY) and ``u_eb/u_ram_hi`` at the
east end facing west (R0), both vertically centred. The lane is one macro
tall plus a band of rows above and below, and the floorplan script picks
the height for which the top's die comes out smallest::

    [INFO FLW-0902] lane cells 1623.6 um2, die 81.216 x 47.520 um, for a top die 224.64 um wide
    [INFO MPL-0035] Macro u_eb/u_ram_lo/u_macro placed. Bounding box (1.080um, 9.744um), (9.440um, 37.744um). Orientation MY
    [INFO MPL-0035] Macro u_eb/u_ram_hi/u_macro placed. Bounding box (71.776um, 9.744um), (80.136um, 37.744um). Orientation R0

The macro placer's default halo of 10 um no longer fits a 45.36 um core
(MPL-0006), so ``MACRO_PLACE_HALO`` is now 1.08 um, the same as the row
halo. The east macro fills the middle of the east edge, so the outgoing
block bus and its handshakes (136 pins) take the 7.6 um band between it
and the channel edge, one M4 track apart. The other 253 pins fill the
channel edge from the east corner::

    [INFO PPL-0067] Restrict pins [ eb_block[0] ... ] to region 38.82u-46.44u at the RIGHT edge.
    [INFO PPL-0067] Restrict pins [ block_lock core_clk ... ] to region 49.78u-80.14u at the TOP edge.

Results
-------

::

    slow setup: worst slack 16.3 ps, tns 0.0 ps, at u_tx_gearbox/below40$_SDFF_PN1_/D
    slow hold: worst slack 7.2 ps, tns 0.0 ps, at released_block[54]$_DFF_P_/SI
    fast setup: worst slack 130.2 ps, tns 0.0 ps, at u_eb/types[22][0]$_DFFE_PP_/SE
    fast hold: worst slack -13.8 ps, tns -851.8 ps, at u_eb/u_ram_hi/u_macro/wdata_in[23]
    cells 11380, cell area 1634.5 um2, slvt 0 (0.0%)
    [INFO GPL-0042] Number of overflowed tiles: 1077 (9.14%)

The fast-corner hold miss is at the macro's write data, as before, and is
left to hold repair after the clock tree. The floorplan and scan check
passed (54.7% of the rows used, eight chains of 220 or 221), and failed as
it should on both bad inputs of ``check-floorplan-bad``.

=====================  ===============  ===============
figure                 run 2            run 3
=====================  ===============  ===============
die                    57.02 x 69.12    81.22 x 47.52
die area               3,941 um2        3,859 um2
setup slack, SS        -5.9 ps          +16.3 ps
hold slack, FF         -14.7 ps         -13.8 ps
row utilization        52.8%            54.7%
tiles overflowed, GPL  7.7%             9.1%
=====================  ===============  ===============

``runs/lane.png`` shows the placed level. It was drawn with ``make
lane-picture``, in which OpenROAD lists the outlines and KLayout draws
them.

Left open
---------

The netlist is still the one of run 2, so ``rst_n`` still drives the
synchronous resets without a register (it is no longer the worst path).
Clock tree, routing and hold repair were not run. Global placement's
overflow rose with the narrower bands and is to be watched at routing.
