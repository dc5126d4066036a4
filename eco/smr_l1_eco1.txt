# Metal-only change of smr_l1: the scan enable tree starts behind a buffer
# and a delay cell of island 02, beside the scan_en pin, and the
# SE pin that hung on the port net joins its neighbours' leaf net. The delay
# holds every SE pin over its hold time in scan shift at SS and FF.

# ----------------------------------------------------------------------------
# Port buffer and delay, 10.3 and 12.6 um north-east of the pin
# ----------------------------------------------------------------------------
free     spare_02_buf_0/A                                  spare_02_tie_low
free     spare_02_delay_0/A                                spare_02_tie_low
connect  spare_02_buf_0/A                                  scan_en
connect  spare_02_buf_0/Y                                  eco1_scan_en_buffered
connect  spare_02_delay_0/A                                eco1_scan_en_buffered
connect  spare_02_delay_0/Y                                eco1_scan_en_delayed

# ----------------------------------------------------------------------------
# Tree roots behind the delay
# ----------------------------------------------------------------------------
cut      rebuffer1/A                                       scan_en
cut      rebuffer2/A                                       scan_en
connect  rebuffer1/A                                       eco1_scan_en_delayed
connect  rebuffer2/A                                       eco1_scan_en_delayed

# ----------------------------------------------------------------------------
# SE pin on the port net, to the leaf net of the flip-flops beside it
# ----------------------------------------------------------------------------
cut      u_core.u_sequencer.tag_lanes[6][0]$_DFFE_PP_/SE   scan_en
connect  u_core.u_sequencer.tag_lanes[6][0]$_DFFE_PP_/SE   net2
