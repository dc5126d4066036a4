# ----------------------------------------------------------------------------
# activity.tcl : workload activity of the small block's ports
# ----------------------------------------------------------------------------
set "::so::activity(clk)" {2.7e+09 0.5}
set "::so::activity(data_in)" {2.7e+08 0.5}
set "::so::activity(data_out)" {1.35e+08 0.5}
