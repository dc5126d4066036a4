# Metal-only change of smr_eco2: the scan enable tree starts behind a buffer
# and a delay cell of island 04, beside the scan_en pin, and the SE pin that
# hung on the port net joins its neighbours' leaf net. The delay holds every
# SE pin over its hold time in scan shift at SS and FF.

# ----------------------------------------------------------------------------
# Port buffer and delay, 9.7 and 10.5 um north of the pin
# ----------------------------------------------------------------------------
free     spare_04_buf_0/A                                  spare_04_tie_low
free     spare_04_delay_0/A                                spare_04_tie_low
connect  spare_04_buf_0/A                                  scan_en
connect  spare_04_buf_0/Y                                  eco3_scan_en_buffered
connect  spare_04_delay_0/A                                eco3_scan_en_buffered
connect  spare_04_delay_0/Y                                eco3_scan_en_delayed

# ----------------------------------------------------------------------------
# Tree root behind the delay
# ----------------------------------------------------------------------------
cut      rebuffer1/A                                       scan_en
connect  rebuffer1/A                                       eco3_scan_en_delayed

# ----------------------------------------------------------------------------
# SE pin on the port net, to the leaf net of the flip-flops beside it
# ----------------------------------------------------------------------------
cut      g_lane[0].u_lane.u_down.cost_two[9]$_DFF_P_/SE    scan_en
connect  g_lane[0].u_lane.u_down.cost_two[9]$_DFF_P_/SE    net135
