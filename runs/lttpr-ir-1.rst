Top drop 1, grid study for the deskew column (DR9)
==================================================

The top's limit is 1.5% static drop per rail at SS (0.63 V), with M9 feed
points 25 um apart along every M9 strap of each rail. The grids below were
built in a scratch OpenROAD session on the tree database of top route 3
(``pdngen -ripup``, then the grid script, then ``pdngen``) and measured
there. The new grid is ``flow/lttpr/pdn.tcl`` from commit ``bdcb692`` on.

Measurement
-----------

Sign-off's ``ir`` check cannot run before routing. On both databases it
stopped with::

   ERROR ir           0 of 1 items passed, 183 s
           error run: extraction found no routed net; see .../parasitics/SS.log
   [WARNING RCX-0107] Nothing is extracted out of 16038 nets!

Its ``grid`` check passed (7 of 7 items) on the old and the new grid. The
drop was therefore measured with PSM, set up as sign-off's own ``ir``
scripts set it up: sign-off's resistances (M8 and M9 0.401 ohm a square,
V4 and V5 11.8 ohm, V6 and V7 8.2 ohm, V8 6.3 ohm a cut), the M9 supply
pins turned into wires, and the feed points as the only pins. Each feed
point is a square of 1.6 um, the size that the flow's own drop analysis
gives its points. The deskew macros draw 3 mW each, the lanes 22.7 mW each
(their own sign-off figure) and the top's cells 7.7 mW at the default
activity, 122 mW in all, or 194 mA a rail. The figure of a region is its
worst pin.

Cause
-----

The lanes draw 144 mA of the 194 mA a rail, so most of the mesh current
passes the column's neighbours, and the column has only 12 feed points a
rail (four M9 straps a rail, three points each). Setting the resistance of
a group of layers to nearly zero on the old grid shows where the drop is:

============================  ===============  ===============  ===============
old grid, layers at ~0 ohm    deskew macros    column cells     lanes' pins
============================  ===============  ===============  ===============
none                          4.61 / 5.30%     3.98 / 4.69%     3.11 / 3.83%
M8, M9 and V8                 1.09 / 1.13%     1.55 / 0.56%     2.76 / 2.76%
M9 alone                      1.29 / 1.35%     1.74 / 0.58%     2.82 / 2.82%
M8 alone                      1.48 / 2.59%     1.63 / 1.72%     2.79 / 3.94%
M5 to M7 and V5 to V7         2.41 / 3.61%     2.68 / 3.48%     1.74 / 2.75%
M4 and V4                     3.43 / 4.18%     3.87 / 4.08%     3.11 / 3.83%
============================  ===============  ===============  ===============

Figures are VDD / VSS. The M8 and M9 sheet between feed points is most of
the column's drop. The M8 gap over the central channel also crosses the
south macros, where VDD has no M8 strap for 11.4 um. The macros'
M4 stripes reach the M5 straps by single V4 cuts, which carried up to
0.64 mA each (7.6 mV, 1.2% of the supply). The lanes' pins are set by the
four-row stacks and the lanes' own M5 straps, and a stack level carried
up to 1.17 mA. On a grid with wider M9 straps, stacks of eight rows took
the lanes' pins only from 2.86 / 3.23% to 2.51 / 2.93%.

Changes
-------

* M9 straps 1.592 um wide, 5.184 um apart (were 1.6 um, 12.96 um apart).
  Each deskew macro column has an M9 strap of each rail over it, and the
  feed points rise from 68 to 167 a rail.
* M8 straps 1.98 um wide, 1.0 um apart within a pair (were 1.6 and 1.6).
  The offset formula now uses the strap width, and the gap between pairs
  still holds the central channel. The deck allows 2 um at most on M8.
* M5 straps over the deskew macros every 0.54 um (were 1.08 um), which
  doubles the V4 cuts.
* The macro grid has no halo above the macros and connects M2 to M5. With
  the halo, the row above the south macros had no M5 strap and reached
  1.82% on VDD.

Over the lanes nothing changes except the M8 width. No M5, M6 or M7 strap
was added outside the macro column.

Results
-------

========================  ===============  ===============
region                    old grid         new grid
========================  ===============  ===============
deskew macros             4.61 / 5.30%     0.93 / 1.33%
column cells              3.98 / 4.69%     0.79 / 0.69%
channels and band         3.02 / 3.25%     1.97 / 2.14%
lanes' pins               3.11 / 3.83%     2.83 / 2.87%
feed points a rail        68               167
pdngen warnings           none             152 PDN-0195
M6 pads over a lane       240              240
M6 tracks crossed a lane  48               50
========================  ===============  ===============

The PDN-0195 warnings remove two VSS V4 cuts where the west M5 strap of
each macro crosses its 19 VSS stripes. Both scratch sessions also gave
PDN-0183, because the voltage domain was defined again. The M6 counts are
per lane, and a track counts if a stack pad blocks it at some point.

The result depends on how a feed point is modelled, because PSM ties every
M9 node inside the point's square to the supply:

========================  ===============  ===============
new grid                  1.6 um squares   0.4 um squares
========================  ===============  ===============
deskew macros             0.93 / 1.33%     2.96 / 4.70%
column cells              0.79 / 0.69%     2.57 / 3.77%
channels and band         1.97 / 2.14%     2.46 / 3.04%
lanes' pins               2.83 / 2.87%     2.90 / 3.63%
========================  ===============  ===============

With 0.4 um squares the old grid read 5.97 / 9.20% at the macros. The
flow's own analysis (``-vsrc`` with 1.6 um points, the M9 pins left as
pins) read the new grid at 2.26 / 2.78% (macros), 1.89 / 2.32% (column),
2.16 / 2.47% (channels) and 2.83 / 3.15% (lanes' pins), and the old grid
within 0.1 points of the first table.

Open
----

* Sign-off's ``ir`` has not judged either grid, and the size that it gives
  a feed point is not known. The column meets 1.5% only with 1.6 um
  points.
* The channels (about 2.1%) and the lanes' pins (about 2.9%) fail under
  every model. The central channel has no M8 of the mesh, and the lanes
  are limited by four-row stacks and their own M5 straps.
* pdngen's channel repair puts a narrow M8 pair across the central
  channel in the old grid (0.8 um) and the new one (0.99 um), with stacks
  to the channel's M5 straps.
* At the lanes' power from their flow report (33.3 mW) the lanes' pins
  read 4.14 / 4.21%. The column did not change.
* Routing was not run on the new grid, so its cost to M5 over the macros
  and to the global route is not measured.
