Top placement 3
===============

The top placed with the repair hook's ``global_connect`` and the gate's
handling of the asynchronous resets, against the abstract of lane run 2,
still as a trial with the chain limit raised to 450.

Results
-------

::

    slow setup: worst slack 36.0 ps, tns 0.0 ps, at u_aux_snoop/closed$_SDFF_PN0_/SE
    slow hold: worst slack 7.9 ps, tns 0.0 ps, at u_reg_port/reg_rdata[7]$_DFFE_PP_/SI
    fast setup: worst slack 204.2 ps, tns 0.0 ps, at u_deskew/g_input[0].block[63]$_DFF_P_/SE
    fast hold: worst slack -0.4 ps, tns -1.8 ps, at u_reg_port/access_wdata[28]$_DFFE_PP_/D
    cells 13442, cell area 1939.4 um2, slvt 0 (0.0%)
    placement gate passed

These figures rest on the lane's abstract from placement, with ideal
clocks, so paths inside the lanes are not in them. The floorplan and
scan check failed, as expected, on two open items::

    FAIL: utilization of the lttpr rows is 8.8%, outside 40% to 66%
    FAIL: chain 32 holds 441 flops, more than 300

Everything else it checks passed: the 2:1 outline (306.72 by 153.36 um),
the lanes' orientations and channels, the deskew macros, the keep-out
(empty, and blocked for placement and on every routing layer), the pin
sides, the routing layers and the lanes' chains through the top.

=====================  ============  ===========
figure                 run 2         run 3
=====================  ============  ===========
setup slack, SS        -8.8 ps       +36.0 ps
TNS, SS                -283.8 ps     0
hold slack, FF         -0.4 ps       -0.4 ps
open supply pins       3,830         0
tiles overflowed, GPL  8.4%          8.3%
=====================  ============  ===========

Left open
---------

The chain count needs a port change, and the floorplan needs a decision
on the lane's shape, both described in run 1. Clock tree, routing and
flat timing were not run.
