# the database without its five VDD and five VSS pad cells, which leaves
# both rails of the grid analysis with no source
read_db $::env(DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    odb::dbInst_destroy $inst
  }
}
write_db $::env(VIEW)
