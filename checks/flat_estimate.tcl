foreach name {FLAT_ESTIMATE_FROM FLAT_ESTIMATE_DIR PLATFORM_DIR FLAT_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file isfile $::env(FLAT_ESTIMATE_FROM)]} {
  puts "FAIL missing $::env(FLAT_ESTIMATE_FROM)"
  exit 1
}

# ESTIMATED TOP WIRES
# The top's own wire setting, so the estimate matches its placement reports
# Without a Liberty file the session has no units, and the SPEF comes out in
# farads where it says picofarads.
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_db $::env(FLAT_ESTIMATE_FROM)
source $::env(FLAT_ROOT)/flow/cribyn_dmr/wire_rc.tcl
file mkdir $::env(FLAT_ESTIMATE_DIR)
write_verilog $::env(FLAT_ESTIMATE_DIR)/cribyn_dmr.v
estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE_DIR)/cribyn_dmr.spef
puts "estimated top wires from $::env(FLAT_ESTIMATE_FROM) in $::env(FLAT_ESTIMATE_DIR)"
