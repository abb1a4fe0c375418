Runs
====

Placement runs at SS with scan flops, clock gates, 5% derates and 28 ps
of setup uncertainty, ideal clocks. Hold is the worst of SS and FF, before
hold repair. Overflow is the share of tiles that global placement
reported over capacity, or for a global route the router's overflowed
tracks. No run was routed in detail, so there is no DRC count. Area
is the standard-cell area of the level, without macros and lanes. The
top's runs rest on the lane's abstract from placement, so they are
estimates, and runs 1 to 3 are trials with the chain limit raised to 450.
Lane runs 3 and 4 and top runs 4 and 5 are on the compact floorplan; lane
run 4 and top run 5 are on the integrated RTL with SCRAMBLER_WIDTH 128.
Lane route run 1 has a built clock tree and timing from global-route
parasitics, and its hold is after the tree's hold repair.

===============  =========  ===========  ============  ==========  ========  ===  ==========
run              stage      WNS (ps)     TNS (ps)      hold (ps)   overflow  DRC  area (um2)
===============  =========  ===========  ============  ==========  ========  ===  ==========
lane-place-1     placement  +2.9         0             -14.7       5.8%      --   1,659
lane-place-2     placement  -5.9         -5.9          -14.7       7.7%      --   1,626
lttpr-place-1    placement  -3,521.9     -9,173,693    not read    7.1%      --   not read
lttpr-place-2    placement  -8.8         -283.8        -0.4        8.4%      --   1,939
lttpr-place-3    placement  +36.0        0             -0.4        8.3%      --   1,939
lane-place-3     placement  +16.3        0             -13.8       9.1%      --   1,635
lttpr-place-4    placement  +35.7        0             -10.5       12.6%     --   1,840
lane-place-4     placement  +12.7        0             -14.8       7.5%      --   1,734
lttpr-place-5    placement  +58.0        0             -9.4        13.8%     --   1,977
lttpr-route-1    global     --           --            --          1,054     --   1,840
                 route
lane-route-1     global     -47.2        -10,625       -38.4       26        --   2,054
                 route
===============  =========  ===========  ============  ==========  ========  ===  ==========
