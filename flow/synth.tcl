source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# hardened blocks are built with their default parameters, so their instances name none
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  foreach line [split [tee -q -s result.string dump t:$module] "\n"] {
    if { [regexp {^\s*parameter \\(\S+)} $line -> name] } {
      setparam -unset $name t:$module
    }
  }
}

# liberty arguments; SLVT stays out until repair asks for it
set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_SL] {
  lappend dont_use_args -dont_use $cell
}

# coarse synthesis, keeping every module as its own level
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}[env_var_or_empty SYNTH_ARGS]
synth -top $::env(DESIGN_NAME) -run fine: {*}[env_var_or_empty SYNTH_ARGS]
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Register banks that share an enable get a clock gate. Its test enable is
# tied low here and joined to scan_en by the scan script.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# flops, then logic
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
if { $::env(ABC_AREA) } {
  set abc_script $::env(SCRIPTS_DIR)/abc_area.script
}
set period [string trim [exec cat $::env(SDC_FILE_CLOCK_PERIOD)]]
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $::env(OBJECTS_DIR)/abc.constr -D $period

# clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
