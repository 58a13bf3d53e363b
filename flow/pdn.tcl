# Power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 along the rows, M9 straps above the signal layers and a
# ring of M8 and M9 in the die margin that ties the straps together. Via
# stacks join the M2 rails to every M9 strap that crosses them. M8 stays out
# of the rows, where a strap parallel to the rails would cut the rails under
# it off from M9. The floorplan sets the strap offset that puts a strap pair
# over each register file.
define_pdn_grid -name core -pins {M9}
add_pdn_ring -grid core -layers {M8 M9} -widths $pdn(ring_width) -spacings $pdn(ring_spacing) \
    -core_offsets $pdn(ring_offset)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $pdn(strap_width) -pitch $pdn(m9_pitch) \
    -spacing [expr {$pdn(m9_pair) - $pdn(strap_width)}] -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
# Space the stack's cuts at 78 nm and keep its M7 to the minimum width. The
# default arrays broke the deck's V6 spacing (45 nm) and M7's maximum width
# (640 nm) under every 1.6 um M9 strap in run F4.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $pdn(cut_pitch_stack) -min_width_layers {M7}
# Space the M8 to M9 cuts at 0.114 um, because the default array breaks the
# kit's spacing rule between those cuts.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(cut_pitch_m8_m9)

# Macro grid
# The macros' supply pins run across them on M4. Via stacks join them to the
# M9 straps overhead, and M8 straps across each macro tie those straps
# together above it.
# Its halo stays inside the ring's offset, as the macros stand flush with
# the core edge.
define_pdn_grid -name macros -macro -cells $setup(macros) \
    -halo [list $pdn(macro_halo) $pdn(macro_halo) $pdn(macro_halo) $pdn(macro_halo)]
add_pdn_stripe -grid macros -layer M8 -width $pdn(strap_width) -pitch $pdn(m8_pitch) \
    -spacing [expr {$pdn(m8_pitch) / 2 - $pdn(strap_width)}] -offset [expr {$pdn(m8_pitch) / 4}]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $pdn(cut_pitch_stack) -min_width_layers {M7}
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $pdn(cut_pitch_m8_m9)

pdngen
