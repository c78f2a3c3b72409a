# ============================================================================
# decap.tcl
# Decap in all free row space, fill in the rest
# ============================================================================

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] rows.tcl]

read_db $::env(FLOW_BUILD)/global_route.odb

set block [ord::get_db_block]

set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# ============================================================================
# Decap and fill
# ============================================================================

fill_free_rows

# ============================================================================
# Summary
# ============================================================================

set masters [row_fill_masters]
array set placed {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $masters} {
    incr placed($name)
  }
}
utl::teeFileBegin $reports/decap_summary.rpt
foreach name $masters {
  puts [format "decap: %-16s %7d" $name [expr {[info exists placed($name)] ? $placed($name) : 0}]]
}
utl::teeFileEnd

write_db $::env(FLOW_BUILD)/decap.odb
