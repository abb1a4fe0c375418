source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set problems {}

# constraints as written, with the scan ports
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if { [string match "*not found*" $line] } {
    lappend problems "constraint matches nothing: $line"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# An endpoint fed only by an asynchronous input is bounded by its
# set_max_delay, which check_setup does not count.
set asynchronous [expr { [info exists ::env(ASYNC_INPUTS)] ? $::env(ASYNC_INPUTS) : {} }]
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  set name [string trim $line]
  if { $name == "" || [string match "Warning:*" $name] } {
    continue
  }
  set bounded 1
  foreach start [get_fanin -to [get_pins $name] -startpoints_only] {
    if { [get_full_name $start] ni $asynchronous } {
      set bounded 0
    }
  }
  if { !$bounded } {
    lappend problems "unconstrained endpoint $name"
  }
}

# macros and hardened blocks
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "macro [$inst getName] outside the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend problems "macro [$inst getName] off the manufacturing grid"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend problems "macro [$inst getName] is not fixed"
  }
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach other [$block getInsts] {
    if { [[$other getMaster] isBlock] && [$inst getName] < [$other getName] } {
      set a [$inst getBBox]
      set b [$other getBBox]
      if { [$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin] } {
        lappend problems "macros [$inst getName] and [$other getName] overlap"
      }
    }
  }
}

# supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr open
    }
  }
}
if { $open > 0 } {
  lappend problems "$open supply pins unconnected"
}

# figures
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr cells
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
}
set report [open $::env(REPORTS_DIR)/3_place_figures.txt w]
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    set check [dict get {max setup min hold} $delay]
    if { [llength $paths] == 0 } {
      lappend problems "no $check path at $corner"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $delay]]
    puts $report [format "%s %s: worst slack %.1f ps, tns %.1f ps, at %s" $corner $check $slack $tns $endpoint]
  }
}
puts $report [format "cells %d, cell area %.1f um2, slvt %d (%.1f%%)" $cells $area $slvt [expr { 100.0 * $slvt / $cells }]]
close $report
puts [exec cat $::env(REPORTS_DIR)/3_place_figures.txt]

if { [llength $problems] > 0 } {
  foreach problem $problems {
    puts "FAIL: $problem"
  }
  exit 1
}
puts "placement gate passed"
