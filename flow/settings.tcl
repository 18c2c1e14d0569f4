# FLOORPLAN
set CORE_UTILIZATION 0.54
set PLACE_SITE CoreSite
set CORE_RING_SPACE 34.0          ;# pad ring to core edge, holds the core ring
set IO_SEALRING_OFFSET 70.0
set IO_BONDPAD_SIZE 70.0
set IO_BONDPAD_NAME bondpad_70x70
set IO_LENGTH 180.0
set IO_WIDTH 80.0
set IO_CORNER_CELL sg13g2_Corner
set IO_FILLER_CELLS {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# PAD SIDES
# West and east run bottom to top, south and north left to right. Supply pads are named by
# their net. The core supplies are spread so that each quarter of the core has a VDD pad near
# it, and I/O supplies sit among the result outputs, which switch together.
set IO_WEST_PINS {pix_fv pix_lv pix_data[0] pix_data[1] pix_data[2] pix_data[3] IOVDD VSS pclk VDD pix_data[4] pix_data[5] pix_data[6] pix_data[7] pix_data[8] pix_data[9]}
set IO_SOUTH_PINS {test_mode rst_n sclk VDD spi_cs_n spi_mosi spi_miso IOVSS VSS IOVDD tck jtag_tms VDD jtag_tdi jtag_tdo trst_n}
set IO_EAST_PINS {VSS IOVDD VDD VSS res_data[0] res_data[1] res_data[2] IOVSS res_data[3] res_data[4] res_data[5] res_data[6] res_data[7] res_valid rclk res_ready}
set IO_NORTH_PINS {IOVDD VSS IOVSS VDD res_data[8] res_data[9] IOVDD res_data[10] res_data[11] VSS res_data[12] res_data[13] IOVSS res_data[14] res_data[15] VDD}

# MACROS
set MACRO_PLACE_HALO {10.0 3.0}    ;# keep-out around every macro, x and y; 3 um in y keeps the
                                    ;# p-well between a row's n-well and a macro's over 1.8 um (NW.b1)
set MACRO_ORIENTATIONS {R0 MX}
set FRONT_BAND_HEIGHT 200.0         ;# logic band between the row buffers
set PARENT_CHANNEL 60.0             ;# lower row buffer to parent table
set RESULT_CHANNEL 40.0             ;# record column to the core's east edge
set RESULT_FENCE result_ready
set RESULT_FENCE_HEIGHT 150.0       ;# fence for the res_ready cone, centred on its pad
set RESULT_FENCE_CELLS 200          ;# the cone must stay this small to fit
set RESULT_FENCE_FILL 0.6           ;# most of the fence that its cells may take

# TRACKS
set TRACK_LAYERS {Metal1 Metal2 Metal3 Metal4 Metal5}
set TRACK_PITCH_X 0.48
set TRACK_PITCH_Y 0.42

# POWER GRID
set PDN_RING_WIDTH 12.0
set PDN_RING_SPACING 2.0
set PDN_RING_OFFSET 4.5
set PDN_RAIL_WIDTH 0.44
set PDN_STRIPE_PITCH 37.8
set PDN_STRIPE_OFFSET 13.6
set PDN_TOPMETAL1_WIDTH 2.2
set PDN_TOPMETAL2_WIDTH 6.0
set PDN_MACRO_STRIPE_WIDTH 2.0
set PDN_MACRO_STRIPE_PITCH 20.0
set PDN_MACRO_STRIPE_OFFSET 4.0

# SCAN
set SCAN_CHAINS 8
set SCAN_BALANCE_PCT 2.0
set SCAN_LOCKUP_CELL sg13g2_dllrq_1
set SCAN_TIE_HIGH_CELL sg13g2_tiehi
set SCAN_OUT_BUFFER sg13g2_buf_2
set SCAN_OUT_MUX sg13g2_mux2_1
set SCAN_FLOP_MAP {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set SCAN_CLOCKS {pclk sclk}
set SCAN_SYNC_FIRST_PATTERN {\.first(\$|$)}   ;# first register of pem_sync2

# PLACE
set PLACE_DENSITY 0.62
set GPL_TIMING_DRIVEN 1
set GPL_ROUTABILITY_DRIVEN 1
set RESULT_CHANNEL_DENSITY 20

# CLOCK TREE
set RESULT_CLOCK_LAG 1.2            ;# ns the register and SRAM trees trail the rclk tap

# ROUTE
set REPAIR_SLEW_MARGIN 10           ;# percent kept below the slew limit at global route
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5
set ROUTING_LAYER_ADJUSTMENT {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
