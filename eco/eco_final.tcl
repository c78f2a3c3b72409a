# ============================================================================
# eco_final.tcl
# Final database of the cause-code ECO
# ============================================================================

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/checks.tcl
source $::env(PROJECT_DIR)/flow/diodes.tcl

set eco_build  $::env(ECO_BUILD)
set flow_build $::env(FLOW_BUILD)
set reports    $flow_build/reports
file mkdir $reports

read_db $flow_build/routed.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Entry checks
# ============================================================================

check_placement -verbose
require_legal_macros
require_connected_supplies

# A diode is a cell, so an antenna on a patched net is mended by its route
if {[check_antennas -report_file $reports/final_antennas.rpt]} {
  error "eco: antenna violations in the patched database"
}
if {[report_macro_diodes $reports/final_macro_diodes.rpt]} {
  error "eco: macro inputs, input ports or their cells without a diode beside them in the patched database"
}

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "eco: [llength $unrouted] nets have no wires, the first [lindex $unrouted 0]"
}

# ============================================================================
# Views for sign-off
# ============================================================================

write_db  $flow_build/final.odb
write_def $flow_build/final.def
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match sg13g2_decap_* [$master getName]] || [string match sg13g2_fill_* [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $flow_build/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/IHP_rcx_patterns.rules
write_spef $flow_build/final.spef
undate_spef $flow_build/final.spef

puts [format "eco: final database of %d instances and %d nets, no antenna violation" \
  [llength [$block getInsts]] [llength [$block getNets]]]
