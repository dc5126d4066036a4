# ----------------------------------------------------------------------------
# smr_shift_ff.sdc : scan shift of smr at FF, made by make views
# ----------------------------------------------------------------------------
# Times in ps, loads in fF, for FF only. The port budgets of the source
# count from the register nearest the mean clock arrival. Here they count
# from the clock edge at clk, with that register's arrival added:
# 117.79 ps early, 136.67 ps late. Output paths lose the credit of the clock
# path that they share with that register, so their delays are slightly
# tighter. The chip's own drivers replace the block's.

# ============================================================================
# Clock clk
# ============================================================================

create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# Every port has 40% of the period. scan_en is timed like the others, because
# it falls after the last shift edge and must reach every SE pin and clock
# gate before the capture edge one period later, and no earlier than hold.

set_input_delay -clock clk -max 2136.67 [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready rst_n scan_en scan_in[*]}]
set_input_delay -clock clk -min 117.79 [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready rst_n scan_en scan_in[*]}]
set_output_delay -clock clk -max 1882.21 [all_outputs]
set_output_delay -clock clk -min -136.67 [all_outputs]

