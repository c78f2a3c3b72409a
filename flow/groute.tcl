# ============================================================================
# groute.tcl
# Global routing with repair on routed lengths and antennas
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] diodes.tcl]

define_corners slow fast
foreach library [repair_libraries slow] {
  read_liberty -corner slow $library
}
foreach library [repair_libraries fast] {
  read_liberty -corner fast $library
}
read_db $::env(FLOW_BUILD)/cts.odb

# Registers that the tree left on far trunk nets move to nearby leaves
# before anything is routed (repair.tcl)
rehang_trunk_registers $clock_leaf_reach $clock_cluster_size

# Registers whose clock pins a global route gives more slew than the guard
# get clock buffers of their own (repair.tcl)
buffer_slow_clock_pins $clock_pin_slew_guard

set_estimate_rc global_routing
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# ============================================================================
# Global routing
# ============================================================================

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# A global route counts the global cells that it leaves over capacity from
# its congestion report. The router keeps its congestion as markers in the
# database and, when a route ends with none, writes the markers that it
# found there into the report (a copy of run 39's database gave the same 58
# cells after a route that ended with none over), so the markers are
# removed first. The count must agree with the overflow of the router's
# final congestion table, which the route's log must hold.
proc route_globally {report} {
  set block [ord::get_db_block]
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  file delete -force $report
  set log [file rootname $report].log
  file delete -force $log
  utl::teeFileBegin $log
  global_route \
    -congestion_iterations  50 \
    -congestion_report_file $report \
    -allow_congestion \
    -verbose
  utl::teeFileEnd

  set source [open $log]
  set text [read $source]
  close $source
  if {![regexp {Final congestion report:.*?\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> total]} {
    error "groute: no final congestion table in $log"
  }
  set cells 0
  if {[file exists $report]} {
    set source [open $report]
    set cells [llength [regexp -all -inline {violation type} [read $source]]]
    close $source
  }
  if {($cells == 0) != ($total == 0)} {
    error "groute: $cells global cells in $report against an overflow of $total in the final congestion table"
  }
  return $cells
}

# The stage stops here if more than route_overflow_limit global cells stay
# over capacity, before the repair and the detailed router spend their time
# on a placement that cannot route. The full route of the repaired
# placement below is held to the same limit.
set overflow [route_globally $reports/route_congestion.rpt]
puts "groute: $overflow global cells over capacity on the first routes"
if {$overflow > $route_overflow_limit} {
  error "groute: $overflow global cells over capacity on the first routes, more than $route_overflow_limit"
}

# The SDC takes its port references from the tree's arrivals on the routes
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
constrain_repair
estimate_parasitics -global_routing
report_slack global_route

# ============================================================================
# Repair on routed lengths
# ============================================================================

# Routes around the macros come out far longer than the placement estimate,
# so slew, setup and hold are repaired once more on the global routes, with
# the scan enable free as in the tree stage.
unset_case_analysis [get_ports scan_en]
set masters [placed_masters]

# Nets over 200 fF came out of detailed routing with a median 1.7 times the
# capacitance of their global routes (run 14), so electrical repair keeps a
# margin here as in the ECO.
# The electrical repair runs with the test mode free, as in the other
# stages: held at 0, the test_mode net has no transition, and run 29 left it
# at 3.24 ns of slew from input3328 (sg13g2_buf_1) to eight loads.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
if {[remove_buffer_chains $buffer_chain_limit]} {
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -skip_buffering
}
repair_timing -hold -hold_margin $hold_margin
place_repaired_cells $masters $guard_reach
set_case_analysis 0 [get_ports scan_en]

# Diodes beside the macro inputs, the input ports and the cells that the
# ports drive, once the netlist on those nets is the one to be routed
# (diodes.tcl)
reattach_macro_diodes
add_macro_diodes
check_placement -verbose
report_macro_diodes $reports/groute_macro_diodes.rpt

# The repair and its legalization can leave a few global cells just over
# capacity at the mouths of the window memories' channels: on two trees
# after run 21, three cells one track over on Metal3 and Metal5 at the east
# end of the W0 to W1 channel. The incremental route then kept trying to
# clear them (more than 35 minutes in its maze router, one thread), so the
# repaired placement is routed again in full, which ends with them, and the
# stage stops only if more than route_overflow_limit cells stay over.
set overflow [route_globally $reports/route_congestion_repaired.rpt]
puts "groute: $overflow global cells over capacity after the repair"
if {$overflow > $route_overflow_limit} {
  error "groute: $overflow global cells over capacity after the repair, more than $route_overflow_limit"
}

estimate_parasitics -global_routing
report_slack global_route_repaired

# ============================================================================
# Antenna repair
# ============================================================================

# The antenna repair routes the nets of its diodes incrementally, and with
# cells left over capacity that route kept trying to clear them (more than
# 15 minutes in the maze router, one thread). The repair then waits for
# detailed routing, whose stage repairs antennas on the detailed routes.
if {$overflow == 0} {
  repair_antennas $diode_cell -iterations $antenna_iterations
} else {
  puts "groute: antenna repair left to detailed routing, $overflow global cells over capacity"
}
check_placement -verbose
global_connect
require_connected_supplies

write_db $::env(FLOW_BUILD)/global_route.odb
