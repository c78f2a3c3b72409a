# ============================================================================
# eco.tcl
# Timing repair on extracted parasitics of the routed block
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] rows.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] eco_place.tcl]
source [file join [file dirname [info script]] diodes.tcl]

define_corners slow fast
foreach library [repair_libraries slow] {
  read_liberty -corner slow $library
}
foreach library [repair_libraries fast] {
  read_liberty -corner fast $library
}
# Each round reads the database and corner SPEFs of the one before
set eco_from $::env(ECO_FROM)
set eco_to   $::env(ECO_TO)
read_db $::env(FLOW_BUILD)/$eco_from.odb

set_estimate_rc placement
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block [ord::get_db_block]

set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# ============================================================================
# Parasitics of the routed wires
# ============================================================================

remove_fillers
global_route -start_incremental
set round_start [placed_masters]

# The placement estimate is made first only so that the repair has an
# estimate for each net that it changes. Without one, a new or split net is
# timed with no wire at all (EST-0027), so the repair passed buffers and
# sizes that missed once routed. The extracted parasitics then replace the
# estimate on every routed net. The estimate must follow the start of the
# incremental route (EST-0104 otherwise).
estimate_parasitics -placement
constrain_extracted $eco_from {slow fast}
constrain_repair
report_slack ${eco_to}_start

# ============================================================================
# Driver buffers on routed nets over their limits
# ============================================================================

# The electrical repair times a net that it may change on its own estimate
# of the wire, a straight tree between the pins. A net routed round the
# macros is much longer: _26795_, from _61604_ (a21oi_2) across the column
# of window memories to _61605_, carried 390 fF of wire and 2.59 ns of slew
# on the extracted parasitics after run 22, and the repair left it as it
# was. In the rounds after the first, every standard-cell net that the
# extracted parasitics of the round's start put over a slew or load limit
# therefore gets a strong buffer beside its driver, held against removal
# and resizing. The first round leaves the misses of the detailed route to
# the repair, which sees most of them (run 23: 17 slew pins at slow after
# routing, 2 after the first round). Clock nets, nets of ports and nets of macro pins (which get
# guard buffers) are left out. Returns the number inserted.
proc drive_routed_nets {file prefix} {
  set block    [ord::get_db_block]
  set dbu      [$block getDbUnitsPerMicron]
  set inserted 0
  set drivers  {}
  set violators [electrical_violators $file]
  foreach name [lsort -unique [concat [dict get $violators slew] [dict get $violators capacitance]]] {
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} continue
    set inst [db_inst $inst_name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set term [$inst findITerm $pin_name]
    if {$term eq "NULL"} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver NULL
    set macro  0
    foreach pin [$net getITerms] {
      if {[[[$pin getInst] getMaster] isBlock]} {
        set macro 1
      }
      if {[$pin getIoType] eq "OUTPUT"} {
        set driver $pin
      }
    }
    if {$macro || $driver eq "NULL"} continue
    # A driver and its load on one net are both reported, and the first
    # buffer already serves both
    set driver_name [[$driver getInst] getName]
    if {$driver_name in $drivers || [string match ${prefix}_drive_* $driver_name]} continue
    lappend drivers $driver_name
    lassign [[$driver getInst] getLocation] x y
    set buffer ${prefix}_drive_$inserted
    insert_buffer -buffer_cell $::drive_buffer -net [get_nets -of_objects [get_pins $name]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $buffer -net_name ${buffer}_net
    # Supplies are connected before the buffer is held, since the global
    # connection leaves held cells alone
    global_connect
    foreach pin [[$driver getNet] getITerms] {
      if {$pin ne $driver} {
        set buffer [[$pin getInst] getName]
        set_dont_touch [get_cells $buffer]
      }
    }
    puts "repair: driver buffer $buffer on [$net getName] behind $driver_name for $name"
    incr inserted
  }
  puts "repair: $inserted driver buffers on routed nets"
  return $inserted
}
set drive_buffer sg13g2_buf_8

# ============================================================================
# Macro pins near their limits
# ============================================================================

# Every macro input over (100 - slew margin)% of its slew limit and every
# macro output over (100 - capacitance margin)% of its capacitance limit, on
# the parasitics loaded now, written in the form of the violators report
# against the limits less the margins, so that guard_macro_pins reads it.
# Each pin's figure is read from the full report of its net (the worst
# corner loaded), compared as a number, and a net whose report has no line
# for the pin stops the round. Clock nets are left out. Returns the pins
# that are within those shares but over the repair's share of their limits
# (100 - repair margin)%.
proc report_macro_margins {file slew_margin capacitance_margin repair_margin} {
  set block [ord::get_db_block]
  set found [dict create slew {} capacitance {}]
  set band  {}
  set share [dict create slew [expr {1.0 - $slew_margin / 100.0}] capacitance [expr {1.0 - $capacitance_margin / 100.0}]]
  set nets  0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      switch [$term getIoType] {
        INPUT   { set kind slew;        set flag -max_slew }
        OUTPUT  { set kind capacitance; set flag -max_capacitance }
        default { continue }
      }
      set name [$inst getName]/[[$term getMTerm] getName]
      sta::redirect_string_begin
      report_check_types $flag -net [get_nets -of_objects [get_pins $name]] -max_count 1000 -digits 6 -no_line_splits
      set text [sta::redirect_string_end]
      incr nets
      set read 0
      foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+) \((MET|VIOLATED)\)} $line -> pin limit value]} continue
        if {$pin ne $name} continue
        set read 1
        set bound [expr {[dict get $share $kind] * $limit}]
        if {$value > $bound} {
          dict lappend found $kind [format "%-40s %.6f %.6f %.6f (VIOLATED)" $name $bound $value [expr {$bound - $value}]]
        } elseif {$value > (1.0 - $repair_margin / 100.0) * $limit} {
          lappend band $name
        }
      }
      if {!$read} {
        error "eco: no $kind figure for $name in its net's report"
      }
    }
  }
  set output [open $file w]
  puts $output "# Macro inputs over [expr {100 - $slew_margin}]% of their slew limits and outputs over [expr {100 - $capacitance_margin}]% of their capacitance limits; the limit column holds that share"
  set count 0
  foreach kind {slew capacitance} {
    puts $output "max $kind"
    foreach line [dict get $found $kind] {
      puts $output $line
      incr count
    }
  }
  close $output
  puts "repair: $count pins on $nets macro nets over their shares of their limits ([expr {100 - $slew_margin}]% slew, [expr {100 - $capacitance_margin}]% capacitance),\
    [llength $band] more over [expr {100 - $repair_margin}]%"
  return $band
}

# A clock buffer (sg13g2_buf_16) beside every clock gate whose output net
# carries more than (100 - margin)% of the gate's load limit on the
# parasitics loaded now. The kit's clock gates have one drive strength, the
# tree stage leaves a gate's output net as the placement makes it, and the
# repairs leave clock nets alone: in run 27, W1's capture clock gate
# (sg13g2_slgcp_1) drove a 261 um wire to the root buffer of its tree,
# 300.2 fF against 300 at slow, since most of W1's capture registers lie in
# the W2 to W3 channel. The buffer and both its nets are clock objects, and
# the buffer is held. Returns the number inserted.
proc drive_clock_gates {margin prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    set term [$inst findITerm GCLK]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set name [$inst getName]/GCLK
    sta::redirect_string_begin
    report_check_types -max_capacitance -net [get_nets -of_objects [get_pins $name]] -max_count 100 -digits 6 -no_line_splits
    set text [sta::redirect_string_end]
    set read 0
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+) \((MET|VIOLATED)\)} $line -> pin limit value]} continue
      # The report prints bus brackets without the escapes of the name
      if {$pin ne [string map {\\ {}} $name]} continue
      set read 1
      if {$value <= (1.0 - $margin / 100.0) * $limit} continue
      lassign [$inst getLocation] x y
      set buffer ${prefix}_clock_$inserted
      insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects [get_pins $name]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $buffer -net_name ${buffer}_net
      global_connect
      set binst NULL
      foreach bt [[$term getNet] getITerms] {
        if {[$bt getInst] ne $inst} { set binst [$bt getInst] }
      }
      foreach bt [$binst getITerms] {
        set n [$bt getNet]
        if {$n ne "NULL" && [$n getSigType] eq "SIGNAL"} { $n setSigType CLOCK }
      }
      set_dont_touch [get_cells [$binst getName]]
      puts "repair: clock buffer [$binst getName] behind $name ($value of $limit)"
      incr inserted
    }
    if {!$read} {
      error "eco: no load figure for $name in its net's report"
    }
  }
  puts "repair: $inserted clock buffers at clock gates"
  return $inserted
}

# ============================================================================
# Net connections before the repair
# ============================================================================

# A net keeps its wires only if it has the same pins at the same places
# after the repair. Every other net is routed again.
proc net_signature {net} {
  set pins {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend pins [list [$inst getName] [[$term getMTerm] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach term [$net getBTerms] {
    lappend pins [list PORT [$term getName]]
  }
  return [lsort $pins]
}

array set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set before([$net getName]) [net_signature $net]
}

# ============================================================================
# Repair
# ============================================================================

# The scan enable is left free, so that the repair covers the shift mode's
# paths with the functional ones. The test mode stays off, since with it free
# the reset pins' bypass of their synchronizers is timed against the
# functional bound, a path that neither mode has.
unset_case_analysis [get_ports scan_en]

# The first sign-off run found nets that this repair had left over the slew
# limit once rerouted, so it keeps a margin on slew and capacitance.
set electrical_margin 20
set masters [placed_masters]
# Macro pins over their limits on the extracted parasitics of the round's
# start, and macro outputs within the repair's margin of their capacitance
# limits, get guard buffers before the repair. Made from the misses after
# the repair, they missed read-data loads that the repair's estimate had met
# (run 22: four W0 and W1 outputs over 64 fF after routing). Made from the
# misses at the round's start alone, they left the outputs between the
# margin and the limit to the repair, which buffers such a net again on its
# estimate of the wire: in run 24 the third round put a new buffer on W0's
# A_DOUT[13] (56.1 fF at the round's start) and the pin ended at 64.76 fF
# against 64, a miss that the violators report of the flow did not list,
# since it takes a capacitance slack within 1 fF of zero as met. Slew
# guards stay with the misses (a 20% slew margin would have put 21 more
# guards into the W2 and W3 channels at run 24's third round), and the
# macro inputs within the margin have their nets held below instead.
set macro_band [report_macro_margins $reports/${eco_to}_start_macro_margins.rpt 0 $electrical_margin $electrical_margin]
guard_macro_pins $reports/${eco_to}_start_macro_margins.rpt $eco_to
drive_clock_gates $electrical_margin $eco_to
if {$eco_from ne "route"} {
  drive_routed_nets $reports/${eco_to}_start_electrical.rpt $eco_to
}
place_eco_cells $masters $guard_reach exchange $eco_shift_net_limit
guard_displacement $eco_to
set masters [placed_masters]
# The nets of macro pins that meet their limits on the extracted parasitics
# but lie within the repair's margin of them are held against buffering
# during the electrical and setup repairs, which would otherwise buffer them
# again on their estimates of the wire: in run 26 the second round gave the
# BIST address nets of W1 (A_BIST_ADDR[3]) and P (A_BIST_ADDR[0]) new
# drivers (wire12686, wire12689) farther away, and the rerouted nets left
# 0.73 and 0.61 ns at the pins against 0.60 at slow. Their drivers may still
# be resized. Hold repair, which pads macro data inputs, sees them free.
set held_nets {}
set held_names {}
foreach pin $macro_band {
  set net [get_nets -of_objects [get_pins $pin]]
  if {[get_full_name $net] in $held_names} continue
  set_dont_touch $net
  lappend held_nets $net
  lappend held_names [get_full_name $net]
}
puts "repair: [llength $held_nets] macro-pin nets held within the repair's margin: $held_names"
# The electrical repair is not timing-driven, so it runs with the test mode
# free as well: held at 0, the test_mode net (net3327, seven loads over
# 1.1 mm behind input3328) was never buffered and left eight pins over the
# library's slew limit in run 22. Timing repair keeps the mode held.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
set_case_analysis 0 [get_ports test_mode]
# The setup repair removes no buffer: on the routed database of commit
# 019cce7 the first round's repair stopped the session after its 13th
# reported iteration with GRT-0703 (no segment of the routing connects to the
# pin position), and on the same database it ran on with buffer removal
# skipped, while skipping buffering, pin swaps or gate cloning each stopped
# it the same way, as did a full global route at the round's start (trials
# of run 36).
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal
if {[remove_buffer_chains $buffer_chain_limit]} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal
}
foreach net $held_nets {
  unset_dont_touch $net
}

# The electrical misses and the hold endpoints are read here, on the
# extracted parasitics. Hold repair then reports endpoints met without
# changing the netlist (on run 21's first ECO database, from -0.048 ns to
# +0.369 ns at W0's data input with no buffer added or cell resized), so in
# the rounds after the first the endpoints still short of the hold margin
# get delay cells ahead of it. The first round starts from the routed
# database with about a hundred misses, and padding them all there put 109
# delay cells into the full channels (one of them 1.87 ns of slew at W0's
# data input after routing, penalty 0.240 against 0.129 without), so there
# hold repair alone takes them.
report_check_types -max_slew -max_capacitance -violators > $reports/${eco_to}_repaired_electrical.rpt
if {$eco_from ne "route"} {
  pad_hold_endpoints $eco_hold_margin $hold_setup_reserve $eco_to
}
repair_timing -hold -hold_margin $eco_hold_margin
# A repair that buffers a macro's or a port's net can leave pins without a
# diode beside them, which get one here on an empty site (diodes.tcl)
reattach_macro_diodes
add_macro_diodes free
place_eco_cells $masters $guard_reach alone $eco_shift_net_limit

set_case_analysis 0 [get_ports scan_en]

set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[info exists before($name)] && $before($name) eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $reports/${eco_to}_congestion.rpt

fill_free_rows

# ============================================================================
# Detailed routing of the changed nets
# ============================================================================

set drc_report $reports/${eco_to}_drc.rpt
set detailed_arguments [list \
  -output_drc           $drc_report \
  -drc_report_iter_step 5 \
  -save_guide_updates \
  -verbose 1]

detailed_route {*}$detailed_arguments

# Rerouted long nets can break the antenna rule again after a repair, so
# repair and routing alternate until the check is clean
# A trial round on run 34's routed database left 31, 3, 2 and 1 nets after
# its first four detailed routes (run 35) and stopped at three repairs, so
# up to five are made
set antenna_pass_limit 5
set antenna_passes 0
while {[check_antennas]} {
  if {[incr antenna_passes] > $antenna_pass_limit} {
    error "eco: antenna violations remain after $antenna_pass_limit repairs"
  }
  remove_fillers
  repair_antennas $diode_cell -iterations $antenna_iterations
  legalize
  fill_free_rows
  detailed_route {*}$detailed_arguments
}

# ============================================================================
# Reports
# ============================================================================

check_antennas -report_file $reports/${eco_to}_antennas.rpt
report_macro_diodes $reports/${eco_to}_macro_diodes.rpt
set violations 0
if {[file exists $drc_report]} {
  set violations [llength [regexp -all -inline {violation type} [read [open $drc_report]]]]
}
puts "eco: $violations routing violations"

require_connected_supplies

# The round's work against the database that it started from: cells added,
# by kind of name, removed and resized
set work [dict create hold 0 guard 0 drive 0 clock 0 antenna 0 repair 0]
set now  [placed_masters]
set resized 0
dict for {name master} $now {
  if {[dict exists $round_start $name]} {
    if {[dict get $round_start $name] ne $master} {
      incr resized
    }
    continue
  }
  if {[string match FILLER_* $name]} continue
  if {[string match hold* $name] || [string match ${eco_to}_hold_* $name]} {
    dict incr work hold
  } elseif {[string match ${eco_to}_guard_* $name]} {
    dict incr work guard
  } elseif {[string match ${eco_to}_drive_* $name]} {
    dict incr work drive
  } elseif {[string match ${eco_to}_clock_* $name]} {
    dict incr work clock
  } elseif {[string match ANTENNA* $name]} {
    dict incr work antenna
  } else {
    dict incr work repair
  }
}
set removed 0
dict for {name master} $round_start {
  if {![dict exists $now $name]} {
    incr removed
  }
}
set added [tcl::mathop::+ {*}[dict values $work]]
set file [open $reports/${eco_to}_work.rpt w]
puts $file [format "eco: %-6s added %4d (hold %d, guard %d, driver %d, clock %d, antenna %d, repair %d), removed %d, resized %d" \
  $eco_to $added {*}[dict values $work] $removed $resized]
close $file
puts [string trim [read [set source [open $reports/${eco_to}_work.rpt]]]]
close $source

write_db $::env(FLOW_BUILD)/$eco_to.odb

extract_corners $eco_to
annotate_corners $eco_to {slow fast}
report_slack $eco_to
