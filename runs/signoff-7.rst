Sign-off 7
==========

``signoff run signoff/lttpr.toml --record`` on top route 12, 25 checks
passed::

   FAIL  clocks       port_skew/func/TT/core_clk: 0.047418 ns (at most 0.04705)
                      port_skew/func/FF/core_clk: 0.050138 ns (at most 0.04705), 26 of 2777 port registers over
   OPEN  ir           drop/VSS: 1.8379 % (at most 1.5), 11.6 mV at u_deskew/u_ram_hi2/u_macro
   SIGNOFF FAIL lttpr (not signed off): 25 passed; failed: slack, clocks, electrical; open: ir

Slack and electrical failed only on their pending rows, which no longer
matched: setup is +3.9 ps at SS (was -206.6 ps) and hold +0.2 ps at FF, and
no pin misses the slew limit (29 pins in sign-off 6). VDD drop passes. The
rows were removed and a row for port skew added after the run. The whole
run was not repeated with the new rows, and the ECO top's run was still
going when this was written.

Before this run a trial of the ECO top on top route 11 passed routing and
macros with the ECO lane's M5 wires in its abstract and the frozen check
ran (the merged abstract had read 83 shorts where no wires overlap).

Flat timing 6 on this top: the SS run stopped reading the stitched SPEF
(``net7876 not found``) and was not judged; at FF setup passed (+176.4 ps),
hold missed by 15.6 ps, and the lane output hold budgets by up to 54.5 ps
(func) and 99.5 ps (shift).
