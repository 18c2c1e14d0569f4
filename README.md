# caryatid-pem: sub-pixel edge particle measurer

`pem_chip` sits between a 1024-pixel monochrome sensor and the host FPGA of a particle shape
analyzer. It takes one 10-bit pixel per cycle of the sensor's 100 MHz pixel clock, finds edges
to 1/8 pixel with a Sobel gradient, non-maximum suppression and a parabolic fit, links them into
contours by raster-order union-find with two hysteresis thresholds, and sends the host one record
per contour: the maximum and minimum Feret diameters over 12 projection angles, the bounding box
and the edge count. It is a full IHP SG13G2 chip with 64 pads, ten SRAM macros and about 53,700
standard cells. The host configures it over SPI and tests its memories through a JTAG TAP with a
March C- self-test; eight scan chains share the pixel and result pins in test mode.

![Finished layout](runs/layout.png)

The layout picture is drawn by `make picture-final` from the finished layout (cells, macros and
pads, with the metals hidden).

The design is **not signed off**. The latest whole sign-off is a release run (`make signoff
SIGNOFF_FLAGS=--release` on commit 2c1db24, with the project's own checks, the antenna
probe of the GDS and the hand-off views; [runs/release_run.rst](runs/release_run.rst)). It ends
`SIGNOFF FAIL` on one item alone: 29 checks pass at the release bars, among them timing in all
five modes at all three corners, electrical, DRC, LVS, IR drop, gate simulation of the
synthesized and the final netlist, equivalence, coverage, mutants by the design's bench alone
(26 of 30, the bar) and the record of figures (17 of 17 against `runs/signoff.csv`). The failing
item stands in `signoff/pending` as a fault of the sign-off command (a `tool:` row): routing's
top-layer item counts port pins, and a chip's ports are its bond pads, which the kit draws on
TopMetal2, so the item fails on any chip with a pad ring whatever the limit. The project's own
signal-layer check (`make signal-layers`) stands in for it: no signal wire or via above Metal5,
and the 43 port pins above it all on bond pads of their own nets. The whole run just before it,
with `--record` on commit a5ea6f4, ended `SIGNOFF OPEN` with that item as the only open one and
wrote `runs/signoff.csv`.

One target of the requirements is not met: a line that closes more than 36 reported contours
does not retire within its 1,280 cycles. Such a line is inside the budget of 64 label changes
(new labels and unions of one row) when a row of 37 to 64 new labels ends on the next line. It
sets the line overrun flag, `LINE_MAX` reads 1,280, and every record stays exact
([runs/line_closes.rst](runs/line_closes.rst)). The bench's run time was over its 40 s in the
release run, beside the antenna probe; the later runs measured 29.3 s to 33.9 s.

The layout was built at commit e5dfe08, from the RTL of commit 23f1149 and constraints that time
the SPI and JTAG inputs from the falling edge of their clock, and has not changed since. After
the release run only the bench and the checks changed: ae8790a shortened two of the bench's
self-test cases, and sign-off's bench, coverage, mutants and gate simulation ran again on it;
98e929d lets the bench build the chip at another lane count, with which 6072a77 added the runs
at 14 and 16 lanes ([runs/lane_counts.rst](runs/lane_counts.rst)), and the same four ran again on
c5edfae (17 of 17, 24 of 24, unchanged coverage and survivors). The table gives each target
against the latest measurement, the run that made it and the commit it ran on.

| Target | Limit | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Line work (`bench_line_cycles`), the bench's workload | <= 1,280 cycles | 1,243 (lines closing up to 36 reported contours) | release run, bench `workload` | 2c1db24 | met |
| Line work, a line that closes 37 to 64 reported contours (inside the budget) | <= 1,280 cycles | 1,280 with the line overrun flag (36: 1,275, no flag); `close_burst` (48) overruns in the bench's `flags` run ([record](runs/line_closes.rst)) | probe bench on the RTL; release run | 23f1149; 2c1db24 | **not met** (listed miss, no design change) |
| Self-test (`bench_bist_cycles`) | < 50,000 cycles | 20,527 | release run, bench `mbist` | 2c1db24 | met |
| Bench runs on RTL | all pass | 12 of 12 | release run; function run (`--only lock,design,bench,coverage,mutants,gatesim -j 8`) | 2c1db24; c5edfae | met |
| Bench run time, all runs | under 40 s | `rtl_simulation_s`: 29.3 s in the function run at eight jobs, 32.1 s in CI at four jobs, 33.9 s in a bench-only run at eight jobs; 42.4 s in the release run beside the antenna probe and 41.7 s in the record run, with the two self-test cases as whole runs, later shortened (ae8790a) | function run; CI; `--only lock,design,bench -j 8`; release run; record run | c5edfae; 372ab3f; 98e929d; 2c1db24, a5ea6f4 | met in the runs on c5edfae, 372ab3f and 98e929d; over 40 s in the release run |
| Gate simulation, synthesized and final netlist | all runs pass | 24 of 24 items | release run; function run | 2c1db24; c5edfae | met |
| Line and branch coverage | 90% | 98.95% / 97.92% by the design's bench alone (release run); 99.07% / 98.07% with the memory fault run (record run on a5ea6f4, and function runs on ae8790a and c5edfae) | release run; function run | 2c1db24; c5edfae | met |
| Bench at 14 and 16 lanes (the chip's other lane counts), particles run | all records match the model | 42 of 42 checks at each count; fails on a 16-lane constant one off ([record](runs/lane_counts.rst)) | `make lanes-bench` and its self-test | 6072a77 | met |
| The particles case tells every lane constant | each entry moved by one changes the words | 10 of 10, 12 of 12 and 14 of 14 at 12, 14 and 16 lanes ([record](runs/lane_counts.rst)) | `make lane-table-power` and its self-test | 6072a77 | met |
| Mutants, all modules | 26 of 30 | 26 of 30 by the design's bench alone, which binds at a release (survivors 1, 9, 25, 28) | release run; function run | 2c1db24; c5edfae | met |
| Mutants, control | 14 of 20 | 18 of 20 (survivors 92 and 93; 93 killed by the long run, which the mutant step does not run) | release run; function run | 2c1db24; c5edfae | met |
| Cells | about 30,000 (plan) | 53,663 at 12 lanes | release run (`synth_cells`) | 2c1db24 | above plan |
| Outline at 54% | from measured areas | core 1,972.3 x 1,973.2 um, die 2,682 um (7.19 mm2) | release run | 2c1db24 | met |
| Setup, every mode, slow corner | >= 0 | +0.255 ns (`res_data[10]` output); +0.558 ns inside the core | release run | 2c1db24 | met |
| Hold, every mode and corner | >= 0 | +0.082 ns (a scan input of the status snapshot, fast corner) | release run | 2c1db24 | met |
| Result outputs, setup / hold | >= 0 | +0.255 ns / +0.657 ns (fast) | release run | 2c1db24 | met |
| SPI and JTAG inputs timed from the falling edge of `sclk` and `tck` | 40% of the period from that edge, slack >= 0 | setup +2.117 ns (`spi_mosi`) to +3.440 ns (`jtag_tdi`) in windows of 4 ns and 5 ns ([record](runs/host_inputs.rst)) | `make host-inputs`; release run (every mode) | 2c1db24 | met |
| Electrical (slew, capacitance, fanout) | no violation | 46 of 46 items | release run | 2c1db24 | met |
| pclk insertion, SRAM pins included | <= 3.5 ns | 3.173 ns | `make clock-check` | 2c1db24 | met |
| pclk skew, SRAM pins included | <= 0.6 ns | 0.550 ns | `make clock-check` | 2c1db24 | met |
| Hold-cell share | < 8% | 1.66% | `make hold-share` | 2c1db24 | met |
| Scan chains | 8, within 2% | 8 x 1,162 (9,296 flip-flops, 0%), 6 lockup latches ([map](doc/test_pins.rst)) | `make test-pin-map` | a5ea6f4 | met |
| Scan shift through every chain, final netlist | pass | 8 chains | `make scan-shift` | 2c1db24 | met |
| Four-state run, no unknown control output | pass | 22,850 samples | `make x-check` | 2c1db24 | met |
| Counts saturate at 0xFFFF (`IGNORED`, `RECORDS`, `DROPPED`, `UNLABELED`, edge count) | exact below, 0xFFFF past 65,535 | all five, read after every step ([record](runs/counter_saturation.rst)) | `make long-bench` (588 checks) | 2c1db24 | met |
| `FRAMES` saturates at 0xFFFF | exact below, 0xFFFF past 65,535 | 0xFFFE after 65,534 frames, 0xFFFF after 65,535, 65,536 and 65,540 ([record](runs/counter_saturation.rst)) | `make long-bench-frames` (540 checks, 255 min, outside CI) | 9f343b8 (the count's logic unchanged since) | met |
| Self-test flags injected memory faults, final netlist | each fail flag exactly | 10 of 10 memories, 4 runs ([record](runs/bist_fault.rst)) | `make bist-fault` | 2c1db24 | met |
| Static IR drop | <= 1.6% | 0.30% VDD, 0.26% VSS (78.8 mW) | release run | 2c1db24 | met |
| Router violations, antennas | 0 | 0, 0; global routing 7 gcell edges over the adjusted capacity, all with free tracks | `make final` | e5dfe08 | met |
| Antennas in the GDS, no credit for a diode joined only above | no marker | 0 markers (31 rules) ([record](runs/antenna_strict.rst)) | `make antenna-probe` | 2c1db24 | met |
| Signal layers | Metal1 to Metal5 | no signal wire or via above Metal5 (1,587,866 shapes and vias decoded); 43 port pins above it, all on bond pads of their own nets ([record](runs/signal_layers.rst)) | `make signal-layers`; release run | 2c1db24 | met by the own check; sign-off's item fails (`tool:`, it counts the bond pads' port pins) |
| DRC | clean | clean | release run | 2c1db24 | met |
| LVS | clean | 24 of 24 items | release run | 2c1db24 | met |

## Hand-off

`make signoff` ends by writing the hand-off views into `build/handoff/`: the GDS with seal ring
and fill, the DEF, an abstract LEF, the netlist, the constraints of every mode, and for each of
the three corners sign-off's SPEF and a Liberty timing model written from it. `make handoff`
writes them again once sign-off has run. The [integration notes](doc/integration.rst) describe
the views, the pads and the board budgets. Known weaknesses, each measured:

- Lines that close more than 36 reported contours overrun, as above. The vertical blanking that
  a frame needs grows with the contours still open at its end, from about 2,600 cycles to
  4,650 cycles with all 256 labels in reported contours (interface description, Sensor input).
- Setup has +0.255 ns at its worst, at the result output `res_data[10]`; hold +0.082 ns (a scan
  input of the status snapshot at the fast corner). The flow's own timer on the final database
  gives `pix_data[5]` +0.57 ns and `res_ready` +0.59 ns of setup at the slow corner.
- The mutant draw leaves four survivors at a release (26 of 30, the bar). The design's bench may
  not reach inside the design, so it cannot hold a memory bit, and misses survivor 1, a fail
  flag that does not hold, which only a faulty memory shows; the memory fault run, a second
  sign-off bench that does not count at a release, catches it. Survivors 9, 25 and 28 change
  nothing that the pins show under the interface description ([record](runs/bist_fault.rst),
  [record](runs/pclk_stand_reset.rst)). Of the control draw's two survivors (18 of 20), 92
  clears the self-test's port register outside the states in which it reaches the memories, and
  no input that shows it was found; 93 is the saturation of `RECORDS`, below.
- The saturation of the 16-bit counts is shown by the bench's long run (`make long-bench`, in CI
  and `make signoff`), not by the bench's twelve runs, which cannot reach 65,536 records inside
  their 40 s. Sign-off's mutant step runs only those twelve, so control mutant 93 (no saturation
  of `RECORDS`) survives there, though the long run kills it. `FRAMES` needs some 505 million
  cycles: a run of its own (`make long-bench-frames`, 255 minutes in the simulator's compiled
  mode) drove it past 65,535 on 9f343b8, and stands outside CI and `make signoff` for its
  length. Its self-tests were seen to fail on a count that saturates at 8,191 and, at the read
  after 65,536 frames, on one that wraps at 65,536 ([record](runs/counter_saturation.rst)).
- The bench's run time is near its bound and depends on the machine's load: 42.4 s in the release run on
  2c1db24 beside the antenna probe, 41.7 s in the record run on a5ea6f4, 41 s alone at one job
  with the two new self-test cases as whole runs, and 37.9 s alone and 42 s at eight jobs once
  those were shortened to aborted runs (ae8790a); with the same bench, 29.3 s in the function
  run on c5edfae, 32.1 s in CI on 372ab3f and 33.9 s in a bench-only run on 98e929d.
  Nearly a third of the simulated cycles is one 1,025-line frame that the test of the
  1,024-line limit needs, at the minimum line period of 1,280 cycles; what is left is the
  design's own evaluation and the simulator's scheduling, with no single function above 10% of
  the profile ([record](runs/tck_stop.rst), [record](runs/release_run.rst)).

- The chip's other lane counts, 14 and 16, run only the bench's particles run
  ([record](runs/lane_counts.rst)); the rest of the bench, synthesis, layout and sign-off use 12.

The test-pin map with every chain's order is [doc/test_pins.rst](doc/test_pins.rst), generated
from the routed netlist. See [runs/](runs/) for the run table and the records behind these figures.

## Building and testing

The test command is

    make ci

It runs `signoff` on the lock, the design description, the testbench, coverage and mutants, checks
the reference model's cases, shows that the particles case changes with every lane constant at
12, 14 and 16 lanes (`make lane-table-power`), runs the bench's particles run with the chip at 14
and at 16 lanes (`make lanes-bench`), runs the memory self-test with injected faults on the RTL,
runs the bench's long run of the counts' saturation (`make long-bench`), runs the flow through
detailed placement, proves the placed netlist equal to the RTL, runs early sign-off on the placed layout in every mode, holds the placed
design to the floorplan and scan targets, and sees the antenna probe fail on two small damaged
layouts and pass on a clean one. `.ci/run` installs what it needs and calls it; on a clean
checkout with an empty HOME it passed in 14 min 34 s at four threads with nothing else running
(commit 372ab3f, the first with the runs at 14 and 16 lanes), and in 15 min 57 s on 772670b.

`make signoff` rebuilds everything from the RTL to the GDS at eight threads, runs the full
sign-off and the project's own checks (among them `make antenna-probe`, the kit's antenna deck
on the GDS without credit for a diode that only a higher layer joins, about 40 minutes on four
threads beside the rest), and writes the hand-off views. From an empty build folder the layout
took 13 minutes at eight threads on 1106639 and about 20 minutes before, most of it in the GDS fill; the release run on the built layout took
59 minutes. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` after a change that
moves the figures, in a run of its own, since a release compares with the record. Other
targets: `make synth`, `make place`, `make check`, `make early`, `make antenna-probe`, `make
handoff`, `make signal-layers`, `make host-inputs`, `make picture-final`, `make long-bench`,
`make long-bench-frames` and `make long-bench-frames-wrap-selftest` (over four hours each).

The project needs the `signoff` command, which is the project's sign-off, and the tools named in
[tools/README.rst](tools/README.rst), with the IHP SG13G2 kit in `$PDK_ROOT` and the flow
platform in `$FLOW_HOME`. Python 3 with NumPy runs the reference model.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Specification and plan, interface description, integration notes, design review table, test-pin map |
| `rtl/` | Verilog, one module per file |
| `model/` | Bit-exact reference model and the case generator |
| `tests/cases/` | Generated test cases; `tests/unit/` holds unit benches |
| `tb/` | Top-level testbench |
| `constraints/` | SDC for the modes func, shift, capture, mbist and tap, and for the hand-off timing model |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing, ECO, finishing and hand-off scripts |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and the locked limits |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | Run table, run records, layout picture |
