# ============================================================================
# decap.tcl
# Decap in all free row space, fill in the rest
# ============================================================================

source [file join [file dirname [info script]] checks.tcl]

set decap_input [expr {[info exists ::env(DECAP_INPUT)] ? $::env(DECAP_INPUT) : "$::env(FLOW_BUILD)/global_route.odb"}]
read_db $decap_input

set block [ord::get_db_block]

set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# ============================================================================
# Masters by width
# ============================================================================

proc masters_by_width {pattern} {
  set found {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[string match $pattern [$master getName]]} {
        lappend found [list [$master getWidth] [$master getName]]
      }
    }
  }
  set names {}
  foreach entry [lsort -integer -decreasing -index 0 $found] {
    lappend names [lindex $entry 1]
  }
  return $names
}

set decap_masters [masters_by_width sg13g2_decap_*]
set decap_width   [[[ord::get_db] findMaster [lindex $decap_masters end]] getWidth]
set fill_masters  {}
foreach name [masters_by_width sg13g2_fill_*] {
  if {[[[ord::get_db] findMaster $name] getWidth] < $decap_width} {
    lappend fill_masters $name
  }
}

# ============================================================================
# Decap and fill
# ============================================================================

# The placer fills each gap greedily from the widest master down and stops
# on a gap that it cannot fill whole. Fill as wide as a decap is left out, so
# every gap takes decap first and fill only for a remainder narrower than
# the smallest decap.
filler_placement -prefix FILLER_ [concat $decap_masters $fill_masters]

check_placement -verbose

global_connect
require_connected_supplies

# ============================================================================
# Summary
# ============================================================================

array set placed {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in [concat $decap_masters $fill_masters]} {
    incr placed($name)
  }
}
utl::teeFileBegin $reports/decap_summary.rpt
foreach name [concat $decap_masters $fill_masters] {
  puts [format "decap: %-16s %7d" $name [expr {[info exists placed($name)] ? $placed($name) : 0}]]
}
utl::teeFileEnd

write_db $::env(FLOW_BUILD)/decap.odb
