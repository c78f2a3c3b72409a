# ============================================================================
# check_spares.tcl
# Spare-cell share, group size, ties and reach
# ============================================================================

set spares_odb [expr {[info exists ::env(SPARES_ODB)] ? $::env(SPARES_ODB) : "$::env(FLOW_BUILD)/spares.odb"}]

set share_min  1.25
set share_max  1.75
set reach      120.0
set group_min  88.0
set group_max  104.0
set tie_cells  {sg13g2_tielo sg13g2_tiehi}

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

if {![file readable $spares_odb]} {
  puts "FAIL cannot read $spares_odb"
  exit 1
}
read_db $spares_odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ============================================================================
# Spare groups and logic
# ============================================================================

# Decap, fill, antenna and tap cells have their own master types and are
# neither logic nor spares. A spare whose output an ECO has taken is logic.
proc output_used {inst} {
  foreach term [$inst getITerms] {
    if {[$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

# A group's size counts every cell that it was built with, used or not, so
# that an ECO which takes a spare leaves the size as it was.
array set group_cells {}
array set built_area  {}
set logic      {}
set logic_area 0.0
set spare_area 0.0
set used       0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set name [$inst getName]
  set is_tie [expr {[[$inst getMaster] getName] in $tie_cells}]
  if {[regexp {^(spare_[0-9]+_[0-9]+)_} $name -> group]} {
    set built_area($group) [expr {([info exists built_area($group)] ? $built_area($group) : 0.0) + [area $inst]}]
    if {$is_tie || ![output_used $inst]} {
      lappend group_cells($group) $inst
      set spare_area [expr {$spare_area + [area $inst]}]
      continue
    }
  }
  if {[string match spare_* $name]} {
    incr used
  }
  lappend logic $inst
  set logic_area [expr {$logic_area + [area $inst]}]
}

set groups [lsort -dictionary [array names group_cells]]
if {![llength $groups] || $logic_area == 0} {
  puts "FAIL no spare groups or no logic in $spares_odb"
  exit 1
}

# ============================================================================
# Share of the logic area
# ============================================================================

set share [expr {100 * $spare_area / $logic_area}]
puts [format "spares: %d groups, %.1f um2, %.2f%% of %.0f um2 of logic, %d spare cells in use" \
  [llength $groups] $spare_area $share $logic_area $used]
if {$share < $share_min || $share > $share_max} {
  fail [format "spare cells are %.2f%% of the logic area, outside %.2f to %.2f%%" $share $share_min $share_max]
}

# ============================================================================
# Group size
# ============================================================================

set smallest Inf
set largest  0.0
set outside  0
foreach group [lsort -dictionary [array names built_area]] {
  set smallest [expr {min($smallest, $built_area($group))}]
  set largest  [expr {max($largest, $built_area($group))}]
  if {$built_area($group) < $group_min || $built_area($group) > $group_max} {
    if {[incr outside] <= 5} {
      puts [format "  %s holds %.2f um2" $group $built_area($group)]
    }
  }
}
puts [format "spares: groups of %.2f to %.2f um2" $smallest $largest]
if {$outside} {
  fail [format "%d groups lie outside %.0f to %.0f um2" $outside $group_min $group_max]
}

# ============================================================================
# Tied inputs
# ============================================================================

# Every input sits on a tie cell, except a flop's clock, which must be on a
# net that a port or a cell other than a tie drives. The tree builder may
# hang a spare flop on a branch net among buffers, so no other flop is
# required there.
set untied 0
foreach group $groups {
  foreach inst $group_cells($group) {
    foreach term [$inst getITerms] {
      if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND}} continue
      set net    [$term getNet]
      set label  "[$inst getName]/[[$term getMTerm] getName]"
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other getIoType] eq "OUTPUT"} {
            set driver [[[$other getInst] getMaster] getName]
          }
        }
        if {[llength [$net getBTerms]]} {
          set driver port
        }
      }
      if {[$term getSigType] eq "CLOCK"} {
        if {$driver eq "" || $driver in $tie_cells} {
          puts "  $label is on no clock ([expr {$driver eq {} ? {open} : "tied by $driver"}])"
          incr untied
        }
      } elseif {$driver ni $tie_cells} {
        puts "  $label is not tied ([expr {$driver eq {} ? {open} : "driven by $driver"}])"
        incr untied
      }
    }
  }
}
if {$untied} {
  fail "$untied spare inputs are not tied"
}

# ============================================================================
# Reach
# ============================================================================

set group_centres {}
foreach group $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $group_cells($group) {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $group_cells($group)]
  lappend group_centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $group]
}

# Distance from each logic cell's centre to the centre of the nearest group
set worst       0.0
set worst_cell  ""
set worst_group ""
set beyond      0
foreach inst $logic {
  lassign [centre $inst] x y
  set nearest Inf
  foreach point $group_centres {
    lassign $point group_x group_y group
    set distance [expr {hypot($group_x - $x, $group_y - $y)}]
    if {$distance < $nearest} {
      set nearest       $distance
      set nearest_group $group
    }
  }
  if {$nearest > $reach} {
    incr beyond
  }
  if {$nearest > $worst} {
    set worst       $nearest
    set worst_cell  [$inst getName]
    set worst_group $nearest_group
  }
}
puts [format "spares: worst distance %.1f um, from %s to %s" $worst $worst_cell $worst_group]
if {$beyond} {
  fail [format "%d logic cells lie over %.0f um from a group, the worst %.1f um" $beyond $reach $worst]
}

# ============================================================================
# Row reach
# ============================================================================

# Every cell centre lies on the centre line of its row, so the rows are held
# to the reach as well, and a cell that a later stage puts anywhere on them
# stays in reach. A group reaches the part of a centre line within a circle
# around it, and the radius that just covers every line is the worst
# distance, found by bisection.
set lines {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend lines [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
if {![llength $lines]} {
  puts "FAIL no rows in $spares_odb"
  exit 1
}

proc first_gap {radius} {
  global lines group_centres
  foreach line $lines {
    lassign $line y left right
    set spans {}
    foreach point $group_centres {
      lassign $point group_x group_y
      set dy [expr {abs($group_y - $y)}]
      if {$dy > $radius} continue
      set half [expr {sqrt($radius * $radius - $dy * $dy)}]
      lappend spans [list [expr {$group_x - $half}] [expr {$group_x + $half}]]
    }
    set reached $left
    foreach span [lsort -real -index 0 $spans] {
      lassign $span low high
      if {$low > $reached} break
      set reached [expr {max($reached, $high)}]
    }
    if {$reached < $right} {
      return [list $reached $y]
    }
  }
  return {}
}

set die   [$block getDieArea]
set low   0.0
set high  [expr {hypot([$die dx], [$die dy]) / $dbu}]
set gap   [first_gap $low]
while {$high - $low > 0.05} {
  set middle [expr {($low + $high) / 2}]
  set found  [first_gap $middle]
  if {[llength $found]} {
    set low $middle
    set gap $found
  } else {
    set high $middle
  }
}
puts [format "spares: worst row distance %.1f um, at (%.1f, %.1f) um" $high {*}$gap]
if {$high > $reach} {
  fail [format "a row point lies %.1f um from the nearest group, over %.0f um" $high $reach]
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures]} {
  puts "check_spares: FAIL, [llength $failures] findings"
  exit 1
}
puts "check_spares: PASS"
exit 0
