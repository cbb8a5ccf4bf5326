source flow/settings.tcl

set_thread_count $threads

read_db $::env(DB)
set block [ord::get_db_block]

# Each bond pin lies exactly on its pad's pin shape, which stops the
# extractor (ODB-0420), so the pins leave this session before extraction.
# The port nets have no wires of their own and lose nothing.
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
