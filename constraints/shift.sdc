# ----------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints of smr
# ----------------------------------------------------------------------------
# Times in ps, loads in fF.

# ============================================================================
# Clock clk
# ============================================================================

create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAM view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Port drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# ============================================================================
# Port budgets, from the mean clock arrival at the registers
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port has 40% of the period. scan_en is timed like the others, because
# it falls after the last shift edge and must reach every SE pin and clock
# gate before the capture edge one period later, and no earlier than hold.
set budget 2000
set inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready rst_n scan_en scan_in[*]}]
set outputs [all_outputs]

set_input_delay  {*}$outside -max $budget $inputs
set_input_delay  {*}$outside -min       0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min       0 $outputs
