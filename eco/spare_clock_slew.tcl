# ============================================================================
# spare_clock_slew.tcl
# Clock-pin slew of every spare flop at one corner
# ============================================================================

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/checks.tcl

set corner $::env(SLEW_CORNER)
set build  $::env(SLEW_BUILD)

foreach library [set ${corner}_libraries] {
  read_liberty $library
}
read_db $build/final.odb
read_spef $build/views/tdec_$corner.spef
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set count 0
foreach inst [$block getInsts] {
  if {![string match spare_*_dfrbpq_1 [$inst getName]]} continue
  set pin  [get_pins [$inst getName]/CLK]
  set box  [$inst getBBox]
  set net  [[$inst findITerm CLK] getNet]
  puts [format "slew: %-5s %-26s %8.1f ps  %7.1f %7.1f  %s" $corner [$inst getName] \
    [expr {[get_property $pin slew_max] * 1000.0}] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$net getName]]
  incr count
}
if {$count == 0} {
  error "spare clock slew: no spare flop in $build/final.odb"
}
