read_db $::env(ECO_SOURCE_ODB)
source $::env(FLOW_DIR)/layer_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SOURCE_SPEF)
