# Flow settings

# Design
set flow(design) dru
set flow(top_module) dru

# Synthesis
# Add 80 ps to the setup uncertainty. It covers what the synthesis estimate
# leaves out: placed wires across a 250 um die, the scan multiplexer that the
# swap adds to every flop (about 20 ps) and the first repair buffers.
set synth(setup_margin) 80
set synth(corner) slow

# Floorplan
set floorplan(utilization) 0.52
set floorplan(aspect) 1.5
# Freeze the outline of release 1.1's netlist (run F17), so that the next RTL
# change moves no macro, pin or strap. The floorplan prints the size that the
# netlist would give beside it. This core takes 52% and 1.5:1 of 25,391 um2,
# the synthesis area of cells and macros, and the floorplan's own sizing reads
# the macros' LEF outlines, 225 um2 larger, so it asks for 181.22 x 271.89 um
# and a die above the limit of 56,250 um2.
set floorplan(core_width) 180.468
set floorplan(core_height) 270.81
# The margin holds the supply ring. It is 1.5 times as deep at the north
# and south edges, so that the die keeps the core's 1.5:1 outline.
set floorplan(core_space) 6.48
set floorplan(west_strip) 35.0
set floorplan(halo) 2.16
set floorplan(linebuf_channel) 24.0
set floorplan(region_channel) 10.0
# Keep the two region pairs apart by two halos. Backs that almost abut (20 nm)
# leave the router spacing markers between their obstructions.
set floorplan(region_pair_gap) 4.32
set floorplan(stack_channel) 10.0
set floorplan(channel_mouth) 5.4
set floorplan(tap_distance) 25.0

# Power grid
set pdn(ring_width) 1.6
set pdn(ring_spacing) 1.0
set pdn(ring_offset) 2.0
set pdn(macro_halo) 1.0
# M9 straps come in pairs, VDD and VSS 6 um apart, so that an 8.36 um
# register file under a pair reaches both nets. A pitch of 12 um spaces the
# straps evenly, so that every 16.72 um SRAM and every row piece (none is
# under 14 um) has a strap of each net. At 15 um the rows under the merger
# table hung 12 um from their only VDD strap and dropped 3.2%.
set pdn(strap_width) 1.6
set pdn(m9_pitch) 12.0
set pdn(m9_pair) 6.0
set pdn(cut_pitch_m8_m9) 0.114
set pdn(cut_pitch_stack) 0.078
# Keep six cuts a row in the macros' stacks, and split each row on M5 to
# M7 into vias 126 nm apart, the least pitch that keeps the 54 nm M6 pieces
# at the router's 72 nm spacing. The rails' stacks keep two cuts a row.
set pdn(stack_cuts) 6
set pdn(split_pitch) 0.126
set pdn(rail_stack_cuts) 2

# Placement
# Allow for 90 ps of setup slack lost at the clock tree, the most that the
# paths of the stream ports lose there. Behind the tree a port's budget
# counts from the late arrival at the mean register and is captured at an
# early arrival, with no common-path credit, which costs 10% of the mean
# latency (25 ps) and up to the 30 ps skew bound. The tree stage also buffers
# every port (about 33 ps).
set place(setup_margin) 90
set place(density) 0.62
set place(corner) slow
# Give the ideal clocks the 40 ps of slew that the tree has at the register
# clock pins (median of run F10, slow corner). At no slew, clock-to-output
# read 17 ps short on F10's worst path.
set place(clock_slew) 40
# Estimate signal wires before routing at 20.4 ohm/um and 0.163 fF/um, the
# routed values of run F10 with each net weighted by the square of its
# length. Long nets route on M5 to M7, so the kit's mean of all layers
# (32.3 ohm/um, 0.173 fF/um) put up to 100 ps too much on them.
set place(wire_resistance) 0.0204
set place(wire_capacitance) 0.1627

# Spare cells
# A cluster stands on every point of a 20 um grid, moved off a macro's edge
# by up to half a pitch. A logic cell is then at most about 21 um from a
# spare of each kind, and the wire to it costs its driver about 23 ps at the
# slow corner (run F25).
set spare(pitch) 20.0
set spare(flavor) ASAP7_75t_R
set spare(logic) {inv INVx2 2 buf BUFx2 1 delay HB4xp67 1 nand NAND2x1 2 nor NOR2x1 2 aoi AOI21x1 1
    oai OAI21x1 1 select AO22x1 2 xor XOR2x1 1 xnor XNOR2x1 1 tiehi TIEHIx1 1}
set spare(gate) ICGx1
set spare(flop) SDFHx1
set spare(flops) {pix 2 fab 2}

# Scan chains
# Fifteen chains shift on clk_pix and one on clk_fab, taking scan_in and
# scan_out 0 to 14 and 15 in this order.
set scan(chains) {clk_pix 15 clk_fab 1}

# Clock tree
# Keep 30 ps after the tree, because routed wires detour and global routing
# estimates setup within 25 ps of extraction.
set cts(setup_margin) 30
set cts(hold_margin) 10

# Fanout bound before the tree
# Buffer every net of more than 64 loads before the tree is built. The
# 128-load selects of the region table's location lookup lost 79 ps from the
# placement estimate to the global routes in run F26, where the stage keeps
# 30 ps.
set cts(max_fanout) 64

# Clock tree build
# Bound the skew at 30 ps, because sign-off wants the registers on port
# paths within 30 ps of the mean arrival. Estimate clock wires as M5. The
# routed tree spreads over M2 to M7 at about 1.4 times M5's resistance, and
# the kit's clock value is 2.7 times.
set cts(max_skew) 30
set cts(wire_layer) M5

# Routing
# Keep 25 ps at global route, the most that the correlation target lets
# extraction differ from the global-route estimate. Run F5 lost 7 ps there
# with no margin left.
set route(setup_margin) 25

# Global routing
# Keep a quarter of each signal layer's capacity for the detailed router, as
# the kit's platform does.
set groute(adjustment) 0.25

# Detailed routing
# Fill every row with the kit's decap and filler cells, down to one site.
# A gap takes the threshold flavor of its neighbors, so the patterns match
# all three.
set droute(fill_cells) {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ECO after routing
# Repair the extracted layout up to 5 ps of setup and 2 ps of hold. Sign-off
# has read setup 10 to 16 ps above the flow's extraction and hold up to 0.8 ps
# below it (runs F6 and F10).
set eco(setup_margin) 5
set eco(hold_margin) 2
# Keep 10% of every slew limit, the test controls' nets included. Sign-off
# read the slew of the test_mode net 1.8% above the flow's extraction (327.4
# against 321.7 ps, run F18).
set eco(slew_margin) 10
set eco(case_ports) {scan_en test_mode}
