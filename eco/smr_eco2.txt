# Functional change of smr_eco1: the held row of a paused strip leaves the
# block. Written on smr_eco1's final netlist; the layout places each added
# cell on fill sites next to the point given, without moving a cell.

# ----------------------------------------------------------------------------
# Rest: has_forward, has_return and step 0 next cycle, no column at the head
# (_056995_, _061680_ and _061312_ are the D nets of has_forward, has_return
# and first_column, _043613_ is the complement of column_ready_next)
# ----------------------------------------------------------------------------
add      eco2_rest_gate                     AND4x2_ASAP7_75t_L         83.50   85.50
connect  eco2_rest_gate/A                             _056995_
connect  eco2_rest_gate/B                             _061680_
connect  eco2_rest_gate/C                             _061312_
connect  eco2_rest_gate/D                             _043613_
connect  eco2_rest_gate/Y                             eco2_rest

# ----------------------------------------------------------------------------
# Rest counter, 8 bits, cleared by any cycle that is not a rest. The change's
# flip-flops hang on clknet_leaf_3_clknet_region_se, an ungated leaf beside
# island 36, so that they count every cycle of a rest
# ----------------------------------------------------------------------------
add      u_sequencer.rest_count[0]$_DFF_P_  SDFHx1_ASAP7_75t_L         96.00   80.50
add      u_sequencer.rest_count[1]$_DFF_P_  SDFHx1_ASAP7_75t_L         97.40   80.50
add      u_sequencer.rest_count[2]$_DFF_P_  SDFHx1_ASAP7_75t_L         98.80   80.50
add      u_sequencer.rest_count[3]$_DFF_P_  SDFHx1_ASAP7_75t_L        100.20   80.50
add      u_sequencer.rest_count[4]$_DFF_P_  SDFHx1_ASAP7_75t_L         96.00   79.50
add      u_sequencer.rest_count[5]$_DFF_P_  SDFHx1_ASAP7_75t_L         97.40   79.50
add      u_sequencer.rest_count[6]$_DFF_P_  SDFHx1_ASAP7_75t_L         98.80   79.50
add      u_sequencer.rest_count[7]$_DFF_P_  SDFHx1_ASAP7_75t_L        100.20   79.50
connect  u_sequencer.rest_count[0]$_DFF_P_/QN         eco2_count_n_0
connect  u_sequencer.rest_count[1]$_DFF_P_/QN         eco2_count_n_1
connect  u_sequencer.rest_count[2]$_DFF_P_/QN         eco2_count_n_2
connect  u_sequencer.rest_count[3]$_DFF_P_/QN         eco2_count_n_3
connect  u_sequencer.rest_count[4]$_DFF_P_/QN         eco2_count_n_4
connect  u_sequencer.rest_count[5]$_DFF_P_/QN         eco2_count_n_5
connect  u_sequencer.rest_count[6]$_DFF_P_/QN         eco2_count_n_6
connect  u_sequencer.rest_count[7]$_DFF_P_/QN         eco2_count_n_7
connect  u_sequencer.rest_count[0]$_DFF_P_/CLK        clknet_leaf_3_clknet_region_se
connect  u_sequencer.rest_count[1]$_DFF_P_/CLK        clknet_leaf_3_clknet_region_se
connect  u_sequencer.rest_count[2]$_DFF_P_/CLK        clknet_leaf_3_clknet_region_se
connect  u_sequencer.rest_count[3]$_DFF_P_/CLK        clknet_leaf_3_clknet_region_se
connect  u_sequencer.rest_count[4]$_DFF_P_/CLK        clknet_leaf_3_clknet_region_se
connect  u_sequencer.rest_count[5]$_DFF_P_/CLK        clknet_leaf_3_clknet_region_se
connect  u_sequencer.rest_count[6]$_DFF_P_/CLK        clknet_leaf_3_clknet_region_se
connect  u_sequencer.rest_count[7]$_DFF_P_/CLK        clknet_leaf_3_clknet_region_se
add      eco2_count_gate_0                  AND2x2_ASAP7_75t_L         97.00   79.50
connect  eco2_count_gate_0/A                          eco2_rest
connect  eco2_count_gate_0/B                          eco2_count_n_0
connect  eco2_count_gate_0/Y                          eco2_count_next_0
connect  u_sequencer.rest_count[0]$_DFF_P_/D          eco2_count_next_0
add      eco2_toggle_gate_1                 XOR2x1_ASAP7_75t_L         97.50   79.50
connect  eco2_toggle_gate_1/A                         eco2_count_n_0
connect  eco2_toggle_gate_1/B                         eco2_count_n_1
connect  eco2_toggle_gate_1/Y                         eco2_toggle_1
add      eco2_carry_gate_2                  NOR2x1_ASAP7_75t_L         97.50   80.00
connect  eco2_carry_gate_2/A                          eco2_count_n_0
connect  eco2_carry_gate_2/B                          eco2_count_n_1
connect  eco2_carry_gate_2/Y                          eco2_carry_2
add      eco2_carry_gate_3                  NOR3x1_ASAP7_75t_L         97.50   80.00
connect  eco2_carry_gate_3/A                          eco2_count_n_0
connect  eco2_carry_gate_3/B                          eco2_count_n_1
connect  eco2_carry_gate_3/C                          eco2_count_n_2
connect  eco2_carry_gate_3/Y                          eco2_carry_3
add      eco2_low                           OR4x1_ASAP7_75t_L          98.00   80.00
connect  eco2_low/A                                   eco2_count_n_0
connect  eco2_low/B                                   eco2_count_n_1
connect  eco2_low/C                                   eco2_count_n_2
connect  eco2_low/D                                   eco2_count_n_3
connect  eco2_low/Y                                   eco2_low_n
add      eco2_carry_gate_4                  INVx1_ASAP7_75t_L          98.00   80.00
connect  eco2_carry_gate_4/A                          eco2_low_n
connect  eco2_carry_gate_4/Y                          eco2_carry_4
add      eco2_carry_gate_5                  NOR2x1_ASAP7_75t_L         98.00   80.50
connect  eco2_carry_gate_5/A                          eco2_low_n
connect  eco2_carry_gate_5/B                          eco2_count_n_4
connect  eco2_carry_gate_5/Y                          eco2_carry_5
add      eco2_carry_gate_6_n                OR3x1_ASAP7_75t_L          98.50   80.50
connect  eco2_carry_gate_6_n/A                        eco2_low_n
connect  eco2_carry_gate_6_n/B                        eco2_count_n_4
connect  eco2_carry_gate_6_n/C                        eco2_count_n_5
connect  eco2_carry_gate_6_n/Y                        eco2_carry_6_n
add      eco2_carry_gate_6                  INVx1_ASAP7_75t_L          98.50   80.50
connect  eco2_carry_gate_6/A                          eco2_carry_6_n
connect  eco2_carry_gate_6/Y                          eco2_carry_6
add      eco2_carry_gate_7                  NOR2x1_ASAP7_75t_L         98.50   81.00
connect  eco2_carry_gate_7/A                          eco2_carry_6_n
connect  eco2_carry_gate_7/B                          eco2_count_n_6
connect  eco2_carry_gate_7/Y                          eco2_carry_7
add      eco2_toggle_gate_2                 XNOR2x1_ASAP7_75t_L        98.80   81.00
connect  eco2_toggle_gate_2/A                         eco2_count_n_2
connect  eco2_toggle_gate_2/B                         eco2_carry_2
connect  eco2_toggle_gate_2/Y                         eco2_toggle_2
add      eco2_toggle_gate_3                 XNOR2x1_ASAP7_75t_L       100.20   81.00
connect  eco2_toggle_gate_3/A                         eco2_count_n_3
connect  eco2_toggle_gate_3/B                         eco2_carry_3
connect  eco2_toggle_gate_3/Y                         eco2_toggle_3
add      eco2_toggle_gate_4                 XNOR2x1_ASAP7_75t_L        96.00   80.00
connect  eco2_toggle_gate_4/A                         eco2_count_n_4
connect  eco2_toggle_gate_4/B                         eco2_carry_4
connect  eco2_toggle_gate_4/Y                         eco2_toggle_4
add      eco2_toggle_gate_5                 XNOR2x1_ASAP7_75t_L        97.40   80.00
connect  eco2_toggle_gate_5/A                         eco2_count_n_5
connect  eco2_toggle_gate_5/B                         eco2_carry_5
connect  eco2_toggle_gate_5/Y                         eco2_toggle_5
add      eco2_toggle_gate_6                 XNOR2x1_ASAP7_75t_L        98.80   80.00
connect  eco2_toggle_gate_6/A                         eco2_count_n_6
connect  eco2_toggle_gate_6/B                         eco2_carry_6
connect  eco2_toggle_gate_6/Y                         eco2_toggle_6
add      eco2_toggle_gate_7                 XNOR2x1_ASAP7_75t_L       100.20   80.00
connect  eco2_toggle_gate_7/A                         eco2_count_n_7
connect  eco2_toggle_gate_7/B                         eco2_carry_7
connect  eco2_toggle_gate_7/Y                         eco2_toggle_7
add      eco2_count_gate_1                  AND2x2_ASAP7_75t_L         97.40   81.00
connect  eco2_count_gate_1/A                          eco2_rest
connect  eco2_count_gate_1/B                          eco2_toggle_1
connect  eco2_count_gate_1/Y                          eco2_count_next_1
connect  u_sequencer.rest_count[1]$_DFF_P_/D          eco2_count_next_1
add      eco2_count_gate_2                  AND2x2_ASAP7_75t_L         98.80   81.00
connect  eco2_count_gate_2/A                          eco2_rest
connect  eco2_count_gate_2/B                          eco2_toggle_2
connect  eco2_count_gate_2/Y                          eco2_count_next_2
connect  u_sequencer.rest_count[2]$_DFF_P_/D          eco2_count_next_2
add      eco2_count_gate_3                  AND2x2_ASAP7_75t_L        100.20   81.00
connect  eco2_count_gate_3/A                          eco2_rest
connect  eco2_count_gate_3/B                          eco2_toggle_3
connect  eco2_count_gate_3/Y                          eco2_count_next_3
connect  u_sequencer.rest_count[3]$_DFF_P_/D          eco2_count_next_3
add      eco2_count_gate_4                  AND2x2_ASAP7_75t_L         96.00   80.00
connect  eco2_count_gate_4/A                          eco2_rest
connect  eco2_count_gate_4/B                          eco2_toggle_4
connect  eco2_count_gate_4/Y                          eco2_count_next_4
connect  u_sequencer.rest_count[4]$_DFF_P_/D          eco2_count_next_4
add      eco2_count_gate_5                  AND2x2_ASAP7_75t_L         97.40   80.00
connect  eco2_count_gate_5/A                          eco2_rest
connect  eco2_count_gate_5/B                          eco2_toggle_5
connect  eco2_count_gate_5/Y                          eco2_count_next_5
connect  u_sequencer.rest_count[5]$_DFF_P_/D          eco2_count_next_5
add      eco2_count_gate_6                  AND2x2_ASAP7_75t_L         98.80   80.00
connect  eco2_count_gate_6/A                          eco2_rest
connect  eco2_count_gate_6/B                          eco2_toggle_6
connect  eco2_count_gate_6/Y                          eco2_count_next_6
connect  u_sequencer.rest_count[6]$_DFF_P_/D          eco2_count_next_6
add      eco2_count_gate_7                  AND2x2_ASAP7_75t_L        100.20   80.00
connect  eco2_count_gate_7/A                          eco2_rest
connect  eco2_count_gate_7/B                          eco2_toggle_7
connect  eco2_count_gate_7/Y                          eco2_count_next_7
connect  u_sequencer.rest_count[7]$_DFF_P_/D          eco2_count_next_7

# ----------------------------------------------------------------------------
# Flush in the 256th rest cycle: has_forward falls at its register
# ----------------------------------------------------------------------------
add      eco2_high                          OR4x1_ASAP7_75t_L          97.00   81.50
connect  eco2_high/A                                  eco2_count_n_4
connect  eco2_high/B                                  eco2_count_n_5
connect  eco2_high/C                                  eco2_count_n_6
connect  eco2_high/D                                  eco2_count_n_7
connect  eco2_high/Y                                  eco2_high_n
add      eco2_ones_gate                     NOR2x1_ASAP7_75t_L         97.00   81.50
connect  eco2_ones_gate/A                             eco2_low_n
connect  eco2_ones_gate/B                             eco2_high_n
connect  eco2_ones_gate/Y                             eco2_ones
add      eco2_flush_gate                    NAND2x1_ASAP7_75t_L        93.00   83.00
connect  eco2_flush_gate/A                            eco2_rest
connect  eco2_flush_gate/B                            eco2_ones
connect  eco2_flush_gate/Y                            eco2_flush_n
add      eco2_hf_gate                       AND2x2_ASAP7_75t_L         82.80   84.20
cut      u_sequencer.has_forward$_DFF_P_/D            _056995_
connect  eco2_hf_gate/A                               _056995_
connect  eco2_hf_gate/B                               eco2_flush_n
connect  eco2_hf_gate/Y                               eco2_has_forward_next
connect  u_sequencer.has_forward$_DFF_P_/D            eco2_has_forward_next

# ----------------------------------------------------------------------------
# Held: set by the flush, cleared once the next row's F-only period steps
# (_013399_ and _013402_ are the complements of step and has_forward, net854
# of the internal reset)
# ----------------------------------------------------------------------------
add      u_sequencer.held$_DFF_P_           SDFHx1_ASAP7_75t_L         95.00   81.50
connect  u_sequencer.held$_DFF_P_/CLK                 clknet_leaf_3_clknet_region_se
connect  u_sequencer.held$_DFF_P_/QN                  eco2_held_n
add      eco2_held_inv                      INVx1_ASAP7_75t_L          86.00   84.00
connect  eco2_held_inv/A                              eco2_held_n
connect  eco2_held_inv/Y                              eco2_held
add      eco2_held_keep_gate                OA211x2_ASAP7_75t_L        86.00   86.00
connect  eco2_held_keep_gate/A1                       _013399_
connect  eco2_held_keep_gate/A2                       _013402_
connect  eco2_held_keep_gate/B                        eco2_held
connect  eco2_held_keep_gate/C                        net854
connect  eco2_held_keep_gate/Y                        eco2_held_keep
add      eco2_flush_inv                     INVx1_ASAP7_75t_L          93.00   83.00
connect  eco2_flush_inv/A                             eco2_flush_n
connect  eco2_flush_inv/Y                             eco2_flush
add      eco2_held_set                      OR2x2_ASAP7_75t_L          94.00   80.00
connect  eco2_held_set/A                              eco2_flush
connect  eco2_held_set/B                              eco2_held_keep
connect  eco2_held_set/Y                              eco2_held_next
connect  u_sequencer.held$_DFF_P_/D                   eco2_held_next

# ----------------------------------------------------------------------------
# No load of the pending configuration while held: the load cone sees a
# return owed (_056756_ is the complement of has_return_next, _107261_ the
# load, _107254_ the hold of the forward penalties and row count)
# ----------------------------------------------------------------------------
add      eco2_load_gate                     AND2x2_ASAP7_75t_L         84.70   84.50
cut      _107261_/C                                   _056756_
connect  eco2_load_gate/A                             _056756_
connect  eco2_load_gate/B                             eco2_held_n
connect  eco2_load_gate/Y                             eco2_no_return_n
connect  _107261_/C                                   eco2_no_return_n
add      eco2_keep_gate                     AO21x1_ASAP7_75t_L         86.10   83.20
cut      _107254_/B                                   _061680_
connect  eco2_keep_gate/A1                            eco2_held
connect  eco2_keep_gate/A2                            net854
connect  eco2_keep_gate/B                             _061680_
connect  eco2_keep_gate/Y                             eco2_return_owed
connect  _107254_/B                                   eco2_return_owed

# ----------------------------------------------------------------------------
# sts_busy stays high while held (_013397_ is the complement of the reset
# input register, _061387_ the D net of sts_busy)
# ----------------------------------------------------------------------------
add      eco2_busy_gate                     AO31x2_ASAP7_75t_L         89.30   84.50
cut      u_output.sts_busy$_DFF_P_/D                  _061387_
connect  eco2_busy_gate/A1                            eco2_held
connect  eco2_busy_gate/A2                            net854
connect  eco2_busy_gate/A3                            _013397_
connect  eco2_busy_gate/B                             _061387_
connect  eco2_busy_gate/Y                             eco2_busy_next
connect  u_output.sts_busy$_DFF_P_/D                  eco2_busy_next

# ----------------------------------------------------------------------------
# Scan: the change's flip-flops join the chain between
# u_input.entry_data[0][121] and u_input.entry_data[1][120], behind the
# delay cell and both buffers of island 36, which keep the link's hold at FF
# clear of the skew between the two leaves
# ----------------------------------------------------------------------------
free     spare_36_delay_0/A                           spare_36_tie_low
connect  spare_36_delay_0/A                           _007755_
connect  spare_36_delay_0/Y                           eco2_scan_delay_0
free     spare_36_buf_0/A                             spare_36_tie_low
connect  spare_36_buf_0/A                             eco2_scan_delay_0
connect  spare_36_buf_0/Y                             eco2_scan_delay_1
free     spare_36_buf_1/A                             spare_36_tie_low
connect  spare_36_buf_1/A                             eco2_scan_delay_1
connect  spare_36_buf_1/Y                             eco2_scan_delay
connect  u_sequencer.held$_DFF_P_/SI                  eco2_scan_delay
connect  u_sequencer.held$_DFF_P_/SE                  net260
connect  u_sequencer.rest_count[0]$_DFF_P_/SI         eco2_held_n
connect  u_sequencer.rest_count[0]$_DFF_P_/SE         net260
connect  u_sequencer.rest_count[1]$_DFF_P_/SI         eco2_count_n_0
connect  u_sequencer.rest_count[1]$_DFF_P_/SE         net260
connect  u_sequencer.rest_count[2]$_DFF_P_/SI         eco2_count_n_1
connect  u_sequencer.rest_count[2]$_DFF_P_/SE         net260
connect  u_sequencer.rest_count[3]$_DFF_P_/SI         eco2_count_n_2
connect  u_sequencer.rest_count[3]$_DFF_P_/SE         net260
connect  u_sequencer.rest_count[4]$_DFF_P_/SI         eco2_count_n_3
connect  u_sequencer.rest_count[4]$_DFF_P_/SE         net260
connect  u_sequencer.rest_count[5]$_DFF_P_/SI         eco2_count_n_4
connect  u_sequencer.rest_count[5]$_DFF_P_/SE         net260
connect  u_sequencer.rest_count[6]$_DFF_P_/SI         eco2_count_n_5
connect  u_sequencer.rest_count[6]$_DFF_P_/SE         net260
connect  u_sequencer.rest_count[7]$_DFF_P_/SI         eco2_count_n_6
connect  u_sequencer.rest_count[7]$_DFF_P_/SE         net260
cut      u_input.entry_data[1][120]$_DFFE_PP_/SI      _007755_
connect  u_input.entry_data[1][120]$_DFFE_PP_/SI      eco2_count_n_7
