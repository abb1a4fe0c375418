# elastic buffer macros, stacked at the west end of the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row 0.27
set band [expr { 16 * $row }]

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getName]
  }
}
set macros [lsort -decreasing $macros]

# The LEF has every pin on the west edge, so the macros are mirrored about
# the y axis to face east, toward the receive logic.
set x [expr { double([$core xMin]) / $dbu }]
set y [expr { double([$core yMin]) / $dbu + $band }]
foreach name $macros {
  set inst [$block findInst $name]
  place_macro -macro_name $name -location [list $x $y] -orientation MY
  $inst setPlacementStatus FIRM
  set y [expr { $y + double([[$inst getMaster] getHeight]) / $dbu + 1.08 }]
}
