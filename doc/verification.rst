Verification
============

The top-level testbench ``lttpr_tb`` drives ``lttpr`` only through its ports
and checks it against the Interface document. It was written from that
document, not from the RTL. A reference model in Python gives the bench its
expected data: the scrambler, the block coding, the receive stream of an
upstream transmitter, the AUX answers and the register map. The bench runs
under Verilator and prints ``BENCH PASS`` as its last line when a run finds no
error.


Testbench
---------

The bench is made of three files.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``tb/lttpr_tb_pkg.sv``
     - scrambler, tagged payloads and block kinds, shared by the other two
   * - ``tb/tx_monitor.sv``
     - one transmit PHY: frames, descrambles and classifies the blocks it takes
   * - ``tb/lttpr_tb.sv``
     - clocks and resets, receive sources, transmit reference, the checks,
       the register and AUX drivers and the runs

Receive stream
~~~~~~~~~~~~~~

A stream plan gives every stream position a block kind, common to all lanes:
an ALIGN block at every multiple of the frame length, a FILL block once a
given number of other blocks have passed since the last one, control blocks
of other types at regular positions, and data blocks elsewhere. A FILL block
whose scrambled type byte would read as ALIGN or TPS2 on some lane is put off
by one position, and a control block takes another type. The plan fails the
run if a FILL block put off breaks the rule of one FILL block in every 16. Each lane scrambles the plan's blocks with
its own LFSR and serializes them into 20-bit words after a number of noise
bits, which sets the block boundary and the lane's skew.

A drawn plan takes the length of each frame anew, from 40 to 59 blocks. With
no list of gaps it also draws each FILL gap from 0 to 15 blocks, half of them
15. Its draws come from a generator of its own, so the stream depends on the
seed alone and not on when the sources reach it.

Every data and control block carries its lane, its stream position and a hash
of both in its payload, so the monitor can tell which received block left.

The valid and ready patterns hold a long-run rate (33 words in 35 cycles
unless stated) and place every gap at random within the bound of the Interface
document, so over any interval the count of words stays within 2 of the rate
times the interval's length. The generator keeps the running difference
between two walls 2 words apart and reaches both of them every few hundred
cycles. A rate offset is a rate of its own, for example 331 words in 350
cycles for 0.3% more. A pattern can also be held at either wall, so its
words come as early or as late as the bound allows, and a steered run moves
chosen receive lanes to the other wall from 2 blocks after each ALIGN block up
to FILL block 1 of that frame. The four ``tx_readyN`` are one reference pattern delayed
by 0 to 3 cycles per lane, so their counts of ready cycles never differ by more
than 3.

A transmit stall takes a given number of words from a lane, starting after the
word that holds the first bit of a block. Stalls take multiples of 33 words
(five blocks), so a stalled lane's block boundaries return to their place
among the others and the link can recover within the interface. A stall of
every lane starts at the same transmit slot on each lane, found from the
monitors' block counts, so that no round is split across the stall.

The transmit reference can also be held within 1 word of its rate. A lane
can then take one word more than the reference, or one word less, and still
keep its own bound, while the counts of any two lanes differ by at most 3.
This spreads the lanes' block boundaries as far as the interface allows,
which pure delays of 0 to 3 cycles do not.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - check
     - rule
   * - transmit words
     - A word is taken in each cycle with ``tx_readyN`` high. The first nonzero
       word after a core reset starts a block and blocks follow every 132
       bits. Each block must have a valid header, descramble with the lane's
       own LFSR (loaded from its seed at every ALIGN block, still for ALIGN,
       TPS1 and TPS2) into ALIGN, FILL, TPS1, TPS2 or a block of this lane
       from the plan. Before the first ALIGN block the LFSR state is taken
       from the first FILL block. ``tx_dataN`` must not change after a cycle
       with ``tx_readyN`` low.
   * - order per lane
     - The data and control blocks leaving a used lane are those received, in
       order. A jump forward is accepted only where the run expects a resync,
       and only to the block after an ALIGN block. An ALIGN block carries no
       position, so one that leaves where an ALIGN block is due is named by the
       block after it. Where a run knows the ALIGN block at which a resync must
       resume, any other ALIGN block is an error, and so is a block of a later
       frame leaving before the resync. Between two blocks the
       number of FILL blocks may differ from the received stream only where
       the received stream has FILL blocks, and by at most one copy each.
       Unused lanes send only FILL blocks.
   * - lane to lane
     - The blocks at the same transmit position on all used lanes have the same
       kind and, for data and control blocks, the same stream position. Where
       a run stalls one ``tx_readyN`` on purpose or writes ``LINK_CONTROL``,
       the comparison restarts at the first ALIGN block that starts after
       that point, together with the other lanes' copies of the same slot.
   * - latency
     - Every data and control block that leaves aligned is measured as defined
       below and must not exceed 28 cycles while ``EB_MARKS.HIGH`` is 1 and
       the fill is at HIGH. After a change of the marks or a link error, the
       runs resume the check once the blocks stored meanwhile have left.
       A block must not leave before every used lane has received it.
   * - adjustments
     - FILL blocks inserted and dropped, counted from the transmit side, equal
       the change of ``LANE_ADJUSTn`` on every used lane, and unused lanes do
       not count. The register counts an adjustment when it is applied and the
       bench when the next block leaves, up to about 30 cycles later, so each
       read is bracketed by the bench's counts from before the request and from
       50 cycles after the acknowledge. Runs that compare these counts use a
       stream without consecutive FILL blocks, because an insert and a drop
       within one run of FILL blocks cancel where the bench can see them.
   * - AUX
     - Every request gets one answer, equal to the model's. ``aux_out_start``
       marks the first byte, a held byte does not change until it is taken,
       and ``aux_in_ready`` stays low from the last request byte until the
       answer has been sent. ``aux_out_ready`` is random.
   * - register port
     - ``reg_ack`` comes only for a request and lasts one cycle, and
       ``reg_rdata`` holds between acknowledges.
   * - core reset
     - From 10 cycles after ``core_rst_n`` falls until 60 cycles after it
       rises, every ``tx_dataN`` is zero and ``aux_in_ready`` and
       ``aux_out_valid`` are low. ``aux_in_ready`` rises 60 to 72 cycles after
       ``core_rst_n``.

Reference model
~~~~~~~~~~~~~~~

``model/lttpr_model.py`` holds the model and ``model/make_cases.py`` writes the
data files in ``tests/cases/``, each marked as generated by it. After a change
of the model they are written again with ``python3 model/make_cases.py``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - use
   * - ``stream_params.hex``, ``stream_words.hex``
     - two stream plans with their seeds and bit offsets, and 10,000 receive
       words from them. At the start of every run the bench builds the same
       words with its own plan, scrambler and serializer and compares them.
   * - ``regs_script.hex``
     - register accesses and expected read data: reset values, unmapped
       addresses, the writable bits of every register, reads while every
       writable bit holds a one, writes that must change nothing, and address
       bits 1 to 0
   * - ``aux_script.hex``
     - AUX requests with the expected answers, register accesses, equalizer
       presets and transmitted patterns, in order; the model computes each
       answer from the state left by the steps before it


Runs
----

Each run is one plusargs entry. All runs use a 0.941 ns ``core_clk`` (taken
from ``+period_ns``), a 10 ns ``reg_clk``, both resets low for the first 40 ns
and a receive rate of 33 words in 35 cycles unless stated.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - checks
     - design review rows
   * - ``workload``
     - Four lanes, receive skew up to 80 cycles, frames of 256 blocks. The
       transmit reference runs 0.3% faster, then 0.3% slower. Every block is
       checked, ``LANE_ADJUSTn`` against the inserts and drops seen, no
       alignment error. Prints both figures.
     - DR1, DR2, DR5, DR12
   * - ``lock``
     - From the start every eighth header is invalid for 400 blocks, and no
       lane may gain lock on seven valid headers. Then one to three header
       errors in one window and four spread over 36 blocks keep lock on every
       lane and are counted per lane. Then lanes 2, 1, 3 and 0 in turn lose
       lock for 20 blocks while the others run: lock bit, resync count,
       header error counts, a new ALIGN block on every lane, and afterwards
       every block aligned and within 28 cycles. A pause of lane 0 alone runs
       its buffer empty, and a pause of every receive lane empties every
       buffer. Both keep lock and resync with no alignment error.
     - DR13
   * - ``adjust``
     - Frames of 256 blocks. The transmit reference is held within 1 word of
       its rate, and lane 2 takes its words 3 cycles ahead of the others.
       The transmit reference first runs 1.5% faster for 700 blocks. This is
       beyond the bound of the Interface document, but it asks for an insert
       every 66 blocks, which no offset within the bound does. Then lane 2
       takes one word more and the others one word less, and the transmit
       reference runs 0.6% faster than the receive lanes (the bound) and
       0.56% faster, then 0.6% and 0.56% slower, for 1,200 blocks each.
       Every faster offset must give at least four inserts and every slower
       one four drops, more than of the other kind, each counted in
       ``LANE_ADJUSTn``. ``EB_MARKS.HIGH`` at 6 adds at least four block
       times to the shortest latency, ``LANE_STATUSn`` shows 5 to 8 stored
       blocks and the below-LOW bit for LOW 9 and 0. Back at 1 the latency
       returns.
     - DR1, DR2
   * - ``skew``
     - Lane 1 receives 16 blocks after lane 0, lane 3 hunts over 110 bits,
       frames of 256 blocks with FILL blocks alone and in pairs. Then the
       transmit reference runs 1% fast, and then the receive lanes run at 16
       words in 17 cycles while the transmit reference runs 1% slower than
       that. Every transmit word and every block's latency is checked, with
       no lost block and no alignment error.
     - DR1, DR14
   * - ``lanes``
     - ``LANE_COUNT`` 1 with lanes 2 and 3 idle and lane 1 receiving, then 2,
       3 and 0 (four lanes) after lanes 2 and 3 join. Lock bits of unused
       lanes, FILL on unused lanes, ``LANE_ADJUSTn`` of unused lanes, and
       ``LANE_COUNT`` read back.
     - DR7
   * - ``txready``
     - ``tx_ready`` phases of 0 to 3 cycles with no link error, with the
       reference held within 1 word of its rate. Then lane 0 takes one word
       more and lane 3 one word less, which spreads the lanes as far as the
       interface allows, and still no link error. A stall of 33 words on
       lane 2 sets the link error: ``LINK_STATUS``, the DPCD status
       bytes, FILL blocks on every lane for 500 cycles. ``CLEAR_ERROR``
       recovers. A second stall (66 words on lane 0) is cleared by a nonzero
       TRAINING_PATTERN_SET_PHY_REPEATER and the write of 0 resyncs. Lane 2
       receives about 14 blocks ahead of the others, so a stall of 363 words
       on every lane overflows its buffer alone, and the link resyncs with no
       link error and no alignment error. After each recovery the latency
       check waits until the lane that receives last holds at most 3 blocks,
       because the blocks stored during the stall leave only as FILL blocks
       are dropped. Last, after a core reset with every rate at 16 words in
       17 cycles and lanes 0, 1 and 3 taking the reference 3 cycles after
       lane 2, lane 2 takes every ready cycle that the interface allows and
       the others only those it forces, so lane 2 leads by up to 3 words.
       Every transmitted slot of the used lanes must hold the same block for
       400 blocks, with ``LINK_STATUS`` at 0x1F and no resync or alignment
       error counted.
     - DR3, DR45
   * - ``aux``
     - Lane 3 takes transmit words 3 cycles ahead of lane 0. The model's AUX
       script: no index, this repeater's field and the common field at
       indexes 1, 2, 3 and 8, a second repeater's field,
       reads past the field, DEFER, malformed requests, short, I2C-over-AUX
       and other native requests, downstream training writes acting on
       ``eq_presetN`` and on TPS1, TPS2 and FILL transmission, every index
       from 1 to 8 with and without the common field, and the upstream status
       bytes at four and two lanes.
     - DR6
   * - ``regs``
     - The model's register script with no traffic. Then an AUX write and a
       register-port write to one DPCD byte, the AUX byte landing 8 to 72
       cycles after ``reg_req``, for PHY_REPEATER_MODE, TRAINING_LANE2_SET
       and DS_LANE_SET: the byte holds one of the two values, the port's
       value when the port write lands last, and the AUX value when the AUX
       write ends more than a cycle after ``reg_ack``. Then seeds written
       while the link runs, followed by both the receive and the transmit side
       from the next ALIGN block.
     - DR6
   * - ``resets``
     - Register reset alone in mid-traffic right after a RESYNC write: the
       data path runs on, no access repeats, a read in the first cycle after
       it. The RESYNC write counts one resync, or two when the lanes opened on
       ALIGN blocks of different frames and the resync started again. A write
       cut by a register reset. Core reset during an AUX request after an odd
       number of accesses, with a write issued during the reset and an AUX
       request in the first cycle after it, and ``eq_presetN`` and
       DS_LANE_SET back at zero after it. Core reset after an even number of
       accesses with a read in the first cycle after it. Core resets of
       100 ns placed 2 to 35 ns before the expected ``reg_ack`` of a read and
       of a write, and resets of 3 to 6 ns. A write to 0x0100 cut by a
       register reset 10 to 60 ns after ``reg_req`` rises, after a read of
       ``ID``: ``reg_rdata`` is compared in every ``reg_clk`` cycle without
       ``reg_ack``, in reset too, and the byte must hold the old or the
       new value, also when ``reg_wdata`` changes as the reset falls and
       when the reset falls with ``reg_req`` or 2.5 ns after it, where the
       write must not be taken. From the fourth ``core_clk`` edge of a core
       reset every ``eq_presetN`` must be 0. Then four groups from a core reset, with
       lane 0 or lane 3 ahead of the others by 3 and by 1 words through a
       ready pattern kept within the interface's bounds, each with a first
       alignment and RESYNC writes at random moments at least 600 cycles
       apart: the link error must never be set, and the link must be back
       within 6,000 cycles.
     - DR4, DR16, DR34, DR46
   * - ``fillerror``
     - In three frames one bit of the type byte of the last FILL block is
       flipped on lane 2 while the transmit reference runs 9% slow, so FILL
       blocks are dropped. Where the other lanes drop that FILL block, the
       core must count an alignment error in ``LINK_ERRORS`` and resync, and
       every used lane must resume at the ALIGN block of the next frame. The
       misalignment shows only once the flipped frame's ALIGN block has been
       received, and a lane that opened on it alone starts the resync again
       within 20 blocks, so no other ALIGN block is allowed. Where the lanes
       stay aligned, no lane may leave the stream. At least one frame must
       provoke the resync.
     - DR15
   * - ``offset``
     - Four lanes without skew, frames of 40 to 250 blocks and FILL blocks
       at random gaps of 0 to 14 blocks. Every strobe has its gaps bunched
       as far as the bound of 2 words allows, in long runs of words with the
       gaps close together, and the four ``tx_readyN`` are in step. The
       receive lanes run 0.295% above 16 words in 17 cycles and the transmit
       reference 0.295% below for 10,000 blocks, so FILL blocks are dropped,
       and then the other way round for 4,000 blocks. Nine and then three
       RESYNC writes fall at random moments at least 600 cycles apart, each
       once the link is back. The latency of every block is checked from the
       first block after each alignment, through the resyncs as well. Each
       part must give at least four adjustments of its own kind, more than
       of the other, with no alignment error.
     - DR5, DR45

For a core reset near an acknowledge the bench accepts, from a read, the data
written before the reset with an acknowledge before ``core_rst_n`` rises, or
the reset value with an acknowledge after it. From a write it accepts the
reset value when the write was acknowledged before ``core_rst_n`` rose, and
the written value when it was acknowledged after. For resets of a few ns either
pair is accepted. In every case exactly one acknowledge must come and the next
read of ``ID`` must be correct.


Figures
-------

The ``workload`` run prints two figures.

The latency of a block is the number of cycles from the cycle in which its
last word is received on the used lane that receives it last, to the cycle in
which the first word that holds a bit of it is taken (``tx_readyN`` high) on
any used transmit lane. ``FIGURE latency_cycles N`` is the largest latency
over all checked blocks of the run, with ``EB_MARKS.HIGH`` at 1, its reset
value.

``FIGURE cycles_per_block X`` is the number of cycles from the last received
word of the first block of the measurement window to that of its last block,
divided by the number of blocks between them, printed with two decimals. It
is printed only if every block of the window left the core (FILL blocks may be
inserted or dropped). Otherwise the run ends with ``BENCH FAIL``.

The specification's limits are 7 cycles per block and 28 cycles of latency.
The sign-off configuration holds the figures to them, and the bench also
fails any block over 28 cycles.


Running
-------

From the project root, with the RTL files in the order of ``designs/lttpr.json``
and a behavioural model of the kit's clock-gate cell ``ICGx1_ASAP7_75t_L``
(the sign-off tool brings its own):

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module lttpr_tb \
     <rtl files> models/fakeregfile_64x64.v <clock-gate model> \
     tb/lttpr_tb_pkg.sv tb/tx_monitor.sv tb/lttpr_tb.sv --Mdir build/bench
   build/bench/Vlttpr_tb +test=workload +period_ns=0.941

The runs are ``+test=`` ``workload``, ``offset``, ``lock``, ``adjust``,
``skew``, ``lanes``, ``txready``, ``aux``, ``regs``, ``resets``, ``resets
+seed=5`` and ``fillerror``. Sign-off takes at most twelve runs, so
``workload +seed=2`` (other gap phases, bit offsets and noise) is run by hand.
``+trace=N`` lists every
transmitted block up to cycle N. Each run stops with ``BENCH FAIL`` at its
watchdog.

The runs ``sparse_slow``, ``sparse_fast`` and ``settle`` are kept out of the
sign-off list. Each uses frames of 40 to 59 blocks with 15 other blocks
between two FILL blocks, and every strobe has its gaps bunched as in
``offset``, each receive lane at a phase of its own. ``sparse_slow`` receives
0.59% slower than it transmits, with lane 1 receiving 1,713 bits after lane
0, and fails when a buffer runs empty and the link resyncs. ``sparse_fast``
receives 0.59% faster, with ``tx_readyN`` 3, 0, 2 and 3 cycles late, and
``settle`` repeats core resets and ``RESYNC`` writes with the lanes in step,
so the last ALIGN block lands at every phase of the transmit request rounds.
Both fail on a block over 28 cycles.

The runs ``frames_slow``, ``drop_runup`` and ``drop_runup_single`` are kept
out of it as well. ``frames_slow`` receives on four lanes 0.59% slower than it transmits, with
lane 1 receiving 1,713 bits after lane 0, the other lanes in between and the
four ``tx_readyN`` in step. Its plan is drawn, with a FILL block as the 16th
block after the one before. Lane 1 is steered, held early outside the window
and late in it, so an insert that an ALIGN block cancels falls due while lane 1
receives as late as it may. The run checks every block as above and also
fails on a resync, on a ran-empty or overflow flag in ``LANE_STATUSn`` and on
fewer than four inserts.

``drop_runup`` receives on four lanes 0.59% faster than it transmits, the
lanes up to 49 bits apart, with ``tx_readyN`` 3, 0, 2 and 3 cycles late. Its
plan is drawn with FILL gaps of 0 to 15 blocks. Every receive lane is steered,
held late outside the window and early in it, so the blocks that wait for a drop arrive
as early as the interface allows. ``drop_runup_single`` is the same run with
``LANE_COUNT`` 1. Both check the latency of every block, no resync, no
ran-empty or overflow flag and at least four drops. The two runs stop at the
first error.

``make bench-rate`` builds the bench and runs ``settle`` at seeds 0 to 47,
``sparse_fast`` and ``sparse_slow`` at 0 to 59, ``frames_slow`` at 1 to 200,
``drop_runup`` at 1 to 60 and ``drop_runup_single`` at 1 to 30
(``scripts/bench_rate.mk``), and passes only when every run passes. The
landing check runs it. On the RTL before the start and adjustment rules of
the Top document's Adjustment decision section, ``settle`` failed in 6 of
48 seeds and ``sparse_fast`` in 2 of 240, each on a block of 29 cycles a few
blocks after an alignment, ``frames_slow`` in 5 of 200 when lane 1 ran
empty after an insert that an ALIGN block cancelled had been aimed again at
FILL block 1 of the next frame, and ``drop_runup`` and ``drop_runup_single``
in 14 of 60 and 21 of 30 on blocks of 29 or 30 cycles. ``make bench-misses``
runs the known failing runs listed in the same file and passes only while
each fails for its listed reason. One is left, ``drop_runup_single`` at seed
44 (a block of 29 cycles): a drop leaves the lane low, the gaps then ask for
an insert, and the drop after the insert waits for three readings in a row
within the insert's 16 pulls.

A lane bench (``tb/lane_tb.sv``, run ``+test=late``) drives one ``lane``
alone with ``tx_ready`` high in 16 of 17 cycles. It answers each
``tx_request`` with ``eb_read`` 2 to 5 cycles later and returns the block on
``tx_block`` 5 cycles after ``eb_read``, as the top does, with one request in
ten unanswered at the end. The block of each request must go out in the
slot of the load after next, and an unanswered slot must be a FILL block.
Sign-off runs it as an extra bench of the lane's configuration, for coverage
and mutants only.


ECO bench
---------

The late change (Late change: elastic buffer window) is checked by the same
bench on a patched copy. ``make eco-src`` applies the patches in ``eco/`` to a
copy of the RTL, bench, model and case data in ``build/eco/src``, and the
ECO's sign-off configurations run the bench from there. The patched bench adds
the run ``window``, which the late change document describes in section
Testbench, and reads its case data from the directory given by ``+cases=``
(``tests/cases`` by default). The patched model and ``make_cases.py`` add the
window rule table ``window_rule.hex``.

The ECO's run list is the frozen one with ``+test=window
+cases=build/eco/src/tests/cases`` in place of ``offset``. Sign-off
allows twelve runs, and ``resets +seed=5`` stays because it is the only run
that catches DR20. ``offset`` is run by hand on the patched copy: at
commit ``a0237ca`` it ended with ``BENCH PASS`` and a largest latency of 28
cycles.

The patched bench checks ``LANE_ADJUSTn`` as two fields. In every run that
reads it, bits 7 to 0 must equal the inserts and bits 15 to 8 the drops that
the bench counted on the lane, each modulo 256 and bracketed as for the frozen
check, and bits 31 to 16 must read 0. An unused lane must keep its value, and
a ``LINK_CONTROL`` write starts the counts of the lanes used after it from 0.

The lane's ECO configuration keeps these modules free of mutants:
``sram_64x64``, ``clock_gate``, ``rx_gearbox``, ``block_lock``,
``descrambler``, ``scrambler``, ``tx_gearbox`` and ``lane_status``. The change
leaves their RTL as it is, and the lane's own sign-off draws their mutants, so
the ECO's draw falls in ``elastic_buffer`` and ``lane``, where the change
lies. The top's ECO configuration keeps no module.

The figures below come from one run of every entry of the ECO's list, made
outside sign-off (ECO bench, real patch, Verilator). Every run ended with
``BENCH PASS``. ``workload +seed=2`` was run by hand on the same copy and also
passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - run
     - simulated time (us)
   * - ``workload``
     - 44
   * - ``window``
     - 102
   * - ``lock``
     - 23
   * - ``adjust``
     - 61
   * - ``skew``
     - 17
   * - ``lanes``
     - 19
   * - ``txready``
     - 16
   * - ``aux``
     - 8
   * - ``regs``
     - 50
   * - ``resets``
     - 20
   * - ``resets +seed=5``
     - 19
   * - ``fillerror``
     - 10

In the same run the count wrap step of ``window`` made 273 inserts and 273
drops in one ``RUN``. A run of the coverage and mutant checks on the lane's
ECO configuration, also outside sign-off, reached 99.5% of lines and branches
and caught 26 of 30 mutants over all modules and 15 of 20 in control logic
(bars 26 and 14). All three mutants on changed lines were caught, each by
``window`` alone, and so were 17 mutants made by hand on the changed lines.
The draws with ``--seed 2`` and ``--seed 3`` miss a bar, with 13 of 20 and 24
of 30 caught. Their survivors lie in unchanged ``u_eb`` logic for a block
admitted in its read cycle, which no run reaches.


Not covered
-----------

* Scan: ``scan_en`` is held at 0. The scan shift simulation covers the chains.
* DR8 to DR11 concern routing, the power grid, scan and the floorplan, and are
  covered by the flow's checks.
* The order of an AUX write and a register-port write that reach a byte in the
  same cycle cannot be seen at the ports. The bench shows that the later
  write wins and that no byte takes a third value.
* ``LINK_STATUS_UPDATED`` is read while the link error is set and after the
  link has recovered, so the cycle in which it clears is not checked.
* The resync-in-progress bit is checked only to be 0 with the link aligned.
* The overflow and ran-empty flags of ``LANE_STATUSn`` are checked to stay 0
  under a high mark. Runs that overflow or empty a buffer on purpose check
  the resync, because the flags clear with it.
* Counter saturation and wrap (``LINK_ERRORS``, header errors,
  ``LANE_ADJUSTn``) are not reached, except the wrap of both
  ``LANE_ADJUSTn`` fields in the ECO bench's run ``window``.
* What leaves while a training pattern is sent, and the received blocks
  lost then, are not checked beyond the order rules after it.
* Lock is checked for gain and loss, and for no gain on seven valid headers,
  not for the number of blocks the hunt takes.
* No run reaches the elastic buffer's path for a block admitted in its read
  cycle, and the deskew buffers are never written.
* Each run has one seed in the sign-off list. Further seeds are run by hand,
  and their failures are recorded with the runs.
* The ``txready`` run reaches the lead of 3 words only with the lanes 3
  cycles apart through the bring-up. With equal ready patterns through the
  bring-up and every interval within the bounds, no block arrived late on
  the RTL before the fix of DR45 (seeds 1 to 12, 3,000 blocks each, outside
  sign-off). The groups of ``resets`` with a lead of 1 word never hit DR34
  on that RTL, and after a ``LANE_COUNT`` change that adds lanes the rounds
  rely on the drop of a late round, which no run provokes.
