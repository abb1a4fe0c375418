Top placement 1
===============

First placement of the top with the placed lane's abstract (``lane.lef``,
``lane_slow.lib``, ``lane_fast.lib``), run as a trial with the chain
limit raised to 450 (``SCAN_CHAIN_LIMIT=450`` on the ORFS command line),
because the stitch stops otherwise (see below).

Diagnosis
---------

Placed setup slack at SS was -3,522 ps, on every lane's ``scan_en`` pin::

    Startpoint: scan_en (input port clocked by reg_clk)
    Endpoint: u_lane0 (rising edge-triggered flip-flop clocked by core_clk)
                  4000.0 4000.0 v input external delay
                   941.0  941.0   max_delay
                         -3521.9   slack (VIOLATED)

The scan constraints gave ``scan_en`` a second input delay against
``reg_clk`` (40% of 10 ns). Its paths to ``core_clk`` registers then fell
under the 941 ps bound of the register-port crossing, with the 4 ns input
delay counted into it. The fix keeps ``scan_en`` on ``core_clk`` alone, so
that its ``reg_clk`` loads are bounded by the crossing from an input
delay of 376 ps.

The stitch also showed that the top's own flops do not fit its ports::

    [INFO FLW-0913] scan swap: 2738 flops, 15 clock gates joined to scan_en
    [ERROR FLW-0932] 2650 flops on core_clk need more than 6 chains of 300

The top has 2,650 ``core_clk`` flops and 88 ``reg_clk`` flops, which need
at least nine and one chains of 300, while ``scan_in[38:32]`` gives seven.
That is a port change (at least ``scan_in[41:0]``), not a flow setting,
so it is left open.

Floorplan
---------

The lanes came out at 57.0 by 69.1 um, half the planned width. The 2 by 2
array is then 122 um wide and 146 um tall, and the 2:1 outline is set by
the height::

    [INFO FLW-0952] die 306.720 x 153.360 um, top cells 1454 um2 in about 25275 um2 of rows (6%)

Global placement reported routing overflow on 7.1% of its tiles. Most
of the top's rows are empty, while the lanes' 356 top-facing pins each
meet at the 8 um central channel.

==================  ==============  ================
figure              run 1           after the fix
==================  ==============  ================
setup slack, SS     -3,521.9 ps     see run 2
constraint error    scan_en on two  core_clk only
                    clocks
==================  ==============  ================
