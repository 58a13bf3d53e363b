# Spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($spare(pitch) * $dbu)}]
set halo [expr {round($floorplan(halo) * $dbu)}]

# Find the nets that the spares hang on
proc spare_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "spares: no net on port $name"
    }
    return [$bterm getNet]
}
set scan_enable [spare_port_net scan_en]

# Make a cell of a cluster at the cluster's point
proc spare_cell {master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no cell $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Tie every unconnected input of a cell to a net
proc tie_inputs {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            $iterm connect $net
        }
    }
}

# Find the bounding box of the flops on a clock port
proc clock_domain_box {port} {
    set box {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [clock_port [$inst findITerm CLK]] ne $port} {
            continue
        }
        set cell [$inst getBBox]
        if {![llength $box]} {
            set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
                [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
        }
    }
    if {![llength $box]} {
        error "spares: no flops on $port"
    }
    return $box
}

# Collect the areas that take no cluster
# Macros with their halo, and the hard blockages of the floorplan.
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc in_boxes {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Move a point off a macro's edge onto the rows
# The nearest place within half a pitch that lies on a row and clear of the
# keep-out areas is taken, so that the rows along a macro keep their spares.
# Returns an empty list where there is none.
proc clear_point {x y} {
    global keep_out row_boxes pitch dbu
    for {set offset 0} {$offset <= $pitch / 2} {incr offset $dbu} {
        foreach {dx dy} [list 0 -$offset 0 $offset -$offset 0 $offset 0] {
            set px [expr {$x + $dx}]
            set py [expr {$y + $dy}]
            if {[in_boxes $px $py $row_boxes] && ![in_boxes $px $py $keep_out]} {
                return [list $px $py]
            }
        }
    }
    return {}
}

# Find the clusters that take spare flops on clk_fab
# Those are the points within half a pitch of the clk_fab registers.
lassign [clock_domain_box clk_fab] fab_x0 fab_y0 fab_x1 fab_y1
set reach [expr {$pitch / 2}]
set fab_box [list [expr {$fab_x0 - $reach}] [expr {$fab_y0 - $reach}] [expr {$fab_x1 + $reach}] [expr {$fab_y1 + $reach}]]

# Place the clusters
# Points lie on a square grid over the core, half a pitch in from its west
# and south edges. A point over a macro, its halo, a hard blockage or no row
# moves to the nearest clear row within half a pitch, or is dropped.
set pix_net [spare_port_net clk_pix]
set fab_net [spare_port_net clk_fab]
set columns [expr {([$core dx] - $pitch / 2) / $pitch + 1}]
set rows [expr {([$core dy] - $pitch / 2) / $pitch + 1}]
set clusters 0
set moved 0
set cells 0
set fab_clusters 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set grid_x [expr {[$core xMin] + $pitch / 2 + $column * $pitch}]
        set grid_y [expr {[$core yMin] + $pitch / 2 + $row * $pitch}]
        set point [clear_point $grid_x $grid_y]
        if {![llength $point]} {
            continue
        }
        lassign $point x y
        if {$x != $grid_x || $y != $grid_y} {
            incr moved
        }
        set prefix "spare_${column}_${row}"

        # Tie the inputs low
        lassign $setup(tie_low) tie_master tie_pin
        set tie [spare_cell $tie_master ${prefix}_tielo $x $y]
        set low [odb::dbNet_create $block ${prefix}_low]
        [$tie findITerm $tie_pin] connect $low
        incr cells

        # Make the logic spares
        foreach {kind master count} $spare(logic) {
            for {set index 0} {$index < $count} {incr index} {
                set inst [spare_cell ${master}_$spare(flavor) ${prefix}_${kind}_$index $x $y]
                tie_inputs $inst $low
                $inst setDoNotTouch 1
                incr cells
            }
        }

        # Make the spare clock gate
        set gate [spare_cell $spare(gate)_$spare(flavor) ${prefix}_gate $x $y]
        tie_inputs $gate $low
        $gate setDoNotTouch 1
        incr cells

        # Make the spare flops on the free clock
        # Each takes scan_en and loops its output back to its scan input
        # until the chains are stitched.
        set groups [list pix $pix_net]
        if {[in_boxes $x $y [list $fab_box]]} {
            lappend groups fab $fab_net
            incr fab_clusters
        }
        foreach {domain clock} $groups {
            for {set index 0} {$index < [dict get $spare(flops) $domain]} {incr index} {
                set flop [spare_cell $spare(flop)_$spare(flavor) ${prefix}_${domain}_flop_$index $x $y]
                set loop_back [odb::dbNet_create $block ${prefix}_${domain}_flop_${index}_qn]
                [$flop findITerm CLK] connect $clock
                [$flop findITerm SE] connect $scan_enable
                [$flop findITerm QN] connect $loop_back
                [$flop findITerm SI] connect $loop_back
                tie_inputs $flop $low
                incr cells
            }
        }

        # Hold the ties
        $tie setDoNotTouch 1
        $low setDoNotTouch 1
        incr clusters
    }
}
puts "spares: $clusters clusters of $columns x $rows points ($moved moved off a macro or blockage), $cells cells, clk_fab flops in $fab_clusters clusters"
