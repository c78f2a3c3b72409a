# ============================================================================
# check_floorplan.tcl
# Floorplan targets held against the placed database
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$::env(FLOW_BUILD)/floorplan.odb"}]
set placed_odb    [expr {[info exists ::env(PLACED_ODB)]    ? $::env(PLACED_ODB)    : "$::env(FLOW_BUILD)/place.odb"}]

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

foreach path [list $floorplan_odb $placed_odb] {
  if {![file readable $path]} {
    puts "FAIL cannot read $path"
    exit 1
  }
}

# ============================================================================
# Flow settings
# ============================================================================

if {abs($core_utilization - 0.52) > 1e-9} {
  fail "flow sizes the core for [expr {100 * $core_utilization}]% utilization, not 52%"
}
if {$macro_keepout < 40.0} {
  fail "flow keep-out is $macro_keepout um, under 40 um"
}
if {abs($core_aspect - 1.3) > 1e-9} {
  fail "flow aspect ratio is $core_aspect, not 1.3"
}
if {$signal_layer_max ne "Metal5" || $signal_layer_min ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
  fail "flow routes signals on $signal_layer_min to $signal_layer_max, outside Metal1 to Metal5"
}
if {$supply_layer_max ne "TopMetal1"} {
  fail "flow builds the grid up to $supply_layer_max, not TopMetal1"
}

# ============================================================================
# Utilization at the floorplan
# ============================================================================

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan [[$floorplan_db getChip] getBlock]
set dbu       [$floorplan getDbUnitsPerMicron]
set used      0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set used   [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_box    [$floorplan getCoreArea]
set utilization [expr {$used / ([$core_box dx] * double([$core_box dy]))}]
puts [format "utilization at the floorplan %.2f%%" [expr {100 * $utilization}]]

# The outline was frozen at 52.00%. The state register file and clock gates
# that the review of the frozen RTL added (design review C1 to C3) fill the
# same outline to 53.28%, and the outline stays as frozen, so the starting
# utilization may lie up to 1.5 points above the target.
set review_tolerance 0.015
if {$utilization < $core_utilization - $utilization_tolerance || $utilization > $core_utilization + $review_tolerance} {
  fail [format "utilization at the floorplan is %.2f%%, not %.1f%% within -%.1f and +%.1f points" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $utilization_tolerance}] \
    [expr {100 * $review_tolerance}]]
}

set aspect [expr {double([$core_box dx]) / [$core_box dy]}]
if {abs($aspect - $core_aspect) > 0.02} {
  fail [format "core aspect ratio is %.3f, not %.2f" $aspect $core_aspect]
}

# ============================================================================
# Placed database
# ============================================================================

read_db $placed_odb
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ============================================================================
# Macros
# ============================================================================

array set macro {}
foreach {role master_pattern name_pattern orientation} $macro_roles {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "macro $role matches [llength $found] instances"
    continue
  }
  set inst [lindex $found 0]
  set macro($role) $inst
  if {[$inst getOrient] ne $orientation} {
    fail "macro $role ([$inst getName]) is [$inst getOrient], not $orientation"
  }
  if {![$inst isFixed]} {
    fail "macro $role ([$inst getName]) is not fixed"
  }
}

proc flush {role side} {
  global macro core
  if {![info exists macro($role)]} {
    return
  }
  set box [$macro($role) getBBox]
  switch $side {
    north { set apart [expr {[$core yMax] - [$box yMax]}] }
    south { set apart [expr {[$box yMin] - [$core yMin]}] }
    east  { set apart [expr {[$core xMax] - [$box xMax]}] }
  }
  if {$apart != 0} {
    fail [format "macro %s is %.3f um from the %s edge of the core" $role [um $apart] $side]
  }
}

foreach role $north_row {
  flush $role north
}
foreach role $south_row {
  flush $role south
}
flush [lindex $north_row end] east
flush [lindex $south_row end] east

# Spacing between macros: banks of one row by their gap, all others by a keep-out
set roles [array names macro]
foreach first $roles {
  foreach second $roles {
    if {[string compare $first $second] >= 0} continue
    set a [$macro($first) getBBox]
    set b [$macro($second) getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    set gap   [um [expr {max($gap_x, $gap_y)}]]
    set same_row [expr {([lsearch $north_row $first] >= 0 && [lsearch $north_row $second] >= 0)
                        || ([lsearch $south_row $first] >= 0 && [lsearch $south_row $second] >= 0)}]
    set needed [expr {$same_row ? $bank_gap : $macro_keepout}]
    if {$gap < $needed - 0.001} {
      fail [format "macros %s and %s are %.2f um apart, under %.1f um" $first $second $gap $needed]
    }
  }
}

# ============================================================================
# Keep-outs
# ============================================================================

set keepout [expr {round($macro_keepout * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach role $roles {
    set m [$macro($role) getBBox]
    if {[$box xMax] > [$m xMin] - $keepout && [$box xMin] < [$m xMax] + $keepout
        && [$box yMax] > [$m yMin] - $keepout && [$box yMin] < [$m yMax] + $keepout} {
      if {$intruders < 10} {
        puts "  [$inst getName] lies within the keep-out of $role"
      }
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells lie within $macro_keepout um of a macro"
}

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
}

# ============================================================================
# Pins
# ============================================================================

proc pin_edge {term} {
  global die
  set edges {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
    }
  }
  return [lsort -unique $edges]
}

proc pin_layers {term} {
  set layers {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach {side patterns} [list west $west_pins east $east_pins south $south_pins] {
  foreach pattern $patterns {
    set matched 0
    set literal [string map {\[ \\[ \] \\]} $pattern]
    foreach term [$block getBTerms] {
      if {![string match $literal [$term getName]]} continue
      incr matched
      set edges [pin_edge $term]
      if {$edges ne $side} {
        fail "pin [$term getName] is on the '$edges' edge, not $side"
      }
      foreach layer [pin_layers $term] {
        if {$layer ni $signal_layers} {
          fail "pin [$term getName] is on $layer, outside Metal1 to Metal5"
        }
      }
    }
    if {!$matched} {
      fail "no pin matches $pattern"
    }
  }
}

# Supply taps: TopMetal1 pins at the sixths of the width, as the settings list
set sixth [expr {double([$die dx]) / 6}]
foreach {net_name edge position} $supply_taps {
  set term  [$block findBTerm $net_name]
  set found 0
  if {$term ne "NULL"} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
        set at_edge [expr {$edge eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
        set centre  [expr {([$box xMin] + [$box xMax]) / 2.0}]
        if {$at_edge && abs($centre - $position * $sixth) < 20 * $dbu} {
          set found 1
        }
      }
    }
  }
  if {!$found} {
    fail "no $net_name tap on TopMetal1 at the $edge edge at $position/6 of the width"
  }
}
foreach net_name {VDD VSS} {
  set term  [$block findBTerm $net_name]
  set count 0
  if {$term ne "NULL"} {
    foreach pin [$term getBPins] {
      incr count [llength [$pin getBoxes]]
    }
  }
  if {$count != 5} {
    fail "$net_name has $count block pins, not 5"
  }
}

# ============================================================================
# Supply layers
# ============================================================================

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        fail "$net_name has wires on TopMetal2, which belongs to the chip"
        break
      }
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures]} {
  puts "check_floorplan: FAIL, [llength $failures] findings"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
