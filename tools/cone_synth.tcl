# Synthesis of an ECO cone onto the spare kinds

# The words after the script name come from tools/tools.mk as name value pairs
array set arg $argv
source $arg(setup)
source $arg(config)
set out $arg(out)
file mkdir $out

# Read the spares' flavor at the synthesis corner
read_liberty $setup(lib,$synth(corner),R)
set_thread_count 1

# Allow only the logic kinds that the clusters hold
set_dont_use [get_lib_cells *]
set kinds {}
foreach {kind master count} $spare(logic) {
    if {$kind ne "tiehi" && $kind ne "delay"} {
        lappend kinds ${master}_$spare(flavor)
    }
}
unset_dont_use $kinds
if {[info exists arg(bar)]} {
    set_dont_use [lmap master $arg(bar) {expr {"${master}_$spare(flavor)"}}]
}
puts "cone synth: kinds [join $kinds {, }]"

# Read the cone and its budget
read_rtl -top $arg(top) $arg(rtl)
link_design $arg(top)
read_sdc $arg(sdc)

# Build and report
synthesize
report_cell_usage > $out/cells.rpt
report_checks -path_count 5 -format full > $out/timing.rpt
write_netlist $out/$arg(top).v
report_results
