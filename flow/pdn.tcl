# ============================================================================
# pdn.tcl
# Block power grid, macro straps and supply taps
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(FLOW_BUILD)/floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VSS -pin_pattern {^VSS!$}       -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard-cell grid and ring
# ============================================================================

set die       [$block getDieArea]
set core      [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set core_lx   [expr {double([$core xMin]) / $dbu}]
set core_ly   [expr {double([$core yMin]) / $dbu}]

define_pdn_grid -name core -voltage_domains CORE

add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_spacing

add_pdn_stripe -grid core -layer Metal1 -width $followpin_width -followpins -extend_to_core_ring

# TopMetal1 straps fall half a pitch off the sixths of the width, so that the
# tap straps below never meet them.
proc on_grid {value} {
  return [expr {0.01 * round($value / 0.01)}]
}

set tap_pitch       [on_grid [expr {$die_width / 6}]]
set topmetal1_pitch [on_grid [expr {$tap_pitch / $topmetal1_per_tap}]]
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -spacing $ring_spacing \
  -pitch $topmetal1_pitch -offset [on_grid [expr {$topmetal1_pitch / 2 - $core_lx}]] -extend_to_core_ring

# Each tap position carries one strap of each rail from die edge to die edge,
# and a block pin is made on one end of each below.
set pair_width [expr {2 * $tap_width + $ring_spacing}]
add_pdn_stripe -grid core -layer TopMetal1 -width $tap_width -spacing $ring_spacing \
  -pitch $tap_pitch -offset [on_grid [expr {$tap_pitch - $pair_width / 2 - $core_lx}]] -number_of_straps 5 \
  -extend_to_boundary

# Followpins and Metal5 run the same way, so the rows reach TopMetal1 directly
# and Metal5 carries the ring and the macro straps.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ============================================================================
# Macro grids
# ============================================================================

# Metal5 straps cross every macro, so that they land on its upright Metal4
# supply pins, which run only part of its height.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name grid_[string map {. _ / _} [$inst getName]]
  define_pdn_grid -name $name -macro -instances [$inst getName] -halo 2.0 -grid_over_boundary
  add_pdn_stripe -grid $name -layer Metal5 -width $metal5_width -pitch $macro_metal5_pitch -offset [expr {$macro_metal5_pitch / 2}]
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}

# The taps below are the only block pins
pdngen -dont_add_pins

# ============================================================================
# Supply taps
# ============================================================================

set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set die_uy    [$die yMax]

foreach {net_name edge position} $supply_taps {
  set net     [$block findNet $net_name]
  set x_tap   [expr {round($position * $tap_pitch * $dbu)}]
  set y_edge  [expr {$edge eq "north" ? $die_uy : [$die yMin]}]
  set nearest {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] ne $topmetal1} continue
      if {[$box yMin] != $y_edge && [$box yMax] != $y_edge} continue
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x_tap)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [$box xMin] [$box xMax]]
      }
    }
  }
  if {$nearest eq "" || [lindex $nearest 0] > $tap_width * $dbu * 2} {
    error "pdn: no $net_name strap reaches the $edge edge at tap $position"
  }
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    $term setSpecial
  }
  set pin [odb::dbBPin_create $term]
  set tap_length [expr {round($tap_width * $dbu)}]
  if {$edge eq "north"} {
    odb::dbBox_create $pin $topmetal1 [lindex $nearest 1] [expr {$die_uy - $tap_length}] [lindex $nearest 2] $die_uy
  } else {
    odb::dbBox_create $pin $topmetal1 [lindex $nearest 1] [$die yMin] [lindex $nearest 2] [expr {[$die yMin] + $tap_length}]
  }
  $pin setPlacementStatus FIRM
  puts [format "pdn: %s tap %d on the %s edge at x %.2f um" $net_name $position $edge \
    [expr {([lindex $nearest 1] + [lindex $nearest 2]) / 2.0 / $dbu}]]
}

# ============================================================================
# Checks
# ============================================================================

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(FLOW_BUILD)/pdn.odb
