# Timing view and abstract of the placed lane for the top, one corner a
# session: with both corners loaded the fast view gets the slow
# clock-to-output. The port drivers are left out, since the model would
# count them into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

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
read_sdc $::env(OBJECTS_DIR)/abstract_$corner.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name lane_$corner $::env(ABSTRACT_DIR)/lane_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/lane.lef
}
