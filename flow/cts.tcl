# ============================================================================
# cts.tcl
# Clock tree, timing repair and hold repair at both corners
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] reports.tcl]

define_corners slow fast
foreach library [repair_libraries slow] {
  read_liberty -corner slow $library
}
foreach library [repair_libraries fast] {
  read_liberty -corner fast $library
}
read_db $::env(FLOW_BUILD)/scan.odb
read_constraints $::env(FUNC_SDC)

set_estimate_rc placement
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# The scan enable is left free, so that shift paths are repaired with the
# functional ones. The test mode stays off, since with it free the reset
# pins' bypass of their synchronizers is timed against the functional bound,
# a path that neither mode has.
unset_case_analysis [get_ports scan_en]

# ============================================================================
# Clock tree
# ============================================================================

# Clusters of eight meet the kit's fanout limit, which binds clock nets too.
# The tree's default non-default rule, double spacing, took global routing
# from 12 to 62 congestion iterations once the buffers below moved into the
# logic (runs/20), so the tree is routed on default rules.
clock_tree_synthesis \
  -root_buf                     $clock_root_buffer \
  -buf_list                     $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size         $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_reach \
  -distance_between_buffers     $clock_buffer_spacing \
  -repair_clock_nets \
  -apply_ndr                    none

# Where short H-tree segments collapse, the tree builder can leave a branch
# buffer with more loads than the fanout limit. Each further group of loads
# nearest in x gets a twin of that buffer on the same input. The twin's net
# takes another name than the twin, since netlist readers keep one namespace.
proc split_clock_fanout {limit} {
  set block   [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      lappend buffers $inst
    }
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    set loads  {}
    foreach term [$output getITerms] {
      if {[$term getIoType] eq "INPUT"} {
        lappend loads [list [lindex [[$term getInst] getLocation] 0] $term]
      }
    }
    if {[llength $loads] <= $limit} continue
    set loads [lsort -integer -index 0 $loads]
    puts "cts: [$inst getName] drives [llength $loads] clock pins, split into groups of $limit"
    for {set first $limit} {$first < [llength $loads]} {incr first $limit} {
      set group [lrange $loads $first [expr {$first + $limit - 1}]]
      set name  "[string map {. _ \\ {} \[ _ \] _} [$inst getName]]_split_[expr {$first / $limit}]"
      set twin  [odb::dbInst_create $block [$inst getMaster] $name]
      set net   [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$twin findITerm A] connect [[$inst findITerm A] getNet]
      [$twin findITerm X] connect $net
      set x 0
      set y 0
      foreach load $group {
        set term [lindex $load 1]
        $term connect $net
        lassign [[$term getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      $twin setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $twin setPlacementStatus PLACED
    }
  }
}

split_clock_fanout $clock_cluster_size

# The tree builder moves branch buffers that fall on a macro out along the
# channels, which left the last buffers ahead of some registers up to
# 1,300 um from them (run 19: 402 ps of slew at the typical corner). Every
# buffer that drives registers and lies farther than the reach from the
# middle of its loads moves there, with its dummy loads, so that the long
# wire is driven ahead of the buffer instead of behind it. Buffers that
# drive only registers go first, so that the next level sees them in place.
# Trunk buffers stay where the builder put them, since without its
# obstruction-aware mode the trunks crossed the macros and global routing
# could not clear the congestion over them.
proc centre_register_buffers {reach} {
  set block [ord::get_db_block]
  set limit [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set moved 0
  foreach pass {leaf mixed} {
    foreach inst [$block getInsts] {
      if {![string match clkbuf* [$inst getName]]} continue
      set loads     {}
      set dummies   {}
      set registers 0
      set buffers   0
      foreach term [[[$inst findITerm X] getNet] getITerms] {
        if {[$term getIoType] ne "INPUT"} continue
        set load [$term getInst]
        if {[string match clkload* [$load getName]]} {
          lappend dummies $load
          continue
        }
        lappend loads $load
        if {[[$load getMaster] getName] in $::clock_buffers} {
          incr buffers
        } else {
          incr registers
        }
      }
      if {!$registers || ($pass eq "leaf") != ($buffers == 0)} continue
      set xs {}
      set ys {}
      foreach load $loads {
        lassign [$load getOrigin] x y
        lappend xs $x
        lappend ys $y
      }
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set centre_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
      set centre_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
      lassign [$inst getOrigin] x y
      if {abs($x - $centre_x) + abs($y - $centre_y) <= $limit} continue
      foreach cell [concat [list $inst] $dummies] {
        $cell setLocation $centre_x $centre_y
        $cell setPlacementStatus PLACED
      }
      incr moved
    }
  }
  puts "cts: $moved buffers moved to the registers that they drive"
}

# The spare flops sit alone on the spare grid, so the tree gathered them on
# branches that spanned several hundred microns. Each spare flop moves to the
# clock net of the nearest register whose net has room under the fanout
# limit, and a clock buffer left without loads is removed.
proc rehang_spare_flops {limit} {
  set block   [ord::get_db_block]
  set targets {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm Q] eq "NULL" || [string match spare_* [$inst getName]]} continue
    if {[$clock getNet] eq "NULL"} continue
    lappend targets [concat [$inst getOrigin] [list [$clock getNet]]]
  }
  set emptied {}
  set moved   0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    lassign [$inst getOrigin] x y
    set nearest Inf
    set best    NULL
    foreach target $targets {
      lassign $target target_x target_y net
      set distance [expr {abs($target_x - $x) + abs($target_y - $y)}]
      if {$distance >= $nearest} continue
      set loads 0
      foreach term [$net getITerms] {
        if {[$term getIoType] eq "INPUT"} {
          incr loads
        }
      }
      if {$loads < $limit} {
        set nearest $distance
        set best    $net
      }
    }
    if {$best eq "NULL"} {
      error "cts: no clock net with room near [$inst getName]"
    }
    set term [$inst findITerm CLK]
    set old  [$term getNet]
    if {$old eq $best} continue
    $term connect $best
    lappend emptied $old
    incr moved
  }
  set unloaded {}
  foreach net [lsort -unique $emptied] {
    set loads  0
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "INPUT"} {
        incr loads
      } else {
        set driver [$term getInst]
      }
    }
    if {!$loads && $driver ne "NULL" && [[$driver getMaster] getName] in $::clock_buffers} {
      lappend unloaded [list $driver $net]
    }
  }
  puts "cts: $moved spare flops moved to nearby clock nets, [llength $unloaded] buffers left unloaded"
  foreach pair $unloaded {
    lassign $pair driver net
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

centre_register_buffers $clock_leaf_reach
rehang_spare_flops $clock_cluster_size

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# SRAM clock balance
# ============================================================================

# The latest SRAM clock against the earliest register that captures the
# SRAM's read data, at the slow corner
proc sram_clock_lateness {} {
  set worst -1e30
  foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    set name    [get_full_name $inst]
    set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set capture 1e30
    foreach path_end [find_timing_paths -from [get_pins $name/A_CLK] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      set capture [expr {min($capture, [sta::time_sta_ui [$path_end target_clk_delay]])}]
    }
    set worst [expr {max($worst, $arrival - $capture)}]
  }
  return $worst
}

# Delay buffers between the root gate and every SRAM clock pin, root first
proc macro_trunk_delays {} {
  set shared {}
  set first 1
  foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    set path {}
    set net [[db_inst [get_full_name $inst]] findITerm A_CLK]
    set net [$net getNet]
    while 1 {
      set driver NULL
      foreach term [$net getITerms] {
        if {[$term getIoType] eq "OUTPUT"} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} break
      if {[string match delaybuf* [$driver getName]]} {
        set path [linsert $path 0 [$driver getName]]
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$first} {
      set shared $path
      set first 0
    } else {
      set kept {}
      foreach name $shared {
        if {[lsearch -exact $path $name] >= 0} {
          lappend kept $name
        }
      }
      set shared $kept
    }
  }
  return $shared
}

# The tree builder delays the macro branch to the registers' mean latency,
# which leaves an SRAM clock behind the registers at its own pins and eats
# into the read budget. Delay buffers come off the shared macro trunk one at
# a time until no SRAM clock is later than its capture registers.
utl::teeFileBegin $reports/cts_sram_balance.rpt
set lateness [sram_clock_lateness]
puts [format "cts: SRAM clocks up to %.3f ns behind their capture registers" $lateness]
foreach buffer [macro_trunk_delays] {
  if {$lateness <= 0.0} break
  remove_buffers $buffer
  estimate_parasitics -placement
  set lateness [sram_clock_lateness]
  puts [format "cts: %s removed, SRAM clocks up to %.3f ns behind" $buffer $lateness]
}
utl::teeFileEnd

# The tree builder also delays the ungated register branch of each clock,
# which holds the synchronizers and most port registers, to about the
# registers' latest latency rather than their mean (run 19: 0.577 ns late at
# the slow corner against a port skew limit of 0.5). The delay buffers ahead
# of that branch come off one at a time, root side first, until its
# registers are no later than the limit above the mean of all registers of
# their clock.
proc clock_drivers {inst pin} {
  set drivers {}
  set term [$inst findITerm $pin]
  while {$term ne "NULL"} {
    set driver NULL
    foreach other [[$term getNet] getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} break
    set drivers [linsert $drivers 0 [$driver getName]]
    set term [$driver findITerm A]
    if {$term eq "NULL"} {
      set term [$driver findITerm CLK]
    }
  }
  return $drivers
}

proc branch_lateness {clock root} {
  set all_sum      0.0
  set all_count    0
  set branch_sum   0.0
  set branch_count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_name [get_property $pin clocks]] ne $clock} continue
    set arrival [get_property $pin arrival_max_rise]
    set all_sum [expr {$all_sum + $arrival}]
    incr all_count
    if {$root in [clock_drivers [sta::sta_to_db_inst [get_cells -of_objects $pin]] CLK]} {
      set branch_sum [expr {$branch_sum + $arrival}]
      incr branch_count
    }
  }
  if {!$branch_count} {
    return 0.0
  }
  return [expr {$branch_sum / $branch_count - $all_sum / $all_count}]
}

utl::teeFileBegin $reports/cts_branch_balance.rpt
foreach clock {clk llr_clk} {
  set root [[ord::get_db_block] findInst clkbuf_regs_0_$clock]
  if {$root eq "NULL"} continue
  while 1 {
    set lateness [branch_lateness $clock [$root getName]]
    set delays   [lsearch -all -inline [clock_drivers $root A] delaybuf*]
    puts [format "cts: %s register branch behind %d delay buffers, %.3f ns after the register mean" $clock [llength $delays] $lateness]
    if {$lateness <= $branch_lateness_limit || ![llength $delays]} break
    remove_buffers [lindex $delays 0]
    estimate_parasitics -placement
  }
}
utl::teeFileEnd

legalize

# Port budgets now count from the mean arrival of the built tree, measured
# on the legal placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
constrain_repair
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

utl::teeFileBegin $reports/cts_tree.rpt
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
utl::teeFileEnd

# ============================================================================
# Timing repair
# ============================================================================

# The electrical repair is not timing-driven, so it runs with the test mode
# free as in the placement and ECO stages: held at 0, the test_mode net has
# no transition, and run 29 routed it from input3328 (sg13g2_buf_1) to eight
# loads over 1.1 mm at 3.24 ns of slew. Timing repair keeps the mode held.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
if {[remove_buffer_chains $buffer_chain_limit]} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
}
repair_timing -hold -hold_margin $hold_margin
legalize

# Legalizing a thousand hold buffers moves cells on critical paths, so both
# repairs run once more on the legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin $hold_margin
legalize
optimize_mirroring
check_placement -verbose

global_connect
require_connected_supplies

# ============================================================================
# Reports
# ============================================================================

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

# Each SRAM read against the register that captures it
set sram_reads {}
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  lappend sram_reads {*}[get_pins -quiet [get_full_name $inst]/*_CLK]
}
report_checks -path_delay max -scenes slow -from $sram_reads -group_path_count 32 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format full_clock_expanded -digits 3 > $reports/cts_sram.rpt

utl::teeFileBegin $reports/cts_summary.rpt
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_tns
report_design_area
utl::teeFileEnd

write_db $::env(FLOW_BUILD)/cts.odb
