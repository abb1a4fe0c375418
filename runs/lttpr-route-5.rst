Top route 5, deskew macro clocks and the crossing (DR8)
=======================================================

The top was built again from synthesis on the frozen RTL (commit
``213a2b5``) against the abstract of lane route 6, four threads a stage,
eight in detailed routing and in the repair stage.

Cause
-----

Top route 4 inserted 4,744 hold buffers after the tree, and the worst
hold endpoint before that repair was the deskew macros' write data at
-174.9 ps at FF. A timing session on its tree database showed why::

    clkbuf_leaf_29_core_clk_regs/Y   fanout 25   222.89 fF   179.56   394.15
    u_deskew/u_ram_hi0/u_macro/wclk                          125.65   519.80
    u_deskew/g_input[0].block[119]$_DFF_P_/CLK                        273.58

The hook had hung the macros' clock pins on the nearest register leaf,
which put four macros and 17 registers on one leaf across the north row
of the column. The macros took their clock about 250 ps after the input
registers that drive their write data, and about twenty hold buffers went
on every write data bit. The global route's overflow (434 tracks) sat at
x = 190 um, the west face of the first macro column, where those buffers
and the buses cross into the column.

Changes
-------

- Macro clocks (``flow/lttpr/cts_repair.tcl``). Each deskew macro gets a
  BUFx24 of its own beside its clock pins, fed from the clock net of its
  lane's input clock gate, so the macro takes its clock a buffer after
  the gate's input and the input registers theirs through the gate and
  its tree. A first try fed each macro's buffer from the net above its
  register leaf and still found 1,659 hold endpoints, because the
  register tree's long upper nets made that net late at FF.
- Scan enable. The clock gates' SE pins (28) get six-pin clusters of
  buffers under one fed from the port buffer, the lanes' four scan_en
  pins one buffer, and the registers' enables the lane's balanced tree
  (``flow/lane/scan_enable_tree.tcl``). The reg_clk clock gates' SE pins
  join the reg_clk scan flops under the one-period bound in
  ``constraints/lttpr_scan.sdc``, since they missed the 941 ps crossing
  bound by 36 ps in sign-off.
- Grid. The stacks from the macro grid's M5 straps to M8 take four cuts a
  layer, as elsewhere in the top. Full-width stacks merged their M6 pads
  beyond the deck's 0.64 um maximum width and blocked M6, the only
  horizontal layer over the macros.
- Routing. Detailed routing may run ten iterations, and the repair stage
  of the lane (``flow/repair_routed.tcl``, ``make lttpr-eco``) runs after
  it on parasitics extracted in a session of its own.

Results
-------

======================================  ===============  ===============
figure                                  top route 4      this run
======================================  ===============  ===============
hold endpoints after the tree, FF       1,686            931
worst hold after the tree, FF           -174.9 ps        -71.9 ps
hold buffers of the tree's repair       4,744            2,003
setup after the tree's repair, SS       -31.7 ps         +33.5 ps
global route overflow                   429 (434)        0
setup / hold at global route            -142.6 / -58.6   -4.7 / -2.9 ps
detailed route, markers by iteration    14040 5108 5235  7553 1276 913
                                                         63 18 17 17 1
                                                         1 1 1
======================================  ===============  ===============

The global route needed 11 of its 30 extra iterations and ended with M6
at 26.4% and M2 and M4 at 42%. A trial of the same changes on the lane
abstract of lane route 5 also ended without overflow. Its detailed route
fell to 126 markers in five iterations and then stayed at 124 to 125
through the eleventh (7886, 1431, 1207, 208, 126, 125, ..., 124). DR8 is closed without the two-beat fallback.

The router's last marker is an M5 spacing to the keep-out's obstruction
at (212.6, 39.6) um, on ``u_deskew/_01622_``, a net of a cell in the row
next to the keep-out.

The repair stage (``make lttpr-eco``) read -67.7 ps of setup and -7.6 ps
of hold on the extracted wires. It fixed 339 slew violations (125
buffers, 136 resized cells) and 152 hold endpoints (154 buffers), left
setup at -10.3 ps on five scan enable endpoints
(``lane_seed_out[15]$_DFF_P_/SE`` the worst), and routed 1,588 nets
again. Its detailed router took over 45 minutes for the first three of
its eight iterations (12884, 1302, then 939 at 70%), and it was stopped
to keep this pass within the session. The final database is therefore
the router's own, with fill (``lttpr-route`` now keeps that result, and
``lttpr-eco`` stays a separate target).

Final
-----

Detailed routing took 71 minutes on eight threads. The final report,
with each corner's SPEF read, gives::

    slow setup: worst slack -37.9 ps, tns -255.5 ps, at lane_seed_out[15]$_DFF_P_/SE
    slow hold: worst slack 13.1 ps, tns 0.0 ps, at u_aux_snoop/aux_field_data[10]$_DFFE_PP_/SI
    fast hold: worst slack -7.6 ps, tns -209.9 ps, at u_deskew/g_input[3].block[44]$_DFF_P_/D

Sign-off reads -28.8 ps of setup and -7.6 ps of hold (sign-off 3). The
top has 17,106 standard cells at the end (2,382 um2), and 299,303 um of
wire. ``make lttpr-sources`` wrote the same feed points as before, since
the M9 straps did not move. The floorplan check passes on this placement
(41.1% of the top's rows used) after a fix to how it finds the north row.

Not run or not checked
----------------------

Flat timing was not run on this layout. The three LVS shorts and the
four deck violations of sign-off 3 were not located to their nets. The
scan enable setup miss at ``lane_seed_out[15]`` and the clock slew on the
deskew output registers' branches were not diagnosed further.
