# ============================================================================
# spares.tcl
# Spare-cell groups on a grid over the placed logic
# ============================================================================

source [file join [file dirname [info script]] checks.tcl]

read_db $::env(FLOW_BUILD)/place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# ============================================================================
# Group contents
# ============================================================================

# A square of 160 um keeps its corners 113 um from the centre, which leaves
# room for legalization within the 120 um reach of a group.
set spare_pitch       160.0
set spare_offset_step 10.0
set spare_tie         sg13g2_tielo
set spare_tie_fanout  8

set spare_gates {
  sg13g2_nand2_2
  sg13g2_nor2_2
  sg13g2_inv_2
  sg13g2_a21oi_1
}
set spare_flops {
  sg13g2_dfrbpq_1
}

# ============================================================================
# Placed logic
# ============================================================================

proc centre {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set logic_centres {}
set logic_area    0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  lappend logic_centres [centre [$inst getBBox]]
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set clocked_flops {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {[[$inst getMaster] getType] ne "CORE" || $clock eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
  if {[$clock getNet] ne "NULL"} {
    lappend clocked_flops [concat [centre [$inst getBBox]] [list [$clock getNet]]]
  }
}

set x_min Inf
set y_min Inf
array set bins {}
foreach point $logic_centres {
  lassign $point x y
  set x_min [expr {min($x_min, $x)}]
  set y_min [expr {min($y_min, $y)}]
  set bins([expr {int($x / $spare_offset_step)}],[expr {int($y / $spare_offset_step)}]) 1
}

# ============================================================================
# Grid offset
# ============================================================================

# The grid is shifted in steps over one pitch, and the shift that leaves the
# fewest squares holding logic is kept.
set best_count Inf
set steps      [expr {int($spare_pitch / $spare_offset_step)}]
for {set i 0} {$i < $steps} {incr i} {
  for {set j 0} {$j < $steps} {incr j} {
    set origin_x [expr {$x_min - $i * $spare_offset_step}]
    set origin_y [expr {$y_min - $j * $spare_offset_step}]
    array unset squares
    foreach key [array names bins] {
      lassign [split $key ,] bin_x bin_y
      set column [expr {int((($bin_x + 0.5) * $spare_offset_step - $origin_x) / $spare_pitch)}]
      set row    [expr {int((($bin_y + 0.5) * $spare_offset_step - $origin_y) / $spare_pitch)}]
      set squares($column,$row) 1
    }
    if {[array size squares] < $best_count} {
      set best_count [array size squares]
      set grid_x     $origin_x
      set grid_y     $origin_y
    }
  }
}

# ============================================================================
# Group sites
# ============================================================================

set blocked_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocked_boxes [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blocked_boxes [$blockage getBBox]
  }
}

proc on_free_row {x y} {
  global block blocked_boxes dbu
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach box $blocked_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 0
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

array unset members
foreach point $logic_centres {
  lassign $point x y
  set column [expr {int(($x - $grid_x) / $spare_pitch)}]
  set row    [expr {int(($y - $grid_y) / $spare_pitch)}]
  lappend members($column,$row) $point
}

# A grid point on a macro, its keep-out or off the rows takes the logic cell
# of its square that lies nearest to it, which is always on a free row.
array set site {}
foreach key [lsort -dictionary [array names members]] {
  lassign [split $key ,] column row
  set x [expr {$grid_x + ($column + 0.5) * $spare_pitch}]
  set y [expr {$grid_y + ($row + 0.5) * $spare_pitch}]
  if {![on_free_row $x $y]} {
    set nearest Inf
    foreach point $members($key) {
      lassign $point logic_x logic_y
      set distance [expr {hypot($logic_x - $x, $logic_y - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set moved   $point
      }
    }
    lassign $moved x y
  }
  set site($key) [list $x $y]
}

# ============================================================================
# Spare groups
# ============================================================================

proc row_at {x y} {
  global block dbu
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  error "spares: no row at ($x, $y)"
}

# Inputs are tied in turn, and a new tie cell starts after every eighth
# load, the library's fanout limit. A tie's net takes another name than the
# tie, since netlist readers keep one namespace.
proc tie_inputs {group inst} {
  global block spare_tie spare_tie_fanout tie_index tie_loads tie_net tie_cells
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND CLOCK} || [$term getIoType] ne "INPUT"} continue
    if {$tie_loads >= $spare_tie_fanout} {
      set tie_loads 0
    }
    if {$tie_loads == 0} {
      incr tie_index
      set tie      [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] "${group}_tie_$tie_index"]
      set tie_net  [odb::dbNet_create $block "${group}_low_$tie_index"]
      [$tie findITerm L_LO] connect $tie_net
      lappend tie_cells $tie
    }
    $term connect $tie_net
    incr tie_loads
  }
}

proc place_row {insts x y} {
  global dbu
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set row    [row_at $x $y]
  set left   [expr {round($x * $dbu) - $width / 2}]
  set bottom [[$row getBBox] yMin]
  foreach inst $insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    incr left [[$inst getMaster] getWidth]
  }
}

array set group_cells {}
set groups     {}
set held_cells {}
foreach key [lsort -dictionary [array names site]] {
  lassign [split $key ,] column row
  lassign $site($key) x y
  set group "spare_${column}_$row"
  lappend groups $group

  # A spare flop is clocked by the clock of the nearest flop, because a flop
  # on a tie is reported as an unclocked register. The flops take tie cells
  # of their own and are never held by dont_touch, since the clock tree
  # builder stops on a dont_touch flop.
  set nearest Inf
  foreach flop $clocked_flops {
    lassign $flop flop_x flop_y net
    set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
    if {$distance < $nearest} {
      set nearest     $distance
      set local_clock $net
    }
  }

  set flops     {}
  set tie_cells {}
  set tie_index 0
  set tie_loads 0
  foreach name $spare_flops {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] "${group}_[string map {sg13g2_ {}} $name]"]
    tie_inputs $group $inst
    [$inst findITerm CLK] connect $local_clock
    lappend flops $inst
  }
  set flop_ties $tie_cells

  set gates     {}
  set tie_cells {}
  set tie_loads 0
  foreach name $spare_gates {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] "${group}_[string map {sg13g2_ {}} $name]"]
    tie_inputs $group $inst
    lappend gates $inst
  }
  lappend held_cells {*}$gates {*}$tie_cells

  set group_cells($group) [concat $flop_ties $flops $tie_cells $gates]
  place_row $group_cells($group) $x $y
}

# ============================================================================
# Legalization
# ============================================================================

detailed_placement
check_placement -verbose

global_connect
require_connected_supplies

# The gates and their ties are held only now, since global_connect skips
# dont_touch instances and would leave their supply pins open.
foreach inst $held_cells {
  $inst setDoNotTouch 1
  if {[[$inst getMaster] getName] eq $spare_tie} {
    [[$inst findITerm L_LO] getNet] setDoNotTouch 1
  }
}

# ============================================================================
# Spare-cell map
# ============================================================================

set map [open $::env(FLOW_BUILD)/spares.csv w]
puts $map "# generated by flow/spares.tcl: group, centre in um, cells"
puts $map "group,x,y,cells"
set spare_area  0.0
set spare_count 0
foreach group $groups {
  set names {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $group_cells($group) {
    lappend names [$inst getName]
    lassign [centre [$inst getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr spare_count
  }
  set count [llength $names]
  puts $map [format "%s,%.2f,%.2f,%s" $group [expr {$sum_x / $count}] [expr {$sum_y / $count}] [join [lsort $names] " "]]
}
close $map

utl::teeFileBegin $reports/spares_summary.rpt
puts [format "spares: %d groups of %d cells on a %.0f um grid" [llength $groups] [expr {$spare_count / [llength $groups]}] $spare_pitch]
puts [format "spares: %.1f um2, %.2f%% of %.0f um2 of logic" $spare_area [expr {100 * $spare_area / $logic_area}] $logic_area]
utl::teeFileEnd

write_db $::env(FLOW_BUILD)/spares.odb
