source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)

# netlist, parasitics and both modes' constraints
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $views/$design.v
link_design $design
read_spef $views/$design.spef

# Drivers of nets without loads, such as the tree's dummy loads and unused
# tie outputs, have no parasitics and are passed over.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found 0 partially unannotated drivers} $annotation] } {
  utl::error FLW 1520 "FAIL: $design.spef annotates some drivers in part\n$annotation"
}
set block [ord::get_db_block]
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { $name == "" || [string match Found* $name] } {
    continue
  }
  set driver [$block findITerm $name]
  if { $driver == "NULL" } {
    set driver [$block findBTerm $name]
  }
  if { $driver == "NULL" } {
    lappend unannotated $name
    continue
  }
  set net [$driver getNet]
  if { $net == "NULL" } {
    continue
  }
  set loads [concat [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm getIoType }] OUTPUT] \
    [lsearch -all -inline [lmap bterm [$net getBTerms] { $bterm getIoType }] OUTPUT]]
  if { [llength $loads] > 0 } {
    lappend unannotated $name
  }
}
if { [llength $unannotated] > 0 } {
  utl::error FLW 1521 "FAIL: $design.spef leaves [llength $unannotated] loaded drivers unannotated, [lrange $unannotated 0 9]"
}
read_sdc $views/${design}_func.sdc
read_sdc $views/${design}_shift.sdc

set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
set ports [lsort $ports]

# the abstract's signal pins
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if { $master == "NULL" } {
  utl::error FLW 1522 "FAIL: $design.lef has no macro $design"
}
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if { [lsearch {POWER GROUND} [$mterm getSigType]] >= 0 } {
    lappend supplies [$mterm getName]
  } else {
    lappend pins [$mterm getName]
  }
}
if { [lsort $pins] != $ports } {
  utl::error FLW 1523 "FAIL: the pins of $design.lef differ from the ports of $design.v"
}

# each corner's timing model
foreach corner {slow typical fast} {
  read_liberty -corner typical $views/${design}_$corner.lib
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if { $cell == "" } {
    utl::error FLW 1524 "FAIL: ${design}_$corner.lib has no cell $design"
  }
  set pins {}
  set iterator [$cell liberty_port_iterator]
  while { [$iterator has_next] } {
    set port [$iterator next]
    if { [$port is_bus] } {
      set members [$port member_iterator]
      while { [$members has_next] } {
        lappend pins [get_name [$members next]]
      }
      $members finish
    } elseif { [lsearch $supplies [get_name $port]] < 0 } {
      lappend pins [get_name $port]
    }
  }
  $iterator finish
  if { [lsort $pins] != $ports } {
    utl::error FLW 1525 "FAIL: the pins of ${design}_$corner.lib differ from the ports of $design.v"
  }
}
utl::info FLW 1526 "$design: netlist, SPEF, both SDC, LEF and three Liberty views read, [llength $ports] ports alike"
