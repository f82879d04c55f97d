foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
