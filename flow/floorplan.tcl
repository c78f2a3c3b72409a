# ============================================================================
# floorplan.tcl
# Core outline, macro rows, keep-outs and pins
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

foreach library $slow_libraries {
  read_liberty $library
}
read_db $::env(SYNTH_ODB)
read_constraints $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set grid  [[ord::get_db_tech] getManufacturingGrid]

# ============================================================================
# Netlist clean-up
# ============================================================================

# Synthesis leaves one tie cell for the whole block, so each load gets its own
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# Synthesis buffers go before the core is sized, so the area counts logic only
remove_buffers

# Scan flops are swapped in now, because scan_replace fails on IHP once the
# power grid exists and the core has to be sized with their area.
scan_replace

# Until the chains are stitched after global placement, each scan flop takes
# its enable from scan_en and shifts into itself, so that no scan pin floats
# and no endpoint goes untimed.
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} continue
  [$inst findITerm SCE] connect $scan_enable
  set output [[$inst findITerm Q] getNet]
  $scan_data connect [expr {$output eq "NULL" ? $scan_enable : $output}]
}

# ============================================================================
# Core size
# ============================================================================

set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

set site        [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

# The core was sized for the utilization and aspect ratio at RTL freeze and
# is held at that size since, so that the outline stays as frozen. The
# floorplan check holds the utilization read here to the target.
set core_width  $frozen_core_width
set core_height $frozen_core_height

file mkdir $::env(FLOW_BUILD)/reports
utl::teeFileBegin $::env(FLOW_BUILD)/reports/floorplan.rpt
puts [format "floorplan: %d cells, %.0f um2 of cells, %.0f um2 of macros" $cell_count $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, utilization %.2f%%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
utl::teeFileEnd

# The margin holds the ring and stays on the row and site grid
set margin_x [expr {$site_width * ceil($core_margin / $site_width)}]
set margin_y [expr {$row_height * ceil($core_margin / $row_height)}]

initialize_floorplan \
  -die_area  [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site CoreSite

# Tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ============================================================================
# Macro roles
# ============================================================================

utl::teeFileAppendBegin $::env(FLOW_BUILD)/reports/floorplan.rpt
array set macro {}
array set orient {}
foreach {role master_pattern name_pattern orientation} $macro_roles {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: macro $role ($master_pattern, $name_pattern) matches [llength $found] instances"
  }
  set macro($role)  [lindex $found 0]
  set orient($role) $orientation
  puts [format "floorplan: %-3s %-34s %s" $role [[$macro($role) getMaster] getName] [$macro($role) getName]]
}
utl::teeFileEnd

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact [array get macro] $inst] < 0} {
    error "floorplan: macro [$inst getName] has no role"
  }
}

# ============================================================================
# Macro placement
# ============================================================================

proc snap {value} {
  global grid dbu
  return [expr {$grid * round($value * $dbu / $grid)}]
}

proc size_of {role} {
  global macro dbu
  set master [$macro($role) getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Signal pins lie on the bottom edge of every kit macro, so R0 faces them
# south and MX north.
proc pin_side {role} {
  global orient
  return [expr {$orient($role) eq "MX" ? "north" : "south"}]
}

proc place_at {role x y} {
  global macro orient
  set inst $macro($role)
  $inst setOrient $orient($role)
  $inst setLocation [snap $x] [snap $y]
  $inst setPlacementStatus FIRM
}

set core     [$block getCoreArea]
set core_lx  [expr {double([$core xMin]) / $dbu}]
set core_ly  [expr {double([$core yMin]) / $dbu}]
set core_ux  [expr {double([$core xMax]) / $dbu}]
set core_uy  [expr {double([$core yMax]) / $dbu}]

# Bank rows flush with the north, south and east edges
lassign [size_of E0] bank_width bank_height
set row_length [expr {3 * $bank_width + 2 * $bank_gap}]
set rows_lx    [expr {$core_ux - $row_length}]
if {$rows_lx - $core_lx < $west_stripe_min} {
  error [format "floorplan: west stripe of %.1f um is under %.1f um" [expr {$rows_lx - $core_lx}] $west_stripe_min]
}

set x $rows_lx
foreach north $north_row south $south_row {
  place_at $north $x [expr {$core_uy - $bank_height}]
  place_at $south $x $core_ly
  set x [expr {$x + $bank_width + $bank_gap}]
}

set band_ly [expr {$core_ly + $bank_height}]
set band_uy [expr {$core_uy - $bank_height}]

# A column in the band is stacked from north to south. Pinless edges that
# face each other are one keep-out apart, and the rest of the height is
# shared out equally among the pin channels.
proc stack_column {roles x band_ly band_uy} {
  global macro_keepout

  # The north bank row above and the south bank row below both face the band
  set gaps      {}
  set fixed     0.0
  set upper_pins 1
  foreach role $roles {
    set lower_pins [expr {[pin_side $role] eq "north"}]
    if {$upper_pins || $lower_pins} {
      lappend gaps channel
    } else {
      lappend gaps $macro_keepout
      set fixed [expr {$fixed + $macro_keepout}]
    }
    set fixed      [expr {$fixed + [lindex [size_of $role] 1]}]
    set upper_pins [expr {[pin_side $role] eq "south"}]
  }
  lappend gaps channel

  set channel [expr {($band_uy - $band_ly - $fixed) / [llength [lsearch -all $gaps channel]]}]
  if {$channel < 2 * $macro_keepout} {
    error [format "floorplan: pin channels of %.1f um beside %s are under two keep-outs" $channel $roles]
  }

  set y $band_uy
  foreach role $roles gap [lrange $gaps 0 end-1] {
    set y [expr {$y - ($gap eq "channel" ? $channel : $gap) - [lindex [size_of $role] 1]}]
    place_at $role $x $y
  }
  return $channel
}

set west_channel [stack_column $west_column $rows_lx $band_ly $band_uy]
set east_channel [stack_column $east_column [expr {$core_ux - [lindex [size_of B0] 0]}] $band_ly $band_uy]
puts [format "floorplan: pin channels %.1f um west, %.1f um east" $west_channel $east_channel]

# ============================================================================
# Keep-outs and channel blockages
# ============================================================================

proc box_of {role} {
  global macro dbu
  set box [$macro($role) getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
               [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

foreach role [array names macro] {
  lassign [box_of $role] lx ly ux uy
  create_blockage -region [list \
    [expr {max($core_lx, $lx - $macro_keepout)}] [expr {max($core_ly, $ly - $macro_keepout)}] \
    [expr {min($core_ux, $ux + $macro_keepout)}] [expr {min($core_uy, $uy + $macro_keepout)}]]
}

cut_rows -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# Gaps between macros that no pin faces get soft blockages, so that global
# placement leaves them and the mouths of the channels to routing.
set roles [array names macro]
foreach first $roles {
  lassign [box_of $first] a_lx a_ly a_ux a_uy
  foreach second $roles {
    if {$first eq $second} continue
    lassign [box_of $second] b_lx b_ly b_ux b_uy
    set overlap_lx [expr {max($a_lx, $b_lx)}]
    set overlap_ux [expr {min($a_ux, $b_ux)}]
    set overlap_ly [expr {max($a_ly, $b_ly)}]
    set overlap_uy [expr {min($a_uy, $b_uy)}]
    set gap_x [expr {$b_lx - $a_ux}]
    set gap_y [expr {$b_ly - $a_uy}]
    if {$gap_x > 0 && $gap_x <= 2 * $macro_keepout && $overlap_uy > $overlap_ly} {
      create_blockage -soft -region [list $a_ux $overlap_ly $b_lx $overlap_uy]
    }
    if {$gap_y > 0 && $gap_y <= 2 * $macro_keepout && $overlap_ux > $overlap_lx
        && [pin_side $first] ne "north" && [pin_side $second] ne "south"} {
      create_blockage -soft -region [list $overlap_lx $a_uy $overlap_ux $b_ly]
    }
  }
}

# ============================================================================
# Pins
# ============================================================================

set_io_pin_constraint -region left:* -pin_names $west_pins
set_io_pin_constraint -region bottom:[format "%.2f-%.2f" $core_lx [expr {$rows_lx - $macro_keepout}]] -pin_names $south_pins

# Hard decisions leave between the boundary memories, beside their output logic
lassign [box_of B0] b0_lx b0_ly b0_ux b0_uy
lassign [box_of B1] b1_lx b1_ly b1_ux b1_uy
set_io_pin_constraint -region right:[format "%.2f-%.2f" [expr {$b1_uy + $macro_keepout}] [expr {$b0_ly - $macro_keepout}]] -pin_names $east_pins

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2

write_db $::env(FLOW_BUILD)/floorplan.odb
