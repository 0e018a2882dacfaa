source $::env(FLOW_DIR)/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF_IN)
write_db $::env(ODB_OUT)
