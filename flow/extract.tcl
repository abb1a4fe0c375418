# Parasitics of a routed database for a repair stage, extracted in a
# session of their own: the detailed router of a session that had run the
# extraction left over 200,000 markers on a clean lane.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_ODB) 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_SPEF)
