# ----------------------------------------------------------------------------
# pdn.tcl : power grid of smr_l1, M1 rails to the M8 and M9 mesh
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -pins {M8 M9}

# rails
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins

# intermediate straps
add_pdn_stripe -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -layer M7 -width 0.544 -spacing 0.32  -pitch 10.8 -offset 1.0

# top mesh
add_pdn_stripe -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0

# Cut pitches keep the V6 and V8 arrays to the deck's spacing.
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grid
# ============================================================================

# An SRAM draws some 9 mW through its M4 supply pins, which run east-west,
# over ten times the current of placed logic of the same area. Its own straps,
# M5 at a fine pitch over the pins and M7 denser than the core's, carry that
# up to the M8 mesh. With the core grid alone the worst static drop lay on
# the macros. M6 keeps the core's pitch, because it is the only horizontal
# layer across an SRAM and at half that pitch its wires overflowed there.
define_pdn_grid -name sram -macro -cells $macro_master -halo {0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12  -spacing 0.072 -pitch 1.296 -offset 0.3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4   -offset 0.5
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.32  -pitch 4.32  -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen
