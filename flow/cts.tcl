# Clock tree synthesis

source [file dirname [info script]]/corners.tcl

read_flow_constraints
set_wire_parasitics
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Give every tie cell only loads within 20 um of it, eight at most and three on macro pins
# Tie nets are constant, so repair leaves them alone, and a tie on many macro pins breaks their slew limit.
# A macro pin is placed by its own position, since the macro's origin lies at its far corner, away from the logic.
set ties 0
foreach net [$block getNets] {
    set driver NULL
    set loads {}
    set spare 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} && [$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
            set spare [expr {$spare || [[$iterm getInst] isDoNotTouch]}]
        }
    }
    if {$driver == "NULL" || [llength $loads] == 0 || $spare} {
        continue
    }
    set groups [dict create]
    foreach iterm $loads {
        if {[[[$iterm getInst] getMaster] getType] == "BLOCK"} {
            lassign [$iterm getAvgXY] found x y
        } else {
            lassign [[$iterm getInst] getLocation] x y
        }
        dict lappend groups "[expr {$x / (20 * $dbu)}],[expr {$y / (20 * $dbu)}]" [list $iterm $x $y]
    }
    set first 1
    foreach key [dict keys $groups] {
        set members [dict get $groups $key]
        set size 8
        foreach member $members {
            if {[[[[lindex $member 0] getInst] getMaster] getType] == "BLOCK"} {
                set size 3
            }
        }
        for {set start 0} {$start < [llength $members]} {incr start $size} {
            set chunk [lrange $members $start [expr {$start + $size - 1}]]
            lassign [lindex $chunk 0] anchor x y
            if {$first} {
                [$driver getInst] setLocation $x $y
                set first 0
                foreach member [lrange $members $size end] {
                    [lindex $member 0] disconnect
                }
                foreach other [dict keys $groups] {
                    if {$other != $key} {
                        foreach member [dict get $groups $other] {
                            [lindex $member 0] disconnect
                        }
                    }
                }
                continue
            }
            set tie [odb::dbInst_create $block [[$driver getInst] getMaster] "tie_local_$ties"]
            set tie_net [odb::dbNet_create $block "tie_local_${ties}_net"]
            [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
            foreach member $chunk {
                [lindex $member 0] connect $tie_net
            }
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            incr ties
        }
    }
}
puts "Clock tree: $ties tie cells added beside their loads"
global_connect
detailed_placement

# Give each transmitter's output registers and forwarded clock pad their own inverters, placed among them
# Synthesis shares one inverter between both transmitters, whose tree then spans the die and clocks the far
# transmitter's registers 1 ns after the near one's. Two inverters a side keep the kit's fanout limit of 8.
# The BIST result register drives the upstream data pads in bist mode, so it joins the upstream group.
set inverter_master [[ord::get_db] findMaster sg13g2_inv_4]
set forwarded_net [[sta::sta_to_db_pin [get_pins u_pad_us_tx_clk/c2p]] getNet]
set shared_inverter [[$forwarded_net getFirstOutput] getInst]
set clock_net [[$shared_inverter findITerm A] getNet]
set transmit_inverters {}
foreach {side pad} {us u_pad_us_tx_clk ds u_pad_ds_tx_clk} {
    set members {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$forwarded_net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isOutputSignal] || !($name eq $pad || [string match "u_core.${side}_tx_*" $name] ||
                [string match "u_core.u_${side}_tx.*" $name] ||
                ($side eq "us" && [string match "u_core.bist_result_shown*" $name]))} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        if {$name eq $pad} {
            lassign [$iterm getAvgXY] found x y
        }
        lappend members $iterm
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set count [expr {int(ceil([llength $members] / 8.0))}]
    set size [expr {int(ceil([llength $members] / double($count)))}]
    for {set index 0} {$index < $count} {incr index} {
        set inverter [odb::dbInst_create $block $inverter_master "${side}_tx_clock_$index"]
        set inverter_net [odb::dbNet_create $block "${side}_tx_clock_${index}_net"]
        $inverter_net setSigType CLOCK
        [$inverter findITerm A] connect $clock_net
        [$inverter findITerm Y] connect $inverter_net
        foreach iterm [lrange $members [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] {
            $iterm disconnect
            $iterm connect $inverter_net
        }
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        lappend transmit_inverters $inverter
    }
    puts "Clock tree: [llength $members] $side transmit clock loads on $count inverters"
}
if {[llength [$forwarded_net getITerms]] == 1} {
    odb::dbInst_destroy $shared_inverter
    odb::dbNet_destroy $forwarded_net
    puts "Clock tree: shared transmit inverter removed"
}
global_connect
detailed_placement

# Move each clock gate onto the row of its registers, beside the one nearest their middle
# The placer leaves a gate by the logic of its enable, up to 490 um from its registers and often across a macro
# row from them. Its branch then detours round the macro, and the repair after routing buffered the slow edges,
# which left bank capture registers 1.5 ns behind the mean clock arrival in shift. The enable is a data net,
# which repair buffers.
set moved_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
        continue
    }
    set sinks {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks [[$iterm getInst] getLocation]
        }
    }
    if {[llength $sinks] == 0} {
        continue
    }
    set middle_x [lindex [lsort -integer [lmap sink $sinks {lindex $sink 0}]] [expr {[llength $sinks] / 2}]]
    set middle_y [lindex [lsort -integer [lmap sink $sinks {lindex $sink 1}]] [expr {[llength $sinks] / 2}]]
    set best inf
    foreach sink $sinks {
        set distance [expr {abs([lindex $sink 0] - $middle_x) + abs([lindex $sink 1] - $middle_y)}]
        if {$distance < $best} {
            set best $distance
            set target $sink
        }
    }
    lassign [$inst getLocation] x y
    if {abs($x - $middle_x) + abs($y - $middle_y) > 40 * $dbu} {
        $inst setLocation {*}$target
        incr moved_gates
    }
}
detailed_placement
puts "Clock tree: $moved_gates clock gates moved beside their registers"

# Build the trees
# The kit's fanout limit of 8 binds clock nets too, so leaves are clustered by 8 at most.
# Level balancing keeps branches behind clock gates and test muxes level with free branches.
# The tree gets no non-default rule, because repair after it can stop on one (ODB-0445).
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -macro_clustering_size 4 -distance_between_buffers 100 -balance_levels \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
    -repair_clock_nets -apply_ndr none

# Split clock drivers with more than eight loads into copies on the same input, so the branches stay level
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK"} {
        continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver == "NULL" || [llength $loads] <= 8} {
        continue
    }
    set driver_inst [$driver getInst]
    set inputs {}
    foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        puts "Clock tree: [$driver_inst getName] drives [llength $loads] loads and is no buffer"
        continue
    }
    set input [lindex $inputs 0]
    set located {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend located [list $iterm $x]
    }
    set located [lsort -integer -index 1 $located]
    set groups [expr {int(ceil([llength $located] / 8.0))}]
    set size [expr {int(ceil([llength $located] / double($groups)))}]
    for {set start $size} {$start < [llength $located]} {incr start $size} {
        set copy [odb::dbInst_create $block [$driver_inst getMaster] "[$driver_inst getName]_split_$split"]
        set copy_net [odb::dbNet_create $block "[$net getName]_split_$split"]
        $copy_net setSigType CLOCK
        [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
        [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
        foreach member [lrange $located $start [expr {$start + $size - 1}]] {
            [lindex $member 0] disconnect
            [lindex $member 0] connect $copy_net
        }
        lassign [$driver_inst getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr split
    }
}
puts "Clock tree: $split clock drivers added for fanout"
global_connect

# Legalize the tree
set_placement_padding -global -left 1 -right 1
detailed_placement
write_db $out_dir/cts_tree.odb

# Read the constraints again, so that port budgets follow the built tree
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# Leave the forwarded-clock ports to single-corner timing
# With two corners loaded, a generated clock's latency mixes them, so these ports read several ns wrong both ways.
set_false_path -to [get_clocks {clk_us_tx clk_ds_tx}]
estimate_parasitics -placement

# Look up timing pins of register clock pins by their database pins
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [sta::sta_to_db_pin $pin] $pin
}

# Collect the register clock pins below a clock net, each with whether an inverter lies on the way
proc clock_sinks {net inverted} {
    global clock_pins
    set sinks {}
    if {$net == "NULL"} {
        return $sinks
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
            set next [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
            if {$next != "NULL"} {
                lappend sinks {*}[clock_sinks $next [expr {$kind eq "inv" ? !$inverted : $inverted}]]
            }
        } elseif {[regexp {^sg13g2_s?lgcp_1$} $master]} {
            lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet] $inverted]
        } elseif {[dict exists $clock_pins $iterm]} {
            lappend sinks [list [dict get $clock_pins $iterm] $inverted]
        }
    }
    return $sinks
}

# Return the net that feeds the tree buffer driving a net, or NULL at the top of the tree
proc parent_net {net} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
        return NULL
    }
    return [[[$driver getInst] findITerm A] getNet]
}

proc mean_arrival {pins edge} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_$edge]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Find the mean rising arrival of clk_core's registers and the time of its falling edge
set clock_pad_iterm [lindex [[[$block findBTerm us_rx_clk] getNet] getITerms] 0]
set root_net [[[$clock_pad_iterm getInst] findITerm p2c] getNet]
set rising_pins {}
foreach sink [clock_sinks $root_net 0] {
    if {![lindex $sink 1]} {
        lappend rising_pins [lindex $sink 0]
    }
}
set rising_mean [mean_arrival $rising_pins rise]
set fall_edge [lindex [[get_clocks clk_core] waveform] end]
if {$fall_edge < 1e-3} {
    set fall_edge [expr {$fall_edge * 1e9}]
}
puts [format "Clock tree: %d rising clk_core registers, mean arrival %.3f ns, falling edge at %.3f ns" \
    [llength $rising_pins] $rising_mean $fall_edge]

# Collect the inverter and multiplexer inputs that clk_core's buffers feed
proc tree_taps {net} {
    set found {}
    if {$net == "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_buf_\d+$} $master]} {
            lappend found {*}[tree_taps [[$inst findITerm X] getNet]]
        } elseif {[regexp {^sg13g2_inv_\d+$} $master] || $master eq "sg13g2_mux2_2"} {
            lappend found $iterm
        }
    }
    return $found
}

# Find each tap that feeds falling-edge registers, the transmit inverters and the shared one left over, and
# the clock multiplexers, whose test input carries clk_core into the SPI and downstream receive trees in shift
set taps {}
foreach iterm [tree_taps $root_net] {
    set inst [$iterm getInst]
    set mux [expr {[[$inst getMaster] getName] eq "sg13g2_mux2_2"}]
    set sinks {}
    foreach sink [clock_sinks [[$inst findITerm [expr {$mux ? "X" : "Y"}]] getNet] [expr {!$mux}]] {
        if {$mux || [lindex $sink 1]} {
            lappend sinks $sink
        }
    }
    if {[llength $sinks]} {
        lappend taps [list $iterm $sinks [expr {$mux ? $inst : "NULL"}]]
    }
}

# Return a tap's registers' mean arrival, each from the clk_core edge that it captures on
# Behind a multiplexer the registers are timed on their own clock, from the multiplexer's other input.
proc tap_arrival {tap} {
    global fall_edge
    lassign $tap iterm sinks mux
    set sum 0.0
    foreach sink $sinks {
        lassign $sink pin inverted
        set edge [expr {$inverted ? "fall" : "rise"}]
        set arrival [get_property $pin arrival_max_rise]
        if {$inverted} {
            set arrival [expr {$arrival - $fall_edge}]
        }
        if {$mux != "NULL"} {
            set name [$mux getName]
            set arrival [expr {$arrival + [get_property [get_pins $name/A1] arrival_max_$edge] \
                - [get_property [get_pins $name/A0] arrival_max_$edge]}]
        }
        set sum [expr {$sum + $arrival}]
    }
    return [expr {$sum / [llength $sinks]}]
}

# Move each tap up the tree until its registers arrive within 0.3 ns of the mean, aiming at 0.1 ns past it
# A falling edge leaves the clock pad 0.6 ns after a rising one at the slow corner, and shift mode holds every
# register to 1.2 ns of the mean, the port registers of func mode to 0.5 ns. The first move goes straight to the
# tree buffer whose edge comes early enough, and further moves go one buffer at a time.
foreach tap $taps {
    set iterm [lindex $tap 0]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set moves 0
    set arrival [tap_arrival $tap]
    set excess [expr {$arrival - $rising_mean - 0.1}]
    while {$arrival > $rising_mean + 0.3 && $moves < 12} {
        set net [$iterm getNet]
        set pin_arrival [get_property [get_pins $name] arrival_max_fall]
        set parent [parent_net $net]
        while {$parent != "NULL"} {
            set driver [[$parent getFirstOutput] getInst]
            set driver_arrival [get_property [get_pins [$driver getName]/X] arrival_max_fall]
            set net $parent
            incr moves
            set upper [parent_net $net]
            if {$pin_arrival - $driver_arrival >= $excess || $upper == "NULL" || $moves >= 12} {
                break
            }
            set parent $upper
        }
        if {$net == [$iterm getNet]} {
            break
        }
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
        set arrival [tap_arrival $tap]
        set excess [expr {$arrival - $rising_mean - 0.1}]
    }
    puts [format "Clock tree: %s moved up %d levels, %d registers at %.3f ns" $name $moves \
        [llength [lindex $tap 1]] $arrival]
}
estimate_parasitics -placement

# Put a buffer beside each group of clock pins that see more than 0.08 ns of slew, eight pins at most
# Sign-off holds clock pins to 150 ps at the typical corner, which some long leaves and clock gates miss, and the
# routed wires add up to 0.05 ns to the placement estimate.
set clusters [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= 0.08} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set key "[[$iterm getNet] getName] [expr {$x / (40 * $dbu)}] [expr {$y / (40 * $dbu)}]"
    dict lappend clusters $key [list $pin $x $y]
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
            -location $location -buffer_name clock_sink_buffer_$sink_buffers -net_name clock_sink_net_$sink_buffers]]
        [[$buffer findITerm X] getNet] setSigType CLOCK
        incr sink_buffers
    }
}
puts "Clock tree: $sink_buffers buffers added beside slow clock pins"
estimate_parasitics -placement

# Find the upstream input registers, and the port registers of the transmitters
set receive_pins {}
foreach path [find_timing_paths -from [get_ports {us_rx_data[*] us_rx_frame}] -path_delay max \
        -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint lib_pin_name] eq "D"} {
        lappend receive_pins [dict get $clock_pins [[[sta::sta_to_db_pin $endpoint] getInst] findITerm CLK]]
    }
}
set transmit_pins {}
foreach inverter $transmit_inverters {
    foreach sink [clock_sinks [[$inverter findITerm Y] getNet] 1] {
        lappend transmit_pins [lindex $sink 0]
    }
}

# Return the port registers' spread around their mean arrival, and how far the input registers lie before it
proc port_register_spread {receive_pins transmit_pins} {
    global fall_edge
    set arrivals {}
    foreach pin $receive_pins {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set receive_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    foreach pin $transmit_pins {
        lappend arrivals [expr {[get_property $pin arrival_max_rise] - $fall_edge}]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set spread 0.0
    foreach arrival $arrivals {
        set spread [expr {max($spread, abs($arrival - $mean))}]
    }
    return [list $spread [expr {$mean - $receive_mean}]]
}

# Delay the upstream input registers' clock, one buffer at a time, while they arrive early among the port
# registers
set stages 0
set receive_delays 0
lassign [port_register_spread $receive_pins $transmit_pins] spread lag
puts [format "Clock tree: port registers within %.3f ns of their mean, inputs %.3f ns early" $spread $lag]
while {$spread > 0.25 && $lag > 0.1 && $stages < 8} {
    set by_net [dict create]
    foreach pin $receive_pins {
        dict lappend by_net [[sta::sta_to_db_pin $pin] getNet] $pin
    }
    dict for {net pins} $by_net {
        for {set start 0} {$start < [llength $pins]} {incr start 8} {
            set chunk [lrange $pins $start [expr {$start + 7}]]
            lassign [[[sta::sta_to_db_pin [lindex $chunk 0]] getInst] getLocation] x y
            set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $chunk \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name receive_clock_delay_$receive_delays -net_name receive_clock_delay_net_$receive_delays]]
            [[$buffer findITerm X] getNet] setSigType CLOCK
            incr receive_delays
        }
    }
    incr stages
    estimate_parasitics -placement
    lassign [port_register_spread $receive_pins $transmit_pins] spread lag
    puts [format "Clock tree: %d delay stages, port registers within %.3f ns of their mean, inputs %.3f ns early" \
        $stages $spread $lag]
}

# Delay each transmit data output by delay cells and a buffer ahead of its pad, for output hold
# Data and forwarded clock leave through equal pads, whose falling edge is up to 0.6 ns faster than the rising one
# at the fast corner. The buffer drives the wire to the pad, which would slow a delay cell's edge and the pad's by
# 1.5 ns at the slow corner. The upstream outputs are held 1 ns tighter than the downstream ones for setup, so they
# get one long delay cell fewer.
set delay_cells 0
foreach pad [$block getInsts] {
    if {![regexp {^u_pad_(us|ds)_tx_(data_\d+|frame)$} [$pad getName]]} {
        continue
    }
    set pad_pin [$pad findITerm c2p]
    lassign [[[[$pad_pin getNet] getFirstOutput] getInst] getLocation] x y
    set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
    if {[string match u_pad_us_* [$pad getName]]} {
        set cells [lrange $cells 1 end]
    }
    foreach cell $cells {
        insert_buffer -buffer_cell $cell -load_pins [get_pins [$pad getName]/c2p] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name output_hold_$delay_cells -net_name output_hold_net_$delay_cells
        incr delay_cells
    }
}
puts "Clock tree: $delay_cells delay cells and buffers ahead of the transmit pads"
estimate_parasitics -placement

# Buffer every slow edge between the transmit registers and the delay cells, beside its driver
# These paths are left to single-corner timing above, so repair never sees them, and gates on them drive wires
# of several hundred um towards the pads.
set front {}
foreach pad [$block getInsts] {
    if {[regexp {^u_pad_(us|ds)_tx_(data_\d+|frame)$} [$pad getName]]} {
        lappend front [[$pad findITerm c2p] getNet]
    }
}
set seen [dict create]
set edge_buffers 0
for {set depth 0} {$depth < 10 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
        set driver [$net getFirstOutput]
        if {$driver == "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || ![$master isCore] || [string match sg13g2_tie* [$master getName]] ||
                [$net getSigType] == "CLOCK"} {
            continue
        }
        set output [get_pins -quiet [string map {[ \\[ ] \\]} "[$inst getName]/[[$driver getMTerm] getName]"]]
        if {[llength $output] == 1 && ![string match output_hold_* [$inst getName]] &&
                [llength [$net getITerms]] <= 9 && [get_property $output slew_max] > 0.3} {
            set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name transmit_edge_$edge_buffers -net_name transmit_edge_net_$edge_buffers
            incr edge_buffers
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
                lappend next [$iterm getNet]
            }
        }
    }
    set front $next
}
puts "Clock tree: $edge_buffers buffers on slow edges towards the transmit pads"
estimate_parasitics -placement

report_clock_skew
report_corner_slack tree

# Free the mode pins, so that repair buffers their long nets as it does scan enable
unset_case_analysis [get_ports {test_mode bist_mode}]
unset_case_analysis [get_pins {u_pad_test_mode/p2c u_pad_bist_mode/p2c}]

# Repair slew and capacitance left by the tree, then setup, then hold at both corners
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 20

# Legalize the repairs
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

report_clock_skew
report_corner_slack repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $out_dir/reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end > $out_dir/reports/cts_hold.rpt
report_checks -path_delay max -scenes slow -digits 3 -fields {slew cap fanout} >> $out_dir/reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -digits 3 -fields {slew cap fanout} >> $out_dir/reports/cts_hold.rpt
puts "Clock tree: [llength [$block getInsts]] instances"

write_db $out_dir/cts.odb
