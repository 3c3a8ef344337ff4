# Fill and final views

source [file dirname [info script]]/load.tcl
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# Sum logic and decap area in 100 um bins of the core, by overlap, as the route stage does
set core [$block getCoreArea]
set dbu [$block getDefUnits]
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
            }
        }
    }
    return $areas
}

# Top up decap in every bin that the repair after routing left under 5.5% of its logic
# Each new cell keeps a free site on either side, out of reach of the router's Metal1 patches at neighbouring pins
# (M1.b), and needs no wire, since it joins the rails by abutment.
set decap_master [[ord::get_db] findMaster sg13g2_decap_4]
set decap_width [$decap_master getWidth]
set decap_area [expr {double($decap_width) * [$decap_master getHeight] / $dbu / $dbu}]
set topped 0
set areas [bin_areas]
foreach key [dict keys $areas *,logic] {
    lassign [split $key ,] column row
    set logic [dict get $areas $key]
    set decap [expr {[dict exists $areas $column,$row,decap] ? [dict get $areas $column,$row,decap] : 0.0}]
    set missing [expr {0.055 * $logic - $decap}]
    if {$missing <= 0} {
        continue
    }
    set left [expr {[$core xMin] + $column * $bin}]
    set bottom [expr {[$core yMin] + $row * $bin}]
    foreach core_row [$block getRows] {
        set row_box [$core_row getBBox]
        if {$missing <= 0 || [$row_box yMin] < $bottom || [$row_box yMax] > $bottom + $bin} {
            continue
        }
        set site [[$core_row getSite] getWidth]
        set taken {}
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box yMax] > [$row_box yMin] && [$box yMin] < [$row_box yMax] &&
                    [$box xMax] > $left && [$box xMin] < $left + $bin} {
                lappend taken [list [$box xMin] [$box xMax]]
            }
        }
        lappend taken [list [expr {$left + $bin}] [expr {$left + $bin}]]
        set free [expr {max($left, [$row_box xMin])}]
        foreach span [lsort -integer -index 0 $taken] {
            lassign $span span_left span_right
            set x [expr {[$row_box xMin] + (($free - [$row_box xMin] + 2 * $site - 1) / $site) * $site}]
            while {$missing > 0 && $x + $decap_width + $site <= min($span_left, [$row_box xMax])} {
                set decap_inst [odb::dbInst_create $block $decap_master "decap_finish_$topped"]
                $decap_inst setOrient [$core_row getOrient]
                $decap_inst setLocation $x [$row_box yMin]
                $decap_inst setPlacementStatus PLACED
                set missing [expr {$missing - $decap_area}]
                set x [expr {$x + $decap_width + 2 * $site}]
                incr topped
            }
            set free [expr {max($free, $span_right)}]
        }
    }
}
global_connect
puts "Finish: $topped decap cells added where the repair left a bin under 5.5%"

# Fill the rows with plain fill cells
# Decap as fill would land beside routed Metal1 and break its spacing (M1.b), so it went in before routing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# Connect every supply pin, those of cells marked do-not-touch included, which global_connect skips
set opened {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" && [$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend opened $inst
            break
        }
    }
}
global_connect
foreach inst $opened {
    $inst setDoNotTouch 1
}
puts "Finish: [llength $opened] do-not-touch cells connected to their supplies"

# Lay a wire over the bond pin of each pad-ring supply pad, where sign-off feeds the pad ring's supplies
# IOVDD and IOVSS reach their pads only through cell pins, and a feed point must lie on a wire of its net.
set die [$block getDieArea]
set dbu [$block getDefUnits]
set top_layer [[[ord::get_db] getTech] findLayer TopMetal2]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}} {
        continue
    }
    set net [[$inst findITerm [expr {$master eq "sg13g2_IOPadIOVdd" ? "iovdd" : "iovss"}]] getNet]
    set box [$inst getBBox]
    set edge [expr {3 * $dbu}]
    set inset [expr {5 * $dbu}]
    set sides [list [list [expr {[$box yMin] - [$die yMin]}] south] [list [expr {[$die yMax] - [$box yMax]}] north] \
        [list [expr {[$box xMin] - [$die xMin]}] west] [list [expr {[$die xMax] - [$box xMax]}] east]]
    switch [lindex [lsort -integer -index 0 $sides] 0 1] {
        south {
            set rect [list [expr {[$box xMin] + $inset}] [$box yMin] [expr {[$box xMax] - $inset}] \
                [expr {[$box yMin] + $edge}]]
        }
        north {
            set rect [list [expr {[$box xMin] + $inset}] [expr {[$box yMax] - $edge}] \
                [expr {[$box xMax] - $inset}] [$box yMax]]
        }
        west {
            set rect [list [$box xMin] [expr {[$box yMin] + $inset}] [expr {[$box xMin] + $edge}] \
                [expr {[$box yMax] - $inset}]]
        }
        east {
            set rect [list [expr {[$box xMax] - $edge}] [expr {[$box yMin] + $inset}] [$box xMax] \
                [expr {[$box yMax] - $inset}]]
        }
    }
    odb::dbSBox_create [odb::dbSWire_create $net ROUTED] $top_layer {*}$rect STRIPE
    puts "Finish: [$net getName] wire on [$inst getName]"
}

# Count placed cells, leaving out fill
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
        continue
    }
    regexp {^sg13g2_([a-z]+)} [$master getName] -> kind
    set kind [expr {$kind in {fill decap antennanp} ? $kind : "logic"}]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr counts $kind,cells
    dict set counts $kind,area [expr {([dict exists $counts $kind,area] ? [dict get $counts $kind,area] : 0.0) + $area}]
}
foreach kind {logic decap antennanp fill} {
    if {[dict exists $counts $kind,cells]} {
        puts [format "Finish: %-9s %6d cells, %9.0f um2" $kind [dict get $counts $kind,cells] \
            [dict get $counts $kind,area]]
    }
}

# Write the database, DEF and netlist
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out_dir/final.v
