# Extraction and open items for the repair after routing

# Extract the routed wires with the kit's rules, and time each corner on them at sign-off's capacitance scale
# The rules are nominal. Sign-off reads them at 1.12 times the capacitance at the slow corner and 0.88 at the fast
# one, so each corner gets a copy with that unit.
proc extract_routed {name} {
    global out_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $out_dir/$name.spef
    foreach {corner unit} {slow 1.12 fast 0.88} {
        exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $unit PF/" $out_dir/$name.spef > $out_dir/$name.$corner.spef
        read_spef -corner $corner $out_dir/$name.$corner.spef
    }
}

# Return the register clock pins whose slew at the slow corner would break sign-off's 150 ps at the typical one
# The slow corner's clock edges are about 1.45 times the typical ones, so 0.15 ns leaves some margin.
proc slow_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > 0.15} {
            lappend pins $pin
        }
    }
    return $pins
}

# Count what is left to repair: antenna violations, negative slack at either corner, and slew, capacitance or
# fanout over a limit
# The output pads carry the board's load beyond their own limits, which no repair can change, so they are left out.
proc open_items {} {
    global out_dir
    set count [check_antennas -report_file $out_dir/reports/antenna_eco.rpt]
    foreach corner {slow fast} {
        foreach path_delay {max min} {
            incr count [llength [find_timing_paths -path_delay $path_delay -scenes $corner \
                -group_path_count 1000000 -slack_max 0]]
        }
    }
    incr count [llength [slow_clock_pins]]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/eco_drv.rpt
    set report [open $out_dir/reports/eco_drv.rpt]
    foreach line [split [read $report] \n] {
        if {[string match *VIOLATED* $line] && ![string match u_pad_*/pad* [string trim $line]]} {
            incr count
        }
    }
    close $report
    return $count
}
