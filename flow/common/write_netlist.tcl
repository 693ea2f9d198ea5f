source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set name $::env(DESIGN_NAME)

# PHYSICAL-ONLY CELLS
# Taps, fill and the like have no Liberty cell and no function.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $physical} {
    continue
  }
  if {[get_lib_cells -quiet */[$master getName]] eq ""} {
    lappend physical [$master getName]
  }
}
utl::info FLW 945 "Left out of the netlist: [lsort $physical]"

write_verilog -remove_cells $physical $::env(NETLIST_DIR)/$name.v
write_def $::env(NETLIST_DIR)/$name.def
