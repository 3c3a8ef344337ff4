include = "signoff/hornpipe.limits.toml"
design = "design.json"

# The flow's build folder; -D build=OTHER judges another build
[vars]
build = "build"

[files]
synth = "$build/flow/synth.v"
odb = "$build/flow/final/hornpipe.odb"
gds = "$build/flow/final/hornpipe.gds"

# Modes, each timed at the slow and fast corners
[[mode]]
name = "func"
sdc = ["constraints/hornpipe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hornpipe_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hornpipe_bist.sdc"]

# Scan is stitched after placement, so functional equivalence holds scan off
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["us_tx_data*", "ds_tx_data*"]
stage = "layout"
reason = "scan chains are stitched after global placement and end on the link data outputs in test mode"

# Pad cells' timing views at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Output pads drive the board's 10 pF, past their Liberty limits but inside their delay tables
[[timing.macro_pin]]
name = [
    "u_pad_us_tx_data_0/pad", "u_pad_us_tx_data_1/pad", "u_pad_us_tx_data_2/pad", "u_pad_us_tx_data_3/pad",
    "u_pad_us_tx_data_4/pad", "u_pad_us_tx_data_5/pad", "u_pad_us_tx_data_6/pad", "u_pad_us_tx_data_7/pad",
    "u_pad_us_tx_frame/pad", "u_pad_us_tx_clk/pad",
    "u_pad_ds_tx_data_0/pad", "u_pad_ds_tx_data_1/pad", "u_pad_ds_tx_data_2/pad", "u_pad_ds_tx_data_3/pad",
    "u_pad_ds_tx_data_4/pad", "u_pad_ds_tx_data_5/pad", "u_pad_ds_tx_data_6/pad", "u_pad_ds_tx_data_7/pad",
    "u_pad_ds_tx_frame/pad", "u_pad_ds_tx_clk/pad",
    "u_pad_spi_miso/pad",
]
reason = "the board load of 10 pF, which the specification sets for every output, lies beyond the output pads' capacitance and transition limits (2.1 to 2.6 pF, 1.2 ns at the slow corner) but inside their delay tables"

# Judge power and IR drop at the peak, BIST on all ten macros at once, which draws about three times the sustained
# workload's power. The window holds the BIST that the bist run starts over SPI, and leaves out the link start and
# the reset test around it.
[power]
workload = "test=bist"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"

# Feed each core supply at its own four pads, one on each side, on the TopMetal2 strap into the pad row nearest the
# pad, the points that the project's own IR check also feeds. The pad ring's rails spread a supply further, but their
# resistance is not in the database, so these points bound the drop from above. The pad ring's own supplies are fed
# on their pads' bond pins.
sources.VDD = [["TopMetal2", 1140.495, 304.440], ["TopMetal2", 1442.495, 2477.600], ["TopMetal2", 2470.100, 1507.995],
    ["TopMetal2", 311.940, 1507.995]]
sources.VSS = [["TopMetal2", 1296.655, 314.440], ["TopMetal2", 1618.655, 2467.600], ["TopMetal2", 2452.600, 1342.655],
    ["TopMetal2", 329.440, 1342.655]]
sources.IOVDD = [["TopMetal2", 1492.00, 141.50], ["TopMetal2", 1834.00, 2640.50]]
sources.IOVSS = [["TopMetal2", 1694.00, 141.50], ["TopMetal2", 2056.00, 2640.50]]

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["cube_id"]
to = ["u_core.u_static_sync.stage1"]
reason = "cube_id pins are static after reset and pass a two-flop synchronizer into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ds_fifo.publish_gray_q", "u_core.u_ds_fifo.read_gray_q", "u_core.u_ds_rx.acknowledge_q",
        "u_core.u_ds_rx.request_q", "u_core.u_spi_regs.request_toggle"]
reason = "the FIFO's published and read pointers in Gray code, and the toggles of the downstream holding register and of the register port"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.ds_reset_active"]
to = ["u_core.u_rst_core.stage1", "u_core.u_rst_core.stage2", "u_core.u_rst_ds.stage1", "u_core.u_rst_ds.stage2",
      "u_core.u_rst_ds_core.stage1", "u_core.u_rst_ds_core.stage2"]
reason = "the chip reset and the downstream link reset release through a reset synchronizer per domain; the core synchronizer, whose assertion is asynchronous, reaches every register that drives a 1024x64 macro's enables or address, directly or through the window's pick, only as a synchronous reset, so the macro's enables and address change only at clk_core edges; the sequencer's address and the window's entry fields have no reset, and an enable that misses the reset at one edge stops the access at the next (the bank reset bench)"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ds_rx.hold_q"]
reason = "the downstream holding register is copied into clk_core only on a change of its synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.request_data", "u_core.u_spi_regs.request_address", "u_core.u_spi_regs.request_write"]
reason = "a register port request is read in clk_core only on a change of its synchronized request toggle"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_regs.request_address", "u_core.u_spi_regs.request_data", "u_core.u_spi_regs.request_toggle",
      "u_core.u_spi_regs.request_write", "u_core.u_spi_regs.u_shifter.bit_count", "u_core.u_spi_regs.u_shifter.shift_in",
      "u_core.u_spi_regs.u_shifter.shift_out", "spi_miso_core"]
reason = "clk_spi runs only while spi_cs_n is low, and the host starts no frame during a chip reset, so the register port's flops leave reset while their clock is stopped"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_regs.read_data"]
to = ["u_core.u_spi_regs.u_shifter.shift_out", "spi_miso_core"]
reason = "the read value is written a few clk_core cycles after the 8th SCK edge and loaded at the falling edge after the 16th, so it is stable for about seven SCK periods; the bench's registers run reads it at 10 MHz"

[[crossing]]
scheme = "other"
from = ["us_rx_data", "ds_rx_data"]
to = ["u_core.u_us_rx.beat_data", "u_core.fifo_data"]
reason = "link data is source-synchronous and timed against its own clock's input delay; the timer counts these inputs asynchronous only because of the bound on the scan input paths into the chain heads' SCD pins"

# Faults forced on the macros' read data during BIST, from probes bound into the kit's macro models
[[extra_bench]]
top = "bist_fault_tb"
files = ["tb/spi_host.sv", "tb/sram_1p_fault.sv", "tb/sram_2p_fault.sv", "tb/bist_fault_tb.sv"]
plusargs = ["+fault=stuck", "+fault=short"]
