# ----------------------------------------------------------------------------
# setup.tcl : flow settings of the one-lane derivative smr_l1
# ----------------------------------------------------------------------------
# Plain settings only, so that every stage and the synthesis script can read
# them. Lengths in um, times in ps.

# ============================================================================
# Design
# ============================================================================

set design          smr_l1
set threads         4
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set lib_dir         $platform_dir/lib/NLDM
set lef_dir         $platform_dir/lef

# ============================================================================
# Speed grade
# ============================================================================

# one grade, at 1.35 GHz, with the functional constraints of smr
set grade           smr_l1
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    set grade $::env(FLOW_GRADE)
}
set grade_sdc       {smr_l1 constraints/func.sdc}
if {![dict exists $grade_sdc $grade]} {
    error "setup: no speed grade '$grade', only [dict keys $grade_sdc]"
}
set func_sdc        [dict get $grade_sdc $grade]

# ============================================================================
# Libraries
# ============================================================================

# LVT first, so that it gives the flip-flops, clock gates and tie cells
set vt_tags         {LVT SLVT}
set lib_groups      {AO INVBUF OA SIMPLE SEQ}
set lib_dates       {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

set slow_libs {}
foreach vt $vt_tags {
    foreach group $lib_groups {
        set name asap7sc7p5t_${group}_${vt}_SS_nldm_[dict get $lib_dates $group].lib
        if {$group ne "SEQ"} { append name .gz }
        lappend slow_libs $lib_dir/$name
    }
}

set fast_libs       [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]

set macro_master    fakeregfile_128x64
set macro_libs      [list $lib_dir/$macro_master.lib]

set tech_lef        $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs      [list $lef_dir/$macro_master.lef]
set rc_script       $platform_dir/setRC.tcl
set tracks_script   $platform_dir/openRoad/make_tracks.tcl

# Weak cells (*xp*, *x1p*) crowd the pin tracks, scan flip-flops come in by
# the swap after the floorplan, and DFFHQx4 has no scan twin.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
}

# ============================================================================
# Floorplan
# ============================================================================

# Rectangular core, a margin inside the die. The first netlist at 63%
# utilization and an aspect of 1.25 gave the die, each side a whole number of
# row pairs (180) and of sites (2236). The outline is fixed from here on.
set core_utilization 0.63
set die_width        120.744
set die_height       97.200
set core_margin      1.08
set site_name        asap7sc7p5t
set row_height       0.27
set site_width       0.054

# macro grid: rows and M4 tracks in x and y
set macro_step_x     0.432
set macro_step_y     2.16
set macro_halo       2.16
set macro_channel    12.96
set macro_gap_y      4.32

# side of the V4 obstruction in the die's south-west corner
set via_keepout      0.5

# macro groups by instance name, brackets escaped or not
set macro_groups {
    sweep {^u_core\.g_lane\\?\[0\\?\]\.u_lane\.g_(cost|forward)\\?\[}
    down  {^u_core\.g_lane\\?\[0\\?\]\.u_lane\.g_down\\?\[}
}

set tap_master       TAPCELL_ASAP7_75t_L
set tap_distance     25

# pins: M4 on the west edge, M5 on the south edge, on the tracks of both
set pin_layer_h      M4
set pin_layer_v      M5
set pin_track_offset 0.012
set pin_track_pitch  0.048

# ============================================================================
# Spare cells
# ============================================================================

# Islands on a lattice over the core at most spare_pitch apart, each placed
# at the nearest free spot within the reach, outside SRAM halos and the port
# channels.
set spare_pitch        21.0
set spare_search_reach 12.0
set port_channel_depth 4.32

# every register within spare_reach of an island, and islands within
# spare_beside of each port channel
set spare_reach        15.0
set spare_beside       10.0

# Island rows from the lower edge, as kind and master. The kit's delay
# cells come in the 0.67 drive only.
set spare_island_rows {
    {{sdff SDFHx1_ASAP7_75t_L} {sdff SDFHx1_ASAP7_75t_L} {icg ICGx1_ASAP7_75t_L}
     {xor2 XOR2x1_ASAP7_75t_L} {tielo TIELOx1_ASAP7_75t_L}}
    {{inv INVx1_ASAP7_75t_L} {inv INVx2_ASAP7_75t_L} {buf BUFx2_ASAP7_75t_L} {buf BUFx2_ASAP7_75t_L}
     {nand2 NAND2x1_ASAP7_75t_L} {nand2 NAND2x2_ASAP7_75t_L} {nor2 NOR2x1_ASAP7_75t_L}
     {nor2 NOR2x2_ASAP7_75t_L} {aoi22 AOI22x1_ASAP7_75t_L} {oai22 OAI22x1_ASAP7_75t_L}
     {delay HB2xp67_ASAP7_75t_L} {tiehi TIEHIx1_ASAP7_75t_L}}
}
set spare_tie_high_kinds {nand2 oai22}

# ============================================================================
# Routing layers
# ============================================================================

set signal_layers    M2-M7
set supply_layers    {M8 M9}

set route_layer_adjustment      0.25
set route_congestion_iterations 50

# ============================================================================
# Scan
# ============================================================================

set scan_chains      16
set scan_band        8.64
set scan_swap        {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_buffer      BUFx2_ASAP7_75t_L

# ============================================================================
# Placement
# ============================================================================

set place_density         0.70
set place_seed            1
set place_setup_margin    10

# highest cell density, in percent, in the channels between SRAM columns
set place_channel_density 40

# ============================================================================
# Clock tree and repair
# ============================================================================

# Hold repair takes the kit's delay cells, which the weak-cell rule above
# bars from every other step.
set hold_cells         {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

set cts_setup_margin   10
set cts_hold_margin    10
set route_setup_margin 5
set route_hold_margin  5

# ============================================================================
# Fill
# ============================================================================

# Plain fillers only: they go in after detailed routing, where the metal of
# decap cells could meet the wires.
set fill_cells {
    FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
