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
