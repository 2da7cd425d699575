read_db $::env(DATABASE)
set block [ord::get_db_block]
set spef $::env(VIEWS_DIR)/[$block getName].spef
file delete $spef

# extraction
# the kit has one set of rules, so one SPEF serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spef
if {![file exists $spef]} {
  error "no parasitics extracted from $::env(DATABASE)"
}
