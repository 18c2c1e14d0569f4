# caryatid-pem: sub-pixel edge particle measurer

`pem_chip` sits between a 1024-pixel monochrome sensor and the host FPGA of a particle shape
analyzer. It takes one 10-bit pixel per cycle of the sensor's 100 MHz pixel clock, finds edges
to 1/8 pixel with a Sobel gradient, non-maximum suppression and a parabolic fit, links them into
contours by raster-order union-find with two hysteresis thresholds, and sends the host one record
per contour: the maximum and minimum Feret diameters over 12 projection angles, the bounding box
and the edge count. It is a full IHP SG13G2 chip with 64 pads, ten SRAM macros and about 53,700
standard cells. The host configures it over SPI and tests its memories through a JTAG TAP with a
March C- self-test; eight scan chains share the pixel and result pins in test mode.

![Placed layout](runs/layout.png)

The design is **not signed off**. The latest whole sign-off is a release run (`make signoff
SIGNOFF_FLAGS=--release` on commit 4ce9409, with the project's own checks, the antenna probe of
the GDS and the hand-off views; [runs/release_run.rst](runs/release_run.rst)). It ends
`SIGNOFF FAIL` on one item alone: 29 checks pass at the release bars, among them timing in all
five modes at all three corners, electrical, DRC, LVS, IR drop, gate simulation of the
synthesized and the final netlist, equivalence, coverage, mutants by the design's bench alone
(26 of 30, the bar) and the record of figures (17 of 17 against `runs/signoff.csv`). The failing
item stands in `signoff/pending` as a fault of the sign-off command (a `tool:` row): routing's
top-layer item counts port pins, and a chip's ports are its bond pads, which the kit draws on
TopMetal2, so the item fails on any chip with a pad ring whatever the limit. The project's own
signal-layer check (`make signal-layers`) stands in for it: no signal wire or via above Metal5,
and the 43 port pins above it all on bond pads of their own nets. Tried again under sign-off
1.6d (`--only routing` on cd0c0c8, 83e3fda and fe297f3), the item still fails the same way. The earlier whole runs without
`--release` (f0dc6d5, f4bb038, 5796159, [runs/signal_layers.rst](runs/signal_layers.rst)) ended
`SIGNOFF OPEN` with that item as the only open one; the release runs on 635cf6d, 9dd16bc, c7d8b98 and
916aca1 ended as this one, and an earlier release run (c1ca09d) failed on
it and on the mutants, one short at 25 of 30 until the bench gained the case of a configuration
write while `pclk` stands through a reset ([runs/pclk_stand_reset.rst](runs/pclk_stand_reset.rst)).
The first whole run
([runs/signoff_first.rst](runs/signoff_first.rst), commit 9491f5a) and a rebuild of everything
from a clean checkout of commit 0868145 ([runs/rebuild_clean.rst](runs/rebuild_clean.rst)) gave
the same layout byte for byte and the same verdict, and a third rebuild from a clean checkout of
commit db64501 gave the DEF of f31f055 with every recorded figure within its bound (record 17 of
17). A fourth rebuild, of commit dc179ac on a replaced machine with an empty build folder, gave
every figure of `runs/signoff.csv` unchanged and the same verdict. The layout has not changed
since f31f055. The RTL is frozen at commit fb163d8. The table
gives each target against the latest measurement, the run that made it and the commit it ran on.

| Target | Limit | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Line work (`bench_line_cycles`) | <= 1,280 cycles | 1,243 | release run, bench `workload` | 4ce9409 | met |
| Self-test (`bench_bist_cycles`) | < 50,000 cycles | 20,527 | release run, bench `mbist` | 4ce9409 | met |
| Bench runs on RTL | all pass | 12 of 12 | release run | 4ce9409 | met |
| Bench run time, all runs | under 40 s | 33.3 s alone at one job on 4ce9409 (`--only lock,design,bench -j 1`) and 43.1 s (`rtl_simulation_s`) in the release run on 4ce9409 right before it, beside sign-off's other checks and the antenna probe; 35.3 s alone at one job on a35e640; 52.3 s (`rtl_simulation_s`) in the release run on 916aca1 beside a FRAMES long run, and 36.2 s at one job right after with that long run beside it; 34.8 s in the release run on c7d8b98; 42.0 s at one job and 43.5 s at the default jobs on the bench of 1a007fc an hour later, beside the FRAMES long run; 39.0 s in the release run on 9dd16bc, beside the antenna probe; 33.2 s and 27.1 s alone at one job on 635cf6d (`--only lock,design,bench -j 1`, two runs); 42 s and 43 s on 4cda2f6 and in CI beside other runs; 45.2 s in the whole run on f0dc6d5 | `signoff --only bench`; release runs; whole sign-off | 4ce9409, a35e640; 4ce9409, 916aca1, c7d8b98, 9dd16bc; 635cf6d; f0dc6d5 | not met under load: over 40 s in the latest two release runs and whenever other simulations share the machine; met alone |
| Gate simulation, synthesized and final netlist | all runs pass | 24 of 24 items | release run | 4ce9409 | met |
| Line and branch coverage | 90% | 98.96% / 98.08% by the design's bench alone (release run); 99.07% / 98.22% with the memory fault run (`--only ...,coverage,mutants`, 635cf6d) | release run; [record](runs/pclk_stand_reset.rst) | 4ce9409 | met |
| Mutants, all modules | 26 of 30 | 26 of 30 by the design's bench alone, which binds at a release (27 of 30, 90.0%, with the memory fault run, `--only ...,mutants`, 635cf6d) | release run; [record](runs/pclk_stand_reset.rst) | 4ce9409 | met |
| Mutants, control | 14 of 20 | 18 of 20 (survivor 92 killed by the long run, which the mutant step does not run) | release run | 4ce9409 | met |
| Cells | about 30,000 (plan) | 53,709 at 12 lanes | release run (`synth_cells`) | 4ce9409 | above plan |
| Outline at 54% | from measured areas | core 1,972.8 um, die 2,682 um (7.19 mm2) | floorplan report | 58775c4 | met |
| Setup, every mode, slow corner | >= 0 | +0.440 ns (`pix_data[5]` into its input register) | release run | 4ce9409 | met |
| Hold, every mode and corner | >= 0 | +0.102 ns | release run | 4ce9409 | met |
| Result outputs, setup / hold | >= 0 | +0.569 ns / +0.554 ns (fast) | release run | 635cf6d | met |
| Electrical (slew, capacitance, fanout) | no violation | 46 of 46 items | release run | 4ce9409 | met |
| pclk insertion, SRAM pins included | <= 3.5 ns | 3.115 ns | `make clock-check` | 4ce9409 | met |
| pclk skew, SRAM pins included | <= 0.6 ns | 0.470 ns | `make clock-check` | 4ce9409 | met |
| Hold-cell share | < 8% | 1.75% | `make hold-share` | 4ce9409 | met |
| Scan chains | 8, within 2% | 1,162 to 1,163 (0.09%), 6 lockup latches | `make test-pin-map` | 635cf6d | met |
| Scan shift through every chain, final netlist | pass | 8 chains | `make scan-shift` | 4ce9409 | met |
| Four-state run, no unknown control output | pass | 22,850 samples | `make x-check` | 4ce9409 | met |
| Counts saturate at 0xFFFF (`IGNORED`, `RECORDS`, `DROPPED`, `UNLABELED`, edge count) | exact below, 0xFFFF past 65,535 | all five, read after every step ([record](runs/counter_saturation.rst)) | `make long-bench` (588 checks) | 4cda2f6 | met |
| `FRAMES` saturates at 0xFFFF | exact below, 0xFFFF past 65,535 | 0xFFFE after 65,534 frames, 0xFFFF after 65,535, 65,536 and 65,540; every frame accepted at the minimum blanking, none ignored ([record](runs/counter_saturation.rst)) | `make long-bench-frames` (540 checks, 255 min, outside CI) | 9f343b8 | met; its self-tests fail on a count that saturates at 8,191 (c7d8b98) and on one that wraps at 65,536, at the read after 65,536 frames (916aca1, 258 min) |
| Self-test flags injected memory faults, final netlist | each fail flag exactly | 10 of 10 memories, 4 runs ([record](runs/bist_fault.rst)) | `make bist-fault` | 635cf6d | met |
| Static IR drop | <= 1.6% | 0.31% VDD, 0.25% VSS (78.7 mW) | release run | 635cf6d | met |
| Router violations, antennas | 0 | 0, 0 | `make final` | f31f055 | met |
| Antennas in the GDS, no credit for a diode joined only above | no marker | 0 markers (31 rules) | `make antenna-probe` on the GDS of the layout of f31f055 ([record](runs/antenna_strict.rst)) | 635cf6d | met |
| Signal layers | Metal1 to Metal5 | no signal wire or via above Metal5 (1,617,996 shapes and vias decoded); 43 port pins above it, all on bond pads of their own nets ([record](runs/signal_layers.rst)) | `make signal-layers`; release run | 635cf6d | met by the own check; sign-off's item fails (`tool:`, it counts the bond pads' port pins) |
| DRC | clean | clean (NW.b1 cleared by the 3 um keep-out) | release run | 4ce9409 | met |
| LVS | clean | 24 of 24 items | release run | 4ce9409 | met |

## Hand-off

`make signoff` ends by writing the hand-off views into `build/handoff/`: the GDS with seal ring
and fill, the DEF, an abstract LEF, the netlist, the constraints of every mode, and for each of
the three corners sign-off's SPEF and a Liberty timing model written from it. `make handoff`
writes them again once sign-off has run. The [integration notes](doc/integration.rst) describe
the views, the pads and the board budgets. Known weaknesses, each measured:

- Hold has +0.102 ns at its worst (a TAP register at the fast corner); setup +0.440 ns
  (`pix_data[5]`), and the result outputs +0.569 ns.
- The pixel inputs carry more hold delay than their window needs. The tree stage's hold repair
  gives them long delay chains, and `pix_data[5]` is left with +0.44 ns of setup at the slow
  corner and 1.9 ns of hold slack at the fast one in the functional mode. Up to commit ab2ce37
  a routed setup round, which chased a miss that only the router's extraction of the port nets
  showed, had shortened some of those chains (setup +0.54 ns then). The flow now lumps those
  nets, its reports agree with sign-off, and that round no longer runs
  ([record](runs/port_nets.rst)).
- Global routing used the adjusted capacity beyond its limit on 274 gcell edges (none past the
  real capacity), at the west end of record tiles 4 and 5.
- The mutant draw leaves four survivors at a release (26 of 30, the bar). The design's bench may
  not reach inside the design, so it cannot hold a memory bit, and misses survivor 1, a fail
  flag that does not hold, which only a faulty memory shows; the memory fault run, a second
  sign-off bench that does not count at a release, catches it. Survivors 9, 25 and 28 change
  nothing that the pins show under the interface description ([record](runs/bist_fault.rst),
  [record](runs/pclk_stand_reset.rst)). Of the control draw's two survivors (18 of 20), 91
  clears the self-test's port register outside the states in which it reaches the memories, and
  no input that shows it was found; 92 is the saturation of `RECORDS`, below.
- The saturation of the 16-bit counts is shown by the bench's long run (`make long-bench`, in CI
  and `make signoff`), not by the bench's twelve runs, which cannot reach 65,536 records inside
  their 40 s. Sign-off's mutant step runs only those twelve, so control mutant 92 (no saturation
  of `RECORDS`) still survives there, though the long run kills it. `FRAMES` needs some 505
  million cycles: a run of its own (`make long-bench-frames`, 255 minutes in the simulator's
  compiled mode) drove it past 65,535 once, on 9f343b8, and stands outside CI and `make signoff`
  for its length. Its self-tests were seen to fail on a count that saturates at 8,191 and, at the
  read after 65,536 frames and not before, on one that wraps at 65,536, which shows only some
  four hours in ([record](runs/counter_saturation.rst)).
- The bench's run time is near its bound and depends on the machine's load; the bound is not
  met under load. In the release run on commit 4ce9409 the twelve runs took 43.1 s beside
  sign-off's other checks and the antenna probe, and right after, alone at one job, 33.3 s
  ([record](runs/release_run.rst)). In the release run on commit 916aca1 they took 52.3 s, each run
  simulating about a third slower than alone, with eight of them beside sign-off's other checks,
  the antenna probe and a FRAMES long run; right after, at one job with that long run beside
  them, 36.2 s ([record](runs/release_run.rst)); alone at one job on a35e640, 35.3 s. A probe
  of the bench (built as sign-off builds it, instructions counted with callgrind, runs `flags`
  and `particles`) found that stopping `tck` while the TAP is idle would save about 9% of the
  instructions. Tried on all twelve runs, it saved less than the machine's noise and left every
  self-test request waiting in the TAP, which passes a request on only at the second rising edge
  of `tck` after Update-DR; the bench keeps `tck` running, the interface description now gives
  that rule, and `mbist` tests it with `tck` stopped ([record](runs/tck_stop.rst)).
  On commit c7d8b98
  the twelve runs took 34.8 s inside the release run, and an hour later, with the bench's
  comments changed, 42.0 s at one job and 43.5 s at the default jobs beside the FRAMES long run
  (`--only lock,design,bench`). On commit 9dd16bc they took 39.0 s inside
  the release run, beside the antenna probe, and 42 s to 43 s
  beside the long run or CI's other steps on 4cda2f6 and ca2bd71. On commit 635cf6d
  the twelve runs took 33.2 s and 27.1 s alone at one job and 31.9 s inside the release run, and
  51 s in a run with coverage and mutants beside it at eight jobs. On commit f0dc6d5 they took
  29.1 s and 36.4 s alone at one job, and 45.2 s inside the whole sign-off run,
  beside the other checks (before that commit: 42.1 s and 48.4 s alone and 52.6 s in the whole
  run of f4bb038 on the same day; 31.9 to 39.8 s on earlier days). Commit f0dc6d5 has the sensor
  drive its pins at the falling edge of pclk instead of through three delayed assignments a
  cycle, which cut the instructions of the sensor-heavy runs by 12% to 13% (callgrind, one run
  each: `regs` 69.1 G to 59.9 G, `workload` 20.1 G to 17.6 G) with the same pin sequence and the
  same figures. Nearly a third of the simulated cycles is one 1,025-line frame that the test of
  the 1,024-line limit needs, at the interface's minimum line period of 1,280 cycles, and
  running the other checks during frames and blanking saved only 3% of the simulated time. What
  is left is the design's own evaluation and the simulator's trigger scheduling, with no single
  function above 10% of the profile.

The test-pin map with every chain's order is [doc/test_pins.rst](doc/test_pins.rst), generated
from the routed netlist. See [runs/](runs/) for the run table and the records behind these figures.

## Building and testing

The test command is

    make ci

It runs `signoff` on the lock, the design description, the testbench, coverage and mutants, checks
the reference model's cases, runs the memory self-test with injected faults on the RTL, runs the
bench's long run of the counts' saturation (`make long-bench`), runs the flow through detailed placement, proves the placed netlist
equal to the RTL, runs early sign-off on the placed layout in every mode, holds the placed
design to the floorplan and scan targets, and sees the antenna probe fail on two small damaged
layouts and pass on a clean one. `.ci/run` installs what it needs and calls it; on a
clean checkout with an empty HOME it passed in 15 to 18 minutes at four threads with the bench's
long run (ca2bd71, 17 min 59 s; 77ce0a0, 16 min 5 s; 15b247c, 16 min 39 s; db86dce, 17 min 40 s; 6682b02, 15 min 2 s; c55e1a6, 15 min 1 s; fe297f3, 14 min 37 s; 6c1b8a8, 14 min 57 s), and in 9 to 11 minutes before it (commits 58775c4,
55cc5f4, dae61b7, with the fault run b1a3d5a and c4e34f4, and with the fault run as a second
sign-off bench fd4089c, 10 min 18 s, mutants 26 of 30; on a replaced machine dc179ac, 10 min
28 s beside a whole rebuild; with the antenna probe's self-test e226f77, 10 min 3 s; e8eb41a, 9 min 56 s; d9a470e, 9 min 53 s; with the bench's sensor change c2ad637, 10 min 11 s; with the stopped-pclk reset case 8d51a81, 9 min 41 s).

`make signoff` rebuilds everything from the RTL to the GDS at eight threads, runs the full
sign-off and the project's own checks (among them `make antenna-probe`, the kit's antenna deck
on the GDS without credit for a diode that only a higher layer joins, about half an hour on one
core beside the rest), and writes the hand-off views (68 to 81 minutes on eight threads
from a clean checkout, 79 on dc179ac on a replaced machine; 34 to 72 when the layout is built, 34 on 635cf6d, 54 on 9dd16bc with the long run and its self-test, 50 on c7d8b98, 59 on 916aca1 beside a FRAMES long run, 53 on 4ce9409); `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`. Other targets: `make synth`, `make place`, `make check`, `make early`, `make antenna-probe`,
`make handoff`, `make signal-layers`, `make long-bench`, `make long-bench-frames` and `make long-bench-frames-wrap-selftest` (over four hours each).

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
