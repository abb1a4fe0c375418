# The ECO top is the signed-off top's layout read again with the ECO
# lane's abstract, so that its database holds the lane that it places and
# sign-off checks the top's wires against the ECO lane's obstructions.
source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def
write_db $::env(RESULTS_DIR)/6_final.odb
