# ============================================================================
# check_liberty_view.tcl
# Liberty port timing against the final database at one corner
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner   $::env(VIEWS_CORNER)
set views    $::env(VIEWS_DIR)
set database $::env(VIEWS_DATABASE)
set liberty  [expr {[info exists ::env(VIEWS_LIBERTY)] ? $::env(VIEWS_LIBERTY) : "$views/tdec_$corner.lib"}]

# Tables and the timer agree to the rounding of the view's five decimals
# when both see the same slew and load
set tolerance 0.002

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc cannot_run {message} {
  puts "FAIL $message"
  puts "LIBERTY VIEW CHECK FAIL (could not run)"
  exit 2
}

if {$corner ni {slow typ fast}} {
  cannot_run "unknown corner $corner"
}
foreach path [list $liberty $views/tdec_$corner.spef $views/tdec_func_$corner.sdc $database] {
  if {![file readable $path]} {
    cannot_run "cannot read $path"
  }
}
set database_hash [lindex [exec sha256sum $database] 0]

# ============================================================================
# Liberty arcs
# ============================================================================

# arcs(PORT,CLOCK,TYPE,EDGE) holds a scalar constraint. The model writes its
# constraints at the ports' zero slew, as the timer below sees them.
array set arcs {}
set stream [open $liberty]
gets $stream header
if {[string first "final.odb sha256 $database_hash" $header] < 0} {
  fail "[file tail $liberty]: the first line does not name final.odb sha256 $database_hash"
}
set pin ""
set related ""
set type ""
set table ""
set directions [dict create]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction] && $pin ne ""} {
    dict set directions $pin $direction
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> table template]} {
    if {$template ne "scalar"} {
      cannot_run "$pin: a $type constraint on template $template, which this check does not read"
    }
  } elseif {$table ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> value]} {
    set arcs($pin,$related,$type,$table) [string trim $value]
    set table ""
  }
}
close $stream
if {![array size arcs]} {
  cannot_run "no timing arcs in $liberty"
}

# ============================================================================
# Final timing
# ============================================================================

set typ_libraries [list $kit_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
  lappend typ_libraries $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
foreach library [set ${corner}_libraries] {
  read_liberty $library
}
read_db $database
read_spef $views/tdec_$corner.spef

# The port budgets and drivers of the mode view give way to a zero arrival
# at each port on its own clock, without a driver, as the model sees it.
# write_timing_model leaves out clock uncertainty and derates, so they are
# dropped here too.
set stream [open $views/tdec_func_$corner.sdc]
set constraints {}
set port_clocks [dict create]
set bounded_ports {}
set statement ""
while {[gets $stream line] >= 0} {
  append statement $line \n
  if {[regexp {\\$} $line]} continue
  set text $statement
  set statement ""
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]} $text -> kind clock port]} {
    dict set port_clocks $port $clock 1
    continue
  }
  if {[regexp {^(set_driving_cell|set_clock_uncertainty|set_timing_derate) } $text]} continue
  if {[regexp {^set_max_delay } $text] && [regexp {\-from} $text]} {
    set from [lindex [regexp -inline {\-from\s+(.*?)(\-to|\d+\.\d+\s*$)} $text] 1]
    foreach {match port} [regexp -all -inline {get_ports \{(\S+)\}} $from] {
      lappend bounded_ports $port
    }
  }
  append constraints $text
}
close $stream
if {![dict size $port_clocks]} {
  cannot_run "no port budgets in $views/tdec_func_$corner.sdc"
}
set model_sdc [file tempfile model_path tdec_model.sdc]
puts -nonewline $model_sdc $constraints
close $model_sdc
read_sdc $model_path
file delete $model_path

dict for {port clocks} $port_clocks {
  if {![dict exists $directions $port]} {
    fail "$port: not in [file tail $liberty]"
    dict unset port_clocks $port
    continue
  }
  foreach clock [dict keys $clocks] {
    if {[dict get $directions $port] eq "input"} {
      set_input_delay 0 -clock [get_clocks $clock] -add_delay [get_ports $port]
    }
  }
}

proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# ============================================================================
# Comparison
# ============================================================================

# A port that set_max_delay bounds gets a plain setup arc from the model,
# not its bound, so only the presence of that arc is held against it.
set compared 0
set worst_difference 0.0
dict for {port clocks} $port_clocks {
  if {[dict get $directions $port] ne "input"} continue
  foreach clock [dict keys $clocks] {
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
      foreach {type side} {setup_rising max hold_rising min} {
        set slack [worst_slack -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
        set key $port,$clock,$type,$edge
        if {$slack eq ""} {
          if {[info exists arcs($key)]} {
            fail "$port: $type $edge arc to $clock, where the timer finds no path"
          }
          continue
        }
        if {![info exists arcs($key)]} {
          fail "$port: no $type $edge arc to $clock, where the timer finds a path"
          continue
        }
        if {$port in $bounded_ports} {
          unset arcs($key)
          continue
        }
        set expected [expr {$side eq "max" ? $period - $slack : -$slack}]
        set difference [expr {abs($arcs($key) - $expected)}]
        set worst_difference [expr {max($worst_difference, $difference)}]
        incr compared
        if {$difference > $tolerance} {
          fail [format "%s: %s %s to %s is %.5f ns, the final timing %.5f ns" $port $type $edge $clock $arcs($key) $expected]
        }
        unset arcs($key)
      }
    }
  }
}

# An arc that no port budget reaches is a fault, but for the bounded ports,
# whose arcs also go to the other clock of their synchronizers
foreach key [lsort [array names arcs]] {
  lassign [split $key ,] port clock type edge
  if {$type ni {setup_rising hold_rising}} continue
  if {$port in $bounded_ports} {
    unset arcs($key)
    continue
  }
  fail "$port: $type $edge arc to $clock has no path in the final timing"
}
puts "liberty $corner: bounded by set_max_delay, arcs present but not compared: [lsort -unique $bounded_ports]"

puts [format "liberty %s: %d arcs compared, largest difference %.5f ns" $corner $compared $worst_difference]
if {[llength $failures]} {
  puts "LIBERTY VIEW CHECK FAIL ([llength $failures] faults)"
  exit 1
}
puts "LIBERTY VIEW CHECK PASS"
