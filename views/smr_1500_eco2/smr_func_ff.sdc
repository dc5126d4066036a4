# ----------------------------------------------------------------------------
# smr_func_ff.sdc : functional mode of smr at FF, made by make views
# ----------------------------------------------------------------------------
# Times in ps, loads in fF, for FF only. The port budgets of the source
# count from the register nearest the mean clock arrival. Here they count
# from the clock edge at clk, with that register's arrival added:
# 120.45 ps early, 140.76 ps late. Output paths lose the credit of the clock
# path that they share with that register, so their delays are slightly
# tighter. The chip's own drivers replace the block's.

# ============================================================================
# Clock clk, 1.5 GHz grade
# ============================================================================

create_clock -name clk -period 666.6 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode: scan shift is off in functional operation, so every scan multiplexer
# selects its data input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Port drivers and loads
# ============================================================================

set_load 3 [all_outputs]

# ============================================================================
# Port budgets, from the clock edge at clk
# ============================================================================

# cost stream
set_input_delay -clock clk -max 436.76 [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay -clock clk -min 120.45 [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_output_delay -clock clk -max 175.55 [get_ports s_axis_tready]
set_output_delay -clock clk -min -140.76 [get_ports s_axis_tready]

# label stream
set_input_delay -clock clk -max 510.76 [get_ports m_axis_tready]
set_input_delay -clock clk -min 120.45 [get_ports m_axis_tready]
set_output_delay -clock clk -max 249.55 [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay -clock clk -min -140.76 [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]

# status and error
set_output_delay -clock clk -max 212.55 [get_ports {sts_busy err_cfg err_row}]
set_output_delay -clock clk -min -140.76 [get_ports {sts_busy err_cfg err_row}]

# reset
set_input_delay -clock clk -max 436.76 [get_ports rst_n]
set_input_delay -clock clk -min 120.45 [get_ports rst_n]

# scan
set_input_delay -clock clk -max 436.76 [get_ports {scan_en scan_in[*]}]
set_input_delay -clock clk -min 120.45 [get_ports {scan_en scan_in[*]}]
set_output_delay -clock clk -max 175.55 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min -140.76 [get_ports {scan_out[*]}]

