# ============================================================================
# idle_power.tcl
# Standard-cell power of one activity window
# ============================================================================

set netlist $::env(POWER_NETLIST)
set spef    $::env(POWER_SPEF)
set vcd     $::env(POWER_VCD)
set scope   $::env(POWER_SCOPE)

# ============================================================================
# Libraries, typical corner
# ============================================================================

set kit_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set corner  typ_1p20V_25C

read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib
foreach master {
  RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
} {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_${corner}.lib
}

# ============================================================================
# Design and constraints
# ============================================================================

read_verilog $netlist
link_design tdec
read_sdc [file join [file dirname [info script]] .. constraints tdec_func.sdc]

# A master without Liberty becomes a black box that draws no power
set unlinked_cells 0
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    puts "no Liberty cell: [get_full_name $cell] ([get_property $cell ref_name])"
    incr unlinked_cells
  }
}

# ============================================================================
# Parasitics
# ============================================================================

# A net with a driver and no load has no wire, so the extraction leaves it
# out. The open outputs of dummy loads and of unused macro ports are such nets.
set unannotated_nets 0
set partial_nets     0
if {$spef ne ""} {
  read_spef $spef

  # The routed netlist holds its clock tree, so clock pins see their real slew
  set_propagated_clock [all_clocks]

  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found ([0-9]+) partially} $line -> count]} {
      set partial_nets $count
    }
    if {![regexp {^\s+(\S.*?)\s*$} $line -> pin_name]} {
      continue
    }
    # A driver that cannot be found is counted as a net without parasitics
    set pin [get_pins -quiet $pin_name]
    set net [get_nets -quiet -of_objects $pin]
    set loads 1
    if {[llength $pin] == 1 && $net in {"" NULL}} {
      set loads 0
    } elseif {[llength $net] == 1} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net]]
    }
    if {$loads > 0} {
      puts "no parasitics: $pin_name"
      incr unannotated_nets
    }
  }
}

puts "DESIGN_CHECK unannotated_nets $unannotated_nets partial_nets $partial_nets unlinked_cells $unlinked_cells"
if {$vcd eq ""} {
  exit
}

# ============================================================================
# Activity
# ============================================================================

read_vcd -scope $scope $vcd

# The annotation report gives only counts, so its lines are parsed to judge
# the coverage.
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set annotated  0
set total      0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*vcd\s+([0-9]+)} $line -> count]} {
    set annotated $count
  }
  if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> source count]} {
    incr total $count
  }
}

# ============================================================================
# Power
# ============================================================================

report_power -digits 4

# design_power lists internal, switching, leakage and total for the design,
# then for the sequential, combinational, clock, macro and pad groups.
set groups     [sta::design_power [sta::cmd_scene]]
set design_w   [lindex $groups 3]
set macro_w    [lindex $groups 19]
set pad_w      [lindex $groups 23]
set stdcell_w  [expr {$design_w - $macro_w - $pad_w}]
set leakage_w  [expr {[lindex $groups 2] - [lindex $groups 18] - [lindex $groups 22]}]
set logic_w    [lindex $groups 9]
set clock_w    [lindex $groups 15]

puts [format "WINDOW_POWER stdcell_w %.6e leakage_w %.6e logic_switching_w %.6e clock_w %.6e macro_w %.6e annotated %d pins %d" \
        $stdcell_w $leakage_w $logic_w $clock_w $macro_w $annotated $total]
