# Decap, global route, antenna repair and detailed route

source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# Leave the forwarded-clock ports to single-corner timing, as in the clock tree stage
set_false_path -to [get_clocks {clk_us_tx clk_ds_tx}]
set_wire_parasitics
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Add spare groups wherever the clock tree and repair left logic beyond 250 um of every group
# Ties beside macro pins and buffers on long nets land at the core's edges, which the placed groups do not reach.
# A new group holds the same cells as the placed ones, inputs tied low, eight pins to a tie cell.
set spare_cells {
    sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_2
    sg13g2_buf_2 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1
}
set reach [expr {250 * $dbu}]
set centres [dict create]
set logic {}
set next_group 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {^sg13g2_(fill|decap|antennanp)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        dict lappend centres $group $point
        set next_group [expr {max($next_group, $group + 1)}]
    } else {
        lappend logic $point
    }
}
set sites {}
dict for {group points} $centres {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    lappend sites [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
proc uncovered_points {points sites reach} {
    set left {}
    foreach point $points {
        set covered 0
        foreach site $sites {
            if {hypot([lindex $site 0] - [lindex $point 0], [lindex $site 1] - [lindex $point 1]) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend left $point
        }
    }
    return $left
}
set uncovered [uncovered_points $logic $sites [expr {$reach - 10 * $dbu}]]
set new_groups 0
set db [ord::get_db]
while {[llength $uncovered]} {
    lassign [lindex $uncovered 0] first_x first_y
    set sum_x 0
    set sum_y 0
    set near 0
    foreach point $uncovered {
        if {hypot([lindex $point 0] - $first_x, [lindex $point 1] - $first_y) <= 200 * $dbu} {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
            incr near
        }
    }
    set x [expr {$sum_x / $near}]
    set y [expr {$sum_y / $near}]
    set group [expr {$next_group + $new_groups}]
    set index 0
    set ties 0
    set tie_pins 8
    set protected {}
    foreach cell $spare_cells {
        set inst [odb::dbInst_create $block [$db findMaster $cell] "spare_${group}_$index"]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {$tie_pins == 8} {
                set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "spare_${group}_tie_$ties"]
                set tie_net [odb::dbNet_create $block "spare_${group}_low_$ties"]
                [$tie findITerm L_LO] connect $tie_net
                $tie setLocation [expr {$x - 8 * $dbu}] [expr {$y + $ties * 4 * $dbu}]
                $tie setPlacementStatus PLACED
                incr ties
                set tie_pins 0
            }
            $iterm connect $tie_net
            incr tie_pins
        }
        $inst setLocation [expr {$x + ($index % 2) * 8 * $dbu}] [expr {$y + ($index / 2) * 4 * $dbu}]
        $inst setPlacementStatus PLACED
        if {![string match sg13g2_sdf* $cell]} {
            lappend protected $inst
        }
        incr index
    }
    # Connect supplies first, since global_connect skips dont_touch cells
    global_connect
    foreach inst $protected {
        $inst setDoNotTouch 1
    }
    puts [format "Route: spare group %d added at (%.0f, %.0f) um for %d cells" $group [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] $near]
    lappend sites [list $x $y]
    set uncovered [uncovered_points $uncovered $sites [expr {$reach - 10 * $dbu}]]
    incr new_groups
}
puts "Route: $new_groups spare groups added"

# Put an antenna diode beside every signal input of each macro
# The macros' LEFs give no gate area, so check_antennas and its repair never see the nets that end on them.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] != "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver != "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set diode [odb::dbInst_create $block $diode_master "macro_diode_$diodes"]
        [$diode findITerm A] connect $net
        lassign [$iterm getAvgXY] found x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr diodes
    }
}
puts "Route: $diodes antenna diodes at macro inputs"
global_connect

# Sum logic and decap area in 100 um bins of the core, by overlap
set core [$block getCoreArea]
set bin [expr {100 * $dbu}]
proc bin_areas {} {
    global block core bin dbu
    set areas [dict create]
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![[$inst getMaster] isCore] || [regexp {^sg13g2_(fill|antennanp)} $name]} {
            continue
        }
        set kind [expr {[string match sg13g2_decap_* $name] ? "decap" : "logic"}]
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - [$core xMin]}]
        set y0 [expr {[$box yMin] - [$core yMin]}]
        set x1 [expr {[$box xMax] - [$core xMin]}]
        set y1 [expr {[$box yMax] - [$core yMin]}]
        for {set column [expr {$x0 / $bin}]} {$column <= ($x1 - 1) / $bin} {incr column} {
            set overlap_x [expr {min($x1, ($column + 1) * $bin) - max($x0, $column * $bin)}]
            for {set row [expr {$y0 / $bin}]} {$row <= ($y1 - 1) / $bin} {incr row} {
                set overlap_y [expr {min($y1, ($row + 1) * $bin) - max($y0, $row * $bin)}]
                set area [expr {double($overlap_x) * $overlap_y / $dbu / $dbu}]
                if {[dict exists $areas $column,$row,$kind]} {
                    set area [expr {$area + [dict get $areas $column,$row,$kind]}]
                }
                dict set areas $column,$row,$kind $area
                if {$kind == "logic"} {
                    dict lappend areas $column,$row,cells $inst
                }
            }
        }
    }
    return $areas
}

# Insert decap beside logic until every bin holds the given share of its logic area, then legalize
# Each new cell starts on a logic cell of its bin, clamped into the bin, so legalization keeps it there in most
# cases. Bins that need less than a whole sg13g2_decap_8 take sg13g2_decap_4, which fits the slivers beside macros.
proc insert_decap {share rounds prefix} {
    global block core bin dbu
    set large [[ord::get_db] findMaster sg13g2_decap_8]
    set small [[ord::get_db] findMaster sg13g2_decap_4]
    set added 0
    set added_area 0.0
    for {set round 1} {$round <= $rounds} {incr round} {
        set areas [bin_areas]
        set round_added 0
        foreach key [dict keys $areas *,logic] {
            lassign [split $key ,] column row
            set logic [dict get $areas $key]
            set decap [expr {[dict exists $areas $column,$row,decap] ? [dict get $areas $column,$row,decap] : 0.0}]
            set missing [expr {$share * $logic - $decap}]
            if {$missing <= 0 || ![dict exists $areas $column,$row,cells]} {
                continue
            }
            set master [expr {$missing < 14.5 || $round > 2 ? $small : $large}]
            set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            set count [expr {int(ceil($missing / $cell_area))}]
            set cells [dict get $areas $column,$row,cells]
            set step [expr {max(1, [llength $cells] / $count)}]
            for {set index 0} {$index < $count} {incr index} {
                set anchor [lindex $cells [expr {($index * $step) % [llength $cells]}]]
                set decap_inst [odb::dbInst_create $block $master "${prefix}_${round}_$added"]
                lassign [$anchor getLocation] x y
                set x [expr {min(max($x, [$core xMin] + $column * $bin),
                    [$core xMin] + ($column + 1) * $bin - 4 * $dbu)}]
                set y [expr {min(max($y, [$core yMin] + $row * $bin), [$core yMin] + ($row + 1) * $bin - 4 * $dbu)}]
                $decap_inst setLocation $x $y
                $decap_inst setPlacementStatus PLACED
                set added_area [expr {$added_area + $cell_area}]
                incr added
                incr round_added
            }
        }
        puts "Decap: $prefix round $round added $round_added cells"
        if {$round_added == 0} {
            break
        }
        detailed_placement
    }
    puts [format "Decap: %s %d cells, %.0f um2" $prefix $added $added_area]
}

# Report the bins that hold less decap than the sign-off share
proc report_decap {share} {
    set areas [bin_areas]
    set short 0
    foreach key [dict keys $areas *,logic] {
        lassign [split $key ,] column row
        set decap [expr {[dict exists $areas $column,$row,decap] ? [dict get $areas $column,$row,decap] : 0.0}]
        if {$decap < $share * [dict get $areas $key]} {
            incr short
        }
    }
    puts "Decap: $short bins below [expr {100 * $share}]%"
}

set_placement_padding -global -left 1 -right 1
insert_decap 0.07 8 decap
check_placement -verbose
global_connect
report_decap 0.05
write_db $out_dir/decap.odb

# Route globally, stopping on any overflow left
# Higher adjustments on Metal2 and Metal3 left overflow at the gaps between the write data queues, where the
# crossings between the vault channels and the middle band pass, since Metal2 to Metal4 are blocked over macros.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
global_route -congestion_iterations 60 -congestion_report_file $out_dir/reports/congestion.rpt -verbose
write_db $out_dir/groute.odb

estimate_parasitics -global_routing
report_corner_slack groute
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/groute_drv.rpt

# Repair on global-route parasitics and route the changed nets again
# Placement estimates miss detours around the macros, where long nets then break their slew limit. Extraction
# after detailed routing reads 0.5 ns more than global routing on paths with long nets, so slew, capacitance and
# setup are repaired with margin.
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 0.3 -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 5
insert_decap 0.065 4 decap_repair
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_repair.rpt
report_decap 0.05
estimate_parasitics -global_routing
report_corner_slack repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $out_dir/groute_repair.odb

# Repair antennas with margin, since the router adds length after global routing
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas -report_file $out_dir/reports/antenna_groute.rpt
global_connect
check_placement -verbose
write_db $out_dir/antenna.odb

# Route in detail
detailed_route -output_drc $out_dir/reports/route_drc.rpt -verbose 1
write_db $out_dir/droute.odb

# Repair antennas that the final wires break, and route the changed nets again until none is left
for {set round 0} {$round < 4 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route -output_drc $out_dir/reports/route_drc.rpt -verbose 1
}
global_connect
check_antennas -report_file $out_dir/reports/antenna_route.rpt
puts "Route: [llength [$block getInsts]] instances"
write_db $out_dir/route.odb
