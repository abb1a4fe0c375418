Design review
=============

The plan was reviewed before design work, from the requirements and the
plan alone, by working concrete cases through it. A second review of the plan
added DR12 to DR16, and later work added DR17 to DR22. The changed top
outline (DR22) was reviewed in the same way, which added DR23 to DR27,
and so was the late change's specification (Late change: elastic buffer
window), which added DR28 to DR33. DR34 was found by the late change's
bench. The top's changed clock tree (clock gates copied by location) was
reviewed in the same way, which added DR35 to DR40. DR41 to DR43 were
found by sign-off runs of the ECO and of the rebuilt top, and DR44 by
reading the top's timing through the lanes' corrected views. DR45 to DR48
were found by directed runs at the ports of both levels, from the power
figures and by reading the flow's checks, and DR49 by top-level runs with
rate offsets and bunched strobe gaps. DR50 was found by reading sign-off's
drop figures and the supply grid of top route 22's final database, and
DR51 by reading top route 24's clock arrivals at each corner in timing
sessions on sign-off's Liberty files and parasitics. DR52 was found by
top-level runs with rate offsets, frames drawn anew and strobe gaps held
at the walls of their band.
Each row gives the
failing case, its severity, the fix taken and the test or run that covers it.
The bench runs are described in Verification.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Lanes that insert and drop on their own thresholds drift apart. With 3
       cycles of skew and a receive side 0.5% slow, one lane inserts long
       before another and the common release pairs block *n* of one lane with
       block *n* - 1 of the next, unflagged.
     - high
     - One insert or drop decision for all used lanes, applied to the same
       numbered FILL block. Lanes request, the top commands.
     - Murphi cycle model; bench runs ``workload``, ``adjust`` and ``skew``,
       which check that blocks released together share a stream position
   * - DR2
     - Inserting whenever a buffer runs empty puts a FILL block between any
       two blocks, for instance inside a run of data blocks.
     - high
     - Insert and drop only at FILL blocks, decided ahead from the fill. The
       stream rules bound the gap between FILL blocks and the latency budget
       carries the drift.
     - bench check that every inserted block is a copy of a FILL block and
       every dropped block is a FILL block
   * - DR3
     - One pull serves four ``tx_readyN``. A lane whose ready stops for 20
       cycles either loses blocks or starves the others mid-block.
     - high
     - Transmit queue per lane, pulls timed from the lanes' requests, a
       stated phase difference of 3 cycles absorbed, and a link error beyond
       it with FILL on all lanes and a retraining request.
     - bench run ``txready``
   * - DR4
     - A toggle handshake on the register port repeats the last write after
       an odd number of accesses and a core reset, and a register reset alone
       makes the core perform an access that was never made.
     - high
     - Four-phase level handshake, idle 0 on both sides, each reset
       synchronized into the other domain, the fate of an access in flight
       stated for each reset.
     - bench run ``resets``
   * - DR5
     - The plan's latency table reached 27 of 28 cycles at a scrambler width
       of 32, and slot waits of up to 9 cycles gave 29.
     - medium
     - Descramble and scramble overlap the gearboxes, so one cycle of each is
       on the path at any width. Budget 14 + 9 + 3 cycles and no block held
       in reserve.
     - bench run ``workload``, figure ``latency_cycles``
   * - DR6
     - A snoop that claimed 0xF0000 to 0xF02FF answered the training writes of
       a second retimer further down, whose segment then never trained.
     - medium
     - Claim only this repeater's field and, next to the source, the common
       fields. Pass every other request and act on downstream training writes.
     - Murphi AUX model; bench run ``aux``
   * - DR7
     - On a two-lane link the unused lanes never deliver, so the release never
       fires, or they insert FILL every slot.
     - medium
     - Used-lane mask from ``LANE_COUNT``, registered into the release flags.
       Unused lanes are never pulled or adjusted and send FILL blocks.
     - bench run ``lanes``
   * - DR8
     - With every lane's block bus at the central channel, 1,152 nets cross
       into the east column over 97 um, about 124% of the horizontal capacity.
     - high
     - The east lanes' buses enter the top column from their own east edges.
       Only the west lanes' buses cross over the east lanes on M6. Each deskew
       macro takes its clock from a buffer fed beside its lane's input clock
       gate, which keeps the hold buffers of its write data out of the
       crossing. The fallback of two 66-bit beats a block was not needed.
     - the top's global route, which ends without overflow (top route 5)
   * - DR9
     - Eight deskew macros put 3.9 W/mm2 into the column above the keep-out,
       and at a 50 um feed pitch the top's drop reaches about 3.2%.
     - high
     - M9 feed points at most 25 um apart for each rail, set from an IR run of
       that column, each feed pad-wide (5 um along its strap). Open: the top
       reads 1.55% on VDD and 1.68% on VSS at the east column's macros
       (top route 6); with single feed points it read 3.51% and 2.02%.
     - sign-off ``ir`` at the top; IR run record
   * - DR10
     - The lane scan ports had no width, and over 1,000 lane flops need more
       than three chains of 300 before the lane's pins freeze.
     - medium
     - ``scan_in[7:0]`` and ``scan_out[7:0]`` on each lane, declared in the RTL
       and confirmed at the first synthesis.
     - scan shift simulation; the floorplan and scan check (chain length,
       boundary)
   * - DR11
     - At a 290 by 145 um die the top's rows are 35% used, and the die cannot
       shrink below about 283 um because the lane array must clear the
       keep-out.
     - medium
     - The die follows from the lane array and the keep-out. The
       specification states which rows the 54% applies to at each level.
       Superseded by DR22.
     - the floorplan check of utilization per level; die area at RTL freeze
   * - DR12
     - With a two-block transmit queue kept full, a block waits two slots
       before its gearbox load and its latency reaches 31 cycles.
     - high
     - Each lane requests blocks from its transmit slot, counting blocks
       queued, in flight and requested, so a block arrives about three
       cycles before it is needed. The queue wait is in the latency table.
     - bench run ``workload``, figure ``latency_cycles``
   * - DR13
     - After one lane loses lock for 20 blocks its elastic buffer is emptier
       than the others', and common pulls, inserts and drops keep the
       difference for good, until a buffer overflows.
     - high
     - Every resync flushes all used elastic buffers together and opens each
       at its next ALIGN block, so the buffers restart level. Opposing
       requests resolve to insert, which holds the lane that receives last at
       the mark.
     - Murphi cycle model; bench run ``lock``
   * - DR14
     - A registered ``tx_ready`` changes the output one cycle late, so a PHY
       that takes a word whenever ready is high takes one word twice.
     - high
     - ``tx_ready`` enables the transmit output register directly and the
       interface states that a word is taken in each cycle with ready high.
     - bench check of every transmit word against the expected bit stream
       under irregular ready patterns
   * - DR15
     - A bit error in a FILL block leaves one lane's FILL count one behind, so
       a later drop removes different blocks on different lanes while all
       lanes stay locked.
     - high
     - Every release checks that the used lanes' ALIGN blocks leave together.
       A mismatch counts an alignment error, cancels the pending adjustment
       and starts a resync.
     - bench run ``fillerror``
   * - DR16
     - A core reset just after the core acknowledges a read clears the read
       data under an acknowledge that the register clock has already
       captured, and a short core reset lets the core run the same request a
       second time.
     - high
     - The read data holding register is not reset, and the core reset is
       stretched to 64 cycles, longer than the four ``reg_clk`` cycles in
       which a completed request is withdrawn.
     - bench run ``resets``
   * - DR17
     - With the two lane macros stacked at the west end, as first planned, the
       lane is 69 um tall for about 11,300 cells, and the 2:1 outline that
       the lane array then needs is 306.72 by 153.36 um, with the top's own
       rows 6% used.
     - medium
     - The lane's macros stand at opposite ends of a lane one macro tall, and
       the lane's aspect is chosen for the smallest die: 224.64 by 112.32 um,
       with the top's rows at 48%.
     - placement records ``lttpr-place-1`` and ``lttpr-place-4``
   * - DR18
     - A drop takes two blocks from a lane in one pull. Dropping as soon as
       one reading of the fill is above the mark, which gaps in the receive
       and transmit patterns alone can cause, leaves the lane that receives
       last with no block at its next pull, and the underflow forces a
       resync.
     - high
     - The fill for a drop is read two cycles before the pull, and the top
       drops only after three pulls in a row at which every used lane asked.
     - bench runs ``adjust`` and ``workload``
   * - DR19
     - The ``workload`` run measured 29 cycles against the limit of 28 with
       both margins used up. Registering the lane's ``rst_n`` moved
       ``adjust`` to 29 cycles, and a request lead one word shorter lost the
       slot alignment in ``txready``.
     - high
     - Two cycles come out of the pipeline. A pull reads a block admitted in
       its read cycle from the write register, which gives the insert
       threshold 2.5 cycles of margin against running empty. The transmit
       gearbox loads from the lane's input register when its queue is
       empty, and the request lead is 280 bits (DR45). The lane registers
       ``rst_n``.
     - bench runs ``workload``, figure ``latency_cycles``, ``adjust``,
       ``lanes`` and ``txready``
   * - DR20
     - A ``RESYNC`` write while a released block waits in the transmit queues
       flushed the queues in one cycle on all lanes. The lanes that loaded
       in that cycle sent the block, and the lanes whose ``tx_ready`` phase
       put their load a cycle later sent a FILL block in the same slot.
     - high
     - The flush acts on the elastic buffer only. Released blocks leave in
       their slots on every used lane, and FILL blocks follow.
     - bench run ``resets``, seeds 5 and 12
   * - DR21
     - A decision waited until the last pulled block had left the deskew
       input register, six cycles after its pull, and the next pull may come
       in that cycle. Three drop requests in a row that ended on pulls six
       cycles apart were then never acted on. In bench run ``lanes`` with
       seed 13, on two lanes with the receive side about 0.7% fast, lane 1
       held one block about two cycles past the drop mark and block 1475
       took 29 cycles.
     - high
     - The block of the last pull counts as arrived while it is in the
       deskew input register, so a decision can be made five cycles after
       every pull. A FILL block there is added to the command's FILL number,
       and an ALIGN block there holds the decision.
     - bench runs ``lanes`` (seeds 1 to 24), ``workload``, ``adjust`` and
       ``skew``
   * - DR22
     - At 237.60 by 118.80 um the top's rows were 41.1% used at placement
       against the specification's 54%. The array stood 8 um from the
       keep-out, which no channel rule asks for, and the width was rounded
       to 4.32 um.
     - medium
     - The array ends 4 um west of the keep-out and the width is rounded to
       0.54 um, which gives 232.74 by 116.37 um and the top's rows 53.1%
       used at placement. The floorplan check holds both levels between
       48% and 66%.
     - the floorplan check; top route 7
   * - DR23
     - The plan gave no power grid and no share of the 2% drop between the
       levels. Signed off against 2% each, a lane cell could see 4%, and the
       deskew macros' M4 stripes cannot be reached from M8 and M9 alone.
     - high
     - The floorplan states the grid of each level, the stacks to the
       lanes' M5 and the macros' M4, and the shares (lane 0.5%, top 1.5%).
     - sign-off ``ir`` at each level against its share
   * - DR24
     - The plan kept only rows out of the keep-out. A core clock route from
       the south edge to the column could run 76 um inside it, and a
       die-wide grid would cross it.
     - high
     - The keep-out is a placement blockage and an obstruction on M1 to M9,
       which also cuts the grid, and no pin is placed beside it.
     - the floorplan check (keep-out, pin sides); sign-off ``routing`` and
       ``grid`` on the routed top
   * - DR25
     - The lane's 54% is taken on synthesized area and the top's on placed
       area. On the synthesized base the top starts at 50.8%, and the check
       would pass 48.1%.
     - medium
     - No change. The die is set by the array and the keep-out, and only
       core left without rows would raise the top's share. Both bases are
       stated, and the check holds both levels to the same band.
     - the floorplan check; top route 7
   * - DR26
     - The lane origins (1.08 and 95.48 um across, 1.08 and 58.76 um up)
       are not on the top's M4 and M5 track pitch, so the lanes' channel
       pins can stand half a track off the top's tracks.
     - medium
     - No change. The router reaches pins off its tracks, and the origins
       are those of top route 6, which ended without a router marker.
     - the top's detailed route and sign-off ``routing``
   * - DR27
     - The Memories table had both elastic buffer macros facing east, while
       the floorplan places ``u_ram_hi`` in R0, pins facing west.
     - low
     - The table gives each macro's orientation as placed.
     - the floorplan check of macro orientation
   * - DR28
     - The change's text put the drop reading two cycles before the pull,
       while the lane takes it one cycle before the pull at the lane port.
       With the fill at the high mark in r - 2 and a block arriving in
       r - 1, the lane asks for a drop and a bench written from the text
       predicts none.
     - low
     - The reading is stated once, one cycle before the pull at the lane
       port (two cycles before the read cycle), in every section.
     - The text alone: bench run ``window`` measures the thresholds and
       does not check the reading cycle
   * - DR29
     - A high mark of 0 stops every insert, since the fill is never below
       0, and the mark table did not say so. With LOW 5, HIGH 0 and the
       transmit side 0.6% fast, a lane runs empty and resyncs repeat.
     - low
     - The mark table has a row for LOW or HIGH at 0 (no insert), and
       normal operation needs both marks at 1 or more.
     - ECO bench run ``window``
   * - DR30
     - A mark write can reach the lane after the readings behind the next
       decision were taken, so all of them, not two, can rest on the old
       marks.
     - low
     - The text states from which pull each request uses the new marks.
     - ECO bench run ``window``, in part: a mark write swept over one pull
       period while a command is outstanding
   * - DR31
     - A resync written while a round is open can pull once more, so the
       lane's read cycle comes one cycle, not two, before its flush. The
       counts are still cleared, and no adjustment is lost.
     - low
     - The spacing is stated as it is, with the reason why the two never
       meet.
     - ECO bench run ``window``, a resync while a drop is pending
   * - DR32
     - The counts and the resync count are read in separate accesses, so
       a read that straddles a flush counts adjustments twice or loses
       them.
     - low
     - The register map gives the read order and a minimum read rate (once
       every 255 adjustments).
     - ECO bench run ``window``, in part: the read order in its LOW 0 and
       HIGH 0 steps
   * - DR33
     - The change's list of edited interface and lane rows left out the
       register rows and would have dropped the ``eb_low`` timing rule.
     - low
     - Every changed row is listed, and the rule and the margin reasoning
       are kept.
     - ECO bench run ``regs`` and ``window``
   * - DR34
     - A RESYNC written, or the first alignment after a core reset reached,
       while one used lane has requested a transmit slot and the others have
       not yet requested the same slot starts ``RUN`` between the two. The
       round state was cleared outside ``RUN``, so the first round held only
       the later lanes, waited for the leading lane's request of the next
       slot and set the link error, although the lanes' ``tx_ready`` phases
       lay within 3 cycles. Any lane leading by a cycle was enough. With the
       error set the pulls stop, the buffers overflow and the core resyncs
       until ``CLEAR_ERROR``.
     - high
     - The top groups the requests into rounds from the core reset on and
       keeps the grouping through every resync. The lanes' first requests
       after a core reset fall in one cycle, so every round holds the
       requests of one slot. Only the pull waits for ``RUN``, and a full
       round outside ``RUN`` closes without a pull. A late round sets the
       link error in ``RUN`` as before and is then dropped, so the next
       round starts on the next slot. After a change of ``LANE_COUNT`` that
       adds lanes, the rounds form again from the request timing and rely
       on that drop.
     - bench run ``resets`` (RESYNC writes and first alignments with lane
       0 or 3 ahead by 1 and 3 cycles); ECO bench run ``window``
   * - DR35
     - With 55 clock gates (41 copies) the gates' scan enable leaves hang on
       one root buffer over the die. At global route ``scan_en`` reaches
       ``u_deskew/g_types[0].u_type_gate/u_cell/SE`` 430.5 ps after the
       port against 328.4 ps, -102.1 ps of setup at SS in ``func``.
     - high
     - The first repair round after routing puts the leaves under branch
       buffers over groups at most 60 um across (+139.5 ps at that pin on
       the same global route).
     - top route 11, sign-off 6
   * - DR36
     - The copies hang on their gate's enable net without buffers until
       global route. At the tree 29 enable pins are over the 320 ps slew
       limit (685.2 ps at ``u_deskew/g_output[3].u_tx_gate/u_cell_copy_2/ENA``),
       and the tree's hold repair is sized on those slews.
     - medium
     - Not changed in top route 11. The global route's repair mends the
       slews, and setup and hold are judged after routing. From top route
       19 the tree's own stage repairs slew, capacitance and fanout after
       the tree and before its hold repair (``flow/lttpr/cts_repair.tcl``):
       it found 3 slew violations there and put 5 buffers on 3 nets, with
       the copies of DR40 in place.
     - top routes 11, 19
   * - DR37
     - A deskew macro's clock buffer stands beside the macro, at the far end
       of the wire from the chosen net's driver. At global route, before
       repair, ``u_deskew_u_ram_hi2_clock/A`` sees 147.8 ps of slew and
       ``u_ram_hi2/u_macro/wdata_in[62]`` misses hold by 50.8 ps at FF.
     - medium
     - The buffer hangs on the clock net of the nearest copy of the lane's
       input gate (it hung on the gate's own net, -68.1 ps in top route
       10). The remaining misses are repaired with hold buffers.
     - top route 11, sign-off 6
   * - DR38
     - The balance at global route is made before the repair's incremental
       route and is not checked after it. In top route 10 the spread went
       from 407.6 to 493.6 ps after the balance to 407.5 to 524.6 ps at the
       end of the stage. The lanes' branch is balanced at the tree only,
       and the balance raises the top's mean (430.9 to 437.0 ps in top route
       11).
     - medium
     - Sign-off's port skew check on the extracted layout is the judge
       (sign-off 6). In sign-off 10 (top route 16) port skew was 67.6 ps
       at SS, with 73 late registers under four clock gate copies (ICGx1
       gates that drive a BUFx24 each) that took their clock late. The
       sixth repair round now sizes each gate whose registers arrive over
       40 ps after the mean (late, at SS) up to ICGx4 in SLVT, and feeds a
       gate or ungated leaf still over 38 ps from a net higher up its
       tree, one feeder a net (``lead_late_gates`` in
       ``flow/lttpr/eco.tcl``). In sign-off 12 (top route 18), SS (42.8 ps)
       and TT (44.4 ps) pass. In top route 22 the gated branches came out
       up to 66 ps after the mean and the ungated leaves up to 73 ps
       before it (66.1 ps at SS). A ninth repair round now balances on the
       routed wires (``flow/lttpr/skew.tcl``). It sizes up the late gates,
       puts delay chains below every leaf buffer whose registers all come
       early, so that no net above a leaf is routed again, and gives each
       lane's clock pin a buffer to follow the raised mean. Top route 23:
       29.7, 25.3 and 26.4 ps at SS, TT and FF. Closed.
     - sign-offs 6, 10, 11, 12; top routes 22, 23
   * - DR39
     - The delay step is taken as 20 ps for a BUFx2 with its wire, but one
       took 32.4 ps at SS, and branches 5 to 15 ps early get no buffer.
     - low
     - Accepted. The balance is one pass and sign-off judges the result.
     - sign-off 6
   * - DR40
     - The cut at the widest gap has no minimum group size: four copies
       clock a single register, whose latch is clocked every cycle and
       saves nothing, and each copy loads the enable and scan enable.
     - low
     - From top route 19 a group of fewer than 8 registers
       (``CLOCK_GATE_MIN_REGISTERS``) joins the group whose centre is
       nearest, smallest first (``flow/lttpr/clock_gates.tcl``). There 21
       such groups were folded, and 14 gates over 50 um took 19 copies.
     - top routes 11, 19
   * - DR41
     - The ECO's region repair read the lane's constraints before the clock
       was propagated, so it timed the output hold budget from an ideal
       clock edge, not from the lanes' mean arrival as sign-off does. The
       ECO lane on lane route 7 met the budget on ``eb_adjust_count`` with
       23.9 to 34.3 ps to spare at FF, and the unchanged top missed hold by
       2.0 ps at FF at ``u_lane0/eb_adjust_count[12]`` through its views.
     - medium
     - The repair reads ``flow/lane_eco/output_hold.sdc`` after the clock
       is propagated: the counter outputs are timed from the mean arrival
       and held 40 ps past the 45 ps budget, and the cells between the
       counters and their ports join the repair region. In a trial on lane
       route 8, without the top's wires, every counter output left 47.9 to
       57.8 ps of hold slack at FF against the budget, where the frozen
       lane leaves 29.0 to 43.2 ps. Applied under top route 16's wires,
       the ECO top met hold at FF (+4.4 ps, its sign-off in
       ``runs/lttpr-route-16.rst``).
     - ECO 2, top route 16
   * - DR42
     - The top's global route stage repairs on incremental routes. The hold
       repair's own route updates run under the flags of
       ``global_route -start_incremental``, and with 96 gcells over
       capacity by one to three tracks they stopped the stage (GRT-0232)
       on the rebuilt lane, although the full route had ended without
       overflow.
     - medium
     - The incremental session starts with ``-allow_congestion``, and the
       closing route leaves what overflow remains to the detailed router,
       as the repair rounds after routing do. This is not enough: the
       stage then left 122 gcells over capacity, 40 of them inside the
       keep-out, on chains of hold buffers in the rows beside it, and the
       router ended with 252 markers at the keep-out's corner. Moving the
       265 new cells out of those rows in a trial gave 1,035 gcells over
       capacity. Open: the hold demand at the corner (650 misses at global
       route, led by the deskew macros' write inputs) is to be reduced at
       its cause, and the allowance taken back. With DR43 and the input
       gate lead the stage ends without overflow (top routes 15 and 16),
       and the routers of top route 16's three repair rounds ended with
       no marker; the allowance is still in the stage and was not needed.
       Where its repair put the hold buffers was not counted.
     - top routes 14, 16
   * - DR43
     - The deskew macros' clock buffers hung on the input net of their
       lane's nearest input gate copy. On the rebuilt lane's placement that
       net ran 136 um to six loads, and at global route lane 2's macros
       took their clock 100 ps after the input registers that drive their
       write data at FF. With 50 ps of library hold at every macro input,
       that demand led the 650 hold misses of DR42.
     - high
     - Each lane's macro buffers hang on a feeder buffer, on the net of the
       input gate's tree that brings them at least 40 ps ahead of the
       lane's input registers (``MACRO_CLOCK_LEAD``); the macros' read data
       leaves 218 ps after their clock, so the read side loses no hold.
       Leaves of clock gates alone are no longer cut, since their copies
       lengthened the net above. At global route the hold repair then found
       313 endpoints, and the route after it left no gcell over capacity;
       the router ended with two markers. The second repair round after
       routing still put 331 hold buffers at the keep-out's corner, on the
       east lanes' outputs into the deskew input registers, and its router
       did not converge: that demand is DR38's, and DR42 stays open on it.
       The deskew input gates now take their clock from feeders 30 ps
       earlier (``INPUT_GATE_LEAD``); at global route that stage then ended
       at +1.2 ps of setup at SS and -2.9 ps of hold at FF without overflow,
       with the registers spread over 129.7 ps at SS. Top route 16
       routed through with it: three repair rounds left +4.4 ps of hold at
       FF and no marker, and sign-off 10 passed slack, routing, DRC and
       LVS. Closed for the top's own timing; the port skew it costs is
       open under DR38.
     - top routes 15, 16
   * - DR44
     - The plan has every lane input go to a flop first, but ``tx_ready``
       drives the transmit gearbox's logic directly (``taken``, ``owed``
       and the push in ``rtl/tx_gearbox.sv``). In the lane's SS view it
       asks 181 to 251 ps of setup from the lane's clock pin, over 400 ps
       of the lane's own path to its registers, and the top's ready ports
       stand on the east edge with the transmit words, up to 180 um from
       the lane's pin. Through the views with the sign-off's variation and
       slew, top route 19's repair rounds were left with -64.5 ps of setup
       at SS into ``u_lane0/tx_ready``, where the port's 330 ps budget, a
       139 ps route and the lane's clock pin 258 ps ahead of the top's
       reference register leave no room.
     - high
     - Mended in the constraints and the flow. The lane's ``tx_ready``
       budget is the top's 330 ps plus 220 ps of top wiring (550 ps; 460
       before), which the lane meets with its ready net's buffers sized
       (lane route 10, +12.9 ps at SS at the clock gate of the waiting
       word). The top feeds each ``tx_readyN`` from a port buffer at its
       port over a chain of BUFx12f repeaters every 45 um, built before the
       tree and kept from the later repairs
       (``flow/lttpr/ready_feed.tcl``). At top route 21's global route the
       four ready inputs had +100.9, +230.6, +152.2 and +230.0 ps of setup
       at SS (top route 20: -97.5 ps at lane 0), with 27.5 ps of slew at
       lane 0's pin. In top route 22's sign-off, on lane route 11, setup
       at SS passes (+5.5 ps worst, elsewhere). A register on ``tx_ready``
       at the lane's input, which would change the gearbox's handshake by
       a cycle, was not needed.
     - top routes 19 to 22; lane routes 10 and 11
   * - DR45
     - A lane whose ``tx_ready`` count leads the others' by up to 3 sent a
       FILL block in the slot of a released block and every later block a
       slot after the other lanes, with no error counted. With a request
       lead of 272 bits the load after next came 10 ready cycles after
       ``tx_request`` at two of the five bit phases, so a block returned 7
       cycles after the latest lane's request was a cycle late on a lane 3
       ready cycles ahead. The slot tag also took the load count of a newer
       request when ``eb_read`` arrived after it, so a block in time was
       held back a load.
     - high
     - The request lead is 280 bits, so the load after next comes 11 ready
       cycles after ``tx_request`` at every bit phase. The slot tag is a
       pair of flags that follow the registered ``tx_request``, and a
       request in the cycle before the pull is taken as the newer one. The
       worst workload latency is 28 cycles (27 before).
     - bench run ``txready`` (lane 2 ahead by as much as the interface
       allows); lane bench run ``late``
   * - DR46
     - A ``reg_clk`` reset that cut an access loaded the read data holding
       register in its first cycle, where the request and the synchronized
       acknowledge were still high, so ``reg_rdata`` changed while
       ``reg_ack`` was held low. A request held through the reset reloaded
       the access registers toward the core as well.
     - medium
     - Both loads are gated by the synchronized ``reg_clk`` reset.
     - bench run ``resets``
   * - DR47
     - The macros took ``core_clk`` directly. The ``fakeregfile_64x64``
       view charges 1.345 pJ on each edge of each clock pin whatever the
       enables, so the eight deskew macros, which legal traffic never
       accesses, drew about 47 mW, and the elastic buffer macros, accessed
       about twice in 7 cycles, were clocked in all 7. The drop at the
       deskew column came from that power.
     - medium
     - ``sram_64x64`` clocks each port through a ``clock_gate`` enabled by
       that port's enable. The flow takes the macro gates off the root
       before the tree, as ICGx5, and hangs them where the macros' clock
       buffers stood.
     - sign-off power and drop: lane 12.9 mW on the workload (22.8 mW
       before) and 0.19% drop (0.43%), lane route 9
   * - DR48
     - The keep-out was checked only on the top's placed database, and on
       the ECO top only for a blockage of the right size, so nothing looked
       inside it after the tree, the routing and the repair rounds. The ECO
       top, read from the final DEF, had lost the keep-out's routing
       obstructions, and the check's reading of routed wires stopped with
       an error on any routed database.
     - medium
     - The keep-out part of the floorplan check runs on the top's and the
       ECO top's final databases in ``make signoff``, and the landing check
       holds the top's keep-out settings to the floorplan. The ECO top
       makes the obstructions again from the placement blockage.
     - ``make lttpr-keepout-final``, ``keepout-bad``, ``check-floorplan-bad``
   * - DR49
     - With the request lead at 280 bits (DR45) a pull comes up to 8 bits
       earlier ahead of the load that sends its block, while the fill
       thresholds stayed where they were. At 0.3% rate offset on each side,
       with the ``tx_readyN`` gaps bunched, blocks took 29 cycles from the
       last receive word to the first transmit word, before a drop, while a
       drop waited for its FILL block and a few blocks after an alignment.
       Runs of a scratch copy of the bench, not kept in the project, over
       rate offsets of up to 0.6% either way, one, two and four lanes and
       resyncs found 29 cycles in 18 of 1008.
     - high
     - A received block counts toward the fill from 72 bits instead of 80,
       so both adjustment thresholds move 8 bits earlier. The slot rule and
       the request lead are unchanged. The insert threshold keeps about 2.1
       cycles of margin against running empty (2.5 before), and a pull that
       uses it up takes its block from the write register. The same 1008
       runs stay at 28 cycles with no underflow, and the ``workload`` runs
       measure 27 cycles with either seed (27 and 28 before).
     - bench runs ``workload``, ``adjust`` and ``offset`` (0.59% rate offset
       with bunched gaps and resyncs, 29 cycles before and 28 after), lane
       bench run ``late``
   * - DR50
     - The channel between the west and east lanes has its rows from x =
       88.67 um to the east lanes, and only one VDD strap on M5 stacked
       down to them, at 93.37 um. The strap at 87.97 um lies west of the
       rows and is stacked down only in the central channel. Cells at the
       channel's west edge draw their current along 4 um of M1 and M2
       rail, and the clock buffer ``delaybuf_19_core_clk`` there reads
       2.03% VDD drop (top route 22) and 2.05% (top route 23) against
       1.5%.
     - high
     - Moving clock buffers onto the strap in the routed database did not
       serve: the legalizer returned the buffer to its site, and the clock
       nets routed again came out up to 52 ps slower. The floorplan's grid
       now sets the M5 straps' offset from the channel's rows, so that a
       VDD strap stands 0.3 um inside their west edge
       (``flow/lttpr/pdn.tcl``). On top route 24's floorplan the channel
       has VDD straps at 89.08 and 94.48 um, both stacked down to its
       rows. Its sign-off reads 1.44% on VDD (at
       ``u_deskew_input_gate_feeder_5``) and 1.32% on VSS: closed.
     - top routes 22, 23 and 24; sign-off of top route 24
   * - DR51
     - The skew round balances the top's tree on the slow corner's
       arrivals. On top route 24 the latest registers at every corner hang
       on the leaves of two long level-2 nets of the tree without clock
       gates (245 um and 169 um, up to 88 ps and 60 ps of wire at SS). A
       wire's delay stays at FF while a cell's falls (a chain buffer gives
       24.7 ps at SS and 13.8 ps at FF), so those registers stand 16 ps
       later against the mean at FF than at SS, and port skew reads
       54.0 ps at FF against 47.05 (38.1 ps at SS, 47.03 ps at TT).
     - high
     - Open. Delay chains alone reach 49.0 ps at best in a model on the
       final arrivals. Taking out the delay buffer above the ungated tree,
       a rule of twice the width and spacing on the two nets, and routing
       them again on M6 and M7 were run on the routed top and none served
       (``runs/lttpr-route-24.rst``). A mend belongs in the tree's build:
       a balance that allows for the wires' share at FF, or level-2
       buffers nearer their leaves. The builder's buffer distance does not
       reach them: a tree built again from top route 24's placement with
       ``CTS_BUF_DISTANCE = 60`` (a scratch run, stopped after the tree)
       left the four level-2 nets of the ungated tree about as long as
       before, 80 to 122 um from driver to farthest leaf against 74 to
       131 um.
     - top route 24 (sign-off, scratch timing at SS, TT and FF)
   * - DR52
     - The top's adjustments came too late for the margins that the lane's
       thresholds leave. A command that the frame's ALIGN block cancelled
       was decided again only two pulls after that block's release, so it
       could name FILL block 1 of the next frame and wait about 30 blocks
       (``frames_slow``: lane 1 ran empty at 0.59% rate offset in 5 of 200
       seeds). A drop needed three readings in a row, which bunched gaps
       broke up for tens of pulls (``drop_runup``: blocks of 29 cycles in
       14 of 60 seeds, 21 of 30 with one lane). After an alignment the
       first pull waited for the registered ``run`` and the 8 settle
       cycles, so it could miss a round and leave every block a slot late
       until the first drop (``settle``: 29 cycles in 6 of 48 seeds,
       ``sparse_fast`` in 2 of 240).
     - high
     - The first pull may come in the start cycle, and ``WAIT_START``
       lasts 4 cycles, one more than the lanes' status takes to clear. A
       cancelled command is sent again unchanged to FILL block 0 when the
       ALIGN block arrives as the only block in flight. A drop needs the
       readings of the last pull and of one of the two before it, and
       three in a row within 16 pulls of an applied insert. Tried on the
       same runs and not kept: a drop on one reading (lanes ran empty in
       ``frames_slow`` and ``sparse_slow``), two of three without the
       insert rule (the lanes split over a drop after an insert in 2 of
       200 ``frames_slow`` seeds), a count of readings (29 cycles in 10 of
       30 ``drop_runup_single`` seeds), and the lane's drop reading one
       cycle later (66 of 200 ``frames_slow`` seeds ran empty). One
       ``drop_runup_single`` seed of 230 still gives a block of 29 cycles
       after a drop, an insert on a lifted reading and a drop held back by
       the insert rule. Open as a listed miss.
     - ``make bench-rate`` (``frames_slow``, ``drop_runup``,
       ``drop_runup_single``, ``settle``, ``sparse_fast``, ``sparse_slow``),
       ``make bench-misses``
