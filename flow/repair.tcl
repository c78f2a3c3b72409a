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
# nets, clock nets too. Cells that the repair left as they were are locked,
# so only new and resized cells move.
proc place_repaired_cells {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "repair: [llength $locked] unchanged cells held in place"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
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
