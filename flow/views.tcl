# Hand-off views

set kit $::env(PDK_ROOT)/ihp-sg13g2
set views_dir $::env(VIEWS_OUT)
set view $::env(VIEW)
set_thread_count $::env(THREADS)

read_db $::env(VIEWS_IN)
set block [ord::get_db_block]
set top [$block getName]

# Netlist and abstract
if {$view eq "netlist"} {
    set fill {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
    write_verilog -remove_cells $fill $views_dir/$top.v
    set count 0
    foreach inst [$block getInsts] {
        incr count [expr {[[$inst getMaster] getName] ni $fill}]
    }
    puts "Views: netlist $count instances, without fill cells"
    exit
}
if {$view eq "lef"} {
    set die [$block getDieArea]

    # Block every routing layer over the whole die
    # The bond pads, seal ring and metal fill are added in the GDS alone, so the database leaves the outer band empty.
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
        }
    }
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
    puts [format "Views: abstract %.1f x %.1f um, %d ports" [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}] \
        [llength [$block getBTerms]]]
    exit
}

# Pinout: every pad with its side, order, port and pad pin, to which scripts/pinout.py adds the bond pads
# West and east pads run north to south and north and south pads west to east, as in the plan's pinout table.
if {$view eq "pinout"} {
    set die [$block getDieArea]
    set supplies {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
    set pads {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set edges [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
            south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
        set side [lindex [lsort -stride 2 -index 1 -real $edges] 0]
        set pin "-"
        if {$type eq "PAD_POWER"} {
            if {![dict exists $supplies [$master getName]]} {
                error "Views: supply pad [$inst getName] of unknown cell [$master getName]"
            }
            set port [dict get $supplies [$master getName]]
            set direction supply
        } else {
            set iterm [$inst findITerm pad]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
            if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
                error "Views: pad [$inst getName] has no port on its pad pin"
            }
            set bterm [lindex [$net getBTerms] 0]
            set port [$bterm getName]
            set direction [string tolower [$bterm getIoType]]
            foreach bpin [$bterm getBPins] {
                foreach shape [$bpin getBoxes] {
                    set pin [format "%s %.3f %.3f %.3f %.3f" [[$shape getTechLayer] getName] [expr {[$shape xMin] / 1000.0}] \
                        [expr {[$shape yMin] / 1000.0}] [expr {[$shape xMax] / 1000.0}] [expr {[$shape yMax] / 1000.0}]]
                }
            }
        }
        set key [expr {$side in {west east} ? -$y : $x}]
        lappend pads [list $side $key [$inst getName] [$master getName] $port $direction $x $y $pin]
    }
    set file [open $views_dir/pinout_pads.csv w]
    puts $file "# Pinout of $top from [file tail $::env(VIEWS_IN)]; written by flow/views.tcl"
    puts $file "side,order,pad,cell,port,direction,x_um,y_um,pin_layer,pin_x0_um,pin_y0_um,pin_x1_um,pin_y1_um"
    set counts {}
    foreach side {west east north south} {
        set order 0
        foreach pad [lsort -real -index 1 [lsearch -all -inline -index 0 $pads $side]] {
            lassign $pad side key name cell port direction x y pin
            incr order
            set pin_fields [expr {$pin eq "-" ? ",,,," : [join $pin ,]}]
            puts $file [format "%s,%d,%s,%s,%s,%s,%.3f,%.3f,%s" $side $order $name $cell $port $direction \
                [expr {$x / 1000.0}] [expr {$y / 1000.0}] $pin_fields]
        }
        lappend counts "$side $order"
    }
    close $file
    puts "Views: pinout [llength $pads] pads ([join $counts {, }])"
    exit
}

# Corner files
set corners {
    slow_1p08V_125C {io slow_1p08V_3p0V_125C sram slow_1p08V_125C cap 1.12}
    typ_1p20V_25C {io typ_1p2V_3p3V_25C sram typ_1p20V_25C cap 1.0}
    fast_1p32V_m40C {io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C cap 0.88}
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow_1p08V_125C"}]
if {![dict exists $corners $corner]} {
    error "Views: unknown corner $corner"
}
set files [dict get $corners $corner]

# Extract wires with the kit's nominal rules, with capacitance scaled for the corner
# The kit's min, nom and max magic rule files gave 2.4 to 3.4 times the nominal rules' wire capacitance here.
# The flow's wire estimate left 2 ohms on Via1 to Via4, so put back the kit's 20 ohms a cut from its technology LEF.
if {$view eq "spef"} {
    foreach layer {Via1 Via2 Via3 Via4} {
        [[ord::get_db_tech] findLayer $layer] setResistance 20.0
    }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set scale [dict get $files cap]
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $views_dir/${top}_$corner.spef
    puts "Views: $corner parasitics, capacitance times $scale"
    exit
}

# Read the corner's timing views
read_liberty $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/libs.ref/sg13g2_io/lib/sg13g2_io_[dict get $files io].lib
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [[$inst getMaster] getName]
    }
}
foreach macro [lsort -unique $macros] {
    read_liberty $kit/libs.ref/sg13g2_sram/lib/${macro}_[dict get $files sram].lib
}

# Write a mode's constraints as read on the built tree
if {$view eq "sdc"} {
    set mode $::env(MODE)
    set ::clock_tree_built 1
    read_sdc constraints/hornpipe_$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views_dir/${top}_$mode.sdc
    puts "Views: $mode constraints, [llength [all_clocks]] clocks"
    exit
}

# Read func mode without the board driver
# write_timing_model keeps set_driving_cell and adds the driver's delay to every arc, the clock's as well.
if {$view eq "lib"} {
    rename set_driving_cell set_driving_cell_board
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc constraints/hornpipe_func.sdc
    rename set_driving_cell {}
    rename set_driving_cell_board set_driving_cell
    set_propagated_clock [all_clocks]

    # Time on the corner's extracted wires
    read_spef $views_dir/${top}_$corner.spef
    report_parasitic_annotation
    puts [format "Views: %s setup %.3f ns, hold %.3f ns in func mode" $corner [sta::worst_slack -max] \
        [sta::worst_slack -min]]

    # Drop the forwarded clocks
    # On its own port a generated clock gives that port arcs from itself, so time the ports from us_rx_clk instead.
    delete_generated_clock [get_clocks {clk_us_tx clk_ds_tx}]

    # Find clock edges after which an output makes only one transition
    # write_timing_model writes both tables of a clocked output arc, and the one with no path holds a stray value.
    set one_sided {}
    foreach port [get_ports -filter "direction == output"] {
        with_output_to_variable arrivals [list report_arrival [get_full_name $port]]
        if {[string trim $arrivals] eq ""} {
            error "Views: no arrival at [get_full_name $port]"
        }
        foreach line [split [string trim $arrivals] "\n"] {
            if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge \
                    rise_min rise_max fall_min fall_max]} {
                error "Views: unexpected arrival line at [get_full_name $port]: $line"
            }
            set edge [expr {$edge eq "^" ? "rising" : "falling"}]
            set clock_port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
            foreach transition {rise fall} arrival [list $rise_max $fall_max] {
                if {$arrival eq "---"} {
                    lappend one_sided [get_full_name $port] $clock_port $edge $transition
                }
            }
        }
    }

    write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib

    # Turn the supply ports into power pins, and end the area line
    set handle [open $views_dir/${top}_$corner.lib]
    set model [read $handle]
    close $handle
    set edits [regsub {\n *nom_voltage *: *([0-9.]+);} $model \
        "&\n  voltage_map (VDD, \\1);\n  voltage_map (VSS, 0.0);" model]
    foreach {pin type} {VDD primary_power VSS primary_ground} {
        set pattern [format {pin\("%s"\) \{[^\}]*\}} $pin]
        set power_pin [format "pg_pin(\"%s\") \{\n      voltage_name : %s;\n      pg_type : %s;\n    \}" \
            $pin $pin $type]
        incr edits [regsub $pattern $model $power_pin model]
    }
    incr edits [regsub {(\n *area : [0-9.]+) *\n} $model "\\1;\n" model]
    if {$edits != 4} {
        error "Views: $corner timing model has an unexpected layout, $edits of 4 edits made"
    }

    # Remove the stray tables
    foreach {port clock_port edge transition} $one_sided {
        set start [string first "pin(\"$port\") \{" $model]
        set end [string first "\n    \}" $model $start]
        set header [format {timing\(\) \{\s*related_pin : "%s";\s*timing_type : %s_edge;} $clock_port $edge]
        if {$start < 0 || ![regexp -indices -start $start $header $model arc] || [lindex $arc 0] > $end} {
            error "Views: no $edge-edge arc from $clock_port to $port in the timing model"
        }
        set arc_end [string first "\n      \}" $model [lindex $arc 1]]
        set arc_text [string range $model [lindex $arc 0] $arc_end]
        set tables [format {\n *(cell_%s|%s_transition)\([^)]*\) \{[^\}]*\}} $transition $transition]
        if {[regsub -all $tables $arc_text "" arc_text] != 2} {
            error "Views: $edge-edge arc from $clock_port to $port has an unexpected layout"
        }
        set model [string replace $model [lindex $arc 0] $arc_end $arc_text]
    }
    set handle [open $views_dir/${top}_$corner.lib w]
    puts -nonewline $handle $model
    close $handle
    puts [format "Views: %s timing model, %d arcs, %d of them one-sided" $corner [regexp -all {timing\(\)} $model] \
        [expr {[llength $one_sided] / 4}]]
    exit
}

error "Views: unknown view $view"
