# Synthesis of dru

# The words after the script name come from tools/tools.mk as name value pairs
array set arg $argv
source $arg(setup)
source $arg(config)
set out $arg(out)
file mkdir $out
puts "synth: corner $synth(corner), Vt [join $setup(vt_synthesis) {, }], $arg(threads) threads"

# Read the libraries, macros last because the first sets the units
foreach vt $setup(vt_synthesis) {
    read_liberty $setup(lib,$synth(corner),$vt)
}
read_liberty $setup(macro_libs)
read_lef [concat [list $setup(tech_lef)] $setup(cell_lefs) $setup(macro_lefs)]
set_dont_use $setup(dont_use_synthesis)
set_tie_cells -high $setup(tie_high) -low $setup(tie_low)
set_thread_count $arg(threads)

# Keep every register of the source under its own name and polarity, so that
# the register-level checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep each module, with logic optimised across the borders, when the table
# of units asks for it (make unit-table)
if {[info exists arg(keep_modules)]} {
    set_keep_hierarchy -all -across
}

# Read the design
read_rtl -top $flow(top_module) {*}$arg(rtl)
link_design $flow(top_module)
puts "synth: design linked"

# Read the constraints and add the stage margin to their 30 ps of setup uncertainty
read_sdc -read_dir /opt/signoff $arg(sdc)
foreach clock [all_clocks] {
    set name [get_name $clock]
    set_clock_uncertainty -setup [expr {30 + $synth(setup_margin)}] [get_clocks $name]
}

# Build and report
synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 10 -format full > $out/timing.rpt
write_netlist $out/$flow(design).v
report_results
