# ============================================================================
# compare_timing.tcl
# Worst slack, slew and load of one database, corner and mode
# ============================================================================

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/checks.tcl

set corner  $::env(TIMING_CORNER)
set mode    $::env(TIMING_MODE)
set build   $::env(TIMING_BUILD)
set patched $::env(TIMING_PATCHED)

# One corner a session, as the views are written
foreach library [set ${corner}_libraries] {
  read_liberty $library
}
read_db $build/final.odb
read_spef $build/views/tdec_$corner.spef
set ::clock_tree_built 1
read_constraints [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]

# Endpoints whose data the patch changed, by instance name
set patched_registers [lmap name [split [string trim [read [open $patched]]] \n] {regsub -all {\\} $name {}}]

proc worst {delay} {
  global patched_registers
  set all Inf
  set unpatched Inf
  set unpatched_end ""
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    set pin   [get_full_name [get_property $path_end endpoint]]
    set all   [expr {min($all, $slack)}]
    set inst  [file dirname $pin]
    if {$inst in $patched_registers} continue
    if {$slack < $unpatched} {
      set unpatched     $slack
      set unpatched_end $pin
    }
  }
  return [list $all $unpatched $unpatched_end]
}

# Worst slew and load slack from the electrical check report
proc electrical {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance
  set text [utl::teeStringEnd]
  set result [dict create slew Inf load Inf]
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {max slew} $line]} { set kind slew }
    if {[regexp {max capacitance} $line]} { set kind load }
    if {$kind ne "" && [regexp {^\s*\S+\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\((VIOLATED|MET)\)} $line -> slack]} {
      dict set result $kind $slack
      set kind ""
    }
  }
  return $result
}

lassign [worst max] setup setup_unpatched setup_end
lassign [worst min] hold hold_unpatched hold_end
set checks [electrical]
puts [format "timing: %-5s %-5s setup %8.3f unpatched %8.3f hold %8.3f unpatched %8.3f slew %8.3f load %8.3f  %s | %s" \
  $corner $mode $setup $setup_unpatched $hold $hold_unpatched [dict get $checks slew] [dict get $checks load] $setup_end $hold_end]
