Lane placement 2
================

The lane placed again from the RTL as it stands after its first
revisions, with the same flow as run 1.

Results
-------

The lane synthesized to 11,207 cells with 1,763 flops, stitched into eight
chains of 220 or 221. Placed setup slack at SS was -5.9 ps, on one path
from the reset port::

    Startpoint: rst_n (input port clocked by core_clk)
    Endpoint: u_status/eb_low$_SDFF_PN0_
     611.7  611.7 v input external delay
      44.1  657.6 v input191/Y (BUFx8_ASAP7_75t_L)
      79.5  737.1 v place1372/Y (BUFx10_ASAP7_75t_L)
      57.9  795.0 v place1369/Y (BUFx6f_ASAP7_75t_L)
      53.8  848.8 v u_status/_109_/Y (OA211x2_ASAP7_75t_L)
      46.0  894.8 v u_status/_110_/Y (OA211x2_ASAP7_75t_L)
              -5.9   slack (VIOLATED)

``rst_n`` is not registered in the lane. It drives the synchronous reset
of every register directly, so after the channel budget of 612 ps it
crosses a three-level buffer tree and two gates (logic depth 5). The next
endpoint has +9.2 ps. The RTL was not changed: registering ``rst_n`` at
the lane's edge, as every other input is, would remove the path.

=====================  ===========  ===========
figure                 run 1        run 2
=====================  ===========  ===========
cells at synthesis     11,285       11,207
flops                  1,896        1,763
setup slack, SS        +2.9 ps      -5.9 ps
hold slack, FF         -14.7 ps     -14.7 ps
row utilization        53.9%        52.8%
=====================  ===========  ===========

The floorplan and scan check passed, and failed as it should on the two
bad inputs of ``make check-floorplan-bad``. An early sign-off run on this
database passed lock, placement, exceptions and constrained, and failed
sdc only because ``signoff/lane.toml`` gives no ``[[timing.port]]``
budgets for the lane's ports.
