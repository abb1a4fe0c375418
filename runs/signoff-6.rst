Sign-off 6
==========

Whole sign-off runs of the top of top route 11 on the 54% outline, and of
that top with the ECO's lanes. Each ran as ``signoff run signoff/NAME.toml
-j N --out build/signoff/NAME`` on the layouts in the build folder, not from
a clean checkout; the top's run had ``--record`` and wrote its 15 figures to
``runs/signoff.csv``. The lane and the ECO lane were not run again; their
runs are those of sign-off 5.

=========  ===================================================================  ==============
level      verdict                                                              record
=========  ===================================================================  ==============
lttpr      SIGNOFF OPEN lttpr: 26 passed; open: ir, slack, electrical           lttpr-route-11
lttpr_eco  SIGNOFF OPEN lttpr_eco: 25 passed; open: frozen, macros, ir, slack,    this record
           electrical
=========  ===================================================================  ==============

Top
---

====================================  =================================  ==============================
figure                                sign-off 4 (top route 6,            sign-off 6 (top route 11,
                                      earlier outline)                    54% outline)
====================================  =================================  ==============================
die area                              28,226.9 um2                        27,083.9 um2 (goal 27,100)
port skew at SS, core_clk             74.1 ps, 210 registers over         36.0 ps, none over 47 ps
clock slew at TT                      117.1 ps, 19 pins over              23.7 ps, none over 60 ps
setup at SS                           +10.2 ps                            -206.6 ps (scan enable)
hold at FF                            +5.4 ps                             +2.8 ps
slew at SS                            3 pins, up to 0.340 ns              29 pins, up to 0.678 ns
drop, VDD / VSS                       1.55% / 1.68%                       2.87% / 1.84%
router markers, DRC, LVS              0, clean, clean                     0, clean, clean
cells of the top's own                --                                  11,898 (buffers and ties aside)
power on the workload                 167.3 mW                            167.7 mW
====================================  =================================  ==============================

The clock gates copied by location (top route 10) close both clock items::

   port_skew/func/SS/core_clk pass 0.03603 ns (at most 0.04705), u_aux_snoop/downstream_data[10]$_DFFE_PP_/CLK at 0.42, mean 0.384; 0 of 2777 port registers over
   slew/func/TT pass 23.664 ps (at most 60), u_aux_snoop/command[2]$_SDFFE_PN0P_/CLK; 0 of 2865 pins over

Their pending rows are removed. The equivalence and gate-level simulation
checks pass with the 41 gate copies in the netlist.

The setup misses are on the scan enable, which ``func`` times against
``core_clk`` at 40% of the period after the mean clock. The five worst
paths of the report all run from ``scan_en`` to clock gate SE pins::

   setup/func/SS fail -0.20657 ns (at least 0), scan_en to u_deskew/g_types[0].u_type_gate/u_cell/SE; 38 of 10197 endpoints miss, by 4.709 ns in all
   setup/func/TT fail -0.069386 ns (at least 0), scan_en to u_deskew/g_types[0].u_type_gate/u_cell/SE; 18 of 10197 endpoints miss, by 0.8857 ns in all

The slew misses lie on the same net, at the inputs of the scan enable
branch buffers that the first repair round made (up to 0.678 ns at
``scan_en_gates_branch_5/A``). The cause is in top route 11's record: the
branches stand at their groups' leaves, and the root net that reaches them
over the die is driven by a BUFx6f that the round's slew repair put in.
The fix is a tree for that net (branches fed from buffers beside them, or
a level between the root and the branches), which was not run.

The drop rose. The VDD peak is at ``tree_clock_delay_14346``, a BUFx24 of
the lanes' clock branch in the south row at (183.9, 1.9) um beside the
``core_clk`` pin, and the VSS peak at the deskew macros of lane 2. These
causes were not looked into further. The limit note on the macros' power
stands (sign-off 5).

ECO top
-------

The first run of ``signoff/lttpr_eco.toml`` stopped its ``frozen`` check
with "frozen.start is the final layout itself": the configuration read the
top's own database as its layout. It now reads the copy that ``make
lttpr-eco-gds`` writes, and [frozen] compares that copy with the top's
database. The ``macros`` check failed on the lane's abstract::

   fail lef/lane: 1 differences from the LEF that the layout was made with: the obstructions on M5

The ECO routed 123 of the lane's nets again with M5 free, so its abstract's
M5 obstructions differ from those of the frozen lane that the top was
routed against. This is listed in ``signoff/pending``. The ECO's routing
would have to keep the lane's M5, or the top's wiring over the lanes be
checked against the ECO lane's M5; neither was done. The deck and LVS on
the top's GDS with the ECO lanes' layout merged in both pass.

Sign-off stops [frozen] with the same error when its start and the layout
are equal databases, and for the ECO top they are equal by design. The
item is listed with a ``tool:`` reason, and ``make lttpr-eco-gds`` now
compares the copied database with the top's (``cmp``), which fails on a
different database (seen on the top's tree database). The run before
recording ended::

   SIGNOFF FAIL lttpr_eco (not signed off): 25 passed; failed: record; open: frozen, macros, ir, slack, electrical; not applicable: antenna, rebuilt, faults

The record check failed only because ``runs/signoff.csv`` had no row for
the configuration. The run with ``--record`` wrote its figures and ended::

   SIGNOFF OPEN lttpr_eco (not signed off): 25 passed; open: frozen, macros, ir, slack, electrical; not applicable: antenna, rebuilt, faults, record

Its open items are the top's (drop, setup and slew on the scan enable net)
with the two above.

Not run
-------

The release run, ``make handoff`` for the top, and a clean-checkout build.
