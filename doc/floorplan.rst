Floorplan
---------

The die is set by the lane array and the keep-out. The four lanes stand in
a 2 by 2 array at the west of the core, with the north row mirrored about
the x axis so that both rows face the central channel with the same
corner. The keep-out takes the east fifth of the width and the south third
of the height, and the array ends one channel west of it. The top's own
logic takes the channels, a band along the north edge and the column north
of the keep-out, which also holds the eight deskew macros.

Each lane is one macro tall with a band of rows above and below.
``u_eb/u_ram_lo`` stands at the west end, mirrored to face east (MY), and
``u_eb/u_ram_hi`` at the east end, facing west (R0). Both are vertically
centred. Receive words enter on the west edge in the band away from the
channel and pass the west macro through the bands. The outgoing block bus
and its handshakes leave on the east edge, in the band between the east
macro and the channel edge, so that the east lanes' buses run straight into
the deskew column. Every other pin is on the channel edge on M5, at least
four tracks apart, on tracks clear of the M5 supply straps and west of the
east macro by 4.32 um, in the order of the mean x of the cells each pin
serves. At two tracks apart the transmit block bus left the lane's router
no room for its vias down to M4, and pins over the east band, where the
east pins leave on M4 one track apart, left the router's markers of lane
route 5 in that corner.

Lane size
~~~~~~~~~

The rows are sized for 54% utilization of the synthesized cell area, with
every flop counted as its scan twin. The two macros add their area with a
1.08 um halo on the sides that face rows. The lane's height is then the one
free choice. It is taken from the multiples of 2.16 um for which the top's
die comes out smallest, and the width follows from the core area. Widths
are kept on 1.728 um and heights on 2.16 um, so that mirrored copies stay
on the top's tracks and rails.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized cell area, scan flops
     - 1,826.8 um2
   * - rows at 54%
     - 3,383.0 um2
   * - two macros with halos, 2 x 9.44 x 30.16 um
     - 569.4 um2
   * - lane die (core plus 1.08 um margins)
     - 86.400 x 49.680 um (4,292.4 um2)

Die
~~~

With lane width w, lane height h, channel c = 8 um, margin m = 1.08 um and
a north band n of at least 4.32 um, the array needs a die width of
(m + 2w + 2c) / 0.8, because it must end one channel west of the
keep-out, and the 2:1 outline needs a width of 2 (2m + 2h + c + n). The
lane's aspect is chosen so that the first bound, which grows with the lane
width, is just above the second. The width is rounded up to 4.32 um, so
that the height stays on 2.16 um.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - width needed by the array
     - 237.4 um
   * - width needed by the height
     - 227.7 um
   * - die
     - 237.60 x 118.80 um (28,226.9 um2)
   * - keep-out, south-east
     - 47.52 x 39.60 um
   * - channels between lanes and to the keep-out
     - 8 um (12 um at most)

The deskew macros stand in two rows of four in the column, pins facing
west, with a gap between the rows for the release logic.
The north row holds the north lanes' pairs and the south row the south
lanes' pairs. The east lanes' pairs take the two west columns, nearest
their bus pins, and the west lanes' buses cross over the east lanes on M6
and along the central channel to the two east columns.

The top's receive words enter on the west edge beside their lane's row,
and its transmit words leave on the east edge above the keep-out, lane 0
northmost. ``core_clk`` enters on the south edge beside the keep-out. The
AUX, register port, reset and scan pins are on the north edge, with
``scan_en`` at the middle of it, from where its tree reaches the lanes and
the deskew column alike. No row comes within 0.54 um (two rows) of the
keep-out, so that no cell's wiring runs against its obstruction.

Top utilization
~~~~~~~~~~~~~~~

The 54% binds the lane's rows, which set the die. The top's rows are the
core less the lanes and macros with their halos and less the keep-out.
The top's cells fill only about 41% of them, because the die cannot
shrink further without moving the array into the keep-out (DR11).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - top's cells at placement
     - 1,958.6 um2
   * - top's rows, the cells divided by the utilization
     - about 4,770 um2
   * - top's utilization at placement, from the floorplan check
     - 41.1%

These sizes come from the lane's synthesis, from lane placement 4 and
from top route 5 in the run records.
