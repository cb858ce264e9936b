source $::env(STONECROP_ROOT)/flow/eco_session.tcl
foreach library [eco_libraries slow] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# the same extraction as sign-off's; every corner reads it
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
