# ============================================================================
# reports.tcl
# Corner parasitics and slack summaries of the routing stages
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]

proc report_slack {stage} {
  global reports
  utl::teeFileBegin $reports/${stage}_summary.rpt
  report_checks -path_delay max -scenes slow -format slack_only
  report_checks -path_delay min -scenes slow -format slack_only
  report_checks -path_delay min -scenes fast -format slack_only
  report_tns
  report_design_area
  utl::teeFileEnd
  report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}

# ============================================================================
# Estimated parasitics
# ============================================================================

# The kit's layer values, with the capacitance of each corner scaled so that
# the estimate of the given kind follows the extraction of that corner
proc set_estimate_rc {kind} {
  global kit_dir estimate_cap_factors
  uplevel #0 [list source $kit_dir/setRC.tcl]
  set source [open $kit_dir/setRC.tcl]
  set lines [split [read $source] \n]
  close $source
  foreach {corner factor} [dict get $estimate_cap_factors $kind] {
    foreach line $lines {
      if {[regexp {^\s*set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
      } elseif {[regexp {^\s*set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
        set_wire_rc $kind -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $factor}]
      }
    }
  }
}

# ============================================================================
# Extracted parasitics
# ============================================================================

# One nominal extraction. Each corner's SPEF differs from it only in the
# capacitance unit of its header, which scales wire and coupling capacitance
# alike, as the sign-off parasitics do.
proc extract_corners {name} {
  global kit_dir corner_cap_factors
  set nominal $::env(FLOW_BUILD)/${name}_nominal.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/IHP_rcx_patterns.rules
  write_spef $nominal
  foreach {corner factor} $corner_cap_factors {
    scale_spef $nominal $::env(FLOW_BUILD)/${name}_$corner.spef $factor
  }
  file delete $nominal
}

proc scale_spef {source target factor} {
  set input  [open $source]
  set output [open $target w]
  set found  0
  while {[gets $input line] >= 0} {
    # The extractor dates its SPEF, and the date is the only part of it that
    # differs between two builds of one database
    if {[regexp {^\*DATE } $line]} {
      set line $::spef_date
    }
    if {[regexp {^\*C_UNIT 1 PF\s*$} $line]} {
      puts $output "*C_UNIT $factor PF"
      set found 1
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  if {!$found} {
    error "parasitics: $source has no *C_UNIT 1 PF line"
  }
}

proc annotate_corners {name corners} {
  foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_BUILD)/${name}_$corner.spef
  }
}

# The SDC picks its port reference registers from the clock arrivals that it
# finds, so it is read on the parasitics that the stage times with. They are
# read again after it, since the SDC's loads reach no net before that.
proc constrain_extracted {name corners} {
  annotate_corners $name $corners
  set ::clock_tree_built 1
  read_constraints $::env(FUNC_SDC)
  annotate_corners $name $corners
}

# ============================================================================
# Sign-off views
# ============================================================================

# Every mode at every sign-off corner, each in a session of its own with one
# corner loaded, on a written database and its corner SPEFs
set timing_views {
  func  slow
  func  typ
  func  fast
  shift slow
  shift fast
}
set timing_sessions 3

proc report_modes {stage odb spef} {
  global reports timing_views timing_sessions flow_dir
  set figures {}
  set views   $timing_views
  while {[llength $views]} {
    set wave  [lrange $views 0 [expr {2 * $timing_sessions - 1}]]
    set views [lrange $views [expr {2 * $timing_sessions}] end]
    set pipes {}
    foreach {mode corner} $wave {
      set folder $reports/${stage}_timing/${mode}_$corner
      file mkdir $folder
      set command [list env TIMING_ODB=$odb TIMING_SPEF=$spef TIMING_MODE=$mode TIMING_CORNER=$corner TIMING_OUT=$folder \
        openroad -exit -no_init -no_splash -threads 1 $flow_dir/timing.tcl]
      lappend pipes [open "|$command 2>@1" r] $mode $corner $folder
    }
    foreach {pipe mode corner folder} $pipes {
      set log [read $pipe]
      set failed [catch {close $pipe}]
      set file [open $folder/timing.log w]
      puts -nonewline $file $log
      close $file
      if {$failed || ![regexp -line {^timing: (.*)$} $log -> line]} {
        error "timing: $mode at $corner failed, see $folder/timing.log"
      }
      dict set figures "$mode $corner" [lrange $line 2 end]
    }
  }

  set file [open $reports/${stage}_modes.rpt w]
  puts $file [format "%-6s %-5s %9s %9s %6s %9s %9s %6s %5s %5s %6s" mode corner setup tns ends hold tns ends slew cap fanout]
  dict for {view values} $figures {
    dict with values {
      puts $file [format "%-6s %-5s %9.3f %9.3f %6d %9.3f %9.3f %6d %5d %5d %6d" {*}$view \
        $setup_wns $setup_tns $setup_ends $hold_wns $hold_tns $hold_ends $slew $cap $fanout]
    }
  }
  puts $file [format "penalty %.3f" [timing_penalty $figures]]
  puts $file [format "penalty at the ECO margins (setup %.3f, hold %.3f ns) %.3f" $::eco_stop_setup_margin $::eco_stop_hold_margin \
    [timing_penalty $figures $::eco_stop_setup_margin $::eco_stop_hold_margin]]
  close $file
  return $figures
}

# One figure to rank databases by: the worst setup and hold slack, a
# hundredth of the summed negative slack of the worst view, and 10 ps for
# each pin over a slew, capacitance or fanout limit in the worst view. With
# margins, setup and hold slack count as short by what they lack of them.
proc timing_penalty {figures {setup_margin 0.0} {hold_margin 0.0}} {
  set setup 0.0
  set hold  0.0
  set total 0.0
  set pins  0
  dict for {view values} $figures {
    dict with values {
      set setup [expr {min($setup, $setup_wns - $setup_margin)}]
      set hold  [expr {min($hold, $hold_wns - $hold_margin)}]
      set total [expr {max($total, -$setup_tns - $hold_tns)}]
      set pins  [expr {max($pins, $slew + $cap + $fanout)}]
    }
  }
  return [expr {-$setup - $hold + 0.01 * $total + 0.01 * $pins}]
}
