# Two-corner session for the back-end stages

# Read the common setup with its Liberty files bound to the slow corner, then the fast views
define_corners slow fast
set ::wire_corners {slow 1.0 fast 0.786}
set stage_db $::env(FLOW_IN)
unset ::env(FLOW_IN)
rename read_liberty read_liberty_any
proc read_liberty {file} {
    read_liberty_any -corner slow $file
}
source [file dirname [info script]]/load.tcl
rename read_liberty {}
rename read_liberty_any read_liberty
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach macro $macro_masters {
    read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
set_thread_count $::env(THREADS)
read_db $stage_db
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Report worst slack and total negative slack at each corner
proc report_corner_slack {stage} {
    foreach corner {slow fast} {
        foreach {check path_delay} {setup max hold min} {
            set worst inf
            foreach path [find_timing_paths -path_delay $path_delay -scenes $corner -sort_by_slack] {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
            set total 0.0
            set failing 0
            foreach path [find_timing_paths -path_delay $path_delay -scenes $corner -group_path_count 1000000 \
                    -slack_max 0] {
                set total [expr {$total + [get_property $path slack]}]
                incr failing
            }
            puts [format "Slack: %s %s %s worst %.3f ns, total %.3f ns, %d endpoints" $stage $corner $check \
                $worst $total $failing]
        }
    }
}
