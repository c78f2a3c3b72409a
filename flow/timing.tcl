# ============================================================================
# timing.tcl
# One mode at one corner on extracted parasitics
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set folder $::env(TIMING_OUT)
set spef   $::env(TIMING_SPEF)_$corner.spef
set sdc    [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]

foreach library [set ${corner}_libraries] {
  read_liberty $library
}
read_db $::env(TIMING_ODB)

# ============================================================================
# Parasitics and constraints
# ============================================================================

# The SDC measures the built tree for its port references, so it comes after
# the parasitics, and they are read again for the loads that it sets
read_spef $spef
set ::clock_tree_built 1
read_constraints $sdc
read_spef $spef

set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ============================================================================
# Figures
# ============================================================================

proc endpoint_slack {side} {
  set worst 1e30
  set total 0.0
  set count 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [expr {[$end slack] * 1e9}]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0.0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  return [list $worst $total $count]
}

lassign [endpoint_slack max] setup_wns setup_tns setup_ends
lassign [endpoint_slack min] hold_wns hold_tns hold_ends

report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $folder/setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $folder/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits > $folder/electrical.rpt

# Antenna diodes load a net but are no fanout for sign-off
proc fanout_over {line} {
  if {![regexp {^(\S+)/(\S+)\s+(\d+)\s+(\d+)} $line -> inst_name pin limit fanout]} {
    error "timing: cannot read the fanout line '$line'"
  }
  set inst [db_inst $inst_name]
  if {$inst eq "NULL"} {
    puts "timing: fanout pin $inst_name/$pin is not in the database, counted as over"
    return 1
  }
  set loads 0
  foreach term [[[$inst findITerm $pin] getNet] getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    if {[[[$term getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    incr loads
  }
  return [expr {$loads > $limit}]
}

# Fanout violators by section of the electrical report
array set over {slew 0 cap 0 fanout 0}
set section ""
set source [open $folder/electrical.rpt]
foreach line [split [read $source] \n] {
  switch -regexp -- $line {
    {^max slew}        { set section slew }
    {^max capacitance} { set section cap }
    {^max fanout}      { set section fanout }
    {VIOLATED}         {
      if {$section eq ""} {
        error "timing: violation outside a section of $folder/electrical.rpt"
      }
      if {$section eq "fanout" && [fanout_over $line]} {
        incr over($section)
      }
    }
  }
}
close $source

# The violators report takes a slack within 1e-15 of zero as met, which for
# capacitance is 1 fF: run 24's W0 A_DOUT[13] at 64.76 fF against 64 was not
# listed, and sign-off failed on it. Slew and capacitance pins are counted
# from the report of the worst pins instead, each slack read as a number.
# A section whose last listed pin is still over its limit may have more
# pins over than listed, and stops the view.
set worst_count 2000
report_check_types -max_slew -max_capacitance -max_count $worst_count -digits 6 -no_line_splits > $folder/electrical_worst.rpt
set section ""
array set listed {slew 0 cap 0}
array set last   {slew 0.0 cap 0.0}
set source [open $folder/electrical_worst.rpt]
foreach line [split [read $source] \n] {
  if {[regexp {^max slew} $line]} {
    set section slew
  } elseif {[regexp {^max capacitance} $line]} {
    set section cap
  } elseif {[regexp {\((MET|VIOLATED)\)\s*$} $line]} {
    if {$section eq "" || ![regexp {^\S+\s+[-0-9.e]+\s+[-0-9.e]+\s+([-0-9.e]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      error "timing: cannot read the line '$line' of $folder/electrical_worst.rpt"
    }
    incr listed($section)
    set last($section) $slack
    if {$slack < 0.0} {
      incr over($section)
    }
  }
}
close $source
foreach section {slew cap} {
  if {$listed($section) >= $worst_count && $last($section) < 0.0} {
    error "timing: more than $worst_count $section pins over their limits in $folder/electrical_worst.rpt"
  }
}

puts [format "timing: %s %s setup_wns %.4f setup_tns %.4f setup_ends %d hold_wns %.4f hold_tns %.4f hold_ends %d slew %d cap %d fanout %d" \
  $mode $corner $setup_wns $setup_tns $setup_ends $hold_wns $hold_tns $hold_ends $over(slew) $over(cap) $over(fanout)]
