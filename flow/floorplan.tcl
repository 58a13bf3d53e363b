# Floorplan of dru

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
puts "floorplan: reading the netlist"

# Read the design
read_lef $setup(tech_lef)
foreach lef [concat $setup(cell_lefs) $setup(macro_lefs)] {
    read_lef $lef
}
read_corner_libraries slow
read_verilog $::env(NETLIST)
link_design $flow(top_module)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core at the target utilization, 1.5 times as tall as wide
set row $setup(row_height)
set site $setup(site_width)
set core_area [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
set core_width [expr {sqrt($core_area / $floorplan(aspect))}]
set core_width [expr {ceil($core_width / $site) * $site}]
set core_height [expr {ceil($core_width * $floorplan(aspect) / $row) * $row}]

# Find the macros by master, in name order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
set line_banks [macros_of fakeram7_2048x39]
set region_banks [macros_of fakeram_256x128]
set stack_banks [macros_of fakeram_256x64]
set merger_banks [macros_of fakeregfile_128x64]
set window [macros_of fakeregfile_64x64]
lassign [master_size fakeram7_2048x39] line_width line_height
lassign [master_size fakeram_256x128] region_width region_height
lassign [master_size fakeram_256x64] stack_width stack_height
lassign [master_size fakeregfile_128x64] merger_width merger_height
lassign [master_size fakeregfile_64x64] window_width window_height
if {[llength $line_banks] != 2 || [llength $region_banks] != 4 || [llength $stack_banks] != 2
    || [llength $merger_banks] != 2 || [llength $window] != 1} {
    error "floorplan: expected 2 line, 4 region, 2 stack, 2 merger and 1 window macros"
}

# Make the core tall enough for the line banks under the north band. The
# band's macros stand over the line banks, so the core grows, at a lower
# utilization, where the netlist is too small to give that height.
set least_height [expr {$line_height + $region_height + 4 * $row}]
if {$core_height < $least_height} {
    set core_height [expr {ceil($least_height / $row) * $row}]
    set core_width [expr {ceil($core_height / $floorplan(aspect) / $site) * $site}]
    puts [format "floorplan: core raised to %.2f x %.2f um for the macro columns" $core_width $core_height]
}

# Keep the frozen outline
if {[info exists floorplan(core_width)]} {
    puts [format "floorplan: the netlist gives a core of %.2f x %.2f um, %.1f%% in the frozen outline" \
        $core_width $core_height \
        [expr {100.0 * ($cell_area + $macro_area) / ($floorplan(core_width) * $floorplan(core_height))}]]
    set core_width $floorplan(core_width)
    set core_height $floorplan(core_height)
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

# Make the die and the rows
set margin $floorplan(core_space)
set margin_y [expr {$margin * $floorplan(aspect)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $setup(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin_y [expr {$margin + $core_width}] [expr {$margin_y + $core_height}]]
source $setup(tracks)
set_wires

# Snap a core coordinate to the site and row grid, in die coordinates
proc grid_x {x} {
    global setup margin
    return [expr {$margin + floor($x / $setup(site_width)) * $setup(site_width)}]
}
proc grid_y {y} {
    global setup margin_y
    return [expr {$margin_y + floor($y / $setup(row_height)) * $setup(row_height)}]
}

# Line buffer banks
# Both banks stand flush with the south edge on the east side, their pins
# facing each other across the channel that holds the line-buffer control and
# the labeler's window. The west bank is mirrored to put its pins on its east edge.
set east_bank_x [expr {$core_width - $line_width}]
set west_bank_x [expr {$east_bank_x - $floorplan(linebuf_channel) - $line_width}]
place_macro -macro_name [lindex $line_banks 0] -location [list [grid_x $west_bank_x] [grid_y 0]] -orientation MY
place_macro -macro_name [lindex $line_banks 1] -location [list [grid_x $east_bank_x] [grid_y 0]] -orientation R0

# Region table
# Two facing pairs, flush with the north edge from the end of the west strip.
# Their channels carry the pins down to the region accumulator below the band.
# The banks stand upright, so that the 128 read pins of each lie at the foot
# of the band, next to the gates that join the four banks' read data. Flipped
# banks put them at the north edge, and the placer took those gates behind
# bank 0, whence their wires crossed the bank (run F16).
set band_y [expr {$core_height - $region_height}]
set pair_x $floorplan(west_strip)
foreach {west east} $region_banks {
    place_macro -macro_name $west -location [list [grid_x $pair_x] [grid_y $band_y]] -orientation MY
    set east_x [expr {$pair_x + $region_width + $floorplan(region_channel)}]
    place_macro -macro_name $east -location [list [grid_x $east_x] [grid_y $band_y]] -orientation R0
    set pair_x [expr {$east_x + $region_width + $floorplan(region_pair_gap)}]
}

# Merge stack and merger table
# The stack banks stand in the north-east corner, one above the other, and the
# merger table banks west of them across a routing channel. All face west, to
# the labeler below, and stand upright with their read pins at the foot.
set stack_x [expr {$core_width - $stack_width}]
place_macro -macro_name [lindex $stack_banks 0] -location [list [grid_x $stack_x] [grid_y [expr {$core_height - $stack_height}]]] -orientation R0
place_macro -macro_name [lindex $stack_banks 1] -location [list [grid_x $stack_x] [grid_y [expr {$core_height - 2 * $stack_height}]]] -orientation R0
set merger_x [expr {$stack_x - $floorplan(stack_channel) - $merger_width}]

# Set the M9 strap pairs so that one pair stands over the merger table banks,
# with equal room on both sides. The offset is that of the first strap's center.
set strap_offset [expr {fmod($merger_x + ($merger_width - $pdn(m9_pair)) / 2, $pdn(m9_pitch))}]
proc under_pair {x width} {
    global pdn strap_offset
    set pair [expr {round(($x + ($width - $pdn(m9_pair)) / 2 - $strap_offset) / $pdn(m9_pitch))}]
    return [expr {$strap_offset + $pair * $pdn(m9_pitch) - ($width - $pdn(m9_pair)) / 2}]
}
place_macro -macro_name [lindex $merger_banks 0] -location [list [grid_x $merger_x] [grid_y [expr {$core_height - $merger_height}]]] -orientation R0
place_macro -macro_name [lindex $merger_banks 1] -location [list [grid_x $merger_x] [grid_y [expr {$core_height - 2 * $merger_height - $floorplan(halo)}]]] -orientation R0

# Right window
# Flush with the south edge midway between the west strip and the line
# banks, its pins facing the fitter and left-right check to the west.
# It stands under a strap pair like the merger table.
set window_x [under_pair [expr {($floorplan(west_strip) + $west_bank_x - $window_width) / 2}] $window_width]
place_macro -macro_name [lindex $window 0] -location [list [grid_x $window_x] [grid_y 0]] -orientation R0

# Fix the macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        puts [format "floorplan: %-48s %-20s %4s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
    }
}

# Keep cells off the routing channels of the north band
# Channels narrower than 14 um lose their rows anyway. Below each channel and
# along the stack banks under the merger table, a soft blockage keeps global
# placement out of the mouth where the pins fan out (80% of the rows at the
# mouth of the second channel in run F16). Legalization may still use it, and
# the taps stand in it.
proc block_area {x1 y1 x2 y2 {soft 0}} {
    global dbu margin margin_y
    set box [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round(($margin + $x1) * $dbu)}] [expr {round(($margin_y + $y1) * $dbu)}] \
        [expr {round(($margin + $x2) * $dbu)}] [expr {round(($margin_y + $y2) * $dbu)}]]
    if {$soft} {
        $box setSoft
    }
    return $box
}
set mouth_y [expr {$band_y - $floorplan(halo) - $floorplan(channel_mouth)}]
set pair_x $floorplan(west_strip)
foreach {west east} $region_banks {
    set channel_x [expr {$pair_x + $region_width}]
    block_area $channel_x $band_y [expr {$channel_x + $floorplan(region_channel)}] $core_height
    block_area [expr {$channel_x - $floorplan(halo)}] $mouth_y [expr {$channel_x + $floorplan(region_channel) + $floorplan(halo)}] $band_y 1
    set pair_x [expr {$pair_x + 2 * $region_width + $floorplan(region_channel) + $floorplan(region_pair_gap)}]
}
set merger_foot [expr {$core_height - 2 * $merger_height - $floorplan(halo)}]
block_area [expr {$merger_x + $merger_width}] $merger_foot $stack_x $core_height
block_area [expr {$merger_x + $merger_width}] $mouth_y $stack_x $merger_foot 1

# Pins
proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# West edge, south to north, in the stereo engine's order
set west_inputs [concat {s_right_tvalid s_right_tready s_right_tlast} [bits s_right_tdata 16] \
    {s_left_tvalid s_left_tready s_left_tlast s_left_tuser} [bits s_left_tdata 64]]
set west_outputs [concat [bits m_pix_tdata 32] {m_pix_tvalid m_pix_tready m_pix_tlast m_pix_tuser} \
    [bits m_desc_tdata 128] {m_desc_tvalid m_desc_tready m_desc_tlast}]

# South edge, west to east: the fabric side under the west strip, then the pixel side
set south_pins [concat {clk_fab rst_fab_n scan_in[15] scan_out[15] test_mode scan_en rst_pix_n clk_pix} \
    [bits scan_in 15] [bits scan_out 15]]

# Spread a list of pins evenly along one stretch of an edge
proc place_row {pins layer edge from to} {
    global margin margin_y
    set step [expr {($to - $from) / [llength $pins]}]
    set position [expr {$from + $step / 2}]
    foreach pin $pins {
        if {$edge eq "west"} {
            place_pin -pin_name $pin -layer $layer -location [list 0 [expr {$margin_y + $position}]] -force_to_die_boundary
        } else {
            place_pin -pin_name $pin -layer $layer -location [list [expr {$margin + $position}] 0] -force_to_die_boundary
        }
        set position [expr {$position + $step}]
    }
}
set half [expr {$core_height / 2}]
place_row $west_inputs $setup(layers,pins_horizontal) west 2.0 [expr {$half - 2.0}]
place_row $west_outputs $setup(layers,pins_horizontal) west [expr {$half + 2.0}] [expr {$core_height - 2.0}]
place_row $south_pins $setup(layers,pins_vertical) south 4.0 [expr {$window_x - 4.0}]
puts "floorplan: [llength $west_inputs] inputs and [llength $west_outputs] outputs on the west edge, [llength $south_pins] pins on the south edge"

# Scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Read the constraints on the scan netlist
read_sdc_strictly floorplan $::env(SDC)

# Taps
# Cut the rows within the halo of every macro, and drop row pieces under
# 14 um, which sit in the routing channels.
tapcell -distance $floorplan(tap_distance) -tapcell_master $setup(tap_cell) -endcap_master $setup(tap_cell) \
    -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo) -row_min_width 14

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

# Stop on gaps in the constraints, illegal macros and open supply pins
check_constraints floorplan
check_macros floorplan
check_supplies floorplan -floorplanning

# Save the stage
write_db $out/$flow(design).odb
write_def $out/$flow(design).def
report_design_area
puts "floorplan: written $out/$flow(design).odb"
