# Spare gates for metal-only changes, in eight clusters over the logic
# rows. Inputs are tied low and the gates are dont_touch; flops are left
# out because a dont_touch flop stops the tree builder.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cluster {NAND2x1 NAND2x1 NOR2x1 NOR2x1 AO22x1 OA21x2 XOR2x1 XOR2x1 INVx2 BUFx2}

# logic rows lie between the two macros
set west [$core xMin]
set east [$core xMax]
set middle [expr { ([$core xMin] + [$core xMax]) / 2 }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    if { [$box xMax] < $middle } {
      set west [expr { max($west, [$box xMax]) }]
    } else {
      set east [expr { min($east, [$box xMin]) }]
    }
  }
}
set columns 4
set rows 2
set step_x [expr { ($east - $west) / $columns }]
set step_y [expr { ([$core yMax] - [$core yMin]) / $rows }]

set spares {}
for { set column 0 } { $column < $columns } { incr column } {
  for { set row 0 } { $row < $rows } { incr row } {
    set x [expr { int($west + ($column + 0.5) * $step_x) }]
    set y [expr { int([$core yMin] + ($row + 0.5) * $step_y) }]
    set prefix spare_${column}_${row}
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend spares $tie
    set index 0
    foreach cell $cluster {
      set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] ${prefix}_$index]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $low
        }
      }
      $inst setLocation [expr { $x + ($index % 5) * 400 }] [expr { $y + ($index / 5) * 270 }]
      $inst setPlacementStatus PLACED
      lappend spares $inst
      incr index
    }
  }
}
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
utl::info FLW 941 "[llength $spares] spare cells in [expr { $columns * $rows }] clusters"
