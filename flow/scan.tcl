# ============================================================================
# scan.tcl
# Scan chains stitched by placement, one domain each
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

foreach library $slow_libraries {
  read_liberty $library
}
read_db $::env(FLOW_BUILD)/spares.odb
read_constraints $::env(FUNC_SDC)

source $kit_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# ============================================================================
# Netlist queries
# ============================================================================

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return $term
    }
  }
  return NULL
}

# The port behind a net, through clock gates and buffers
proc source_port {net} {
  set start [$net getName]
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "scan: no port drives $start"
}

proc location {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ============================================================================
# Scan flops by domain
# ============================================================================

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}

array set domain {}
foreach inst $scan_flops {
  set domain($inst) [source_port [[$inst findITerm CLK] getNet]]
}

# Each first stage is checked to feed exactly one flop of its own domain,
# which then follows it in the chain.
array set second_stage {}
foreach pattern $synchronizer_first_stages {
  set matched 0
  foreach inst $scan_flops {
    if {![string match $pattern [$inst getName]]} continue
    incr matched
    set loads {}
    foreach term [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$term getMTerm] getName] eq "D"} {
        lappend loads [$term getInst]
      }
    }
    if {[llength $loads] != 1 || $domain([lindex $loads 0]) ne $domain($inst)} {
      error "scan: synchronizer first stage [$inst getName] does not feed one flop of its domain"
    }
    set second_stage($inst) [lindex $loads 0]
  }
  if {!$matched} {
    error "scan: no synchronizer first stage matches $pattern"
  }
}

# A unit is a lone flop, or a first stage with its second stage
set followers {}
foreach first [array names second_stage] {
  lappend followers $second_stage($first)
}
set core_units {}
set llr_units  {}
foreach inst $scan_flops {
  if {[lsearch -exact $followers $inst] >= 0} continue
  set unit [expr {[info exists second_stage($inst)] ? [list $inst $second_stage($inst)] : [list $inst]}]
  switch $domain($inst) {
    clk     { lappend core_units $unit }
    llr_clk { lappend llr_units $unit }
    default { error "scan: [$inst getName] is clocked from $domain($inst)" }
  }
}

# ============================================================================
# Chain order
# ============================================================================

# Nearest-neighbour walk from the southernmost unit
proc walk {units} {
  set points {}
  foreach unit $units {
    lappend points [concat [location [lindex $unit end]] [list $unit]]
  }
  set points [lsort -real -index 1 $points]
  set order {}
  set current [lindex $points 0]
  set points [lrange $points 1 end]
  while 1 {
    lappend order [lindex $current 2]
    if {![llength $points]} break
    lassign $current x y
    set best 0
    set best_distance Inf
    set i 0
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    set current [lindex $points $best]
    set points [lreplace $points $best $best]
  }
  return $order
}

# A chain runs north through the west half of its region and back south
# through the east half, so that both of its ends lie near the south edge.
proc chain_order {units} {
  set by_x {}
  foreach unit $units {
    lappend by_x [list [lindex [location [lindex $unit end]] 0] $unit]
  }
  set by_x [lsort -real -index 0 $by_x]
  set half [expr {[llength $by_x] / 2}]
  set west {}
  set east {}
  foreach entry [lrange $by_x 0 [expr {$half - 1}]] {
    lappend west [lindex $entry 1]
  }
  foreach entry [lrange $by_x $half end] {
    lappend east [lindex $entry 1]
  }
  set order [concat [walk $west] [lreverse [walk $east]]]
  # The registers at the ends of a chain face the scan ports, and the
  # sign-off bounds their clock arrivals against the mean of the port
  # registers. A macro's capture registers sit behind its capture clock
  # gate, whose branch can come early: in run 35 chain 1 ended, and chains 1
  # and 2 began, on O0's capture registers in front of O0's pins, whose
  # branch arrived 0.657 ns before the mean at slow against 0.5. Each end of
  # a chain therefore takes the unit nearest to it whose registers no
  # capture gate clocks.
  set free {}
  set index 0
  foreach unit $order {
    if {![capture_gated $unit]} {
      lappend free $index
    }
    incr index
  }
  if {[llength $free]} {
    set first [lindex $free 0]
    if {$first > 0} {
      set order [linsert [lreplace $order $first $first] 0 [lindex $order $first]]
      set free [lsort -integer [lmap i $free {expr {$i == $first ? 0 : ($i < $first ? $i + 1 : $i)}}]]
    }
    set last [lindex $free end]
    if {$last > 0 && $last < [llength $order] - 1} {
      lappend order [lindex $order $last]
      set order [lreplace $order $last $last]
    }
  }
  set flops {}
  foreach unit $order {
    lappend flops {*}$unit
  }
  return $flops
}

# True if a capture clock gate of a macro clocks a register of the unit
proc capture_gated {unit} {
  foreach inst $unit {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match *capture_gate* [[$driver getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# Core flops are cut into slabs from west to east with equal flop counts
set by_x {}
set core_flop_count 0
foreach unit $core_units {
  lappend by_x [list [lindex [location [lindex $unit end]] 0] $unit]
  incr core_flop_count [llength $unit]
}
set by_x [lsort -real -index 0 $by_x]

array set chain {}
set slab  0
set count 0
set units {}
foreach entry $by_x {
  lappend units [lindex $entry 1]
  incr count [llength [lindex $entry 1]]
  if {$count >= round(($slab + 1) * double($core_flop_count) / $core_chains)} {
    set chain($slab) [chain_order $units]
    set units {}
    incr slab
  }
}
set chain($llr_chain) [chain_order $llr_units]

# ============================================================================
# Stitching
# ============================================================================

set buffer_master [[ord::get_db] findMaster $scan_buffer]
set core_ly       [[$block getCoreArea] yMin]

proc place_at_port {inst term} {
  global core_ly
  set box [[lindex [$term getBPins] 0] getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $core_ly
  $inst setPlacementStatus PLACED
}

foreach index [lsort -integer [array names chain]] {
  set flops $chain($index)
  set in_term  [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]

  # The outputs were tied low until the chains existed
  foreach term [[$out_term getNet] getITerms] {
    odb::dbInst_destroy [$term getInst]
  }

  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set in_net    [odb::dbNet_create $block "scan_chain_in_$index"]
  [$in_buffer findITerm A] connect [$in_term getNet]
  [$in_buffer findITerm X] connect $in_net
  place_at_port $in_buffer $in_term

  set previous $in_net
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect [$out_term getNet]
  place_at_port $out_buffer $out_term
}

# ============================================================================
# Chain checks
# ============================================================================

# Each chain is traced back from the database, so the file and the checks
# below describe what was built rather than what was planned.
proc trace_chain {index} {
  global block
  set net [[[$block findInst "scan_in_buffer_$index"] findITerm X] getNet]
  set flops {}
  while 1 {
    set next {}
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] eq "SCD"} {
        lappend next [$term getInst]
      }
    }
    if {[llength $next] > 1} {
      error "scan: net [$net getName] of chain $index feeds [llength $next] scan inputs"
    }
    if {![llength $next]} break
    lappend flops [lindex $next 0]
    set net [[[lindex $next 0] findITerm Q] getNet]
  }
  foreach term [$net getITerms] {
    if {[[$term getInst] getName] eq "scan_out_buffer_$index"} {
      return $flops
    }
  }
  error "scan: chain $index does not reach scan_out\[$index\]"
}

set first_stages [array names second_stage]
set stitched 0
set lengths {}
set chain_file [open $::env(FLOW_BUILD)/scan_chains.txt w]
puts $chain_file "# generated by flow/scan.tcl: chain, clock, ports and length, then its flops from scan_in as netlist names"
foreach index [lsort -integer [array names chain]] {
  set flops [trace_chain $index]
  set clock $domain([lindex $flops 0])
  foreach inst $flops {
    if {$domain($inst) ne $clock} {
      error "scan: chain $index mixes $clock with $domain($inst) at [$inst getName]"
    }
    if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
      error "scan: [$inst getName] takes its scan enable from elsewhere"
    }
  }
  if {[lsearch -exact $first_stages [lindex $flops end]] >= 0} {
    error "scan: chain $index ends on synchronizer first stage [[lindex $flops end] getName]"
  }
  set expected [expr {$index == $llr_chain ? "llr_clk" : "clk"}]
  if {$clock ne $expected} {
    error "scan: chain $index holds $clock flops"
  }
  puts $chain_file "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $flops]"
  foreach inst $flops {
    puts $chain_file [string map {\\ {}} [$inst getName]]
  }
  incr stitched [llength $flops]
  lappend lengths [llength $flops]
}
close $chain_file

if {$stitched != [llength $scan_flops]} {
  error "scan: chains hold $stitched of [llength $scan_flops] scan flops"
}
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 2} {
  error "scan: core chains are unbalanced ($core_lengths)"
}

# ============================================================================
# Repair and legalization
# ============================================================================

# The scan controls stay free as in placement, so that repair sees shift paths
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_design
legalize
check_placement -verbose

global_connect
require_connected_supplies

# ============================================================================
# Reports
# ============================================================================

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/scan_electrical.rpt

utl::teeFileBegin $reports/scan_summary.rpt
puts "scan: chain lengths $lengths"
report_wns
report_tns
report_worst_slack -max
report_design_area
utl::teeFileEnd

write_db $::env(FLOW_BUILD)/scan.odb
