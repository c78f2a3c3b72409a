# ============================================================================
# settings.tcl
# Physical settings of the tdec flow by stage
# ============================================================================

# ============================================================================
# Libraries
# ============================================================================

set kit_dir      $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
  RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}

set slow_libraries [list $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters {
  lappend slow_libraries $sram_dir/lib/${master}_slow_1p08V_125C.lib
}

# ============================================================================
# Floorplan
# ============================================================================

set core_utilization      0.52
set utilization_tolerance 0.005
set core_aspect           1.3
set core_margin           24.0
set frozen_core_width     2610.24
set frozen_core_height    2010.96
set macro_keepout         40.0
set bank_gap              30.0
set west_stripe_min       300.0

# Role, master pattern, instance pattern and orientation of each macro. The
# even banks face south and the odd banks north, towards the central band.
# In the band the macros face each other in pairs, so one pin channel serves
# two of them and the pinless backs share a keep-out.
set macro_roles {
  E0 RM_IHPSG13_2P_1024x32* *E0[./]*  R0
  E1 RM_IHPSG13_2P_1024x32* *E1[./]*  R0
  E2 RM_IHPSG13_2P_1024x32* *E2[./]*  R0
  O0 RM_IHPSG13_2P_1024x32* *O0[./]*  MX
  O1 RM_IHPSG13_2P_1024x32* *O1[./]*  MX
  O2 RM_IHPSG13_2P_1024x32* *O2[./]*  MX
  P  RM_IHPSG13_1P_1024x64* *P[./]*   MX
  W0 RM_IHPSG13_1P_64x64*   *W0[./]*  R0
  W1 RM_IHPSG13_1P_64x64*   *W1[./]*  MX
  W2 RM_IHPSG13_1P_64x64*   *W2[./]*  R0
  W3 RM_IHPSG13_1P_64x64*   *W3[./]*  MX
  B0 RM_IHPSG13_1P_256x48*  *B0[./]*  R0
  B1 RM_IHPSG13_1P_256x48*  *B1[./]*  MX
}

set north_row    {E0 E1 E2}
set south_row    {O0 O1 O2}
set west_column  {P W0 W1 W2 W3}
set east_column  {B0 B1}

# ============================================================================
# Pins
# ============================================================================

set pin_layer_horizontal Metal3
set pin_layer_vertical   Metal2

set west_pins  {clk llr_clk rst_n llr_rst_n op_valid op_ready op_data[*] llr_tvalid llr_tready llr_tdata[*] llr_tlast}
set east_pins  {hd_tvalid hd_tready hd_tdata[*] hd_tlast hd_tuser}
set south_pins {test_mode scan_en scan_in[*] scan_out[*] bist_start bist_done bist_fail}

# ============================================================================
# Power grid
# ============================================================================

set followpin_width    0.44
set metal5_width       2.0
set macro_metal5_pitch 10.0
set topmetal1_width    3.2
set topmetal1_per_tap  6
set ring_width         5.0
set ring_spacing       2.0
set tap_width          10.0

# Five taps per rail at sixths of the width, alternating between the rails
# along each edge. VDD takes three on the north edge and VSS three on the south.
set supply_taps {
  VDD north 1  VSS south 1
  VSS north 2  VDD south 2
  VDD north 3  VSS south 3
  VSS north 4  VDD south 4
  VDD north 5  VSS south 5
}

# ============================================================================
# Scan
# ============================================================================

set core_chains      7
set llr_chain        7
set scan_buffer      sg13g2_buf_2

# First stages of the two-flop synchronizers. Each is stitched directly ahead
# of its second stage, so that it drives nothing but that flop.
set synchronizer_first_stages {
  llr_fifo.g_*sync*.first_stage*
  core_reset_sync.first_stage*
  core_llr_reset_sync.first_stage*
  llr_reset_sync.first_stage*
  bist_start_synchronizer.first_stage*
}

# ============================================================================
# Clock tree
# ============================================================================

set clock_buffers        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer    sg13g2_buf_16
set clock_cluster_size   8
set clock_cluster_reach  60
set clock_buffer_spacing 200
set clock_leaf_reach     60
# A register whose clock pin has more slew than this at slow on the first
# global routes of its stage gets a clock buffer of its own beside it
# (buffer_slow_clock_pins in repair.tcl), in ns. The sign-off limit is
# 150 ps at typical on the detailed routes. On the tree of commit 0dff08b,
# core.decode.backward[67] read 131.6 ps at typical and 159.6 ps at slow on
# the global routes, and the same register on the same trunk net read
# 167.5 ps at typical in run 35's sign-off: 1.27 times its typical global
# figure, which puts the typical guard at 118 ps, and slow read 1.21 to
# 1.44 times typical on the global routes for the registers over 100 ps.
set clock_pin_slew_guard 0.140
set branch_lateness_limit 0.10
set setup_margin         0.20
set hold_margin          0.05
set buffer_chain_limit   4
set repair_max_slew      1.5
set macro_slew_factor    0.75

set fast_libraries [list $kit_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
  lappend fast_libraries $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

set typ_libraries [list $kit_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
  lappend typ_libraries $sram_dir/lib/${master}_typ_1p20V_25C.lib
}

# ============================================================================
# Placement and routing
# ============================================================================

set place_density    0.50

# Share of a capture group's registers that must lie beyond 100 um of their
# macro pins after global placement for the group to be moved in front of
# them (capture.tcl)
set capture_far_share 0.5

set signal_layer_min Metal2
set signal_layer_max Metal5
set supply_layer_max TopMetal1

# Global-route capacity taken off each layer. Crowding Metal2 is what slows
# detailed routing at this size, so it loses the most. Metal5 holds no cell
# pin and carries little (17% of its capacity on run 39's routes), and with
# the W0 to W1 channel's logic and diodes its horizontal tracks are the
# ones that the channel's two mouths lack: at 0.15 the repaired placement
# of run 39 left 35 to 58 global cells over capacity there, at 0.05 none
# (run 40).
set route_adjustments {
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.05
}
set diode_cell         sg13g2_antennanp
set antenna_iterations 5
set route_setup_margin 0.00

# Global cells that may stay over capacity after the repair on global
# routes, for detailed routing to clear
set route_overflow_limit 20

# ============================================================================
# Parasitics
# ============================================================================

# The extraction rules are nominal only. Each corner takes their capacitance
# times its factor, as the sign-off timing does.
set corner_cap_factors {
  slow 1.12
  typ  1.00
  fast 0.88
}

# Against the nominal extraction of the routed block (run 14), the kit's
# layer values estimate 6% less capacitance from placement and 6% more from
# global routes, so each estimate takes the corner's factor corrected by that.
set estimate_cap_factors {
  placement      {slow 1.19 fast 0.93}
  global_routing {slow 1.06 fast 0.83}
}

# ============================================================================
# ECO
# ============================================================================

set eco_setup_margin 0.05
set eco_hold_margin  0.03
set eco_max_rounds   3
set eco_min_gain     0.005

# The rounds stop once every view keeps these margins of setup and hold
# slack, in ns, rather than at zero (Faille-TDEC Specification, Section
# 11.2): the flow's views read the sign-off figures to within 0.001 ns in
# runs 29 and 31, and the largest difference that run 14's correlation
# table names for a setting the views could still differ in is 5 to 10 ps
set eco_stop_setup_margin 0.020
set eco_stop_hold_margin  0.020

# Guard buffers at macro pins and hold delay cells are first placed within
# this reach of their places, in um along and across the rows, and the hold
# padding needs this much setup slack at the endpoint, in ns
set guard_reach        {60 12}
set hold_setup_reserve 1.0

# In an ECO round, neighbours of repaired cells shift to make room only if
# none of their nets spans more than this half perimeter, in um, since a
# shifted cell's nets are routed again (eco_shiftable in eco_place.tcl)
set eco_shift_net_limit 150.0

# ============================================================================
# Written files
# ============================================================================

# The date line of every SPEF that the flow writes, so that two builds of
# one database give the same files
set spef_date {*DATE "00:00:00 Thursday January 1, 1970"}
