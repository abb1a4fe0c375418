Lane placement 4 and top placement 5
====================================

Both levels placed again on the integrated RTL of commit ``37e3789`` with
``SCRAMBLER_WIDTH`` at 128 (``make lane-synth lane-floorplan lane-place
lane-abstract lttpr-synth lttpr-place lane-check lttpr-check``, four
threads a run). Placement at SS with scan flops, clock gates, 5% derates
and 28 ps of setup uncertainty, ideal clocks; hold before repair.

Results
-------

::

    [INFO FLW-0902] lane cells 1727.1 um2, die 82.944 x 49.680 um, for a top die 228.96 um wide
    [INFO FLW-0952] die 228.960 x 114.480 um (array bound 228.7, height bound 227.7), top cells 1893 um2 in about 3631 um2 of rows (52%)
    lane  slow setup: worst slack 12.7 ps, tns 0.0 ps, at u_rx_scrambler/keystream[125]$_DFF_P_/D
    lane  fast hold: worst slack -14.8 ps, tns -569.2 ps, at u_eb/u_ram_hi/u_macro/wdata_in[13]
    lttpr slow setup: worst slack 58.0 ps, tns 0.0 ps, at u_deskew/g_output[0].block[64]$_DFF_P_/SE
    lttpr fast hold: worst slack -9.4 ps, tns -419.3 ps, at u_deskew/u_ram_lo1/u_macro/wdata_in[0]
    ok: utilization of the lane rows 53.6%
    ok: utilization of the lttpr rows 53.7%

=========================  ==============  ==============
figure                     lane-place-3    lane-place-4
=========================  ==============  ==============
cells at synthesis         11,207          12,020
scrambler width            64              128
lane die                   81.216 x 47.52  82.944 x 49.68
setup slack, SS            +16.3 ps        +12.7 ps
hold slack, FF             -13.8 ps        -14.8 ps
tiles overflowed, GPL      9.1%            7.5%
=========================  ==============  ==============

=========================  ==============  ==============
figure                     lttpr-place-4   lttpr-place-5
=========================  ==============  ==============
die                        224.64 x 112.32  228.96 x 114.48
top rows used              48.0%           53.7%
setup slack, SS            +35.7 ps        +58.0 ps
hold slack, FF             -10.5 ps        -9.4 ps
tiles overflowed, GPL      12.6%           13.8%
=========================  ==============  ==============

The wider scrambler made the lane 2.16 um taller and the die 4.32 um wider.
The top's worst path is a scan enable, and its functional paths have more
margin. Both floorplan and scan checks passed. The hold misses sit at the
macros' write pins and are left to hold repair after the clock tree, as
planned. The top's figures rest on the lane's abstract, so they are
estimates. The worst lane path is in the receive keystream, which the
wider scrambler deepened; it meets by 12.7 ps.
