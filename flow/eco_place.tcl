# ============================================================================
# eco_place.tcl
# Legalization of the cells that an ECO round adds or resizes
# ============================================================================

# With every unchanged cell held, a repaired cell that finds no free sites
# beside it goes to the nearest free ones, however far: run 22's first ECO
# round moved its repaired cells by 10,046 um in all and up to 301 um, and
# the second moved a capture register of W0's read data (core.W0.rdata[29],
# resized to sdfrbpq_2) 454 um across W1 and W2, which left 235 fF on the
# macro's output and 214 ps on the register's clock pin. Here the repaired
# cells and the unchanged logic cells within the reach of one of them are
# legalized together, none further than the reach, so that the neighbours
# shift to make room. Registers, clock cells, spare cells, physical cells
# and cells on a macro pin or a port stay held, so that the clock tree and
# the macro channels keep what they were timed with. A repaired cell that
# the repair put on a macro or in its keepout, where no row is, starts from
# the nearest point outside. If no legal placement exists within the reach,
# those cells are legalized first and alone, then the reach is doubled, and
# last the repaired cells are legalized alone as before. The stage log lists
# every repaired cell moved beyond the reach.

# True if the cell may shift to make room for a repaired neighbour. With a
# net limit, a cell on a net whose pins span more than the limit (half
# perimeter, in um) stays held: a shifted cell's nets are routed again, and
# a long one rerouted through a full channel can come back far longer. In
# run 34's first ECO round the shifted _46419_ (sg13g2_nand2b_1, 19 um up)
# had its 563 um net _12554_ rerouted to 1,907 um, east round W0, and the
# net went from 0.110 to 0.393 pF at slow: 4.1 ns of slew and a setup miss
# of 2.3 ns, for which the round was dropped.
proc eco_shiftable {inst {net_limit {}}} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[string match spare_* [$inst getName]] || [$inst findITerm CLK] ne "NULL"} {
    return 0
  }
  set signal 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set type [$net getSigType]
    if {$type in {POWER GROUND}} continue
    # Clock nets are of type CLOCK after clock tree synthesis, so clock
    # buffers stay where the tree builder put them
    if {$type ne "SIGNAL" || [llength [$net getBTerms]]} {
      return 0
    }
    foreach pin [$net getITerms] {
      if {[[[$pin getInst] getMaster] isBlock]} {
        return 0
      }
    }
    if {$net_limit ne "" && [eco_net_span $net] > $net_limit} {
      return 0
    }
    set signal 1
  }
  return $signal
}

# Half perimeter of the box round a net's instance origins, in um
proc eco_net_span {net} {
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}
}

# Manhattan distance between two locations in database units, in microns
proc eco_distance {a b dbu} {
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}
}

# The box of a macro with its keepout that holds the location, where no row
# is, or an empty list
proc eco_blocking_box {place macros} {
  lassign $place x y
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $box
    }
  }
  return {}
}

# The nearest location outside every macro and keepout reached by moving
# straight out of the given box, inside the core, or an empty list
proc eco_outside {inst box macros core} {
  lassign [$inst getLocation] x y
  lassign $box x0 y0 x1 y1
  lassign $core cx0 cy0 cx1 cy1
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  set best {}
  foreach place [list [list [expr {$x0 - $w - 1}] $y] [list [expr {$x1 + 1}] $y] \
                      [list $x [expr {$y0 - $h - 1}]] [list $x [expr {$y1 + 1}]]] {
    lassign $place px py
    if {$px < $cx0 || $py < $cy0 || $px + $w > $cx1 || $py + $h > $cy1} continue
    if {[llength [eco_blocking_box $place $macros]]} continue
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $place]
    }
  }
  if {![llength $best]} {
    return {}
  }
  return [lindex $best 1]
}

# Unchanged cells within the reach of the given locations that may shift
proc eco_neighbours {held places bin_x bin_y {net_limit {}}} {
  array set bins {}
  foreach place $places {
    lappend bins([expr {[lindex $place 0] / $bin_x}],[expr {[lindex $place 1] / $bin_y}]) $place
  }
  set shifted {}
  foreach entry $held {
    lassign $entry inst place
    lassign $place x y
    set bx [expr {$x / $bin_x}]
    set by [expr {$y / $bin_y}]
    set near 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {![info exists bins([expr {$bx + $dx}],[expr {$by + $dy}])]} continue
        foreach other $bins([expr {$bx + $dx}],[expr {$by + $dy}]) {
          if {abs([lindex $other 0] - $x) <= $bin_x && abs([lindex $other 1] - $y) <= $bin_y} {
            set near 1
            break
          }
        }
        if {$near} break
      }
      if {$near} break
    }
    if {$near && [eco_shiftable $inst $net_limit]} {
      lappend shifted $entry
    }
  }
  return $shifted
}

# Legalization keeps a cell's location and orientation together. An attempt
# that had moved a cell to a row of the other orientation and was undone by
# location alone left it flipped in its own row; the antenna pass's full
# legalization then flipped it back under its routed wires, and detailed
# routing stopped on pins no longer reached (DRT-0206, in a trial round on
# run 22's first ECO database). Every placed standard cell must match the
# orientation of its row or its mirror about the vertical axis.
proc eco_check_orientations {} {
  set block [ord::get_db_block]
  array set row_orient {}
  foreach row [$block getRows] {
    set row_orient([[$row getBBox] yMin]) [$row getOrient]
  }
  set wrong 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED}} continue
    if {[[$inst getMaster] isBlock]} continue
    set y [lindex [$inst getLocation] 1]
    if {![info exists row_orient($y)]} continue
    set allowed [expr {$row_orient($y) eq "R0" ? {R0 MY} : {MX R180}}]
    if {[$inst getOrient] ni $allowed} {
      puts "repair: [$inst getName] is [$inst getOrient] in a row of $row_orient($y)"
      incr wrong
    }
  }
  if {$wrong} {
    error "eco: $wrong cells not in the orientation of their rows"
  }
}

# The net limit (um, or empty for none) holds the cells on long nets, as in
# eco_shiftable: the ECO rounds give it, on routed nets, and the global
# route stage, whose nets are all routed again, does not.
proc place_eco_cells {masters reach {last alone} {net_limit {}}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign $reach reach_x reach_y
  set keepout [expr {round($::macro_keepout * $dbu)}]
  set core_box [$block getCoreArea]
  set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                           [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
    }
  }

  # Repaired cells, new or of a new master, and the unchanged cells, with
  # their places. A repaired cell that the repair put on a macro or in its
  # keepout, where no row is, keeps the nearest point outside, if any.
  set repaired {}
  set held     {}
  array set outside {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name  [$inst getName]
    set place [$inst getLocation]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      lappend held [list $inst $place [$inst getOrient]]
      continue
    }
    lappend repaired [list $inst $place [$inst getOrient]]
    set box [eco_blocking_box $place $macros]
    if {[llength $box]} {
      set outside($name) [eco_outside $inst $box $macros $core]
    }
  }

  # First the cells from the macros and keepouts start at the nearest point
  # outside and are legalized with the others within the reach. If that
  # finds no legal placement, they go first and alone to the nearest free
  # sites, and so do the repaired cells that the placer named as not placed
  # within the reach, while the neighbours that it named stay held; the
  # others are legalized within the reach again, for as long as the placer
  # names new cells, up to four times, and then within twice the reach. In
  # a trial of this legalization in the global-route stage on run 34's tree
  # (run 35), one attempt within the reach failed on 17 of 999 repaired
  # cells and neighbours; before, every repaired cell then went alone to the
  # nearest free sites, up to 358 um away. If every attempt
  # fails, every repaired cell goes alone to the nearest free sites, or,
  # with the last method 'exchange' (guard buffers), each new cell is placed
  # by place_added_cells, which lets it take the place of a cell with setup
  # slack to spare. Each attempt starts from the repair's places and
  # orientations, since the outcome of legalization depends on both.
  set placed_by ""
  set twice [list [expr {2 * $reach_x}] [expr {2 * $reach_y}]]
  set failed_repaired   {}
  set failed_neighbours {}
  set reverted {}
  set new_failures 1
  set previous {}
  foreach {strategy attempt_reach} [list outside $reach alone $reach alone $reach alone $reach alone $reach alone $twice last {}] {
    # An attempt that would repeat the one before with no new failures is
    # skipped
    if {$strategy eq "alone" && $previous eq [list $strategy $attempt_reach] && !$new_failures} continue
    set previous [list $strategy $attempt_reach]
    foreach entry [concat $held $repaired] {
      lassign $entry inst place orient
      # The orientation goes first, since setting it keeps the origin and
      # moves the cell's box, while the location is the box's corner
      $inst setPlacementStatus PLACED
      $inst setOrient $orient
      $inst setLocation {*}$place
      $inst setPlacementStatus LOCKED
    }
    set bounded {}
    set first   {}
    foreach entry $repaired {
      lassign $entry inst place
      set name [$inst getName]
      if {$strategy eq "last" || ($strategy eq "alone" && $name in $failed_repaired)} {
        lappend first $inst
      } elseif {![info exists outside($name)]} {
        lappend bounded $inst
      } elseif {$strategy eq "outside" && [llength $outside($name)]} {
        $inst setPlacementStatus PLACED
        $inst setLocation {*}$outside($name)
        lappend bounded $inst
      } else {
        lappend first $inst
      }
    }
    if {$strategy eq "last" && $last eq "exchange"} {
      foreach entry [concat $held $repaired] {
        [lindex $entry 0] setPlacementStatus PLACED
      }
      place_added_cells $masters $reach
      set shifted {}
      set placed_by $last
      break
    }
    if {[llength $first]} {
      foreach inst $first {
        $inst setPlacementStatus PLACED
      }
      if {[catch {legalize} message]} {
        error "eco: repaired cells not legalized ($message)"
      }
      foreach inst $first {
        $inst setPlacementStatus LOCKED
      }
    }
    if {$strategy eq "last"} {
      set shifted {}
      set placed_by $last
      break
    }
    set bin_x [expr {round([lindex $attempt_reach 0] * $dbu)}]
    set bin_y [expr {round([lindex $attempt_reach 1] * $dbu)}]
    set places {}
    foreach inst $bounded {
      lappend places [$inst getLocation]
      $inst setPlacementStatus PLACED
    }
    set shifted {}
    foreach entry [eco_neighbours $held $places $bin_x $bin_y $net_limit] {
      if {[[lindex $entry 0] getName] in $failed_neighbours} continue
      lappend shifted $entry
      [lindex $entry 0] setPlacementStatus PLACED
    }
    puts "repair: $strategy: [llength $bounded] repaired cells legalized within $attempt_reach um with [llength $shifted] neighbours free to shift,\
      [llength $first] alone first"
    if {![llength $bounded] || ![catch {legalize -max_displacement $attempt_reach} message]} {
      set placed_by "$strategy within $attempt_reach um"
      break
    }
    set new_failures 0
    foreach name $::legalize_failed {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      if {$inst in $bounded && [dict exists $masters $name] && $name ni $reverted} {
        # A resized cell that has no room within the reach goes back to its
        # former master at its place, where it was legal: placed far away it
        # costs more than the resize gained (run 34: six of W0's and W1's
        # capture registers, resized to sg13g2_sdfrbpq_2, went about 290 um
        # from their macro pins)
        $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
        lappend reverted $name
        incr new_failures
      } elseif {$inst in $bounded} {
        if {$name ni $failed_repaired} {
          lappend failed_repaired $name
          incr new_failures
        }
      } elseif {$name ni $failed_neighbours} {
        lappend failed_neighbours $name
        incr new_failures
      }
    }
    puts "repair: $strategy: no legal placement within the reach ($message), $new_failures more cells named as not placed"
  }
  foreach entry [concat $held $repaired] {
    [lindex $entry 0] setPlacementStatus PLACED
  }

  # Displacements from the places that the repair gave
  set worst 0.0
  set total 0.0
  set far   0
  foreach entry $repaired {
    lassign $entry inst place
    set distance [eco_distance $place [$inst getLocation] $dbu]
    set total [expr {$total + $distance}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $reach_x + $reach_y} {
      incr far
      set where [expr {[info exists outside([$inst getName])] ? " from a macro or keepout" : ""}]
      puts [format "repair: %s (%s) moved %.1f um%s" [$inst getName] [[$inst getMaster] getName] $distance $where]
    }
  }
  set moved 0
  set neighbour_worst 0.0
  foreach entry $shifted {
    lassign $entry inst place
    set distance [eco_distance $place [$inst getLocation] $dbu]
    if {$distance > 0.0} {
      incr moved
      set neighbour_worst [expr {max($neighbour_worst, $distance)}]
    }
  }
  eco_check_orientations
  foreach name $reverted {
    puts "repair: $name back to [dict get $masters $name], with no room within the reach"
  }
  puts [format "repair: placed by '%s': %d repaired cells moved %.1f um in all, up to %.1f um, %d beyond the reach; %d neighbours shifted, up to %.1f um; %d resized cells back to their masters" \
    $placed_by [llength $repaired] $total $worst $far $moved $neighbour_worst [llength $reverted]]
  check_placement -verbose
  return $far
}
