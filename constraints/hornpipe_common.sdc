# Hornpipe-AMB shared constraints

set core_period [expr {$mode eq "shift" ? 40.0 : 10.0}]

# Clocks
# Forwarded clocks arrive with a high phase of 25% to 55% (plan, Forwarded clock duty cycle), so the functional
# clocks take the shortest one and every rising-to-falling path sees the shortest high phase.
if {$mode eq "shift"} {
    create_clock -name clk_core -period $core_period [get_ports us_rx_clk]
} else {
    create_clock -name clk_core -period $core_period -waveform {0 2.5} [get_ports us_rx_clk]
}
if {$mode ne "shift"} {
    create_clock -name clk_ds_rx -period 10.0 -waveform {0 2.5} [get_ports ds_rx_clk]
    create_clock -name clk_spi -period 100.0 [get_ports spi_sck]
}

# Forwarded clocks leave inverted, so data launched on the falling edge of clk_core changes with their rising edge
create_generated_clock -name clk_us_tx -source [get_ports us_rx_clk] -master_clock clk_core -divide_by 1 -invert \
    [get_ports us_tx_clk]
create_generated_clock -name clk_ds_tx -source [get_ports us_rx_clk] -master_clock clk_core -divide_by 1 -invert \
    [get_ports ds_tx_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Modes
# Constants do not pass the input pads, so each mode pin is held at its port and at its pad's core side.
# Test mode selects clk_core into the clk_ds_rx and clk_spi trees and holds the asynchronous resets inactive.
foreach pin [list [get_ports test_mode] [get_pins u_pad_test_mode/p2c]] {
    set_case_analysis [expr {$mode eq "shift"}] $pin
}
# BIST mode is static for the whole of a BIST run.
foreach pin [list [get_ports bist_mode] [get_pins u_pad_bist_mode/p2c]] {
    set_case_analysis [expr {$mode eq "bist"}] $pin
}
# Scan enable is held low outside shift, where it only switches the scan multiplexers and clock gate overrides.
if {$mode ne "shift"} {
    foreach pin [list [get_ports scan_en] [get_pins u_pad_scan_en/p2c]] {
        set_case_analysis 0 $pin
    }
}

# Clock multiplexers
# The timer does not resolve a multiplexer's select for clocks, so cut the input that the mode leaves unused.
set clock_muxes [get_cells -hierarchical *.u_mux -filter "ref_name == sg13g2_mux2_2"]
if {$mode eq "shift"} {
    set_disable_timing -from A0 -to X $clock_muxes
    # Shift runs every flop on clk_core, and the other clock pins are held low.
    set_case_analysis 0 [get_ports {ds_rx_clk spi_sck}]
} else {
    set_disable_timing -from A1 -to X $clock_muxes
}

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

if {$mode eq "shift"} {
    # Scan ports
    set shift_inputs [get_ports {us_rx_frame us_rx_data[*] ds_rx_frame ds_rx_data[*] spi_cs_n spi_mosi scan_en}]
    set_input_delay -clock clk_core -max 10.0 $shift_inputs
    set_input_delay -clock clk_core -min 0.0 $shift_inputs
    set_output_delay -clock clk_core -max 10.0 [all_outputs]
    set_output_delay -clock clk_core -min 0.0 [all_outputs]
} else {
    # Upstream link
    set us_inputs [get_ports {us_rx_frame us_rx_data[*]}]
    set us_outputs [get_ports {us_tx_frame us_tx_data[*]}]
    set_input_delay -clock clk_core -max 5.0 $us_inputs
    set_input_delay -clock clk_core -min 0.0 $us_inputs
    # Hold us_tx to 6.0 ns so that the neighbour's downstream receiver keeps its 4.0 ns window.
    set_output_delay -clock clk_us_tx -max 6.0 $us_outputs
    set_output_delay -clock clk_us_tx -min 0.0 $us_outputs
    # The forwarded clock port carries its own generated clock, so its budget is written against clk_core.
    set_output_delay -clock clk_core -max 6.0 [get_ports us_tx_clk]
    set_output_delay -clock clk_core -min 0.0 [get_ports us_tx_clk]

    # Downstream link
    set ds_inputs [get_ports {ds_rx_frame ds_rx_data[*]}]
    set ds_outputs [get_ports {ds_tx_frame ds_tx_data[*]}]
    set_input_delay -clock clk_ds_rx -max 4.0 $ds_inputs
    set_input_delay -clock clk_ds_rx -min 0.0 $ds_inputs
    # Hold ds_tx to 5.0 ns so that the neighbour's upstream receiver keeps its 5.0 ns window.
    set_output_delay -clock clk_ds_tx -max 5.0 $ds_outputs
    set_output_delay -clock clk_ds_tx -min 0.0 $ds_outputs
    set_output_delay -clock clk_core -max 5.0 [get_ports ds_tx_clk]
    set_output_delay -clock clk_core -min 0.0 [get_ports ds_tx_clk]

    # Register port
    set spi_inputs [get_ports {spi_cs_n spi_mosi}]
    set_input_delay -clock clk_spi -max 40.0 $spi_inputs
    set_input_delay -clock clk_spi -min 0.0 $spi_inputs
    set_output_delay -clock clk_spi -max 40.0 [get_ports spi_miso]
    set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]
}

# BIST result gate
# In bist mode the gate register rises once after reset, on the edge at which the transmit registers take the BIST
# status, which is zero until BIST ends, so no transition passes from it to the data pads. An assertion in the core
# checks that the transmit data is zero at that edge.
if {$mode eq "bist"} {
    set_false_path -from [get_cells {u_core.bist_result_shown*}] -to [get_ports {us_tx_data[*]}]
}

# Asynchronous and static inputs
# Reset and cube ID enter through their own synchronizers, so bound them to one clk_core period from the pin.
set static_inputs [get_ports {rst_n cube_id[*]}]
set_input_delay -clock clk_core 0.0 $static_inputs
set_max_delay 10.0 -ignore_clock_latency -from $static_inputs
set_false_path -hold -from $static_inputs

if {$mode ne "shift"} {
    # Scan chain heads
    # A chain's first flop takes data from its scan input pad only in shift. Outside shift that path carries
    # nothing, and into a falling-edge head it would be timed over half a cycle, so bound it to one clk_core
    # period like a crossing instead.
    set scan_inputs [get_ports {us_rx_data[*] ds_rx_data[*]}]
    set_max_delay 10.0 -ignore_clock_latency -from $scan_inputs -to [get_pins -hierarchical */SCD]
    set_false_path -hold -from $scan_inputs -to [get_pins -hierarchical */SCD]

    # Clock domain crossings
    # Every crossing passes a two-flop synchronizer or a holding register that its synchronized toggle qualifies.
    # Bound each to one clk_core period and leave hold out, since the clocks have no phase relation.
    foreach {from to} {clk_ds_rx clk_core clk_core clk_ds_rx clk_spi clk_core clk_core clk_spi} {
        set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}
