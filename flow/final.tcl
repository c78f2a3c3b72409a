# ============================================================================
# final.tcl
# Final database, netlist and parasitics of tdec
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] diodes.tcl]

read_db $::env(FLOW_BUILD)/eco.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# ============================================================================
# Entry checks
# ============================================================================

check_placement -verbose
require_legal_macros
require_connected_supplies

if {[check_antennas -report_file $reports/final_antennas.rpt]} {
  error "final: antenna violations in the ECO database"
}
if {[report_macro_diodes $reports/final_macro_diodes.rpt]} {
  error "final: macro inputs, input ports or their cells without a diode beside them"
}

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  error "final: $unplaced instances are not placed"
}

# ============================================================================
# Views for sign-off
# ============================================================================

write_db      $::env(FLOW_BUILD)/final.odb
write_def     $::env(FLOW_BUILD)/final.def
# Decap and fill hold no function, and the simulations of the own checks
# run several times faster without their 150,000 instances
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match sg13g2_decap_* [$master getName]] || [string match sg13g2_fill_* [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $::env(FLOW_BUILD)/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/IHP_rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/final.spef
undate_spef $::env(FLOW_BUILD)/final.spef

# ============================================================================
# Summary
# ============================================================================

array set count {}
array set area  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match sg13g2_decap_* [$master getName]]} {
    set kind decap
  } elseif {[string match sg13g2_fill_* [$master getName]]} {
    set kind fill
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } else {
    set kind logic
  }
  incr count($kind)
  set area($kind) [expr {([info exists area($kind)] ? $area($kind) : 0.0) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
utl::teeFileBegin $reports/final_summary.rpt
foreach kind {logic spare macro decap fill} {
  if {![info exists count($kind)]} continue
  puts [format "final: %-6s %7d cells %12.1f um2" $kind $count($kind) $area($kind)]
}
utl::teeFileEnd
