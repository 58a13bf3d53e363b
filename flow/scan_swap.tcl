# Scan flop swap

# Replace each plain flop by the scan flop of the same drive. The kit's flops
# differ in their pins, so each is made anew under the old name and wired to
# the old nets. The scan enable goes to scan_en, and the scan input to the
# flop's own output until the chains are stitched.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> plain flavour]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster "[dict get $setup(scan_swap) $plain]_$flavour"]
    if {$scan_master eq "NULL"} {
        error "scan swap: no scan flop for $master_name"
    }

    # Note the old connections and remove the old flop
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    # Make the scan flop and wire it
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    set loop_back [dict get $nets QN]
    if {$loop_back eq "NULL"} {
        set loop_back [dict get $nets D]
    }
    [$scan_flop findITerm SI] connect $loop_back
    if {$status ne "NONE"} {
        $scan_flop setLocation {*}$location
        $scan_flop setPlacementStatus $status
    }
    incr swapped
}
puts "scan swap: $swapped flops swapped"
