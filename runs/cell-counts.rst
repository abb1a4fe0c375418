Cell counts and SCRAMBLER_WIDTH
===============================

Cells at the first synthesis of each level (ORFS synthesis with the
project's script, ASAP7 LVT, the two macros counted as cells), and the
lane's count for each accepted scrambler width on the same RTL.

=====================================  ========  ==============================
netlist                                cells     source
=====================================  ========  ==============================
lane, first synthesis, width 64        11,285    ``lane-place-1``
lane, width 32                         10,978    width sweep on the RTL of run 1
lane, width 64                         11,285    width sweep on the RTL of run 1
lane, width 128                        11,694    width sweep on the RTL of run 1
lane, width 128, integrated RTL        12,020    ``lane-place-4``
top's own cells, first synthesis       about 12,100  ``lttpr-place-1`` to ``-5``
=====================================  ========  ==============================

The width moves the lane by about 700 cells over its whole range, because
the keystream register and the XOR are 128 bits wide at every width and only
the LFSR's unrolled steps grow with it. Width 128 is the nearest to the
planned 22,000 cells and was set. The lane then stays at about 55% of the
plan and the top's own cells at about 86% of its 14,000, so the whole core
is near 60,000 placed cells against the planned 102,000. Nothing was added
or removed to move these figures. The floorplan follows the synthesized
areas (see the floorplan section of the specification).
