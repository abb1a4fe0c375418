Protocol models
===============

Two Murphi models check the parts of the Interface specification where
requests can meet: the AUX transactions through a chain of repeaters, and the
order of blocks through the elastic and deskew buffers. Both are written from
the specification, not from the RTL. ``make model`` builds them with rumur
(Debian package ``rumur``) into ``build/model/``, compiles the generated C with
``-O2 -mcx16``, runs them on two threads and fails when either reports an error
or does not finish within 300 s. It is run outside CI.

Each model keeps the specification's decisions in named constants, and the
committed values follow the specification as it reads now. The findings that
led to these rules (see Findings) are kept in view by ``make model-findings``,
which sets each constant back to the earlier text and fails unless the model
then reports the counterexample again.


AUX model
---------

The chain holds a source, repeater 2 (next to the source), repeater 1 and a
sink. The model starts either with ``REPEATER`` written (INDEX 2 and 1,
COUNT 2) or with both repeaters at the reset value (INDEX 0, COUNT 0), and the
local controller of each repeater may write ``REPEATER`` between any two
requests. Each repeater is split into its AUX transceiver, which forwards a
request downstream when the core answers ``8'hFF`` and forwards the
downstream answer upstream, and the core snoop,
which claims, answers and acts on downstream training writes as the
specification's section AUX snoop states. Every hop is a one-message channel,
and a message that arrives in a state that does not expect it is an error.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - request
     - purpose
   * - read 0xF0000, 8 bytes; write 0xF0003
     - common fields, claimed by repeater 2 only
   * - write 0xF0010, 5 bytes; read 0xF0030
     - repeater 1's training and status bytes
   * - write 0xF0060, 5 bytes; read 0xF0080
     - repeater 2's own field
   * - write 0xF000C, 8 bytes
     - starts outside every field and runs into repeater 1's training bytes
   * - write 0xF005C, 8 bytes
     - starts in repeater 1's field and runs into repeater 2's
   * - write 0x00100, 7 bytes; read 0x00000
     - sink, including its training bytes 0x00102 to 0x00106
   * - malformed: short write data, read with data, lengths of 17
     - NACK when claimed, passed otherwise
   * - I2C-over-AUX, other native command, three-byte request
     - never claimed

Write data is abstracted to a pattern value of 1 or 2. The local controller
may toggle ``AUX_DEFER`` of either repeater between any two steps.

The checks are:

* the source receives exactly one answer for each request and none without
  one, exactly one message is in flight while a request is open, and from
  every state the source can become idle again (liveness),
* the answer comes from the owner of the start address, computed from the
  true positions in the chain, so no repeater answers another's field, and
  the sink answers in place of an owner that has not been configured,
* a claimed request is answered NACK exactly when it is malformed and not
  deferred, and a pass never reaches the source,
* when the party that owns a training pattern byte (repeater 1, or the sink)
  takes a write to it with ACK, the repeater upstream of it has acted on the
  same write and holds the same ``DS_TRAINING_PATTERN``, and no repeater acts
  on such a write that its neighbour did not take,
* only repeater 2 changes PHY_REPEATER_MODE through AUX.

The training checks apply to a segment once the repeaters at its ends hold
their ``REPEATER`` value (see F8).

The model leaves out the byte timing of the streams, the reset of a core in
the middle of a message, the source's reply timeout and retry, a ``REPEATER``
write while a request is open, and the collision of an AUX write with a
register-port write, which the specification orders and the testbench covers.


Block model
-----------

The model runs one step per block slot of two used lanes. Each lane has an
elastic buffer with the flush and ALIGN gate. During a resync the top does not
pull, so each buffer stores its lane's blocks from its own ALIGN block
onwards, and the buffers hold the skew as a difference in level. Once every
buffer is open the top may start at any later slot, which covers any wait
that an implementation adds. From then on the top pulls both lanes together in every
slot in which the transmit side asks for a block. Every pull returns one block
per lane in the same slot, so the deskew buffers never hold a block from one
slot to the next and are not modelled as storage. The pulled blocks are
released at once. The three-cycle pull latency and the delivery of an
adjustment command fall inside the slot.

A block is abstracted to its kind (ALIGN, FILL or DATA) and its stream
position. Positions are stored as ages counted back from the leading lane's
next block, so the state does not carry an absolute counter. Each block also
carries the kind of the block before it, which the check of a dropped FILL
block uses.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - parameter
     - value
     - meaning
   * - elastic depth
     - 7
     - blocks per lane
   * - skew
     - 2 blocks
     - lanes drift apart by at most two blocks, in either direction
   * - frame
     - 5 to 7 blocks
     - from one ALIGN block to the next
   * - FILL gap
     - 3 blocks
     - DATA blocks between two FILL blocks, or after an ALIGN block
   * - ``EB_MARKS.HIGH``
     - 1 or 2
     - chosen in the start state
   * - resync restart
     - 3 blocks
     - stored on one lane while the other has none
   * - receive and transmit gaps
     - every other slot at most
     - a lane may miss a block, and the transmit side may skip a pull
   * - lock
     - either lane
     - a lane may lose lock in any slot and regain it in any later one

The restart threshold must exceed the skew, because lanes that opened on the
same ALIGN block differ by at most the skew. It must not exceed the shortest
frame less the skew, which is the least that the early lane has stored when
the late lane opens on an ALIGN block of the next frame. The specification's
20 blocks lie above 16 and below 40 - 16, and the model's 3 blocks lie above 2
and at 5 - 2.

The model contains:

* the write side (gate closed after a flush until an ALIGN block, which is
  the first block written, and overflow of a full buffer),
* the read side of each lane, with the FILL numbering from ALIGN, the pending
  insert or drop and its cancel by an ALIGN block, the drop that returns the
  FILL block when the next block is not yet written or the fill would fall
  below one, and the ``eb_insert_request`` and ``eb_drop_request`` held from
  pull to pull,
* the top's command (insert when any lane asks, drop when both ask, one
  command outstanding), the comparison of the adjustment outcome, the
  alignment check (an ALIGN block released on one lane but not on the other),
  the restart of a resync on the stored-block threshold, and the resync on
  every trigger that the specification lists for the lanes. A loss of lock
  flushes at once, because nothing is pulled until the regain starts a
  resync.

The checks are made at every release:

* alignment: the blocks released together have the same position, and the
  read-side FILL counts of the lanes are equal,
* order and data: on each lane the next released block is the one after the
  last, or the same FILL block again (an insert), or the block after a FILL
  block (a drop), so that no block other than FILL is lost or repeated,
* the first block released after a resync is ALIGN on both lanes,
* from every state a release can be reached (liveness).

Left out: unused lanes and ``LANE_COUNT``, the register writes that start a
resync, the link error of a late transmit request, and the ``+1`` that a
partly received block adds to the fill. Frames of 256 blocks and a skew of 16
blocks are represented by the small values above, so the run checks the
rules, not the sizes.


Decisions
---------

The models take these points as below, and the RTL and the testbench must do
the same.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - id
     - decision
   * - D1
     - The top pulls only in the aligned state. During a resync each used
       lane transmits FILL blocks and its elastic buffer stores the blocks
       from its first ALIGN block after the flush, so the elastic buffers
       absorb the skew.
   * - D2
     - The inserted copy of a FILL block takes no number. A dropped FILL
       block uses up its number.
   * - D3
     - The top sends a command only while the link is aligned.
       ``eb_adjust_seq`` is the read-side FILL number of the used lanes,
       which is the next FILL block that none of them has read. The numbers
       are equal on all used lanes (see F6).
   * - D4
     - Nothing is pulled while a used lane is out of lock, and the regain of
       lock starts a resync.
   * - D5
     - A request that runs from one repeater's field into the next is
       answered by the first, and its bytes in the second field are ignored,
       as the rule for bytes beyond the range states. The source receives ACK
       although those bytes had no effect.


Findings
--------

Each finding below was reproduced by a model against the earlier text of the
specification, or found while writing the models. The last column gives the
rule that the specification now states, which the committed models use.
F8 is still open.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - id
     - counterexample (earlier text)
     - rule now in the specification
   * - F1
     - Write of 8 bytes at 0xF000C. Repeater 2 acts on it because it carries
       repeater 1's TRAINING_PATTERN_SET byte, and sets
       ``DS_TRAINING_PATTERN``. Repeater 1 does not claim it (the start
       address lies outside its field) and the sink answers ACK. Repeater 2
       now transmits a pattern that repeater 1 never selected.
     - For *n* greater than 1, the repeater acts only on writes that start in
       repeater *n* - 1's field and carry its training bytes. For *n* equal
       to 1 it acts on the sink's training bytes that a write carries,
       because the sink takes any write that covers them
       (Downstream training, ``ACT_ON_CLAIMED_ONLY``).
   * - F2
     - Before the local controller writes ``REPEATER``, both repeaters hold
       the reset value (INDEX 1, COUNT 1). Repeater 2 then claims and answers
       writes to repeater 1's field and to the common fields on behalf of the
       whole chain.
     - ``REPEATER`` resets to INDEX 0, COUNT 0, and with INDEX 0 the repeater
       claims nothing and passes every request (Claimed addresses,
       ``RESET_INDEX`` and ``RESET_COUNT``).
   * - F3
     - After a flush each gate stays closed until the lane's ALIGN block, but
       the top kept pulling, and a pull of an empty buffer set
       ``eb_underflow``, which starts a resync. With a fixed skew of one block
       and a pull in every slot, every resync started the next one and the
       link never aligned (liveness violated).
     - During a resync the top does not pull, and the lanes transmit FILL
       blocks (Link state). The model no longer contains pulls during a
       resync, so ``make model-findings`` does not show F3.
   * - F4
     - Drop of FILL block 0 is pending on both lanes. Lane 0 holds two blocks
       (FILL blocks 0 and 1) and lane 1, which receives the next FILL block
       in this slot while lane 0 misses it, holds three. Lane 1 drops, lane 0
       cancels because the drop would leave its fill below one. Both released
       blocks are FILL, one position apart, so the alignment check does not
       see it, and the lanes stay misaligned until the next ALIGN block.
     - The top compares the used lanes' ``eb_adjust_count`` once an
       adjustment has been applied or cancelled, and a difference starts a
       resync (Link state, ``ADJUST_OUTCOME_CHECK``).
   * - F5
     - A resync starts while an ALIGN block lies between the lanes. Lane 0,
       two blocks late, receives it after the flush, and lane 1 has already
       passed it and opens on the next one. Both ALIGN blocks leave together,
       a whole frame apart, and every later alignment check passes.
     - ALIGN blocks are at least 40 and at most 256 blocks apart (Link-layer
       stream). If one used lane has stored 20 blocks while another has
       stored none, the resync starts again (Link state,
       ``ALIGN_WAIT_LIMIT``).
   * - F6
     - FILL numbers are modulo 16, and the read sides of two lanes might stand
       16 FILL blocks apart, so that a command would name different FILL
       blocks on the two lanes.
     - No rule is needed. After a resync every buffer opens at its lane's
       next ALIGN block and all pulls are common, so the read sides move in
       lockstep and the FILL counts are equal unless a lane applies an
       adjustment that another cancels, which F4's rule catches, or a bit
       error shifts one lane's numbering, which the alignment check catches at
       the next ALIGN block. The block model checks the equal counts at every
       release.
   * - F7
     - A write to PHY_REPEATER_MODE (0xF0003) is claimed and answered by the
       repeater next to the source, so no other repeater sees the value.
     - PHY_REPEATER_MODE is written only in the repeater next to the source.
       The others keep the value that their local controller writes
       (Downstream training). The AUX model checks that only repeater 2
       changes it.
   * - F8
     - Repeater 2 holds its ``REPEATER`` value and repeater 1 is still at
       reset. A write of 5 bytes at 0xF0010 is passed by both, the sink
       answers ACK, and repeater 2 has set ``DS_TRAINING_PATTERN`` for a
       segment that repeater 1 never trained. Shown with the training check
       applied to segments with an unconfigured repeater.
     - Open. The specification should require ``REPEATER`` to be written in
       every repeater before the source starts link training. The model
       checks training only where both ends are configured.


Runs
----

The committed models, on two threads:

.. list-table::
   :header-rows: 1

   * - model
     - bits per state
     - states
     - rules fired
     - time
     - result
   * - AUX
     - 360
     - 673,920
     - 2,109,576
     - 13 s
     - no error
   * - block
     - 219
     - 325,600
     - 2,710,890
     - 45 s
     - no error

``make model-findings`` reproduced the four findings that the models still
show against the earlier text:

.. list-table::
   :header-rows: 1
   :widths: 10 35 40 15

   * - finding
     - constants
     - result
     - states
   * - F1
     - ``ACT_ON_CLAIMED_ONLY`` false
     - assertion: a repeater acted on a training write that its neighbour
       never took
     - 4,735
   * - F2
     - ``RESET_INDEX`` 1, ``RESET_COUNT`` 1
     - assertion: the wrong party answered
     - 1,407
   * - F4
     - ``ADJUST_OUTCOME_CHECK`` false
     - assertion: blocks of different positions released together
     - 26,662
   * - F5
     - ``ALIGN_WAIT_LIMIT`` false
     - assertion: blocks of different positions released together
     - 8,614

The checks added with these rules were each seen to fail once on a modified
copy of the model, which is not kept: the equal FILL counts (with the
outcome comparison and the position check removed), the first released block
being ALIGN (with the gate removed), the PHY_REPEATER_MODE check (with every
configured repeater claiming the common fields) and F8 (with the training
check applied to unconfigured repeaters).

The block model with pulls during a resync had 1,154,856 states and took
135 s with a skew of one block and a four-entry buffer. Without those pulls
the deskew buffers hold nothing between slots, and the same sizes gave 8,487
states in 1 s, so the skew, the depth, the frames and the FILL gap were
raised to the values above and both lanes may now be out of lock at once.


Bench tests
-----------

Each counterexample becomes a testbench case, with the outcome that the rule
in the last column of Findings gives:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - finding
     - test
   * - F1
     - ``REPEATER`` INDEX 2, COUNT 2. AUX write of 8 bytes at 0xF000C with a
       nonzero pattern byte at 0xF0010. Expect ``8'hFF`` and no change of
       ``DS_TRAINING_PATTERN``. Then a write at 0xF0010 changes it.
   * - F2
     - From reset, AUX reads and writes at 0xF0000, 0xF0010 and 0xF0060
       before ``REPEATER`` is written. Expect ``8'hFF`` for every one and no
       change of ``DS_TRAINING_PATTERN``, then the same requests answered
       after ``REPEATER`` is set to INDEX 2, COUNT 2.
   * - F3
     - Lanes 0 and 1 skewed by one block or more, ``tx_ready`` high except
       the normal gaps, resync by ``LINK_CONTROL.RESYNC``. Expect no
       ``eb_read`` until every used buffer holds its ALIGN block, FILL blocks
       on every used lane meanwhile, ``LINK_STATUS`` aligned within two
       frames and one resync counted in ``LINK_ERRORS``.
   * - F4
     - A drop pending with FILL blocks at the head, lane 0 holding two blocks
       and lane 1 three, because the next block completes on lane 1 one
       cycle before the pull and on lane 0 after it. Expect a resync and no
       transmitted set of blocks from different positions.
   * - F5
     - Lane 0 late by up to 16 blocks, resync issued when lane 1 has received
       an ALIGN block and lane 0 has not. Expect the resync to start again
       once lane 0 has stored 20 blocks, and both lanes to align on the same
       ALIGN block.
   * - F6
     - Skew of 16 blocks and a run of more than 16 FILL blocks with an insert
       or drop requested. Expect every released set of blocks from one
       position and equal ``eb_adjust_count`` on the used lanes.
   * - F7
     - AUX write of PHY_REPEATER_MODE with ``REPEATER`` INDEX 2, COUNT 2, then
       with INDEX 1, COUNT 2. Expect the value taken and ACK in the first case,
       and ``8'hFF`` with the register-port value kept in the second.
