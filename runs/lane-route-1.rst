Lane clock tree and global route 1
==================================

The placed lane of lane placement 4 was taken through the clock tree
(``make lane-cts``) and globally routed, four threads a run. The tree
stage builds the tree with the macros' clock pins off the root, joins
them to the nearest register leaf that only buffers lead back to the
root, reads the constraints again against the built tree and repairs
setup and hold at SS and FF with a hold margin of 10 ps. Clock wires are
estimated on M5 at this stage. Detailed routing and the final stage were
not run, for the reasons below.

Clock tree
----------

::

    [INFO FLW-1003] u_eb/u_ram_lo/u_macro/wclk on clknet_leaf_0_core_clk_regs, 7.0 um away
    [INFO FLW-1003] u_eb/u_ram_hi/u_macro/wclk on clknet_leaf_18_core_clk_regs, 3.0 um away
    [INFO RSZ-0094] Found 274 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 916 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2648 hold buffers.
    tns max -23.06
    wns max -8.89
    worst slack min 10.01

The first attempt stopped with RSZ-0060 (maximum buffer count) after
2,638 hold buffers, so the hook raises the resizer's cap to 40% of the
instances.
The hold buffers add 8.2% to the area and moved cells up to 11.2 um in
legalization (HPWL up 9%). The worst remaining setup miss is the scan
enable of the transmit scrambler's clock gate, whose clock pin sits high
in the tree.

Global route
------------

``make lane-grt`` as first written did not finish. After 30 iterations
the router still had overflow, and it then dropped the tree's non-default
rule from one clock net at a time (``core_clk``, then a gearbox branch),
each time with a further 30 iterations. It was stopped after 8.7 minutes.
The tree had given such rules to 36 nets.

A separate session then loaded the tree's database, took the rules off
those 36 nets, ran ``global_route -allow_congestion`` without repair and
read timing from the global-route parasitics. Pin access took 4 minutes
and routing 2.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2               89068         56261           63.17%             1 /  0 /  1
    M3              124015         59539           48.01%             0 /  1 /  8
    M4               96036         39253           40.87%             1 /  0 / 14
    M5               91982         10269           11.16%             0 /  1 /  3
    Total           401101        165322           41.22%             2 /  2 / 26
    [INFO GRT-0018] Total wirelength: 124113 um
    slow setup: worst slack -47.2 ps, tns -10624.6 ps, at u_tx_gearbox/queue_block[0][22]$_DFFE_PP_/SE
    slow hold: worst slack -10.8 ps, tns -48.1 ps, at u_tx_gearbox/tx_data[8]$_SDFFE_PN0P_/SE
    fast setup: worst slack 53.0 ps, tns 0.0 ps, at u_rx_gearbox/_3339_/SE
    fast hold: worst slack -38.4 ps, tns -956.3 ps, at u_tx_gearbox/tx_data[8]$_SDFFE_PN0P_/SI

Clock latency at the registers, from ``report_clock_latency`` at global
route:

=======  ==============  ==============  ==========
corner   min (ps)        max (ps)        skew (ps)
=======  ==============  ==============  ==========
SS       198.6           322.2           123.6
FF       119.2           217.2           98.0
=======  ==============  ==============  ==========

The latest registers in both corners are the gearbox's ``tx_data``
outputs. The earliest are its ``bits`` history at SS and its queue at FF.

=========================  ==============  ====================
figure                     lane-place-4    lane-route-1, GRT
=========================  ==============  ====================
cells                      12,187          15,267
cell area                  1,734 um2       2,054 um2
setup slack, SS            +12.7 ps        -47.2 ps
setup TNS, SS              0               -10,625 ps
hold slack, FF             -14.8 ps        -38.4 ps
overflow                   7.5% of tiles   26 tracks
=========================  ==============  ====================

Judgement
---------

The overflow is small, but timing is far off, so detailed routing was not
started. Setup and hold met within a few picoseconds at the tree, with
clock wires estimated on M5, and both missed at global route, where the
clock nets are given layers from M2 up. The layers of the routed clock
nets were not examined, so that cause is probable but not shown. The
worst setup endpoints are scan enables and the worst hold endpoints the
gearbox's shift paths, both at registers about 120 ps late at SS. The
hold buffers placed against the M5 estimate no longer cover them.

Before the next trial the tree needs either its nets held to M4 and M5 at
global route, to match the estimate, or an estimate that matches the
layers the router uses. The skew between the gated gearbox branch and
the free registers needs its own look.

Not run or not checked
----------------------

``make lane-grt`` now takes the rules off in a hook before routing. Run
that way it gave the same congestion table as the separate session, and
then stopped on GRT-0116 (congestion left after routing), since the
flow's global route allows no overflow. The flow's repair at global
route, detailed routing, the DRC count, the final report and the GDS
were therefore not run, and neither were ``lane-route`` and
``lane-final``. The timing at global route is from the separate session,
with no repair at that stage.

With that hook, ``make lane-grt`` gave the same 26-track table in 6
minutes and then stopped on GRT-0116, because the flow's global route
allows no overflow. The target fails until the clock tree and the routing
layers are settled as described above.
