# ============================================================================
# check_spares.tcl
# Spare-cell share, ties and reach on a placed database
# ============================================================================

set spares_odb [expr {[info exists ::env(SPARES_ODB)] ? $::env(SPARES_ODB) : "$::env(FLOW_BUILD)/spares.odb"}]

set share_min  1.0
set share_max  2.0
set reach      120.0
set group_min  150.0
set group_max  250.0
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

array set group_cells {}
set logic      {}
set logic_area 0.0
set spare_area 0.0
set used       0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set name [$inst getName]
  set is_tie [expr {[[$inst getMaster] getName] in $tie_cells}]
  if {[regexp {^(spare_[0-9]+_[0-9]+)_} $name -> group] && ($is_tie || ![output_used $inst])} {
    lappend group_cells($group) $inst
    set spare_area [expr {$spare_area + [area $inst]}]
    continue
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
  fail [format "spare cells are %.2f%% of the logic area, outside %.1f to %.1f%%" $share $share_min $share_max]
}

set smallest Inf
set largest  0.0
foreach group $groups {
  set group_area 0.0
  foreach inst $group_cells($group) {
    set group_area [expr {$group_area + [area $inst]}]
  }
  set smallest [expr {min($smallest, $group_area)}]
  set largest  [expr {max($largest, $group_area)}]
}
puts [format "spares: groups of %.1f to %.1f um2" $smallest $largest]
if {$smallest < $group_min || $largest > $group_max} {
  puts [format "note: groups lie outside %.0f to %.0f um2" $group_min $group_max]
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
# Verdict
# ============================================================================

if {[llength $failures]} {
  puts "check_spares: FAIL, [llength $failures] findings"
  exit 1
}
puts "check_spares: PASS"
exit 0
