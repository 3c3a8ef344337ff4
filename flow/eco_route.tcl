# Route the repaired design again

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/spare_groups.tcl

set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# Leave the forwarded-clock ports to single-corner timing, as in the clock tree stage
set_false_path -to [get_clocks {clk_us_tx clk_ds_tx}]
set_wire_parasitics
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

source [file dirname [info script]]/eco_checks.tcl

# Route again only where a repair changed the design
set changed 0
foreach name {eco_func eco_shift} {
    set handle [open $out_dir/$name.changed]
    incr changed [string trim [read $handle]]
    close $handle
}

if {$changed > 0} {
    # Tear up every wire and route the whole design again on the new global routes
    # The router cannot read back its own jogs onto off-grid macro and pad pins (DRT-1010, non-orthogonal wire),
    # and a partial route of the repaired design started with nearly 500,000 markers.
    set torn 0
    foreach net [$block getNets] {
        if {[$net getWire] != "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr torn
        }
    }
    puts "ECO: $torn nets to route again"

    # Route globally afresh with the route stage's layer adjustments
    # An incremental global route of every net stopped on rel-2 with congestion (GRT-0116) that the full router,
    # with its congestion iterations, resolves; the detailed router takes any overflow that is left.
    set_global_routing_layer_adjustment Metal2 0.3
    set_global_routing_layer_adjustment Metal3 0.2
    set_global_routing_layer_adjustment Metal4 0.05
    set_global_routing_layer_adjustment Metal5 0.05
    global_route -congestion_iterations 60 -allow_congestion -verbose \
        -congestion_report_file $out_dir/reports/congestion_eco.rpt

    # Repair slew and capacitance on the global routes, where the nets that repair added get their real length
    # Repair sized its own buffers' nets from their pins' places. On gate-2 one such net ran round a macro row and
    # ended at 336 fF against a limit of 300. The hold buffers are freed for it and for the hold repair after it,
    # since repair cannot put a buffer in front of a dont_touch load (RSZ-3006), and held again after.
    estimate_parasitics -global_routing
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] && [string match hold* [$inst getName]]} {
            $inst setDoNotTouch 0
            lappend held $inst
        }
    }
    set existing [dict create]
    foreach inst [$block getInsts] {
        dict set existing [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20

    # Repair hold again after the slew repair, which can speed a path that the ECO stage's hold repair had held
    # On gds-29b's layout a load_slew buffer that the slew repair put on the address of vault 1's write data
    # queue macro left that macro's A_ADDR[5] at -0.007 ns of hold at the fast corner at sign-off.
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1

    # Add spare groups for the cells that these repairs placed out of reach of every group
    # On gds-29b's layout the slew repair put a buffer on cube_id[0] at the core's south edge, 412 um from the
    # nearest group, which the own spares check failed.
    add_spare_groups ECO_route
    set locked {}
    set changed_cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $existing $name] && [dict get $existing $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] == "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            incr changed_cells
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_eco_repair.rpt
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    puts "ECO: $changed_cells cells added or resized on the global routes"

    # Repair antennas on the global routes with margin, as the route stage does, since the router adds length after
    # global routing. Without this, gds-29a's new routes left 14 gate pins at 95% or more of a limit; one of them,
    # hold20253/A, had 194 times its gate area of Metal2 on its own island, and the antenna ECO's diode beside it
    # joined the net only on Metal3, which left the pin at 95.2%.
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    global_connect
    check_placement -verbose

    detailed_route -output_drc $out_dir/reports/eco_drc.rpt -verbose 1

    # Repair antennas on the new wires, and route again until none is left
    # Each route can lengthen other nets past the rule, which left two nets over it on rel-1 after one round.
    for {set round 0} {$round < 4 && [check_antennas] > 0} {incr round} {
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        detailed_route -output_drc $out_dir/reports/eco_drc.rpt -verbose 1
    }
    global_connect
    check_antennas -report_file $out_dir/reports/antenna_eco.rpt
}

# Write the database before extraction, which drops the router's patches
write_db $out_dir/eco.odb.part
extract_routed repaired
report_corner_slack repaired
puts "ECO: [open_items] timing and electrical violations after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $out_dir/reports/eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end > $out_dir/reports/eco_hold.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -format end >> $out_dir/reports/eco_hold.rpt
puts "ECO: [llength [$block getInsts]] instances"
file rename -force $out_dir/eco.odb.part $out_dir/eco.odb
