Interface
=========

The core is the digital part of a four-lane DisplayPort 2.1 UHBR20 retimer.
It receives 128b/132b blocks from the receive PHYs, retimes them, and hands them
to the transmit PHYs. It also snoops the AUX channel and holds a register port
for the local controller. This document defines everything that can be seen at
the ports of ``lttpr`` and ``lane`` and in the registers. It is the reference
for the testbench.

All times are in cycles of ``core_clk`` unless a port belongs to ``reg_clk``.
Bit 0 of every bus is its least significant bit.


Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 54

   * - port
     - dir
     - clock
     - use
   * - ``core_clk``
     - in
     -
     - core clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - async
     - core domain reset, active low
   * - ``reg_clk``
     - in
     -
     - register port clock, 100 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - async
     - register port reset, active low
   * - ``rx_data0`` .. ``rx_data3`` [19:0]
     - in
     - core
     - receive words of lane 0 to 3
   * - ``rx_valid0`` .. ``rx_valid3``
     - in
     - core
     - a receive word is present
   * - ``tx_data0`` .. ``tx_data3`` [19:0]
     - out
     - core
     - transmit words of lane 0 to 3
   * - ``tx_ready0`` .. ``tx_ready3``
     - in
     - core
     - the transmit PHY takes ``tx_dataN`` in this cycle
   * - ``eq_preset0`` .. ``eq_preset3`` [3:0]
     - out
     - core
     - transmit equalizer preset for the PHY of lane 0 to 3
   * - ``aux_in_data`` [7:0], ``aux_in_start``, ``aux_in_end``
     - in
     - core
     - AUX request bytes from the AUX transceiver
   * - ``aux_in_valid``
     - in
     - core
     - a request byte is offered
   * - ``aux_in_ready``
     - out
     - core
     - the core takes the offered byte
   * - ``aux_out_data`` [7:0], ``aux_out_start``, ``aux_out_end``
     - out
     - core
     - reply bytes to the AUX transceiver
   * - ``aux_out_valid``
     - out
     - core
     - a reply byte is offered
   * - ``aux_out_ready``
     - in
     - core
     - the transceiver takes the offered byte
   * - ``reg_req``, ``reg_write``
     - in
     - reg
     - register access request and direction (1 = write)
   * - ``reg_addr`` [15:0], ``reg_wdata`` [31:0]
     - in
     - reg
     - byte address and write data
   * - ``reg_ack``
     - out
     - reg
     - the access is complete, high for one cycle
   * - ``reg_rdata`` [31:0]
     - out
     - reg
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in`` [43:0], ``scan_out`` [43:0]
     - in, out
     -
     - scan chains; bits 8n+7 to 8n belong to lane n, bits 43 to 32 to the top

Lanes 0 to 3 of ``rx_*``, ``tx_*`` and ``eq_*`` are the PHY's lanes in order.
The receive ports sit on the west edge, the transmit and equalizer ports on the
east edge with lane 0 northmost, and the AUX and register ports on the north
edge. ``core_clk`` enters on the south edge beside the keep-out.


Block format
------------

A block has 132 bits. Bits 3 to 0 are the sync header and bits 131 to 4 the
payload, whose bit *k* is payload bit *k* - 4. Bit 0 of a block is the first on
the line.

.. list-table::
   :header-rows: 1

   * - header (bits 3:0)
     - block kind
   * - ``4'b0011``
     - data block
   * - ``4'b1100``
     - control block
   * - any other value
     - invalid header

The first payload byte (payload bits 7 to 0) of a control block is its type.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - payload after the type byte
     - scrambled
   * - ``8'h4B``
     - ALIGN
     - zero
     - no
   * - ``8'h1E``
     - FILL
     - zero
     - yes
   * - ``8'h2D``
     - TPS2
     - bytes 1 to 15 are 1 to 15
     - no
   * - other
     - other control
     - any
     - yes

A control block whose whole payload is ``128'h5555...5555`` is TPS1 and is
never scrambled. ALIGN, TPS1 and TPS2 are recognized by their whole payload
before descrambling, so a scrambled block is never taken for one of them. FILL
is recognized by its type byte after descrambling.

Receive words carry the line bits in order. Bit 0 of a word follows bit 19 of
the word before it. A block may start at any bit of a word and spans six or
seven words.


Scrambling
----------

Every block except ALIGN, TPS1 and TPS2 has its payload scrambled by an additive
scrambler. The sync header is never scrambled. The generator is the 23-bit LFSR
with polynomial x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1. Its state is
``s[22:0]``. Each step outputs ``s[22]`` and shifts left, taking
``s[22] ^ s[20] ^ s[15] ^ s[7] ^ s[4] ^ s[1]`` into ``s[0]``. Payload bit *k*
of a scrambled block is XORed with the *k*-th output bit of the 128 steps that
belong to that block.

The LFSR is loaded with the lane's seed after every ALIGN block, so the block
after an ALIGN uses the first 128 outputs from the seed. It advances by 128
steps for each scrambled block and stands still for an unscrambled one. The
receive and transmit sides of a lane run their own LFSR under the same rule
with the same seed. The seeds are ``LANE_SEED0`` to ``LANE_SEED3``. A seed
written while the link runs takes effect at the next ALIGN block.


Link-layer stream
-----------------

The core relies on the upstream transmitter following these rules on every lane.

* Block positions are common to all lanes. The *k*-th block of every lane
  belongs to the same position of the stream, and a control block stands at
  the same position on every lane.
* ALIGN blocks are sent at least 40 and at most 256 blocks apart. The blocks
  from an ALIGN block up to the next are a frame.
* A FILL block is sent at least once in every 16 blocks, so no more than 15
  other blocks stand between two FILL blocks or between an ALIGN block and the
  first FILL block after it.
* Lane-to-lane skew at the receive ports is at most 16 blocks (112 cycles).

FILL blocks are the only positions where the core may insert or drop a block.
An inserted block is a copy of a FILL block placed directly after it, and a
dropped block is a FILL block removed from the stream. Both are applied to the
same FILL block on every used lane, so the lanes stay aligned. The FILL blocks
of a frame are numbered 0, 1, 2 and so on from its ALIGN block, modulo 16.

The adjustments change the frames and FILL gaps of the transmitted stream.
Each insert lengthens its frame by one block and each drop shortens it by
one. A drop joins the FILL gaps on both sides of the dropped block, so one
drop leaves up to 30 other blocks between two FILL blocks, and drops close
together, as after ``EB_MARKS.HIGH`` is lowered, join more. The transmitted
stream therefore does not meet the rule of one FILL block in every 16 that
the core itself relies on.


Receive lanes
-------------

A receive word is taken in each cycle in which ``rx_validN`` is high. The PHY
delivers 20 Gb/s, one word per nanosecond, so ``rx_validN`` is high in about 16
of 17 cycles. The gaps come from the PHY's word clock crossing into
``core_clk`` and are spread evenly. Over any interval, the count of valid
cycles differs from the long-run rate times the interval's length by at most
2 words. Within that bound the position of each gap is free.

Block lock
~~~~~~~~~~

Each lane hunts for the block boundary and holds it.

* While hunting, the lane checks the header at its current boundary once a
  block. An invalid header moves the boundary one bit later and restarts the
  count. Eight valid headers in a row give lock.
* In lock, headers are counted in windows of 32 blocks. The first window
  starts with the block after the one that completes the lock. Four invalid
  headers in one window lose lock, and the lane hunts again from its current
  boundary.
* A block with an invalid header received in lock is forwarded as a data block
  and counted in the lane's header error counter.

A lane whose ``lane_enable`` is 0 does not hunt and reports no lock.


Transmit lanes
--------------

The PHY takes ``tx_dataN`` in each cycle in which ``tx_readyN`` is high, and the
next word is on ``tx_dataN`` in the following cycle. ``tx_dataN`` changes only
after a cycle with ``tx_readyN`` high. The four ``tx_readyN`` come from one
transmit reference and are high in about 16 of 17 cycles. They may differ in
phase by at most 3 cycles, meaning that over any interval the counts of ready
cycles of two used lanes differ by at most 3. As on the receive side, the
count of ready cycles over any interval differs from the long-run rate times
the interval's length by at most 2 words.

Every block starts with a nonzero header, so after a core reset the first
nonzero word taken holds bit 0 of a block. Block boundaries then follow every
132 bits.

Each used lane transmits, in order of priority:

.. list-table::
   :header-rows: 1

   * - condition
     - transmitted blocks
   * - core domain in reset
     - the word ``20'h00000``
   * - ``TRAINING_PATTERN_SET`` of the downstream segment selects TPS1
     - TPS1 blocks
   * - it selects TPS2
     - TPS2 blocks
   * - it selects any other nonzero value, or a link error is set
     - FILL blocks
   * - the link is aligned (see Link state)
     - the received stream, with inserted and dropped FILL blocks
   * - otherwise
     - FILL blocks

An unused lane transmits FILL blocks. Every FILL block that the core generates
is scrambled like any other.


Link state
----------

``LANE_COUNT`` selects the used lanes.

.. list-table::
   :header-rows: 1

   * - ``LANE_COUNT``
     - used lanes
   * - 1
     - lane 0
   * - 2
     - lanes 0 and 1
   * - 4, and every other value
     - lanes 0 to 3

The link is aligned once every used lane holds lock and the lanes have been
aligned on an ALIGN block. Alignment starts afresh (a resync) when any of
these events occurs:

* every used lane has lock after one or more of them did not,
* ``LANE_COUNT`` is written,
* ``TRAINING_PATTERN_SET`` of this repeater is written with 0,
* ``LINK_CONTROL.RESYNC`` or ``LINK_CONTROL.CLEAR_ERROR`` is written with 1,
* the ALIGN blocks of the used lanes do not leave together,
* the used lanes' ``eb_adjust_count`` differ once an adjustment has been
  applied or cancelled,
* an elastic buffer overflows or runs empty.

During a resync the top does not pull, and the used lanes transmit FILL blocks
once the blocks already released to them have been sent.
Each used lane opens its elastic buffer at its next ALIGN block. If one used
lane has stored 20 blocks while another has stored none, the lanes opened on
ALIGN blocks of different frames and the resync starts again. The first received block
that leaves after a resync is an ALIGN block on every used lane. The blocks
received on a lane from the start of a resync up to its first ALIGN block are
discarded.

A link error is set when, while the link is aligned, the transmit request of
one used lane comes more than 4 cycles after that of the first used lane (3
cycles of phase and one of the request's own movement). This happens
when one lane's ``tx_readyN`` falls behind the others by more than the phase
difference that the transmit queue absorbs. A link error makes every used lane transmit FILL blocks, clears
``INTERLANE_ALIGN_DONE`` and sets ``LINK_STATUS_UPDATED`` in the repeater's DPCD
field, which asks the source to retrain. The link error stays set until
``LINK_CONTROL.CLEAR_ERROR`` is written or the repeater's
``TRAINING_PATTERN_SET`` is written with a nonzero value. A nonzero
``TRAINING_PATTERN_SET`` clears the link error without a resync. The pulls
then resume with the blocks stored during the error, and drops bring the fill
back to ``HIGH``.


Rate adaptation
---------------

The receive words follow the upstream transmitter's reference and the
``tx_readyN`` follow the local transmit reference. The rates of the two may
differ by up to 0.6% either way, and the core absorbs the offset by inserting
and dropping FILL blocks. Each reference may be spread down by up to 0.5% and
runs within 300 ppm of its nominal rate, so the two can differ by 0.56%. The
bound adds 0.04% of margin. It holds at every point of the spread-spectrum
modulation, not only for the average rates.

Each lane buffers 64 blocks between reception and transmission. The fill of a
lane is the number of blocks stored in its buffer or on their way into it,
plus one if its receive gearbox holds at least 72 bits of the next block,
counting only the words that have left the input register. The core holds the
fill of the lane that receives last at ``EB_MARKS.HIGH`` by inserting and
dropping FILL blocks.

* When any used lane's fill is below ``HIGH``, the core inserts a FILL block.
* When every used lane's fill, taken two cycles before the pull, is above
  ``HIGH`` at the last pull and at one of the two pulls before it, the core
  drops one. Within 16 pulls of an insert it needs all three pulls.

A drop takes two blocks from each lane in one pull. The earlier reading and
the repeated readings keep a fill that only the gaps in the receive and
transmit patterns lift above the mark from causing a drop that would leave a
buffer empty at the next pull.

Each adjustment applies to the next FILL block that the core can still reach
on every used lane, and one adjustment is outstanding at a time. ``eb_low`` of a
lane is high while that lane's stored block count is below
``EB_MARKS.LOW``; it has no other effect. With ``HIGH`` at 1, the smallest
useful value, a block waits between about one half and one and a half block
times from its last receive word to its read.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Every lane sustains one block every 7 cycles. From the cycle in which the last
word of a block is received on the used lane that receives it last, to the
cycle in which the first word that holds a bit of that block is taken on any
used transmit lane, at most 28 cycles pass with ``EB_MARKS.HIGH`` at 1.
This holds for every block that leaves while the fill of the lane that
receives last is at ``HIGH``, which it is from the first block after every
alignment, including blocks that leave while a drop or an insert waits for
its FILL block. After ``HIGH`` is lowered, or a link error is cleared without a
resync, the stored blocks leave later until drops have brought the fill down.


AUX snoop
---------

Byte streams
~~~~~~~~~~~~

Both AUX streams move one byte in each cycle in which valid and ready are both
high. ``start`` marks the first byte of a message and ``end`` its last. A
message of one byte has both set. ``aux_in_ready`` is 0 while the core domain
is in reset and from the last byte of a request until the core has sent its
whole answer. ``aux_out_valid`` stays high and the reply byte stays unchanged
until ``aux_out_ready`` takes it.

Requests
~~~~~~~~

A request on ``aux_in`` is a native AUX request or an I2C-over-AUX request as
DisplayPort defines them.

.. list-table::
   :header-rows: 1

   * - byte
     - native request contents
   * - 0
     - command in bits 7 to 4 (``4'b1000`` write, ``4'b1001`` read), address bits 19 to 16 in bits 3 to 0
   * - 1, 2
     - address bits 15 to 8, then 7 to 0
   * - 3
     - length minus one
   * - 4 onwards
     - write data, one byte for each address from the request's address upwards

Every request gets exactly one answer on ``aux_out``.

.. list-table::
   :header-rows: 1

   * - case
     - answer
   * - claimed write, well formed
     - ``8'h00`` (ACK), after the write has taken effect
   * - claimed read, well formed
     - ``8'h00`` (ACK) followed by one data byte for each address
   * - claimed request while ``LINK_CONTROL.AUX_DEFER`` is 1
     - ``8'h20`` (DEFER), with no effect
   * - claimed request that is malformed
     - ``8'h10`` (NACK), with no effect
   * - any other request
     - ``8'hFF`` (pass), which tells the transceiver to forward the request

A claimed request is malformed when its length is over 16 bytes, when a write
carries a number of data bytes other than its length, or when a read carries
data bytes. A request of fewer than four bytes, an I2C-over-AUX request
(command bit 7 is 0) and a native request with another command are never
claimed.

Claimed addresses
~~~~~~~~~~~~~~~~~

The repeater has an index *n* from 1 to 8, counted from the sink as DisplayPort
counts repeaters, and the chain holds ``REPEATER.COUNT`` repeaters. The local
controller learns both and writes them to ``REPEATER``. Until ``REPEATER.INDEX``
holds a value from 1 to 8 the repeater claims nothing and passes every
request. The local controller of every repeater in the chain must write
``REPEATER`` before the source starts link training, or a repeater may act on
a training write for a segment that the repeater below it never trained. A request is claimed when its start address lies in one of these
ranges:

* this repeater's field, from 0xF0010 + 0x50 x (*n* - 1) to 0x4F above it,
* the common capability fields 0xF0000 to 0xF0007, only when *n* equals
  ``REPEATER.COUNT``, which makes this the repeater next to the source.

Bytes of a claimed request beyond its range read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - value
   * - 0xF0000
     - LT_TUNABLE_PHY_REPEATER_FIELD_DATA_STRUCTURE_REV
     - RO
     - 0x20
   * - 0xF0001
     - MAX_LINK_RATE_PHY_REPEATER
     - RO
     - 0x1E
   * - 0xF0002
     - PHY_REPEATER_CNT
     - RO
     - 0x80 for a count of 1, 0x40 for 2, down to 0x01 for 8
   * - 0xF0003
     - PHY_REPEATER_MODE
     - RW
     - reset 0x55
   * - 0xF0004
     - MAX_LANE_COUNT_PHY_REPEATER
     - RO
     - 0x04
   * - 0xF0005
     - PHY_REPEATER_EXTENDED_WAKE_TIMEOUT
     - RO
     - 0x00
   * - 0xF0006
     - MAIN_LINK_CHANNEL_CODING_PHY_REPEATER
     - RO
     - 0x02
   * - 0xF0007
     - PHY_REPEATER_128B132B_RATES
     - RO
     - 0x07
   * - base + 0x00
     - TRAINING_PATTERN_SET_PHY_REPEATER
     - RW
     - reset 0x00
   * - base + 0x01 to 0x04
     - TRAINING_LANE0_SET to TRAINING_LANE3_SET_PHY_REPEATER
     - RW
     - reset 0x00
   * - base + 0x20
     - LANE0_1_STATUS_PHY_REPEATER
     - RO
     - lane status of lanes 0 and 1
   * - base + 0x21
     - LANE2_3_STATUS_PHY_REPEATER
     - RO
     - lane status of lanes 2 and 3
   * - base + 0x22
     - LANE_ALIGN_STATUS_UPDATED_PHY_REPEATER
     - RO
     - bit 0 INTERLANE_ALIGN_DONE, bit 7 LINK_STATUS_UPDATED, 1 while the
       link error is set
   * - other bytes of the field
     - reserved
     - RO
     - 0x00

Base is 0xF0010 + 0x50 x (*n* - 1). Each lane's status nibble (lane 0 and 2 in
bits 3 to 0, lane 1 and 3 in bits 7 to 4) has bit 1 CHANNEL_EQ_DONE and bit 2
SYMBOL_LOCKED, both set while the lane holds lock. Bits 0 and 3 read as zero.
An unused lane reports zero. ``INTERLANE_ALIGN_DONE`` is set while the link is
aligned.

Downstream training
~~~~~~~~~~~~~~~~~~~

The repeater's transmitter drives the downstream segment. Writes that train it
are passed, and the repeater also acts on them.

* For *n* greater than 1, writes that start in the field of repeater *n* - 1
  and carry its TRAINING_PATTERN_SET_PHY_REPEATER or TRAINING_LANE0_SET to
  TRAINING_LANE3_SET_PHY_REPEATER, since only such writes are taken by that
  repeater.
* For *n* equal to 1, writes to TRAINING_PATTERN_SET (0x00102) and
  TRAINING_LANE0_SET to TRAINING_LANE3_SET (0x00103 to 0x00106) of the sink.

PHY_REPEATER_MODE is written only in the repeater next to the source, which
claims the write. The other repeaters keep the value that the local controller
writes through the register port.

Such a write updates ``DS_TRAINING_PATTERN`` and ``DS_LANE_SET`` with the bytes
it carries for those addresses, at the cycle its last byte arrives, whether or
not the write later succeeds downstream. ``DS_TRAINING_PATTERN`` bits 3 to 0
select the transmitted pattern (0 normal, 1 TPS1, 2 TPS2, other values FILL),
and bits 3 to 0 of each ``DS_LANE_SET`` byte drive ``eq_presetN``.


Register port
-------------

The register port belongs to ``reg_clk``. An access starts in a cycle in which
``reg_req`` is high and the port is idle. ``reg_write``, ``reg_addr`` and
``reg_wdata`` must stay steady until ``reg_ack`` is high. ``reg_ack`` is high
for exactly one cycle, and ``reg_rdata`` holds the read data from that cycle
until the next ``reg_ack``. The user lowers ``reg_req``, or presents the next
access, on the clock edge at which it samples ``reg_ack`` high. From an idle
port ``reg_ack`` is high 5 ``reg_clk`` cycles after the first cycle with
``reg_req`` high.

Addresses are byte addresses of 32-bit registers, and bits 1 to 0 are ignored.
Reads of unmapped addresses return zero, writes to them and to read-only
registers are ignored, and every access is acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - address
     - register
     - access
     - fields (reset value)
   * - 0x0000
     - ID
     - RO
     - 0x4C545450
   * - 0x0004
     - LINK_CONTROL
     - RW
     - [2:0] LANE_COUNT (4), [4] AUX_DEFER (0), [8] RESYNC, [9] CLEAR_ERROR; bits 8 and 9 act when written with 1 and read as 0
   * - 0x0008
     - REPEATER
     - RW
     - [3:0] INDEX (0), [11:8] COUNT (0); INDEX 0 claims nothing
   * - 0x000C
     - EB_MARKS
     - RW
     - [5:0] HIGH (1), [13:8] LOW (1)
   * - 0x0010 + 4 x *n*
     - LANE_SEEDn
     - RW
     - [22:0] seed of lane *n* (0x1DBFBC, 0x0607BB, 0x1EC760, 0x18C0DB)
   * - 0x0020
     - LINK_STATUS
     - RO
     - [3:0] lock of lanes 0 to 3, [4] aligned, [5] link error, [6] resync in progress
   * - 0x0024
     - LINK_ERRORS
     - RO
     - [15:0] alignment errors, [31:16] resyncs; both saturate
   * - 0x0030 + 4 x *n*
     - LANE_STATUSn
     - RO
     - [6:0] stored blocks, [7] below LOW, [8] overflow, [9] ran empty, [10] lock, [23:16] header errors (saturating)
   * - 0x0040 + 4 x *n*
     - LANE_ADJUSTn
     - RO
     - [15:0] FILL blocks inserted or dropped on lane *n*
   * - 0x0100
     - PHY_REPEATER_MODE
     - RW
     - [7:0] the DPCD byte (0x55)
   * - 0x0104
     - TRAINING_PATTERN
     - RW
     - [7:0] this repeater's TRAINING_PATTERN_SET_PHY_REPEATER (0)
   * - 0x0108
     - TRAINING_LANE_SET
     - RW
     - lane *n*'s TRAINING_LANEn_SET_PHY_REPEATER in bits 8n+7 to 8n (0)
   * - 0x010C
     - DS_TRAINING_PATTERN
     - RW
     - [7:0] the downstream segment's training pattern (0)
   * - 0x0110
     - DS_LANE_SET
     - RW
     - lane *n*'s downstream lane setting in bits 8n+7 to 8n (0)

The overflow and ran-empty flags of ``LANE_STATUSn`` stay set until the next
resync. The registers from 0x0100 hold DPCD bytes that AUX writes too. When an
AUX write and a register-port write reach the same byte in one cycle, the AUX
write takes effect first and the register-port write second, so the
register-port value remains. ``LINK_CONTROL.RESYNC`` and a write of
``LANE_COUNT`` start a resync, and the register write of ``TRAINING_PATTERN``
acts as the AUX write of the same byte does.


Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous. Each is synchronized into its
own domain and into the other, so a reset of one domain alone leaves the other
domain running. The core domain is in reset from the fourth rising edge of
``core_clk`` at which ``core_rst_n`` is low, and the lanes, with ``tx_dataN``
at 0, from the sixth. The core domain leaves reset 64 cycles after
``core_rst_n`` rises, which is longer than four ``reg_clk`` cycles.

While the core domain is in reset:

* ``aux_in_ready`` and ``aux_out_valid`` are 0, and an AUX message in flight is
  lost,
* receive words are ignored and ``tx_dataN`` is ``20'h00000``,
* a register access stays unacknowledged until the core domain has left reset,
  and is then carried out once,
* all core registers return to their reset values, and a register write that
  was carried out before the reset is lost with the rest.

A register access acknowledged before the core reset keeps its read data,
because the read data holding register is not reset. An access in flight when
the core reset starts is carried out after it ends, so a write lands on the
reset register.

While the ``reg_clk`` logic is in reset, ``reg_ack`` is 0, ``reg_req`` is
ignored, and the core sees no register requests. An access in flight when
``reg_rst_n`` falls may or may not take effect in the core. The port is idle
when the reset ends, and a request in the first cycle after it is accepted.


Lane partition ports
--------------------

``lane`` is hardened once and placed four times. It has no parameter that
differs between its instances. Every output is driven by a register and every
input goes to a register first, except ``tx_ready``, which enables the
transmit output register directly.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - use
   * - ``core_clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - reset, active low, synchronous to ``core_clk``
   * - ``rx_data`` [19:0], ``rx_valid``
     - in
     - receive words, as at the top
   * - ``eb_block`` [131:0], ``eb_valid``
     - out
     - a block read from the elastic buffer, with its header
   * - ``eb_read``
     - in
     - read one block (a pull)
   * - ``eb_adjust`` [1:0], ``eb_adjust_seq`` [3:0]
     - in
     - adjustment command and the number of the FILL block it applies to
   * - ``eb_insert_request``, ``eb_drop_request``
     - out
     - the lane's fill is below or above ``eb_high_mark``
   * - ``tx_request``
     - out
     - one transmit slot of the lane
   * - ``tx_block`` [131:0], ``tx_block_valid``
     - in
     - a released block for transmission, unscrambled
   * - ``tx_data`` [19:0], ``tx_ready``
     - out, in
     - transmit words, as at the top
   * - ``lane_seed`` [22:0]
     - in
     - scrambler seed
   * - ``eb_high_mark`` [5:0], ``eb_low_mark`` [5:0]
     - in
     - elastic buffer thresholds
   * - ``lane_enable``
     - in
     - the lane is used
   * - ``tx_pattern`` [1:0]
     - in
     - 0 received stream, 1 TPS1, 2 TPS2, 3 FILL blocks
   * - ``block_lock``
     - out
     - the lane holds block lock
   * - ``eb_level`` [6:0]
     - out
     - blocks stored in the elastic buffer, 0 to 64
   * - ``eb_low``
     - out
     - ``eb_level`` is below ``eb_low_mark``
   * - ``eb_overflow``, ``eb_underflow``
     - out
     - a block arrived at a full buffer, or a pull found it empty; held until the next flush
   * - ``eb_adjust_count`` [15:0]
     - out
     - FILL blocks inserted or dropped, wrapping
   * - ``header_errors`` [7:0]
     - out
     - invalid headers received in lock, saturating
   * - ``scan_en``, ``scan_in`` [7:0], ``scan_out`` [7:0]
     - in, in, out
     - scan chains

Static inputs (``lane_seed``, the marks, ``lane_enable``, ``tx_pattern``) may
change at any time and are registered in the lane before use.

Pull and read
~~~~~~~~~~~~~

The top pulls all used lanes together. In the third cycle after a cycle with
``eb_read`` high at the lane's port, ``eb_valid`` is high for one cycle with the
block on ``eb_block``. ``eb_read`` is never high in two cycles less than six
apart. After a pull the lane sets ``eb_insert_request`` when its fill is below
``eb_high_mark`` and ``eb_drop_request`` when its fill two cycles before the
pull was above it, and holds both until the next pull.

A pull of an empty buffer returns a FILL block and sets ``eb_underflow``.

Adjustment commands
~~~~~~~~~~~~~~~~~~~

``eb_adjust`` is high for one cycle with a command, and ``eb_adjust_seq``
names a FILL block by its number in the frame at the read side.

.. list-table::
   :header-rows: 1

   * - ``eb_adjust``
     - command
   * - ``2'b00``
     - none
   * - ``2'b01``
     - insert a copy after FILL block ``eb_adjust_seq``
   * - ``2'b10``
     - drop FILL block ``eb_adjust_seq``
   * - ``2'b11``
     - flush

An insert or drop stays pending in the lane until the FILL block of that number
reaches the read side, where it is applied, or until an ALIGN block reaches the
read side first, which cancels it. An insert returns the FILL block on this
pull and leaves it at the head for the next. A drop returns the block after
the FILL block and removes both. If that block has not been written yet, the
lane returns the FILL block and cancels the drop. Another lane may have applied
it, and the top then sees the lanes' ``eb_adjust_count`` differ and starts a
resync. A new command replaces a pending
one.

A flush empties the buffer, cancels a pending command, clears
``eb_overflow`` and ``eb_underflow``, and closes the buffer to writes until the
next received ALIGN block, which is the first block written after it. The
receive side keeps its lock. The transmit queue is not flushed, so a block
that the top released before the flush is sent in the same slot on every used
lane.

Transmit requests
~~~~~~~~~~~~~~~~~

``tx_request`` marks the lane's transmit slots. The lane raises it for one
cycle once for every block that its gearbox loads, and loads the block
requested at the load after next. That load comes in the cycle after the 11th
cycle with ``tx_ready`` high, counted from the cycle of ``tx_request``, and a
block on ``tx_block`` by that 11th ready cycle is sent in the slot that the
request marked. A block pulled in answer therefore arrives 3 cycles before
that load on the latest lane when its ``tx_ready`` has no gap, and just in
time on a lane whose ``tx_ready`` is 3 cycles ahead of the latest lane. The
requests of one slot on the used lanes form a round. The top groups them into
rounds from the core reset on, each starting with a request that follows a
cycle with no request, and in the aligned state pulls once when every used
lane has requested in the round. A round that a used lane has not joined
within 4 cycles of its first request is a link error in the aligned state. The
fourth cycle allows for the lane's own request moving by a cycle with the gaps
in its ``tx_ready``.

The lane keeps arriving blocks in a two-block queue and loads the oldest at
each gearbox load. A block that arrives before the first load after the
request that its pull answered waits one load, so gaps in ``tx_ready`` cannot
move it into an earlier slot. When the queue is empty at a load, the gearbox
sends a FILL block. Because a pull answers a whole round, a block arrives on
every used lane after the same load and before the next, so every lane sends
it in the same slot.
