# ============================================================================
# droute.tcl
# Detailed routing, antenna repair and extraction
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] rows.tcl]
source [file join [file dirname [info script]] diodes.tcl]

define_corners slow fast
foreach library $slow_libraries {
  read_liberty -corner slow $library
}
foreach library $fast_libraries {
  read_liberty -corner fast $library
}
read_db $::env(FLOW_BUILD)/decap.odb

set_routing_layers -signal $signal_layer_min-$signal_layer_max

set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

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

# Wires that the detailed router lengthened can break the ratio again. The
# rows are full of decap by now, so the diodes need the row space back.
# Repair and routing alternate until the check is clean, as in the ECO
# rounds: in run 34 one pass left core.W1.rdata[0] at a cumulative ratio of
# 335 against 200 after the second detailed route, and the final stage
# stopped on it.
set antenna_passes 0
while {[check_antennas]} {
  if {[incr antenna_passes] > 3} {
    error "route: antenna violations remain after three repairs"
  }
  # The antenna repair places its diodes and the legalization after it
  # places them again. In run 40 one of them moved the diode beside
  # delaybuf_1_llr_clk/A from 12.8 um to 22.5 um of it, against the reach
  # of 15 um, while the legalization moved no cell, so the diodes at the
  # macro inputs and ports and the cells that a port drives are held in
  # place through both (diodes.tcl).
  remove_fillers
  set held [hold_pin_protection]
  if {![repair_antennas $diode_cell -iterations $antenna_iterations]} {
    release_pin_protection $held
    fill_free_rows
    error "route: the antenna repair inserted no diode for the violations left"
  }
  legalize
  release_pin_protection $held
  fill_free_rows
  detailed_route {*}$detailed_arguments
}
puts "route: $antenna_passes antenna repair passes"
if {[report_macro_diodes $reports/route_macro_diodes.rpt]} {
  error "route: macro inputs, input ports or their cells without a diode beside them"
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

extract_corners route
constrain_extracted route {slow fast}
report_slack route
