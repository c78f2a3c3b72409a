# ============================================================================
# check_decap.tcl
# Free row space held to decap, fill only in narrow gaps
# ============================================================================

set decap_odb [expr {[info exists ::env(DECAP_ODB)] ? $::env(DECAP_ODB) : "$::env(FLOW_BUILD)/decap.odb"}]

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

if {![file readable $decap_odb]} {
  puts "FAIL cannot read $decap_odb"
  exit 1
}
read_db $decap_odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set smallest_decap [[ord::get_db] findMaster sg13g2_decap_4]
if {$smallest_decap eq "NULL"} {
  puts "FAIL sg13g2_decap_4 is not in the libraries"
  exit 1
}
set decap_width [$smallest_decap getWidth]

# ============================================================================
# Occupied spans by row
# ============================================================================

# Fill counts as free space here, so that a fill cell in a gap that could
# take decap shows up as that gap.
array set rows_at {}
foreach row [$block getRows] {
  lappend rows_at([[$row getBBox] yMin]) $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

array set spans {}
proc occupy {box} {
  global rows_at row_height spans
  foreach y [array names rows_at] {
    if {$y + $row_height <= [$box yMin] || $y >= [$box yMax]} continue
    foreach row $rows_at($y) {
      set row_box [$row getBBox]
      if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
      lappend spans($row) [list [expr {max([$box xMin], [$row_box xMin])}] [expr {min([$box xMax], [$row_box xMax])}]]
    }
  }
}

set decap_count 0
set decap_area  0.0
set fill_count  0
set fill_width  0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set name   [$master getName]
  set box    [$inst getBBox]
  if {[string match sg13g2_fill_* $name]} {
    incr fill_count
    incr fill_width [$master getWidth]
    continue
  }
  if {[string match sg13g2_decap_* $name]} {
    incr decap_count
    set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if {[$master getHeight] == $row_height && [info exists rows_at([$box yMin])]} {
    foreach row $rows_at([$box yMin]) {
      set row_box [$row getBBox]
      if {[$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax]} {
        lappend spans($row) [list [$box xMin] [$box xMax]]
      }
    }
  } else {
    occupy $box
  }
}

# Sites under a hard blockage take no cell, so they are not free row space
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    occupy [$blockage getBBox]
  }
}

# ============================================================================
# Gaps
# ============================================================================

set gaps       0
set widest     0
set wide_gaps  0
set free_width 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set cursor  [$row_box xMin]
  set ends    [expr {[info exists spans($row)] ? [lsort -integer -index 0 $spans($row)] : {}}]
  lappend ends [list [$row_box xMax] [$row_box xMax]]
  foreach span $ends {
    lassign $span left right
    if {$left > $cursor} {
      set gap [expr {$left - $cursor}]
      incr gaps
      incr free_width $gap
      set widest [expr {max($widest, $gap)}]
      if {$gap >= $decap_width} {
        if {$wide_gaps < 10} {
          puts [format "  gap of %.2f um at (%.2f, %.2f) in %s" [expr {double($gap) / $dbu}] \
            [expr {double($cursor) / $dbu}] [expr {double([$row_box yMin]) / $dbu}] [$row getName]]
        }
        incr wide_gaps
      }
    }
    set cursor [expr {max($cursor, $right)}]
  }
}

set unfilled [expr {$free_width - $fill_width}]
puts [format "decap: %d cells, %.0f um2" $decap_count $decap_area]
puts [format "decap: %d fill cells, %d gaps without decap, the widest %.2f um against %.2f um of sg13g2_decap_4" \
  $fill_count $gaps [expr {double($widest) / $dbu}] [expr {double($decap_width) / $dbu}]]
puts [format "decap: %.2f um of row length left empty" [expr {double($unfilled) / $dbu}]]
if {!$decap_count} {
  fail "no decap cells are placed"
}
if {$wide_gaps} {
  fail "$wide_gaps gaps of sg13g2_decap_4 width or more hold no decap"
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures]} {
  puts "check_decap: FAIL, [llength $failures] findings"
  exit 1
}
puts "check_decap: PASS"
exit 0
