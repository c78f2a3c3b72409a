# ============================================================================
# eco_rounds.tcl
# ECO rounds on the routed block, keeping the best database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]

set build   $::env(FLOW_BUILD)
set reports $build/reports
set logs    $build/logs
file mkdir $reports $logs

# ============================================================================
# Rounds
# ============================================================================

# Each round repairs the database of the round before, on its own extracted
# parasitics, and is judged by every mode at every sign-off corner. A round
# with a lower penalty becomes the best database, however small the gain.
# Dropping a round for a gain below the minimum threw away a better
# database: in run 25 the third round met hold at every corner (penalty
# 0.010) and was dropped for the second (0.011), which missed hold at
# typical by 0.001 ns. The rounds stop after a round that gains less than
# the minimum, and after one that is worse than the best by more than the
# retry band. A round that is worse by less has traded misses for others
# rather than added them (run 26: the second round met setup and removed
# two slew pins, and missed hold at W1's capture registers and slew at two
# BIST address pins, penalty 0.111 against 0.109), so the next round starts
# from it. The penalty counts setup and hold slack below the ECO margins
# (eco_stop_setup_margin, eco_stop_hold_margin) as misses, so a round that
# meets every view by only a few picoseconds is not the end. Since no round
# can go below a penalty of zero, the rounds stop once one reaches it, and
# none runs on a route that keeps the margins with no electrical miss.
set eco_retry_band 0.05
set best    route
set figures [report_modes route $build/route.odb $build/route]
set penalty [timing_penalty $figures $eco_stop_setup_margin $eco_stop_hold_margin]
set history [list [list route $penalty kept]]
puts [format "eco: route penalty %.3f" $penalty]

set start   route
# A route with no miss in any view needs no round
if {$penalty == 0.0} {
  set eco_max_rounds 0
}
for {set round 1} {$round <= $eco_max_rounds} {incr round} {
  set name eco_$round
  puts "eco: round $round from $start"
  # A round that stops, for example on antenna violations left after its
  # repairs, is dropped like one that does not improve
  if {[catch {exec env ECO_FROM=$start ECO_TO=$name openroad -exit -no_init -threads $::env(NUM_CORES) \
                 $flow_dir/eco.tcl > $logs/$name.log 2>@1}]} {
    puts "eco: round $round stopped, see $logs/$name.log"
    lappend history [list $name 0.0 "stopped, see $logs/$name.log"]
    break
  }
  set round_figures [report_modes $name $build/$name.odb $build/$name]
  set round_penalty [timing_penalty $round_figures $eco_stop_setup_margin $eco_stop_hold_margin]
  puts [format "eco: %s penalty %.3f" $name $round_penalty]
  if {$round_penalty >= $penalty} {
    if {$round_penalty > $penalty + $eco_retry_band} {
      lappend history [list $name $round_penalty "dropped, last round"]
      break
    }
    if {$round == $eco_max_rounds} {
      lappend history [list $name $round_penalty "dropped, last round"]
      break
    }
    lappend history [list $name $round_penalty "dropped, next round starts from it"]
    set start $name
    continue
  }
  set gain    [expr {$penalty - $round_penalty}]
  set best    $name
  set start   $name
  set penalty $round_penalty
  if {$penalty == 0.0} {
    lappend history [list $name $round_penalty "kept, every view within the margins, last round"]
    break
  }
  if {$gain < $eco_min_gain} {
    lappend history [list $name $round_penalty "kept, gain below [format %.3f $eco_min_gain], last round"]
    break
  }
  lappend history [list $name $round_penalty kept]
}

# ============================================================================
# Best database
# ============================================================================

file copy -force $build/$best.odb $build/eco.odb
foreach corner {slow typ fast} {
  file copy -force $build/${best}_$corner.spef $build/eco_$corner.spef
}
file copy -force $reports/${best}_modes.rpt $reports/eco_modes.rpt

set summary [open $reports/eco_summary.rpt w]
puts $summary [format "eco: penalties count setup slack below %.3f ns and hold slack below %.3f ns" $eco_stop_setup_margin $eco_stop_hold_margin]
foreach entry $history {
  puts $summary [format "eco: %-6s penalty %8.3f  %s" {*}$entry]
}
# The work of each round, as its stage wrote it
foreach entry $history {
  set name [lindex $entry 0]
  if {$name eq "route" || ![file exists $reports/${name}_work.rpt]} continue
  set source [open $reports/${name}_work.rpt]
  puts -nonewline $summary [read $source]
  close $source
}
puts $summary "eco: $best is the ECO database"
close $summary
puts "eco: $best is the ECO database"
