# ----------------------------------------------------------------------------
# eco.tcl : ECO repair settings of the smr_l1 block
# ----------------------------------------------------------------------------
# Times in ps, margins of limits in percent.

# ============================================================================
# Margins
# ============================================================================

# Slack kept on extracted wires. Setup repair lifts every end to the lowest
# floor of power recovery below, so that sign-off's floor of 10 ps holds.
# Hold keeps 10 ps, the clock tree stage's margin in every grade. Every input
# must keep 10 ps and 1% of its arc (about 0.7 ps) in the Liberty view at FF,
# which read 1.4 ps more than the flat slack of the worst input, so the
# inputs' own paths are repaired to 2 ps more. A margin of 12 ps on the whole
# block put 715 buffers on ends that already met it, where repair pads ends
# that meet hold narrowly.
set eco_setup_margin     11
set eco_hold_margin      10
set eco_input_hold_extra 2
set eco_slew_margin      0
set eco_cap_margin       0

# A trial run may raise the margins from the environment, to force work.
if {[info exists ::env(FLOW_ECO_SETUP_MARGIN)]} {
    set eco_setup_margin $::env(FLOW_ECO_SETUP_MARGIN)
}
if {[info exists ::env(FLOW_ECO_HOLD_MARGIN)]} {
    set eco_hold_margin $::env(FLOW_ECO_HOLD_MARGIN)
}

# ============================================================================
# Repairs
# ============================================================================

set eco_clock_trim    1
set eco_repair_design 1
set eco_repair_setup  1
set eco_repair_hold   1

# Every end under the hold margin gets one delay buffer in front of its pin,
# round by round, in place of hold repair (its cap is 0 below).
set eco_hold_patch_cell   BUFx2_ASAP7_75t_L
set eco_hold_patch_rounds 3
set eco_hold_patch_limit  50

# ============================================================================
# Power recovery
# ============================================================================

# Cells off the critical paths are downsized and SLVT cells go back to LVT
# after setup repair. The floor is the sign-off setup floor of 10 ps plus the
# setup margin, on the stage's own extraction. That reads less slack than
# sign-off, but by under 1 ps in smr once recovery has filled the paths up to
# the floor, so the margin stays whole. Ends already under the floor are left
# as they are. Where the worst end already lies under the floor, the aims
# start 1 ps under that end's slack, and never under 11 ps.
set eco_recover_power     1
set eco_recover_size_down 1
set eco_recover_vt_swap   1
set eco_recover_percent   100
set eco_recover_floor     15
set eco_recover_floor_low 11

# SLVT cells whose worst path keeps more than this slack go back to LVT, in
# place, with the floor of the recovery above held round by round.
set eco_vt_return         1
set eco_vt_return_slack   40
set eco_vt_return_rounds  6

# Whether a recovery stays or is taken back varies from one aim to the next
# without order. Aims 0.1 ps apart kept a try within six in both grades,
# where aims 0.5 ps apart kept none of four in smr.
set eco_recover_step      0.1
set eco_recover_tries     10

# ============================================================================
# Limits
# ============================================================================

# Hold repair pads ends that meet the margin narrowly up to its buffer cap,
# and its least cap is 100 buffers. At 2% it put 715 buffers on the ends of
# the block to lift 17, so the derivative leaves it out and patches instead.
set eco_hold_buffer_percent 0

# Cell area as a share of the core. The derivative's core holds 67% after
# the tree and routing, against about 50% in smr, so its bound is higher.
set eco_max_utilization     75

# legalization of new and resized cells, in um
set eco_max_displacement    10

# Detailed routing is run again when it stops on a pin without access, with
# the wires of the cells near the changes taken up as well.
set eco_route_tries         3
set eco_neighbour_distance  1.0
