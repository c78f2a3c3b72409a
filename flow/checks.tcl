# ============================================================================
# checks.tcl
# Stage checks that stop the flow on a fault
# ============================================================================

# The database keeps a bracket in an instance name escaped (the scan flops'
# core.x.g_entry\[3\]...), while timing reports and get_full_name print it
# plain. Looks an instance up by either form; NULL if neither exists.
proc db_inst {name} {
  set block [ord::get_db_block]
  set inst  [$block findInst $name]
  if {$inst eq "NULL" && [regexp {[][]} $name]} {
    set inst [$block findInst [regsub -all {(?:\\)?([][])} $name {\\\1}]]
  }
  return $inst
}

# Every pattern of the SDC must match, so its warnings stop the stage
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp {WARNING|Warning|ERROR} $messages]} {
    error "constraints: $sdc left warnings"
  }
}

# No unconstrained endpoint, unclocked register, loop or input without delay
proc require_clean_setup {} {
  utl::teeStringBegin
  check_setup -verbose
  set messages [utl::teeStringEnd]
  if {[string trim $messages] ne ""} {
    error "constraints: check_setup is not clean"
  }
}

# Macros lie in the core, on the manufacturing grid and apart
proc require_legal_macros {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      error "macros: $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macros: $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros: $name overlaps [$other getName]"
      }
    }
  }
}

# Every supply pin of every instance is on a supply net
proc require_connected_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[$term getSigType] ni {POWER GROUND}} continue
      set net [$term getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        puts "supplies: [$inst getName]/[[$term getMTerm] getName] is not connected"
        incr open
      }
    }
  }
  if {$open} {
    error "supplies: $open supply pins are not connected"
  }
}

# ============================================================================
# Legalization in a fresh session
# ============================================================================

# The detailed placer's result depends on the history of the session that
# runs it. The first ECO round from run 29's routed database, run eight times
# in sessions of 14 threads, reached identical repaired netlists and places
# every time, and its second legalization (the rip-up and replace after the
# diamond search) then ended two ways, which gave two placements of the
# round (run 32); legalization on one thread inside such a session did the
# same, and run 31's ECO differed from run 29's there. The database written
# just before that legalization, legalized in fresh sessions of one thread,
# gave one placement six times of six. Every legalization of the flow
# therefore writes the database, legalizes it in a fresh session of one
# thread (legalize_session.tcl) and moves the cells of this session to the
# places and orientations found there. The placer's failure and message are
# passed on, and its places are taken on a failure too, as in the session.
proc legalize {args} {
  set block  [ord::get_db_block]
  set folder [file join $::env(FLOW_BUILD) legalize]
  file mkdir $folder
  set database  $folder/input.odb
  set placement $folder/placement.txt
  file delete -force $placement
  write_db $database
  if {![info exists ::legalize_script]} {
    error "legalize: legalize_session.tcl not located"
  }
  set failed [catch {exec env LEGALIZE_ODB=$database LEGALIZE_ARGS=$args LEGALIZE_OUT=$placement \
    openroad -exit -no_init -no_splash -threads 1 $::legalize_script 2>@1} log]
  puts $log
  # The cells that the placer could not place, which it names on a failure
  set ::legalize_failed {}
  foreach {-> name} [regexp -all -inline -line {^\[INFO DPL-0035\]\s+(\S+)\s*$} $log] {
    lappend ::legalize_failed $name
  }
  if {![file exists $placement]} {
    error "legalize: the legalization session wrote no placement"
  }
  set source [open $placement]
  set lines [split [string trim [read $source]] \n]
  close $source
  set status [lindex $lines 0]
  # Orientations that each row allows: its own and its mirror about the
  # vertical axis
  array set allowed {}
  foreach row [$block getRows] {
    set allowed([[$row getBBox] yMin]) [expr {[$row getOrient] eq "R0" ? {R0 MY} : {MX R180}}]
  }
  set moved 0
  foreach line [lrange $lines 1 end] {
    lassign $line name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "legalize: $name of the legalization session is not in this session"
    }
    lassign [$inst getLocation] x0 y0
    if {$x0 == $x && $y0 == $y} {
      # The fresh session turns every cell that it leaves in place to its
      # row's own orientation, where the stage's session keeps a mirrored
      # one: on run 34's first detailed route that turned 18,593 cells
      # (flipped by optimize_mirroring) under their wires, and the second
      # detailed route stopped (DRT-1231). A cell left in place therefore
      # keeps its orientation unless its row does not allow it.
      if {[$inst getOrient] eq $orient} continue
      if {[info exists allowed($y)] && [$inst getOrient] in $allowed($y)} continue
    }
    set kept [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $kept
    incr moved
  }
  puts "legalize: $moved cells moved by the legalization session"
  file delete -force $database $placement
  if {[lindex $status 0] ne "legalized"} {
    error "[lrange $status 1 end]"
  }
  return ""
}
set ::legalize_script [file join [file dirname [file normalize [info script]]] legalize_session.tcl]

# ============================================================================
# Undated files
# ============================================================================

# The extractor writes the time of day into the SPEF header, the one part of
# it that differs between two builds of one database. The line is replaced
# by the flow's fixed date line (spef_date in settings.tcl).
proc undate_spef {path} {
  set source [open $path r]
  set target [open $path.partial w]
  fconfigure $source -translation binary
  fconfigure $target -translation binary
  set found 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*DATE } $line]} {
      puts $target $::spef_date
      set found 1
      break
    }
    puts $target $line
    if {[regexp {^\*NAME_MAP|^\*D_NET} $line]} break
  }
  fcopy $source $target
  close $source
  close $target
  if {!$found} {
    file delete $path.partial
    error "parasitics: $path has no *DATE line in its header"
  }
  file rename -force $path.partial $path
}
