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

Every data and control block carries its lane, its stream position and a hash
of both in its payload, so the monitor can tell which received block left.

The valid and ready patterns are made per period (33 words in 35 cycles, the
gaps placed at random in each period) or at random (a given share of cycles).
A periodic pattern can take one word more or less every few periods, which
sets a rate offset. The four ``tx_readyN`` are one reference pattern delayed by
0 to 3 cycles per lane, so their counts of ready cycles never differ by more
than 3.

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
       and only to the block after an ALIGN block. Between two blocks the
       number of FILL blocks may differ from the received stream only where
       the received stream has FILL blocks, and by at most one copy each.
       Unused lanes send only FILL blocks.
   * - lane to lane
     - The blocks at the same transmit position on all used lanes have the same
       kind and, for data and control blocks, the same stream position. Where
       a run stalls one ``tx_readyN`` on purpose, the comparison restarts at
       the next ALIGN block.
   * - latency
     - Every data and control block that leaves aligned is measured as defined
       below and must not exceed 28 cycles while ``EB_MARKS.HIGH`` is 1.
       A block must not leave before every used lane has received it.
   * - adjustments
     - FILL blocks inserted and dropped, counted from the transmit side, equal
       the change of ``LANE_ADJUSTn`` on every used lane, and unused lanes do
       not count. Runs that compare these counts use a stream without
       consecutive FILL blocks, because an insert and a drop within one run of
       FILL blocks cancel where the bench can see them.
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
       addresses, the writable bits of every register, writes that must
       change nothing, and address bits 1 to 0
   * - ``aux_script.hex``
     - AUX requests with the expected answers, register accesses, equalizer
       presets and transmitted patterns, in order; the model computes each
       answer from the state left by the steps before it


Runs
----

Each run is one plusargs entry. All runs use a 0.941 ns ``core_clk`` (taken
from ``+period_ns``), a 10 ns ``reg_clk``, both resets low for the first 40 ns
and a 33-of-35 receive pattern unless stated.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - checks
     - design review rows
   * - ``workload``
     - Four lanes, receive skew up to 80 cycles, frames of 256 blocks. The
       transmit reference runs 0.3% faster, then 0.3% slower, while the gap
       phases move every period. Every block is checked, ``LANE_ADJUSTn``
       against the inserts and drops seen, no alignment error. Prints both
       figures.
     - DR1, DR2, DR5, DR12
   * - ``workload +seed=2``
     - the same with other gap phases, bit offsets and noise
     - DR5, DR12
   * - ``lock``
     - Three header errors in one window and four spread over 36 blocks keep
       lock and are counted. Then lane 2 loses lock for 20 blocks while the
       others run: lock bit, resync count, header error counts, a new ALIGN
       block on every lane, and afterwards every block aligned and within 28
       cycles.
     - DR13
   * - ``adjust``
     - Transmit 1% faster, then 1% slower: inserts, then drops, each counted
       in ``LANE_ADJUSTn``. ``EB_MARKS.HIGH`` at 6 adds at least four block
       times to the shortest latency, ``LANE_STATUSn`` shows 5 to 8 stored
       blocks and the below-LOW bit for LOW 9 and 0. Back at 1 the latency
       returns.
     - DR1, DR2
   * - ``skew``
     - Lane 1 receives 16 blocks after lane 0, lane 3 hunts over 110 bits.
       Then random ``tx_ready`` patterns, then random ``rx_valid`` patterns.
       Every transmit word is checked.
     - DR1, DR14
   * - ``lanes``
     - ``LANE_COUNT`` 1 with lanes 2 and 3 idle and lane 1 receiving, then 2,
       3 and 0 (four lanes) after lanes 2 and 3 join. Lock bits of unused
       lanes, FILL on unused lanes, ``LANE_ADJUSTn`` of unused lanes, and
       ``LANE_COUNT`` read back.
     - DR7
   * - ``txready``
     - ``tx_ready`` phases of 0 to 3 cycles with no link error. A 40-cycle
       stall of lane 2 sets the link error: ``LINK_STATUS``, the DPCD status
       bytes, FILL blocks on every lane for 500 cycles. ``CLEAR_ERROR``
       recovers. A second stall is cleared by a nonzero
       TRAINING_PATTERN_SET_PHY_REPEATER and the write of 0 resyncs.
     - DR3
   * - ``aux``
     - The model's AUX script: no index, this repeater's field and the
       common field at indexes 1, 2, 3 and 8, a second repeater's field,
       reads past the field, DEFER, malformed requests, short, I2C-over-AUX
       and other native requests, downstream training writes acting on
       ``eq_presetN`` and on TPS1, TPS2 and FILL transmission, and the
       upstream status bytes at four and two lanes.
     - DR6
   * - ``regs``
     - The model's register script with no traffic. Then an AUX write and a
       register-port write to one DPCD byte, the AUX byte landing 8 to 72
       cycles after ``reg_req``, for PHY_REPEATER_MODE, TRAINING_LANE2_SET
       and DS_LANE_SET: the byte holds one of the two values, the port's
       value when the port write lands last. Then seeds written while the link
       runs, followed by both the receive and the transmit side from the next
       ALIGN block.
     - DR6
   * - ``resets``
     - Register reset alone in mid-traffic right after a RESYNC write: the
       data path runs on, no access repeats, a read in the first cycle after
       it. A write cut by a register reset. Core reset during an AUX request
       after an odd number of accesses, with a write issued during the reset
       and an AUX request in the first cycle after it. Core reset after an
       even number of accesses with a read in the first cycle after it. Core
       resets of 100 ns placed 2 to 35 ns before the expected ``reg_ack`` of
       a read and of a write, and resets of 3 to 6 ns.
     - DR4, DR16
   * - ``fillerror``
     - In three frames one bit of the type byte of the last FILL block is
       flipped on lane 2 while the transmit reference runs 9% slow, so FILL
       blocks are dropped. Where the other lanes drop that FILL block, the
       core must count an alignment error in ``LINK_ERRORS`` and resync, and
       no block may leave misaligned after the next ALIGN block. At least one
       frame must provoke it.
     - DR15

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

The runs are ``+test=`` ``workload``, ``lock``, ``adjust``, ``skew``,
``lanes``, ``txready``, ``aux``, ``regs``, ``resets`` and ``fillerror``, and
``+test=workload +seed=2``. ``+trace=N`` lists every transmitted block up to
cycle N. Each run stops with ``BENCH FAIL`` at its watchdog.


Not covered
-----------

* Scan: ``scan_en`` is held at 0. The scan shift simulation covers the chains.
* DR8 to DR11 concern routing, the power grid, scan and the floorplan, and are
  covered by the flow's checks.
* The order of an AUX write and a register-port write that reach a byte in the
  same cycle cannot be seen at the ports. The bench shows that the later
  write wins and that no byte takes a third value.
* ``LINK_STATUS_UPDATED`` is checked only while the link error is set, because
  the Interface document does not say when it clears.
* The resync-in-progress bit is checked only to be 0 with the link aligned.
* The overflow and ran-empty flags of ``LANE_STATUSn`` are checked to stay 0
  under a high mark; no run overflows or empties a buffer on purpose.
* Counter saturation and wrap (``LINK_ERRORS``, header errors,
  ``LANE_ADJUSTn``) are not reached.
* What leaves while a training pattern is sent, and the received blocks
  lost then, are not checked beyond the order rules after it.
* Lock is checked for gain and loss, not for the number of blocks the hunt
  takes.
