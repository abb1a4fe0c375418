Top placement 2
===============

The top placed again after the ``scan_en`` fix of run 1, from a fresh
synthesis (the flow reads its constraints at synthesis), still as a trial
with the chain limit raised to 450.

Results
-------

Placed timing at SS is within the target. The worst paths are the scan
enables of ``u_aux_snoop``, at the end of the ``scan_en`` tree::

    slow setup: worst slack -8.8 ps, tns -283.8 ps, at u_aux_snoop/own_offset[3]$_DFF_P_/SE
    slow hold: worst slack 7.9 ps, tns 0.0 ps, at u_reg_port/reg_rdata[9]$_DFFE_PP_/SI
    fast setup: worst slack 172.4 ps, tns 0.0 ps, at u_aux_snoop/aux_out_valid$_SDFFE_PN0P_/SE
    fast hold: worst slack -0.4 ps, tns -1.9 ps, at u_reg_port/access_wdata[2]$_DFFE_PP_/D

The functional ``core_clk`` paths and the lanes' pins have more margin
(the lanes' ``scan_en`` pins +74 ps). Global placement reported routing
overflow on 8.4% of its tiles.

Gate failures and fixes
-----------------------

The placement gate failed twice::

    FAIL: unconstrained endpoints:
      u_core_reset_sync/stage$_DFF_P_/D
      u_reg_reset_sync/stage$_DFF_P_/D
    FAIL: 3830 supply pins unconnected

The two reset inputs have no input delay, since they are asynchronous,
and their set_max_delay bounds the paths (841 ps of slack on
``core_rst_n``), but check_setup still lists the first synchronizer
stages. The gate now accepts an endpoint whose start points are all
listed in ``ASYNC_INPUTS``. The 3,830 open supply pins belong to the
buffers that timing-driven placement and repair added after the power
grid; the repair hook now ends with ``global_connect``.

=========================  ===========  ==============
figure                     run 2        after the fix
=========================  ===========  ==============
open supply pins           3,830        see run 3
flagged reset endpoints    2            0
=========================  ===========  ==============

Trial global route
------------------

The central-channel crossing is the main routing risk of the plan, so
this database was routed globally once in a scratch session (M2 to M7,
30 extra iterations, 37 minutes on four threads)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              711394        183991           25.86%             2 /  0 / 134
    M4              695973        168719           24.24%             5 /  0 / 173
    M6              642801        161396           25.11%             5 /  0 / 3633
    M7              807591         94734           11.73%             1 /  1 / 37
    Total          4448367        854581           19.21%            13 /  3 / 3989

Nearly all of the overflow is horizontal, in a band from x = 100 to
140 um over the full height: over the east half of the east lanes, where
the lanes' abstracts leave only M6 for horizontal wires, and just east of
them. The block buses of all four lanes leave the array there toward the
deskew column. The plan's fallback (two 66-bit beats a block) or pins for
the east lanes' buses on their east edges would relieve it; neither was
tried.

Left open
---------

The chain count and the floorplan of run 1 stand: the top needs at least
ten chains, and its rows are 8.8% used.
