# ============================================================================
# patch_netlist.tcl
# Cause-code patch wired onto spare cells of release 1.1
# ============================================================================

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/checks.tcl

set eco_build $::env(ECO_BUILD)
set reports   $eco_build/reports
file mkdir $reports

read_db $::env(ECO_START)

set block [ord::get_db_block]

# ============================================================================
# Taps on the nets of release 1.1
# ============================================================================

# Each tap names a net of the release database by the pin that drives it,
# so that a database other than release 1.1's stops the patch here. The
# reset and idle-select taps are branches of their buffer trees with room
# under the fanout limit of 8.
set taps {
  cfg_valid       {op_decode.cfg_valid$_DFF_PN0_       Q}
  start           {hold10198                           X}
  load_state      {core.llr_load.state\[3\]$_DFF_PN0_  Q}
  abort           {_31013_                             Y}
  reset_high      {fanout4393                          X}
  reset_low       {fanout4404                          X}
  beat_idle_low   {fanout4248                          X}
  beat_idle_high  {fanout4245                          X}
  data_next_low   {_48113_                             Y}
  data_next_high  {_48103_                             Y}
}

proc tap_net {name} {
  global taps
  lassign [dict get $taps $name] inst_name pin_name
  set inst [db_inst $inst_name]
  if {$inst eq "NULL"} {
    error "patch: no instance $inst_name for the tap $name"
  }
  set term [$inst findITerm $pin_name]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "patch: $inst_name/$pin_name drives no net for the tap $name"
  }
  return [$term getNet]
}

# ============================================================================
# Spare-cell connections
# ============================================================================

# Instance, pin and the net that it takes: a tap (=name) or a new net
# (+name). Every pin named here leaves its tie or its old net.
set connections {
  spare_424_1117_dfrbpq_1                 D        =cfg_valid
  spare_424_1117_dfrbpq_1                 RESET_B  =reset_high
  spare_424_1117_dfrbpq_1                 Q        +core.block_cfg_valid

  spare_424_1276_dfrbpq_1                 D        +eco_cause_low_next
  spare_424_1276_dfrbpq_1                 RESET_B  =reset_low
  spare_424_1276_dfrbpq_1                 Q        +core.llr_load.error_cause_low
  spare_424_1276_mux2_1                   S        =load_state
  spare_424_1276_mux2_1                   A0       +core.llr_load.error_cause_low
  spare_424_1276_mux2_1                   A1       =abort
  spare_424_1276_mux2_1                   X        +eco_cause_low_hold
  spare_424_1276_nor2_1                   A        =start
  spare_424_1276_nor2_1                   B        +eco_cause_low_hold
  spare_424_1276_nor2_1                   Y        +eco_cause_low_next_n
  spare_424_1276_nand2_1                  A        +eco_cause_low_next_n
  spare_424_1276_nand2_1                  B        +eco_cause_low_next_n
  spare_424_1276_nand2_1                  Y        +eco_cause_low_next

  spare_584_973_mux2_1                    A0       +core.block_cfg_valid
  spare_584_973_mux2_1                    X        +eco_cause_high_1
  spare_904_973_mux2_1                    A0       +eco_cause_high_1
  spare_904_973_mux2_1                    X        +eco_cause_high_2
  spare_1224_973_mux2_1                   A0       +eco_cause_high_2
  spare_1224_973_mux2_1                   X        +eco_cause_high_3
  spare_1544_1117_mux2_1                  A0       +eco_cause_high_3
  spare_1544_1117_mux2_1                  X        +eco_cause_high_4
  spare_1864_1117_mux2_1                  A0       +eco_cause_high_4
  spare_1864_1117_mux2_1                  X        +eco_cause_high_5
  spare_2184_1117_mux2_1                  A0       +eco_cause_high_5
  spare_2184_1117_mux2_1                  X        +eco_cause_high_6

  spare_584_973_nand2_1                   A        +core.llr_load.error_cause_low
  spare_584_973_nand2_1                   B        +core.llr_load.error_cause_low
  spare_584_973_nand2_1                   Y        +eco_cause_low_1
  spare_904_973_nand2_1                   A        +eco_cause_low_1
  spare_904_973_nand2_1                   B        +eco_cause_low_1
  spare_904_973_nand2_1                   Y        +eco_cause_low_2
  spare_1224_973_nand2_1                  A        +eco_cause_low_2
  spare_1224_973_nand2_1                  B        +eco_cause_low_2
  spare_1224_973_nand2_1                  Y        +eco_cause_low_3
  spare_1544_1117_nand2_1                 A        +eco_cause_low_3
  spare_1544_1117_nand2_1                 B        +eco_cause_low_3
  spare_1544_1117_nand2_1                 Y        +eco_cause_low_4
  spare_1864_1117_nand2_1                 A        +eco_cause_low_4
  spare_1864_1117_nand2_1                 B        +eco_cause_low_4
  spare_1864_1117_nand2_1                 Y        +eco_cause_low_5
  spare_2184_1117_nand2_1                 A        +eco_cause_low_5
  spare_2184_1117_nand2_1                 B        +eco_cause_low_5
  spare_2184_1117_nand2_1                 Y        +eco_cause_low_6

  spare_2504_1117_mux2_1                  S        =beat_idle_high
  spare_2504_1117_mux2_1                  A0       =data_next_high
  spare_2504_1117_mux2_1                  A1       +eco_cause_high_6
  spare_2504_1117_mux2_1                  X        +eco_data_next_high
  core.hd_output.hd_tdata\[1\]$_DFF_PN0_  D        +eco_data_next_high

  spare_2504_958_mux2_1                   S        =beat_idle_low
  spare_2504_958_mux2_1                   A0       =data_next_low
  spare_2504_958_mux2_1                   A1       +eco_cause_low_6
  spare_2504_958_mux2_1                   X        +eco_data_next_low
  core.hd_output.hd_tdata\[0\]$_DFF_PN0_  D        +eco_data_next_low
}

set touched  [dict create]
set new_nets [dict create]

proc net_for {spec} {
  global block new_nets
  set name [string range $spec 1 end]
  switch -- [string index $spec 0] {
    = {
      return [tap_net $name]
    }
    + {
      if {![dict exists $new_nets $name]} {
        if {[$block findNet $name] ne "NULL"} {
          error "patch: the net $name exists already"
        }
        dict set new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $new_nets $name]
    }
  }
  error "patch: $spec names neither a tap nor a new net"
}

foreach {inst_name pin_name spec} $connections {
  set inst [db_inst $inst_name]
  if {$inst eq "NULL"} {
    error "patch: no instance $inst_name"
  }
  set term [$inst findITerm $pin_name]
  if {$term eq "NULL"} {
    error "patch: $inst_name has no pin $pin_name"
  }
  set net [net_for $spec]
  $inst setDoNotTouch 0
  set old [$term getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] $old
    $term disconnect
  }
  $term connect $net
  dict set touched [$net getName] $net
}

# Registers whose data or reset the patch changed, for the timing table
set registers {}
foreach {inst_name pin_name spec} $connections {
  set inst [db_inst $inst_name]
  if {[[$inst getMaster] isSequential] && $pin_name in {D RESET_B}} {
    lappend registers [$inst getName]
  }
}
set list [open $eco_build/patched_registers.txt w]
puts $list [join [lsort -unique $registers] \n]
close $list

# ============================================================================
# Touched nets
# ============================================================================

# Every net whose pins changed loses its wires, and the held route lays it
# again. The wiring of every other net stays as release 1.1 has it.
set list [open $eco_build/touched_nets.txt w]
puts $list "# generated by eco/patch_netlist.tcl: nets whose pins the patch changed"
foreach name [lsort [dict keys $touched]] {
  set net  [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  puts $list $name
}
close $list
puts [format "patch: %d connections, %d new nets, %d nets to route" \
  [expr {[llength $connections] / 3}] [dict size $new_nets] [dict size $touched]]

write_db  $eco_build/patched.odb
write_def $eco_build/patched.def
