# ============================================================================
# route.tcl
# Global and detailed routing with antenna repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

define_corners slow fast
foreach library $slow_libraries {
  read_liberty -corner slow $library
}
foreach library $fast_libraries {
  read_liberty -corner fast $library
}
read_db $::env(FLOW_BUILD)/cts.odb

set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

source $kit_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

proc report_slack {stage} {
  global reports
  utl::teeFileBegin $reports/${stage}_summary.rpt
  report_checks -path_delay max -scenes slow -format slack_only
  report_checks -path_delay min -scenes slow -format slack_only
  report_checks -path_delay min -scenes fast -format slack_only
  report_tns
  report_design_area
  utl::teeFileEnd
  report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 > $reports/${stage}_hold.rpt
}

# ============================================================================
# Global routing
# ============================================================================

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Without -allow_congestion the stage stops here on overflow, before the
# detailed router spends an hour on a placement that cannot route.
global_route \
  -congestion_iterations  50 \
  -congestion_report_file $reports/route_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_slack global_route

# ============================================================================
# Repair on routed lengths
# ============================================================================

# Routes around the macros come out far longer than the placement estimate,
# so slew, setup and hold are repaired once more on the global routes.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt

estimate_parasitics -global_routing
report_slack global_route_repaired

# ============================================================================
# Antenna repair
# ============================================================================

repair_antennas $diode_cell -iterations $antenna_iterations
check_placement -verbose
global_connect
require_connected_supplies

write_db $::env(FLOW_BUILD)/global_route.odb

# ============================================================================
# Detailed routing
# ============================================================================

set drc_report $reports/route_drc.rpt
set detailed_arguments [list \
  -output_drc           $drc_report \
  -drc_report_iter_step 5 \
  -save_guide_updates \
  -verbose 1]

detailed_route {*}$detailed_arguments

# Wires that the detailed router lengthened can break the ratio again
if {[check_antennas]} {
  if {[repair_antennas $diode_cell -iterations $antenna_iterations]} {
    global_connect
    detailed_route {*}$detailed_arguments
  }
}

# ============================================================================
# Reports
# ============================================================================

check_antennas -report_file $reports/route_antennas.rpt
set violations 0
if {[file exists $drc_report]} {
  set violations [llength [regexp -all -inline {violation type} [read [open $drc_report]]]]
}
puts "route: $violations routing violations"

require_connected_supplies

write_db $::env(FLOW_BUILD)/route.odb
write_def $::env(FLOW_BUILD)/route.def

# Parasitics extracted from the routed wires. Timing reads them only from
# the written SPEF, and the one nominal extraction serves both corners here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/IHP_rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/route.spef
read_spef -corner slow $::env(FLOW_BUILD)/route.spef
read_spef -corner fast $::env(FLOW_BUILD)/route.spef
report_slack route
