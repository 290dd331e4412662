# ============================================================================
# rename_nets.tcl  Distinct names for nets named after their cell
# ============================================================================

# Layouts up to run 020 hold nets named after their cell. This stage renames
# them and writes the layout again as a variant of its own. Cells, wires and
# the GDS are not changed.

source $::env(FLOW_SCRIPTS)/setup.tcl

read_corner_libraries
read_db $::env(RENAME_IN)/6_final.odb

set renamed [rename_nets_named_after_cells]
puts "renamed $renamed nets"
if {$renamed == 0} {
  error "no net shares its name with a cell in $::env(RENAME_IN)/6_final.odb"
}

write_db $::env(RENAME_OUT)/6_final.odb

# Cells without a Liberty view (fill) stay out of the netlist, as in the
# flow's own final netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $::env(RENAME_OUT)/6_final.v -remove_cells $physical

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RENAME_OUT)/6_final.spef
