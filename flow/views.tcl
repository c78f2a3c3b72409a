# ============================================================================
# views.tcl
# Abstract, timing and netlist views of tdec
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

set step $::env(VIEWS_STEP)
if {$step ni {layout slow typ fast func shift}} {
  error "views: unknown step $step"
}

set views $::env(FLOW_BUILD)/views
file mkdir $views

# ============================================================================
# Libraries
# ============================================================================

set typ_libraries [list $kit_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
  lappend typ_libraries $sram_dir/lib/${master}_typ_1p20V_25C.lib
}

# A session loads one corner only. With several loaded, the fast model takes
# the slow corner's clock-to-output and hides hold misses at the top.
set corner [expr {$step in {typ fast} ? $step : "slow"}]
foreach library [set ${corner}_libraries] {
  read_liberty $library
}

read_db $::env(FLOW_BUILD)/final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Layout views
# ============================================================================

if {$step eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $views/tdec.lef

  write_verilog $views/tdec.v
  write_verilog -include_pwr_gnd $views/tdec_pg.v

  set cdl_files [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl]
  foreach master $sram_masters {
    lappend cdl_files $sram_dir/cdl/$master.cdl
  }

  # The kit's LEF makes the decap cells spacers like the fill cells, so
  # fillers are written too, or the netlist would lose the decap transistors.
  write_cdl -include_fillers -masters $cdl_files $views/tdec.cdl
}

# ============================================================================
# Spare-cell map
# ============================================================================

if {$step eq "layout"} {
  set spares [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_[0-9]+_} [$inst getName]]} {
      dict set spares [$inst getName] $inst
    }
  }

  set spare_rows {}
  foreach name [lsort -dictionary [dict keys $spares]] {
    set inst [dict get $spares $name]
    if {![$inst isPlaced]} {
      error "views: spare cell $name is not placed"
    }
    regexp {^(spare_[0-9]+_[0-9]+)_} $name -> group
    set box [$inst getBBox]
    if {![info exists group_count($group)]} {
      set group_x($group)     0.0
      set group_y($group)     0.0
      set group_count($group) 0
    }
    set group_x($group) [expr {$group_x($group) + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set group_y($group) [expr {$group_y($group) + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr group_count($group)
    lappend spare_rows [format "%-28s %-18s %-14s %9.2f %9.2f  %s" $name [[$inst getMaster] getName] $group \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
  }

  set map [open $views/spare_map.txt w]
  puts $map "# Spare cells of tdec, written by flow/views.tcl from the final database"
  puts $map "# Coordinates in um from the block origin: a group at the mean of its cell"
  puts $map "# centres, a cell at the lower-left corner of its outline"
  puts $map ""
  if {![llength $spare_rows]} {
    puts $map "no spare cells in this database"
    puts "views: final.odb holds no spare cells"
  } else {
    puts $map [format "%-14s %9s %9s %6s" group x y cells]
    foreach group [lsort -dictionary [array names group_count]] {
      set count $group_count($group)
      puts $map [format "%-14s %9.2f %9.2f %6d" $group [expr {$group_x($group) / $count}] [expr {$group_y($group) / $count}] $count]
    }
    puts $map ""
    puts $map [format "%-28s %-18s %-14s %9s %9s  %s" instance master group x y orientation]
    puts $map [join $spare_rows \n]
    puts "views: [llength $spare_rows] spare cells in [array size group_count] groups"
  }
  close $map
}

# ============================================================================
# Parasitics
# ============================================================================

if {$step in {slow typ fast}} {
  # The rules hold one nominal model. The slow corner takes its capacitance
  # times 1.12 and the fast corner times 0.88, as the routing stages do.
  set rc_scale [dict get {slow 1.12 typ 1.00 fast 0.88} $corner]

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/IHP_rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $rc_scale -gndc_factor $rc_scale
  write_spef $views/tdec_$corner.spef
}

# ============================================================================
# Timing model
# ============================================================================

if {$step in {slow typ fast}} {
  read_spef $views/tdec_$corner.spef

  # The model would count each input's driving cell into its arcs, and the
  # clock's into every arc, so it is written from a copy of the functional
  # constraints without set_driving_cell. The top times its own drivers.
  set source [open $::env(FUNC_SDC)]
  set constraints [regsub -all -line {^set_driving_cell .*$} [read $source] {}]
  close $source
  set target [file tempfile model_sdc tdec_model.sdc]
  puts -nonewline $target $constraints
  close $target

  set ::clock_tree_built 1
  read_constraints $model_sdc
  file delete $model_sdc

  write_timing_model -library_name tdec_$corner -cell_name tdec $views/tdec_$corner.lib
}

# ============================================================================
# Mode constraints
# ============================================================================

if {$step in {func shift}} {
  read_spef $views/tdec_slow.spef

  set ::clock_tree_built 1
  read_constraints [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $step]

  write_sdc -no_timestamp $views/tdec_$step.sdc
}
