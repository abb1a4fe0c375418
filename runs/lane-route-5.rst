Lane route 5, RTL after DR20
============================

The lane was rebuilt from synthesis on the RTL of commit ``213a2b5``
(``make lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route
lane-final lane-abstract``), four threads a stage and eight in detailed
routing, with three changes taken from lane route 4 and the first
sign-off run.

Changes
-------

- Channel-edge pins. Lane route 4 left its 120 router markers where the
  transmit block bus entered on M5 two tracks apart. ``flow/lane/pins.tcl``
  now places the 254 channel-edge pins itself, four M5 tracks apart from
  the east corner, in the order of the mean x of the cells that each pin
  serves.
- Scan enable tree. The resizer's tree for ``scan_en`` left up to 65
  enable pins on one buffer at 150 ps of slew, and the SE setup time grows
  with the slew. ``flow/lane/scan_enable_tree.tcl`` rebuilds it after the
  clock tree as trunk, branch and leaf buffers over balanced clusters of at
  most 24 pins (1,789 pins, 128 leaves, 16 branches, 4 trunks). On the
  placed database of lane route 4 it moved the worst scan enable hold at FF
  from -30.8 to +1.4 ps. Repair now keeps 20% of the slew limit and 10% of
  the capacitance limit in hand (``SLEW_MARGIN``, ``CAP_MARGIN``).
- Supply straps. The first sign-off run read 1.20% of drop at the east
  macro. The M5 straps now stand 2.7 um apart instead of 5.4 um. Rebuilt
  on the layout of lane route 4, that grid read 0.71% on VDD in the
  sign-off ``ir`` check. The drop is still at the macros, whose current
  reaches the straps through single V4 cuts on the macro's M4 stripes.

Results
-------

Synthesis gave 12,994 cells (1,826.8 um2 with scan flops counted), and
the floorplan a lane of 86.400 x 49.680 um, for a top die 237.60 um wide.
The tree's repair inserted 2,370 hold buffers, against 697 in lane route
4. Most of them sit on the receive and transmit block inputs and the
macros' write data, whose pins now stand above their flops: with the input
minimum delay at zero from the mean clock arrival, a short wire leaves no
hold margin. Global route ended with no overflow.

==========================  ===============  ===============  ===============
figure                      lane route 4,    this run,        this run,
                            final            global route     final
==========================  ===============  ===============  ===============
setup slack, SS             -20.5 ps         +14.7 ps         +11.1 ps
setup TNS, SS               -1,750 ps        0                0
hold slack, FF              -6.3 ps          +1.2 ps          +4.3 ps
worst setup endpoint        scan enables     clock gate ENA   clock gate ENA
cell area, utilization      2,574 um2, 66%   2,622 um2, 66%   2,654 um2, 66%
router markers              120              --               280
==========================  ===============  ===============  ===============

The scan enables no longer bind. The worst setup path ends on the enable
of the transmit scrambler's clock gate.

Detailed route took 65 minutes on eight threads (39 in lane route 4), and
the markers fell more slowly::

    8040  2812  2177  594  406  344  298  280  280

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0     16      0      3      0
    EOL                 11      0      3      0      5      0      0
    Metal Spacing        5      0     14      0      4      0     20
    Short               34      2     12      1     19      0     30
    eolKeepOut          39      0     13      0     49      0      0

Of the 280 markers, 257 sit in the north-east corner (x above 65 um, y
above 40 um). That corner is the band above the east macro, where the 137
east pins leave on M4 one track apart, and the channel-edge pins now reach
into it from the north. The tx_block pins themselves are clean. The
channel-edge pins should end clear of the east band, which needs a new
placement of the lane.

Routing repair
--------------

The first sign-off run of this layout found shorts between supply and
signal on M5 at the channel edge. The M5 straps ran to the die edge, and
about 30 of the channel-edge pins, which the pin script placed on tracks
without looking at the grid, stood on a strap. ``make lane-eco``
(``flow/lane/eco.tcl``) now runs on the router's own database: it cuts
the straps back to 0.48 um below the channel edge, 0.6 um above the last
rail's vias, drops the pin pieces above the cut, and routes again from
their guides the 147 nets that carry a router marker, on six threads with
eight iterations. No pin moved, so the top's view of the lane is
unchanged. A first version of the repair left the straps' pin pieces at
the edge as stubs, which the second run corrects::

    1117  423  363  262  199  178  154  143  91

After the repair the final report reads +11.4 ps of setup at SS and
+3.9 ps of hold at FF, and 91 markers remain, all in the north-east
corner. The channel-edge pins must skip the straps' tracks and end clear
of the east band at the next placement of the lane.

Views
-----

``make lane-abstract`` wrote the LEF and the three Liberty views from the
final database after the repair. The top was placed and routed on the views
written before it, which have the same pins. Its sign-off and flat timing
read the views and the netlist written after the repair. The LEF obstructs M1 to M4 in full and M5 by the lane's own
shapes, bloated by the spacing rule (``flow/abstract.tcl``). In a global
route of the earlier top with such an abstract, M6 over the lanes kept its
full capacity (604,150 against 409,045) and the overflow fell from 445 to
84 in five iterations. The picture ``runs/lane.png`` is drawn from this
run's GDS.

Not run or not checked
----------------------

The 91 markers left after the repair were not removed. The lane's
sign-off runs on this layout are recorded in sign-off 2.
