Top route 10, clock gates copied by location
============================================

Top route 10 starts from the placement of top route 7 (53.1% of the top's
rows, lanes of lane route 7) and rebuilds the clock tree. It was run at
``2c53b7c``.

Cause of the spread
-------------------

A session on the global route of top route 9, with the tree of that run,
timed each top register's clock at SS on the global route's parasitics and
grouped the registers by the clock gate above them::

   registers 383.8 to 570.8 ps, mean 446.6 ps, 239 beyond 47 ps of it
   gate root (ungated), 867 registers   407 to 494 ps
   deskew input gate, lane 2            384 to 412 ps
   deskew input gate, lane 3            467 to 495 ps
   deskew output gate, lane 0           386 to 513 ps
   deskew output gate, lane 2           468 to 571 ps

Inside a gate's tree the registers of one leaf arrived within a few ps, but
the trees of the deskew output gates spread over the die: the placer puts a
lane's 134 output registers partly in the deskew column and partly beside
the lane's pins, and the tree builder built one tree over that spread. The
output gate of lane 0 stood at (156.9, 109.9) um, and one of its leaves at
(91.3, 94.0) um took its clock over 110 um of wire from its parent, 180 ps
at SS. The 571 ps registers of lane 2 hung on a leaf that the leaf cut had
fed over 41 um from a buffer whose own input came over another 37 um.

Tries at global route
---------------------

Each was made in the repair hook after global route, on the global route's
parasitics, with the changed nets routed incrementally
(``flow/lttpr/clock_balance.tcl``):

======================================================  ====================  ===========
change, on top route 9's tree                           registers at SS       beyond 47 ps
======================================================  ====================  ===========
none                                                    383.8 to 570.8 ps     239
late leaves fed from the top of their gate's tree,      422.2 to 494.4 ps     0
then delay buffers at early branches (84)
the same, in the flow on a new first route              405.1 to 596.2 ps     62
late leaves moved up within 30 um, by predicted         417.1 to 498.1 ps     1
arrival, moves that gain under 10 ps taken back,
then delay buffers (145)
the same with gates moved too and repeaters on long     410.7 to 548.1 ps     77
leaf wires, on the flow's first route
======================================================  ====================  ===========

The moves up the tree depend on wires that the incremental route lays
again, and the same move gave 0 registers beyond 47 ps on one route and 62
on another. They were not kept in use (``CLOCK_LATE_LIMIT = 0``).

Clock gates copied
------------------

Before the tree is built, each gate whose registers spread over more than
50 um (half perimeter) now gets a copy at the centre of each group of its
registers, with the same clock, enable and scan enable
(``flow/lttpr/clock_gates.tcl``). The gate keeps the group nearest it and
moves to that group's centre::

   [INFO FLW-1181] clock gate u_deskew/g_output\[2\].u_tx_gate/u_cell: 134 registers over 257.3 um, 11 groups
   [INFO FLW-1182] 14 clock gates over 50 um copied, 41 copies

On the same placement the global route then read::

   clock balance, before: mean 431.3 ps, 383.7 to 475.4 ps, worst 47.6 ps from the mean, 7 registers beyond 47 ps

against 382.8 to 585.0 ps and 180 registers beyond with the stock gated
trees. The delay buffers at early branches (70, one pass) took the early
side to 407.6 ps but the late side to 493.6 ps (25 beyond), and once the
repair's incremental route had laid its nets again a session on the
stage's result read 407.5 to 524.6 ps (269 beyond). The global route's
clock figures move by some 30 ps with each incremental route.

Hold at global route
--------------------

The stage ended without overflow in 40 minutes, most of it hold repair
that put in 8 buffers and ended with RSZ-0064::

   slow setup: worst slack -43.0 ps, tns -235.3 ps, at u_aux_snoop/reply_offset[2]$_SDFFE_PN0P_/D
   fast hold: worst slack -68.6 ps, tns -10786.3 ps, at u_deskew/u_ram_lo2/u_macro/wdata_in[58]

The worst hold misses were the deskew macros of lane 2 (write data, write
and read addresses and enables, -50 to -68 ps) and the deskew input
registers (243 endpoints, to -34 ps). The macro's path reads::

   206.1 ^ u_deskew/g_input[2].u_in_gate/u_cell_copy_1/GCLK
   237.1 ^ u_deskew/g_input[2].block[62]$_DFF_P_/CLK
   386.1 v u_deskew/u_ram_lo2/u_macro/wdata_in[58]
   251.9 ^ clkbuf_leaf_14_core_clk/Y
   398.1 ^ u_deskew_u_ram_lo2_clock/Y       146.2 ps on this buffer and its wire
   407.1 ^ u_deskew/u_ram_lo2/u_macro/wclk
   -68.1   slack (VIOLATED)

The macro's own clock buffer hangs on the clock net of its lane's input
gate (``flow/lttpr/cts_repair.tcl``), and that gate had moved with the
copies to the centre of its remaining registers, far from the macros. The
buffer now hangs on the clock net of the input gate or copy nearest the
macro; top route 11 rebuilds the tree with that change.
