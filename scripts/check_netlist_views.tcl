# ============================================================================
# check_netlist_views.tcl
# Netlist, CDL and SPEF counts against the final database
# ============================================================================

set views    $::env(VIEWS_DIR)
set database $::env(VIEWS_DATABASE)

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc cannot_run {message} {
  puts "FAIL $message"
  puts "NETLIST VIEW CHECK FAIL (could not run)"
  exit 2
}

set files {}
foreach name {tdec.v tdec_pg.v tdec.cdl tdec_slow.spef tdec_typ.spef tdec_fast.spef} {
  if {![file readable $views/$name]} {
    cannot_run "cannot read $views/$name"
  }
  lappend files $views/$name
}
if {![file readable $database]} {
  cannot_run "cannot read $database"
}
set database_hash [lindex [exec sha256sum $database] 0]

# ============================================================================
# Database
# ============================================================================

read_db $database
set block [ord::get_db_block]

set database_insts [llength [$block getInsts]]
set database_nets  0
set supply_nets    0
set wired_nets     0
array set database_net_names {}
foreach net [$block getNets] {
  incr database_nets
  if {[$net getSigType] in {POWER GROUND}} {
    incr supply_nets
  } elseif {[$net getWire] ne "NULL"} {
    incr wired_nets
    set database_net_names([string map {\\ ""} [$net getName]]) 1
  }
}

# write_cdl gives each unconnected signal pin a node of its own
set open_pins 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
puts [format "database: %d instances, %d nets (%d supply, %d routed signal), %d unconnected pins" \
  $database_insts $database_nets $supply_nets $wired_nets $open_pins]

proc check_header {path} {
  global database_hash
  set stream [open $path]
  gets $stream line
  close $stream
  if {[string first "final.odb sha256 $database_hash" $line] < 0} {
    fail "[file tail $path]: the first line does not name final.odb sha256 $database_hash"
  }
}

proc compare {view what found expected} {
  if {$found != $expected} {
    fail "$view: $found $what, the database $expected"
  } else {
    puts [format "%-16s %8d %s" $view $found $what]
  }
}

# ============================================================================
# Verilog
# ============================================================================

# Nets are the port bits and wire bits that the module declares
proc count_verilog {path} {
  set stream [open $path]
  set insts 0
  set nets  0
  set modules 0
  set statement ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*//} $line] || [string trim $line] eq ""} continue
    append statement " " [string trim $line]
    if {![regexp {;\s*$} $statement] && ![regexp {^\s*endmodule} $statement]} continue
    set text [string trim $statement]
    set statement ""
    if {[regexp {^module\s} $text]} {
      incr modules
    } elseif {[regexp {^endmodule} $text]} {
    } elseif {[regexp {^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+);$} $text -> kind range high low names]} {
      set width [expr {$range eq "" ? 1 : abs($high - $low) + 1}]
      set names [split [string map {" " ""} $names] ,]
      incr nets [expr {$width * [llength $names]}]
    } elseif {[regexp {^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(} $text]} {
      incr insts
    } elseif {[regexp {^assign\s} $text]} {
      cannot_run "$path: assign statements are not counted: $text"
    } else {
      cannot_run "$path: unread statement: [string range $text 0 120]"
    }
  }
  close $stream
  if {$modules != 1} {
    cannot_run "$path holds $modules modules, not one"
  }
  return [list $insts $nets]
}

foreach {view supplies} {tdec.v 0 tdec_pg.v 1} {
  check_header $views/$view
  lassign [count_verilog $views/$view] insts nets
  compare $view instances $insts $database_insts
  compare $view nets $nets [expr {$supplies ? $database_nets : $database_nets - $supply_nets}]
}

# ============================================================================
# CDL
# ============================================================================

# Nets are the nodes of the block's subcircuit, its ports included
proc count_cdl {path} {
  set stream [open $path]
  set insts 0
  set in_block 0
  set card ""
  array set nodes {}
  set lines [list]
  while {[gets $stream line] >= 0} {
    if {[string index $line 0] eq "*" || [string trim $line] eq ""} continue
    if {[string index $line 0] eq "+"} {
      append card " " [string range $line 1 end]
      continue
    }
    lappend lines $card
    set card $line
  }
  lappend lines $card
  close $stream
  foreach card $lines {
    set words [regexp -all -inline {\S+} $card]
    if {![llength $words]} continue
    set keyword [string toupper [lindex $words 0]]
    if {$keyword eq ".SUBCKT" && [lindex $words 1] eq "tdec"} {
      set in_block 1
      foreach node [lrange $words 2 end] {
        set nodes($node) 1
      }
    } elseif {$keyword eq ".ENDS"} {
      set in_block 0
    } elseif {$in_block && [string index $keyword 0] eq "X"} {
      incr insts
      foreach node [lrange $words 1 end-1] {
        set nodes($node) 1
      }
    } elseif {$in_block || [string index $keyword 0] ne "."} {
      cannot_run "$path: unread card: [string range $card 0 120]"
    }
  }
  return [list $insts [array size nodes]]
}

check_header $views/tdec.cdl
lassign [count_cdl $views/tdec.cdl] insts nets
compare tdec.cdl instances $insts $database_insts
compare tdec.cdl "nets and unconnected pins" $nets [expr {$database_nets + $open_pins}]

# ============================================================================
# SPEF
# ============================================================================

# Every routed signal net once in each corner, by a name of the database, with
# the corner's capacitance scale on the typical extraction
proc read_spef_nets {path} {
  set stream [open $path]
  array set names {}
  set total 0.0
  set count 0
  set name_map [dict create]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
      dict set name_map *$index $name
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> name capacitance]} {
      if {[dict exists $name_map $name]} {
        set name [dict get $name_map $name]
      }
      set names([string map {\\ ""} $name]) 1
      set total [expr {$total + $capacitance}]
      incr count
    }
  }
  close $stream
  return [list $count [array get names] $total]
}

array set corner_capacitance {}
foreach corner {slow typ fast} {
  set view tdec_$corner.spef
  check_header $views/$view
  lassign [read_spef_nets $views/$view] count names total
  compare $view nets $count $wired_nets
  set unknown 0
  foreach {name value} $names {
    if {![info exists database_net_names($name)]} {
      if {$unknown < 5} {
        fail "$view: net $name is not a routed signal net of the database"
      }
      incr unknown
    }
  }
  if {$unknown} {
    fail "$view: $unknown nets are not routed signal nets of the database"
  }
  set corner_capacitance($corner) $total
  puts [format "%-16s %8.1f pF in all" $view $total]
}

foreach {corner scale} {slow 1.12 fast 0.88} {
  set ratio [expr {$corner_capacitance($corner) / $corner_capacitance(typ)}]
  if {abs($ratio - $scale) > 0.005} {
    fail [format "tdec_%s.spef: %.4f times the typical capacitance, not %.2f" $corner $ratio $scale]
  }
}

if {[llength $failures]} {
  puts "NETLIST VIEW CHECK FAIL ([llength $failures] faults)"
  exit 1
}
puts "NETLIST VIEW CHECK PASS"
