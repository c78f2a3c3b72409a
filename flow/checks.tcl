# ============================================================================
# checks.tcl
# Stage checks that stop the flow on a fault
# ============================================================================

# The database keeps a bracket in an instance name escaped (the scan flops'
# core.x.g_entry\[3\]...), while timing reports and get_full_name print it
# plain. Looks an instance up by either form; NULL if neither exists.
proc db_inst {name} {
  set block [ord::get_db_block]
  set inst  [$block findInst $name]
  if {$inst eq "NULL" && [regexp {[][]} $name]} {
    set inst [$block findInst [regsub -all {(?:\\)?([][])} $name {\\\1}]]
  }
  return $inst
}

# Every pattern of the SDC must match, so its warnings stop the stage
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp {WARNING|Warning|ERROR} $messages]} {
    error "constraints: $sdc left warnings"
  }
}

# No unconstrained endpoint, unclocked register, loop or input without delay
proc require_clean_setup {} {
  utl::teeStringBegin
  check_setup -verbose
  set messages [utl::teeStringEnd]
  if {[string trim $messages] ne ""} {
    error "constraints: check_setup is not clean"
  }
}

# Macros lie in the core, on the manufacturing grid and apart
proc require_legal_macros {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      error "macros: $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macros: $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros: $name overlaps [$other getName]"
      }
    }
  }
}

# Every supply pin of every instance is on a supply net
proc require_connected_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[$term getSigType] ni {POWER GROUND}} continue
      set net [$term getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        puts "supplies: [$inst getName]/[[$term getMTerm] getName] is not connected"
        incr open
      }
    }
  }
  if {$open} {
    error "supplies: $open supply pins are not connected"
  }
}
