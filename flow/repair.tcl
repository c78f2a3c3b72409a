# ============================================================================
# repair.tcl
# Removal of buffer chains left by timing repair
# ============================================================================

# Setup repair can string dozens of rebuffer cells in series on a side path
# and then fail on it. Every run of at least min_length such buffers, each
# driving only the next, is removed, and the repair that follows may size
# but not buffer. The count removed is returned.
proc remove_buffer_chains {min_length} {
  set block  [ord::get_db_block]
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set driver [chain_driver $inst]
    if {$driver ne "NULL" && [string match rebuffer* [$driver getName]] && [chain_next $driver] eq $inst} continue
    set chain {}
    set member $inst
    while {$member ne "NULL" && [string match rebuffer* [$member getName]]} {
      lappend chain [$member getName]
      set member [chain_next $member]
    }
    if {[llength $chain] >= $min_length} {
      lappend chains $chain
    }
  }
  set names [concat {*}$chains]
  puts "repair: [llength $chains] rebuffer chains, [llength $names] buffers removed"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

proc chain_driver {inst} {
  set net [[$inst findITerm A] getNet]
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return [$term getInst]
    }
  }
  return NULL
}

# The only load of a buffer, or NULL where it drives more or a port
proc chain_next {inst} {
  set net [[$inst findITerm X] getNet]
  if {[llength [$net getBTerms]]} {
    return NULL
  }
  set loads {}
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "INPUT"} {
      lappend loads [$term getInst]
    }
  }
  if {[llength $loads] != 1} {
    return NULL
  }
  return [lindex $loads 0]
}

# ============================================================================
# Legalization of repaired cells only
# ============================================================================

# Master of every placed cell before a repair
proc placed_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}

# Legalizing after a repair moved neighbours up to 170 um and rerouted their
# nets, clock nets too, and legalizing with the neighbours within a reach
# free to shift (place_eco_cells), tried in this stage on run 34's tree (run
# 35), shifted 1,501 of them up to 95.5 um and left setup at -0.71 ns
# against -0.32. Cells that the
# repair left as they were are therefore locked, so only new and resized
# cells move. A resized cell that this moves further than the reach (um
# along and across the rows) goes back to its former master at its place,
# where it was legal, since placed far away it costs more than the resize
# gained: run 34's stage resized six of W0's and W1's capture registers to
# sg13g2_sdfrbpq_2 and moved them about 290 um from their macro pins, which
# left those outputs at 230 to 350 fF against 64 fF after routing. The other
# repaired cells are then legalized again from the repair's places.
proc place_repaired_cells {masters reach} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign $reach reach_x reach_y
  set locked   {}
  set repaired {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend repaired [list $inst [$inst getLocation] [$inst getOrient]]
    }
  }
  puts "repair: [llength $locked] unchanged cells held in place, [llength $repaired] repaired cells to legalize"
  legalize
  set reverted {}
  foreach entry $repaired {
    lassign $entry inst place orient
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    lassign [$inst getLocation] x y
    if {abs($x - [lindex $place 0]) <= $reach_x * $dbu && abs($y - [lindex $place 1]) <= $reach_y * $dbu} continue
    puts [format "repair: %s back to %s at its place, %.1f um from it as %s" $name [dict get $masters $name] \
      [expr {(abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double($dbu)}] [[$inst getMaster] getName]]
    lappend reverted $inst
  }
  if {[llength $reverted]} {
    foreach entry $repaired {
      lassign $entry inst place orient
      $inst setPlacementStatus PLACED
      $inst setOrient $orient
      $inst setLocation {*}$place
    }
    foreach inst $reverted {
      $inst swapMaster [[ord::get_db] findMaster [dict get $masters [$inst getName]]]
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    legalize
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "repair: [llength $reverted] resized cells back to their masters"
  check_placement -verbose
  return [llength $reverted]
}

# ============================================================================
# Repair constraints
# ============================================================================

# Sign-off times clock-gating and recovery checks, which OpenSTA leaves off
# by default, so the repair stages turn them on too. Run 19 missed setup on a
# gate's enable that no stage had timed. The kit's 2.5 ns slew limit let
# repair leave single-drive buffers on 240 fF, so repair works to a tighter
# limit than sign-off checks.
proc constrain_repair {} {
  global repair_max_slew
  sta::set_gated_clk_checks_enabled 1
  sta::set_recovery_removal_checks_enabled 1
  set_max_transition $repair_max_slew [current_design]
}

# Routes to the W2 and W3 data pins came out up to 40% slower than repair had
# left them (run 19), and set_max_transition takes no pins. The repair stages
# therefore read run-time copies of the SRAM views whose slew limits are
# scaled by macro_slew_factor.
proc repair_libraries {corner} {
  global macro_slew_factor
  set folder $::env(FLOW_BUILD)/libraries
  file mkdir $folder
  set result {}
  foreach library [set ::${corner}_libraries] {
    if {![string match RM_IHPSG13_* [file tail $library]]} {
      lappend result $library
      continue
    }
    set source [open $library]
    set lines  [split [read $source] \n]
    close $source
    set scaled {}
    foreach line $lines {
      if {[regexp {^(\s*max_transition\s*:\s*")([0-9.]+)(".*)$} $line -> head value tail]} {
        set line $head[format %.4f [expr {$value * $macro_slew_factor}]]$tail
      }
      lappend scaled $line
    }
    set copy $folder/[file tail $library]
    set target [open $copy w]
    puts -nonewline $target [join $scaled \n]
    close $target
    lappend result $copy
  }
  return $result
}

# ============================================================================
# Guard buffers at macro pins
# ============================================================================

# Run 21 left eight SRAM data inputs over their slew limit and two read-data
# outputs over their load limit after three ECO rounds. The repair had put
# the last buffer of each net where its Steiner tree ran, which for a pin
# behind another macro lay in the next channel (load_slew6429 at (653, 971)
# um for a pin of W3 on y = 618 um) or at the channel's mouth, so the last
# wire detoured around the macros. Each macro pin that the electrical check
# still reports gets a buffer of its own in front of it, just outside the
# keep-out: an input is driven from there, and an output drives only that
# buffer. The long wire then ends on a standard cell, whose limit is the
# library's.
set guard_buffer sg13g2_buf_4

# Pins over their slew and capacitance limits, read from the electrical
# check's report in the given file
proc electrical_violators {file} {
  set source [open $file]
  set lines  [split [read $source] \n]
  close $source
  set section ""
  set result [dict create slew {} capacitance {}]
  foreach line $lines {
    if {[regexp {^max slew} $line]} {
      set section slew
    } elseif {[regexp {^max capacitance} $line]} {
      set section capacitance
    } elseif {[regexp {^max fanout} $line]} {
      set section ""
    } elseif {$section ne "" && [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      dict lappend result $section $pin
    }
  }
  return $result
}

# The point in front of a macro pin, the given distance outside the macro's
# edge on the side where the pin lies, in microns
proc macro_pin_front {term distance} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set box   [[$term getInst] getBBox]
  set pin   [$term getBBox]
  set x     [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set y     [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set edges [list \
    south [expr {abs($y - [$box yMin] / double($dbu))}] \
    north [expr {abs($y - [$box yMax] / double($dbu))}] \
    west  [expr {abs($x - [$box xMin] / double($dbu))}] \
    east  [expr {abs($x - [$box xMax] / double($dbu))}]]
  set side  [lindex [lsort -real -stride 2 -index 1 $edges] 0]
  switch $side {
    south { set y [expr {[$box yMin] / double($dbu) - $distance}] }
    north { set y [expr {[$box yMax] / double($dbu) + $distance}] }
    west  { set x [expr {[$box xMin] / double($dbu) - $distance}] }
    east  { set x [expr {[$box xMax] / double($dbu) + $distance}] }
  }
  return [list $x $y]
}

# Guard buffers for the macro pins that the electrical check reports in the
# given file. Returns the number inserted.
proc guard_macro_pins {file prefix} {
  global guard_buffer macro_keepout
  set block    [ord::get_db_block]
  set distance [expr {$macro_keepout + 4.0}]
  set inserted 0
  set violators [electrical_violators $file]
  foreach kind {slew capacitance} {
    foreach name [lsort -unique [dict get $violators $kind]] {
      if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} continue
      set inst [db_inst $inst_name]
      if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
      set term [$inst findITerm $pin_name]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
      set front [macro_pin_front $term $distance]
      set buffer ${prefix}_guard_$inserted
      if {$kind eq "slew" && [$term getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell $guard_buffer -load_pins [get_pins $name] -location $front \
          -buffer_name $buffer -net_name ${buffer}_net
      } elseif {$kind eq "capacitance" && [$term getIoType] eq "OUTPUT"} {
        insert_buffer -buffer_cell $guard_buffer -net [get_nets -of_objects [get_pins $name]] -location $front \
          -buffer_name $buffer -net_name ${buffer}_net
      } else {
        continue
      }
      puts [format "repair: guard buffer %s for %s (%s) at (%.1f, %.1f) um" $buffer $name $kind {*}$front]
      incr inserted
    }
  }
  puts "repair: $inserted guard buffers at macro pins"
  return $inserted
}

# Distance of each guard buffer from the point that it was asked for, after
# legalization, in microns. Returns the largest.
proc guard_displacement {prefix} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set worst 0.0
  foreach inst [$block getInsts] {
    if {![string match ${prefix}_guard_* [$inst getName]]} continue
    # A slew guard drives its macro pin, a load guard is driven by it
    set term NULL
    foreach {pin type} {X INPUT A OUTPUT} {
      foreach other [[[$inst findITerm $pin] getNet] getITerms] {
        if {[[[$other getInst] getMaster] isBlock] && [$other getIoType] eq $type} {
          set term $other
        }
      }
      if {$term ne "NULL"} break
    }
    if {$term eq "NULL"} continue
    lassign [macro_pin_front $term [expr {$::macro_keepout + 4.0}]] x y
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > 20.0} {
      puts [format "repair: guard buffer %s lies %.1f um from its place, at %s" [$inst getName] $distance [$inst getOrigin]]
    }
  }
  puts [format "repair: guard buffers lie up to %.1f um from their places" $worst]
  return $worst
}

# Guard and hold cells are legalized after the repair's own cells, one at a
# time with every other cell held, and first within the given reach of
# their places, so that they stay in the rows of their pin's channel and
# move along it. The channels at the window memories are nearly full (run
# 21: 90% of the rows in front of W1's pins), so a cell with no such place
# free takes the place of the nearest cell at least as wide that drives or
# loads no macro and no clock and has setup slack to spare, and that cell
# goes to the nearest free sites instead.
proc place_added_cells {masters reach} {
  set locked {}
  set added  {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $masters [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend added $inst
    }
  }
  foreach inst $added {
    $inst setPlacementStatus LOCKED
  }
  foreach inst $added {
    set place [$inst getLocation]
    $inst setPlacementStatus PLACED
    if {[catch {legalize -max_displacement $reach} message]} {
      $inst setLocation {*}$place
      set victim [evictable_cell $inst $reach]
      if {$victim eq "NULL"} {
        puts "repair: [$inst getName] not placed within $reach um, placed at the nearest free sites"
        legalize
      } else {
        lassign [$victim getLocation] x y
        $inst setOrient [$victim getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        # The displaced cell starts from the guard's place, where it
        # overlaps held cells, so that legalization must move it
        $victim setPlacementStatus PLACED
        $victim setLocation {*}$place
        legalize
        puts [format "repair: %s takes the place of %s, which moves %.1f um" [$inst getName] [$victim getName] \
          [expr {(abs([lindex [$victim getLocation] 0] - $x) + abs([lindex [$victim getLocation] 1] - $y)) / 1000.0}]]
        lappend locked $victim
        $victim setPlacementStatus LOCKED
      }
    }
    $inst setPlacementStatus LOCKED
  }
  foreach inst [concat $locked $added] {
    $inst setPlacementStatus PLACED
  }
  puts "repair: [llength $added] added cells placed"
  check_placement -verbose
}

# The nearest standard cell to the given one's place within the reach, as
# wide as it or wider and of its height, that touches no macro, clock or
# port and keeps the hold padding's setup reserve at its outputs, or NULL
proc evictable_cell {inst reach} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign $reach reach_x reach_y
  lassign [$inst getOrigin] x y
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set candidates {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] ne "LOCKED"} continue
    if {![regexp {^(_[0-9]+_|(hold|wire|rebuffer|fanout|split|load_slew|max_cap|max_length)[0-9]+)$} [$other getName]]} continue
    set master [$other getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[$master getWidth] < $width || [$master getHeight] != $height} continue
    lassign [$other getOrigin] other_x other_y
    set dx [expr {abs($other_x - $x)}]
    set dy [expr {abs($other_y - $y)}]
    if {$dx > $reach_x * $dbu || $dy > $reach_y * $dbu} continue
    if {[string match spare_* [$other getName]] || [$other findITerm CLK] ne "NULL"} continue
    set free 1
    foreach term [$other getITerms] {
      set net [$term getNet]
      if {$net eq "NULL"} continue
      if {[$net getSigType] ni {SIGNAL}} {
        if {[$net getSigType] in {POWER GROUND}} continue
        set free 0
        break
      }
      if {[llength [$net getBTerms]]} {
        set free 0
        break
      }
      foreach pin [$net getITerms] {
        if {[[[$pin getInst] getMaster] isBlock]} {
          set free 0
          break
        }
      }
      if {!$free} break
    }
    if {$free} {
      lappend candidates [list [expr {$dx + $dy}] $other]
    }
  }
  # The nearest candidate whose outputs keep the hold padding's setup reserve
  foreach candidate [lsort -integer -index 0 $candidates] {
    set other [lindex $candidate 1]
    set slack Inf
    foreach pin [get_pins -of_objects [get_cells [$other getName]] -filter "direction == output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    if {$slack >= $::hold_setup_reserve} {
      return $other
    }
  }
  return NULL
}

# ============================================================================
# Hold padding
# ============================================================================

# Hold repair left one SRAM address input 4 ps short at the fast corner in
# two ECO rounds of run 21 (RSZ-0064 in kind: the repair reported the
# endpoint met and added no buffer to it). Every endpoint still under the
# margin at a loaded corner gets a delay cell ahead of its pin, where its
# setup slack at every corner keeps the given reserve. Returns the number
# inserted.
proc pad_hold_endpoints {margin reserve prefix} {
  set block    [ord::get_db_block]
  set inserted 0
  # Paths and pins are read before any change, since a change to the
  # netlist ends their validity
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    set pin  [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[dict exists $endpoints $name]} continue
    dict set endpoints $name [get_property $path slack]
  }
  dict for {name slack} $endpoints {
    set setup [get_property [get_pins $name] slack_max]
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} continue
    set inst [db_inst $inst_name]
    if {$inst eq "NULL"} {
      puts "repair: hold endpoint $name is not in the database, left unpadded"
      continue
    }
    set need  [expr {$margin - $slack}]
    set cell  [expr {$need < 0.10 ? "sg13g2_dlygate4sd1_1" : "sg13g2_dlygate4sd3_1"}]
    if {$setup < $reserve} {
      puts [format "repair: hold %.3f ns at %s left, setup slack %.3f ns under the reserve" $slack $name $setup]
      continue
    }
    set term [$inst findITerm $pin_name]
    if {[[$inst getMaster] isBlock]} {
      set location [macro_pin_front $term [expr {$::macro_keepout + 4.0}]]
    } else {
      set dbu [$block getDbUnitsPerMicron]
      lassign [$inst getOrigin] x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set buffer ${prefix}_hold_$inserted
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location $location \
      -buffer_name $buffer -net_name ${buffer}_net
    puts [format "repair: hold %.3f ns at %s, %s %s ahead of it (setup slack %.3f ns)" $slack $name $cell $buffer $setup]
    incr inserted
  }
  puts "repair: $inserted hold endpoints padded"
  return $inserted
}

# ============================================================================
# Registers on clock trunks
# ============================================================================

# The tree's own repair of long clock wires (-repair_clock_nets) puts buffers
# on trunk nets that the tree stage's moves leave, and one such net clocked a
# register 780 um from its driver (run 21: core.W1.write_data[26] behind
# wire8257, 317 ps of slew at the typical corner). At the start of the
# global-route stage, before anything is routed, a register on a net that
# also drives clock buffers, farther than twice the leaf reach from its
# driver, moves to the nearest leaf net of the same clock source with room
# under the fanout limit, if that leaf's driver lies within the same
# distance (17 registers on run 21's tree). In an ECO round the move broke
# the parasitics state of the incremental route (EST-0104). A clock source
# is the first cell above the net that is not a clock buffer, or the clock
# port.
proc clock_net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return [$term getInst]
    }
  }
  return NULL
}

proc clock_source {net} {
  while 1 {
    set driver [clock_net_driver $net]
    if {$driver eq "NULL"} {
      return port:[$net getName]
    }
    if {[[$driver getMaster] getName] ni $::clock_buffers} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc rehang_trunk_registers {reach limit} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set leaves {}
  set movers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_net_driver $net]
    if {$driver eq "NULL" || [[$driver getMaster] getName] ni $::clock_buffers} continue
    set buffers 0
    set sinks   {}
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      set load [$term getInst]
      if {[[$load getMaster] getName] in $::clock_buffers} {
        incr buffers
      } else {
        lappend sinks $load
      }
    }
    if {!$buffers} {
      if {[llength $sinks] < $limit} {
        lappend leaves [concat [$driver getOrigin] [list $net [clock_source $net] [llength $sinks]]]
      }
      continue
    }
    lassign [$driver getOrigin] driver_x driver_y
    foreach sink $sinks {
      if {[$sink findITerm Q] eq "NULL" || [[$sink getMaster] isBlock] || [string match spare_* [$sink getName]]} continue
      lassign [$sink getOrigin] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > 2 * $reach * $dbu} {
        lappend movers [list $sink $net]
      }
    }
  }
  set moved 0
  foreach mover $movers {
    lassign $mover sink net
    set source [clock_source $net]
    lassign [$sink getOrigin] x y
    set nearest Inf
    set best    -1
    set index   0
    foreach leaf $leaves {
      lassign $leaf leaf_x leaf_y leaf_net leaf_source loads
      if {$leaf_source eq $source && $loads < $limit} {
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set best    $index
        }
      }
      incr index
    }
    if {$best < 0 || $nearest > 2 * $reach * $dbu} {
      puts "groute: no leaf of $source with room within [expr {2 * $reach}] um of [$sink getName], left on [$net getName]"
      continue
    }
    set leaf [lindex $leaves $best]
    [$sink findITerm CLK] connect [lindex $leaf 2]
    lset leaves $best 4 [expr {[lindex $leaf 4] + 1}]
    puts [format "groute: %s moved from %s to %s, %.0f um from its driver" [$sink getName] [$net getName] \
      [[lindex $leaf 2] getName] [expr {double($nearest) / $dbu}]]
    incr moved
  }
  puts "groute: $moved registers moved from trunk nets to leaves"
}

# ============================================================================
# Registers with slow clock edges
# ============================================================================

# A register left on a trunk net far from its driver, with no leaf in reach
# (rehang_trunk_registers), had 167.5 ps of clock slew at typical against
# the sign-off limit of 150 in run 35 (core.decode.backward[67], 379 um from
# its trunk driver). A rule by distance alone would have given 14 registers
# a buffer, of which only that one missed. So the registers are picked by
# their clock-pin slew at slow on global routes with the SDC read, measured
# in a session of its own (clock_slew_session.tcl) before this stage
# estimates anything: each register over the guard gets a clock buffer of
# its own (the smallest master of the tree) beside it on its clock net, and
# the new buffers are legalized with every other cell held. The count of
# buffers is returned.
proc buffer_slow_clock_pins {guard} {
  set block  [ord::get_db_block]
  set folder [file join $::env(FLOW_BUILD) clock_slew]
  file mkdir $folder
  set database $folder/input.odb
  set listing  $folder/slow_pins.txt
  file delete -force $listing
  write_db $database
  set script [file join [file dirname $::legalize_script] clock_slew_session.tcl]
  set failed [catch {exec env CLOCK_SLEW_ODB=$database CLOCK_SLEW_GUARD=$guard CLOCK_SLEW_OUT=$listing \
    openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) $script 2>@1} log]
  if {$failed || ![file exists $listing]} {
    puts $log
    error "groute: the clock slew session wrote no listing"
  }
  set source [open $listing]
  set lines [split [string trim [read $source]] \n]
  close $source
  if {![regexp {^measured ([0-9]+)$} [lindex $lines 0] -> measured] || $measured == 0} {
    error "groute: the clock slew session measured no clock pin"
  }
  set master [[ord::get_db] findMaster [lindex $::clock_buffers 0]]
  set own {}
  foreach line [lrange $lines 1 end] {
    if {[llength $line] != 3} {
      error "groute: unparsed line in the clock slew listing: $line"
    }
    lassign $line name net_name slew
    set sink [$block findInst $name]
    set net  [$block findNet $net_name]
    if {$sink eq "NULL" || $net eq "NULL" || [[$sink findITerm CLK] getNet] ne $net} {
      error "groute: $name on $net_name of the clock slew listing is not in the database"
    }
    set buffer_name "clkbuf_own_[expr {[llength $own] + 1}]"
    set buffer   [odb::dbInst_create $block $master $buffer_name]
    set leaf_net [odb::dbNet_create $block ${buffer_name}_net]
    $leaf_net setSigType CLOCK
    [$sink findITerm CLK] disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf_net
    [$sink findITerm CLK] connect $leaf_net
    lassign [$sink getOrigin] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend own $buffer
    puts [format "groute: %s had %.1f ps of clock slew on %s, given its own clock buffer %s" \
      $name [expr {$slew * 1e3}] $net_name $buffer_name]
  }
  puts "groute: [llength $own] registers over [expr {$guard * 1e3}] ps of clock slew given their own clock buffers"
  if {[llength $own]} {
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $own} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    legalize
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    global_connect
  }
  return [llength $own]
}
