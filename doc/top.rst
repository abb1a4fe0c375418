Top level
=========

``lttpr`` places the four lanes (``u_lane0`` to ``u_lane3``) and the units
that tie them into one link. ``deskew`` holds the pulled blocks until every
used lane has one and releases them together. ``link_control`` runs the resync
state machine, pulls the lanes and decides insert and drop. ``aux_snoop``
parses AUX requests and answers those addressed to the repeater.
``repeater_regs`` holds the registers and DPCD bytes, and ``reg_port`` carries
register accesses from ``reg_clk``. ``train_upstream`` builds the DPCD status
bytes and ``train_downstream`` drives ``tx_pattern`` and ``eq_presetN``.

Every signal between the top and a lane passes a register on each side of the
channel. The receive words, ``tx_ready`` and the transmit words connect the
ports to the lanes directly, ``tx_ready`` over a repeater chain of its own
(the floorplan document, Floorplan). The lanes get no parameter override.


Lane boundary
-------------

.. list-table::
   :header-rows: 1

   * - direction
     - signals
     - top register
   * - from the lanes
     - ``eb_block``, ``eb_valid``
     - deskew input register (clock gated by ``eb_valid``)
   * - from the lanes
     - requests, lock, level, flags, counters
     - status input register in ``lttpr``
   * - to the lanes
     - ``tx_block``, ``tx_block_valid``
     - deskew output register
   * - to the lanes
     - ``eb_read``, ``eb_adjust``, ``eb_adjust_seq``
     - ``link_control`` output register, one copy per lane
   * - to the lanes
     - ``tx_pattern``
     - ``train_downstream`` output register
   * - to the lanes
     - ``lane_seed``, marks, ``lane_enable``, ``rst_n``
     - setting register in ``lttpr``

A block pulled in cycle 0 (``eb_read`` at the lane port in cycle 1) is at the
lane's ``eb_block`` in cycle 4 and in the deskew input register in cycle 5.
In ``RUN`` it passes straight to the output register, so ``tx_block_valid``
rises in cycle 6. A request that reaches the top input register in cycle 0
leads to that pull, and its block is at the lane port 7 cycles after the
lane raised ``tx_request``. A lane sends a block in the slot that its request
marked when the block arrives by the 11th cycle with ``tx_ready`` high,
counted from the cycle of its ``tx_request``. That leaves 3 cycles on the
latest lane of a round and none on a lane whose ``tx_ready`` is 3 cycles
ahead of it.


Resync state machine
--------------------

.. list-table::
   :header-rows: 1

   * - state
     - action
     - leaves for
   * - ``WAIT_LOCK``
     - no pulls
     - ``FLUSH`` once every used lane holds lock
   * - ``FLUSH``
     - ``eb_adjust`` = ``2'b11`` to the used lanes for one cycle, deskew
       buffers and any adjustment cleared
     - ``WAIT_START`` in the next cycle
   * - ``WAIT_START``
     - no pulls until the start cycle
     - ``RUN`` after 4 cycles, once every used lane reports a stored block
   * - ``RUN``
     - pulls, releases and adjustments
     -

Every resync event of the Interface document's Link state section returns the
machine to ``WAIT_LOCK`` from any state. Loss of lock of a used lane does the
same outside ``WAIT_LOCK``. An overflow or ran-empty flag of a used lane counts
in ``RUN`` and in ``WAIT_START`` after its 4 cycles. The flags and levels
from before the flush reach the top for 3 cycles after ``WAIT_START``
begins (the flush command, the lane's adjust and level registers and the
top's input register), and one cycle is kept in hand. With 8 cycles, an
ALIGN block stored soon after the flush waited for a later round, and the
blocks after it for the first drop. The
resync counter of ``LINK_ERRORS`` counts flushes, so the first alignment after
reset counts as one. Any register-port write of ``LINK_CONTROL`` writes
``LANE_COUNT`` and therefore starts a resync.

Pulls come one per transmit slot from the first round, so one stored block
(the ALIGN block) on the lane that receives last is enough to start. The
first pull can come in the start cycle itself, the cycle in which the
machine leaves ``WAIT_START``, before ``run`` is registered. A round that
falls in that cycle would otherwise close without a pull, and the ALIGN
block and every block after it would wait a slot longer, above the drop
threshold until the first drop. Blocks
from pulls made before a resync arrive outside ``RUN`` and are not written.
Blocks released before it are still sent, because the flush leaves the lanes'
transmit queues alone.

``aligned`` (``LINK_STATUS`` bit 4 and ``INTERLANE_ALIGN_DONE``) is set in
``RUN`` without a link error. ``LINK_STATUS`` bit 6 is set in every other
state.


Pulls and link error
--------------------

The registered ``tx_request`` of the used lanes are grouped into rounds
from the core reset on, through every resync. A round starts with a request
that follows a cycle without one, and the lanes that request in it are
collected until every used lane has joined. In ``RUN`` the top then pulls
every used lane once and closes the round. Outside ``RUN`` and its start cycle a full round
closes without a pull. The lanes' first requests after the reset fall in one
cycle, so the rounds start on a slot and a round never joins the late
requests of one slot with the early requests of the next, whenever ``RUN``
starts. Pulls are at least six cycles apart, and a full round waits if that
would be broken.

A round that a used lane has not joined by the third cycle after its start
is dropped, and in ``RUN`` it sets the link error. The error makes ``train_downstream`` send
``tx_pattern`` = 3 to every lane until ``CLEAR_ERROR`` or a nonzero write of
this repeater's ``TRAINING_PATTERN_SET``, and it is reported as
``LINK_STATUS_UPDATED`` in the DPCD field. The pulls stop while the error is
set, so no lane queues a block that would leave after the error is cleared.


Deskew buffers and release
--------------------------

In ``RUN`` the used lanes deliver each pulled block in the same cycle and
the buffers are empty. The blocks then pass from the input registers to the
output registers directly (``bypass``), which saves the write and the read
of the macros. Whenever a used lane lacks a block in that cycle or holds a
buffered entry, every arriving block is written instead and released as
below.

Each lane has a 64-entry buffer with its payload (block bits 131 to 4) in two
macros (``u_ram_loN`` for bits 67 to 4, ``u_ram_hiN`` for bits 131 to 68) and a
2-bit type per entry in flops. The type is taken from the input register. A
data header gives data, and a control header gives ALIGN by its whole
payload, FILL by its type byte and other control otherwise. The header is
rebuilt from the type on release.

The macro output always holds the head entry once it has been read, and
``loaded`` marks that state. An entry is read at the earliest one edge after
its write, so no read meets a write to the same entry. The release condition is
the AND of ``run`` and one registered ready flag per lane, which is ``loaded``
with lookahead or 1 for an unused lane. A release captures the macro output and
the rebuilt header into the output register, advances the read pointer and,
in the same cycle, presents the next address (a registered pointer plus one) to
the macro pins. The path from the ready flags to the macro pins is therefore an
AND, one gate per lane and a mux.

.. list-table::
   :header-rows: 1

   * - release
     - address at the macro pins
     - read enable
   * - yes
     - read pointer plus one
     - at least 2 entries written
   * - no
     - read pointer
     - head written but not yet loaded

The clock gates of the input register, the type flops and the output
register open on ``eb_valid``, on a write and on a release or bypass.


Alignment check
---------------

The released block types are registered with the output register. In the
cycle after a release, if some used lanes released an ALIGN block and others
did not, an alignment error is counted and a resync follows. The check sees
one block after the release, so one or two more releases can leave before the
resync stops them.


Adjustment decision
-------------------

``link_control`` decides in ``RUN`` when no command is outstanding, two pulls
have been made since the last one ended, every pulled block has reached the
deskew input registers, no ALIGN block is among the blocks there or in the
buffers, and no pull is made in the same cycle. It inserts when any used lane
raises ``eb_insert_request``. It drops when every used lane has raised
``eb_drop_request`` after the last pull and after one of the two pulls
before it. Within 16 pulls of an applied insert, the drop needs the
requests after each of the last three pulls.

An ALIGN block that reaches the read side before the named FILL block
cancels the command in every lane. The top sends the same command again in
the cycle in which that ALIGN block arrives at the deskew input register as
the only pulled block not yet released, naming FILL block 0 of the new
frame. No pull can come in that cycle, so the command reaches the lanes
before the block after the ALIGN block is read. An insert or drop therefore
waits for at most one FILL gap of 16 blocks, counted from the FILL block
before the decision, even when the frame ends first. The command is sent
unchanged rather than decided afresh because the readings of that one pull
can miss the need with the strobe gaps, and a new decision would then wait
for two more pulls. A drop that the lanes applied on the ALIGN block's pull,
to the FILL block just before it, shows on lane 0's counter in that cycle,
ends the command, and the next decision waits the usual two pulls.

The block of a pull made in cycle 0 counts as arrived in cycle 5, while it is
still in the input register, which is also the first cycle in which the top
sees the requests that follow the pull. A decision is therefore possible
between any two pulls, even six cycles apart. A decision that waited one more
cycle would meet the next pull there and lose the readings of the pull before
it.

The fill readings jitter by a cycle or two with the gaps in the receive and
transmit patterns, and with bunched gaps the drop requests of the lane that
receives last can alternate for tens of pulls while its fill rises through
the mark. Requiring them at three pulls in a row then delays the drop until
blocks wait more than the latency budget allows. Two readings of three
keep a drop off a single reading lifted by the gaps, which could leave the
lane that receives last without the block after the dropped FILL block, so
that the lanes split over it. An applied insert lifts every reading by a
block time, and in the following 16 pulls the gaps alone can give two
readings of three above the mark at a fill that drifts down. There the rule
stays at three in a row.

The command names FILL block ``seq``, which is the FILL count of the current
frame as the lanes' read side counts it plus the FILL blocks waiting in lane 0's
deskew buffer or input register. The frame count is kept from the released
blocks of lane 0.

.. list-table::
   :header-rows: 1

   * - event on lane 0
     - frame FILL count
     - outstanding command
   * - ALIGN released
     - set to 0
     - ended, unless sent again when it arrived
   * - FILL released
     - plus 1, unless it is an inserted copy
     - ended when it is FILL ``seq``, and an insert marks the next FILL as
       its copy
   * - ``eb_adjust_count`` changes while a drop is expected
     - plus 1, for the dropped FILL block
     - ended

A drop that is applied removes a FILL block that the top never sees, and only
the lane's counter shows it. The top watches lane 0's counter from the drop
command until two pulls after the command ends, so a change that arrives after
the next FILL release is still counted.


AUX parser
----------

The request bytes pass an input register, and the parser works from it.
``aux_in_ready`` falls in the cycle after the byte with ``aux_in_end`` is taken
and rises again in the cycle after the last answer byte is taken.

.. list-table::
   :header-rows: 1

   * - state
     - action
   * - ``RECEIVE``
     - bytes 0 to 3 give command, address and length, and later bytes are data
       bytes
   * - ``SETTLE``
     - the address compare and the data byte stage finish
   * - ``DECIDE``
     - the answer is chosen and the reply registers are loaded
   * - ``COMMIT``
     - write bytes are committed to ``repeater_regs`` for one cycle
   * - ``REPLY``
     - answer bytes are offered, one for each cycle with ``aux_out_ready``

A byte with ``aux_in_start`` starts a request, and a request of fewer than 4
bytes is passed. A byte with ``aux_in_end`` outside a request is answered as a
request of fewer than 4 bytes (``8'hFF``). Other bytes outside a request are
ignored. The 20-bit address is compared in two registered stages. The first
subtracts the field bases, which are themselves registered from ``REPEATER``,
and the second checks the ranges. Data bytes wait one stage for the compare
and are then staged by address into the writable bytes
(``TRAINING_PATTERN_SET`` and the four lane sets of this repeater,
``PHY_REPEATER_MODE``, and the downstream pattern and lane sets).

For a claimed request, ``AUX_DEFER`` takes precedence over a malformed request,
so a malformed request during defer gets ``8'h20``. A claimed write that is
acknowledged commits its staged bytes in ``COMMIT``, and the ACK is offered in
the next cycle, when the registers already hold them. A native write that
covers a downstream training address commits those bytes in the same cycle,
whether it is claimed or not. Counted from the cycle in which the last request
byte is taken, the written registers hold the new bytes from cycle 5, the first
answer byte is offered in cycle 5 and ``eq_presetN`` follows in cycle 6.


Register port
-------------

.. list-table::
   :header-rows: 1

   * - side
     - register
     - set
     - cleared
   * - ``reg_clk``
     - ``pending``
     - access taken (``reg_req`` while idle and not in the ``reg_ack`` cycle)
     - acknowledge seen
   * - ``reg_clk``
     - ``request``
     - ``pending`` and the synchronized acknowledge low
     - acknowledge seen
   * - ``core_clk``
     - ``acknowledge``
     - synchronized request high, access executed in the same cycle
     - synchronized request low

The access is taken on ``reg_clk`` together with its direction, word address and
write data, which stay in holding registers until the next access. The core
side samples them only while the synchronized request is high, by which time
they have been steady for at least one ``reg_clk`` cycle. ``repeater_regs``
decodes the held address into a registered one-hot select, and the access reads
and writes in the single cycle in which the acknowledge rises. The read data is
captured on ``core_clk`` and then into ``reg_rdata`` on ``reg_clk`` when the
acknowledge is seen. Neither read data register is reset. An access from an
idle port is acknowledged as the interface document, section "Register port",
gives, and later while the core is in reset or the previous acknowledge is
still high.

A new request is raised only after the acknowledge of the previous one has been
seen low, which also holds after a ``reg_clk`` reset. When an AUX write and a
register-port write reach the same byte in one cycle, both are applied in that
order, so the register-port value remains. Both writes act on
``TRAINING_PATTERN_SET``.


Resets
------

``core_rst_n`` passes a ``reset_sync`` that stretches the core reset to 64
cycles. The top's own logic uses it directly, and a register stage carries it to
each lane's ``rst_n`` one cycle later. The lane registers ``rst_n`` once more,
so the lanes leave reset two cycles after the top's logic. ``reg_rst_n`` passes its own
``reset_sync``. Each synchronized reset passes a ``sync_2ff`` into the other
domain. The core side executes no access while the ``reg_clk`` logic is in
reset, and the ``reg_clk`` side takes no acknowledge while the core is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - effect on the register port
   * - core reset
     - the acknowledge falls, and a request still high is executed once after
       the reset ends, on the reset registers
   * - ``reg_clk`` reset
     - the request falls and the port is idle when the reset ends, and an
       access that the core had already executed stays executed
