Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who worked
concrete cases through it. A second reading of the plan and the requirements added five cases
(S1 to S5). Each finding below is stated with its failing case, its severity, the fix that the
plan or the design took, and the bench run or flow run that covers it. Bench runs are named by
their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A U shape with arms of roots 1 and 2 joined by a solid row merges root 2 twice, because
       the upper label of the last pixel was resolved before the union. Two teeth merged X into Y
       and Y into Z in one row leave a parent cycle.
     - high
     - A flat union map for the row, applied to every looked-up label and to the two upper
       labels already resolved. Row-end write-back keeps every stored label one hop from a root.
       The survivor is the open run's label.
     - ``review_linking`` (U, two teeth, three-tooth comb, thin-rim bubble), linker assertions
       (decided label is a root, no self-union, no cycle after write-back)
   * - R2
     - A comb of 32 one-pixel teeth under one run merges at every second pixel. At three port
       accesses a merge, merge 5 misses the six-cycle deadline and merge 32 is 28 cycles late.
     - high
     - The open run's record stays in tile registers. A merge reads the absorbed root once and
       folds it in. Merge reads take the port ahead of run writes and finalizer reads, and the
       queue depth comes from the packed worst line.
     - ``review_linking`` (comb line), ``workload`` (packed worst line, ``LINE_MAX``), record
       path assertion on the six-cycle merge
   * - R3
     - A freed label reused by a new contour reads the old contour's record, and a run of a label
       reads the macro while the write of its previous run is still queued.
     - high
     - A record-valid vector cleared at allocation, forwarding of queued writes, and runs of one
       label that follow each other combined in registers.
     - ``review_frames`` (particle then circle reusing its label), gate-level runs from random
       memory contents, scheduler assertion on reads behind queued writes
   * - R4
     - A fiber 400 pixels long and 8 wide at 20 degrees holds about 274 labels until it ends and
       exhausts the pool.
     - high
     - Non-root labels not seen in a row are freed at the row end. Free labels are a 256-bit
       vector with a priority encoder.
     - ``review_frames`` (fibers at 20 and 160 degrees, ``FREE_LOW`` and the exhaustion flag)
   * - R5
     - The last rows of a frame were never linked and the next frame inherited their labels and
       pixel rows.
     - high
     - After ``pix_fv`` falls the two rows still in the pipeline are linked with border rows, a
       final pass closes every open contour, the first row reads an empty row above, and a
       minimum vertical blanking is specified.
     - ``review_frames`` (particle on the last line then one on line 0, minimum blanking, frame
       too soon)
   * - R6
     - A toggle synchronizer starts a self-test run by itself after ``rst_n`` alone or
       ``trst_n`` alone.
     - high
     - A level request in a TAP data register, acted on at a rising edge in the pixel domain,
       with three quiet cycles after the pixel domain's reset, and an acknowledge that must match
       the request before done is shown.
     - ``bist_stream``, ``mbist``
   * - R7
     - A self-test started during streaming breaks the macros' enable rule and leaves the tables
       in their March state.
     - high
     - A run is a pixel-domain state with every functional memory enable low around ``BIST_EN``,
       ``res_valid`` low, the frame dropped and counted, and initialization repeated after it.
     - ``bist_stream``, wrapper assertion on memory enables
   * - R8
     - The limits named a clock and modes that the plan did not have.
     - high
     - The limits name ``rclk``, and every mode defines all four clocks.
     - CI early sign-off in every mode
   * - R9
     - A 2.4 mm die could not hold the 54% core.
     - high
     - A die of about 2,600 um with a 1,912 um core, fixed at RTL freeze from the measured area.
     - Floorplan stage and the project's floorplan check in CI
   * - R10
     - The parent table did not fit the middle of the core.
     - medium
     - The parent table lies in the west column below the lower row buffer, unrotated.
     - Macro placement stage, the floorplan check of orientations
   * - R11
     - The cell limit allows twice the planned size, and no limit holds insertion delay and skew.
     - medium
     - No change to the limits. The lane count is set from the first synthesis and the project
       measures insertion and skew, SRAM clock pins included, on every routed design.
     - First synthesis record in ``runs/``, clock check on routed designs
   * - R12
     - SRAM read and hold paths leave little margin at the slow corner.
     - medium
     - Every SRAM output is registered at the pin edge, and the SRAM clock pins are placed early
       in the skew window.
     - Placed timing of the SRAM paths, hold-buffer share after the clock tree
   * - S1
     - A label freed as an unseen non-root keeps its old parent entry. When it is allocated again
       its pixels in the next row resolve to the old root, and two particles are mixed.
     - high
     - Allocation writes the label's parent entry to itself after the row's write-back.
     - ``review_linking`` (reused label case), linker unit test
   * - S2
     - A merge prefetch reads a label whose run has just closed but whose write is not queued
       yet, and loses that run's points.
     - high
     - Every record read forwards from the open and closing runs and from merge results not yet
       written, and the scheduler asserts it.
     - ``review_linking`` (prefetch case), record path unit test
   * - S3
     - Case analysis on the scan enable pin and on a self-test select register removes the pixel
       bit 8 input and a scan link from timing.
     - medium
     - No case value on ``pix_data[8]`` when ``test_mode`` is 0 and none on any register output.
     - Mode constraints, early sign-off in every mode
   * - S4
     - A 12-bit saturated magnitude shifts the offset of strong diagonal edges by 1/8 pixel.
     - medium
     - All 13 magnitude bits are stored in the row buffers.
     - ``review_linking`` (45-degree edge case), front-end unit test
   * - S5
     - A blocked result stream gives no rule for headers and trailers, so the host can lose
       framing.
     - medium
     - Room for the header and trailer is reserved before a frame is accepted, records are
       dropped whole, and a frame cut by a self-test run gets a trailer with the aborted flag.
     - ``backpressure``, ``bist_stream``
   * - P1
     - A frame whose last row closes 32 contours kept that row's work running for 1,315 cycles,
       because the finalizer retired one closed contour every nine cycles.
     - high
     - A closed contour reserves its record's room in the result queue, which takes four words a
       cycle, so a record takes three cycles. The line overrun flag also rises at 1,280 cycles.
     - ``workload`` (``LINE_MAX`` 1,243), ``flags`` (48 contours closing on one line)
   * - P2
     - ``res_ready`` reached the result registers through seven gates and a long wire, 1.17 ns
       short at placement, while the plan leaves about 3 ns after the clock tree.
     - medium
     - ``res_ready`` only selects between two precomputed register values.
     - Placed and routed timing of the ``res_ready`` paths
   * - P3
     - An SPI transfer that started while the SPI domain's reset synchronizer was still releasing
       lost its first two bits and was served shifted.
     - medium
     - The SPI port serves a transfer only if the chip select was seen high after the reset
       ended; an earlier one is ignored whole.
     - ``resets``, ``clock_stops``
   * - P4
     - After routing, ``res_ready`` still missed the result registers by 1.13 ns at the slow
       corner: the 10 pF output pad puts ``rclk`` at its pin 5.7 ns after the ``pclk`` edge, the
       host answers 4.5 ns later, and the registers, spread along the result pads, were 1.5 ns of
       wire away and clocked only 1.1 ns after ``rclk`` left the trunk.
     - high
     - The cells from the ``res_ready`` pad to the first flip-flops are fenced beside that pad,
       and the register and SRAM trees trail the ``rclk`` tap by 1.2 ns, which the insertion cap
       and the result outputs' setup leave room for.
     - Sign-off timing of the routed layout in every mode: ``res_ready`` and the result outputs
       both about +0.55 ns of setup
   * - P5
     - The tree stage repaired hold with both corners in one session, where the forwarded clock's
       latency mixes them, and padded the result outputs with up to 1.2 ns of delay cells that
       sign-off's fast corner did not need; one output kept 0.08 ns of setup.
     - medium
     - The tree stage leaves the result outputs out of its hold repair; the routed stages repair
       them per mode and corner.
     - Sign-off timing: output hold +0.55 ns at the fast corner without those cells
   * - P6
     - A 2 um keep-out above and below the macros left 1.5 to 1.8 um of p-well between a row's
       n-well and a macro's, under the 1.8 um of rule NW.b1: 261 markers at the record macros.
     - medium
     - The keep-out is 3 um in y.
     - Sign-off DRC on the finished layout
   * - P7
     - A bench that stopped ``tck`` as soon as a scan ended left every self-test request waiting in
       the TAP: the request passes to the pixel domain one rising edge of ``tck`` after the edge
       that leaves Update-DR, and a request held back behind an earlier acknowledge waits for
       ``tck`` edges. The interface did not say that a host must clock ``tck`` after the write.
     - low
     - No design change: the interface now gives the rule (one ``tck`` cycle after the write, and
       ``tck`` running until the held-back request has passed).
     - ``mbist`` (``tck`` stopped at the first edge holds the request back; stopped after the
       second, a whole run passes without ``tck``; a held-back request starts four edges after
       ``tck`` resumes)
   * - P8
     - A self-test run that started after the rows following a frame had been linked, while the
       final pass still sent the frame's records, gave an aborted trailer, but ``IGNORED`` and
       ``STICKY`` bit 3 counted the abort only while the front end's frame was active, which ends
       before the final pass.
     - medium
     - The result port counts the abort on the condition that gives the aborted trailer: a run
       that starts while a frame is open, from its acceptance until its trailer is queued.
     - ``bist_stream`` (run during the final pass of ``end_burst``)
   * - P9
     - The header was queued at the linker's frame start, about two line periods after the frame
       was accepted, so a run in that time left no header and no trailer while ``FRAMES`` counted
       the frame, and every later header number was one behind.
     - medium
     - The header is queued at the frame's acceptance, and a run that starts before it is written
       keeps it pending ahead of the aborted trailer.
     - ``bist_stream`` (run 375 cycles after the acceptance, then a frame numbered on)
   * - P10
     - The SPI and JTAG input budgets were referenced to the rising edge of ``sclk`` and ``tck``,
       which times a host that launches at the capture edge. A mode 0 SPI host and a JTAG
       controller launch after the falling edge, which leaves 4 ns and 5 ns, and no mode timed
       that window.
     - medium
     - The input delays count from the falling edge, 40% of the period at most and 0 at least.
     - Sign-off timing of the routed layout in every mode
   * - P11
     - A line may close more contours than the record path retires in the 256 cycles after its
       pixels: 36 reported contours at the host's pace of eight cycles a record. A row of 37 or
       more new labels, inside the budget of 64 label changes, whose contours all end on the
       next line sets the line overrun flag.
     - medium
     - No design change: every record stays exact, and the interface, the plan's budget and the
       README list the miss of the throughput target with its figure.
     - ``flags`` (``close_burst``, 48 contours closing on one line, overrun expected)
