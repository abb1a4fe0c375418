Specification
=============

The core is the 128b/132b link layer of a four-lane DisplayPort 2.1 UHBR20
retimer (LTTPR) in ASAP7. It receives blocks from the receive PHYs on the west
edge, holds block lock, descrambles, absorbs the rate offset between the
receive and transmit references in a per-lane elastic buffer, aligns the four
lanes, rescrambles and returns the blocks to the transmit PHYs on the east
edge. It also snoops the AUX channel, answers the transactions addressed to the
repeater, trains the upstream and downstream segments and holds the registers.
The ports, the stream rules and the registers are defined in the Interface
document. The lane's units are described in Lane partition and the top's in
Top level.


Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - macros
     - units
   * - hardened partition
     - ``lane``
     - ``u_lane0`` to ``u_lane3``
     - 2 ``fakeregfile_64x64``
     - ``rx_gearbox``, ``block_lock``, ``descrambler``, ``elastic_buffer``,
       ``scrambler``, ``tx_gearbox``, ``lane_status``
   * - top
     - ``lttpr``
     - 1
     - 8 ``fakeregfile_64x64``
     - ``deskew``, ``link_control``, ``aux_snoop``, ``train_upstream``,
       ``train_downstream``, ``repeater_regs``, ``reg_port``

The wrappers ``sram_64x64``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``
hold every macro, clock gate and synchronizer. The four lanes are one layout,
so nothing in ``lane`` depends on its position, and the scrambler seed and
every other per-lane setting arrive on ports.

The lane parameter ``SCRAMBLER_WIDTH`` sets how many keystream bits each
scrambler and descrambler produces per cycle. It is accepted from 32 to 128,
so a block's keystream takes one to four of its seven cycles. It is the
parameter that moves the lane's size most.


Data path
---------

A lane receives 20-bit words, about 16 in every 17 cycles, and extracts a
132-bit block every 6.6 words, so a block arrives every 7.01 cycles on
average. The receive gearbox slips one bit at a time under ``block_lock``
until the sync headers line up. The descrambler XORs the payload with a
keystream that it prepares ahead of need, which keeps descrambling off the
latency path at every width.

Each lane writes its blocks into a 64-block elastic buffer. The 128-bit
payload sits in two ``fakeregfile_64x64`` macros and the 2-bit block type in
flops, from which the header is rebuilt on read. The top pulls every used lane
together with ``eb_read``, once for each block that the transmit side asks
for, so the elastic buffers absorb the rate offset.

After a resync each elastic buffer empties and then stores nothing until it
receives an ALIGN block. Every buffer therefore starts with the same block,
and because all pulls are common, the read sides of the used lanes move in
lockstep. The elastic buffers hold the lane skew as a difference in fill. The
pulled blocks cross to the top's deskew buffers, which release them together
once every used lane has one. Each release checks that the ALIGN blocks of the
used lanes leave together. A mismatch, which a bit error in a FILL block can
cause by shifting one lane's FILL numbering, counts an alignment error and
starts a resync, so no block leaves misaligned after the next ALIGN block.

Insert and drop are one decision for all used lanes. After each pull a lane
compares its fill with its high mark and raises ``eb_insert_request`` or
``eb_drop_request``. The top inserts when any used lane asks for it and drops
only when every used lane asks, so the lane that receives last is held at the
mark and the others carry the skew on top. The command names a FILL block by
its number in the frame at the read side, and every lane applies it when that
block reaches its read pointer. Since the read sides move in lockstep, the
lanes apply it to the same block.

The released blocks return to their lanes and are scrambled on their way
into the transmit gearbox, straight from the lane's input register or after
a wait in a two-block transmit queue. Each lane asks for a block with
``tx_request`` early enough that the block arrives at least three cycles
before its gearbox needs it, counting the blocks that are queued, in flight
and asked for. The top pulls when every used lane has asked. This times
each pull from the transmit slot, so the queue holds no more than the phase
difference between the lanes needs.

``tx_ready`` enables the transmit output register directly. The PHY takes
``tx_data`` in each cycle in which ``tx_ready`` is high, and the next word is
on the port in the following cycle.


Pipeline and latency
--------------------

Latency is counted in core cycles from the last receive word of a block, on
the lane that receives it last, to the first transmit word that holds one of
its bits, with the high mark at 1.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - receive input register, gearbox extract
     - 2
   * - header check, descramble and classify into the write register, earliest elastic buffer read
     - 1
   * - elastic buffer read data, output register
     - 2
   * - lane output register to top input register
     - 1
   * - deskew bypass, or write, release and read when a buffer holds a block
     - 1, or 3
   * - top output register to lane input register, gearbox load
     - 1
   * - transmit gearbox and word register
     - 2
   * - pipeline total
     - 10, or 12
   * - wait in the elastic buffer above the earliest read, set by the fill measure
     - 2.1 to 11.1
   * - wait for the transmit slot, from the request lead
     - up to 3.4
   * - bound at a fill of 1, with the deskew bypass and steady strobes
     - 24.5

A pull can read a block from the write register in the cycle in which it is
written, 3 cycles after its last receive word and one cycle before the macro
could return it. A block counts toward the fill once 72 of its 132 bits have
left the receive input register, because it then reaches the buffer before the
next pull even with a gap in ``rx_valid``. Measured from the last receive word
to ``eb_read`` at the lane port, the insert and drop thresholds lie at about
4.1 and 13.1 cycles, which leaves about 2.1 cycles of margin against running
empty. The transmit gearbox loads a block straight from the lane's input
register when its queue is empty, which lets the request lead be 280 bits.
That lead places a pull up to 8 bits (0.4 cycles) further ahead of its
transmit slot than the 272 bits needed for the latency alone, and the fill
count at 72 bits rather than 80 takes the same 8 bits back on the receive
side.

In ``RUN`` every used lane delivers each pulled block in the same cycle and
the deskew buffers stay empty, so the bypass applies. The remaining 3.5
cycles up to the limit of 28 cover the gaps in the receive and transmit
strobes, up to 2 words on each side. The same share covers the drift while
a drop waits for its FILL block, which the top keeps within one FILL gap of
16 blocks (Top document, Adjustment decision), and in which a receive side
0.6% fast gains about 0.6 cycles. In the RTL bench the ``workload`` run
measures 26 cycles, and the ``offset``, ``settle``, ``sparse_fast`` and
``drop_runup`` runs, with rate offsets of 0.59%, bunched or steered strobe
gaps and resyncs, 28 cycles, so the limit is met with no cycle to spare. One
known seed of ``drop_runup_single`` still gives a block of 29 cycles
(Verification).


Control plane
-------------

``aux_snoop`` parses each AUX request, decides from the address whether it is
claimed, and answers claimed requests from ``repeater_regs``. Unclaimed
requests are answered with the pass byte. Writes that train the downstream
segment pass and also update the downstream training registers, which
``train_downstream`` turns into ``tx_pattern`` and ``eq_presetN``.
``train_upstream`` builds the lane status bytes from block lock and the link
state. ``repeater_regs`` holds the DPCD bytes and the local registers in the
core domain. ``reg_port`` carries each register access from ``reg_clk`` to
``core_clk`` with a four-phase level handshake.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``core_clk``
     - ``core_clk``, south edge beside the keep-out
     - 941 ps (1.0625 GHz)
     - both levels
   * - ``reg_clk``
     - ``reg_clk``, north edge
     - 10 ns, asynchronous
     - the register port front end

There is no divided or generated clock. The modes are ``func`` and ``shift``.
In ``shift``, ``scan_en`` is 1 by case analysis and both clocks run at 10 ns.
Uncertainty is 28 ps for setup and 8 ps for hold in every mode, and on-chip
variation is 5% early and late on cells and nets. The macros have a typical
view only, so they carry a 10% derate, and figures that rest on them are
estimates. Setup and hold are met at ASAP7 SS (0.63 V, 100 C), and hold also
at FF.

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous reset. ``core_rst_n`` and ``reg_rst_n`` each pass a
``reset_sync`` in their own domain, and each synchronized reset passes a
``sync_2ff`` into the other domain. The core reset is stretched to 64 cycles,
so that a register access that completed just before a short core reset has
withdrawn its request before the core restarts. The top pipelines the core
reset to each lane's ``rst_n``, and the lane registers it again at its edge.

The top's clock tree is built by the flow's tree builder with the flow's own
structure around it (``flow/lttpr/cts.tcl``, ``cts_repair.tcl``,
``clock_gates.tcl``, ``clock_balance.tcl``). The placer spreads the
registers behind one clock gate from the deskew column to their lane's pins,
over up to 257 um, and a gated tree over that spread arrived up to 140 ps
after the other registers. Before the tree is built, each gate whose
registers spread over more than 50 um is copied at the centre of each group
of them, with the same clock, enable and scan enable, so that the root tree
reaches every group and each gate's own tree stays small. The deskew macros
take their clock from buffers of their own, beside them, on the clock of
the copy of their lane's input gate that stands nearest, and the lanes' clock pins hang on a branch of their own that is
balanced at the tree against the mean of the top's registers. At global
route, branches whose registers all arrive more than 5 ps before that mean
get delay buffers. Sign-off holds the registers on port paths to 47 ps (5%
of the period) of their mean at every corner.

The crossings between the domains are the register handshake's request and
acknowledge levels, each through a ``sync_2ff``, the address and data held
steady under them, and the two resets. Each is bounded by
``set_max_delay -ignore_clock_latency`` at one ``core_clk`` period, with
``set_false_path -hold``.


Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - instances
     - orientation
   * - elastic buffer payload, bits 63:0 and 127:64
     - ``u_eb/u_ram_lo``, ``u_eb/u_ram_hi`` in each lane
     - ``u_ram_lo`` at the west end, mirrored (MY) so that its pins face
       east; ``u_ram_hi`` at the east end (R0), pins facing west; both
       face the lane's logic between them
   * - deskew payload, two per lane
     - ``u_deskew/u_ram_lo0`` to ``u_ram_lo3`` and ``u_ram_hi0`` to
       ``u_ram_hi3`` in the top
     - pins facing west, toward the lanes

Each macro is 8.36 by 28 um with every signal pin on one edge, on M4. Both of
its clocks run on ``core_clk``, its write mask is all ones, and a read of the
entry written in the same cycle is never issued. Read data appears about
240 ps after the clock at SS with the derate, which leaves a register stage
after it. The kit's model has other ports than the Liberty view, so the
project's own model (``models/fakeregfile_64x64.v``) follows the Liberty pins.
Each macro is counted at 3 mW for IR analysis.


.. include:: floorplan.rst


Test
----

Full scan is inserted by the flow's own odb script, because ``scan_replace``
does not work on ASAP7. Flops are swapped to ``SDFH*`` and stitched by
location, at most 300 flops a chain and one clock a chain, never across the
lane boundary and never ending on a synchronizer's first stage. ``SDFH`` has
only an inverted output, so the chains invert. Each lane has eight chains on
``scan_in[7:0]`` and ``scan_out[7:0]``. The top's own chains and the lanes'
chains reach separate top ports, 32 for the lanes and 12 for the top.
Clock gates are ``clock_gate`` wrappers around ``ICGx1`` cells with the test
enable on ``scan_en``, and Yosys ``clockgate`` adds more for registers with a
shared enable.
