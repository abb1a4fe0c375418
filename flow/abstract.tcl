# Timing view and abstract of the lane for the top, one corner a session:
# with both corners loaded the fast view gets the slow clock-to-output.
# The port drivers are left out, since the model would count them into
# every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$source.odb

set corner $::env(CORNERS)
set constraints [open $::env(SDC_FILE)]
set text [read $constraints]
close $constraints
set filtered [open $::env(OBJECTS_DIR)/abstract_$corner.sdc w]
foreach line [split $text "\n"] {
  if { ![string match set_driving_cell* [string trim $line]] } {
    puts $filtered $line
  }
}
close $filtered

# The routed lane is timed with propagated clocks and port budgets taken
# from its tree. Its SPEF is read again after the constraints, because the
# port loads that they set are timed wrongly until then.
source $::env(PLATFORM_DIR)/setRC.tcl
if { $source == "3_place" } {
  read_sdc $::env(OBJECTS_DIR)/abstract_$corner.sdc
  estimate_parasitics -placement
} elseif { $source == "6_final" } {
  set ::clock_tree_built 1
  read_spef $::env(RESULTS_DIR)/6_final.spef
  read_sdc $::env(OBJECTS_DIR)/abstract_$corner.sdc
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  utl::error FLW 1102 "abstract from $source: only 3_place and 6_final are supported"
}

file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name lane_$corner $::env(ABSTRACT_DIR)/lane_$corner.lib

# the sign-off's 5% on-chip variation on the clock-to-output arcs
set ocv [dict get {slow 1.05 typical 1.0 fast 0.95} $corner]
if { $ocv != 1.0 } {
  puts [exec python3 [file join [file dirname [info script]] ocv_view.py] $::env(ABSTRACT_DIR)/lane_$corner.lib $ocv]
}
# M1 to M4 are obstructed in full. The routed lane's M5 is obstructed by
# its own shapes, bloated by the spacing rule: above an obstruction that
# covers all of M5 the top's global router halves M6, which it takes for a
# fat-via layer, and the block buses could not cross the east lanes. From
# placement M5 holds no wiring yet, so that abstract keeps all of it.
if { $corner == "slow" } {
  set lef_file $::env(ABSTRACT_DIR)/lane.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  if { $source == "6_final" } {
    write_abstract_lef $::env(OBJECTS_DIR)/lane_shapes.lef
    set stream [open $::env(OBJECTS_DIR)/lane_shapes.lef]
    set shapes [read $stream]
    close $stream
    set obstructions [string range $shapes [string first "\n  OBS" $shapes] end]
    if { ![regexp {LAYER M5 ;\n((?:\s*RECT [^\n]*\n)+)} $obstructions whole m5_rects] } {
      utl::error FLW 1104 "no M5 shapes in the lane's obstructions"
    }
    # The ECO lane lists its M5 wires one by one. The merged shapes of
    # write_abstract_lef change their outline with any wire routed again,
    # and against the ECO's 123 nets the top's unchanged wires read as 83
    # shorts, though no wire of the two levels overlaps.
    if { [env_var_equals ABSTRACT_M5 wires] } {
      exec $::env(OPENROAD_EXE) -python -exit [file join [file dirname [info script]] abstract_shapes.py] \
        $::env(RESULTS_DIR)/$source.odb M5 $::env(OBJECTS_DIR)/lane_m5.txt 0.2
      set stream [open $::env(OBJECTS_DIR)/lane_m5.txt]
      set m5_rects [read $stream]
      close $stream
    }
    set stream [open $lef_file]
    set text [read $stream]
    close $stream
    if { ![regexp {LAYER M5 ;\s*RECT\s+0 0 [0-9.]+ [0-9.]+ ;\n} $text full_m5] } {
      utl::error FLW 1103 "no full M5 obstruction in $lef_file"
    }
    set stream [open $lef_file w]
    puts -nonewline $stream [string map [list $full_m5 "LAYER M5 ;\n$m5_rects"] $text]
    close $stream
  }
}
utl::info FLW 1101 "lane_$corner.lib from $source"
