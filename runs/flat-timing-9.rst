Flat timing 9 and 10, on the tops of sign-offs 10 and 12
=========================================================

What changed in the check
-------------------------
Flat timing 8 timed the top's ports against a register that sign-off
never uses. The top's constraints take their port reference from
``at_mean_arrival``, the register nearest the mean clock arrival of the
registers in the layout. In the top's sign-off the lanes are blocks, so
that mean covers the top's own registers. In the flat netlist it covers
the lanes' 7,156 registers as well. At SS flat timing 8 therefore took
``u_lane1/u_rx_gearbox/history[22]`` as its reference, with a late clock
arrival of 500.1 ps. Sign-off 10 measured the same ports against
``u_repeater_regs/lane_count[2]$_SDFFE_PN1P_/CLK``, whose late arrival is
475.5 ps. Every top input was therefore timed 24.7 ps late, and every top
output 24.7 ps early.

``scripts/flat_timing.tcl`` now reads, for each corner and mode, the
reference pins from the constraints that the top's sign-off timed
(``build/signoff/lttpr/timing/<mode>/<corner>/effective.sdc``). Each clock
must have exactly one reference pin, and that pin must be in the flat
netlist. The pins go to the top's constraints through their new proc
``top_outside``. Without ``::top_port_reference``, the proc calls
``at_mean_arrival`` as before, so the flow and sign-off read the same
constraints as before. Each session fails if the constraints never asked
for a reference that was read.

``make flat-timing-bad`` now also copies the FF func constraints with a
second core_clk reference pin, and the session fails with
``FAIL: core_clk has 2 reference pins`` (run on sign-off 10, rc 0).

The run
-------
``make flat-timing CHECK_THREADS=4`` on sign-off 10's netlists and
extraction (lane: sign-off 9). Every net was annotated at both corners.
Lines of ``build/flat17.log``::

   note: the top's ports on core_clk count from u_repeater_regs/lane_count[2]$_SDFFE_PN1P_/CLK, as in its sign-off
   FAIL: SS func setup: worst slack -25.1 ps, total negative -25.1 ps
   ok: SS func hold: worst slack +12.9 ps, total negative 0.0 ps
   FAIL: SS func u_lane0 group 2 input setup budget: the top misses it by 80.5 ps at u_lane0/rx_data[2]
   FAIL: SS func u_lane0 group 3 output setup budget: the top misses it by 47.3 ps at u_lane0/tx_data[3]
   FAIL: SS func u_lane0 group 4 output hold budget: the top misses it by 3.7 ps at u_lane0/eb_block[51]
   FAIL: SS func u_lane1 group 2 input setup budget: the top misses it by 71.0 ps at u_lane1/rx_data[2]
   FAIL: SS func u_lane2 group 2 input setup budget: the top misses it by 67.4 ps at u_lane2/rx_data[17]
   FAIL: SS func u_lane3 group 2 input setup budget: the top misses it by 77.4 ps at u_lane3/rx_data[6]
   FAIL: SS func u_lane3 group 4 output hold budget: the top misses it by 0.1 ps at u_lane3/eb_block[40]
   ok: SS shift setup: worst slack +362.0 ps, total negative 0.0 ps
   FAIL: SS shift u_lane0 group 6 output hold budget: the top misses it by 48.7 ps at u_lane0/eb_block[51]
   (lanes 1 to 3: 43.3, 40.4 and 45.1 ps)
   ok: FF func setup: worst slack +211.6 ps, total negative 0.0 ps
   FAIL: FF func hold: worst slack -7.1 ps, total negative -102.5 ps
   FAIL: FF func u_lane0 group 3 output setup budget: the top misses it by 1.0 ps at u_lane0/tx_data[18]
   FAIL: FF func u_lane0 group 4 input hold budget: the top misses it by 10.9 ps at u_lane0/lane_seed[21]
   (lanes 1 to 3: 8.2, 7.2 and 10.5 ps)
   FAIL: FF shift hold: worst slack -7.1 ps, total negative -102.5 ps
   FAIL: FF shift u_lane3 group 6 output hold budget: the top misses it by 12.5 ps at u_lane3/eb_block[13]

Against flat timing 8:

- SS func setup moved from -49.7 to -25.1 ps, and the receive input
  setup budget misses from 92.1 to 105.1 ps down to 67.4 to 80.5 ps.
- FF hold and the lane input hold budgets are unchanged.
- The lanes' transmit outputs (group 3) now miss their output setup
  budget by 47.3 ps at SS and 1.0 ps at FF. This is the same 24.7 ps
  shift, now on the output side.

Why the lane's view and flat timing still differ on the worst path
------------------------------------------------------------------
The worst path is ``tx_ready1`` into ``u_lane1/u_tx_gearbox/owed[8]``
(``build/checks/flat/SS_func_setup.rpt``). It runs through four of the
top's hold buffers and then the lane's own hold and input buffers.

- **Lane side.** In the flat timing, the lane's part of the path takes
  403 ps from its pin to the register. The capture clock takes 190.7 ps
  from the lane's clock pin, and setup is 24.1 ps. Together that asks
  236.4 ps from the pin.
- **The lane's SS view** (``lane_slow.lib``) asks 174.9 ps (``setup_rising``,
  fall), 61.5 ps less.
- **OCV, about 29 ps of the gap (estimate).** The view's constraint arcs
  carry no on-chip variation. ``flow/ocv_view.py`` scales only the
  clock-to-output arcs, and 5% on 403 ps of data plus 5% on 190.7 ps of
  clock is about 29 ps.
- **Input slew, the rest (not measured).** The view's constraints are
  scalars, written at the ideal input slew of a view without a driving
  cell. In the flat timing, a BUFx2 hold buffer on a long wire drives the
  lane's input. The rest of the gap is taken to be the lane's first buffers
  slowed by that slew. No run has separated the two parts.

At FF the same missing OCV on the hold arcs gives, by the same sum, about
7 ps on the receive and transmit inputs. That is the size of the flat FF
hold miss (-7.1 ps) and of the lane input hold budget misses (7.2 to
10.9 ps). This is reasoning from the reports and was not tested by a run.

The receive input setup budget misses are a budget conflict. The lane's
view asks about 79 ps of hold at ``rx_data`` at FF. The top meets it with
hold buffers, and at SS those buffers take the data past the lane's
setup window.

Open
----
Flat timing stays open. The fixes follow from the diagnosis but were not
made:

- views whose constraint arcs carry the sign-off's variation and depend
  on input slew, with the top repaired against them
- a lane input hold requirement, or budget window, that the top can meet
  without delaying the receive words past their setup budget.

Flat timing 10, on the top of sign-off 12 (top route 18)
--------------------------------------------------------
``make flat-timing CHECK_THREADS=4`` on sign-off 12 (lane: sign-off 9),
with the reference pins read as above. Every net was annotated at both
corners (``build/flat18.log``):

- SS func setup: -23.5 ps, at the same path as flat timing 9.
- SS func and shift hold: +13.0 ps.
- Receive input setup budget missed by 65.7 to 78.8 ps.
- Transmit output setup budget missed by 49.0 ps at SS and 1.9 ps at FF.
- Output hold budgets missed by up to 3.8 ps (func) and 48.8 ps (shift,
  at SS), and by up to 12.4 ps at FF (shift).
- FF hold: -6.0 ps.
- Lane input hold budgets missed by 7.1 to 10.7 ps.

The causes are those read above. The sized clock gates and the feeders
of top route 18 moved no figure by more than 1.7 ps.
