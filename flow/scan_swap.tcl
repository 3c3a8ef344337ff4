# Scan flop swap

source [file dirname [info script]]/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable that test mode qualifies
set scan_enable_gate [$block findInst u_scan_enable.u_cell]
if {$scan_enable_gate == "NULL"} {
    error "Scan swap: no scan enable gate u_scan_enable.u_cell"
}
set scan_en [[$scan_enable_gate findITerm X] getNet]

# Rebuild every flop as its scan twin, keeping its name and nets, with the scan enable tied
# The swap must come before the power grid, since scan_replace crashes on IHP once the grid exists.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_en
    incr swapped
}
puts "Scan swap: $swapped flops swapped"

# Check every clock gate takes its test enable from the qualified scan enable
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != "sg13g2_slgcp_1"} {
        continue
    }
    if {[[$inst findITerm SCE] getNet] != $scan_en} {
        error "Scan swap: clock gate [$inst getName] has SCE off [$scan_en getName]"
    }
}

write_db $out_dir/3_scan_swap.odb
