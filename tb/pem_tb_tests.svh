  // COMMON STEPS
  localparam int RESET_NS = 200;
  localparam int TAP_RESET_NS = 100;
  localparam int VBLANK_SAFE = 5000;
  localparam int BIST_MARCH_CYCLES = 2 * 10 * 1024;
  localparam int BIST_LIMIT_CYCLES = 49999;
  localparam int LINE_LIMIT_CYCLES = 1280;
  localparam logic [15:0] BIST_ALL_PASSED = 16'h4001;

  int     frames_accepted = 0;
  longint bist_start_cycle = 0;

  initial begin
    #20;
    monitor_armed = 1'b1;
  end

  // Both resets from power-up, then the TAP to Run-Test/Idle. The resets
  // fall 1 ns in, so that their edge clears every register before the
  // first clock edge whatever state the chip starts in.
  task automatic power_up();
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(300.0);
    trst_n = 1'b1;
    #(13.7);
    rst_n = 1'b1;
    frames_accepted = 0;
    tap_logic_reset();
    wait_initialized(50.0);
  endtask

  task automatic pulse_reset(input real width_ns);
    rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
    frames_accepted = 0;
  endtask

  // rst_n for the minimum time, released 1 ns after a falling edge of sclk.
  task automatic reset_at_sclk_fall();
    rst_n = 1'b0;
    #(RESET_NS);
    @(negedge sclk);
    #1;
    rst_n = 1'b1;
    frames_accepted = 0;
  endtask

  // A reset whose register checks should not depend on a transfer in the
  // first sclk cycles after it, which the first-cycle checks cover.
  task automatic reset_and_settle(input real width_ns);
    pulse_reset(width_ns);
    wait_sclk(4);
  endtask

  function automatic int frame_mode(input int frame);
    if (frame_compare[frame] == CASE_FLAGS_ONLY)
      return COMPARE_FLAGS;
    if (frame_compare[frame] == CASE_LINE_OVERRUN)
      return COMPARE_OVERRUN;
    return COMPARE_EXACT;
  endfunction

  // Sends frames first..first+count-1 of the loaded case, each with its own
  // blanking, and compares what arrives in the compare mode that the case
  // gives each frame. Frames with exhaustion or merge overrun are compared by
  // their flags only, since their records are not defined.
  task automatic send_and_check(input int first, input int count);
    int start;
    start = rx_frames;
    for (int f = first; f < first + count; f++)
      sensor_frame(f, frame_vblank[f]);
    wait_frames(start + count, 500.0);
    for (int i = 0; i < count; i++)
      void'(compare_frame(start + i, first + i, frames_accepted + i, frame_mode(first + i)));
    frames_accepted += count;
  endtask

  task automatic run_case(input string name);
    if (!load_case(name))
      return;
    configure_thresholds(case_t_lo, case_t_hi);
    send_and_check(0, case_frames);
  endtask

  task automatic check_stream_health();
    wait_stream_quiet(200, 200.0);
    check(rx_framing_errors == 0, $sformatf("result stream kept its framing (%0d faults)", rx_framing_errors));
    check(rx_reset_valid == 0, $sformatf("res_valid stayed low while rst_n was low (%0d cycles high)", rx_reset_valid));
    check(rx_quiet_valid == 0, $sformatf("res_valid stayed low during BIST runs (%0d cycles high)", rx_quiet_valid));
    check(rx_unstable == 0, $sformatf("res_valid and res_data held while res_ready was low (%0d changes)", rx_unstable));
    check(spi_idle_faults == 0, $sformatf("spi_miso was low between transfers (%0d faults)", spi_idle_faults));
    check(parse_state == PARSE_HEADER, "no frame was left open in the result stream");
  endtask

  // Counters of a stretch that began with a clear.
  task automatic check_counters(input int frames, input int records, input int dropped, input int ignored);
    check_counter("FRAMES", REG_FRAMES, 16'(frames));
    check_counter("RECORDS", REG_RECORDS, 16'(records));
    check_counter("DROPPED", REG_DROPPED, 16'(dropped));
    check_counter("IGNORED", REG_IGNORED, 16'(ignored));
  endtask

  // Every label must be free again once a frame has been sent.
  task automatic check_labels_free();
    wait_stream_quiet(500, 200.0);
    clear_counters();
    check_counter("FREE_LOW after a clear with no frame running", REG_FREE_LOW, 16'd256);
  endtask

  // WORKLOAD
  // Each frame starts from a counter clear. While it streams, LINE_MAX and
  // STATUS are read in turn, and every rise of LINE_MAX is printed with the
  // sensor line at the end of the read. A row is linked while the sensor
  // sends the row two below it, and its LINE_MAX is seen after its work.
  task automatic workload_frame(input int frame, output logic [15:0] line_max);
    logic [15:0] data;
    logic [15:0] seen;
    int          start;
    int          status_faults;
    int          falls;
    bit          read_status;
    real         limit;
    string       where;

    where = $sformatf("case %s frame %0d", case_name, frame);
    clear_counters();
    start = rx_frames;
    seen = 16'd0;
    status_faults = 0;
    falls = 0;
    read_status = 1'b0;
    sensor_start(frame, frame_vblank[frame]);
    limit = $realtime + 2.0e6;
    while ((sensor_pending || rx_frames == start) && $realtime < limit) begin
      if (read_status) begin
        spi_read(REG_STATUS, data);
        if (!data[0] || data[2]) begin
          status_faults++;
          if (status_faults == 1)
            $display("[%0t] %s: STATUS reads 0x%04h during the frame", $time, where, data);
        end
      end else begin
        spi_read(REG_LINE_MAX, data);
        if (data < seen) begin
          falls++;
        end else if (data > seen) begin
          if (sensor_phase == SENSOR_PIXELS || sensor_phase == SENSOR_HBLANK)
            $display("[%0t] %s: LINE_MAX rises from %0d to %0d, read up to cycle %0d, sensor line %0d (started at cycle %0d)", $time,
                     where, seen, data, spi_last_edge_cycle, sensor_line, sensor_line_cycle[sensor_line]);
          else
            $display("[%0t] %s: LINE_MAX rises from %0d to %0d, read up to cycle %0d, %0d cycles after the last line ended", $time,
                     where, seen, data, spi_last_edge_cycle, spi_last_edge_cycle - sensor_end_cycle);
          seen = data;
        end
      end
      read_status = !read_status;
    end
    wait_frames(start + 1, 500.0);
    void'(compare_frame(start, frame, frames_accepted, COMPARE_EXACT));
    frames_accepted++;
    wait_stream_quiet(500, 200.0);
    if (rx_frames > start)
      show_frame_end(start, LINE_PIXELS + frame_hblank[frame]);

    wait_sclk(SETTLE_SCLK);
    spi_read(REG_LINE_MAX, line_max);
    $display("[%0t] LINE_MAX of %s: %0d", $time, where, line_max);
    check(falls == 0 && line_max >= seen, $sformatf("%s: LINE_MAX never fell while the frame ran (%0d falls)", where, falls));
    check(status_faults == 0, $sformatf("%s: STATUS showed initialized and no self-test in every read (%0d did not)", where,
                                        status_faults));
    check(line_max >= 16'd1024 && line_max <= 16'(LINE_LIMIT_CYCLES),
          $sformatf("%s: LINE_MAX %0d lies between 1024 and %0d cycles", where, line_max, LINE_LIMIT_CYCLES));
    check_register({where, ": STICKY"}, REG_STICKY, 16'h0000);
    check_counters(1, expected_record_count[frame], 0, 0);
    check_register({where, ": UNLABELED"}, REG_UNLABELED, 16'h0000);
    spi_read(REG_FREE_LOW, data);
    check(data > 16'd0 && data < 16'd256, $sformatf("%s: FREE_LOW %0d shows labels in use and none exhausted", where, data));
  endtask

  // Records of a frame that arrive after its last line, by line period.
  function automatic void show_frame_end(input int index, input int period);
    int     late;
    int     periods [0:3];
    longint offset;
    longint first_late;
    late = 0;
    first_late = -1;
    periods = '{0, 0, 0, 0};
    for (int r = rx_record_first[index]; r < rx_record_first[index] + rx_record_count[index]; r++) begin
      offset = rx_record_cycle[r] - sensor_end_cycle;
      if (offset >= 0) begin
        if (late == 0)
          first_late = offset;
        late++;
        periods[(offset / period > 3) ? 3 : offset / period]++;
      end
    end
    $display("[%0t]   %0d of %0d records arrive after the last line, %0d, %0d, %0d and %0d of them in line periods 1, 2, 3 and later",
             $time, late, rx_record_count[index], periods[0], periods[1], periods[2], periods[3]);
    if (late > 0)
      $display("[%0t]   the first of them starts %0d cycles, the last %0d cycles and the trailer %0d cycles after the last line",
               $time, first_late, rx_record_cycle[rx_record_first[index] + rx_record_count[index] - 1] - sensor_end_cycle,
               rx_trailer_cycle[index] - sensor_end_cycle);
  endfunction

  task automatic test_workload();
    logic [15:0] line_max;
    logic [15:0] worst;
    int          worst_frame;
    int          start;
    watchdog_ns = 12.0e6;
    power_up();
    if (!load_case("workload"))
      return;
    configure_thresholds(case_t_lo, case_t_hi);
    worst = 16'd0;
    worst_frame = 0;
    for (int f = 0; f < case_frames; f++) begin
      workload_frame(f, line_max);
      if (line_max > worst) begin
        worst = line_max;
        worst_frame = f;
      end
    end
    $display("[%0t] worst LINE_MAX %0d in frame %0d of %s", $time, worst, worst_frame, case_name);
    $display("FIGURE line_cycles %0d", worst);

    // LINE_MAX keeps its maximum across a frame start: a flat frame, whose
    // rows do less work, follows the last frame without a clear.
    start = rx_frames;
    sensor_flat_frame(3, VBLANK_SAFE, -1, 0);
    wait_frames(start + 1, 200.0);
    if (rx_frames > start)
      check_value("flat frame header after the workload", rx_header[start], {4'h8, 12'(frames_accepted)});
    frames_accepted++;
    wait_stream_quiet(500, 100.0);
    check_counter("LINE_MAX after a flat frame with no clear", REG_LINE_MAX, line_max);

    check_labels_free();
    check_register("LINE_MAX after a clear", REG_LINE_MAX, 16'h0000);
    check_stream_health();
  endtask

  // MEMORY BIST
  localparam int ABORT_BY_REQUEST = 0;
  localparam int ABORT_BY_TRST = 1;
  localparam int ABORT_BY_TMS = 2;
  localparam int ABORT_BY_RST = 3;

  // Starts a run, ends it 2000 cycles in by one of the ways that abort it,
  // and checks that the chip initializes again long before a whole March
  // could end. After rst_n the TAP must show busy until the request is
  // cleared. A whole run must follow and pass.
  task automatic bist_abort(input int way);
    logic [15:0] status;
    longint      cycles;
    string       how;
    how = (way == ABORT_BY_REQUEST) ? "clearing the request" : (way == ABORT_BY_TRST) ? "trst_n" :
          (way == ABORT_BY_TMS) ? "five TCK cycles with TMS high" : "rst_n";
    bist_request(1'b1);
    bist_start_cycle = update_dr_cycle;
    wait (pclk_cycles >= bist_start_cycle + 2000);
    check_register($sformatf("STATUS in a run before %s", how), REG_STATUS, 16'h0004);
    case (way)
      ABORT_BY_REQUEST: bist_request(1'b0);
      ABORT_BY_TRST: tap_reset_pin(TAP_RESET_NS);
      ABORT_BY_TMS: tap_logic_reset();
      default: reset_and_settle(RESET_NS);
    endcase
    if (way == ABORT_BY_TRST || way == ABORT_BY_TMS)
      tap_check_idcode($sformatf("after %s in a run", how));
    wait_initialized(20.0);
    cycles = pclk_cycles - bist_start_cycle;
    check(cycles < BIST_MARCH_CYCLES,
          $sformatf("a run aborted by %s: initialized again %0d cycles after its start, before a March could end", how, cycles));
    bist_status(status);
    if (way == ABORT_BY_RST) begin
      check(status[1:0] == 2'b10, $sformatf("BIST_STATUS 0x%04h busy after %s with the request still high", status, how));
      bist_request(1'b0);
      bist_status(status);
    end
    check(!status[1] && !status[14], $sformatf("BIST_STATUS 0x%04h neither busy nor passed after %s", status, how));

    bist_request(1'b1);
    bist_start_cycle = update_dr_cycle;
    wait_bist_done(1500.0, cycles, status);
    check(cycles >= BIST_MARCH_CYCLES, $sformatf("the run after %s took a whole March (%0d cycles)", how, cycles));
    check_value($sformatf("BIST_STATUS of the run after %s", how), status, BIST_ALL_PASSED);
    wait_initialized(50.0);
    bist_request(1'b0);
  endtask

  task automatic test_mbist();
    logic [15:0] status;
    longint      cycles;
    longint      release_cycle;
    real         hold_start;
    int          start;
    watchdog_ns = 3.0e6;
    power_up();

    bist_status(status);
    check_value("BIST_STATUS before any run", status, 16'h0000);

    // FIRST RUN
    bist_request(1'b1);
    bist_start_cycle = update_dr_cycle;
    bist_status(status);
    check(status[1:0] == 2'b10, $sformatf("BIST_STATUS 0x%04h shows busy during the run", status));
    check_register("STATUS during the run (self-test active, tables not initialized)", REG_STATUS, 16'h0004);

    // A second Update-DR with the request already high starts nothing new.
    bist_request(1'b1);
    bist_status(status);
    check(status[1:0] == 2'b10, $sformatf("BIST_STATUS 0x%04h still busy after a second start", status));

    wait_bist_done(1500.0, cycles, status);
    $display("FIGURE bist_cycles %0d", cycles);
    check(cycles >= BIST_MARCH_CYCLES && cycles <= BIST_LIMIT_CYCLES,
          $sformatf("BIST took %0d pclk cycles, between %0d and %0d", cycles, BIST_MARCH_CYCLES, BIST_LIMIT_CYCLES));
    check_value("BIST_STATUS after the run (done, every macro passed)", status, BIST_ALL_PASSED);
    wait_initialized(50.0);
    check_counter("STATUS after the run", REG_STATUS, 16'h0001);
    check_register("FREE_LOW after the run and its initialization", REG_FREE_LOW, 16'd256);

    // SECOND START WITH PCLK HELD
    pclk_hold = 1'b1;
    hold_start = $realtime;
    bist_request(1'b0);
    bist_status(status);
    check(status[1:0] == 2'b10, $sformatf("BIST_STATUS 0x%04h busy after the request falls with pclk held", status));
    bist_request(1'b1);
    bist_status(status);
    check(status[1:0] == 2'b10, $sformatf("BIST_STATUS 0x%04h busy, not done, after a second start with pclk held", status));
    while ($realtime < hold_start + 2000.0)
      #(100.0);
    bist_status(status);
    check(status[1:0] == 2'b10, $sformatf("BIST_STATUS 0x%04h still busy after pclk was held for 2 us", status));
    pclk_hold = 1'b0;
    release_cycle = pclk_cycles;
    wait_bist_done(1500.0, cycles, status);
    cycles = capture_dr_cycle - release_cycle;
    check(cycles >= BIST_MARCH_CYCLES,
          $sformatf("the second start ran a whole March (done %0d cycles after pclk resumed)", cycles));
    check_value("BIST_STATUS after the second run", status, BIST_ALL_PASSED);
    wait_initialized(50.0);
    bist_request(1'b0);

    // ABORTS
    bist_abort(ABORT_BY_REQUEST);
    bist_abort(ABORT_BY_TRST);
    bist_abort(ABORT_BY_TMS);
    bist_abort(ABORT_BY_RST);
    check_register("FREE_LOW after the aborted runs", REG_FREE_LOW, 16'd256);

    check(rx_words == 0, $sformatf("no result word without a frame (%0d seen)", rx_words));

    // LATE ABORT, THEN A FRAME
    // A run is aborted after about half of its March, a frame then writes
    // the row buffers, and the next whole run must still pass.
    bist_request(1'b1);
    bist_start_cycle = update_dr_cycle;
    wait (pclk_cycles >= bist_start_cycle + BIST_MARCH_CYCLES / 2 - 500);
    bist_request(1'b0);
    wait_initialized(20.0);
    check(pclk_cycles - bist_start_cycle < BIST_MARCH_CYCLES, "the late abort ended the run before its March could end");
    start = rx_frames;
    sensor_flat_frame(3, VBLANK_SAFE, -1, 0);
    wait_frames(start + 1, 100.0);
    if (rx_frames > start) begin
      check_value("flat frame header after a late abort", rx_header[start], 16'h8000);
      check_value("flat frame flags after a late abort", rx_trailer[start][3], 16'h0000);
    end
    bist_request(1'b1);
    bist_start_cycle = update_dr_cycle;
    wait_bist_done(1500.0, cycles, status);
    check_value("BIST_STATUS of the run after a late abort and a frame", status, BIST_ALL_PASSED);
    wait_initialized(50.0);
    bist_request(1'b0);

    // TCK STOPPED AFTER A REQUEST
    // The TAP loads the request bit at the rising edge of tck that leaves
    // Update-DR and passes it to the pixel domain at the next one. Stopped at
    // the first of those edges, tck holds the request back; given the second,
    // the run starts and ends without tck, and done shows once tck runs again.
    bist_request(1'b1);
    @(posedge tck);
    tck_hold = 1'b1;
    hold_start = $realtime;
    while ($realtime < hold_start + 2000.0)
      #(100.0);
    check_counter("STATUS 2 us after tck stopped at the edge that leaves Update-DR (no run)", REG_STATUS, 16'h0001);
    tck_hold = 1'b0;
    @(posedge tck);
    tck_hold = 1'b1;
    release_cycle = pclk_cycles;
    check_counter("STATUS after one more rising edge of tck, tck stopped again (run started)", REG_STATUS, 16'h0004);
    wait_initialized(1500.0);
    check(pclk_cycles - release_cycle >= BIST_MARCH_CYCLES,
          $sformatf("the run with tck stopped ran a whole March (initialized %0d cycles after the second edge)",
                    pclk_cycles - release_cycle));
    tck_hold = 1'b0;
    bist_status(status);
    check_value("BIST_STATUS once tck runs again after a run without it", status, BIST_ALL_PASSED);

    // A request written while the acknowledge of the cleared one is still
    // high (here with pclk stopped) waits in the TAP until the TAP has seen
    // the acknowledge fall, which it sees only on rising edges of tck.
    pclk_hold = 1'b1;
    bist_request(1'b0);
    bist_request(1'b1);
    @(posedge tck);
    @(posedge tck);
    tck_hold = 1'b1;
    pclk_hold = 1'b0;
    hold_start = $realtime;
    while ($realtime < hold_start + 2000.0)
      #(100.0);
    check_counter("STATUS 2 us after pclk resumed, a held-back request and tck stopped (no run)", REG_STATUS, 16'h0001);
    tck_hold = 1'b0;
    repeat (4) @(posedge tck);
    check_counter("STATUS four rising edges of tck after tck runs again (run started)", REG_STATUS, 16'h0004);
    bist_request(1'b0);
    wait_initialized(50.0);

    check_stream_health();
  endtask

  // REGISTERS
  task automatic test_regs();
    logic [15:0] data;
    logic [15:0] values [$];
    int          unused_faults;
    int          start;
    watchdog_ns = 18.0e6;
    power_up();

    // RESET VALUES
    check_register("ID", REG_ID, 16'h5045);
    check_register("CTRL", REG_CTRL, 16'h0001);
    check_register("T_LO", REG_T_LO, 16'd200);
    check_register("T_HI", REG_T_HI, 16'd600);
    check_register("STATUS", REG_STATUS, 16'h0001);
    check_register("STICKY", REG_STICKY, 16'h0000);
    check_register("LINE_MAX", REG_LINE_MAX, 16'h0000);
    check_register("FREE_LOW", REG_FREE_LOW, 16'd256);
    check_register("IGNORED", REG_IGNORED, 16'h0000);
    check_register("DROPPED", REG_DROPPED, 16'h0000);
    check_register("UNLABELED", REG_UNLABELED, 16'h0000);
    check_register("FRAMES", REG_FRAMES, 16'h0000);
    check_register("RECORDS", REG_RECORDS, 16'h0000);

    // UNUSED ADDRESSES
    unused_faults = 0;
    for (int address = 8'h0D; address <= 8'h7F; address++) begin
      spi_write(7'(address), 16'hFFFF);
      spi_read(7'(address), data);
      if (data != 16'h0000) begin
        unused_faults++;
        $display("[%0t]   address 0x%02h reads 0x%04h", $time, address, data);
      end
    end
    check(unused_faults == 0, $sformatf("unused addresses 0x0D to 0x7F read 0 after a write (%0d do not)", unused_faults));

    // THRESHOLDS
    values = '{16'h0000, 16'h1FFF, 16'h1555, 16'h0AAA, 16'hFFFF, 16'hE000};
    for (int i = 0; i < 16; i++)
      values.push_back(16'h0001 << i);
    foreach (values[i]) begin
      spi_write(REG_T_LO, values[i]);
      spi_write(REG_T_HI, ~values[i]);
      check_register($sformatf("T_LO after writing 0x%04h", values[i]), REG_T_LO, values[i] & 16'h1FFF);
      check_register($sformatf("T_HI after writing 0x%04h", ~values[i]), REG_T_HI, ~values[i] & 16'h1FFF);
    end
    configure_thresholds(200, 600);

    // CONTROL
    spi_write(REG_CTRL, 16'h0000);
    check_register("CTRL after writing 0", REG_CTRL, 16'h0000);
    spi_write(REG_CTRL, 16'hFFFC);
    check_register("CTRL after writing 0xFFFC", REG_CTRL, 16'h0000);
    spi_write(REG_CTRL, 16'h0001);
    check_register("CTRL after writing 1", REG_CTRL, 16'h0001);
    spi_write(REG_CTRL, 16'h0003);
    check_register("CTRL after a clear (self-clearing)", REG_CTRL, 16'h0001);

    // READ-ONLY REGISTERS
    for (int round = 0; round < 2; round++) begin
      data = (round == 0) ? 16'hFFFF : 16'h0000;
      spi_write(REG_ID, data);
      spi_write(REG_STATUS, data);
      spi_write(REG_LINE_MAX, data);
      spi_write(REG_FREE_LOW, data);
      spi_write(REG_IGNORED, data);
      spi_write(REG_DROPPED, data);
      spi_write(REG_UNLABELED, data);
      spi_write(REG_FRAMES, data);
      spi_write(REG_RECORDS, data);
      check_register("ID after a write", REG_ID, 16'h5045);
      check_counter("STATUS after a write", REG_STATUS, 16'h0001);
      check_register("LINE_MAX after a write", REG_LINE_MAX, 16'h0000);
      check_register("FREE_LOW after a write", REG_FREE_LOW, 16'd256);
      check_register("IGNORED after a write", REG_IGNORED, 16'h0000);
      check_register("DROPPED after a write", REG_DROPPED, 16'h0000);
      check_register("UNLABELED after a write", REG_UNLABELED, 16'h0000);
      check_register("FRAMES after a write", REG_FRAMES, 16'h0000);
      check_register("RECORDS after a write", REG_RECORDS, 16'h0000);
    end

    // STICKY FLAGS
    // A flat frame is accepted, a second one follows too soon and is
    // ignored, and a third carries a line of 1000 pixels.
    start = rx_frames;
    sensor_flat_frame(3, 8, -1, 0);
    sensor_flat_frame(3, VBLANK_SAFE, -1, 0);
    sensor_flat_frame(4, VBLANK_SAFE, 2, 1000);
    wait_frames(start + 2, 200.0);
    wait_stream_quiet(500, 100.0);
    check_value("frames out of three flat frames, one too soon", rx_frames - start, 2);
    if (rx_frames >= start + 2) begin
      check_value("first flat frame header", rx_header[start], 16'h8000);
      check_value("first flat frame records", rx_trailer[start][1], 16'h0000);
      check_value("first flat frame flags", rx_trailer[start][3], 16'h0000);
      check_value("short-line frame header", rx_header[start + 1], 16'h8001);
      check_value("short-line frame flags", rx_trailer[start + 1][3], FLAG_LINE_LENGTH);
    end
    frames_accepted = 2;
    check_counter("STICKY", REG_STICKY, STICKY_IGNORED | STICKY_LINE_LENGTH);
    check_register("IGNORED", REG_IGNORED, 16'h0001);
    check_register("FRAMES", REG_FRAMES, 16'h0002);
    if (rx_frames >= start + 2)
      check_register("RECORDS against the records sent", REG_RECORDS, 16'(rx_record_count[start] + rx_record_count[start + 1]));
    spi_write(REG_STICKY, 16'h0000);
    check_counter("STICKY after writing 0", REG_STICKY, STICKY_IGNORED | STICKY_LINE_LENGTH);
    spi_write(REG_STICKY, STICKY_IGNORED);
    check_counter("STICKY after clearing the ignored flag", REG_STICKY, STICKY_LINE_LENGTH);
    spi_write(REG_STICKY, 16'hFFFF);
    check_counter("STICKY after writing all ones", REG_STICKY, 16'h0000);

    // COUNTER CLEAR
    clear_counters();
    check_counter("IGNORED after a clear", REG_IGNORED, 16'h0000);
    check_register("FRAMES after a clear", REG_FRAMES, 16'h0000);
    check_register("LINE_MAX after a clear", REG_LINE_MAX, 16'h0000);

    // ENABLE
    spi_write(REG_CTRL, 16'h0000);
    wait_sclk(SETTLE_SCLK);
    start = rx_frames;
    sensor_flat_frame(3, VBLANK_SAFE, -1, 0);
    wait_stream_quiet(500, 100.0);
    check_value("frames sent while CTRL.enable is 0", rx_frames - start, 0);
    check_counter("FRAMES while disabled", REG_FRAMES, 16'h0000);
    check_register("IGNORED while disabled", REG_IGNORED, 16'h0001);
    check_register("STICKY while disabled", REG_STICKY, STICKY_IGNORED);
    spi_write(REG_STICKY, STICKY_IGNORED);
    spi_write(REG_CTRL, 16'h0001);
    wait_sclk(SETTLE_SCLK);
    sensor_flat_frame(3, VBLANK_SAFE, -1, 0);
    wait_frames(start + 1, 100.0);
    if (rx_frames > start)
      check_value("frame header after enabling", rx_header[start], {4'h8, 12'(frames_accepted)});
    frames_accepted++;
    check_counter("FRAMES after enabling", REG_FRAMES, 16'h0001);

    // SHORT TRANSFERS
    spi_write(REG_T_LO, 16'h0123);
    spi_transfer({1'b1, REG_T_LO, 16'h0456}, 23, 1'b0, data);
    check_register("T_LO after a 23-bit write", REG_T_LO, 16'h0123);
    spi_transfer({1'b1, REG_T_LO, 16'h0456}, 8, 1'b0, data);
    check_register("T_LO after an 8-bit write", REG_T_LO, 16'h0123);
    spi_transfer({1'b1, REG_T_LO, 16'h0456}, 1, 1'b0, data);
    check_register("T_LO after a 1-bit write", REG_T_LO, 16'h0123);
    spi_transfer({1'b0, REG_ID, 16'h0000}, 16, 1'b0, data);
    check_register("ID after a cut read", REG_ID, 16'h5045);
    spi_write(REG_T_LO, 16'h0456);
    check_register("T_LO after a whole write", REG_T_LO, 16'h0456);

    // LINE BEYOND THE 1024TH
    // A flat frame of 1025 lines: the last line is skipped and flagged.
    start = rx_frames;
    sensor_flat_frame(FRAME_LINE_LIMIT + 1, VBLANK_SAFE, -1, 0);
    wait_frames(start + 1, 200.0);
    if (rx_frames > start) begin
      check_value("header of a frame of 1025 lines", rx_header[start], {4'h8, 12'(frames_accepted)});
      check_value("records of a frame of 1025 lines", rx_trailer[start][1], 16'h0000);
      check_value("flags of a frame of 1025 lines", rx_trailer[start][3], FLAG_LINE_LENGTH);
    end
    frames_accepted++;
    check_counter("STICKY after a frame of 1025 lines", REG_STICKY, STICKY_LINE_LENGTH);
    spi_write(REG_STICKY, 16'hFFFF);

    check_stream_health();
  endtask

  // TAP
  task automatic tap_check_bypass(input string what);
    logic [63:0] data;
    tap_shift_dr(8, 64'h0000_0000_0000_0035, data);
    check_value({what, ": bypass captures 0"}, data[0], 0);
    check_value({what, ": one-bit register"}, data[7:1], 7'h35);
  endtask

  task automatic tap_check_idcode(input string what);
    logic [63:0] data;
    tap_shift_dr(64, 64'h0000_0000_0F96_A5C3, data);
    check_value({what, ": IDCODE"}, data[31:0], IDCODE);
    check_value({what, ": 32-bit register"}, data[63:32], 32'h0F96_A5C3);
  endtask

  // Reads IDCODE in two parts with Pause-DR between them, and then leaves
  // through Exit1-DR, Pause-DR and Exit2-DR to Update-DR.
  task automatic tap_paused_idcode(input int first, output logic [31:0] code);
    logic [127:0] tms;
    int           step;
    int           shifted;
    int           taken [0:31];
    tms = '0;
    tms[0] = 1'b1;
    step = 3;
    shifted = 0;
    for (int i = 0; i < first; i++) begin
      taken[shifted++] = step;
      tms[step++] = (i == first - 1);
    end
    step += 2;
    tms[step++] = 1'b1;
    step++;
    for (int i = first; i < 32; i++) begin
      taken[shifted++] = step;
      tms[step++] = (i == 31);
    end
    step++;
    tms[step++] = 1'b1;
    tms[step++] = 1'b1;
    step++;
    tap_run(step, tms, '0, -1, -1);
    for (int i = 0; i < 32; i++)
      code[i] = tap_tdo[taken[i]];
  endtask

  // Loads an instruction in two halves with Pause-IR between them. Returns
  // the captured bits.
  task automatic tap_paused_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [127:0] tms;
    logic [127:0] tdi;
    tms = 128'b0110_1001_0010_0011;
    tdi = '0;
    tdi[4] = instruction[0];
    tdi[5] = instruction[1];
    tdi[10] = instruction[2];
    tdi[11] = instruction[3];
    tap_run(16, tms, tdi, -1, -1);
    captured = {tap_tdo[11], tap_tdo[10], tap_tdo[5], tap_tdo[4]};
  endtask

  task automatic test_tap();
    logic [63:0] data;
    logic [3:0]  captured;
    logic [15:0] status;
    watchdog_ns = 1.0e6;
    power_up();

    // AFTER RESET
    tap_check_idcode("after trst_n");

    // EVERY INSTRUCTION
    for (int instruction = 0; instruction < 16; instruction++) begin
      tap_instruction(4'(instruction));
      case (4'(instruction))
        IR_IDCODE: tap_check_idcode("IDCODE");
        IR_BIST_STATUS: begin
          tap_shift_dr(32, 64'h0000_0000_0000_9A5C, data);
          check_value("BIST_STATUS with no run", data[15:0], 16'h0000);
          check_value("BIST_STATUS is 16 bits", data[31:16], 16'h9A5C);
          tap_shift_dr(16, 64'h0000_0000_0000_0000, data);
          check_value("BIST_STATUS ignores what was shifted in", data[15:0], 16'h0000);
        end
        IR_BIST_CTRL: begin
          tap_shift_dr(8, 64'h0000_0000_0000_0035, data);
          check_value("BIST_CTRL is one bit", data[7:1], 7'h35);
        end
        default: tap_check_bypass($sformatf("instruction 0x%h", instruction));
      endcase
    end
    bist_status(status);
    check_value("BIST_STATUS after every instruction (no run started)", status, 16'h0000);
    check_counter("STATUS after every instruction", REG_STATUS, 16'h0001);

    // TEST-LOGIC-RESET
    tap_instruction(IR_BYPASS);
    tap_logic_reset();
    tap_check_idcode("after Test-Logic-Reset");
    tap_instruction(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_logic_reset();
    tap_check_idcode("after Test-Logic-Reset from Shift-DR");
    tap_shift_ir(IR_BYPASS, captured);
    check_value("IR capture", captured, IR_CAPTURE);
    tap_shift_ir(IR_IDCODE, captured);
    check_value("IR capture after BYPASS", captured, IR_CAPTURE);

    // PAUSE STATES
    tap_paused_idcode(11, data[31:0]);
    check_value("IDCODE read across Pause-DR", data[31:0], IDCODE);
    tap_instruction(IR_BYPASS);
    tap_paused_ir(IR_IDCODE, captured);
    check_value("IR capture across Pause-IR", captured, IR_CAPTURE);
    tap_check_idcode("IDCODE loaded across Pause-IR");

    // Capture-IR straight to Exit1-IR updates the captured 0101, which
    // selects BYPASS.
    tap_run(6, 128'b011011, '0, -1, -1);
    tap_check_bypass("after Capture-IR, Exit1-IR and Update-IR");

    // TRST_N
    spi_write(REG_T_LO, 16'h0777);
    tap_instruction(IR_BYPASS);
    tap_reset_pin(TAP_RESET_NS);
    tap_check_idcode("after trst_n alone");
    check_register("T_LO after trst_n alone", REG_T_LO, 16'h0777);
    check_counter("STATUS after trst_n alone", REG_STATUS, 16'h0001);
    tap_instruction(IR_BYPASS);
    reset_and_settle(RESET_NS);
    tap_check_bypass("BYPASS kept through rst_n alone");
    check_register("T_LO after rst_n alone", REG_T_LO, 16'd200);
    wait_initialized(50.0);

    // TAP MODE
    // Under test_mode the TAP runs with pclk at 40 ns and the result pins
    // stay quiet apart from the scan outputs.
    pix_data = 10'd0;
    pclk_half_ns = 20.0;
    #(200.0);
    test_mode = 1'b1;
    #(200.0);
    tap_logic_reset();
    tap_check_idcode("in test mode");
    tap_instruction(IR_BYPASS);
    tap_check_bypass("BYPASS in test mode");
    check_value("res_valid in test mode", res_valid, 0);
    check_value("res_data[15:8] in test mode", res_data[15:8], 8'h00);
    test_mode = 1'b0;
    pclk_half_ns = pclk_period_ns / 2.0;
    #(200.0);
    reset_and_settle(RESET_NS);
    tap_logic_reset();
    wait_initialized(50.0);
    check_register("ID after test mode", REG_ID, 16'h5045);
    tap_check_idcode("after test mode");

    check_stream_health();
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    int start;
    int received;
    int dropped;
    int total_dropped;
    int total_records;
    int ignored;
    int busy;
    int frames [0:2];
    watchdog_ns = 12.0e6;
    power_up();
    if (!load_case("particles"))
      return;
    configure_thresholds(case_t_lo, case_t_hi);
    clear_counters();
    busy = 0;
    for (int f = 1; f < case_frames; f++)
      if (expected_record_count[f] > expected_record_count[busy])
        busy = f;
    frames = '{busy, (busy + 1) % case_frames, (busy + 2) % case_frames};

    // RANDOM READY
    set_ready(READY_RANDOM);
    ready_percent = 30;
    start = rx_frames;
    sensor_frame(frames[2], frame_vblank[frames[2]]);
    wait_frames(start + 1, 500.0);
    set_ready(READY_ALWAYS);
    total_dropped = compare_frame(start, frames[2], frames_accepted, COMPARE_DROPS);
    total_records = rx_record_count[start];
    frames_accepted++;
    $display("[%0t] ready at 30%%: %0d records received, %0d dropped", $time, total_records, total_dropped);

    // BLOCKED ACROSS A FRAME BOUNDARY
    // res_ready is low from the middle of one frame until the next one has
    // ended. The first frame must close with its trailer, and the next one
    // is either ignored for want of room or delivered with its drops
    // counted. The third is sent with res_ready high and is compared whole.
    check(expected_record_count[busy] >= 8,
          $sformatf("case %s frame %0d holds %0d records, enough to fill the result queue", case_name, busy,
                    expected_record_count[busy]));
    start = rx_frames;
    sensor_start(frames[0], frame_vblank[frames[0]]);
    wait (sensor_line == frame_height[frames[0]] / 2);
    set_ready(READY_LOW);
    sensor_wait();
    sensor_frame(frames[1], frame_vblank[frames[1]] / 2);
    set_ready(READY_ALWAYS);
    wait_pclk(frame_vblank[frames[1]] - frame_vblank[frames[1]] / 2);
    sensor_frame(frames[2], frame_vblank[frames[2]]);
    wait_frames(start + 2, 500.0);
    wait_stream_quiet(1000, 500.0);
    received = rx_frames - start;
    check(received == 2 || received == 3, $sformatf("%0d of three frames arrived after the blocked stretch", received));
    ignored = 3 - received;
    for (int i = 0; i < received; i++) begin
      dropped = compare_frame(start + i, (i == received - 1) ? frames[2] : frames[i],
                              frames_accepted, (i == received - 1) ? COMPARE_EXACT : COMPARE_DROPS);
      total_dropped += dropped;
      total_records += rx_record_count[start + i];
      frames_accepted++;
    end
    if (received > 0)
      check(rx_trailer[start][2] > 0, $sformatf("the blocked frame dropped records (%0d)", rx_trailer[start][2]));
    $display("[%0t] blocked stream: %0d frames ignored, %0d records received, %0d dropped in all", $time, ignored,
             total_records, total_dropped);

    check_counters(frames_accepted, total_records, total_dropped, ignored);
    check_register("STICKY", REG_STICKY, STICKY_DROPPED | ((ignored > 0) ? STICKY_IGNORED : 16'h0000));
    check_labels_free();
    check_stream_health();
  endtask

  // RESETS
  // Resets a write of T_LO = 0x1FFF at offset pclk cycles from the rising
  // sclk edge that samples its last bit. The SPI side must read the reset
  // value. With frame set, the case frame that follows must show the write
  // applied whole (no edge reaches 0x1FFF, so no record) or not at all (the
  // model's records at the reset thresholds).
  task automatic reset_during_write(input int offset, input int frame);
    real last_edge_ns;
    int  start;
    @(negedge sclk);
    #1;
    last_edge_ns = SCLK_HALF_NS - 1.0 + 23.0 * 2.0 * SCLK_HALF_NS;
    spi_bits = {1'b1, REG_T_LO, 16'h1FFF};
    spi_count = 24;
    spi_now = 1'b1;
    spi_pending = 1'b1;
    #(last_edge_ns + offset * pclk_period_ns + 1.7);
    pulse_reset(RESET_NS);
    wait (!spi_pending);
    wait_sclk(4);
    check_register($sformatf("T_LO after rst_n at cycle %0d of the write", offset), REG_T_LO, 16'd200);
    wait_initialized(50.0);
    if (frame >= 0) begin
      start = rx_frames;
      sensor_frame(frame, 4096);
      wait_frames(start + 1, 500.0);
      if (rx_frames > start && rx_record_count[start] == 0 && rx_trailer[start][1] == 0 && rx_trailer[start][3] == 0) begin
        check_value($sformatf("frame after rst_n at cycle %0d of the write, applied whole: header", offset), rx_header[start],
                    {4'h8, 12'(frames_accepted)});
      end else begin
        $display("[%0t] frame after rst_n at cycle %0d of the write is compared at the reset thresholds", $time, offset);
        void'(compare_frame(start, frame, frames_accepted, COMPARE_EXACT));
      end
      frames_accepted++;
    end
  endtask

  task automatic test_resets();
    logic [15:0] data;
    int          start;
    int          frame;
    watchdog_ns = 15.0e6;
    cold_start(1'b0);
    power_up();
    if (!load_case("union_shapes"))
      return;
    frame = 0;
    configure_thresholds(case_t_lo, case_t_hi);

    // RST_N IN MID-TRAFFIC
    start = rx_frames;
    sensor_start(frame, VBLANK_SAFE);
    wait (sensor_line == frame_height[frame] / 2);
    #(3777.3);
    reset_and_settle(RESET_NS);
    sensor_wait();
    check_register("T_LO after rst_n in mid-frame", REG_T_LO, 16'd200);
    wait_initialized(50.0);
    spi_read(REG_IGNORED, data);
    check(data <= 16'd1, $sformatf("IGNORED %0d counts at most the cut frame", data));
    configure_thresholds(case_t_lo, case_t_hi);
    start = rx_frames;
    send_and_check(frame, 1);

    // SPI AFTER RESET
    // The SPI side leaves reset at the second rising edge of sclk after
    // rst_n rises, and serves a transfer only if spi_cs_n was high at a
    // rising edge after that one. rst_n rises 1 ns after a falling edge, so
    // the third rising edge after it is the first that can arm the port.
    reset_at_sclk_fall();
    spi_gap = 0;
    spi_transfer({1'b0, REG_ID, 16'h0000}, 24, 1'b1, data);
    check_value("ID read from the first sclk cycle after reset (ignored, spi_miso low)", data, 16'h0000);
    spi_read(REG_ID, data);
    spi_gap = 2;
    check_value("ID read right after the first rising edge with spi_cs_n high", data, 16'h5045);

    reset_at_sclk_fall();
    spi_gap = 0;
    spi_transfer({1'b1, REG_T_LO, 16'h0123}, 24, 1'b1, data);
    spi_read(REG_T_LO, data);
    spi_gap = 2;
    check_value("T_LO after a write from the first sclk cycle after reset (ignored)", data, 16'd200);
    spi_write(REG_T_LO, 16'h0456);
    check_register("T_LO after a write that follows the ignored one", REG_T_LO, 16'h0456);

    reset_at_sclk_fall();
    wait_sclk(2);
    @(negedge sclk);
    #1;
    spi_transfer({1'b1, REG_T_LO, 16'h0123}, 24, 1'b1, data);
    check_register("T_LO after a write whose spi_cs_n fell after the second rising edge (ignored)", REG_T_LO, 16'd200);

    reset_at_sclk_fall();
    wait_sclk(3);
    @(negedge sclk);
    #1;
    spi_transfer({1'b1, REG_T_LO, 16'h0321}, 24, 1'b1, data);
    check_register("STATUS while the tables initialize after rst_n", REG_STATUS, 16'h0000);
    check_register("T_LO after a write right after the third rising edge (served)", REG_T_LO, 16'h0321);
    check_register("FREE_LOW after rst_n", REG_FREE_LOW, 16'd256);

    // A transfer wholly inside the reset reads 0, and one that the release
    // cuts is ignored.
    rst_n = 1'b0;
    @(negedge sclk);
    #1;
    spi_transfer({1'b0, REG_ID, 16'h0000}, 24, 1'b1, data);
    check_value("ID read while rst_n is low", data, 16'h0000);
    @(negedge sclk);
    #1;
    fork
      spi_transfer({1'b1, REG_T_LO, 16'h0555}, 24, 1'b1, data);
      begin
        #(10.0 * 2.0 * SCLK_HALF_NS);
        rst_n = 1'b1;
      end
    join
    frames_accepted = 0;
    check_register("T_LO after a write that the release of rst_n cut (ignored)", REG_T_LO, 16'd200);
    wait_initialized(50.0);

    // FIRST PCLK CYCLE AFTER RESET
    rst_n = 1'b0;
    #(RESET_NS);
    @(posedge pclk);
    #2;
    rst_n = 1'b1;
    frames_accepted = 0;
    start = rx_frames;
    sensor_frame(frame, VBLANK_SAFE);
    check_value("frames from a frame that starts in the first cycle after reset", rx_frames - start, 0);
    wait_initialized(50.0);
    check_counter("IGNORED after a frame in the first cycle after reset", REG_IGNORED, 16'h0001);
    check_register("STICKY after a frame in the first cycle after reset", REG_STICKY, STICKY_IGNORED);
    configure_thresholds(case_t_lo, case_t_hi);
    send_and_check(frame, 1);

    // MINIMUM LENGTHS
    spi_write(REG_T_LO, 16'h0321);
    tap_instruction(IR_BYPASS);
    #(13.1);
    reset_and_settle(RESET_NS);
    check_register("T_LO after rst_n of 200 ns", REG_T_LO, 16'd200);
    check_register("CTRL after rst_n of 200 ns", REG_CTRL, 16'h0001);
    tap_check_bypass("TAP after rst_n of 200 ns alone");
    wait_initialized(50.0);
    check_counter("FRAMES after rst_n of 200 ns", REG_FRAMES, 16'h0000);
    configure_thresholds(case_t_lo, case_t_hi);
    send_and_check(frame, 1);

    spi_write(REG_T_LO, 16'h0321);
    tap_instruction(IR_BYPASS);
    #(7.9);
    tap_reset_pin(TAP_RESET_NS);
    tap_check_idcode("after trst_n of 100 ns alone");
    check_register("T_LO after trst_n of 100 ns alone", REG_T_LO, 16'h0321);
    check_counter("FRAMES after trst_n of 100 ns alone", REG_FRAMES, 16'h0001);
    configure_thresholds(case_t_lo, case_t_hi);
    send_and_check(frame, 1);

    spi_write(REG_T_LO, 16'h0321);
    tap_instruction(IR_BYPASS);
    tap_run(3, 128'b001, '0, -1, -1);
    #(21.3);
    trst_n = 1'b0;
    rst_n = 1'b0;
    #(TAP_RESET_NS);
    trst_n = 1'b1;
    #(RESET_NS - TAP_RESET_NS);
    rst_n = 1'b1;
    frames_accepted = 0;
    wait_sclk(4);
    tap_run(4, 128'b0111, '0, -1, -1);
    tap_check_idcode("after both resets at their minimum length");
    check_register("T_LO after both resets", REG_T_LO, 16'd200);
    wait_initialized(50.0);
    configure_thresholds(case_t_lo, case_t_hi);
    send_and_check(frame, 1);

    // RESET IN EACH CYCLE OF A CONFIGURATION TRANSFER
    // Frames follow the resets around the crossing, every second cycle, and
    // a last one checks that a whole write still crosses afterwards.
    for (int offset = -12; offset <= 24; offset++)
      reset_during_write(offset, (offset >= -2 && offset <= 12 && offset % 2 == 0 && case_t_lo == 200 && case_t_hi == 600) ? frame : -1);
    configure_thresholds(case_t_lo, case_t_hi);
    send_and_check(frame, 1);

    // TRST_N IN MID-TRAFFIC
    tap_instruction(IR_BYPASS);
    start = rx_frames;
    sensor_start(frame, frame_vblank[frame]);
    wait (sensor_line == frame_height[frame] / 2);
    #(1234.5);
    tap_reset_pin(TAP_RESET_NS);
    sensor_wait();
    wait_frames(start + 1, 500.0);
    void'(compare_frame(start, frame, frames_accepted, COMPARE_EXACT));
    frames_accepted++;
    tap_check_idcode("after trst_n in mid-frame");

    check_stream_health();
  endtask

  // REVIEW CASES
  task automatic check_case_clean();
    logic [15:0] line_max;
    wait_stream_quiet(500, 200.0);
    wait_sclk(SETTLE_SCLK);
    spi_read(REG_LINE_MAX, line_max);
    check(line_max <= 16'(LINE_LIMIT_CYCLES), $sformatf("case %s: LINE_MAX %0d within %0d cycles", case_name, line_max, LINE_LIMIT_CYCLES));
    check_register($sformatf("case %s: STICKY", case_name), REG_STICKY, 16'h0000);
    check_register($sformatf("case %s: UNLABELED", case_name), REG_UNLABELED, 16'h0000);
    check_labels_free();
  endtask

  task automatic test_review_linking();
    watchdog_ns = 12.0e6;
    power_up();

    // R1 AND S1
    run_case("union_shapes");
    check_case_clean();

    // R2
    run_case("merge_burst");
    check_case_clean();

    // S2
    if (load_case("record_reads")) begin
      configure_thresholds(case_t_lo, case_t_hi);
      send_and_check(2, 1);
      check_case_clean();
    end

    // S4
    run_case("diagonal_offset");
    check_case_clean();

    check_stream_health();
  endtask

  task automatic test_review_frames();
    logic [15:0] free_low;
    int          start;
    watchdog_ns = 18.0e6;
    power_up();

    // R3
    if (load_case("record_reads")) begin
      configure_thresholds(case_t_lo, case_t_hi);
      send_and_check(0, 2);
      check_case_clean();
    end

    // R4
    run_case("fiber");
    if (case_loaded) begin
      wait_sclk(SETTLE_SCLK);
      spi_read(REG_FREE_LOW, free_low);
      check(free_low > 16'd0, $sformatf("case %s: FREE_LOW %0d stays above 0", case_name, free_low));
    end
    check_case_clean();

    // R5 AND MINIMUM BLANKING
    run_case("frame_border");
    check_case_clean();

    // FRAME TOO SOON
    // The first frame is followed after 64 cycles by a second, which must be
    // ignored and counted, and the third comes after the case's blanking.
    if (load_case("union_shapes")) begin
      configure_thresholds(case_t_lo, case_t_hi);
      clear_counters();
      start = rx_frames;
      sensor_frame(0, 64);
      sensor_frame(0, frame_vblank[0]);
      sensor_frame(0, frame_vblank[0]);
      wait_frames(start + 2, 500.0);
      wait_stream_quiet(1000, 200.0);
      check_value("frames out of three with the second too soon", rx_frames - start, 2);
      void'(compare_frame(start, 0, frames_accepted, COMPARE_EXACT));
      void'(compare_frame(start + 1, 0, frames_accepted + 1, COMPARE_EXACT));
      frames_accepted += 2;
      check_counter("IGNORED after a frame too soon", REG_IGNORED, 16'h0001);
      check_register("STICKY after a frame too soon", REG_STICKY, STICKY_IGNORED);
      spi_write(REG_STICKY, 16'hFFFF);
    end
    check_stream_health();
  endtask

  // BIST WHILE FRAMES STREAM
  localparam int EARLY_RUN_OFFSET = 300;          // cycles after the frame's acceptance
  localparam int FINAL_PASS_RUN_OFFSET = 2700;    // cycles after the end of the frame's last line

  task automatic test_bist_stream();
    logic [15:0] status;
    longint      cycles;
    longint      accept_cycle;
    longint      last_end;
    int          start;
    int          frame;
    int          bist_frame;
    watchdog_ns = 8.0e6;
    power_up();
    if (!load_case("union_shapes"))
      return;
    frame = 0;
    configure_thresholds(case_t_lo, case_t_hi);
    clear_counters();

    // BIST IN THE MIDDLE OF A FRAME
    bist_frame = frame;
    start = rx_frames;
    sensor_start(bist_frame, VBLANK_SAFE);
    wait (sensor_line == frame_height[bist_frame] / 2);
    bist_request(1'b1);
    bist_start_cycle = update_dr_cycle;
    wait (pclk_cycles >= bist_start_cycle + 24);
    bist_quiet = 1'b1;
    wait (pclk_cycles >= bist_start_cycle + BIST_MARCH_CYCLES);
    bist_quiet = 1'b0;
    sensor_wait();
    wait_bist_done(1500.0, cycles, status);
    check_value("BIST_STATUS after a run during a frame", status, BIST_ALL_PASSED);
    wait_initialized(50.0);
    wait_stream_quiet(500, 100.0);
    check_value("frames out of the one cut by BIST", rx_frames - start, 1);
    void'(compare_frame(start, bist_frame, frames_accepted, COMPARE_ABORTED));
    frames_accepted++;
    send_and_check(frame, 1);
    check_counter("IGNORED after BIST dropped a frame", REG_IGNORED, 16'h0001);
    check_register("FRAMES after BIST dropped a frame", REG_FRAMES, 16'h0002);
    check_labels_free();

    // RST_N ALONE AFTER A RUN
    // The request is still high in the TAP, so a run that starts by itself
    // would cut the next frame short.
    #(17.3);
    reset_and_settle(RESET_NS);
    wait_initialized(50.0);
    configure_thresholds(case_t_lo, case_t_hi);
    check_counter("STATUS after rst_n alone with the request high", REG_STATUS, 16'h0001);
    send_and_check(frame, 1);
    check_register("STATUS after the frame", REG_STATUS, 16'h0001);

    // TRST_N ALONE AFTER A RUN
    #(9.1);
    tap_reset_pin(TAP_RESET_NS);
    check_counter("STATUS after trst_n alone", REG_STATUS, 16'h0001);
    send_and_check(frame, 1);

    // TEST-LOGIC-RESET AFTER A RUN
    tap_logic_reset();
    bist_request(1'b1);
    bist_start_cycle = update_dr_cycle;
    wait_bist_done(1500.0, cycles, status);
    check_value("BIST_STATUS after a run with no frame", status, BIST_ALL_PASSED);
    wait_initialized(50.0);
    repeat (5)
      tap_move(1'b1);
    tap_move(1'b0);
    check_counter("STATUS after five TCK cycles with TMS high", REG_STATUS, 16'h0001);
    send_and_check(frame, 1);
    check_register("STATUS after the frame", REG_STATUS, 16'h0001);
    check_register("IGNORED at the end", REG_IGNORED, 16'h0000);

    // ABORT IN THE MIDDLE OF A FRAME
    bist_request(1'b0);
    start = rx_frames;
    sensor_start(frame, VBLANK_SAFE);
    wait (sensor_line == frame_height[frame] / 2);
    bist_request(1'b1);
    bist_start_cycle = update_dr_cycle;
    wait (pclk_cycles >= bist_start_cycle + 24);
    bist_quiet = 1'b1;
    wait (pclk_cycles >= bist_start_cycle + 1000);
    bist_request(1'b0);
    bist_quiet = 1'b0;
    sensor_wait();
    wait_initialized(50.0);
    wait_stream_quiet(500, 100.0);
    check_value("frames out of the one cut by an aborted run", rx_frames - start, 1);
    void'(compare_frame(start, frame, frames_accepted, COMPARE_ABORTED));
    frames_accepted++;
    send_and_check(frame, 1);
    check_counter("IGNORED after an aborted run dropped a frame", REG_IGNORED, 16'h0001);
    check_register("STATUS after the frame", REG_STATUS, 16'h0001);

    // RUN BEFORE THE FIRST ROW IS LINKED
    // The header is queued at the frame's acceptance, so a run that comes
    // before the first row reaches the linker still gives header and trailer.
    // This run and the next are aborted 1000 cycles in, since the frame is
    // dropped at the run's start and a whole March would only add bench time.
    if (!load_case("end_burst"))
      return;
    configure_thresholds(case_t_lo, case_t_hi);
    clear_counters();
    start = rx_frames;
    sensor_start(0, VBLANK_SAFE);
    wait (pix_fv);
    accept_cycle = pclk_cycles;
    wait (pclk_cycles >= accept_cycle + EARLY_RUN_OFFSET);
    bist_request(1'b1);
    bist_start_cycle = update_dr_cycle;
    check(bist_start_cycle - accept_cycle < 1500 - 24,
          $sformatf("the early run starts %0d cycles after the frame's acceptance", bist_start_cycle - accept_cycle));
    wait (pclk_cycles >= bist_start_cycle + 24);
    bist_quiet = 1'b1;
    wait (pclk_cycles >= bist_start_cycle + 1000);
    bist_request(1'b0);
    bist_quiet = 1'b0;
    sensor_wait();
    wait_initialized(50.0);
    wait_stream_quiet(500, 100.0);
    check_value("frames out of the one cut before its first row", rx_frames - start, 1);
    void'(compare_frame(start, 0, frames_accepted, COMPARE_ABORTED));
    check_value("records of the frame cut before its first row", rx_record_count[start], 0);
    frames_accepted++;
    check_counter("IGNORED after a run before the first row", REG_IGNORED, 16'h0001);
    check_register("FRAMES after a run before the first row", REG_FRAMES, 16'h0001);

    // RUN DURING THE FINAL PASS
    // The run starts after the rows that follow the frame (no frame active)
    // and while the final pass still sends the 100 contours that close there.
    clear_counters();
    spi_write(REG_STICKY, 16'h003F);
    start = rx_frames;
    sensor_start(0, VBLANK_SAFE);
    wait (sensor_line == frame_height[0] - 1);
    wait (sensor_line == -1);
    last_end = sensor_line_cycle[frame_height[0] - 1] + LINE_PIXELS;
    wait (pclk_cycles >= last_end + FINAL_PASS_RUN_OFFSET);
    spi_read(REG_STATUS, status);
    check(!status[1], $sformatf("STATUS 0x%04h shows no frame active before the run in the final pass", status));
    bist_request(1'b1);
    bist_start_cycle = update_dr_cycle;
    wait (pclk_cycles >= bist_start_cycle + 24);
    bist_quiet = 1'b1;
    wait (pclk_cycles >= bist_start_cycle + 1000);
    bist_request(1'b0);
    bist_quiet = 1'b0;
    wait_initialized(50.0);
    wait_stream_quiet(500, 100.0);
    check_value("frames out of the one cut in its final pass", rx_frames - start, 1);
    void'(compare_frame(start, 0, frames_accepted, COMPARE_ABORTED));
    check(rx_record_count[start] > 0 && rx_record_count[start] < expected_record_count[0],
          $sformatf("the run came while the final pass sent records (%0d of %0d sent)", rx_record_count[start],
                    expected_record_count[0]));
    frames_accepted++;
    check_counter("IGNORED after a run in the final pass", REG_IGNORED, 16'h0001);
    spi_read(REG_STICKY, status);
    check(status[3], $sformatf("STICKY 0x%04h flags the frame dropped in its final pass", status));
    send_and_check(0, 1);
    check_register("FRAMES after a run in the final pass", REG_FRAMES, 16'h0002);

    check_stream_health();
  endtask

  // PARTICLES
  task automatic test_particles();
    int start;
    watchdog_ns = 10.0e6;
    power_up();
    if (!load_case("particles"))
      return;
    configure_thresholds(case_t_lo, case_t_hi);
    clear_counters();
    check_register("STATUS before the frames", REG_STATUS, 16'h0001);
    start = rx_frames;
    sensor_start(0, frame_vblank[0]);
    wait (sensor_line == 4);
    check_register("STATUS during a frame", REG_STATUS, 16'h0003);
    sensor_wait();
    wait_frames(start + 1, 500.0);
    void'(compare_frame(start, 0, frames_accepted, COMPARE_EXACT));
    frames_accepted++;
    send_and_check(1, case_frames - 1);
    check_counters(case_frames, expected_records_in(0, case_frames), 0, 0);
    check_case_clean();
    check_stream_health();
  endtask

  // FLAGS
  task automatic test_flags();
    logic [15:0] data;
    watchdog_ns = 6.0e6;
    power_up();

    if (load_case("merge_overrun")) begin
      configure_thresholds(case_t_lo, case_t_hi);
      clear_counters();
      send_and_check(0, case_frames);
      wait_stream_quiet(500, 100.0);
      wait_sclk(SETTLE_SCLK);
      spi_read(REG_STICKY, data);
      check(data[1], $sformatf("case merge_overrun: STICKY 0x%04h carries merge overrun", data));
      spi_write(REG_STICKY, 16'hFFFF);
    end

    if (load_case("label_exhaustion")) begin
      configure_thresholds(case_t_lo, case_t_hi);
      clear_counters();
      send_and_check(0, case_frames);
      wait_stream_quiet(500, 100.0);
      wait_sclk(SETTLE_SCLK);
      spi_read(REG_STICKY, data);
      check(data[0], $sformatf("case label_exhaustion: STICKY 0x%04h carries label exhaustion", data));
      spi_read(REG_UNLABELED, data);
      check(data > 16'd0, $sformatf("case label_exhaustion: UNLABELED %0d counts edge pixels left unlabeled", data));
      spi_read(REG_FREE_LOW, data);
      check_value("case label_exhaustion: FREE_LOW", data, 16'h0000);
      spi_write(REG_STICKY, 16'hFFFF);
      check_labels_free();
    end

    // LINE OVERRUN
    // More contours close on one line than the record path retires within
    // a line period, while the bars keep the record port busy at the start
    // of the next line. Every record must still arrive intact.
    if (load_case("close_burst")) begin
      configure_thresholds(case_t_lo, case_t_hi);
      clear_counters();
      send_and_check(0, case_frames);
      wait_stream_quiet(500, 100.0);
      wait_sclk(SETTLE_SCLK);
      spi_read(REG_LINE_MAX, data);
      check(data >= 16'(LINE_LIMIT_CYCLES), $sformatf("case close_burst: LINE_MAX %0d reaches %0d cycles", data, LINE_LIMIT_CYCLES));
      check_register("case close_burst: STICKY", REG_STICKY, STICKY_LINE_OVERRUN);
      check_register("case close_burst: UNLABELED", REG_UNLABELED, 16'h0000);
      check_counters(case_frames, expected_records_in(0, case_frames), 0, 0);
      spi_write(REG_STICKY, 16'hFFFF);
      check_labels_free();
    end
    check_stream_health();
  endtask

  // STOPPED CLOCKS
  localparam int START_TOGETHER = 0;
  localparam int START_PCLK_FIRST = 1;
  localparam int START_SCLK_FIRST = 2;
  localparam real CLOCK_START_GAP_NS = 300.0;

  // pclk stops low after its next falling edge and sclk at its next fall,
  // so neither clock has another rising edge until it starts again.
  task automatic stop_clocks();
    pclk_hold = 1'b1;
    sclk_hold = 1'b1;
    #(2.0 * SCLK_HALF_NS + 1.0);
  endtask

  task automatic start_clocks(input int order);
    case (order)
      START_PCLK_FIRST: begin
        pclk_hold = 1'b0;
        #(CLOCK_START_GAP_NS);
        sclk_hold = 1'b0;
      end
      START_SCLK_FIRST: begin
        sclk_hold = 1'b0;
        #(CLOCK_START_GAP_NS);
        pclk_hold = 1'b0;
      end
      default: begin
        pclk_hold = 1'b0;
        sclk_hold = 1'b0;
      end
    endcase
  endtask

  task automatic check_ports_idle(input string when);
    check(res_valid === 1'b0, $sformatf("res_valid low %s", when));
    check(spi_miso === 1'b0, $sformatf("spi_miso low %s", when));
    check(jtag_tdo === 1'b0, $sformatf("jtag_tdo low %s", when));
  endtask

  // The sensor stops with its clock. Its frame is abandoned, and it starts
  // the next one from the beginning.
  task automatic sensor_abort();
    sensor_pending = 1'b0;
    sensor_drive = 1'b0;
    sensor_line = -1;
    pix_fv = 1'b0;
    pix_lv = 1'b0;
    pix_data = 10'd0;
  endtask

  // rst_n for the minimum time while both clocks stand, then the clocks start.
  task automatic stopped_reset(input int order, input string when);
    rst_n = 1'b0;
    #(RESET_NS);
    check_ports_idle({"during rst_n ", when});
    rst_n = 1'b1;
    frames_accepted = 0;
    #(20.0);
    start_clocks(order);
  endtask

  // Counters and status are read once the status crossing has settled, and
  // STATUS once the tables are initialized.
  task automatic check_reset_values(input string when);
    check_counter({"IGNORED ", when}, REG_IGNORED, 16'h0000);
    check_register({"DROPPED ", when}, REG_DROPPED, 16'h0000);
    check_register({"FRAMES ", when}, REG_FRAMES, 16'h0000);
    check_register({"RECORDS ", when}, REG_RECORDS, 16'h0000);
    check_register({"UNLABELED ", when}, REG_UNLABELED, 16'h0000);
    check_register({"STICKY ", when}, REG_STICKY, 16'h0000);
    check_register({"LINE_MAX ", when}, REG_LINE_MAX, 16'h0000);
    check_register({"FREE_LOW ", when}, REG_FREE_LOW, 16'd256);
    check_register({"CTRL ", when}, REG_CTRL, 16'h0001);
    check_register({"T_LO ", when}, REG_T_LO, 16'd200);
    check_register({"T_HI ", when}, REG_T_HI, 16'd600);
    wait_initialized(50.0);
    check_register({"STATUS ", when}, REG_STATUS, 16'h0001);
  endtask

  // COLD START
  // Both resets are applied before any clock has run, so the registers hold
  // whatever state the simulator starts them in, and the clocks start only
  // after the release. With test_mode high the reset synchronizers are
  // bypassed, so the first pclk edge after the release already counts.
  task automatic cold_start(input bit through_test_mode);
    string when;
    when = through_test_mode ? "after a cold start in test mode" : "after a cold start";
    pclk_hold = 1'b1;
    sclk_hold = 1'b1;
    test_mode = through_test_mode;
    pix_data = 10'd0;
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(RESET_NS + 100.0);
    check_ports_idle("while both resets hold before the clocks run");
    trst_n = 1'b1;
    rst_n = 1'b1;
    frames_accepted = 0;
    #(50.0);
    start_clocks(START_TOGETHER);
    wait_pclk(16);
    test_mode = 1'b0;
    wait_sclk(4);
    tap_logic_reset();
    check_ports_idle(when);
    check_reset_values(when);
  endtask

  // Every counter and watermark away from its reset value, after a stretch
  // that began with a clear.
  task automatic check_counters_away(input string when);
    logic [15:0] data;
    wait_sclk(SETTLE_SCLK);
    spi_read(REG_FRAMES, data);
    check_value({"FRAMES ", when}, data, 16'h0001);
    spi_read(REG_IGNORED, data);
    check_value({"IGNORED ", when}, data, 16'h0001);
    spi_read(REG_RECORDS, data);
    check(data > 16'd0, $sformatf("RECORDS %0d %s", data, when));
    spi_read(REG_DROPPED, data);
    check(data > 16'd0, $sformatf("DROPPED %0d %s", data, when));
    spi_read(REG_UNLABELED, data);
    check(data > 16'd0, $sformatf("UNLABELED %0d %s", data, when));
    spi_read(REG_STICKY, data);
    check((data & (STICKY_EXHAUSTED | STICKY_IGNORED | STICKY_DROPPED)) == (STICKY_EXHAUSTED | STICKY_IGNORED | STICKY_DROPPED),
          $sformatf("STICKY 0x%04h carries exhaustion, ignored frame and dropped records %s", data, when));
    spi_read(REG_LINE_MAX, data);
    check(data > 16'd0, $sformatf("LINE_MAX %0d %s", data, when));
    spi_read(REG_FREE_LOW, data);
    check_value({"FREE_LOW ", when}, data, 16'h0000);
  endtask

  // A write of T_LO = 0x1FFF whose handshake is cut by rst_n at offset pclk
  // cycles after the sclk edge that samples its last bit, with both clocks
  // stopped through the reset. A frame that starts while the tables
  // initialize is ignored, and the two writes that follow must cross: one
  // clears the sticky flag, the other the counters.
  task automatic stopped_reset_during_write(input int offset, input int order);
    real         last_edge_ns;
    logic [15:0] data;
    string       where;
    where = $sformatf("after a stopped-clock rst_n %0d cycles after a write", offset);
    @(negedge sclk);
    #1;
    last_edge_ns = SCLK_HALF_NS - 1.0 + 23.0 * 2.0 * SCLK_HALF_NS;
    spi_bits = {1'b1, REG_T_LO, 16'h1FFF};
    spi_count = 24;
    spi_now = 1'b1;
    spi_pending = 1'b1;
    #(last_edge_ns + offset * pclk_period_ns + 1.7);
    stop_clocks();
    stopped_reset(order, $sformatf("%0d cycles after a write", offset));
    sensor_request(1'b1, 0, 3, 256, 64, -1, LINE_PIXELS);
    wait (!spi_pending);
    wait_sclk(4);
    check_register({"T_LO ", where}, REG_T_LO, 16'd200);
    sensor_wait();
    check_counter({"IGNORED for a frame during the initialization ", where}, REG_IGNORED, 16'h0001);
    check_register({"STICKY for a frame during the initialization ", where}, REG_STICKY, STICKY_IGNORED);
    spi_write(REG_STICKY, STICKY_IGNORED);
    check_counter({"STICKY after a clear that crossed ", where}, REG_STICKY, 16'h0000);
    spi_write(REG_CTRL, 16'h0003);
    check_counter({"IGNORED after a counter clear that crossed ", where}, REG_IGNORED, 16'h0000);
    check_register({"CTRL ", where}, REG_CTRL, 16'h0001);
  endtask

  // PCLK STANDING THROUGH RST_N, SCLK SLOW
  // A sensor may hold pclk until it is configured. rst_n pulses while pclk
  // stands and sclk runs at 250 kHz, and a CTRL write is made before pclk
  // starts again; the pixel domain stays in reset until then. The write must
  // hold for the first frame that the chip accepts: a flat frame that starts
  // 400 pclk cycles after pclk, once the tables are initialized, is accepted
  // and sent when the write set enable, and ignored when it cleared it; the
  // stream is read after three more line periods. Before the
  // stand, a reset with both clocks running is followed by one or two
  // configuration writes that cross into the pixel domain.
  localparam int PCLK_STAND_FRAME_DELAY = 400;
  localparam int PCLK_STAND_DRAIN = 4000;

  task automatic pclk_stand_reset_write(input bit enable, input int writes_before);
    string where;
    int    start;
    where = $sformatf("after a CTRL write of enable %0d at a slow sclk while pclk stood through rst_n (%0d writes before)",
                      enable, writes_before);
    reset_and_settle(RESET_NS);
    wait_initialized(50.0);
    for (int n = 0; n < writes_before; n++) begin
      spi_write(REG_T_LO, 16'd200);
      wait_sclk(SETTLE_SCLK);
    end
    pclk_hold = 1'b1;
    #(pclk_period_ns + 1.0);
    sclk_half_ns = SCLK_SLOW_HALF_NS;
    rst_n = 1'b0;
    #(RESET_NS);
    check_ports_idle({"during rst_n while pclk stands, ", where});
    rst_n = 1'b1;
    frames_accepted = 0;
    wait_sclk(4);
    spi_write(REG_CTRL, {15'd0, enable});
    start = rx_frames;
    pclk_hold = 1'b0;
    wait_pclk(PCLK_STAND_FRAME_DELAY);
    sensor_flat_frame(3, 1000, -1, LINE_PIXELS);
    sclk_half_ns = SCLK_HALF_NS;
    wait_pclk(PCLK_STAND_DRAIN);
    check_counter({"FRAMES ", where}, REG_FRAMES, enable ? 16'd1 : 16'd0);
    check_register({"IGNORED ", where}, REG_IGNORED, enable ? 16'd0 : 16'd1);
    check_register({"CTRL ", where}, REG_CTRL, {15'd0, enable});
    check_value({"frames received ", where}, rx_frames - start, enable ? 1 : 0);
    if (!enable) begin
      spi_write(REG_CTRL, 16'h0001);
      wait_sclk(SETTLE_SCLK);
    end
  endtask

  task automatic test_clock_stops();
    logic [15:0] data;
    longint      words;
    watchdog_ns = 6.0e6;
    cold_start(1'b1);

    // STOPPED-CLOCK RESET IN MID-TRAFFIC
    // The exhaustion frame with res_ready low leaves every counter and
    // watermark away from its reset value, and a frame while disabled counts
    // as ignored. Both clocks then stop in the middle of the next frame,
    // rst_n pulses and the clocks start again. The queued words are gone.
    if (load_case("label_exhaustion")) begin
      configure_thresholds(case_t_lo, case_t_hi);
      clear_counters();
      set_ready(READY_LOW);
      sensor_frame(0, VBLANK_SAFE);
      spi_write(REG_CTRL, 16'h0000);
      wait_sclk(SETTLE_SCLK);
      sensor_flat_frame(3, VBLANK_SAFE, -1, 0);
      spi_write(REG_CTRL, 16'h0001);
      check_counters_away("before the stopped-clock reset");
      sensor_start(1, VBLANK_SAFE);
      wait (sensor_line == frame_height[1] / 2);
      @(posedge pclk);
      #2;
      stop_clocks();
      sensor_abort();
      words = rx_words;
      stopped_reset(START_TOGETHER, "with both clocks stopped in mid-frame");
      wait_sclk(4);
      check_reset_values("after rst_n with both clocks stopped in mid-frame");
      set_ready(READY_ALWAYS);
      wait_pclk(2000);
      check_value("result words after the reset emptied the queue", rx_words - words, 0);
      send_and_check(1, 1);
    end

    // RESET IN TEST MODE RIGHT AFTER AN IGNORED FRAME START
    // A frame that starts while the tables initialize is ignored. Both clocks
    // stop 1 to 4 cycles after its start, and rst_n pulses with test_mode
    // high, which lets the first pclk edge after the release count.
    for (int cycles = 1; cycles <= 4; cycles++) begin
      stop_clocks();
      stopped_reset(START_TOGETHER, "before a frame start during the initialization");
      wait_pclk(8);
      #1;
      pix_fv = 1'b1;
      repeat (cycles) @(posedge pclk);
      #2;
      stop_clocks();
      pix_fv = 1'b0;
      test_mode = 1'b1;
      stopped_reset(START_TOGETHER, $sformatf("in test mode %0d cycles after a frame start", cycles));
      wait_pclk(8);
      test_mode = 1'b0;
      wait_sclk(4);
      check_counter($sformatf("IGNORED after rst_n in test mode %0d cycles after an ignored frame start", cycles), REG_IGNORED,
                    16'h0000);
      check_register($sformatf("STICKY after rst_n in test mode %0d cycles after an ignored frame start", cycles), REG_STICKY,
                     16'h0000);
    end

    // STOPPED-CLOCK RESET IN EACH PHASE OF A CONFIGURATION HANDSHAKE
    for (int offset = 0; offset <= 48; offset += 6)
      stopped_reset_during_write(offset, (offset / 6) % 3);

    // PCLK STANDING THROUGH RST_N WITH A WRITE BEFORE IT STARTS
    pclk_stand_reset_write(1'b1, 1);
    pclk_stand_reset_write(1'b0, 1);
    pclk_stand_reset_write(1'b0, 2);

    if (load_case("union_shapes")) begin
      configure_thresholds(case_t_lo, case_t_hi);
      wait_pclk(VBLANK_SAFE);
      send_and_check(0, 1);
    end

    check_stream_health();
  endtask

  // SATURATION (LONG RUN)
  // Drives every 16-bit count that a run can reach in about a minute to its
  // saturation and past it: IGNORED, RECORDS, DROPPED, UNLABELED and a
  // record's edge count. Each counter is read after every step, so it must
  // show the exact count up to 65,535 and then hold there. FRAMES is checked
  // exactly on the way but not saturated here: 65,536 accepted frames need
  // at least 65,536 x 7,712 cycles, which the run frame_count sends. The run
  // is not one of the bench's runs (it takes minutes), and make long-bench
  // runs it.
  localparam int SAT_EDGE_FRAME = 0;
  localparam int SAT_FLOOD_FRAME = 1;
  localparam int SAT_COMB_FRAME = 2;
  localparam int COUNT_MAX = 65535;

  logic [31:0] case_unlabeled [0:FRAME_LIMIT];

  function automatic int saturated(input longint count);
    return (count > COUNT_MAX) ? COUNT_MAX : int'(count);
  endfunction

  // Sends one frame of the loaded case, waits for its trailer and compares
  // it, then empties the log. Returns the records that the frame dropped.
  task automatic saturation_frame(input int frame, input int mode, output int dropped);
    sensor_frame(frame, frame_vblank[frame]);
    wait_frames(1, 2000.0);
    dropped = compare_frame(0, frame, frames_accepted, mode);
    frames_accepted++;
    wait_stream_quiet(50, 2000.0);
    rx_restart();
  endtask

  task automatic test_saturation();
    logic [15:0] data;
    longint      ignored;
    longint      sent;
    longint      dropped_total;
    longint      unlabeled;
    int          frames;
    int          dropped;
    int          flood_records;
    int          ignored_steps [4];
    watchdog_ns = 200.0e6;
    ignored_steps = '{COUNT_MAX - 1, COUNT_MAX, COUNT_MAX + 1, COUNT_MAX + 5};
    power_up();
    if (!load_case("saturation"))
      return;
    for (int f = 0; f <= FRAME_LIMIT; f++)
      case_unlabeled[f] = 32'hFFFF_FFFF;
    $readmemh({case_folder, case_name, ".unl.hex"}, case_unlabeled);
    if (case_unlabeled[case_frames - 1] == 32'hFFFF_FFFF || case_unlabeled[case_frames] != 32'hFFFF_FFFF) begin
      fail($sformatf("case %s: the unlabeled counts file does not hold %0d entries", case_name, case_frames));
      return;
    end
    configure_thresholds(case_t_lo, case_t_hi);
    flood_records = expected_record_count[SAT_FLOOD_FRAME];
    check(flood_records >= 2048, $sformatf("the disc frame holds %0d records", flood_records));
    check(case_unlabeled[SAT_COMB_FRAME] >= 16384,
          $sformatf("the teeth frame leaves %0d edge pixels unlabeled", case_unlabeled[SAT_COMB_FRAME]));

    // EDGE COUNT
    // One contour of more than 65,535 edge pixels: its record, compared word
    // for word with the model's, carries the saturated count.
    clear_counters();
    saturation_frame(SAT_EDGE_FRAME, COMPARE_EXACT, dropped);
    check_value("edge count of the model's one contour", expected_records[expected_record_first[SAT_EDGE_FRAME]][15:0],
                16'hFFFF);
    check_counters(1, 1, 0, 0);

    if (checks_failed > 0)
      return;

    // IGNORED
    // CTRL.enable low: every rise of pix_fv is an ignored frame.
    spi_write(REG_CTRL, 16'h0000);
    wait_sclk(SETTLE_SCLK);
    clear_counters();
    spi_write(REG_CTRL, 16'h0000);
    wait_sclk(SETTLE_SCLK);
    ignored = 0;
    for (int step = 0; step < 4; step++) begin
      while (ignored < ignored_steps[step]) begin
        @(negedge pclk);
        pix_fv <= 1'b1;
        @(negedge pclk);
        @(negedge pclk);
        pix_fv <= 1'b0;
        @(negedge pclk);
        ignored++;
      end
      wait_pclk(8);
      check_counter($sformatf("IGNORED after %0d ignored frames", ignored), REG_IGNORED, 16'(saturated(ignored)));
    end
    check_register("STICKY after the ignored frames", REG_STICKY, STICKY_IGNORED);
    check_register("FRAMES after the ignored frames", REG_FRAMES, 16'h0000);
    spi_write(REG_STICKY, 16'hFFFF);
    spi_write(REG_CTRL, 16'h0001);
    clear_counters();
    check_counter("IGNORED after a clear", REG_IGNORED, 16'h0000);

    if (checks_failed > 0)
      return;

    // RECORDS
    // The disc frame with a ready host until the records sent pass 65,535.
    sent = 0;
    frames = 0;
    while (sent <= COUNT_MAX + flood_records) begin
      saturation_frame(SAT_FLOOD_FRAME, COMPARE_EXACT, dropped);
      sent += flood_records;
      frames++;
      check_counter($sformatf("RECORDS after %0d records sent", sent), REG_RECORDS, 16'(saturated(sent)));
      if (checks_failed > 0)
        break;
    end
    check_counters(frames, COUNT_MAX, 0, 0);
    check_register("STICKY after the sent records", REG_STICKY, 16'h0000);

    if (checks_failed > 0)
      return;

    // DROPPED
    // The same frame with res_ready high in about 2% of the rclk cycles:
    // most records are dropped, headers and trailers never.
    clear_counters();
    sent = 0;
    dropped_total = 0;
    frames = 0;
    set_ready(READY_RANDOM);
    ready_percent = 2;
    while (dropped_total <= COUNT_MAX + flood_records) begin
      saturation_frame(SAT_FLOOD_FRAME, COMPARE_DROPS, dropped);
      dropped_total += dropped;
      sent += flood_records - dropped;
      frames++;
      check_counter($sformatf("DROPPED after %0d records dropped", dropped_total), REG_DROPPED,
                    16'(saturated(dropped_total)));
      check_register($sformatf("RECORDS after %0d records sent", sent), REG_RECORDS, 16'(saturated(sent)));
      if (checks_failed > 0 || dropped == 0)
        break;
    end
    set_ready(READY_ALWAYS);
    check_register("FRAMES after the dropping frames", REG_FRAMES, 16'(frames));
    check_register("IGNORED after the dropping frames", REG_IGNORED, 16'h0000);
    check_register("STICKY after the dropped records", REG_STICKY, STICKY_DROPPED);
    spi_write(REG_STICKY, 16'hFFFF);

    if (checks_failed > 0)
      return;

    // UNLABELED
    // Teeth that take every label: the model's count of unlabeled edge
    // pixels per frame, added up until it passes 65,535.
    clear_counters();
    unlabeled = 0;
    frames = 0;
    while (unlabeled <= COUNT_MAX + case_unlabeled[SAT_COMB_FRAME]) begin
      saturation_frame(SAT_COMB_FRAME, COMPARE_FLAGS, dropped);
      unlabeled += case_unlabeled[SAT_COMB_FRAME];
      frames++;
      check_counter($sformatf("UNLABELED after %0d unlabeled edge pixels", unlabeled), REG_UNLABELED,
                    16'(saturated(unlabeled)));
      if (checks_failed > 0)
        break;
    end
    check_register("FRAMES after the teeth frames", REG_FRAMES, 16'(frames));
    // The first row of teeth allocates 256 labels, four times the 64 label
    // changes within which the plan bounds a line's work, so the line
    // overrun flag may be set beside the exhaustion flag.
    spi_read(REG_STICKY, data);
    check((data & ~STICKY_LINE_OVERRUN) == STICKY_EXHAUSTED,
          $sformatf("STICKY 0x%04h after the teeth frames holds label exhaustion and at most line overrun", data));
    spi_write(REG_STICKY, 16'hFFFF);
    check_labels_free();
    check_stream_health();
  endtask

  // FRAMES AT SATURATION (LONG RUN)
  // FRAMES counts accepted frames, and reaching 65,535 takes 65,535 frames
  // of at least three lines and the minimum vertical blanking each, some
  // 505 million pclk cycles. Frames of three flat lines follow one another
  // with exactly the minimum blanking of 4,096 cycles and a ready host, so
  // every frame must also be accepted, none ignored. FRAMES is read at every
  // 8,192nd frame and after 65,534, 65,535, 65,536 and 65,540: exact below
  // 65,535 and 0xFFFF from then on. Every result frame is checked for its
  // number, no records, no drops and no flags. The run is not one of the
  // bench's runs (it takes over an hour), and make long-bench-frames runs it.
  localparam int FRAME_COUNT_LINES = 3;
  localparam int FRAME_COUNT_VBLANK = 4096;
  localparam int FRAME_COUNT_BATCH = 128;

  // Checks the result frames received since the log was last emptied, the
  // first numbered first_number, then empties the log.
  task automatic frame_count_receive(input int count, input int first_number);
    int faults;
    wait_frames(count, 2000.0);
    wait_stream_quiet(50, 2000.0);
    faults = 0;
    for (int i = 0; i < rx_frames; i++) begin
      if (rx_header[i] != {4'h8, 12'(first_number + i)} || rx_trailer[i][0] != {4'hF, 12'(first_number + i)}
          || rx_trailer[i][1] != 16'h0000 || rx_trailer[i][2] != 16'h0000 || rx_trailer[i][3] != 16'h0000
          || rx_record_count[i] != 0) begin
        faults++;
        if (faults <= 4)
          $display("[%0t] frame %0d received as header %04h trailer %04h %04h %04h %04h, %0d records", $time,
                   first_number + i, rx_header[i], rx_trailer[i][0], rx_trailer[i][1], rx_trailer[i][2],
                   rx_trailer[i][3], rx_record_count[i]);
      end
    end
    if (rx_frames != count || faults != 0)
      fail($sformatf("frames %0d to %0d: %0d of %0d received, %0d with a wrong header or trailer", first_number,
                     first_number + count - 1, rx_frames, count, faults));
    rx_restart();
  endtask

  task automatic test_frame_count();
    longint sent;
    longint next_read;
    int     batch;
    int     batch_first;
    int     final_steps [4];
    int     step;
    watchdog_ns = 6.0e9;
    final_steps = '{COUNT_MAX - 1, COUNT_MAX, COUNT_MAX + 1, COUNT_MAX + 5};
    power_up();
    clear_counters();
    check_counters(0, 0, 0, 0);
    sent = 0;
    step = 0;
    next_read = 8192;
    batch = 0;
    batch_first = frames_accepted;
    while (step < 4 && checks_failed == 0) begin
      sensor_flat_frame(FRAME_COUNT_LINES, FRAME_COUNT_VBLANK, -1, LINE_PIXELS);
      sent++;
      batch++;
      if (batch == FRAME_COUNT_BATCH) begin
        frame_count_receive(batch, batch_first);
        frames_accepted += batch;
        batch_first = frames_accepted;
        batch = 0;
      end
      if (sent == next_read && sent < final_steps[0]) begin
        check_counter($sformatf("FRAMES after %0d frames", sent), REG_FRAMES, 16'(saturated(sent)));
        next_read += 8192;
      end
      if (sent == final_steps[step]) begin
        check_counter($sformatf("FRAMES after %0d frames", sent), REG_FRAMES, 16'(saturated(sent)));
        step++;
      end
    end
    if (batch > 0) begin
      frame_count_receive(batch, batch_first);
      frames_accepted += batch;
    end
    check_register("IGNORED after the frames", REG_IGNORED, 16'h0000);
    check_register("RECORDS after the frames", REG_RECORDS, 16'h0000);
    check_register("DROPPED after the frames", REG_DROPPED, 16'h0000);
    check_register("STICKY after the frames", REG_STICKY, 16'h0000);
    clear_counters();
    check_counter("FRAMES after a clear", REG_FRAMES, 16'h0000);
    check_stream_health();
  endtask
