Top route 7, the 54% outline and a tree balanced on placement parasitics
========================================================================

The top was synthesized again on the views of lane route 7 and placed on
the new outline of 232.74 by 116.37 um (DR22), then given a clock tree
whose register leaves were balanced on placement parasitics, and routed
globally. The run was stopped in the global route's hold repair. It
decided that the tree is balanced once the wires are known.

Placement
---------

The floorplan check read the top's rows 53.1% used at placement, with
1,976.8 um2 of cells (a trial placement of the same floorplan read
52.9%)::

   ok: utilization of the lttpr rows 53.1%
   ok: outline 232.740 x 116.370 um, 2:1
   ok: channel from lane array to keep-out 4.272 to 4.272 um

The placement gate read +90.4 ps of setup at SS and -11.0 ps of hold at
FF before hold repair.

Tree
----

Three trees were built on the trial placement, each timed with the
tree's own M5 wire estimate:

==========================================  ============  ==========
tree                                        registers     beyond 47 ps
                                            spread (SS)   of the mean
==========================================  ============  ==========
stock, leaves cut and moved to their sinks  about 120 ps  287
with -balance_levels, 16 sinks, 30 um       about 110 ps  314
leaves balanced by delay buffers            26 ps         0
==========================================  ============  ==========

The balance put a delay buffer at the input of every branch whose
registers all arrived early, 195 buffers in six rounds, and left the
registers within 13 ps of their mean.

Global route
------------

The global route ended without overflow, but the repair on its
parasitics read -192.9 ps of setup at ``u_lane0/tx_ready`` and 1,607
hold endpoints, the worst -143.6 ps at FF in the deskew output registers.
A session of its own on the same tree (global route, then timing on its
parasitics) showed the cause. The deskew output gate of lane 2 stood at
146, 57 um in the central channel, its registers in the column from
186 um, and the leaf buffer that fed it 65 um away. On placement
parasitics that leaf took 68.6 ps at FF, on the global route's 227.4 ps,
and the gate's tree as a whole arrived 254 ps later than estimated. The
registers that launch into that tree were clocked 300 ps before their
capture at FF (-203.0 ps of hold before repair).

The same session on the trial's tree without the balance read -51.1 ps
of hold and -4.8 ps of setup. The balance had been made against delays
that the global route does not keep.

Changes
-------

- The balance is made on the routed database, on extracted parasitics,
  in the first round of the repair stage after detailed routing
  (``flow/lttpr/clock_balance.tcl``): chains of delay buffers beside the
  load pins of early branches, sized in one pass from each branch's
  deficit. On the routed database of top route 6 it put 251 buffers at
  149 load pins, and took the registers from 346 to 487 ps (217 beyond
  47 ps of the mean) to 393 to 477 ps (16 beyond), with the new nets not
  yet extracted.
- Top route 8 tried moving each clock gate to the centre of its
  registers before the tree was built, so that the gated trees would be
  small. Its global route did not clear the overflow: 122 tracks after 30
  rounds, 77 after 30 of 60, almost all on M6 over the east lanes and in
  the gap beside the keep-out, on the transmit block buses. The same tree
  without the move (top route 9) cleared it in its first route. The move
  was not kept, and the router now gets 60 rounds.
