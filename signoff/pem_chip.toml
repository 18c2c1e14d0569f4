include = "signoff/pem_chip.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pem_chip.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# PLATFORM
# The kit's views with the pad ring's added: the layout is read from DEF, which needs the pad and
# bond pad LEF, and the decks need their GDS and netlists.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pem_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pem_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pem_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pem_mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/pem_tap.sdc"]

# CORNERS
# The pads' Liberty comes beside the kit's cells at each corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# FAULT BENCH
# The memory self-test with a read bit held inside six memories at a time: the only way to show
# that a miscompare sets its own fail flag and that the flag holds to the end of the run. It
# binds a probe into the memory models, which the design's bench may not do, so it stands as a
# second bench; it counts for coverage and mutants, and not at a release.
[[extra_bench]]
top = "bist_fault_tb"
files = ["scripts/bist_fault/bist_fault_tb.sv"]
plusargs = ["+test=bist_fault"]

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the pclk and sclk domains"

[[inserted]]
hold = { test_mode = 0 }
reason = "scan flip-flops, chain stitching and lockup latches are added by the flow; test_mode low holds the scan enable low and returns res_data[7:0] and the pixel pins to their function"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "chip reset, released by a two-stage synchronizer in the pclk and the sclk domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture", "tap"]
reason = "test mode bypasses the reset synchronizers, so the tester drives the reset pins directly"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
modes = ["func", "mbist"]
reason = "TAP reset, released by a two-stage synchronizer on tck"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["shift", "capture", "tap"]
reason = "test mode bypasses the TAP reset synchronizer, so the tester drives the reset pins directly"

# PAD LOADS
[[timing.macro_pin]]
name = ["u_pad_rclk/pad", "u_pad_res_valid/pad", "u_pad_res_data_*/pad", "u_pad_spi_miso/pad", "u_pad_jtag_tdo/pad"]
reason = "the board's 10 pF load lies above the output pad's Liberty limit of 2.1 pF, inside its delay tables"

# HANDSHAKES
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.config_request", "u_core.u_spi.config_ack", "u_core.u_spi.u_status.status_request", "u_core.u_spi.status_ack",
        "u_core.u_tap.bist_request", "u_core.u_bist.bist_ack"]
reason = "request and acknowledge levels of the configuration, status and BIST handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.send_t_lo", "u_core.u_spi.send_t_hi", "u_core.u_spi.send_enable", "u_core.u_spi.send_clear",
        "u_core.u_spi.send_sticky_clear"]
reason = "configuration held in sclk registers while the request crosses; pclk loads it when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.u_status.snapshot"]
reason = "status and counters held in pclk registers while the request crosses; sclk loads them when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_front.u_rowbuf0.u_collar.bist_fail", "u_core.u_front.u_rowbuf1.u_collar.bist_fail",
        "u_core.u_linker.u_parent.u_collar.bist_fail", "u_core.u_records.u_desc.u_ram.u_collar.bist_fail",
        "u_core.u_records.u_tile[*].u_ram.u_collar.bist_fail"]
reason = "sticky fail bits, which the TAP captures only once the BIST acknowledge has crossed and the run is done"
