# Die size and starting utilization

set design [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/1_floorplan.odb"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set failures 0

proc fail {message} {
    puts "check_die: $message"
    puts "check_die: FAIL"
    exit 1
}

proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "check_die: pass  $message"
    } else {
        puts "check_die: FAIL  $message"
        incr failures
    }
}

# Read the floorplan, as a database or as DEF over the kit's LEFs
if {![file exists $design]} {
    fail "no design $design"
}
puts "check_die: reading $design"
if {[catch {
    if {[file extension $design] == ".def"} {
        read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
        read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
        read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
        foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
            read_lef $kit/sg13g2_sram/lef/$macro.lef
        }
        read_def $design
    } else {
        read_db $design
    }
} message]} {
    fail "cannot read $design: $message"
}
set db [ord::get_db]
set block [ord::get_db_block]
if {$block == "NULL"} {
    fail "no block in $design"
}
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} {
    fail "no core area in $design"
}

# Sum cells, taps and macros, each flip-flop as its scan twin
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(dfrbpq?_\d)$} [$master getName] -> base]} {
        set twin [$db findMaster sg13g2_s$base]
        if {$twin == "NULL"} {
            fail "no scan twin for [$master getName]"
        }
        set master $twin
        incr flops
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] == "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "check_die: cells %.0f um2 (%d flops as scan flops), macros %.0f um2, core %.0f um2" \
    $cell_area $flops $macro_area $core_area]
check {$cell_area > 0 && $macro_area > 0} "cells and macros present"

# Measure the pad ring: pad depth, gap to the core and margin to the die edge on every side
set pads {west {} east {} north {} south {}}
set pad_width 0.0
set pad_depth 0.0
set corner_size 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] == "sg13g2_Corner"} {
        set corner_size [expr {max($corner_size, [$master getWidth] / $dbu)}]
        continue
    }
    if {![$master isPad] || [string match sg13g2_Filler* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= [$core xMin]} {
        dict lappend pads west $box
    } elseif {[$box xMin] >= [$core xMax]} {
        dict lappend pads east $box
    } elseif {[$box yMin] >= [$core yMax]} {
        dict lappend pads north $box
    } elseif {[$box yMax] <= [$core yMin]} {
        dict lappend pads south $box
    } else {
        fail "pad [$inst getName] overlaps the core"
    }
    set pad_width [expr {max($pad_width, min([$box getDX], [$box getDY]) / $dbu)}]
    set pad_depth [expr {max($pad_depth, max([$box getDX], [$box getDY]) / $dbu)}]
}
dict for {side boxes} $pads {
    if {![llength $boxes]} {
        fail "no pads on the $side side"
    }
}
if {$corner_size == 0.0} {
    fail "no corner cells"
}
set gap inf
set margin inf
dict for {side boxes} $pads {
    foreach box $boxes {
        switch $side {
            west {set inner [expr {[$core xMin] - [$box xMax]}]; set outer [expr {[$box xMin] - [$die xMin]}]}
            east {set inner [expr {[$box xMin] - [$core xMax]}]; set outer [expr {[$die xMax] - [$box xMax]}]}
            north {set inner [expr {[$box yMin] - [$core yMax]}]; set outer [expr {[$die yMax] - [$box yMax]}]}
            south {set inner [expr {[$core yMin] - [$box yMax]}]; set outer [expr {[$box yMin] - [$die yMin]}]}
        }
        set gap [expr {min($gap, $inner / $dbu)}]
        set margin [expr {min($margin, $outer / $dbu)}]
    }
}
set row_pads [expr {max([llength [dict get $pads west]], [llength [dict get $pads east]])}]
puts [format "check_die: pads %.0f x %.0f um, corners %.0f um, %d pads in the longer side row" \
    $pad_width $pad_depth $corner_size $row_pads]
puts [format "check_die: core to pad gap %.1f um, pad to die edge %.1f um" $gap $margin]

# Core ring and clearance take 40 um, bond pads and seal ring 140 um
set ring_need 40.0
set seal_need 140.0
check {$gap >= $ring_need} [format "core ring room %.1f um of %.0f" $gap $ring_need]
check {$margin >= $seal_need} [format "bond pad and seal ring room %.1f um of %.0f" $margin $seal_need]

# Die side: square, and the larger of the core at 53% with its ring and of the west and east pad rows
# The plan (Floorplan) rounds the core side to the nearest 30.24 um, which holds whole rows and sites, and the
# edge from core to die up to a whole number of those steps, so the side from the core is the rounded one; on
# rel-16's netlist the unrounded side is 3.8 um above the die, within half a step of it.
set target 53.0
set step 30.24
set die_side [expr {[$die dx] / $dbu}]
set core_need [expr {sqrt(($cell_area + $macro_area) / ($target / 100.0))}]
set from_core [expr {round($core_need / $step) * $step + 2 * ceil(($ring_need + $pad_depth + $seal_need) / $step) * $step}]
set from_pads [expr {$row_pads * $pad_width + 2 * $corner_size + 2 * $seal_need}]
set side_need [expr {max($from_core, $from_pads)}]
set binding [expr {$from_core >= $from_pads ? "core" : "pad rows"}]
puts [format "check_die: side from the core %.1f um, from the pad rows %.1f um, die %.1f um" \
    $from_core $from_pads $die_side]
check {[$die dx] == [$die dy]} [format "die square (%.1f x %.1f um)" $die_side [expr {[$die dy] / $dbu}]]
# Rows snap to the site grid from the die origin, so the core can lose part of a row at either end
set rows [$block getRows]
if {![llength $rows]} {
    fail "no rows in $design"
}
set row_height [[[lindex $rows 0] getSite] getHeight]
check {abs([$core dx] - [$core dy]) <= 2 * $row_height} [format "core square within two rows (%.1f x %.1f um)" \
    [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]
check {abs($die_side - $side_need) <= 2.0} [format "die side %.1f um set by the %s (%.1f um, 2 um allowed)" \
    $die_side $binding $side_need]

# Starting utilization at 53 +- 1%, or below it where the pad rows set the side
if {$binding == "core"} {
    check {abs($utilization - $target) <= 1.0} [format "utilization %.2f%% within 53 +- 1%%" $utilization]
} else {
    check {$utilization <= $target + 1.0} [format "utilization %.2f%% at most 54%% with the pad rows binding" \
        $utilization]
}
puts [format "FIGURE die_side_um %.1f" $die_side]
puts [format "FIGURE start_utilization_pct %.2f" $utilization]

if {$failures} {
    fail "$failures checks failed"
}
puts "check_die: PASS"
