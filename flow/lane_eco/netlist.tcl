# Signal netlist of a database for flow/lane_eco/compare.py. Cells
# without signal pins (fill, taps) are left out.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_DUMP_ODB)
set block [ord::get_db_block]
set stream [open $::env(ECO_DUMP_FILE) w]

foreach lib $::env(LIB_FILES) {
  puts $stream "lib\t$lib"
}

proc net_name { object } {
  set net [$object getNet]
  if { $net == "NULL" } {
    return -
  }
  return [$net getName]
}

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  puts $stream "port\t[$bterm getName]\t[$bterm getIoType]\t[net_name $bterm]"
}

set cells 0
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    lappend pins "pin\t[[$iterm getMTerm] getName]\t[[$iterm getMTerm] getIoType]\t[net_name $iterm]"
  }
  if { $pins == {} } {
    continue
  }
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set flags [expr { [$master isBlock] ? "block" : "core" }]
  if { [$inst isDoNotTouch] } {
    append flags ",dont_touch"
  }
  puts $stream "inst\t[$inst getName]\t[$master getName]\t$flags\t$x\t$y\t[$inst getPlacementStatus]"
  puts $stream [join $pins "\n"]
  incr cells
}
close $stream
utl::info FLW 1301 "$cells cells of [file tail $::env(ECO_DUMP_ODB)] written to [file tail $::env(ECO_DUMP_FILE)]"
