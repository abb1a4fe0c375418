source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
write_db $::env(OBJECTS_DIR)/congestion.odb

# M6 over the east lanes: guide length on M6 inside their outline,
# against one wire on every M6 track across it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch 0.064
set east_lanes {}
foreach name {u_lane1 u_lane3} {
  lappend east_lanes [[$block findInst $name] getBBox]
}
set demand 0.0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if { [[$guide getLayer] getName] != "M6" } {
      continue
    }
    set box [$guide getBox]
    foreach lane $east_lanes {
      set x0 [expr { max([$box xMin], [$lane xMin]) }]
      set x1 [expr { min([$box xMax], [$lane xMax]) }]
      set y0 [expr { max([$box yMin], [$lane yMin]) }]
      set y1 [expr { min([$box yMax], [$lane yMax]) }]
      if { $x1 > $x0 && $y1 > $y0 } {
        set demand [expr { $demand + double($x1 - $x0) / $dbu }]
      }
    }
  }
}
set capacity 0.0
foreach lane $east_lanes {
  set capacity [expr { $capacity + double([$lane getDX]) / $dbu * floor(double([$lane getDY]) / $dbu / $pitch) }]
}
utl::info FLW 971 [format "M6 over the east lanes: %.0f um of guides on %.0f um of tracks (%.1f%%)" \
  $demand $capacity [expr { 100 * $demand / $capacity }]]
