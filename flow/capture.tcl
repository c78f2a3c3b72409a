# ============================================================================
# capture.tcl
# Capture registers of each macro and their clock gate in front of its pins
# ============================================================================

# A macro's capture group is found by query on the netlist: every register
# whose data input is the only load of one of the macro's outputs, and the
# clock gate that drives the clock pins of most of them. The placer pulls
# each register towards the logic that reads it. After the global placement
# of run 29's commit, W1's 64 capture registers lay a mean 221.6 um from
# their pins (49 beyond 100 um, some west of the macro column) and O0's 32 a
# mean 243.6 um (22 beyond); in run 29's routed block six of W1's outputs
# were over their 64 fF limit, and W1's capture clock gate drove 232 fF at
# 1.46 ns of slew. The other eleven groups had at most 36% of their
# registers beyond 100 um.
#
# Each register of a group whose registers lie mostly beyond 100 um
# (capture_far_share) therefore gets a place in front of its macro pin,
# just outside the keep-out, alternating between two rows along the edge,
# and the gate a place in front of the group's mean. The groups are fixed
# while the placement is made again, so that the logic around them follows
# them, and are then released for legalization, repair and the tree. The
# stage's report lists every group before and after.

# Groups of every macro: a list of {macro gate registers}, with each register
# as {instance macro_pin}
proc capture_groups {} {
  set block  [ord::get_db_block]
  set groups {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set registers {}
    foreach term [$macro getITerms] {
      if {[$term getIoType] ne "OUTPUT"} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set loads {}
      foreach pin [$net getITerms] {
        if {[$pin getInst] ne $macro} {
          lappend loads $pin
        }
      }
      if {[llength $loads] != 1} continue
      set load [lindex $loads 0]
      set inst [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || [$inst findITerm CLK] eq "NULL"} continue
      lappend registers [list $inst $term]
    }
    if {![llength $registers]} continue
    # The gate that clocks most of the registers
    array unset drivers
    array set drivers {}
    foreach entry $registers {
      set clock [[[lindex $entry 0] findITerm CLK] getNet]
      if {$clock eq "NULL"} continue
      foreach pin [$clock getITerms] {
        if {[$pin getIoType] eq "OUTPUT"} {
          set driver [$pin getInst]
          if {[string match sg13g2_*lgcp* [[$driver getMaster] getName]]} {
            incr drivers([$driver getName])
          }
        }
      }
    }
    set gate NULL
    set most 0
    foreach name [lsort [array names drivers]] {
      if {$drivers($name) > $most} {
        set most $drivers($name)
        set gate [$block findInst $name]
      }
    }
    lappend groups [list $macro $gate $registers]
  }
  return $groups
}

# Mean and largest distance, in um, from each register of a group to its
# macro pin, and the number beyond 100 um
proc capture_distances {registers} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0.0
  set worst 0.0
  set far   0
  foreach entry $registers {
    lassign $entry inst term
    set pin [$term getBBox]
    set box [$inst getBBox]
    set distance [expr {(abs(([$pin xMin] + [$pin xMax]) / 2.0 - ([$box xMin] + [$box xMax]) / 2.0) + \
                         abs(([$pin yMin] + [$pin yMax]) / 2.0 - ([$box yMin] + [$box yMax]) / 2.0)) / $dbu}]
    set total [expr {$total + $distance}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > 100.0} {
      incr far
    }
  }
  return [list [expr {$total / max(1, [llength $registers])}] $worst $far]
}

# The origin that puts a cell's box against the given point in front of a
# macro edge: centred on it along the edge, and outward from it by the given
# number of rows
proc capture_origin {inst term front rows} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set macro  [[$term getInst] getBBox]
  set pin    [$term getBBox]
  lassign $front x y
  set x [expr {round($x * $dbu - $width / 2.0)}]
  set y [expr {round($y * $dbu)}]
  # Pins lie on the south or north edge of every macro of this floorplan
  if {abs([$pin yMin] - [$macro yMin]) < abs([$pin yMax] - [$macro yMax])} {
    set y [expr {$y - $height - $rows * $height}]
  } else {
    set y [expr {$y + $rows * $height}]
  }
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  return [list $x $y]
}

# Places every group in front of its macro and fixes it. Writes the
# distances after the first placement and the places given to the report,
# and returns the fixed instances.
proc fix_capture_groups {file} {
  global macro_keepout
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set front_distance [expr {$macro_keepout + 2.0}]
  set fixed  {}
  set report [open $file w]
  puts $report "# Capture groups: registers whose data input is the only load of a macro output, and their clock gate"
  puts $report [format "%-16s %-34s %4s  %-26s  %-26s" macro gate regs "global placement (um)" "in front of the pins (um)"]
  foreach group [capture_groups] {
    lassign $group macro gate registers
    set before [capture_distances $registers]
    # Only a group whose registers lie mostly beyond 100 um of their pins is
    # moved: moving all thirteen put 621 cells in the macro channels, and
    # the repair on the global routes then left 135 global cells over
    # capacity at the ends of the W0 to W1 channel
    if {[lindex $before 2] <= $::capture_far_share * [llength $registers]} {
      puts $report [format "%-16s %-34s %4d  mean %6.1f max %6.1f >100 %2d  left to the placer" \
        [$macro getName] [expr {$gate eq "NULL" ? "-" : [$gate getName]}] [llength $registers] {*}$before]
      continue
    }
    # Registers in order along the edge, alternating between the first and
    # second row in front of it
    set ordered {}
    foreach entry $registers {
      lassign $entry inst term
      set pin [$term getBBox]
      lappend ordered [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $inst $term]
    }
    set index 0
    set xs {}
    set gate_term {}
    foreach entry [lsort -integer -index 0 $ordered] {
      lassign $entry x inst term
      set front [macro_pin_front $term $front_distance]
      $inst setPlacementStatus PLACED
      $inst setLocation {*}[capture_origin $inst $term $front [expr {$index % 2}]]
      $inst setPlacementStatus FIRM
      lappend fixed $inst
      lappend xs [lindex $front 0]
      set gate_term $term
      incr index
    }
    set after [capture_distances $registers]
    set gate_name "-"
    if {$gate ne "NULL"} {
      # The gate goes in the third row, in front of the registers' mean
      set mean [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
      set front [macro_pin_front $gate_term $front_distance]
      lset front 0 $mean
      $gate setPlacementStatus PLACED
      $gate setLocation {*}[capture_origin $gate $gate_term $front 2]
      $gate setPlacementStatus FIRM
      lappend fixed $gate
      set gate_name [$gate getName]
    }
    puts $report [format "%-16s %-34s %4d  mean %6.1f max %6.1f >100 %2d  mean %6.1f max %6.1f >100 %2d" \
      [$macro getName] $gate_name [llength $registers] {*}$before {*}$after]
  }
  close $report
  puts "capture: [llength $fixed] registers and gates fixed in front of their macro pins"
  return $fixed
}

# Releases the fixed groups for legalization and repair
proc release_capture_groups {fixed} {
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
}

# Distances of every group after legalization, appended to the report
proc report_capture_groups {file} {
  set report [open $file a]
  puts $report ""
  puts $report "# After legalization"
  foreach group [capture_groups] {
    lassign $group macro gate registers
    set gate_place "-"
    if {$gate ne "NULL"} {
      set gate_place [$gate getLocation]
    }
    puts $report [format "%-16s %4d  mean %6.1f max %6.1f >100 %2d  gate at %s" [$macro getName] [llength $registers] \
      {*}[capture_distances $registers] $gate_place]
  }
  close $report
}
