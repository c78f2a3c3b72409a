# ============================================================================
# spares.tcl
# Spare-cell groups on a grid over every cell row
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

# Groups are laid out for 6 um less than the 120 um reach, so that a group
# that a later ECO frees and legalizes again keeps every row in reach. A
# square of 160 um keeps its corners 113 um from the centre.
set spare_reach       120.0
set spare_margin      6.0
set spare_pitch       160.0
set spare_offset_step 10.0
set spare_tie         sg13g2_tielo
set spare_tie_fanout  8

set spare_gates {
  sg13g2_nand2_1
  sg13g2_nor2_1
  sg13g2_mux2_1
}
set spare_flops {
  sg13g2_dfrbpq_1
}

set design_reach [expr {$spare_reach - $spare_margin}]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "spares: no master $name"
  }
  return $found
}

proc centre {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A group is one run of cells on one row, the flop's tie first, then the
# flop, the gates' tie and the gates. Its centre is the mean of the cell
# centres, as the spare-cell check measures it.
set run_masters [concat [list $spare_tie] $spare_flops [list $spare_tie] $spare_gates]
set run_width   0.0
set centre_sum  0.0
foreach name $run_masters {
  set width [expr {double([[master $name] getWidth]) / $dbu}]
  set centre_sum [expr {$centre_sum + $run_width + $width / 2}]
  set run_width  [expr {$run_width + $width}]
}
set run_centre [expr {$centre_sum / [llength $run_masters]}]

# ============================================================================
# Row segments
# ============================================================================

# Every row piece that no macro or hard blockage covers can take a cell, the
# channels beside the macros included. Each segment holds the centre line of
# its row, on which every cell centre of that row lies.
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

set segments {}
set row_area 0.0
foreach row [$block getRows] {
  set box    [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach blocked $blocked_boxes {
    if {[$blocked yMax] <= [$box yMin] || [$blocked yMin] >= [$box yMax]} continue
    set kept {}
    foreach piece $pieces {
      lassign $piece left right
      if {[$blocked xMax] <= $left || [$blocked xMin] >= $right} {
        lappend kept $piece
        continue
      }
      if {[$blocked xMin] > $left} {
        lappend kept [list $left [$blocked xMin]]
      }
      if {[$blocked xMax] < $right} {
        lappend kept [list [$blocked xMax] $right]
      }
    }
    set pieces $kept
  }
  set y [lindex [centre $box] 1]
  foreach piece $pieces {
    lassign $piece left right
    lappend segments [list $y [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] $row]
    set row_area [expr {$row_area + double($right - $left) * [$box dy] / $dbu / $dbu}]
  }
}
if {![llength $segments]} {
  error "spares: no free row segment"
}

# ============================================================================
# Grid offset
# ============================================================================

proc grid_squares {origin_x origin_y} {
  global segments spare_pitch
  set squares [dict create]
  foreach segment $segments {
    lassign $segment y left right
    set row   [expr {int(floor(($y - $origin_y) / $spare_pitch))}]
    set first [expr {int(floor(($left - $origin_x) / $spare_pitch))}]
    set last  [expr {int(ceil(($right - $origin_x) / $spare_pitch)) - 1}]
    for {set column $first} {$column <= $last} {incr column} {
      dict lappend squares $column,$row $segment
    }
  }
  return $squares
}

# The grid is shifted in steps over one pitch from the core's corner, and the
# shift that leaves the fewest squares holding a row is kept.
set core       [$block getCoreArea]
set best_count Inf
set steps      [expr {int($spare_pitch / $spare_offset_step)}]
for {set i 0} {$i < $steps} {incr i} {
  for {set j 0} {$j < $steps} {incr j} {
    set origin_x [expr {double([$core xMin]) / $dbu - $i * $spare_offset_step}]
    set origin_y [expr {double([$core yMin]) / $dbu - $j * $spare_offset_step}]
    set count    [dict size [grid_squares $origin_x $origin_y]]
    if {$count < $best_count} {
      set best_count $count
      set grid_x     $origin_x
      set grid_y     $origin_y
    }
  }
}

# ============================================================================
# Group sites
# ============================================================================

# A site is a row segment and the left edge of the run on it. The run is kept
# whole inside its segment and on the row's site grid.
proc run_site {segment x} {
  global dbu run_width run_centre
  lassign $segment y left right row
  set spacing [expr {double([$row getSpacing]) / $dbu}]
  set origin  [expr {double([[$row getBBox] xMin]) / $dbu}]
  set low     [expr {$origin + ceil(($left - $origin) / $spacing - 1e-6) * $spacing}]
  set high    [expr {$origin + floor(($right - $run_width - $origin) / $spacing + 1e-6) * $spacing}]
  if {$high < $low} {
    return {}
  }
  set run_left [expr {$origin + round(($x - $run_centre - $origin) / $spacing) * $spacing}]
  set run_left [expr {min(max($run_left, $low), $high)}]
  return [list [expr {$run_left + $run_centre}] $y $run_left $row]
}

# Cells fixed before placement in front of the macro inputs and beside the
# input ports (diodes.tcl), by row, which no run may cover
set fixed_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "FIRM"} continue
  set box [$inst getBBox]
  dict lappend fixed_cells [$box yMin] [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}

proc run_clear {site} {
  global fixed_cells run_width
  lassign $site x y run_left row
  set bottom [[$row getBBox] yMin]
  if {![dict exists $fixed_cells $bottom]} {
    return 1
  }
  foreach span [dict get $fixed_cells $bottom] {
    lassign $span left right
    if {$left < $run_left + $run_width && $right > $run_left} {
      return 0
    }
  }
  return 1
}

# Each square takes the site nearest to its centre whose run covers no
# fixed cell
set sites {}
dict for {key square_segments} [grid_squares $grid_x $grid_y] {
  lassign [split $key ,] column row
  set centre_x [expr {$grid_x + ($column + 0.5) * $spare_pitch}]
  set centre_y [expr {$grid_y + ($row + 0.5) * $spare_pitch}]
  set nearest Inf
  set chosen  {}
  foreach segment $square_segments {
    set site [run_site $segment $centre_x]
    if {![llength $site] || ![run_clear $site]} continue
    set distance [expr {hypot([lindex $site 0] - $centre_x, [lindex $site 1] - $centre_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set chosen  $site
    }
  }
  if {[llength $chosen]} {
    lappend sites $chosen
  }
}
set grid_sites [llength $sites]

# ============================================================================
# Row coverage
# ============================================================================

# Pieces of the row centre lines that lie farther than the radius from every
# site. A site covers the part of a centre line within the radius of it.
proc uncovered {sites radius} {
  global segments
  set pieces {}
  foreach segment $segments {
    lassign $segment y left right
    set spans {}
    foreach site $sites {
      set dy [expr {abs([lindex $site 1] - $y)}]
      if {$dy >= $radius} continue
      set half [expr {sqrt($radius * $radius - $dy * $dy)}]
      lappend spans [list [expr {[lindex $site 0] - $half}] [expr {[lindex $site 0] + $half}]]
    }
    set reached $left
    foreach span [lsort -real -index 0 $spans] {
      lassign $span low high
      if {$low > $reached} {
        lappend pieces [list $segment $reached [expr {min($low, $right)}]]
      }
      set reached [expr {max($reached, $high)}]
      if {$reached >= $right} break
    }
    if {$reached < $right} {
      lappend pieces [list $segment $reached $right]
    }
  }
  return $pieces
}

# A piece that the grid leaves out gets a group of its own on its segment
set added 0
while {[llength [set pieces [uncovered $sites $design_reach]]]} {
  lassign [lindex $pieces 0] segment low high
  set x    [expr {$high - $low > 2 * $design_reach ? $low + $design_reach : ($low + $high) / 2}]
  set site [run_site $segment $x]
  # A run that would cover a fixed cell moves along its row by run widths
  for {set step 1} {[llength $site] && ![run_clear $site] && $step <= 40} {incr step} {
    set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $run_width}]
    set site [run_site $segment [expr {$x + $shift}]]
  }
  if {[llength $site] && ![run_clear $site]} {
    set site {}
  }
  if {![llength $site] || [incr added] > [llength $segments]} {
    error [format "spares: no group reaches the row at y %.2f um, x %.2f to %.2f um" [lindex $segment 0] $low $high]
  }
  lappend sites $site
}

# ============================================================================
# Spare groups
# ============================================================================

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
      set tie     [odb::dbInst_create $block [master $spare_tie] "${group}_tie_$tie_index"]
      set tie_net [odb::dbNet_create $block "${group}_low_$tie_index"]
      [$tie findITerm L_LO] connect $tie_net
      lappend tie_cells $tie
    }
    $term connect $tie_net
    incr tie_loads
  }
}

# The run is fixed where it is put, so that the legalizer moves the logic
# around it, and no later stage can move a group away from its site.
proc place_run {insts run_left row} {
  global dbu
  set left   [expr {round($run_left * $dbu)}]
  set bottom [[$row getBBox] yMin]
  foreach inst $insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    incr left [[$inst getMaster] getWidth]
  }
}

set clocked_flops {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {[[$inst getMaster] getType] ne "CORE" || $clock eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
  if {[$clock getNet] ne "NULL"} {
    lappend clocked_flops [concat [centre [$inst getBBox]] [list [$clock getNet]]]
  }
}
if {![llength $clocked_flops]} {
  error "spares: no clocked flop to take a clock from"
}

array set group_cells {}
set groups     {}
set held_cells {}
set runs       {}
foreach site [lsort -real -index 1 [lsort -real -index 0 $sites]] {
  lassign $site x y run_left row
  set group [format "spare_%d_%d" [expr {round($x)}] [expr {round($y)}]]
  if {$group in $groups} {
    error "spares: two groups at $group"
  }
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
    set inst [odb::dbInst_create $block [master $name] "${group}_[string map {sg13g2_ {}} $name]"]
    tie_inputs $group $inst
    [$inst findITerm CLK] connect $local_clock
    lappend flops $inst
  }
  set flop_ties $tie_cells

  set gates     {}
  set tie_cells {}
  set tie_loads 0
  foreach name $spare_gates {
    set inst [odb::dbInst_create $block [master $name] "${group}_[string map {sg13g2_ {}} $name]"]
    tie_inputs $group $inst
    lappend gates $inst
  }
  lappend held_cells {*}$gates {*}$tie_cells

  set group_cells($group) [concat $flop_ties $flops $tie_cells $gates]
  if {[llength $group_cells($group)] != [llength $run_masters]} {
    error "spares: $group holds [llength $group_cells($group)] cells, not [llength $run_masters]"
  }
  place_run $group_cells($group) $run_left $row

  # Two runs on one row never overlap
  foreach other $runs {
    lassign $other other_row other_left other_group
    if {$other_row eq $row && abs($other_left - $run_left) < $run_width} {
      error "spares: $group overlaps $other_group"
    }
  }
  lappend runs [list $row $run_left $group]
}

# ============================================================================
# Legalization
# ============================================================================

legalize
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
set centres     {}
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
  lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  puts $map [format "%s,%.2f,%.2f,%s" $group [expr {$sum_x / $count}] [expr {$sum_y / $count}] [join [lsort $names] " "]]
}
close $map

# The placed groups must still cover every row
set pieces [uncovered $centres $design_reach]
if {[llength $pieces]} {
  lassign [lindex $pieces 0] segment low high
  error [format "spares: %d row pieces lie over %.0f um from a group, the first at y %.2f um, x %.2f to %.2f um" \
    [llength $pieces] $design_reach [lindex $segment 0] $low $high]
}

set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

utl::teeFileBegin $reports/spares_summary.rpt
puts [format "spares: %.0f um2 of rows in %d row segments, grid of %.0f um from (%.2f, %.2f) um" \
  $row_area [llength $segments] $spare_pitch $grid_x $grid_y]
puts [format "spares: %d groups (%d on the grid, %d added) of %d cells, %.2f um2 each" \
  [llength $groups] $grid_sites [expr {[llength $groups] - $grid_sites}] [expr {$spare_count / [llength $groups]}] \
  [expr {$spare_area / [llength $groups]}]]
puts [format "spares: every row within %.0f um of a group" $design_reach]
puts [format "spares: %.1f um2, %.2f%% of %.0f um2 of placed logic" $spare_area [expr {100 * $spare_area / $logic_area}] $logic_area]
utl::teeFileEnd

write_db $::env(FLOW_BUILD)/spares.odb
