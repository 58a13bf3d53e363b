# Libraries and settings

source $::env(SETUP_TCL)
source $::env(FLOW_CONFIG)
set_thread_count $::env(THREADS)
set out $::env(STAGE_DIR)
file mkdir $out

# Read the corner of the stage, macros last because the first file sets the units
proc read_corner_libraries {corner} {
    global setup
    foreach vt $setup(vt_repair) {
        foreach lib $setup(lib,$corner,$vt) {
            read_liberty $lib
        }
    }
    foreach lib $setup(macro_libs) {
        read_liberty $lib
    }
}

# Read the slow and fast corners together, for stages that repair setup at
# the first and hold at the second
proc read_slow_and_fast {} {
    global setup
    define_corners slow fast
    foreach corner {slow fast} {
        foreach vt $setup(vt_repair) {
            foreach lib $setup(lib,$corner,$vt) {
                read_liberty -corner $corner $lib
            }
        }
        foreach lib $setup(macro_libs) {
            read_liberty -corner $corner $lib
        }
    }
}

# Bar the cells of the set-up. SLVT waits for timing repair after the clock
# tree, and the delay cells for hold repair.
proc bar_cells {} {
    global setup
    set_dont_use [concat $setup(dont_use) $setup(slvt_cells)]
    set_dont_use [get_lib_cells */HB*]
}

# Set the wire values and routing layers
proc set_wires {} {
    global setup
    source $setup(wire_rc)
    set_routing_layers -signal [join $setup(layers,signal) -] -clock [join $setup(layers,clock) -]
}
