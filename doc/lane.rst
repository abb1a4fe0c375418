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
output port is driven by a register. ``scan_out`` is tied to 0 until the
chains are stitched.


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

The descrambler classifies the block from its received form: ALIGN by the
control header and type ``8'h4B``, TPS1 and TPS2 by the whole payload, FILL by
the control header and the descrambled type ``8'h1E``. Any other control block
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
     - write register on the macro write pins, the block is written at the end of the cycle
   * - c0 + 4
     - earliest read of the block, for ``eb_read`` high at the port in c0 + 3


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
is the first block written. A block written in the cycle of the flush counts
as received after it. A block that arrives at a full buffer is discarded and
sets ``eb_overflow``. ``eb_level`` is the number of stored blocks and is
updated one cycle after the write or read that changes it.

Pull timing
~~~~~~~~~~~

The outcome of the next pull is worked out in every cycle from the current
pointers, types and command, including the block written in that cycle, and
registered. The macro read pins are then driven from flops in the read cycle.

.. list-table:: Pull pipeline (r is the cycle of ``eb_read`` at the port)
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - stage
   * - r
     - outcome of the pull is registered
   * - r + 1
     - read cycle, macro read, pointers, FILL number and commands updated
   * - r + 2
     - read data and rebuilt header, or a FILL block, into the output register
   * - r + 3
     - ``eb_valid`` and ``eb_block``
   * - r + 4
     - ``eb_insert_request`` and ``eb_drop_request`` updated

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
   * - FILL, insert matched
     - the FILL block
     - 0
     - applied
   * - FILL, drop matched, room
     - the block after the FILL block
     - 2
     - applied
   * - FILL, drop matched, no room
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

A drop has room when at least three blocks are stored, or two are stored and
the write register holds a block or the gearbox holds 80 bits of the next
block. Without that margin the drop would leave the buffer empty one pull
before the next block can be read. ``eb_adjust_count`` counts applied
inserts and drops and wraps.

Fill and requests
~~~~~~~~~~~~~~~~~

The fill is the number of stored blocks, plus the blocks in the block and
write registers, plus one when the gearbox holds at least 80 bits of the next
block. The comparison with ``eb_high_mark`` is registered in the fourth cycle
after the pull and held until the next pull. ``eb_low`` compares
``eb_level`` with ``eb_low_mark`` one cycle later than ``eb_level``.

The partial block is counted from 80 bits rather than the 40 bits of the
interface document. A block whose last 92 bits are still to come cannot be
read within 6 cycles, because 5 words and the 4 receive stages lie ahead of
it. With ``eb_high_mark`` at 1, a fill of one made of such a partial block
lets the next pull find the buffer empty.


Transmit path
-------------

A released block is registered at ``tx_block``, classified (ALIGN, TPS1 and
TPS2 are sent as they are) and written to a two-entry queue. When the
gearbox has less than 60 bits left and no block staged, the next block is
staged: the queue head, or a FILL block if the queue is empty, or the pattern
that ``tx_pattern`` selects. A queued block is taken and discarded while a
pattern is selected. Staging scrambles the block. The gearbox loads the
staged block behind the bits it holds when it runs below 20 bits after the
next word.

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
     - input register and classification
   * - T + 2
     - queue, earliest staging
   * - staging + 1
     - staged block ready, loaded into the gearbox at the end of the cycle
   * - staging + 3
     - first word that holds bits of the block on ``tx_data``

Transmit requests
~~~~~~~~~~~~~~~~~

The lane counts its unanswered requests (at most 3) and the blocks in
flight. A request moves to in flight when ``eb_read`` is seen and a block in
flight is counted as arrived at ``tx_block_valid``. ``tx_request`` is raised
for one cycle when the bits held in the gearbox plus 132 for every staged,
queued, arriving, in-flight and unanswered block are below 300. With a top
that returns ``tx_block_valid`` 9 cycles after ``tx_request``, a block pulled
at once reaches the port 3 cycles before it is staged.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - event
     - counters
   * - flush
     - unanswered and in flight cleared
   * - first pull after a reset or flush
     - unanswered set to 0 (1 if a request is raised in that cycle), in flight set to 1
   * - staging with an empty queue and nothing arriving or in flight
     - one unanswered request written off

Writing off a request at such a staging keeps the lane asking once per block
while the top does not pull, and at the same point of each block. The first
pull after a flush is taken as the answer to a request made after the top
started pulling, so older requests counted in the lane are dropped. The top
is expected to count only the requests that arrive once it pulls.
