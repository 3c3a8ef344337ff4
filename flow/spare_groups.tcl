# Spare groups for uncovered logic

# Return the points that lie beyond reach of every site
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

# Add a spare group at the middle of each cluster of logic cells beyond 250 um of every group
# A new group holds the same cells as the placed ones, inputs tied low, eight pins to a tie cell. Groups are
# aimed 10 um inside the reach, since legalization moves the cells a little.
proc add_spare_groups {stage} {
    global block dbu
    set spare_cells {
        sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
        sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_2
        sg13g2_buf_2 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1
    }
    set reach [expr {250 * $dbu}]

    # Sort placed cells into spare groups and logic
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

    # Find each group's centre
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

    # Place groups until every logic cell is covered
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
        puts [format "%s: spare group %d added at (%.0f, %.0f) um for %d cells" $stage $group \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $near]
        lappend sites [list $x $y]
        set uncovered [uncovered_points $uncovered $sites [expr {$reach - 10 * $dbu}]]
        incr new_groups
    }
    puts "$stage: $new_groups spare groups added"
    return $new_groups
}
