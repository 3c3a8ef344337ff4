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
source [file dirname [info script]]/spare_groups.tcl
source [file dirname [info script]]/rebuffer_chains.tcl
add_spare_groups Route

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

estimate_parasitics -global_routing -spef_file $out_dir/groute.spef
report_corner_slack groute
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/groute_drv.rpt

# Repair on the global routes' parasitics, then route every net again
# Placement estimates miss detours around the macros, where long nets then break their slew limit. Extraction
# after detailed routing reads 0.5 ns more than global routing on paths with long nets, so slew, capacitance and
# setup are repaired with margin. The repair reads the global routes' wires from SPEF and estimates only the nets
# that it changes, because the incremental router aborts (GRT-0183, heap underflow in 3D maze routing) when it
# routes a buffer that repair has put over a macro, as on the BIST enable net of bank 0 in route-16a.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/groute_$corner.spef
}
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 0.3 -skip_pin_swap -repair_tns 100

# Remove the chains of buffers that this repair strings in series on the pessimistic global-route wires, so that
# their paths reach the ECO stage's repair with their own routed wires
remove_rebuffer_chains Route

# Free the shift-mode hold buffers for hold repair, then hold them again
# Repair cannot put a buffer in front of a dont_touch load (RSZ-3009). In route-16b it stopped on a byte buffer
# flop whose scan output feeds a shift-mode hold buffer.
set shift_hold_buffers {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [string match hold* [$inst getName]]} {
        $inst setDoNotTouch 0
        lappend shift_hold_buffers $inst
    }
}
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 5
foreach inst $shift_hold_buffers {
    $inst setDoNotTouch 1
}
insert_decap 0.065 4 decap_repair
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_iterations 60 -congestion_report_file $out_dir/reports/congestion_repair.rpt -verbose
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
