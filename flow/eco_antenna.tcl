# Antenna ECO on the routed database: a diode beside each gate whose antenna ratio comes near its limit
#
# The router's own antenna check passes every net of the routed design, but the kit's antenna deck, with a diode
# counted only on the layers that join it to the gate, marked one net of rel-8's layout, from hold buffer hold18637
# to the input of hold19494, at 202.9 times the gate area on Metal1 and Metal2 against 200, where the router's check
# reads 199.0 (scripts/check_pad_antenna.py, run own-checks-12). So every gate pin that the router's check puts at
# 95% or more of a limit gets an sg13g2_antennanp beside it on its own net. Only the new diodes move in placement,
# and only the touched nets are routed again.

source [file dirname [info script]]/load.tcl
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Gate pins to protect: every pin at 95% or more of any ratio limit in the router's verbose report
# The deck also counts the Metal1 of the pin, which the router leaves out; on the one net that it marked, that was
# 1.9% more than the router's figure, and 5% gives room for that.
set ratio_share 0.95

# Read a verbose antenna report into a dictionary of gate pin and its largest share of a limit, for the pins at
# ratio_share or more; any line that is not understood stops the stage
proc near_limit_pins {report} {
    set file [open $report r]
    set nets 0
    set pin ""
    set ratio ""
    set worst {}
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        switch -glob -- $line {
            "Net: *" {
                incr nets
                set pin ""
            }
            "Pin: *" {
                if {![regexp {^Pin: +(\S+) \(\S+\)$} $line -> pin]} {
                    error "eco_antenna: cannot read '$line' in $report"
                }
                set ratio ""
            }
            "" -
            "Layer: *" {
                set ratio ""
            }
            "Partial area ratio: *" -
            "Cumulative area ratio: *" {
                set ratio [string trim [string range $line [expr {[string first : $line] + 1}] end]]
                if {![string is double -strict $ratio]} {
                    error "eco_antenna: cannot read '$line' in $report"
                }
            }
            "Required ratio: *" {
                set required [lindex [split [string trim [string range $line 15 end]]] 0]
                if {$ratio eq "" || $pin eq "" || ![string is double -strict $required]} {
                    error "eco_antenna: cannot read '$line' in $report"
                }
                if {$required > 0 && $ratio >= $::ratio_share * $required} {
                    set share [expr {$ratio / $required}]
                    if {![dict exists $worst $pin] || [dict get $worst $pin] < $share} {
                        dict set worst $pin $share
                    }
                }
                set ratio ""
            }
            default {
                error "eco_antenna: cannot read '$line' in $report"
            }
        }
    }
    close $file
    if {$nets == 0} {
        error "eco_antenna: no nets in $report"
    }
    puts "ECO: $nets nets read in [file tail $report], [dict size $worst] gate pins at\
        [expr {round($::ratio_share * 100)}]% or more of a limit"
    return $worst
}

# Rounds: a diode moves the route of its net, and the new route can bring another gate of that net near its limit
# (fix-1: after one round a second gate of a protected net read 233.9 times its gate area on Metal3 against 200).
# So each round reads the routed design again and protects the gates that are newly near a limit, in up to three
# rounds of diodes.
#
# A diode counts for a gate only on the layers that join the two. The first diode of a gate goes beside it in its
# row, and the router may join it from there only through Metal3: gds-29a's hold20253/A kept 194 times its gate area
# of Metal2 on its own island, a straight Metal2 run of 100 um up to its driver, and read 95.2% with the diode
# beside it. So a gate that is still near its limit with one diode gets a second in the next row towards its
# driver, with the diode's pin in the gate pin's column, where the router's shortest join is a Metal2 stub
# along the gate's own Metal2. A gate still near a limit after three rounds, or after its second diode, stops the
# stage.
set diode_master [$db findMaster sg13g2_antennanp]
set protected {}
set diode_count [dict create]
set index 0
set max_rounds 4
set routed 0
for {set round 1} {$round <= $max_rounds} {incr round} {
    set report $out_dir/reports/antenna_eco_antenna_ratios_$round.rpt
    check_antennas -verbose -report_file $report
    set worst [near_limit_pins $report]
    set eco_pins {}
    foreach pin [lsort [dict keys $worst]] {
        puts [format "ECO: round %d: %s at %.1f%% of its limit" $round $pin [expr {100.0 * [dict get $worst $pin]}]]
        if {[dict exists $diode_count $pin] && [dict get $diode_count $pin] >= 2} {
            error "eco_antenna: $pin has two diodes and is still near its limit"
        }
        lappend eco_pins $pin
    }
    if {[llength $eco_pins] == 0} {
        break
    }
    if {$round == $max_rounds} {
        error "eco_antenna: gates still near a limit after [expr {$max_rounds - 1}] rounds of diodes"
    }
    incr routed

    set touched {}
    set diodes {}
    foreach pin $eco_pins {
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set term_name [string range $pin [expr {[string last / $pin] + 1}] end]
        set inst [$block findInst $inst_name]
        if {$inst == "NULL"} {
            error "eco_antenna: no instance $inst_name"
        }
        set iterm [$inst findITerm $term_name]
        if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
            error "eco_antenna: no connected pin $pin"
        }
        set net [$iterm getNet]
        set diode [odb::dbInst_create $block $diode_master eco_antenna_$index]
        incr index
        lassign [$inst getLocation] x y
        if {![dict exists $diode_count $pin]} {
            # First diode: beside the gate, in its row
            dict set diode_count $pin 1
            $diode setOrient [$inst getOrient]
            $diode setLocation $x $y
            set where "beside"
        } else {
            # Second diode: in the next row towards the net's driver, its pin in the gate pin's column
            dict set diode_count $pin 2
            set driver_y ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver_y [lindex [$other getAvgXY] 2]
                }
            }
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {!$found} {
                error "eco_antenna: no pin shape for $pin"
            }
            set row_height [[$inst getMaster] getHeight]
            set dy [expr {$driver_y ne "" && $driver_y < $pin_y ? -$row_height : $row_height}]
            $diode setOrient [expr {[$inst getOrient] eq "R0" ? "MX" : "R0"}]
            $diode setLocation $x [expr {$y + $dy}]
            lassign [[$diode findITerm A] getAvgXY] found diode_pin_x
            if {!$found} {
                error "eco_antenna: no pin shape on [$diode getName]"
            }
            $diode setLocation [expr {$x + $pin_x - $diode_pin_x}] [expr {$y + $dy}]
            set where [expr {$dy > 0 ? "above" : "below"}]
        }
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        lappend diodes $diode
        lappend touched $net
        lappend protected $pin
        puts "ECO: round $round: diode [$diode getName] on net [$net getName] $where $pin"
    }

    # Start an incremental global route, then legalize the diodes with every other cell held in place
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $diodes $inst] < 0 && [$inst getPlacementStatus] == "PLACED"} {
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
    foreach diode $diodes {
        lassign [$diode getLocation] x y
        puts [format "ECO: %s placed at %.2f %.2f um" [$diode getName] [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}]]
    }

    # Route the touched nets again
    foreach net $touched {
        if {[$net getWire] != "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_eco_antenna_$round.rpt
    detailed_route -output_drc $out_dir/reports/eco_antenna_drc_$round.rpt -verbose 1
    global_connect
}

# Stop on any routing or antenna violation that the ECO leaves
# With no round routed, the database is the routed input, whose routing violations the route stages counted
if {$routed > 0} {
    set drc_markers [detailed_route_num_drvs]
} else {
    puts "ECO: no gate near a limit, the routed database is unchanged"
    set drc_markers 0
}
set antenna_nets [check_antennas -report_file $out_dir/reports/antenna_eco_antenna.rpt]
puts "ECO: $drc_markers routing violations and $antenna_nets antenna violations after the antenna ECO"
if {$drc_markers > 0 || $antenna_nets > 0} {
    error "eco_antenna: violations left after the ECO"
}
puts "ECO: [llength [$block getInsts]] instances"
write_db $out_dir/eco_antenna.odb.part
file rename -force $out_dir/eco_antenna.odb.part $out_dir/eco_antenna.odb
