source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set design [[ord::get_db_block] getName]

# The port drivers are left out, because the timing model would count the
# driving cell into every arc.
set corner $::env(CORNERS)
set constraints [open $::env(SDC_FILE)]
set text [read $constraints]
close $constraints
set filtered [open $::env(OBJECTS_DIR)/views_$corner.sdc w]
foreach line [split $text "\n"] {
  if { ![string match set_driving_cell* [string trim $line]] } {
    puts $filtered $line
  }
}
close $filtered

# The SPEF is read again after the constraints, because the port loads
# that they set are timed wrongly until then.
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $::env(OBJECTS_DIR)/views_$corner.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name ${design}_$corner $::env(ABSTRACT_DIR)/${design}_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
utl::info FLW 1511 "${design}_$corner.lib written"
