# ============================================================================
# diodes.tcl
# Antenna diodes beside the macros' signal pins and the gates they drive
# ============================================================================

# The router's antenna check sees neither the metal nor the gates inside a
# macro, and an SRAM's own wire takes up to 41% of the limit on its input
# pins, so the routed metal that such a net holds before its driver joins it
# can pass that check and still break the rule on the GDS (make antenna-gds).
# Every macro input therefore gets a diode beside its pin, and every cell
# input that a macro output drives gets one beside it, so that each of these
# gates has a diode within a short wire, whatever the route above does.
#
# A macro input is protected by a diode, or by the tie cell of a constant
# input, whose diffusion protects the gate as a diode does, within the input
# reach of its pin: the keep-out, where no row is, and 24 um beyond it, about
# six rows, since the window memories W0 and W1, and W2 and W3, share one
# channel between their pin edges. A cell input on a net that a macro drives
# is protected by a diode within the output reach of its pin, about a flop's
# width. A wire of 64 um on Metal2 (0.2 um wide) over an SRAM pin's gate of
# 0.2 um2 is a ratio of 64, which with the SRAM's own wire (up to 82) stays
# under the limit of 200 until the diode joins.
set macro_diode_input_reach  [expr {$macro_keepout + 24.0}]
set macro_diode_output_reach 15.0
set macro_diode_prefix       ANTENNA_MACRO_

# The place of a pin, or the centre of its cell where the pin has no shape
proc diode_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Whether an instance term protects the gates on its net as a diode does: an
# antenna cell's input, or a tie cell's output
proc diode_protects {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    return 1
  }
  return [expr {[string match sg13g2_tie* [$master getName]] && [$iterm isOutputSignal]}]
}

# The nearest protecting term on the net to a point, as its instance and
# the Manhattan distance in um, or an empty list where the net has none
proc diode_nearest {net x y} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set best {}
  foreach iterm [$net getITerms] {
    if {![diode_protects $iterm]} continue
    lassign [diode_pin_xy $iterm] dx dy
    set distance [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list [$iterm getInst] $distance]
    }
  }
  return $best
}

# The distance in um to the nearest protecting term, or -1 where none is
proc diode_distance {net x y} {
  set nearest [diode_nearest $net $x $y]
  return [expr {[llength $nearest] ? [lindex $nearest 1] : -1}]
}

# Every pin that needs a diode, as {kind term net x y reach}: each signal
# input of a macro, and each cell input on a net that a macro output drives
proc macro_diode_targets {} {
  set block   [ord::get_db_block]
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set io [[$iterm getMTerm] getIoType]
      if {$io ne "OUTPUT"} {
        lassign [diode_pin_xy $iterm] x y
        lappend targets [list input $iterm $net $x $y $::macro_diode_input_reach]
      }
      if {$io ne "INPUT"} {
        foreach sink [$net getITerms] {
          set master [[$sink getInst] getMaster]
          if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
          if {![$sink isInputSignal]} continue
          lassign [diode_pin_xy $sink] x y
          lappend targets [list output $sink $net $x $y $::macro_diode_output_reach]
        }
      }
    }
  }
  return $targets
}

proc diode_term_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Free sites for the diodes: the rows by their lower edge, and the sites
# that fixed cells hold. The diodes take their sites first and are held
# there while the cells that they cover are legalized around them.
proc diode_site_map {taken} {
  set block [ord::get_db_block]
  set ::diode_rows [dict create]
  array unset ::diode_taken
  array set ::diode_taken {}
  foreach row [$block getRows] {
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]
    set ::diode_site_width $site
    set ::diode_row_height [expr {[$box yMax] - [$box yMin]}]
    dict lappend ::diode_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {$taken eq "fixed" && [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    diode_take [$inst getBBox]
  }
}

proc diode_take {box} {
  set site $::diode_site_width
  for {set s [expr {[$box xMin] / $site}]} {$s * $site < [$box xMax]} {incr s} {
    set ::diode_taken([$box yMin],$s) 1
  }
}

# The free site nearest to a point, as {x y orient distance} with the
# distance in database units from the point to the diode's centre, or an
# empty list where none lies within the limit
proc diode_free_site {px py width limit} {
  set site  $::diode_site_width
  set sites [expr {($width + $site - 1) / $site}]
  set half  [expr {$::diode_row_height / 2}]
  set best  {}
  set rows  {}
  dict for {y segments} $::diode_rows {
    lappend rows [list [expr {abs($y + $half - $py)}] $y $segments]
  }
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry dy y segments
    if {$dy > $limit || ([llength $best] && $dy >= [lindex $best 3])} break
    set home [expr {round(double($px - $width / 2) / $site)}]
    for {set step 0} {$dy + $step * $site <= $limit} {incr step} {
      if {[llength $best] && $dy + $step * $site >= [lindex $best 3]} break
      foreach first [lsort -unique [list [expr {$home - $step}] [expr {$home + $step}]]] {
        set x [expr {$first * $site}]
        set orient {}
        foreach segment $segments {
          lassign $segment lx ux row_orient
          if {$x >= $lx && $x + $sites * $site <= $ux} {
            set orient $row_orient
          }
        }
        if {$orient eq ""} continue
        set free 1
        for {set s $first} {$s < $first + $sites} {incr s} {
          if {[info exists ::diode_taken($y,$s)]} {
            set free 0
            break
          }
        }
        if {!$free} continue
        set distance [expr {$dy + abs($x + $width / 2 - $px)}]
        if {![llength $best] || $distance < [lindex $best 3]} {
          set best [list $x $y $orient $distance]
        }
      }
    }
  }
  return $best
}

# A new diode on each unprotected target, on the free site nearest to the
# target pin. Returns the count added. In a stage ("legalize") a site is
# free unless a fixed cell holds it, and each diode is held on its site
# while the cells that it covers are legalized around it. In an ECO round
# ("free") a site is free only where no cell is, so that the round places
# its own cells as it does without diodes.
proc add_macro_diodes {{mode legalize}} {
  if {$mode ni {legalize free}} {
    error "diodes: mode $mode is neither legalize nor free"
  }
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::diode_cell]
  if {$master eq "NULL"} {
    error "diodes: $::diode_cell not found"
  }
  set width [$master getWidth]
  diode_site_map [expr {$mode eq "legalize" ? "fixed" : "all"}]

  # The cells that the diodes are to stay beside are held with them: the
  # cell of each driven input, and the tie cell or diode that already
  # protects a pin
  set targets [macro_diode_targets]
  set anchors [dict create]
  foreach target $targets {
    lassign $target kind iterm net x y reach
    if {$kind eq "output"} {
      dict set anchors [[$iterm getInst] getName] [$iterm getInst]
    }
    set protection [diode_nearest $net $x $y]
    if {[llength $protection] && [lindex $protection 1] <= $reach} {
      set inst [lindex $protection 0]
      dict set anchors [$inst getName] $inst
    }
  }
  set held {}
  dict for {name inst} $anchors {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    diode_take [$inst getBBox]
    lappend held $inst
  }

  set index  0
  set added  {}
  set far    0
  foreach target $targets {
    lassign $target kind iterm net x y reach
    set distance [diode_distance $net $x $y]
    if {$distance >= 0 && $distance <= $reach} continue
    set place [diode_free_site $x $y $width [expr {round($reach * $dbu)}]]
    if {![llength $place]} {
      set place [diode_free_site $x $y $width [expr {round(4 * $reach * $dbu)}]]
      incr far
    }
    if {![llength $place]} {
      error "diodes: no free site within [expr {4 * $reach}] um of [diode_term_name $iterm]"
    }
    lassign $place px py orient
    while {[$block findInst $::macro_diode_prefix$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master $::macro_diode_prefix$index]
    $diode setOrient $orient
    $diode setLocation $px $py
    $diode setPlacementStatus [expr {$mode eq "legalize" ? "LOCKED" : "PLACED"}]
    [$diode findITerm A] connect $net
    diode_take [$diode getBBox]
    lappend added $diode
  }
  global_connect
  puts "diodes: [llength $added] diodes added beside macro pins and the gates that macros drive, $far of them beyond the reach"
  if {$mode eq "legalize" && [llength $added]} {
    foreach inst $held {
      $inst setPlacementStatus LOCKED
    }
    legalize
    foreach inst [concat $held $added] {
      $inst setPlacementStatus PLACED
    }
  }
  return [llength $added]
}

# Writes every target with its nearest protection and returns the count of
# targets without one within their reach
proc report_macro_diodes {file} {
  set counts [dict create input 0 output 0]
  set missed 0
  set worst  [dict create input 0.0 output 0.0]
  set output [open $file w]
  puts $output [format "%-7s %-48s %-12s %10s %8s" kind pin net distance reach]
  foreach target [macro_diode_targets] {
    lassign $target kind iterm net x y reach
    set distance [diode_distance $net $x $y]
    dict incr counts $kind
    set status ""
    if {$distance < 0 || $distance > $reach} {
      incr missed
      set status "  UNPROTECTED"
    }
    if {$distance > [dict get $worst $kind]} {
      dict set worst $kind $distance
    }
    puts $output [format "%-7s %-48s %-12s %10.2f %8.2f%s" $kind [diode_term_name $iterm] [$net getName] $distance $reach $status]
  }
  set summary [format "diodes: %d macro inputs (worst %.2f um) and %d driven inputs (worst %.2f um), %d without a diode within reach" \
    [dict get $counts input] [dict get $worst input] [dict get $counts output] [dict get $worst output] $missed]
  puts $output $summary
  close $output
  puts $summary
  return $missed
}
