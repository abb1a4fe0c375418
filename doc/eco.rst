Late change: elastic buffer window
==================================

After the change each lane holds its fill in a window instead of at one mark.
A lane asks for an insert when its fill is below ``eb_low_mark`` and for a
drop when its fill is above ``eb_high_mark``, and asks for neither while the
fill lies inside the window. ``eb_adjust_count`` carries two 8-bit counts,
inserts in the low byte and drops in the high byte. Both marks already reach
the lane, and both counts leave on bits that the lane already drives.

The change is made in ``lane`` alone and applied to all four instances. The
lane's ports keep their names, widths, directions and timing, and the top
(``lttpr`` and every unit in it) is not changed. Inside the lane, 17 flops
of ``u_eb`` in three groups change their next-state function (see Changed
registers). No flop is added or removed.


Window
------

Both requests use the fill readings and the timing of the signed-off lane.
The fill is defined in the interface document, section "Rate adaptation".

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - request
     - fill compared
     - set when
   * - ``eb_insert_request``
     - fill in the read cycle, before the pointers move, less the blocks that
       the pull takes
     - fill < ``eb_low_mark`` and fill < ``eb_high_mark``
   * - ``eb_drop_request``
     - fill two cycles before the read cycle, less the blocks that the pull
       takes, and 0 if that is negative
     - fill > ``eb_high_mark``

Both bounds are strict, so a fill from ``eb_low_mark`` to ``eb_high_mark``
inclusive gives no request. The marks are 6 bits wide and are compared with
the 7-bit fill as unsigned numbers. With r as the cycle of ``eb_read`` at the
lane port, the read cycle is r + 1. The insert reading is taken in r + 1 and
the drop reading in r - 1, one cycle before the pull at the lane port. Both
comparisons are made in r + 2, and the requests change at the port in r + 3.
Both are held until the next pull and are cleared by a reset or a flush.

The top's use of the requests is not changed. It sees them five cycles after
its pull and inserts when any used lane asks for an insert, or drops when
every used lane has asked for a drop after the last pull and after one of
the two before it (after each of the three within 16 pulls of an insert).
An insert takes precedence when both hold. The command then names a FILL block
and is applied when that block reaches the read side at a later pull, as the
top-level document, section "Adjustment decision", describes.

The earlier reading for a drop is kept because it leaves the fill registers
as they are and makes the window with equal marks behave as the single mark
does. A wider window only moves the two thresholds further apart, by one
block time (7 cycles) for each step between the marks.

Mark settings
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``EB_MARKS``
     - requests
   * - LOW = HIGH
     - the same as the single mark at HIGH before the change, so the reset
       value (1, 1) keeps the signed-off behaviour
   * - LOW < HIGH
     - insert below LOW, drop above HIGH, neither in between
   * - LOW > HIGH
     - insert below HIGH, drop above HIGH, as with LOW = HIGH
   * - LOW = 0 or HIGH = 0
     - no insert, and a transmit reference that runs faster than the receive
       side empties the buffer of the lane that receives last, which sets
       ``eb_underflow`` and starts a resync

Normal operation needs both marks at 1 or more. The insert threshold is the
lower of the two marks, so HIGH is also the insert threshold when LOW is
above it. A window with LOW above HIGH would otherwise ask for an insert and
a drop at the same fill. Taking the lower mark keeps that case at the
signed-off single-mark behaviour, which is safe and can be checked against
the same expectations as LOW = HIGH. ``eb_low`` and the below-LOW bit of
``LANE_STATUSn`` still compare the stored blocks (``eb_level``) with LOW and
are not affected by HIGH.

Mark changes
~~~~~~~~~~~~

Both marks are fields of one register and pass the same registers into the
lane, so a comparison uses either both old or both new values. When
``EB_MARKS`` changes in cycle C of the core domain, every comparison made in
C + 2 or later uses the new marks, and every earlier one the old marks.

A command that is outstanding is applied as issued. A decision rests on the
readings of earlier pulls, and all of them can still have been compared with
the old marks. An insert is decided on new marks alone from the requests of
the first pull whose comparison is made in C + 2 or later, and a drop from
those of the third such pull.

Cycle C cannot be seen at the ports. The write is executed in the core domain
at least two ``reg_clk`` cycles before its ``reg_ack``, so every comparison
made after ``reg_ack`` uses the new marks. A test at the ports takes the marks
to be in force from ``reg_ack`` and allows commands decided earlier to be
applied up to the FILL block that they name.


Adjustment counts
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``eb_adjust_count``
     - count
     - incremented by
   * - [7:0]
     - inserts
     - a pull that applies a matched insert (returns the FILL block and
       leaves it at the head)
   * - [15:8]
     - drops
     - a pull that applies a matched drop (returns the block after the FILL
       block and advances by two)

Each count wraps from 255 to 0, and the insert count never carries into the
drop count. A pull applies at most one adjustment, so at most one count
changes per pull. The count changes at the end of the read cycle and is at
the port in r + 2. Requests, commands, and commands that are cancelled or
replaced are not counted. A late block that meets an insert in the read
cycle counts as an applied insert.

Both counts are 0 after a reset and are cleared by a flush, in the cycle in
which the lane applies it. A flush takes precedence over an adjustment in the
same cycle. The top does not produce that case, because its last pull before
a flush has its read cycle at least one cycle before the lane applies the
flush. Every resync flushes the used lanes, so their counts start from 0 in
``RUN``. Unused lanes are not flushed and keep their counts.

The clear is needed for the top's comparison of the used lanes. That
comparison subtracts the count at the start of ``RUN`` in 16 bits. If the
lanes' insert counts differed at that point, a common insert can wrap the
count of one lane and not of another, and the subtraction then borrows from
the drop byte on that lane only. For example, lane 0 inserts 255 times as the
only used lane, and ``LANE_COUNT`` 4 then brings in lane 1 at 0. After one
common insert lane 0 shows 0x0000 - 0x00FF = 0xFF01 and lane 1 shows 0x0001,
and without the clear the top would resync with an alignment error although
both lanes applied the same insert.


Reading in the top
------------------

``link_control`` compares whole 16-bit words and tests them for a change. It
does not look at the fields. Because the used lanes start every ``RUN`` from 0
and move in lockstep, equal words mean equal insert and drop counts modulo
256. At most one adjustment is outstanding and the comparison is made two
pulls after every command ends, so a difference between lanes is seen long
before it could reach 256.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - unchanged top logic
   * - insert applied on every used lane
     - Bits 7 to 0 rise by one on each lane. Lane 0's word changes, so
       ``adjust_applied`` pulses, and it is ignored because ``drop_listen``
       is 0 for an insert. ``adjust_made`` is equal on all used lanes.
   * - drop applied on every used lane
     - Bits 15 to 8 rise by one. ``adjust_applied`` pulses while
       ``drop_listen`` is set, so ``drop_applied`` adds the dropped FILL
       block to the frame count and ends the command.
   * - insert count wraps on every used lane
     - The word goes from 0xNNFF to 0xNN00 instead of carrying. It is still
       a change, and all used lanes show the same word.
   * - drop count wraps on every used lane
     - The word goes from 0xFFNN to 0x00NN. ``adjust_applied`` still pulses,
       and a drop expected at that time is counted.
   * - one lane cancels a drop that the others apply
     - The drop counts differ by one. Two pulls after the command ends
       ``adjust_split`` starts a resync and counts an alignment error, as the
       interface document, section "Link state", requires.
   * - one lane cancels an insert that the others apply (FILL numbers one
       apart after a bit error)
     - The insert counts differ, with the same outcome.
   * - flush
     - The used lanes clear their counts two cycles after ``FLUSH``, and the
       cleared words reach ``link_control`` four cycles after it.
       ``adjust_applied`` may then pulse once, which has no effect because the
       flush has cleared ``drop_listen``. ``adjust_base`` is taken until the
       cycle before ``RUN``, at least five cycles later, so it is 0 on every
       used lane.
   * - ``LANE_COUNT`` adds lanes
     - The write starts a resync, and its flush reaches the new set of used
       lanes before ``RUN``, so they also start from 0.

The top's logic therefore does what the interface states, with two changes
of meaning. ``adjust_base`` of a used lane always holds 0 in ``RUN``, so
``adjust_made`` equals the lane's word, and the comparison now tells an
insert from a drop. Software sees the new layout through the
status input register and ``LANE_ADJUSTn``, which pass the word unchanged.


Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - address
     - register
     - access
     - fields (reset value)
   * - 0x000C
     - EB_MARKS
     - RW
     - [5:0] HIGH (1), the drop threshold, [13:8] LOW (1), the insert
       threshold and the limit of the below-LOW status bit
   * - 0x0040 + 4 x *n*
     - LANE_ADJUSTn
     - RO
     - [7:0] FILL blocks inserted and [15:8] FILL blocks dropped on lane *n*
       since its last flush, each wrapping (0)

A resync flushes the used lanes once every used lane holds lock, and the
flush clears their ``LANE_ADJUSTn``. The adjustments counted since the last
read before the flush are lost. The resync count of ``LINK_ERRORS`` rises
with the flush, three cycles before ``LANE_ADJUSTn`` reads the cleared count.
An unused lane keeps the count of the last period in which it was used.
When a ``LANE_COUNT`` write leaves a lane unused, an adjustment applied at one
of its last pulls before the flush is counted although it never shows in the
lane's transmitted stream. The kept count can then be one higher than the
adjustments seen on that lane's transmit side.

Software that keeps running totals reads ``LINK_ERRORS``, then
``LANE_ADJUSTn``, then ``LINK_ERRORS`` again, and repeats the three reads
when the resync count has changed between the first and the third. Register
accesses are carried out at least several ``reg_clk`` cycles apart, far more
than the three cycles between the two updates of a flush, so a
``LANE_ADJUSTn`` read that follows a new resync count never shows a count
from before that flush. Each field must be read at least once every 255
adjustments. At the full offset of 0.6%, one adjustment comes about every
1.1 us (every 167 blocks of 6.6 ns), so the reads must be at most about
280 us apart. The resync count saturates at 0xFFFF and shows no further
flush.


Interface and lane description
------------------------------

The lane partition port table of the interface document reads as follows
after the change. Rows not shown are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - use
   * - ``eb_insert_request``, ``eb_drop_request``
     - out
     - the lane's fill is below ``eb_low_mark`` and ``eb_high_mark``, or its
       fill in the cycle before the pull was above ``eb_high_mark``
   * - ``eb_high_mark`` [5:0], ``eb_low_mark`` [5:0]
     - in
     - upper and lower bound of the fill window
   * - ``eb_adjust_count`` [15:0]
     - out
     - FILL blocks inserted [7:0] and dropped [15:8], each wrapping, cleared
       by a flush

The text of the interface and lane documents changes in these places. Text
outside them is unchanged, including the ``eb_low`` timing and the margin
reasoning of the lane document, section "Fill and requests".

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - section
     - text after the change
   * - Interface, Rate adaptation (from the last sentence of the second
       paragraph to the end of the section, before "Latency and throughput")
     - The core holds the fill of the lane that receives last between
       ``EB_MARKS.LOW`` and ``EB_MARKS.HIGH`` by inserting and dropping FILL
       blocks.

       * When any used lane's fill is below LOW and below HIGH, the core
         inserts a FILL block.
       * When every used lane's fill, taken in the cycle before the pull
         reaches the lane, is above HIGH at the last pull and at one of the
         two pulls before it, the core drops one. Within 16 pulls of an
         insert it needs all three pulls.

       A drop takes two blocks from each lane in one pull. The earlier
       reading and the repeated readings keep a fill that only the gaps in
       the receive and transmit patterns lift above HIGH from causing a
       drop that would leave a buffer empty at the next pull.

       Each adjustment applies to the next FILL block that the core can
       still reach on every used lane, and one adjustment is outstanding at
       a time. ``eb_low`` of a lane is high while that lane's stored block
       count is below LOW. It has no other effect. With both marks at 1 or
       more, a block waits from about L - 1/2 to about HIGH + 1/2 block
       times from its last receive word to its read, where L is the lower
       of the two marks. With LOW or HIGH at 0 the core never inserts.
   * - Interface, Latency and throughput (second sentence)
     - From the cycle in which the last word of a block is received on the
       used lane that receives it last, to the cycle in which the first word
       that holds a bit of that block is taken on any used transmit lane, at
       most 28 cycles pass with ``EB_MARKS.HIGH`` at 1 and LOW at 1 or more.
   * - Interface, Register port (rows EB_MARKS and LANE_ADJUSTn, and two
       paragraphs added after the table)
     - the rows and the two paragraphs of section Registers above
   * - Interface, Pull and read (last sentence of the first paragraph)
     - After a pull the lane sets ``eb_insert_request`` when its fill is
       below ``eb_low_mark`` and below ``eb_high_mark``, and
       ``eb_drop_request`` when its fill in the cycle before the pull was
       above ``eb_high_mark``, and holds both until the next pull.
   * - Interface, Adjustment commands (first sentence of the flush paragraph)
     - A flush empties the buffer, cancels a pending command, clears
       ``eb_overflow``, ``eb_underflow`` and ``eb_adjust_count``, and closes
       the buffer to writes until the next received ALIGN block, which is
       the first block written after it.
   * - Lane, Adjustments (last sentence)
     - ``eb_adjust_count`` counts applied inserts in bits 7 to 0 and applied
       drops in bits 15 to 8. Each count wraps, and a flush clears both.
   * - Lane, Fill and requests (second and third sentences)
     - For ``eb_insert_request`` it is taken in the read cycle, before the
       pointers move, and compared with ``eb_low_mark`` and
       ``eb_high_mark``. For ``eb_drop_request`` it is taken two cycles
       before the read cycle and compared with ``eb_high_mark``. Both
       comparisons are registered one cycle later and held until the next
       pull.
   * - Lane, Fill and requests (first sentence of the second paragraph)
     - With both marks at 1, measured from the last receive word of the
       pulled block to its pull, the lane asks for an insert below about 4.5
       cycles and for a drop above about 13.5 cycles. Each step of a mark
       moves its threshold by about one block time.


Changed registers
-----------------

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - register in ``u_eb``
     - next state before
     - next state after
   * - ``adjust_count[7:0]``
     - 0 on reset, plus 1 with the 16-bit count on any applied adjustment
     - 0 on reset or flush, plus 1 on an applied insert (advance 0)
   * - ``adjust_count[15:8]``
     - upper half of the same 16-bit count
     - 0 on reset or flush, plus 1 on an applied drop (advance 2), with its
       own carry chain from bit 8
   * - ``insert_request``
     - at a returned pull, fill < ``high_mark``
     - at a returned pull, fill < ``low_mark`` and fill < ``high_mark``
       (reset and flush clear it as before)

The insert and drop enables are the existing apply term split by the pull's
advance, and the flush clear is the term that already clears
``eb_overflow`` and ``eb_underflow``. ``elastic_buffer`` gains a
``low_mark`` input, which the lane drives from its existing ``eb_low_mark``
input register, so that register gets a second load. The insert comparison
keeps the existing compare with ``high_mark`` and adds one with
``low_mark``. ``drop_request``, the fill registers, the mark registers and
``lane_status`` keep their next-state functions.


Models
------

The Python reference model gains the window rule (``lane_requests``), which
gives a lane's insert and drop requests from its fill and the two marks.
``model/make_cases.py`` writes from it the window rule table
``tests/cases/window_rule.hex``. For 16 pairs of LOW and HIGH (equal marks, a
window, LOW above HIGH, either mark at 0, and the ends of the range) the table
gives the fills from 0 to 63 that ask for an insert and for a drop. The
register script still holds ``EB_MARKS`` as a plain read-write register (reset
0x0101, writable bits 0x3F3F) and checks only the reset value 0 of
``LANE_ADJUSTn``, which depends on traffic.

The Murphi block model gains a ``low`` mark, chosen with ``high`` in the
start state (all four pairs of 1 and 2), and sets ``insert_request`` when the
level is below both. Its per-command comparison of the adjustment outcome
already stands for equal split counts that a flush clears. ``make eco-model``
runs the patched model and the two block findings of the protocol models
document on two threads. The figures below are from one such run.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - block model, window
     - 637,050
     - 5,311,350
     - 68 s
     - no error
   * - F4, ``ADJUST_OUTCOME_CHECK`` false
     - 48,627
     - 471,092
     - 2 s
     - reproduced
   * - F5, ``ALIGN_WAIT_LIMIT`` false
     - 17,342
     - 104,917
     - 1 s
     - reproduced

The model leaves out marks of 0 and above 2, mark changes while the link
runs, the separate 8-bit counts and their wrap, and the earlier drop
reading, since it compares the level after the pull for both requests. It
also leaves out what the frozen block model leaves out.


Testbench
---------

The change is checked by the top-level testbench on the patched copy, whose
run list is given in the verification document, section "ECO bench". In every
run that reads ``LANE_ADJUSTn`` the bench compares bits 7 to 0 with the
inserts and bits 15 to 8 with the drops that it counted on the lane, each
modulo 256, and bits 31 to 16 must read 0. The run ``window``
(``+test=window``) checks the window itself on four lanes, in the steps below.

Every adjustment on lane 0 is judged by the latencies of the blocks that left
just before it (the last 6 blocks, or 16 while FILL blocks are 15 apart). An
insert needs one of them at or below the insert threshold and a drop one at
or above the drop threshold. Both thresholds are the ones measured with marks
1 and 1, moved by 7 cycles for each step of the lower mark (insert) or of HIGH
(drop), with 4 cycles of margin. Judging starts 200 cycles after each
``EB_MARKS`` write. A mean latency is taken over the second half of a step and
must lie within 3.5 cycles of the mean with marks 1 and 1 plus 7 cycles for
each mark step.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - checked
   * - start
     - the bench's window rule against the model's window rule table, for
       all 16 mark pairs and fills 0 to 63
   * - marks 1 and 1, transmit reference at 34, then 32 words in 35 cycles
     - at least 5 inserts and 5 drops on lane 0, and the latencies at which
       they come 4 to 12 cycles apart. These latencies and the mean
       latencies are the reference for the later steps.
   * - LOW 2 and HIGH 6, transmit faster, slower, then faster
     - the fill rising through LOW to HIGH and back, with mean latencies of
       +7 and +35 cycles, at least 3 drops and 3 inserts, the below-LOW bit
       clear at HIGH, and both fields of ``LANE_ADJUSTn``
   * - marks 6 and 6, then LOW 9 and HIGH 6, transmit faster and slower
     - mean latency +35 cycles both ways, so LOW above HIGH inserts at HIGH.
       The below-LOW bit of ``LANE_STATUSn`` is set for a lane storing 3 or
       more blocks fewer than LOW and clear for one storing more than LOW.
       No resync and no alignment error.
   * - LOW 0 and HIGH 6, then LOW 5 and HIGH 0, transmit reference at 35
       words in 35 cycles
     - A resync within 8,000 cycles. The insert field of ``LANE_ADJUST0``
       must not change in any read made before the resync count rises,
       because the flush then clears it. Each read lies between two reads of
       ``LINK_ERRORS``, as in section Registers. The below-LOW bit reads
       clear with LOW at 0.
   * - seven rounds of marks 40 and 40, then 1 and 1, in one ``RUN``
     - more than 256 inserts and 256 drops, both fields checked after the
       fourth round (past 128) and at the end, no resync and no alignment
       error
   * - FILL blocks 15 apart, LOW 1 and HIGH 6 written while an insert is
       outstanding, then while a drop is, 8 trials each
     - The writes are placed 8 cycles apart after a FILL block leaves, so
       they fall in every phase of the 7-cycle pull period. At least 2
       trials of each kind must land while the command is outstanding, no
       adjustment may come more than 200 cycles after ``reg_ack``, and the
       counts and the link state are checked as above.
   * - transmit reference at 32 words in 35 cycles, ``RESYNC`` written 7
       times with drops due, 13 cycles apart within a transmit slot
     - the used lanes' counts starting from 0 after each flush, one or two
       resyncs per write, no alignment error, and the lanes compared block
       by block throughout
   * - ``LANE_COUNT`` 1, then 4, each written with the fill one block inside
       the window
     - Lanes 1 to 3 keep their nonzero counts while lane 0 inserts alone and
       counts its inserts. After ``LANE_COUNT`` 4 all lanes start from 0 and
       insert together with no alignment error.
   * - end
     - ``LINK_STATUS`` 0x1F

The ``LANE_COUNT`` writes are placed inside the window because a lane that a
write leaves unused can count an adjustment that its transmit side never
shows (section Registers). The ``RESYNC`` step can meet a fault of the
unchanged top, which the verification document lists under "Not covered".

The thresholds are measured with marks 1 and 1, not predicted, so the run
checks how the marks move them and not the reading cycles of section Window.
It does not check each request in the cycles around a mark change, or a
resync requested while a used lane is out of lock. A lane that cancels a drop
which the others apply is the case of bench run ``fillerror``.
