# ============================================================================
# check_sdc_view.tcl
# Worst slack of one mode view at one corner
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set mode     $::env(VIEWS_MODE)
set corner   $::env(VIEWS_CORNER)
set views    $::env(VIEWS_DIR)
set database $::env(VIEWS_DATABASE)
set sdc      [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : "$views/tdec_${mode}_$corner.sdc"}]

set typ_libraries [list $kit_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
  lappend typ_libraries $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
foreach library [set ${corner}_libraries] {
  read_liberty $library
}
read_db $database
read_spef $views/tdec_$corner.spef

# A fresh session with nothing sourced, so any warning is a fault of the view
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
if {[regexp {WARNING|Warning|ERROR} $messages]} {
  puts "sdc: FAIL [file tail $sdc] left warnings"
  exit 1
}

puts [format "sdc: %s %s max %.5f min %.5f" $mode $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
