# Repair on extracted parasitics after detailed routing

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/spare_groups.tcl
source [file dirname [info script]]/rebuffer_chains.tcl

set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# Leave the forwarded-clock ports to single-corner timing, as in the clock tree stage
set_false_path -to [get_clocks {clk_us_tx clk_ds_tx}]
set_wire_parasitics
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

source [file dirname [info script]]/eco_checks.tcl

# Keep the routed database as it is, in case nothing needs repair
# Extraction drops the router's patches (Metal2 to Metal4 minimum area), so every database is written before it,
# under a partial name that becomes the checkpoint only once the repair has ended.
write_db $out_dir/eco_func.odb.part
extract_routed routed
report_corner_slack routed

set open [open_items]
puts "ECO: $open timing and electrical violations after routing"

if {$open > 0} {
    # Note every cell's master, to find what the repair changed
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # Give repair placement estimates for the nets that it changes, and the extracted wires for the rest
    estimate_parasitics -placement
    read_spef -corner slow $out_dir/routed.slow.spef
    read_spef -corner fast $out_dir/routed.fast.spef

    # Legalize once with every cell locked, which readies the detailed placer that insert_buffer calls
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] == "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # Remove any chain of repair buffers left, as the route stage does after its repair
    remove_rebuffer_chains ECO

    # Buffer the core side of each input pad whose net breaks the pad's slew limit, beside its nearest load
    # Repair leaves nets that a pad drives alone.
    set pad_buffers 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_IOPadIn" ||
                [get_property [get_pins [$inst getName]/p2c] slew_max] <= 1.0} {
            continue
        }
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/p2c]] \
            -filter "direction == input"]
        set pad_box [$inst getBBox]
        set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
        set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
        set nearest inf
        foreach load $loads {
            lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
            set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            }
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location $location \
            -buffer_name pad_buffer_$pad_buffers -net_name pad_buffer_net_$pad_buffers
        incr pad_buffers
    }
    puts "ECO: $pad_buffers input pads buffered"

    # Put a large buffer beside each small one that drives an output pad over a long wire
    # In shift the SPI output leaves through its 16 mA pad into 10 pF within 20 ns of its falling-edge register, and
    # a small buffer's slow edge at the pad costs that path about half a nanosecond.
    set pad_drivers 0
    set moved_drivers [dict create]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_IOPadOut* [[$inst getMaster] getName]]} {
            continue
        }
        set driver [[[$inst findITerm c2p] getNet] getFirstOutput]
        if {$driver == "NULL"} {
            continue
        }
        set driver_inst [$driver getInst]
        set driver_master [[$driver_inst getMaster] getName]
        if {![regexp {^sg13g2_buf_[124]$} $driver_master]} {
            continue
        }

        # Treat every driver that a flip-flop feeds, and any other with a slow edge
        # A driver with a fast edge can still sit far from its flip-flop. On fix-2 the SPI output's sg13g2_buf_4 had a
        # 0.246 ns edge, under the 0.25 ns bar, but lay 519 um from its register, whose output then drove 148 fF, and
        # the shift-mode output missed setup by 0.47 ns.
        set source [[[$driver_inst findITerm A] getNet] getFirstOutput]
        set from_flop [expr {$source != "NULL" && [[[$source getInst] getMaster] isSequential]}]
        if {!$from_flop && [get_property [get_pins [$driver_inst getName]/X] slew_max] <= 0.25} {
            continue
        }

        # A medium driver gets a larger buffer than a small one: on gate-2 the SPI output's sg13g2_buf_4 gave the pad
        # a 0.34 ns edge, which cost the shift-mode output about 0.3 ns against rel-6's sg13g2_buf_8.
        set buffer_cell [expr {$driver_master eq "sg13g2_buf_4" ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
        lassign [$driver_inst getLocation] x y

        # Move a driver that a flip-flop feeds beside the flip-flop, so that the flip-flop's output wire stays short
        # On rel-7 the SPI output register drove 91 fF to its pad driver 236 um away and to a scan input, and the
        # shift-mode output missed setup by 0.004 ns. The move waits for the legalization below, since timing
        # commands stop on a moved cell's parasitics (EST-0104).
        if {$from_flop} {
            lassign [[$source getInst] getLocation] x y
            dict set moved_drivers [$driver_inst getName] [list $x $y]
        }
        insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$inst getName]/c2p] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name pad_driver_$pad_drivers -net_name pad_driver_net_$pad_drivers
        incr pad_drivers
    }
    puts "ECO: $pad_drivers output pads given a large driver"

    # Put a buffer beside each group of clock pins with a slow edge, eight pins at most
    # Leaf nets whose flops lie on both sides of a macro are routed around it, up to 1 mm for 300 um of placement.
    set clusters [dict create]
    foreach pin [slow_clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        dict lappend clusters "[[$iterm getNet] getName] [expr {$x / (40 * $dbu)}] [expr {$y / (40 * $dbu)}]" \
            [list $pin $x $y]
    }
    set sink_buffers 0
    dict for {key members} $clusters {
        for {set start 0} {$start < [llength $members]} {incr start 8} {
            set chunk [lrange $members $start [expr {$start + 7}]]
            set sum_x 0.0
            set sum_y 0.0
            set pins {}
            foreach member $chunk {
                lassign $member pin x y
                lappend pins $pin
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set location [list [expr {$sum_x / [llength $chunk] / $dbu}] [expr {$sum_y / [llength $chunk] / $dbu}]]
            set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
                -location $location -buffer_name eco_clock_buffer_$sink_buffers \
                -net_name eco_clock_net_$sink_buffers]]
            [[$buffer findITerm X] getNet] setSigType CLOCK
            incr sink_buffers
        }
    }
    puts "ECO: $sink_buffers buffers beside clock pins with slow edges"

    # Free the shift-mode hold buffers for the long-net buffers and the electrical repair
    # On rel-5 repair stopped on an input pad's net (RSZ-3006), since a buffer in front of loads cannot take a
    # dont_touch load. Timing repair below sees func mode only, so the buffers are held again before it.
    set shift_hold_buffers {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] && [string match hold* [$inst getName]]} {
            $inst setDoNotTouch 0
            lappend shift_hold_buffers $inst
        }
    }

    # Put a large buffer beside each small driver whose routed load is at least half its limit
    # Repair sizes a net from its pins' places, so a net that runs round a macro row carries several times the
    # load that repair sees. On rel-5 two byte-buffer clock-gate enables ended at 335 fF on nor2_2 cells against
    # 300, and on gate-1 one ended at 294 fF on a nor2_1 with a 3.7 ns edge, after the re-route below had lengthened
    # it from 190. Hold buffers and delay cells keep their own load, and clock nets have their own step above.
    set long_nets [exec awk {
        FNR == NR && /^ *cell *\(/ {gsub(/[()"]/, " "); cell = $2}
        FNR == NR && /max_capacitance/ {gsub(/;/, ""); if (!(cell in limit)) limit[cell] = $3}
        FNR == NR {next}
        /^\*[0-9]+ / && NF == 2 {name[$1] = $2}
        /^\*D_NET/ {load = $3 * 1.12}
        /^\*I .* O / {
            split($2, pin, ":")
            for (i = 1; i < NF; i++) {
                if ($i == "*D" && ($(i + 1) in limit) && load > 0.5 * limit[$(i + 1)]) {
                    print name[pin[1]], pin[2], $(i + 1), load
                }
            }
        }
    } $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $out_dir/routed.spef]
    set long_net_buffers {}
    foreach line [split [string trim $long_nets] \n] {
        # Keep the escapes on brackets, which the database's names carry too
        if {![regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> inst_name pin_name master load]} {
            error "ECO: cannot read the extracted driver line '$line'"
        }
        if {[string match sg13g2_dlygate* $master] || [string match hold* $inst_name]} {
            continue
        }
        regsub -all {\\([^\[\]])} $inst_name {\1} inst_name
        set inst [$block findInst $inst_name]
        if {$inst == "NULL"} {
            error "ECO: extracted driver $inst_name is not in the design"
        }
        set net [[$inst findITerm $pin_name] getNet]
        if {[$net getSigType] eq "CLOCK"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        lassign [$inst getLocation] x y
        set index [llength $long_net_buffers]
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name long_net_buffer_$index -net_name long_net_$index]]
        $buffer setDoNotTouch 1
        lappend long_net_buffers $buffer
        puts [format "ECO: %s/%s (%s) drives %.0f fF, buffered" $inst_name $pin_name $master [expr {$load * 1000}]]
    }
    puts "ECO: [llength $long_net_buffers] long nets buffered"

    # Repair with margins for the full re-route below, which on rel-1's database left the clock-gate enables 0.4 ns
    # over the slew limit after a repair at 10%, and two hold paths 0.07 ns short after a repair at 0.05 ns. On rel-5
    # a hold margin of 0.15 ns found 1,482 endpoints and ran out of buffers (RSZ-0060) at 2% of the instances.
    # Repair then legalizes with the unchanged cells locked, so that only new and resized cells move.
    repair_design -slew_margin 40 -cap_margin 30
    foreach inst $shift_hold_buffers {
        $inst setDoNotTouch 1
    }
    repair_timing -setup -setup_margin 0.02 -skip_pin_swap

    # Free the long-net buffers and the shift-mode hold buffers for hold repair, which cannot put a buffer in front
    # of a dont_touch load (RSZ-3009)
    # On gds-26d repair stopped on a byte buffer flop whose scan output feeds a shift-mode hold buffer. Hold
    # repair only adds buffers, so the shift-mode buffers are held again after it for the later setup repairs.
    foreach buffer [concat $long_net_buffers $shift_hold_buffers] {
        $buffer setDoNotTouch 0
    }
    repair_timing -hold -hold_margin 0.1 -max_buffer_percent 5
    foreach inst $shift_hold_buffers {
        $inst setDoNotTouch 1
    }

    # Add spare groups for repair buffers placed out of reach of every group
    add_spare_groups ECO
    dict for {name location} $moved_drivers {
        [$block findInst $name] setLocation {*}$location
    }
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] == "PLACED" && [dict exists $masters $name] &&
                [dict get $masters $name] eq [[$inst getMaster] getName] && ![dict exists $moved_drivers $name]} {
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

    # Hand the repaired placement to the shift-mode hold repair, and the re-route after it
    write_db $out_dir/eco_func.odb.part
}
set handle [open $out_dir/eco_func.changed w]
puts $handle [expr {$open > 0}]
close $handle
file rename -force $out_dir/eco_func.odb.part $out_dir/eco_func.odb
