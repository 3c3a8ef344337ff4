# Common session setup

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out_dir $::env(FLOW_OUT)
set_thread_count 8

# Macro and scan masters
set macro_masters {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Read physical views
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Read slow corner timing views
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Open the previous stage, and keep pads and clock gates away from sizing and buffering
if {[info exists ::env(FLOW_IN)]} {
    read_db $::env(FLOW_IN)
    set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
}

# Estimate wires from a fit to the sign-off extraction of the routed design
# The kit's correlation gave Metal5 0.086 fF/um, but extraction read 0.21 on the crowded Metal5 over the macros, so
# long crossings were repaired against a third of their capacitance. The values below fit the slow corner's
# extraction of rel-3 (11,028 signal and 1,647 clock nets over 50 um). Where the fast corner is loaded too, it gets
# the same wires at sign-off's minimum capacitance, 0.88 against 1.12.
proc set_wire_parasitics {} {
    set scales {{} 1.0}
    if {[info exists ::wire_corners]} {
        set scales $::wire_corners
    }
    foreach {corner scale} $scales {
        set where [expr {$corner eq "" ? {} : [list -corner $corner]}]
        set_layer_rc {*}$where -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
        set_layer_rc {*}$where -layer Metal2 -resistance 2.53519E-03 -capacitance [expr {1.710E-04 * $scale}]
        set_layer_rc {*}$where -layer Metal3 -resistance 1.54329E-03 -capacitance [expr {2.041E-04 * $scale}]
        set_layer_rc {*}$where -layer Metal4 -resistance 6.31424E-04 -capacitance [expr {1.893E-04 * $scale}]
        set_layer_rc {*}$where -layer Metal5 -resistance 6.84051E-04 -capacitance [expr {2.108E-04 * $scale}]
        set_layer_rc {*}$where -via Via1 -resistance 2.0E-3
        set_layer_rc {*}$where -via Via2 -resistance 2.0E-3
        set_layer_rc {*}$where -via Via3 -resistance 2.0E-3
        set_layer_rc {*}$where -via Via4 -resistance 2.0E-3
        set_wire_rc {*}$where -signal -resistance 2.07259E-03 -capacitance [expr {1.976E-04 * $scale}]
        set_wire_rc {*}$where -clock -resistance 2.48603E-03 -capacitance [expr {2.002E-04 * $scale}]
    }
}

# Read the functional constraints for optimization
# Scan enable stays free here, so that repair buffers it and shift paths get hold repair later. Its gate's test
# mode input is held at 1 for the same reason, since functional mode would make the gate's output constant.
proc read_flow_constraints {} {
    read_sdc constraints/hornpipe_func.sdc
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_pins u_pad_scan_en/p2c]
    set_case_analysis 1 [get_pins u_scan_enable.u_cell/B]
    set_input_delay -clock clk_core 0.0 [get_ports scan_en]
}
