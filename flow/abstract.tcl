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

# The view's input constraints as the sign-off times them. write_timing_model
# times without the derates, and the top's timer applies none to a view's
# arcs; and the view has no driving cell, so its constraints are scalars at
# an ideal input slew, where the top's drivers give the lane's inputs up to
# its slew limit (at SS about 0.3 ps more setup a ps of slew on tx_ready).
# Each data input's worst setup and hold slack, for a rising and a falling
# input, is taken against an input delay of 0 from the clock port's edge:
# without the derates at an ideal slew, and with them at each slew of
# view_slews. The difference is added to the pin's constraint, which
# becomes a table on the input's slew (flow/ocv_view.py), at every corner,
# since the derates hold at each. Clock-to-output arcs are scaled by the
# derate, late in the slow view and early in the fast one; the typical
# view's stay as timed.
set ocv [dict get {slow 1.05 typical 1.0 fast 0.95} $corner]
if { true } {
  set view_slews {0 10 20 40 80 160 320}
  set data_inputs [all_inputs -no_clocks]
  set clocks [all_clocks]
  if { [llength $clocks] != 1 } {
    utl::error FLW 1105 "the view's variation takes one clock, the constraints have [llength $clocks]"
  }
  set_input_delay 0 -clock $clocks $data_inputs
  set properties {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
  set checks {setup_rise setup_fall hold_rise hold_fall}
  proc input_slacks { ports properties } {
    set slacks {}
    foreach port $ports {
      foreach property $properties {
        set value [get_property $port $property]
        if { ![string is double -strict $value] || abs($value) > 1e6 } {
          set value -
        }
        dict set slacks [get_full_name $port] $property $value
      }
    }
    return $slacks
  }
  foreach slew $view_slews {
    set_input_transition $slew $data_inputs
    set derated($slew) [input_slacks $data_inputs $properties]
  }
  unset_timing_derate
  set_input_transition 0 $data_inputs
  set plain [input_slacks $data_inputs $properties]
  set corrections $::env(OBJECTS_DIR)/abstract_${corner}_ocv.txt
  set stream [open $corrections w]
  puts $stream "# ps added to the view's input constraints at $corner, at each input slew"
  puts $stream "slews: $view_slews"
  set written 0
  dict for {port values} $plain {
    foreach property $properties check $checks {
      set plain_slack [dict get $values $property]
      set line "$port $check"
      foreach slew $view_slews {
        set derated_slack [dict get $derated($slew) $port $property]
        if { $plain_slack == "-" || $derated_slack == "-" } {
          set line ""
          break
        }
        append line [format " %.3f" [expr { $plain_slack - $derated_slack }]]
      }
      if { $line != "" } {
        puts $stream $line
        incr written
      }
    }
  }
  close $stream
  if { $written == 0 } {
    utl::error FLW 1107 "no data input of the lane has a constrained slack at $corner"
  }
  utl::info FLW 1108 "variation and slew of $written input constraints at $corner in $corrections"
  puts [exec python3 [file join [file dirname [info script]] ocv_view.py] \
          $::env(ABSTRACT_DIR)/lane_$corner.lib $ocv $corrections]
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
