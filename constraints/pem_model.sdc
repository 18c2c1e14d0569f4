# TIMING MODEL VIEW
# The hand-off Liberty is written from these constraints. It keeps the functional mode's clocks
# and case analysis, and leaves out the board's driver and load, the interface budgets, the
# uncertainty and the derates, because whoever reads the model applies their own. A driving
# cell would also be counted into every arc of the model.
set pclk_period 10.0
set scan_shift 0

# CLOCKS
create_clock -name pclk -period $pclk_period [get_ports pclk]
create_generated_clock -name rclk -source [get_ports pclk] -divide_by 1 [get_ports rclk]
create_clock -name sclk -period 40.0 [get_ports sclk]
create_clock -name tck -period 50.0 [get_ports tck]

# TEST PINS
set_case_analysis 0 [get_ports test_mode]

# CLOCK DOMAINS
# The host clocks and pclk meet only in synchronized handshakes.
set_clock_groups -asynchronous -group {pclk rclk} -group sclk -group tck
