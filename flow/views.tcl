# ============================================================================
# views.tcl
# Hand-off views of tdec from the final database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

set step $::env(VIEWS_STEP)
set mode ""
if {![regexp {^(layout|gds|slow|typ|fast)$} $step corner] && ![regexp {^(func|shift)_(slow|typ|fast)$} $step -> mode corner]} {
  error "views: unknown step $step"
}
if {$corner in {layout gds}} {
  set corner slow
}

set views $::env(FLOW_BUILD)/views
file mkdir $views

# ============================================================================
# Origin
# ============================================================================

# Every view opens with a line that names the database by its hash, and the
# view checks compare it with the database that they read.
set database      $::env(FLOW_BUILD)/final.odb
set database_hash [lindex [exec sha256sum $database] 0]
set origin        "written by flow/views.tcl from final.odb sha256 $database_hash"

proc add_header {path line} {
  set source [open $path r]
  fconfigure $source -translation binary
  set body [read $source]
  close $source
  set target [open $path.partial w]
  fconfigure $target -translation binary
  puts -nonewline $target "$line\n$body"
  close $target
  file rename -force $path.partial $path
}

# ============================================================================
# GDS
# ============================================================================

# The filled GDS is copied record for record, with only its library name
# replaced by the origin. The layout stays the one that DRC and LVS read.
if {$step eq "gds"} {
  set source [open $::env(FLOW_BUILD)/final.gds r]
  fconfigure $source -translation binary
  set target [open $views/tdec.gds.partial w]
  fconfigure $target -translation binary

  set library_name "tdec final.odb sha256 $database_hash"
  if {[string length $library_name] % 2} {
    append library_name "\0"
  }
  set replaced 0
  while {!$replaced} {
    set head [read $source 4]
    if {[string length $head] != 4} {
      error "views: final.gds ends before its library name"
    }
    binary scan $head Su length
    set record [string range $head 2 3]
    set data [read $source [expr {$length - 4}]]
    if {$record eq "\x02\x06"} {
      puts -nonewline $target [binary format Su [expr {4 + [string length $library_name]}]]
      puts -nonewline $target "\x02\x06$library_name"
      set replaced 1
    } else {
      puts -nonewline $target $head$data
    }
  }
  fcopy $source $target
  close $source
  close $target
  file rename -force $views/tdec.gds.partial $views/tdec.gds
  exit
}

# ============================================================================
# Libraries
# ============================================================================

set typ_libraries [list $kit_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
  lappend typ_libraries $sram_dir/lib/${master}_typ_1p20V_25C.lib
}

# A session loads one corner only. With several loaded, the fast model takes
# the slow corner's clock-to-output and hides hold misses at the top.
foreach library [set ${corner}_libraries] {
  read_liberty $library
}

read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Abstract
# ============================================================================

# Metal1 to Metal5 are covered whole, because the GDS fills every gap of
# them. TopMetal1 takes its drawn straps from a detailed abstract, cut back
# where a tap pin lies on one, so that the chip's vias land on pins only.
if {$step eq "layout"} {
  set covered_lef  [file tempfile covered_path tdec_covered.lef]
  set detailed_lef [file tempfile detailed_path tdec_detailed.lef]
  close $covered_lef
  close $detailed_lef
  write_abstract_lef -bloat_occupied_layers $covered_path
  write_abstract_lef -bloat_factor 0 $detailed_path

  set pin_boxes {}
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  set straps {}
  set layer ""
  set in_obstructions 0
  set source [open $detailed_path]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_obstructions && $layer eq "TopMetal1" && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      lappend straps [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
    }
  }
  close $source
  file delete $detailed_path
  if {![llength $straps]} {
    error "views: the detailed abstract has no TopMetal1 shapes"
  }

  set obstruction_rows {}
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2
    foreach pin $pin_boxes {
      lassign $pin px1 py1 px2 py2
      if {$px1 < $x1 || $px2 > $x2 || $px2 <= $x1 || $px1 >= $x2} continue
      if {$py1 <= $y1 && $py2 > $y1} {
        set y1 $py2
      } elseif {$py2 >= $y2 && $py1 < $y2} {
        set y2 $py1
      }
    }
    if {$y2 > $y1} {
      lappend obstruction_rows [format "     RECT  %s %s %s %s ;" {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {double($value) / $dbu}}]]
    }
  }

  set source [open $covered_path]
  set covered [read $source]
  close $source
  file delete $covered_path
  set split [string first "\n  OBS\n" $covered]
  set pattern {(\n\s*LAYER TopMetal1 ;\n)\s*RECT[^\n]*\n}
  if {$split < 0 || ![regsub $pattern [string range $covered $split end] "\\1[join $obstruction_rows \n]\n" obstructions]} {
    error "views: the covered abstract has no TopMetal1 obstruction"
  }
  set abstract [string range $covered 0 [expr {$split - 1}]]$obstructions
  set target [open $views/tdec.lef w]
  puts $target "# tdec abstract, $origin"
  puts -nonewline $target $abstract
  close $target
}

# ============================================================================
# Netlists
# ============================================================================

if {$step eq "layout"} {
  write_verilog $views/tdec.v
  add_header $views/tdec.v "// tdec netlist, $origin"
  write_verilog -include_pwr_gnd $views/tdec_pg.v
  add_header $views/tdec_pg.v "// tdec netlist with supply pins, $origin"

  set cdl_files [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl]
  foreach master $sram_masters {
    lappend cdl_files $sram_dir/cdl/$master.cdl
  }

  # The kit's LEF makes the decap cells spacers like the fill cells, so
  # fillers are written too, or the netlist would lose the decap transistors.
  write_cdl -include_fillers -masters $cdl_files $views/tdec.cdl
  add_header $views/tdec.cdl "* tdec LVS netlist, $origin"
}

# ============================================================================
# Spare-cell map
# ============================================================================

if {$step eq "layout"} {
  set group_cells [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> group]} {
      dict lappend group_cells $group $inst
    }
  }
  if {![dict size $group_cells]} {
    error "views: final.odb holds no spare cells"
  }

  proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
  }

  set group_rows {}
  set cell_rows  {}
  foreach group [lsort -dictionary [dict keys $group_cells]] {
    set x_sum 0.0
    set y_sum 0.0
    set by_name [dict create]
    foreach inst [dict get $group_cells $group] {
      dict set by_name [$inst getName] $inst
    }
    foreach name [lsort -dictionary [dict keys $by_name]] {
      set inst [dict get $by_name $name]
      if {![$inst isPlaced]} {
        error "views: spare cell [$inst getName] is not placed"
      }
      set box [$inst getBBox]
      set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
      set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]

      # Inputs with their tie or clock nets, outputs with a dash while unused
      set connections {}
      foreach term [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$inst getITerms]] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set net [$term getNet]
        lappend connections "[[$term getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
      }
      lappend cell_rows [format "cell  %-12s %-24s %-16s %10s %10s %-3s %s" $group [$inst getName] \
        [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient] [join $connections]]
    }
    set count [dict size $by_name]
    lappend group_rows [format "group %-12s %10s %10s %3d" $group [microns [expr {$x_sum / $count}]] [microns [expr {$y_sum / $count}]] $count]
  }

  set map [open $views/spare_map.txt w]
  puts $map "# tdec spare-cell map, $origin"
  puts $map "# group NAME X Y CELLS: mean of the cell centres, um from the block origin"
  puts $map "# cell GROUP INSTANCE MASTER X Y ORIENTATION PIN=NET...: lower-left corner of the cell, um; '-' marks an unconnected pin"
  puts $map [join $group_rows \n]
  puts $map [join $cell_rows \n]
  close $map
  puts "views: [llength $cell_rows] spare cells in [llength $group_rows] groups"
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
  undate_spef $views/tdec_$corner.spef
}

# ============================================================================
# Timing model
# ============================================================================

if {$step in {slow typ fast}} {
  read_spef $views/tdec_$corner.spef
  add_header $views/tdec_$corner.spef "// tdec parasitics, $corner corner, $origin"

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
  add_header $views/tdec_$corner.lib "/* tdec timing model, $corner corner, functional mode, $origin */"
}

# ============================================================================
# Mode constraints
# ============================================================================

# The port budgets refer to the register nearest the mean clock arrival,
# which differs from corner to corner, so each mode has a view for each
# corner. write_sdc resolves every pattern and reference pin, and the view
# sources nothing.
if {$mode ne ""} {
  read_spef $views/tdec_$corner.spef

  set ::clock_tree_built 1
  read_constraints [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]

  write_sdc -no_timestamp $views/tdec_${mode}_$corner.sdc
  add_header $views/tdec_${mode}_$corner.sdc "# tdec $mode mode constraints, $corner corner, $origin"
}
