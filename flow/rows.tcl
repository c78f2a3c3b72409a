# ============================================================================
# rows.tcl
# Decap and fill of the free row space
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

# Decap masters from the widest down, then only the fill masters that are
# narrower than the smallest decap
proc row_fill_masters {} {
  set decap_masters [masters_by_width sg13g2_decap_*]
  set decap_width   [[[ord::get_db] findMaster [lindex $decap_masters end]] getWidth]
  set fill_masters  {}
  foreach name [masters_by_width sg13g2_fill_*] {
    if {[[[ord::get_db] findMaster $name] getWidth] < $decap_width} {
      lappend fill_masters $name
    }
  }
  return [concat $decap_masters $fill_masters]
}

# The placer fills each gap greedily from the widest master down and stops
# on a gap that it cannot fill whole. Fill as wide as a decap is left out, so
# every gap takes decap first and fill only for a remainder narrower than
# the smallest decap.
proc fill_free_rows {} {
  filler_placement -prefix FILLER_ [row_fill_masters]
  check_placement -verbose
  global_connect
  require_connected_supplies
}
