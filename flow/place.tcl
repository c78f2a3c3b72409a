# ============================================================================
# place.tcl
# Global placement, electrical repair and legalization
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] capture.tcl]
source [file join [file dirname [info script]] diodes.tcl]

foreach library $slow_libraries {
  read_liberty $library
}
read_db $::env(FLOW_BUILD)/pdn.odb
read_constraints $::env(FUNC_SDC)

source $kit_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# ============================================================================
# Entry checks
# ============================================================================

require_clean_setup
require_legal_macros
require_connected_supplies

# The scan controls are left free while the flow buffers and repairs, so that
# their nets get trees and shift paths get repaired. The report below holds
# them again as the functional mode does.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# ============================================================================
# Global placement
# ============================================================================

# Diodes and the tie cells of constant inputs fixed in front of the macro
# inputs and beside the input ports, before the placer spreads the logic
# (diodes.tcl)
place_pin_protection

global_placement -density $place_density

# The capture registers of a macro whose group lies mostly away from its
# pins go in front of them with their clock gate, held there while the
# placement is made again (capture.tcl)
set capture_fixed [fix_capture_groups $reports/place_capture.rpt]
global_placement -density $place_density
release_capture_groups $capture_fixed

estimate_parasitics -placement
report_tns
report_wns

# ============================================================================
# Electrical repair
# ============================================================================

buffer_ports
repair_design

# ============================================================================
# Setup repair
# ============================================================================

# Sizing and buffering after placement, as the stock flow does, so that the
# slack read here is the one that clock tree synthesis starts from
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0

# Timing repair moves and resizes drivers, which can leave slew misses on
# the macro pins behind, so both run once more
repair_design
repair_timing -setup -setup_margin 0.0

# ============================================================================
# Legalization
# ============================================================================

legalize
optimize_mirroring
check_placement -verbose
report_capture_groups $reports/place_capture.rpt

global_connect
require_connected_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# Timing at the slow corner
# ============================================================================

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

utl::teeFileBegin $reports/place_summary.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
utl::teeFileEnd

write_db $::env(FLOW_BUILD)/place.odb
write_def $::env(FLOW_BUILD)/place.def
