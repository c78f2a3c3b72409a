# ============================================================================
# clock_slew_session.tcl
# Clock-pin slews on global routes, in a fresh session (buffer_slow_clock_pins
# in repair.tcl)
# ============================================================================

# Reads the database and the functional SDC with the libraries and wire
# estimates of the global-route stage, routes
# the block globally as the global-route stage does, and writes a status
# line, then the name, the clock net and the slew in ns of every register
# clock pin on a clock net whose slew is over the guard. Spare registers and
# macros are left out. The calling stage edits its netlist by these names
# before it estimates any parasitics of its own, since an edit after an
# estimate stopped its repair on an inconsistent parasitics state (EST-0104).
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] repair.tcl]
define_corners slow fast
foreach library [repair_libraries slow] {
  read_liberty -corner slow $library
}
foreach library [repair_libraries fast] {
  read_liberty -corner fast $library
}
read_db $::env(CLOCK_SLEW_ODB)
set_estimate_rc global_routing
set_routing_layers -signal $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set rows {}
foreach pin [get_pins -hierarchical */CLK] {
  set term [sta::sta_to_db_pin $pin]
  set net  [$term getNet]
  set inst [$term getInst]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$term getIoType] ne "INPUT"} continue
  if {[$inst findITerm Q] eq "NULL" || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
  set slew [get_property $pin slew_max]
  if {$slew > $::env(CLOCK_SLEW_GUARD)} {
    lappend rows [list [$inst getName] [$net getName] $slew]
  }
}
set output [open $::env(CLOCK_SLEW_OUT).partial w]
puts $output "measured [llength [get_pins -hierarchical */CLK]]"
foreach row [lsort -index 0 $rows] {
  puts $output $row
}
close $output
file rename -force $::env(CLOCK_SLEW_OUT).partial $::env(CLOCK_SLEW_OUT)
