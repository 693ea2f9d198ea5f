source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# MACRO POWER
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(IR_MACRO_POWER) -corner slow
  }
}
report_power -corner slow

# STATIC DROP
# Fed on the top-layer straps, as the parent will feed the supply pins
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS \
    -voltage_file $::env(REPORTS_DIR)/place_ir_$net.csv
}
