# ============================================================================
# diodes.tcl
# Antenna diodes beside the macros' signal pins and the gates they drive
# ============================================================================

# The router's antenna check sees neither the metal nor the gates inside a
# macro, whose own wire takes part of the limit on its inputs, so the routed
# metal that such a net holds before its driver joins it can pass that check
# and still break the rule on the GDS (make antenna-gds).
# The block is itself a hardened block, whose input nets the chip's route
# extends with metal that this flow never sees. A diode therefore stands
# beside every signal input of a macro, beside every input port of the
# block and beside every cell input that an input port drives, so that each
# of these gates has a diode within a short wire, whatever the route above
# it does.
#
# A macro input is protected by a diode, or by the tie cell of a constant
# input, whose diffusion protects the gate as a diode does, within the macro
# reach of its pin: the keep-out, where no row is, and 24 um beyond it, about
# six rows, since the window memories W0 and W1, and W2 and W3, share one
# channel between their pin edges. A wire of 64 um on Metal2 (0.2 um wide)
# over an SRAM pin's gate of 0.2 um2 (the LEF's figure for an address pin)
# is a ratio of 64 against the limit of 200 until the diode joins.
# An input port is protected by a diode within the core margin, where no
# row is, and 16 um beyond it, and a cell input on an input port's net by a
# diode within the cell reach of its pin, about a flop's width.
set macro_diode_input_reach  [expr {$macro_keepout + 24.0}]
set macro_diode_port_reach   [expr {$core_margin + 16.0}]
set macro_diode_cell_reach   15.0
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
# input of a macro ("macro"), each input port of the block ("port") and each
# cell input on an input port's net ("cell")
proc macro_diode_targets {} {
  set block   [ord::get_db_block]
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
      lassign [diode_pin_xy $iterm] x y
      lappend targets [list macro $iterm $net $x $y $::macro_diode_input_reach]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] ne "INPUT"} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend targets [list port $bterm $net $x $y $::macro_diode_port_reach]
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
      if {![$sink isInputSignal]} continue
      lassign [diode_pin_xy $sink] x y
      lappend targets [list cell $sink $net $x $y $::macro_diode_cell_reach]
    }
  }
  return $targets
}

# The diodes beside the macro inputs and ports, and the cells that a port
# drives, held LOCKED while a legalization places other cells, so that
# neither moves away from the other. Returns the names of the cells held,
# for release_pin_protection.
proc hold_pin_protection {} {
  set block [ord::get_db_block]
  set held  {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"
        && [odb::dbStringProperty_find $inst protects] ne "NULL"} {
      lappend held [$inst getName]
    }
  }
  foreach target [macro_diode_targets] {
    lassign $target kind term
    if {$kind ne "cell"} continue
    set inst [$term getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend held [$inst getName]
    }
  }
  set held [lsort -unique $held]
  foreach name $held {
    [$block findInst $name] setPlacementStatus LOCKED
  }
  return $held
}

proc release_pin_protection {held} {
  set block [ord::get_db_block]
  foreach name $held {
    [$block findInst $name] setPlacementStatus PLACED
  }
}

proc diode_term_name {term} {
  if {[string match *dbBTerm* $term]} {
    return "port [$term getName]"
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Free sites for the diodes: the rows by their lower edge, and the sites
# held by every placed cell ("all") or by the fixed cells only ("fixed")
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
  # The reach is measured to the diode's pin, up to 1.5 um from its centre
  set limit [expr {$limit - round(1.5 * [[ord::get_db_block] getDbUnitsPerMicron])}]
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

# A diode records the pin that it stands beside, as the property
# "protects", so that it can follow the pin to a new net
proc create_diode {master net place status {term {}}} {
  set block [ord::get_db_block]
  lassign $place x y orient
  while {[$block findInst $::macro_diode_prefix$::macro_diode_index] ne "NULL"} {
    incr ::macro_diode_index
  }
  set diode [odb::dbInst_create $block $master $::macro_diode_prefix$::macro_diode_index]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus $status
  [$diode findITerm A] connect $net
  if {[llength $term]} {
    odb::dbStringProperty_create $diode protects [diode_term_name $term]
  }
  return $diode
}

# A repair that buffers a net in front of a macro input or behind an input
# port leaves the diode beside the pin on the other side of the buffer; the
# diode is connected again to the net that the pin is on now. Returns the
# count connected again.
proc reattach_macro_diodes {} {
  set block [ord::get_db_block]
  set moved 0
  set left_nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
    set property [odb::dbStringProperty_find $inst protects]
    if {$property eq "NULL"} continue
    set name [$property getValue]
    if {[string match "port *" $name]} {
      set term [$block findBTerm [string range $name 5 end]]
    } else {
      set slash [string last / $name]
      set owner [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      set term  [expr {$owner eq "NULL" ? "NULL" : [$owner findITerm [string range $name [expr {$slash + 1}] end]]}]
    }
    if {$term eq "NULL"} {
      error "diodes: [$inst getName] protects $name, which is not in the design"
    }
    set net [$term getNet]
    set pin [$inst findITerm A]
    if {$net eq "NULL" || [$pin getNet] eq $net} continue
    if {[$pin getNet] ne "NULL"} {
      lappend left_nets [[$pin getNet] getName]
    }
    $pin disconnect
    $pin connect $net
    incr moved
  }
  puts "diodes: $moved diodes connected again to the nets of the pins they stand beside"
  remove_unloaded_buffers $left_nets
  return $moved
}

# A repair that splits a macro's net among buffers can give one buffer no
# load but diodes, whose pins another buffer drives. Connected again to
# their pins' nets, the diodes leave that buffer with no load, and a net
# with a driver and no load stopped the detailed router with DRT-0222 (pin
# not visited by any guide) on 36 such buffers, input buffers of ports
# among them. On each net that a diode left, a buffer, inverter or delay
# cell that now drives no cell input but diodes and no port is removed,
# with the diodes on its output net and those that stood beside its input,
# and its output net; the net that drove it is looked at in turn. Only the
# nets that diodes or removed cells left are looked at, so that the clock
# tree's dummy loads, whose outputs drive nothing, stay; spare and
# dont_touch cells stay too. Returns the count of cells removed.
proc remove_unloaded_buffers {left_nets} {
  set block [ord::get_db_block]
  set guarding [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
    set property [odb::dbStringProperty_find $inst protects]
    if {$property ne "NULL"} {
      dict lappend guarding [$property getValue] [$inst getName]
    }
  }
  set removed 0
  set diodes  0
  set queue   [lsort -unique $left_nets]
  while {[llength $queue]} {
    set net_name [lindex $queue 0]
    set queue    [lrange $queue 1 end]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set drivers {}
    set loads   {}
    set loaded  0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        lappend drivers $inst
      } elseif {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend loads [$inst getName]
      } else {
        set loaded 1
      }
    }
    if {$loaded || [llength $drivers] != 1} continue
    set inst   [lindex $drivers 0]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch]
        || [string match spare_* [$inst getName]]
        || ![regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate|dlyb)} [$master getName]]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $guarding $name]} {
        lappend loads {*}[dict get $guarding $name]
        dict unset guarding $name
      }
      if {[$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    foreach diode_name [lsort -unique $loads] {
      set diode [$block findInst $diode_name]
      if {$diode ne "NULL"} {
        odb::dbInst_destroy $diode
        incr diodes
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    lappend queue {*}$inputs
  }
  puts "diodes: $removed buffers left without a load removed, with $diodes diodes"
  return $removed
}

# A new diode on each unprotected target. Returns the count added.
#
# Each diode first takes the empty site nearest its pin within the target's
# reach, so that no cell moves. In a stage ("legalize"), a target without
# an empty site within its reach then takes the nearest site that no fixed
# cell, diode, driven cell or protecting tie cell holds, and those are held
# while the cells that such diodes cover are legalized around them. In an
# ECO round ("free"), whose own cells are placed after it, such a target
# takes the nearest empty site within four times its reach, and the round's
# report names it.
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
  set ::macro_diode_index 0
  set targets [macro_diode_targets]

  # Empty sites within the reach
  diode_site_map all
  set added {}
  set left  {}
  foreach target $targets {
    lassign $target kind term net x y reach
    set distance [diode_distance $net $x $y]
    if {$distance >= 0 && $distance <= $reach} continue
    set place [diode_free_site $x $y $width [expr {round($reach * $dbu)}]]
    if {![llength $place]} {
      lappend left $target
      continue
    }
    set diode [create_diode $master $net $place PLACED [expr {$kind eq "cell" ? "" : $term}]]
    diode_take [$diode getBBox]
    lappend added $diode
  }
  set empty [llength $added]

  set far 0
  if {$mode eq "free"} {
    foreach target $left {
      lassign $target kind term net x y reach
      set place [diode_free_site $x $y $width [expr {round(4 * $reach * $dbu)}]]
      if {![llength $place]} {
        error "diodes: no empty site within [expr {4 * $reach}] um of [diode_term_name $term]"
      }
      set diode [create_diode $master $net $place PLACED [expr {$kind eq "cell" ? "" : $term}]]
      diode_take [$diode getBBox]
      lappend added $diode
      incr far
    }
  } elseif {[llength $left]} {
    # Sites that fixed cells, the diodes, the driven cells and the
    # protecting tie cells hold
    diode_site_map fixed
    set held [dict create]
    foreach target $targets {
      lassign $target kind term net x y reach
      if {$kind eq "cell"} {
        dict set held [[$term getInst] getName] [$term getInst]
      }
      set protection [diode_nearest $net $x $y]
      if {[llength $protection] && [lindex $protection 1] <= $reach} {
        set inst [lindex $protection 0]
        dict set held [$inst getName] $inst
      }
    }
    foreach diode $added {
      dict set held [$diode getName] $diode
    }
    dict for {name inst} $held {
      diode_take [$inst getBBox]
    }
    set covering {}
    foreach target $left {
      lassign $target kind term net x y reach
      set place [diode_free_site $x $y $width [expr {round($reach * $dbu)}]]
      if {![llength $place]} {
        set place [diode_free_site $x $y $width [expr {round(4 * $reach * $dbu)}]]
        incr far
      }
      if {![llength $place]} {
        error "diodes: no free site within [expr {4 * $reach}] um of [diode_term_name $term]"
      }
      set diode [create_diode $master $net $place LOCKED [expr {$kind eq "cell" ? "" : $term}]]
      diode_take [$diode getBBox]
      lappend covering $diode
      dict set held [$diode getName] $diode
    }
    set kept {}
    dict for {name inst} $held {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
      }
    }
    legalize
    foreach inst [concat $kept $covering] {
      $inst setPlacementStatus PLACED
    }
    set added [concat $added $covering]
  }
  global_connect
  puts [format "diodes: %d diodes added, %d on empty sites, %d on sites whose cells were legalized around them, %d beyond the reach" \
    [llength $added] $empty [expr {[llength $added] - $empty - ($mode eq "free" ? $far : 0)}] $far]
  return [llength $added]
}

# Whether a target is a clock pin of a macro or a clock port, whose net the
# clock tree is to build: the tree's latency balancing stopped the session
# (signal 11 in cts::LatencyBalancer::buildGraph) on a diode on such a net
proc diode_on_clock {kind term} {
  if {$kind eq "macro"} {
    return [string match *_CLK [[$term getMTerm] getName]]
  }
  if {$kind eq "port"} {
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        if {[get_full_name $source] eq [$term getName]} {
          return 1
        }
      }
    }
  }
  return 0
}

# The tie cells of a macro's constant inputs, one for each input as the
# floorplan stage leaves them, are shared before placement: neighbouring
# inputs of one macro tied to the same level, at most eight (the library's
# fanout limit) within 24 um along the edge, take one tie cell, fixed on the
# free site nearest the middle one. The pin channels between the window
# memories hold 280 constant inputs of W0 and W1, whose tie cells took as
# much row as the diodes of their other inputs. Returns the count of tie
# cells fixed.
set macro_tie_span   24.0
set macro_tie_fanout 8

proc share_macro_ties {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set span  [expr {round($::macro_tie_span * $dbu)}]
  set fixed 0
  set removed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    # The constant inputs whose tie cell drives that input alone
    set tied {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" || [diode_on_clock macro $iterm]} continue
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        set tie [$other getInst]
        if {![string match sg13g2_tie* [[$tie getMaster] getName]] || ![$other isOutputSignal]} continue
        if {[$tie getPlacementStatus] in {FIRM LOCKED FIXED}} continue
        lassign [diode_pin_xy $iterm] x y
        lappend tied [list $x $y $iterm $tie [[$tie getMaster] getName]]
      }
    }
    # Runs along the edge of one level, within the span and the fanout
    set groups {}
    set group  {}
    foreach entry [lsort -integer -index 0 $tied] {
      lassign $entry x y iterm tie level
      if {[llength $group]} {
        lassign [lindex $group 0] first_x - - - first_level
        if {$level ne $first_level || $x - $first_x > $span || [llength $group] >= $::macro_tie_fanout} {
          lappend groups $group
          set group {}
        }
      }
      lappend group $entry
    }
    if {[llength $group]} {
      lappend groups $group
    }
    foreach group $groups {
      set middle [lindex $group [expr {[llength $group] / 2}]]
      lassign $middle x y - kept
      set net [[$kept findITerm [expr {[string match *tielo [[$kept getMaster] getName]] ? "L_LO" : "L_HI"}]] getNet]
      foreach entry $group {
        lassign $entry - - iterm tie
        if {$tie eq $kept} continue
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
        incr removed
      }
      set width [[$kept getMaster] getWidth]
      set place [diode_free_site $x $y $width [expr {round($::macro_diode_input_reach * $dbu)}]]
      if {![llength $place]} {
        error "diodes: no free site within $::macro_diode_input_reach um of [diode_term_name [lindex $middle 2]] for its tie cell"
      }
      lassign $place px py orient
      $kept setOrient $orient
      $kept setLocation $px $py
      $kept setPlacementStatus FIRM
      diode_take [$kept getBBox]
      incr fixed
    }
  }
  puts "diodes: constant macro inputs share $fixed tie cells, $removed tie cells removed"
  return $fixed
}

# Before global placement: each macro input and each input port gets its
# protection on the free site nearest its pin, fixed (FIRM), so that the
# placer spreads the logic round it rather than a later legalization
# pushing cells out of the full pin channels. A constant macro input's tie
# cell is moved there; any other pin gets a diode. Clock pins and ports,
# whose nets the tree is still to build, and cell inputs on the port nets,
# whose port buffers are not yet placed, are left to the global-route
# stage. Returns the count of cells placed.
proc place_pin_protection {} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::diode_cell]
  if {$master eq "NULL"} {
    error "diodes: $::diode_cell not found"
  }
  set ::macro_diode_index 0
  diode_site_map all
  set ties   [share_macro_ties]
  set diodes 0
  foreach target [macro_diode_targets] {
    lassign $target kind term net x y reach
    if {$kind eq "cell" || [diode_on_clock $kind $term]} continue
    set limit [expr {round($reach * $dbu)}]
    # A fixed protection within the reach, or a tie cell that is not yet
    # fixed, which the placer would otherwise place
    set tie {}
    set protected 0
    foreach iterm [$net getITerms] {
      if {![diode_protects $iterm]} continue
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
          set tie $inst
        }
        continue
      }
      lassign [diode_pin_xy $iterm] dx dy
      if {abs($dx - $x) + abs($dy - $y) <= $limit} {
        set protected 1
      }
    }
    if {$protected} continue
    set width [expr {[llength $tie] ? [[$tie getMaster] getWidth] : [$master getWidth]}]
    set place [diode_free_site $x $y $width $limit]
    if {![llength $place]} {
      error "diodes: no free site within $reach um of [diode_term_name $term] before placement"
    }
    if {[llength $tie]} {
      lassign $place px py orient
      $tie setOrient $orient
      $tie setLocation $px $py
      $tie setPlacementStatus FIRM
      diode_take [$tie getBBox]
      incr ties
    } else {
      set diode [create_diode $master $net $place FIRM $term]
      diode_take [$diode getBBox]
      incr diodes
    }
  }
  global_connect
  puts "diodes: $diodes diodes and $ties tie cells fixed beside macro inputs and input ports before placement"
  return [expr {$diodes + $ties}]
}

# Writes every target with its nearest protection and returns the count of
# targets without one within their reach
proc report_macro_diodes {file} {
  set counts [dict create macro 0 port 0 cell 0]
  set missed 0
  set worst  [dict create macro 0.0 port 0.0 cell 0.0]
  set output [open $file w]
  puts $output [format "%-7s %-48s %-12s %10s %8s" kind pin net distance reach]
  foreach target [macro_diode_targets] {
    lassign $target kind term net x y reach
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
    puts $output [format "%-7s %-48s %-12s %10.2f %8.2f%s" $kind [diode_term_name $term] [$net getName] $distance $reach $status]
  }
  set summary [format "diodes: %d macro inputs (worst %.2f um), %d input ports (worst %.2f um) and %d inputs on their nets (worst %.2f um), %d without a diode within reach" \
    [dict get $counts macro] [dict get $worst macro] [dict get $counts port] [dict get $worst port] \
    [dict get $counts cell] [dict get $worst cell] $missed]
  puts $output $summary
  close $output
  puts $summary
  return $missed
}
