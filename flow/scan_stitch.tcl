# Scan chain stitching by placement

source [file dirname [info script]]/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16

# Find the core-side net of a port behind its pad
proc pad_core_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm == "NULL"} {
        error "Scan stitch: no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set pad [$iterm getInst]
        foreach pin {p2c c2p} {
            set core_pin [$pad findITerm $pin]
            if {$core_pin != "NULL" && [$core_pin getNet] != "NULL"} {
                return [$core_pin getNet]
            }
        }
    }
    error "Scan stitch: port $port has no pad"
}

# Follow a net forward through logic to the output port that it reaches
proc reached_port {net} {
    set block [ord::get_db_block]
    set front [list $net]
    set seen {}
    for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[string match sg13g2_IOPadOut* [[$inst getMaster] getName]]} {
                    foreach bterm [[[$inst findITerm pad] getNet] getBTerms] {
                        return [$bterm getName]
                    }
                }
                if {[dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the location of the input pad that drives a net
proc pad_location {net} {
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [location [$iterm getInst]]
        }
    }
    error "Scan stitch: net [$net getName] has no pad"
}

# Order flops by nearest neighbour from a start point
proc nearest_order {insts start} {
    lassign $start x y
    set left $insts
    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance inf
        set index 0
        foreach inst $left {
            lassign [location $inst] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $left $best]
        lappend order $inst
        set left [lreplace $left $best $best]
        lassign [location $inst] x y
    }
    return $order
}

# Collect scan flops, marking those clocked through an inverter as falling-edge
set scan_masters [dict values $scan_twin]
set flops {}
set falling {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    lappend flops $inst
    set clock_net [[$inst findITerm CLK] getNet]
    set driver [$clock_net getFirstOutput]
    if {$driver != "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
        dict set falling [$inst getName] 1
    }
}
set total [llength $flops]
puts "Scan stitch: $total flops, [dict size $falling] on the falling edge"

# Find each chain's ends: scan inputs 0-7 on us_rx_data, 8-15 on ds_rx_data, outputs through the scan_out ties
set scan_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != "sg13g2_tielo"} {
        continue
    }
    set net [[$inst findITerm L_LO] getNet]
    if {$net != "NULL" && [regexp {scan_out\\?\[(\d+)\\?\]$} [$net getName] -> chain]} {
        dict set scan_out $chain [list $inst $net]
    }
}
if {[dict size $scan_out] != $chain_count} {
    error "Scan stitch: found [dict size $scan_out] scan_out ties, expected $chain_count"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set side [expr {$chain < 8 ? "us" : "ds"}]
    set bit [expr {$chain % 8}]
    dict set scan_in $chain [pad_core_net ${side}_rx_data\[$bit\]]
    set port [reached_port [lindex [dict get $scan_out $chain] 1]]
    if {$port != "${side}_tx_data\[$bit\]"} {
        error "Scan stitch: scan_out\[$chain\] reaches '$port', expected ${side}_tx_data\[$bit\]"
    }
}

# Give every chain a falling-edge head, the one nearest its scan input pad
# A rising-edge head needs hold delay from its pad in shift, which the bound on the scan inputs in func and bist
# cannot afford, while a falling-edge head captures half a cycle later and needs none.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    dict set length $chain [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    dict set heads $chain {}
}
set by_x [lsort -integer -command {apply {{a b} {expr {[lindex [location $a] 0] - [lindex [location $b] 0]}}}} $flops]
set west_count 0
for {set chain 0} {$chain < 8} {incr chain} {
    incr west_count [dict get $length $chain]
}
set west_edge [lindex [location [lindex $by_x [expr {$west_count - 1}]]] 0]
set falling_halves [list {} {}]
foreach inst $flops {
    if {[dict exists $falling [$inst getName]]} {
        set half [expr {[lindex [location $inst] 0] > $west_edge}]
        lset falling_halves $half [concat [lindex $falling_halves $half] [list $inst]]
    }
}
foreach left $falling_halves first_chain {0 8} {
    while {[llength $left]} {
        for {set chain $first_chain} {$chain < $first_chain + 8 && [llength $left]} {incr chain} {
            lassign [pad_location [dict get $scan_in $chain]] x y
            set best 0
            set best_distance inf
            set index 0
            foreach inst $left {
                lassign [location $inst] ix iy
                set distance [expr {abs($ix - $x) + abs($iy - $y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            dict lappend heads $chain [lindex $left $best]
            set left [lreplace $left $best $best]
        }
    }
}

# Split the rising-edge flops into a west and an east half, then each half into eight bands by height
set rising {}
foreach inst $by_x {
    if {![dict exists $falling [$inst getName]]} {
        lappend rising $inst
    }
}
set west_rising 0
for {set chain 0} {$chain < 8} {incr chain} {
    incr west_rising [expr {[dict get $length $chain] - [llength [dict get $heads $chain]]}]
}
set halves [list [lrange $rising 0 [expr {$west_rising - 1}]] [lrange $rising $west_rising end]]
foreach half $halves first_chain {0 8} {
    set by_y [lsort -command {apply {{a b} {expr {[lindex [location $a] 1] - [lindex [location $b] 1]}}}} $half]
    set start 0
    for {set chain $first_chain} {$chain < $first_chain + 8} {incr chain} {
        set end [expr {$start + [dict get $length $chain] - [llength [dict get $heads $chain]] - 1}]
        dict set members $chain [concat [dict get $heads $chain] [lrange $by_y $start $end]]
        set start [expr {$end + 1}]
    }
}

# Order each chain and connect it
# Falling-edge flops go first: after a rising-edge flop they would take its new bit in the same shift cycle.
set buffer_master [$db findMaster sg13g2_buf_1]
dict for {chain insts} $members {
    set scan_in_net [dict get $scan_in $chain]
    set head {}
    set body {}
    foreach inst $insts {
        if {[dict exists $falling [$inst getName]]} {
            lappend head $inst
        } else {
            lappend body $inst
        }
    }
    set start [pad_location $scan_in_net]
    set head [nearest_order $head $start]
    if {[llength $head]} {
        set start [location [lindex $head end]]
    }
    set order [concat $head [nearest_order $body $start]]

    # Move a synchronizer's first stage away from the chain's end, where shift would sample it late
    set last [expr {[llength $order] - 1}]
    while {$last > [llength $head] && [regexp {\.stage1\M} [[lindex $order $last] getName]]} {
        set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
        incr last -1
    }
    if {[regexp {\.stage1\M} [[lindex $order end] getName]]} {
        error "Scan stitch: chain $chain must end on a synchronizer's first stage"
    }

    # Connect scan data from the input pad through each flop
    set previous $scan_in_net
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] == "NULL"} {
            $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$q getNet]
    }

    # Replace the chain's tie with a buffer from the last flop
    lassign [dict get $scan_out $chain] tie out_net
    odb::dbInst_destroy $tie
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    lassign [location [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "Scan stitch: chain %2d, %4d flops, %2d falling-edge, ends on %s" $chain [llength $order] \
        [llength $head] [[lindex $order end] getName]]
}

global_connect
write_db $out_dir/6_scan_stitch.odb
