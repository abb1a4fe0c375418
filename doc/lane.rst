Lane
====

``lane`` carries one lane of the link from its receive PHY to its transmit
PHY. It finds the block boundary, descrambles, stores the blocks in its
elastic buffer until the top pulls them, and scrambles and serializes the
blocks that the top releases back to it. The ports and the protocols with the
top are defined in the interface document, section "Lane partition ports".
This document describes how the lane implements them and the cycle timing
that follows.

Every input port is registered before use except ``tx_ready``, and every
output port is driven by a register. This includes ``rst_n``, so the lane
leaves reset one cycle after its port rises. ``scan_out`` is tied to 0 until
the chains are stitched.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - instance
     - module
     - function
   * - ``u_rx_gearbox``
     - ``rx_gearbox``
     - 20-bit words to 132-bit blocks, bit slip
   * - ``u_block_lock``
     - ``block_lock``
     - header hunt, lock and header error count
   * - ``u_rx_scrambler``
     - ``scrambler``
     - receive keystream
   * - ``u_descrambler``
     - ``descrambler``
     - block classification and descrambling
   * - ``u_eb``
     - ``elastic_buffer``
     - 64 blocks, pull, insert, drop and flush, fill requests
   * - ``u_eb/u_ram_lo``, ``u_eb/u_ram_hi``
     - ``sram_64x64``
     - payload bits 63 to 0 and 127 to 64
   * - ``u_tx_scrambler``
     - ``scrambler``
     - transmit keystream
   * - ``u_tx_gearbox``
     - ``tx_gearbox``
     - transmit requests, queue, patterns, serializer and word FIFO
   * - ``u_status``
     - ``lane_status``
     - ``header_errors`` and ``eb_low``

``SCRAMBLER_WIDTH`` (32, 64 or 128, default 64) sets how many keystream bits
each scrambler produces per cycle.


Receive path
------------

The gearbox keeps the last seven words and the position of the next block
boundary. A block is extracted in the cycle in which the word that completes
it leaves the input register. A slip from ``u_block_lock`` moves the boundary
one bit later and is applied with the next word that does not complete a
block.

``u_block_lock`` checks the header of every extracted block. Hunting, lock
and loss of lock follow the interface document, section "Block lock". A block
is forwarded when the lane held lock before its header was checked, so the
header that completes a lock is not forwarded and the fourth invalid header of
a window is forwarded and counted.

The descrambler classifies the block from its received form: ALIGN, TPS1 and
TPS2 by the control header and the whole payload, FILL by the control header
and the descrambled type ``8'h1E``. Any other control block
is stored as control and every other block, including an invalid header, as
data. Blocks that are not ALIGN, TPS1 or TPS2 are XORed with the keystream.

.. list-table:: Receive pipeline (c0 is the cycle of the last word of a block at ``rx_data``)
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - stage
   * - c0 + 1
     - input register
   * - c0 + 2
     - block register, header check, classification and descrambling
   * - c0 + 3
     - write register on the macro write pins, the block is written at the end of the cycle,
       earliest read cycle of the block (for ``eb_read`` high at the port in c0 + 2)


Keystream
---------

Each ``scrambler`` holds a 128-bit keystream register and the 23-bit
generator state that follows it. The register always holds the keystream of
the next scrambled block. After a block has used it, ``SCRAMBLER_WIDTH`` new
bits are shifted in per cycle, so the register is full again 128 /
``SCRAMBLER_WIDTH`` cycles later, and each output bit is one XOR of state bits
because the generator is linear. The first 128 bits after the seed, and the
state after them, are computed from the registered seed without a register.
A reset or an ALIGN block loads them in one cycle, so the block after an
ALIGN needs no wait.

The receive generator steps one cycle after the classified block, and the
transmit generator in the cycle after staging. Blocks are at least 6 cycles
apart on both sides, which covers the 5 cycles needed at width 32. The seed
register of the lane is not reset, so both generators start from the seed at
the end of a core reset. A new seed is used from the next ALIGN block.

The keystream register and the state are clocked through one ``clock_gate``
in each scrambler, enabled while loading or refilling.


Elastic buffer
--------------

The payload is written to both macros at the write pointer, and a 2-bit type
per entry is kept in flops clocked through ``u_type_gate``.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - type
     - code
     - header rebuilt on read
   * - data
     - 0
     - ``4'b0011``
   * - FILL
     - 1
     - ``4'b1100``
   * - ALIGN
     - 2
     - ``4'b1100``
   * - other control
     - 3
     - ``4'b1100``

After a reset or a flush the buffer is closed. An ALIGN block opens it and
is the first block written. A flush on ``eb_adjust`` in cycle f applies in
cycle f + 1, and a block written in that cycle counts as received after it.
A block that arrives at a full buffer is discarded and sets ``eb_overflow``.
The buffer is full when it holds 64 blocks at the start of the cycle, even if
a pull reads one in that cycle. ``eb_level`` is the number of stored blocks
and is updated one cycle after the write or read that changes it.

Pull timing
~~~~~~~~~~~

The outcome of the next pull is worked out in every cycle from the current
pointers, types and command, including the block written in that cycle, and
registered. The macro read pins are then driven from flops in the read
cycle, the read enable through one gate.

A pull planned on an empty buffer still takes a block that is admitted in
its read cycle. The macro cannot read an entry in the cycle that writes it,
so the block is returned from the write register, which holds it until the
next block arrives at least six cycles later. The FILL number and the
pending command are applied to it as to a block at the head with no block
behind it. Only a pull that finds neither a stored nor an arriving
block returns a FILL block and sets ``eb_underflow``.

.. list-table:: Pull pipeline (r is the cycle of ``eb_read`` at the port)
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - stage
   * - r
     - outcome of the pull is registered
   * - r + 1
     - read cycle, macro read or a block admitted in this cycle, pointers, FILL number and commands updated
   * - r + 2
     - read data or the write register with the rebuilt header, or a FILL block, into the output register
   * - r + 3
     - ``eb_valid`` and ``eb_block``, ``eb_insert_request`` and ``eb_drop_request`` updated

A command must be on ``eb_adjust`` at least one cycle before ``eb_read`` to
apply to that pull.

Adjustments
~~~~~~~~~~~

The read side numbers the FILL blocks of each frame as they were received.
The count is cleared when an ALIGN block is read and incremented for every
FILL block that the read pointer passes, so an inserted copy is counted once
and a dropped FILL block is counted. A pending command whose number equals
the count is applied when that FILL block is at the head of the buffer.

.. list-table::
   :header-rows: 1
   :widths: 25 25 20 30

   * - case at the head
     - returned block
     - advance
     - command
   * - empty buffer
     - FILL block, ``eb_underflow`` set
     - 0
     - kept
   * - empty buffer, block admitted in the read cycle
     - as for that block at the head
     - as at the head
     - as at the head
   * - FILL, insert matched
     - the FILL block
     - 0
     - applied
   * - FILL, drop matched, room
     - the block after the FILL block
     - 2
     - applied
   * - FILL, drop matched, next block missing
     - the FILL block
     - 1
     - cancelled
   * - ALIGN
     - the ALIGN block
     - 1
     - cancelled
   * - any other
     - the head block
     - 1
     - kept

The block after the FILL block is there when it is stored or written in the
cycle of the plan. The lane asks for nothing more before a drop. A further
margin here would cancel drops on the lane that receives last while the
lanes with more skew apply them, which splits the lanes. The margin is kept
by the top instead (see the top-level document, section "Adjustment
decision"). ``eb_adjust_count`` counts applied inserts and drops and wraps.

Fill and requests
~~~~~~~~~~~~~~~~~

The fill is the number of stored blocks less those that the pull takes, plus
the blocks in the block and write registers, plus one when the gearbox holds
at least 72 bits of the next block, counting only the words that have left
the input register. For ``eb_insert_request`` it is taken in the read cycle,
before the pointers move, and for ``eb_drop_request`` two cycles before the
read cycle. Both comparisons with ``eb_high_mark`` are registered one cycle
later and held until the next pull. ``eb_low`` compares ``eb_level`` with
``eb_low_mark`` one cycle later than ``eb_level``.

With ``eb_high_mark`` at 1, measured from the last receive word of the
pulled block to its pull, the lane asks for an insert below about 4.1 cycles
and for a drop above about 13.1 cycles. A pull can take a block from 2 cycles
after its last receive word, so the insert threshold keeps about 2.1 cycles
from running empty. That is 0.4 cycles less than a count from 80 bits would
keep, which holds the latency with the request lead of 280 bits. At the worst
legal strobes the margin can be used up, and the pull then takes its block
from the write register in the read cycle. The margin covers the drift of a lane while an insert
waits up to 16 blocks for its FILL block, together with the gaps in the
receive and transmit strobes. The wait stays within 16 blocks when the
frame's ALIGN block cancels the insert, because the top then decides again
before FILL block 0 of the next frame is read (the Top document's
Adjustment decision section). One adjustment moves a block by 7 cycles, and
the two extra cycles on the drop side leave a block about 2 cycles clear of
the other threshold after either adjustment. This makes an adjustment against
the offset rare. The gaps in the receive and transmit patterns can still
cause one, and the next adjustment undoes it.


Transmit path
-------------

A released block is registered at ``tx_block`` and classified (ALIGN, TPS1
and TPS2 by their whole payload, sent as they are). The gearbox loads the
next block behind the bits it holds when it would run below 20 bits after
the next word. The load takes the queue head, or the block in the input
register when the queue is empty, or a FILL block if there is neither, or
the pattern that ``tx_pattern`` selects, and scrambles it on the way in. A
block that the load does not take is written to a two-entry queue. A queued
or arriving block is taken and discarded while a pattern is selected.

The classification of a block taken from the input register settles late in
the cycle, so the keystream is shifted into place alongside the block and
masked for an unscrambled block just before the XOR.

``tx_data`` is the head of the word FIFO and changes only after a cycle with
``tx_ready`` high. ``tx_ready`` selects the next value of ``tx_data`` and of
the one word behind it directly. The gearbox pushes a word whenever that
word slot is empty, and ``tx_data`` stays 0 after a core reset until the
first word of the first FILL block is taken.

.. list-table:: Transmit pipeline (T is the cycle of ``tx_block_valid`` at the port)
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - stage
   * - T + 1
     - input register and classification, earliest load (scrambled and shifted into the gearbox at the end of the cycle)
   * - T + 2
     - queue, if the block was not loaded
   * - load + 2
     - first word that holds bits of the block on ``tx_data``

Transmit requests
~~~~~~~~~~~~~~~~~

The lane counts the loaded bits that the PHY has not yet taken (``owed``).
It raises ``tx_request`` once after each load, in the cycle after ``owed``
plus 132 falls below 280, and the block requested is loaded at the load
after next. That load comes in the cycle after the 11th cycle with
``tx_ready`` high, counted from the cycle of ``tx_request``, at every bit
phase. A block whose ``tx_block_valid`` comes no later than that 11th ready
cycle is sent in its slot. A block pulled at once is at the port 7 cycles
after the request of the latest lane, so it is 3 cycles ahead of the load on
that lane when ``tx_ready`` has no gap, and just in time on a lane whose
``tx_ready`` is 3 cycles ahead. ``tx_ready`` only selects between two
precomputed values of ``owed`` and of the request.

The queue order alone does not place a block in the right slot when it
arrives into an empty queue. The latest lane must have made its next load
before the block arrives, and the earliest lane must not yet have made the
load after it, which leaves about three cycles that gaps in ``tx_ready`` can
miss. The lane therefore tags each block by the pull that it sees. It keeps
two flags, one for its latest request and one for the request that the pull
in flight answers, each set while that request has seen no load. When
``eb_read`` arrives, the second flag takes the first, unless ``tx_request``
was high in the cycle before. That request is then the newer one, since a
pull comes 3 to 7 cycles after the request that it answers and requests are
at least 6 cycles apart, and the answered request has seen a load. The first
load after the request never takes the block, neither from the input
register nor from the queue, and sends the block in front of it or a FILL
block instead. A block that arrives while its flag is set is marked early
for that load, and every load clears the marks. A block that comes without a
pull in flight is loaded in queue order.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - event
     - effect
   * - ``tx_request``
     - latest request flag set
   * - pull
     - answered request flag takes the latest request flag, or is cleared
       when ``tx_request`` was high in the cycle before or a load comes in
       the same cycle
   * - load
     - both flags cleared

A flush does not reach the transmit side. The lanes see the flush in the
same cycle but load up to 3 cycles apart, so emptying the queue would send a
released block on the lanes that load first and a FILL block on the others
in the same slot.
