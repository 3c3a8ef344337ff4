# Chains of repair buffers strung in series
#
# repair_timing can string dozens of rebuffer cells in series on one path. On gds-29c's layout the route stage's
# repair on the global routes' wires, which read -4.3 ns of slow setup, had strung 14 chains of 2 to 29 of them,
# each driving only the next: a chain of 18 sg13g2_buf_1 put 2.0 ns on the path from the FIFO read data register into
# us_tx, and one of 29 put 3.5 ns on the path into vault 1's queue_write_ptr, which sign-off read at -0.443 and
# -0.420 ns. Removing such a chain leaves the path to the next repair, on better wires.

# Remove every chain of three or more rebuffer cells in which each drives only the next
# remove_buffers with no argument would strip every buffer, the clock tree too, so it gets only names checked here.
proc remove_rebuffer_chains {stage} {
    global block
    set chain_next [dict create]
    set chain_prev [dict create]
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set out_net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set out_net [$iterm getNet]
            }
        }
        if {$out_net eq "" || $out_net == "NULL" || [llength [$out_net getBTerms]] > 0} {
            continue
        }
        set loads {}
        foreach iterm [$out_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] == 1} {
            set load [lindex $loads 0]
            if {[string match rebuffer* [$load getName]] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
                dict set chain_next [$inst getName] [$load getName]
                dict set chain_prev [$load getName] [$inst getName]
            }
        }
    }
    set chain_cells {}
    set chain_lengths {}
    foreach head [dict keys $chain_next] {
        if {[dict exists $chain_prev $head]} {
            continue
        }
        set chain [list $head]
        set name $head
        while {[dict exists $chain_next $name]} {
            set name [dict get $chain_next $name]
            lappend chain $name
        }
        if {[llength $chain] >= 3} {
            lappend chain_cells {*}$chain
            lappend chain_lengths [llength $chain]
        }
    }
    if {[llength $chain_cells] > 0} {
        foreach name $chain_cells {
            set inst [$block findInst $name]
            if {$inst == "NULL" || [$inst isDoNotTouch]} {
                error "$stage: chain buffer $name is missing or dont_touch"
            }
        }
        set before [llength [$block getInsts]]
        remove_buffers {*}$chain_cells
        set removed [expr {$before - [llength [$block getInsts]]}]
        if {$removed != [llength $chain_cells]} {
            error "$stage: remove_buffers took $removed cells for [llength $chain_cells] chain buffers"
        }
    }
    puts "$stage: [llength $chain_lengths] chains of repair buffers removed ([lsort -integer -decreasing $chain_lengths]),\
        [llength $chain_cells] cells"
}
