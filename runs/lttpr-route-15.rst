Top route 15, the deskew macros' clock from their own feeders
==============================================================

Top route 15 is the top on lane route 8 again, from the placement of top
route 14 (``3_place.odb``), with two changes to the clock tree stage
(``flow/lttpr/cts_repair.tcl``, ``flow/lttpr/clock_leaves.tcl``, DR43).

Cause
-----

A session on top route 14's tree database, routed globally as the stage
does, timed its clock (``4_cts.odb``, 4 threads)::

   registers from 374.8 to 531.6 ps at SS, mean 431.0 ps, 309 beyond 47 ps
   u_deskew/u_ram_hi2 and lo2 clocked at 489 ps at SS
   worst hold -64.7 ps at FF, u_deskew/u_ram_hi2/u_macro/wdata_in[30]

At FF lane 2's macros took their clock at 326.9 ps and the input
registers that drive their write data at 225.5 ps. The macros' buffers
hung on the input net of lane 2's nearest input gate copy, 75 um west of
them, and that leaf (``clknet_leaf_12_core_clk``) ran 136 um to six
loads: two gate copies, two type gates and the two macro buffers. At FF
its driver and wire took 99.6 ps to the macro buffer's output. With 50 ps
of library hold at each macro input, every write data bit of lane 2
needed about 100 ps of delay, which is where the hold buffers beside the
keep-out came from. The type gates on the same leaf put 129 of the 179
late registers 47 ps or more after the mean.

Changes
-------

- Each lane's two macro buffers hang on a feeder buffer of their own. The
  feeder is tried on the input net of the lane's nearest input gate and on
  each net above it, beside that net's driver, and takes the latest net
  that brings the macros at least ``MACRO_CLOCK_LEAD`` (40 ps) ahead of
  the mean of the lane's input registers on placement parasitics. The
  macros' read data leaves 218 ps after their clock, so an early macro
  clock costs no hold on the read side. The stage's log::

     lane 3 macros clocked at 297.6 ps from clknet_leaf_9_core_clk (target 313.0 ps, 5 nets tried)
     lane 2 macros clocked at 309.7 ps from delaynet_14_core_clk (target 316.9 ps, 5 nets tried)
     lane 1 macros clocked at 275.7 ps from delaynet_15_core_clk (target 300.0 ps, 4 nets tried)
     lane 0 macros clocked at 235.9 ps from clknet_0_core_clk (target 262.4 ps, 3 nets tried)

- With the macro buffers gone from it, the leaf of lane 2's gates holds
  only clock gates, and the leaf cut (``split_clock_leaves``) would cut
  it. A first trial did, and its copies hung on the net above, which then
  ran ten loads over 75 by 90 um: at global route the registers arrived
  from 370.7 to 510.8 ps at SS (383 beyond 47 ps) and hold missed by up to
  40.4 ps. Leaves of clock gates alone now stay whole
  (``CLOCK_SPLIT_GATE_LEAVES`` = 0). The same session on that tree read::

     registers from 372.0 to 471.6 ps at SS, mean 428.2 ps, 132 beyond 47 ps
     lane 2's macros at 404.2 ps at SS
     worst hold -24.1 ps at FF, u_deskew/g_input[1].block[61] (lane 1 to the top)

  A trial that routed the clock nets on M6 and M7 only spread the
  registers over 147 ps (282 beyond 47 ps) and was not taken.

Tree
----

The tree's hold repair on placement parasitics put in 1,746 buffers
(top route 14: 1,812).

Global route
------------

The stage's first route ended without overflow. The balance on its
parasitics::

   clock balance, before: mean 423.0 ps, 367.8 to 494.4 ps, worst 71.4 ps from the mean, 411 registers beyond 47 ps
   clock balance: 66 delay buffers at 62 load pins
   clock balance, after balance_clock_chains: mean 430.3 ps, 403.1 to 494.4 ps, worst 64.1 ps from the mean, 187 registers beyond 47 ps

The hold repair found 313 endpoints (top route 14: 650) and stopped at
-30.0 ps (RSZ-0064) after adding 472 cells. The closing route left no
gcell over capacity, so the congestion allowance of DR42 was not used.
The stage ended at::

   slow setup: worst slack -133.5 ps, tns -133.7 ps, at u_lane0/tx_ready
   fast hold: worst slack -70.2 ps, tns -2362.0 ps, at u_deskew/write_pointer[17]$_SDFFE_PP0P_/SI

The hold miss is at ten deskew pointer registers on one leaf
(``clknet_leaf_41_core_clk_regs``), whose driver's input net from
``clkbuf_2_2_0_core_clk_regs`` runs to 13 loads over 130 by 50 um: at FF
that net took 172.7 ps to the leaf buffer after the repair, and the
registers took their clock 143 ps after the launching register.

Detailed route
--------------

Ten iterations on eight threads took 57.3 minutes and left two markers,
metal spacings of ``tx_block[348]`` (M4) and ``tx_block[357]`` (M2) to the
keep-out's west edge at x = 186.13 to 186.19 um (top route 14: 252
markers around the keep-out's corner)::

   8843 1534 1210 91 19 16 16 2 2 2 2

The extraction of the router's result read -37.2 ps of setup at SS and
-13.1 ps of hold at FF (top route 14: -227.8 ps and -20.1 ps), and 24
drivers over the slew limit, the worst 449.6 ps at ``u_deskew/_09543_/Y``
against 320 ps.

Repair rounds
-------------

=====  ============  ============  ===========================================  =======
round  setup before  hold before   changes                                      markers
=====  ============  ============  ===========================================  =======
1      -37.2 ps      -13.1 ps      65 slew drivers sized, 13 repeater chains,   2
                                   68 hold buffers at 152 endpoints; 231 cells,
                                   679 nets routed again (42.6 minutes)
2      -80.3 ps      -21.4 ps      15 slew drivers sized, 11 repeater chains,   647
                                   546 hold buffers at 371 endpoints; 597       (stopped)
                                   cells, 1,201 nets routed again
=====  ============  ============  ===========================================  =======

Both rounds moved no cell of a net with a marker out of the rows beside
the keep-out (the two marked nets have no cell there), and the first moved
the core clock's three root buffers out of them. The two markers of the
router stayed through the first round, at the same nets and edge.

The second round first stopped before routing::

   Error: eco.tcl, 564 invalid command name "NULL"

since its slew repeaters took the names that the first round's repeaters
already had (``slew_repeater_0`` and on), and ``odb::dbInst_create``
returned NULL. The repeaters now take the next free name, and the round
ran again from the first round's result.

Its router did not converge and was stopped after seven iterations::

   9706 1683 1264 827 749 701 647

(the first round's: 10456 269 111 7 5 5 2). A script on the round's
repaired database (``5_2_route_repaired.odb``, written before its
detailed route) counted where the 597 new cells stood: 331 hold buffers
at x = 180 to 200 um, y = 20 to 80 um, the rows beside the keep-out and
north of its corner. Followed forward through buffers, 327 of them end at
deskew input registers (``u_deskew/g_input``); followed back, 115 start at
``u_lane3/eb_block`` and 111 at ``u_lane1/eb_block``. The round's hold
repair stayed at -29.2 ps (tns -59.7 ps, at
``u_deskew/g_input[2].block[62]``) from its 230th to its 370th iteration
while it added some 150 buffers.

Result and next step
--------------------

Top route 15 has no final database and was not signed off. The clock
feeders of DR43 removed the macros' hold demand, and the global and
detailed routes are clean of overflow and nearly of markers, but after
routing the lanes' outputs into the deskew input registers still need
hold buffers at FF, and those of the east lanes fill the keep-out's
corner. This is DR38's cause: the top's lane-facing capture registers
take their clock later than the lanes launch. The next attempt is to
clock the deskew input gates earlier, as the macros now are, so that
this hold demand falls at its cause rather than being buffered.

Trial of the next step
----------------------

``INPUT_GATE_LEAD`` (``flow/lttpr/cts_repair.tcl``, off by default) hangs
each copy of the deskew input gates on a feeder buffer higher up its tree,
on the latest net that brings its registers at least that many ps earlier
on placement parasitics; the macros' feeders are then chosen against the
new input register means. With 30 ps, the tree stage of a trial build
(``make lttpr-cts`` into ``build/trial``, same placement) moved the gates'
registers 32.9 to 66.9 ps earlier, for example::

   u_deskew/g_input[2].u_in_gate/u_cell_copy_0 registers from 379.5 to 312.6 ps, fed from delaynet_26_core_clk
   u_deskew/g_input[3].u_in_gate/u_cell registers from 354.1 to 306.6 ps, fed from delaynet_15_core_clk

and the tree's hold repair put in 1,855 buffers (1,746 without). The same
analysis session as above, routed globally, read::

   registers from 330.9 to 489.4 ps at SS, mean 420.1 ps, 187 beyond 47 ps
   worst hold -41.4 ps at FF, tns -1,008.7 ps (without: -24.1 ps, tns -4,190.3 ps)

None of the 40 worst hold endpoints is a deskew input register any more
(without the lead, all 40 were). The worst are now the scan inputs of the
deskew pointer registers behind ``clknet_2_2_0_core_clk_regs``, the long
clock net named under Global route, and deskew output registers. That
session ran no repair.

The global route stage was then run on the trial's tree
(``INPUT_GATE_LEAD=30 make lttpr-grt`` into ``build/trial``)::

   clock balance, before: mean 431.0 ps, 344.8 to 516.2 ps, worst 86.2 ps from the mean, 442 registers beyond 47 ps
   clock balance, after balance_clock_chains: mean 448.1 ps, 406.8 to 536.5 ps, worst 88.4 ps from the mean, 288 registers beyond 47 ps
   [INFO RSZ-0046] Found 274 endpoints with hold violations.
   slow setup: worst slack 1.2 ps, tns 0.0 ps, at u_aux_snoop/reply_count[4]$_SDFFE_PN0P_/D
   fast hold: worst slack -2.9 ps, tns -2.9 ps, at u_deskew/g_output[2].block[30]$_DFF_P_/SI

No gcell was left over capacity. Of the stage's 710 new cells, 32 stand
at x = 180 to 200 um, y = 20 to 80 um (top route 15: 113 of 538). The
flow's default is now 30 ps (``flow/lttpr/config.mk``). The registers
spread further, to 129.7 ps at SS after the balance (91.3 ps in top route
15), which bears on port skew.

The trial then went on into detailed routing (``make lttpr-route`` into
``build/trial``). Eight iterations on eight threads took 55.7 minutes and
left no marker::

   8675 1599 1173 120 32 7 7 0

The first repair round's extraction of that route read +36.1 ps of setup
at SS and -51.6 ps of hold at FF, at 212 endpoints (tns -3,110.1 ps), led
by the top's receive words into lane 0 (``u_lane0/rx_data[1]``), and 85
drivers were sized up for slew. The round put in 641 hold buffers,
added 797 cells and sent 1,519 nets back to the router, whose first
iteration read 11,007 markers; it was still routing when this record was
written.
