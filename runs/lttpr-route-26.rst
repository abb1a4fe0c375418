Top route 26: the core clock's wires on M6 and M7 (not finished)
================================================================

Top route 26 is top route 25 with one change to the flow, made in its
build's own checkout and not committed: the core clock routes on M6 and
M7 only (``MIN_CLK_ROUTING_LAYER = M6`` in ``flow/lttpr/config.mk``, M4
by the platform's default), and the tree's hooks estimate its wires on M6
(``set_wire_rc -clock -layer M6`` in ``flow/lttpr/cts.tcl``). The cause it
addresses is DR51's: on top route 24 the two long level-2 nets of the
ungated tree ran on M4 and M5, and their wire delay, which does not fall
at FF, made their registers late at FF. M6's resistance per um is 61% of
M5's in the platform's RC table (11.9 against 19.3 ohm/um). The run
started with top route 25, from the same synthesis, and had not finished
its repair rounds when this record was written.

Global route
------------
Stage time 55 minutes, of which the hold repair took 1,955 s, and 46
gcells over capacity were left to the detailed router::

   [INFO FLW-1161] clock balance, before: mean 401.2 ps, 328.9 to 474.0 ps, worst 72.8 ps from the mean, 811 registers beyond 47 ps
   [INFO FLW-1167] clock balance, after balance_clock_chains: mean 424.4 ps, 378.2 to 491.0 ps, worst 66.6 ps from the mean, 441 registers beyond 47 ps
   slow setup: worst slack -159.4 ps, tns -159.4 ps, at u_lane2/tx_block[33]
   slow hold: worst slack -16.9 ps, tns -63.8 ps, at u_deskew/g_output[0].block[29]$_DFF_P_/SI
   fast hold: worst slack -24.1 ps, tns -1910.7 ps, at u_deskew/g_output[0].block[29]$_DFF_P_/SI

As in top route 25, the setup miss is a top output into a lane's
``tx_block`` whose driver the repair's legalization moved (up to 41.5 um).
The same scratch timing sessions as for top route 25 read the port
registers' arrivals:

=========================  ==============  ==============
at global route            top route 25    top route 26
=========================  ==============  ==============
mean arrival, SS           299.2 ps        278.0 ps
largest offset, SS         45.0 ps         44.8 ps
mean arrival, FF           171.5 ps        164.0 ps
largest offset, FF         28.1 ps         27.8 ps
=========================  ==============  ==============

The tree is 21 ps faster at SS and 7.5 ps at FF, and the spread is the
same at this stage. Top route 24's miss at FF came after routing and the
repair rounds, so these figures do not decide the mend.

Detailed route and rounds
-------------------------
The router took 29 minutes and ended with one marker. The rounds so far::

   [INFO FLW-1210] round input: 1 markers, setup -38.5, hold -8.2, 66 slew and 1 capacitance misses
   [INFO FLW-1141] 291 cells added, 635 nets routed again
   [INFO FLW-1210] round input: 2 markers, setup -107.6, hold -38.5, 58 slew and 0 capacitance misses
   [INFO FLW-1141] 1137 cells added, 2015 nets routed again
   [INFO FLW-1210] round input: 10 markers, setup -138.8, hold 2.3, 38 slew and 0 capacitance misses
   [INFO FLW-1141] 51 cells added, 521 nets routed again

The first round took 32 minutes with its extraction, the second 62. A
scratch timing session at SS on the second round's result, with the flow's
constraints and its extraction, put the worst paths on the scan enable
into the deskew macros' clock gates (-86.0 ps at
``u_deskew/u_ram_lo1/u_write_gate/u_cell``), an input that sign-off holds
at 0 in ``func``. That session was not set up as the round's own timing
(-138.8 ps), and the round's worst path was not read. Top route 24's
first three rounds read -14.6, -60.2 and -88.0 ps of setup at their
inputs and +10.1 ps at the fourth's. The later rounds, the final database
and sign-off were not reached when this record was written.
