# ============================================================================
# tdec_shift.sdc
# Scan shift mode constraints for tdec
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk     -period 40.000 [get_ports clk]
create_clock -name llr_clk -period 40.000 [get_ports llr_clk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Mode
# ============================================================================

# Chains shift, every clock gate is open and the reset pins bypass their
# synchronizers in this mode
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive and BIST idle while the chains shift.
# In test mode the reset pins drive every flop directly, so a reset edge is
# never timed against the shift clock.
set_case_analysis 1 [get_ports {rst_n llr_rst_n}]
set_case_analysis 0 [get_ports bist_start]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set west_outputs  [get_ports {op_ready llr_tready}]
set east_outputs  [get_ports {hd_tvalid hd_tdata[*] hd_tlast hd_tuser}]
set south_outputs [get_ports {scan_out[*] bist_done bist_fail}]

set_load 0.010 $west_outputs
set_load 0.020 $east_outputs
set_load 0.010 $south_outputs

# ============================================================================
# Operation stream, west edge, clk
# ============================================================================

set core_reference [at_mean_arrival clk]

set_input_delay  {*}$core_reference -max 10.0 [get_ports {op_valid op_data[*]}]
set_input_delay  {*}$core_reference -min 0.0 [get_ports {op_valid op_data[*]}]
set_output_delay {*}$core_reference -max 10.0 [get_ports op_ready]
set_output_delay {*}$core_reference -min 0.0 [get_ports op_ready]

# ============================================================================
# LLR stream, west edge, llr_clk
# ============================================================================

set llr_reference [at_mean_arrival llr_clk]

set_input_delay  {*}$llr_reference -max 10.0 [get_ports {llr_tvalid llr_tdata[*] llr_tlast}]
set_input_delay  {*}$llr_reference -min 0.0 [get_ports {llr_tvalid llr_tdata[*] llr_tlast}]
set_output_delay {*}$llr_reference -max 10.0 [get_ports llr_tready]
set_output_delay {*}$llr_reference -min 0.0 [get_ports llr_tready]

# ============================================================================
# Hard decisions, east edge, clk
# ============================================================================

set_input_delay  {*}$core_reference -max 10.0 [get_ports hd_tready]
set_input_delay  {*}$core_reference -min 0.0 [get_ports hd_tready]
set_output_delay {*}$core_reference -max 10.0 $east_outputs
set_output_delay {*}$core_reference -min 0.0 $east_outputs

# ============================================================================
# Test and memory BIST, south edge
# ============================================================================

set_input_delay  {*}$core_reference -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core_reference -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_reference -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] bist_done bist_fail}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] bist_done bist_fail}]

# Chain 7 holds the llr_clk flops
set_input_delay  {*}$llr_reference -max 10.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$llr_reference -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$llr_reference -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$llr_reference -min 0.0 [get_ports {scan_out[7]}]

# ============================================================================
# LLR FIFO crossings
# ============================================================================

set write_pointer_syncs [get_pins {llr_fifo.g_write_sync*.first_stage*/D}]
set read_pointer_syncs  [get_pins {llr_fifo.g_read_sync*.first_stage*/D}]
set fifo_storage        [get_cells {llr_fifo.g_entry*.entry[*}]

# The write pointer reaches the core in Gray code, one bit changing per beat,
# so its skew only has to stay below one core period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks llr_clk] -to $write_pointer_syncs
# Captured by a synchronizer, so no hold relation exists
set_false_path -hold -from [get_clocks llr_clk] -to $write_pointer_syncs

# The read pointer returns to the LLR side in Gray code in the same way
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to $read_pointer_syncs
# Captured by a synchronizer, so no hold relation exists
set_false_path -hold -from [get_clocks clk] -to $read_pointer_syncs

# An entry is read only after its write pointer has passed two synchronizer
# flops, so it has been stable for at least one core period.
set_max_delay 10.0 -ignore_clock_latency -from $fifo_storage -to [get_clocks clk]
# The entry is stable while it is read, so no hold relation exists
set_false_path -hold -from $fifo_storage -to [get_clocks clk]
