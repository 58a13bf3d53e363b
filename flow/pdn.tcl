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
# Keep two cuts in each row of the stack. Rows across the whole strap joined
# their cuts under bars of M3, M5 and M8 that the deck marked about 40 times
# a stack in run F10, and V5 to V7 carry one cut each in any case.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $pdn(cut_pitch_stack) -min_width_layers {M7} \
    -max_columns $pdn(rail_stack_cuts)
# Space the M8 to M9 cuts at 0.114 um, because the default array breaks the
# kit's spacing rule between those cuts.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(cut_pitch_m8_m9)

# Macro grid
# The macros' supply pins run across them on M4, and a via stack joins each
# pin to every M9 strap that crosses it. The grid has no M8 straps, because
# pdngen drops every stack whose M8 would meet one. Over the macros of run F8
# they took out two stacks in three. The halo stays inside the ring's offset,
# as the macros stand flush with the core edge.
define_pdn_grid -name macros -macro -cells $setup(macros) \
    -halo [list $pdn(macro_halo) $pdn(macro_halo) $pdn(macro_halo) $pdn(macro_halo)]

# Build the stacks from the kit's single-cut vias, in rows of six. The kit's
# via rule for V5 gives one cut only, which carried a whole pin's current in
# run F8.
# Split the rows on M5, M6 and M7 into separate vias 126 nm apart, so that
# each V4 and V6 cut has metal of its own width, as the deck's AUX.2 rules
# ask. The pitch keeps the 54 nm M6 pieces 72 nm apart, the router's spacing
# for M6 wider than 33 nm. At 98 nm the router left 16,845 violations.
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $pdn(cut_pitch_stack) \
    -max_columns $pdn(stack_cuts) -fixed_vias {VIA56} -split_cuts [list M5 $pdn(split_pitch) M6 $pdn(split_pitch) M7 $pdn(split_pitch)]

pdngen
