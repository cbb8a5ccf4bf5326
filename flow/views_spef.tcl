source flow/views.tcl

read_db $database
set block [ord::get_db_block]

# The platform's rules hold a single process corner (model 0), so the three
# views carry the same nominal parasitics.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
foreach corner {slow typ fast} {
  write_spef $views_dir/${design}_$corner.spef
}
