# Scan shift mode constraints (ps, fF)

# Pixel clock, shifting at 100 MHz
create_clock -name clk_pix -period 10000 [get_ports clk_pix]
set_clock_uncertainty -setup 30 [get_clocks clk_pix]
set_clock_uncertainty -hold 8 [get_clocks clk_pix]

# Fabric clock, shifting at 100 MHz
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
set_clock_uncertainty -setup 30 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# Test controls
# Hold test mode on, which keeps the reset synchronizers released. scan_en
# stays free and is timed with the scan ports below.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, which stands in for every corner
# with twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets count from the mean clock arrival at the registers. The stream
# ports keep their functional budgets, because their registers sit in the
# chains and shift like any other.
source /opt/signoff/sdc.tcl
set pix_outside [at_mean_arrival clk_pix]
set fab_outside [at_mean_arrival clk_fab]

# Left and right views, clk_pix
set view_inputs [get_ports {s_left_tdata* s_left_tvalid s_left_tlast s_left_tuser s_right_tdata* s_right_tvalid s_right_tlast}]
set_input_delay {*}$pix_outside -max 400 $view_inputs
set_input_delay {*}$pix_outside -min 0 $view_inputs
set_output_delay {*}$pix_outside -max 450 [get_ports {s_left_tready s_right_tready}]
set_output_delay {*}$pix_outside -min 0 [get_ports {s_left_tready s_right_tready}]

# Pixels out, clk_pix
set_input_delay {*}$pix_outside -max 400 [get_ports m_pix_tready]
set_input_delay {*}$pix_outside -min 0 [get_ports m_pix_tready]
set pix_outputs [get_ports {m_pix_tdata* m_pix_tvalid m_pix_tlast m_pix_tuser}]
set_output_delay {*}$pix_outside -max 450 $pix_outputs
set_output_delay {*}$pix_outside -min 0 $pix_outputs

# Descriptors out, clk_fab
set_input_delay {*}$fab_outside -max 400 [get_ports m_desc_tready]
set_input_delay {*}$fab_outside -min 0 [get_ports m_desc_tready]
set desc_outputs [get_ports {m_desc_tdata* m_desc_tvalid m_desc_tlast}]
set_output_delay {*}$fab_outside -max 625 $desc_outputs
set_output_delay {*}$fab_outside -min 0 $desc_outputs

# Scan chains
# Chains 0 to 14 shift on clk_pix and chain 15 on clk_fab. The tester drives
# and samples them with 40% of the shift period on each side.
set pix_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set pix_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$pix_outside -max 4000 $pix_chain_inputs
set_input_delay {*}$pix_outside -min 0 $pix_chain_inputs
set_output_delay {*}$pix_outside -max 4000 $pix_chain_outputs
set_output_delay {*}$pix_outside -min 0 $pix_chain_outputs
set_input_delay {*}$fab_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fab_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[15]}]

# Scan enable
# The tester lowers scan_en for each capture cycle and raises it again to
# shift, so its changes are timed at every scan flop and clock gate. It is
# driven like the chain inputs. Its budget counts from clk_pix alone, which
# the tester pulses in phase with clk_fab and whose registers are clocked
# later, so the minimum of 0 also holds for the clk_fab chain.
set_input_delay {*}$pix_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$pix_outside -min 0 [get_ports scan_en]

# Asynchronous resets
# Test mode holds both reset synchronizers and the other domain's copies
# released, so the reset pins reach no register in this mode and need no bound.

# Descriptor FIFO pointers
# While the chains shift, a pointer flop still reaches the other clock's
# synchronizer through its data pin. Keep the functional bound of one pixel
# clock period on each Gray-coded pointer, so that no two successive values
# can overlap at the receiver.
set_max_delay -ignore_clock_latency 1000 -from [get_cells {u_desc_cdc.wr_gray*}] -to [get_cells {u_desc_cdc.u_wr_gray_sync.stage*}]
# The write pointer has no hold relation to clk_fab.
set_false_path -hold -from [get_cells {u_desc_cdc.wr_gray*}] -to [get_cells {u_desc_cdc.u_wr_gray_sync.stage*}]
# The read pointer crosses back to clk_pix with the same bound.
set_max_delay -ignore_clock_latency 1000 -from [get_cells {u_desc_cdc.rd_gray*}] -to [get_cells {u_desc_cdc.u_rd_gray_sync.stage*}]
# The read pointer has no hold relation to clk_pix.
set_false_path -hold -from [get_cells {u_desc_cdc.rd_gray*}] -to [get_cells {u_desc_cdc.u_rd_gray_sync.stage*}]

# Descriptor FIFO entries
# An entry is written at least three clk_fab edges before its write pointer has
# passed the synchronizer, so the read register sees it settled. Bound the path
# to one pixel clock period to keep that order.
set_max_delay -ignore_clock_latency 1000 -from [get_cells {u_desc_cdc.g_entry*word*}] -to [get_cells {u_desc_cdc.out_word* u_desc_cdc.out_last*}]
# Entries have no hold relation to clk_fab.
set_false_path -hold -from [get_cells {u_desc_cdc.g_entry*word*}] -to [get_cells {u_desc_cdc.out_word* u_desc_cdc.out_last*}]
