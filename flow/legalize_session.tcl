# ============================================================================
# legalize_session.tcl
# One legalization in a fresh session of one thread (legalize in checks.tcl)
# ============================================================================

# Reads the database, runs the detailed placer with the given arguments and
# writes a status line, then the place and orientation of every placed
# instance. A failure of the placer is written as the status with its
# message, and the places are written all the same.
read_db $::env(LEGALIZE_ODB)
set failed [catch {detailed_placement {*}$::env(LEGALIZE_ARGS)} message]
set block [ord::get_db_block]
set output [open $::env(LEGALIZE_OUT).partial w]
if {$failed} {
  puts $output "failed [string map {\n { }} $message]"
} else {
  puts $output "legalized"
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
  puts $output [list [$inst getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $output
file rename -force $::env(LEGALIZE_OUT).partial $::env(LEGALIZE_OUT)
