# Hold repair in shift mode after the functional repair

source [file dirname [info script]]/corners.tcl

# Read the shift constraints, with the routed wires on every net that the functional repair left alone
# The functional repair times func mode only. On gate-2 the full re-route after it moved a scan path into the
# downstream receiver's registers, which reach clk_core through the test clock multiplexer, from +0.05 to -0.06 ns
# at the slow corner. Nets that the repair added or split get placement estimates, and the routed file's entries
# for removed nets are warned about and skipped.
set ::clock_tree_built 1
read_sdc constraints/hornpipe_shift.sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement
read_spef -corner slow $out_dir/routed.slow.spef
read_spef -corner fast $out_dir/routed.fast.spef
report_corner_slack shift

# Repair hold at both corners with a margin for the re-route, then legalize the new buffers alone
# A margin of 0.1 ns took 42 endpoints of gate-2 at the fast corner, and 0.12 ns took 352. The earlier hold
# buffers are freed for it, since repair cannot put a buffer in front of a dont_touch load (RSZ-3009).
set existing [dict create]
set held {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
    if {[$inst isDoNotTouch] && [string match hold* [$inst getName]]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
}
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 2
set locked {}
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        lappend added $inst
    } elseif {[$inst getPlacementStatus] == "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Keep every hold buffer from the functional repair on the global routes, which would size them down
foreach inst [concat $held $added] {
    $inst setDoNotTouch 1
}
puts "Shift hold: [llength $added] hold buffers added after the functional repair"
report_corner_slack shift_repaired
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $out_dir/reports/eco_shift_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end > $out_dir/reports/eco_shift_hold.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -format end >> $out_dir/reports/eco_shift_hold.rpt

set handle [open $out_dir/eco_shift.changed w]
puts $handle [expr {[llength $added] > 0}]
close $handle
write_db $out_dir/eco_shift.odb
