# Power grid

source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and grid on the two top metals, fed from the supply pads
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}

# Keep the ring at 10 um with 5 um between lines, to meet the wide TopMetal2 spacing rule
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 4.0 \
    -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Stripe pairs on both top metals
# TopMetal2 repeats every 45 um, so that each net crosses every macro's pin band (38.8 um at the least).
add_pdn_stripe -grid core -layer TopMetal1 -width 15.0 -spacing 22.8 -pitch 75.6 -offset 6.2 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 12.5 -pitch 45.0 -offset 5.0 -extend_to_core_ring

# Limit the rail stacks to two cuts a layer, which keeps them off most Metal2 to Metal5 tracks under the wide stripes
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Sort the macros by master
set bank_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set macro_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] == "BLOCK" && $master != $bank_master} {
        lappend macro_cells $master
    }
}

# Cross the bank macros with TopMetal1 pairs that join the rows of TopMetal2 over them to the ring
# Each stripe lies over a pin of its own net: seven pin pitches of 11.24 um apart, five in each pin array.
define_pdn_grid -name banks -macro -cells $bank_master -grid_over_boundary -voltage_domains CORE -halo {0 0 0 0}
foreach first {5.665 441.615} {
    add_pdn_stripe -grid banks -layer TopMetal1 -width 2.81 -spacing 2.81 -pitch 78.68 -offset $first \
        -number_of_straps 5 -starts_with POWER
}
add_pdn_connect -grid banks -layers {Metal4 TopMetal2} -max_rows 2
add_pdn_connect -grid banks -layers {Metal4 TopMetal1} -max_rows 2
add_pdn_connect -grid banks -layers {TopMetal1 TopMetal2}

# Reach the other macros' Metal4 supply pins from the TopMetal2 stripes that cross them
# No halo, so that the core stripes reach the rows that end at a macro edge.
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_cells] -grid_over_boundary \
    -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {Metal4 TopMetal2} -max_rows 2

pdngen
set dbu [$block getDefUnits]

# Join the north and south pad straps to the ring, since pdngen stops them 5 um short of it on TopMetal2
# The inner net's straps pass under the outer ring line on TopMetal1 and rise to their own line through TopVia2.
set tech [ord::get_db_tech]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set tm1_space [expr {round(1.64 * $dbu)}]

proc top_via {rows columns} {
    global block tech
    set name "pad_top_via2_${rows}x$columns"
    set via [$block findVia $name]
    if {$via != "NULL"} {
        return $via
    }
    set via [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    foreach setting {XCutSize YCutSize} {
        $params set$setting 900
    }
    foreach setting {XCutSpacing YCutSpacing} {
        $params set$setting 1060
    }
    foreach setting {XBottomEnclosure YBottomEnclosure XTopEnclosure YTopEnclosure} {
        $params set$setting 500
    }
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaParams $params
    return $via
}

# Fill an overlap of TopMetal1 and TopMetal2 with TopVia2, unless pdngen's own vias already join it there
# Two arrays on different grids would merge or crowd their cuts (TV2.a, TV2.b).
proc fill_top_vias {swire left bottom right top} {
    global tech
    foreach box [$swire getWires] {
        if {[$box isVia] && [$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
            set via [$box getTechVia]
            if {$via == "NULL"} {
                set via [$box getBlockVia]
            }
            if {[$via getBottomLayer] == [$tech findLayer TopMetal1] && [$via getTopLayer] == [$tech findLayer TopMetal2]} {
                return
            }
        }
    }
    set columns [expr {int(($right - $left - 1000 + 1060) / 1960)}]
    set rows [expr {int(($top - $bottom - 1000 + 1060) / 1960)}]
    if {$columns >= 1 && $rows >= 1} {
        odb::dbSBox_create $swire [top_via $rows $columns] [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}] STRIPE
    }
}

# Find the ring lines on the north and south sides
set core [$block getCoreArea]
set ring_lines {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] == $tm2 && [$box getDX] > [$core dx] && [$box getDY] >= 10 * $dbu} {
                set side [expr {[$box yMax] < [$core yMin] ? "south" : "north"}]
                dict set ring_lines $side $net_name [list [$box yMin] [$box yMax]]
            }
        }
    }
}

set joined 0
set blocked 0
foreach side {south north} {
    set lines [dict get $ring_lines $side]
    if {$side == "south"} {
        set outer [expr {[lindex [dict get $lines VDD] 0] < [lindex [dict get $lines VSS] 0] ? "VDD" : "VSS"}]
    } else {
        set outer [expr {[lindex [dict get $lines VDD] 1] > [lindex [dict get $lines VSS] 1] ? "VDD" : "VSS"}]
    }
    lassign [dict get $lines $outer] outer_bottom outer_top
    foreach net_name {VDD VSS} {
        set other [expr {$net_name == "VDD" ? "VSS" : "VDD"}]
        set swire [lindex [[$block findNet $net_name] getSWires] 0]
        lassign [dict get $lines $net_name] line_bottom line_top

        # Collect the other net's TopMetal1 and this net's straps beyond the ring
        set keepout {}
        foreach other_swire [[$block findNet $other] getSWires] {
            foreach box [$other_swire getWires] {
                if {![$box isVia] && [$box getTechLayer] == $tm1} {
                    lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set own_tm1 {}
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] == $tm1} {
                lappend own_tm1 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set straps {}
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] != $tm2 || [$box getDY] <= [$box getDX]} {
                continue
            }
            if {($side == "south" && [$box yMax] < $outer_bottom) || ($side == "north" && [$box yMin] > $outer_top)} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }

        foreach strap $straps {
            lassign $strap left bottom right top

            # Extend the outer net's straps into its own ring line
            if {$net_name == $outer} {
                if {$side == "south"} {
                    odb::dbSBox_create $swire $tm2 $left $top $right $line_top STRIPE
                } else {
                    odb::dbSBox_create $swire $tm2 $left $line_bottom $right $bottom STRIPE
                }
                incr joined
                continue
            }

            # Bridge the inner net's straps on TopMetal1 where the other net leaves room
            set low [expr {$side == "south" ? $bottom : $line_bottom}]
            set high [expr {$side == "south" ? $line_top : $top}]
            set clear 1
            foreach area $keepout {
                lassign $area other_left other_bottom other_right other_top
                if {$other_right + $tm1_space > $left && $other_left - $tm1_space < $right &&
                    $other_top + $tm1_space > $low && $other_bottom - $tm1_space < $high} {
                    set clear 0
                    break
                }
            }
            # A bridge beside the net's own TopMetal1 without touching it would leave a notch under 1.64 um (TM1.b)
            foreach area $own_tm1 {
                lassign $area own_left own_bottom own_right own_top
                set near [expr {$own_right + $tm1_space > $left && $own_left - $tm1_space < $right &&
                    $own_top + $tm1_space > $low && $own_bottom - $tm1_space < $high}]
                set touching [expr {$own_right >= $left && $own_left <= $right && $own_top >= $low && $own_bottom <= $high}]
                if {$near && !$touching} {
                    set clear 0
                    break
                }
            }
            if {!$clear} {
                incr blocked
                continue
            }
            odb::dbSBox_create $swire $tm1 $left $low $right $high STRIPE
            fill_top_vias $swire $left $line_bottom $right $line_top
            if {$side == "south"} {
                fill_top_vias $swire $left [expr {$top - 10 * $dbu}] $right $top
            } else {
                fill_top_vias $swire $left $bottom $right [expr {$bottom + 10 * $dbu}]
            }
            incr joined
        }
    }
}
puts "Power grid: joined $joined north and south pad straps to the ring, $blocked left out beside the other net"

proc via_bottom {box} {
    set via [$box getTechVia]
    if {$via == "NULL"} {
        set via [$box getBlockVia]
    }
    return [[$via getBottomLayer] getName]
}

# Keep only the via stacks nearest each macro's pin edge, so that every supply pin shape has one row and Metal5 stays free
set removed 0
set unreached 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] != "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    set pins_low [expr {[$inst getOrient] == "R0"}]

    # Place of each supply pin shape, as its columns and its depth from the pin edge, by net
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                dict lappend pins [[$iterm getNet] getName] [list [expr {[$box xMin] + [$shape xMin]}] \
                    [expr {[$box xMin] + [$shape xMax]}] [$shape yMin] [$shape yMax]]
            }
        }
    }

    # Group the stacks inside the macro, vias and their small landing pads, into rows by depth
    foreach net_name [dict keys $pins] {
        set rows {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && ([$shape getDX] > 10 * $dbu || [$shape getDY] > 10 * $dbu)} {
                    continue
                }
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
                    continue
                }
                set depth [expr {$pins_low ? $y - [$box yMin] : [$box yMax] - $y}]
                dict lappend rows $depth $shape
            }
        }

        # Walk rows from the pin edge, keeping a row only while its stacks land on a pin not yet reached
        set waiting [dict get $pins $net_name]
        foreach depth [lsort -integer [dict keys $rows]] {
            set columns {}
            foreach shape [dict get $rows $depth] {
                if {[$shape isVia] && [via_bottom $shape] == "Metal4"} {
                    lappend columns [expr {([$shape xMin] + [$shape xMax]) / 2}]
                }
            }
            set remaining {}
            foreach pin $waiting {
                lassign $pin x_low x_high depth_low depth_high
                set landed 0
                if {$depth >= $depth_low && $depth <= $depth_high} {
                    foreach column $columns {
                        if {$column > $x_low && $column < $x_high} {
                            set landed 1
                            break
                        }
                    }
                }
                if {!$landed} {
                    lappend remaining $pin
                }
            }
            if {[llength $remaining] < [llength $waiting]} {
                set waiting $remaining
                continue
            }
            foreach shape [dict get $rows $depth] {
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                foreach column $columns {
                    if {abs($x - $column) < $dbu} {
                        odb::dbSBox_destroy $shape
                        incr removed
                        break
                    }
                }
            }
        }
        incr unreached [llength $waiting]
    }
}
puts "Power grid: removed $removed stack shapes away from the macro pin edges, $unreached macro pin shapes unreached"

# Check every supply net is in one piece and reaches its pads
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out_dir/reports/grid_$net.rpt
}

write_db $out_dir/4_pdn.odb
