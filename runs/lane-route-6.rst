Lane route 6, pins clear of the straps
======================================

The lane was placed again from its floorplan on the frozen RTL (commit
``213a2b5``) with two changes taken from lane route 5 and the second
sign-off run, and routed through GDS (``make lane-floorplan lane-place
lane-cts lane-grt lane-route lane-final lane-abstract``), four threads a
stage, eight in detailed routing and six in the routing repair.

Changes
-------

- Channel-edge pins. In lane route 5, 257 of the 280 router markers and
  every short sat in the north-east corner, where the channel-edge pins
  reached over the band that the east pins leave on M4 one track apart,
  and about 30 pins stood on M5 supply straps. ``flow/lane/pins.tcl`` now
  places these pins at least four M5 tracks apart on tracks clear of the
  straps (strap width plus the M5 spacing on each side), ending 4.32 um
  west of the east macro::

      [INFO FLW-0925] channel edge pins from x = 4.620 to 72.492 um

- Supply straps. Sign-off's ``ir`` read 0.71% on VDD at 2.7 um between
  straps. A grid study on the final database of lane route 5
  (``pdngen -ripup``, then sign-off's ``ir`` alone) read 0.49% / 0.50%
  at 1.8 um and 0.43% / 0.33% at 1.35 um, so the straps now stand
  1.35 um apart. Signal routing used 2.2% of M5 in lane route 5 and 3.1%
  in this run.

Results
-------

Global route ended with no overflow. The tree's repair inserted 2,677
hold buffers (2,370 in lane route 5). Detailed routing took 45 minutes on
eight threads, and the router was clean after its eighth iteration::

    8473  2130  1782  88  11  10  10  0

The routing repair then cut 126 M5 straps back from the channel edge and
found no net with a marker to route again. Its router ended with none.

==============================  ===============  ===============
figure                          lane route 5     this run
==============================  ===============  ===============
router markers, final           91               0
sign-off setup slack, SS        +9.3 ps          +13.0 ps
sign-off hold slack, FF         +3.9 ps          +4.0 ps
sign-off drop, VDD / VSS        0.74 / 0.70%     0.43 / 0.33%
sign-off DRC violations         13               0
LVS shorts                      13               0
placed cells                    16,829           16,216
utilization                     66%              66.2%
==============================  ===============  ===============

The sign-off figures in the middle column are from the whole run of this
layout before the slew repair below (``signoff run signoff/lane.toml
-j 4``). Its ``routing``, ``lvs``, ``drc`` and ``ir`` checks pass, and they
failed only on their pending rows from lane route 5, which were removed.

Slew repair
-----------

That run's ``electrical`` check found 40 pins at SS over the 0.32 ns slew
limit, up to 0.342 ns, and 61 at FF, up to 0.362 ns, all on fanout nets of
the receive descrambler (``u_rx_scrambler/_1967_/A`` the worst). The repair
after global route had met them with its 20% margin, so the routed wires
are about 40% slower there than the global route's estimate.

The routing repair stage now also repairs slew and timing on the routed
lane (``flow/repair_routed.tcl``): parasitics extracted from the router's
database, read at each corner, ``repair_design`` with the flow's 20% slew
and 10% capacitance margins, ``repair_timing`` with 5 ps margins,
``detailed_placement``, the wires of every net of a new, resized or moved
cell destroyed, and the global route's incremental mode around the edits.
It found 9 slew violations (9 buffers) and 7 hold endpoints under the
margin (7 buffers), and routed 460 nets again::

    1547  158  112  1  0

The first tries extracted the parasitics in the same session, and their
detailed router reached over 223,000 markers at 30% of its first
iteration, with or without the repair, and also with the global route's
guides read first. With the parasitics read from a file that a session of
its own extracted (``flow/extract.tcl``), the router saw no marker on the
unchanged database, so the stage now extracts in a separate session. A
try that kept the changed nets off M5 stopped the global router
(``removeWireUsage`` out of range) and was not kept.

The abstract written after the repair has the same pins as the one before
it, and its M5 obstruction covers exactly the same area (compared as
merged regions), so the top, which was placed on the earlier abstract,
sees the same lane.

==============================  ===============  ===============
figure                          before repair    after repair
==============================  ===============  ===============
slew pins over, SS / FF         40 / 61          0 / 0
setup slack, SS                 +13.0 ps         +13.7 ps
hold slack, FF                  +4.0 ps          +7.6 ps
==============================  ===============  ===============

The figures after the repair are from ``signoff run signoff/lane.toml
--only electrical,slack``. The lane's whole sign-off run on this layout is
recorded in sign-off 3.
