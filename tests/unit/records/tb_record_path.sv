`timescale 1ns/1ps

module tb_record_path;

  parameter LANES = 16;
  localparam TILES = LANES / 2;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg  [87:0]  stimulus = 88'd0;

  always #5 clk = ~clk;

  // STIMULUS FIELDS
  wire         ev_frame_start = stimulus[0];
  wire         ev_row_start = stimulus[1];
  wire         ev_point = stimulus[2];
  wire [7:0]   ev_label = stimulus[10:3];
  wire         ev_new = stimulus[11];
  wire         ev_merge = stimulus[12];
  wire [7:0]   ev_merge_label = stimulus[20:13];
  wire [9:0]   ev_x = stimulus[30:21];
  wire [9:0]   ev_y = stimulus[40:31];
  wire [3:0]   ev_dx = stimulus[44:41];
  wire [3:0]   ev_dy = stimulus[48:45];
  wire         ev_strong = stimulus[49];
  wire         ev_row_end = stimulus[50];
  wire         ev_close = stimulus[51];
  wire [7:0]   ev_close_label = stimulus[59:52];
  wire         ev_row_done = stimulus[60];
  wire         ev_frame_end = stimulus[61];
  wire         pipe_clear = stimulus[62];
  wire         res_ready = stimulus[63];
  wire         lk_unlabeled = stimulus[64];
  wire         lk_merge_overrun = stimulus[65];
  wire         fe_line_length_error = stimulus[66];
  wire         bist_en = stimulus[67];
  wire         bist_hold = stimulus[68];
  wire         bist_men = stimulus[69];
  wire         bist_wen = stimulus[70];
  wire         bist_ren = stimulus[71];
  wire [9:0]   bist_addr = stimulus[81:72];
  wire         bist_data = stimulus[82];
  wire         bist_cmp = stimulus[83];
  wire         bist_clear = stimulus[84];

  wire         rp_free_valid;
  wire [7:0]   rp_free_label;
  wire         rp_ready;
  wire         res_valid;
  wire [15:0]  res_data;
  wire         rp_record_sent;
  wire         rp_record_dropped;
  wire         rp_line_overrun;
  wire         rp_line_done;
  wire [15:0]  rp_line_cycles;
  wire [TILES:0] bist_fail;

  pem_record_path #(
    .LANES(LANES)
  ) u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .ev_frame_start(ev_frame_start),
    .ev_row_start(ev_row_start),
    .ev_point(ev_point),
    .ev_label(ev_label),
    .ev_new(ev_new),
    .ev_merge(ev_merge),
    .ev_merge_label(ev_merge_label),
    .ev_x(ev_x),
    .ev_y(ev_y),
    .ev_dx(ev_dx),
    .ev_dy(ev_dy),
    .ev_strong(ev_strong),
    .ev_row_end(ev_row_end),
    .ev_close(ev_close),
    .ev_close_label(ev_close_label),
    .ev_row_done(ev_row_done),
    .ev_frame_end(ev_frame_end),
    .rp_free_valid(rp_free_valid),
    .rp_free_label(rp_free_label),
    .rp_ready(rp_ready),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .fe_frame_accepted(ev_frame_start),
    .fe_line_length_error(fe_line_length_error),
    .lk_unlabeled(lk_unlabeled),
    .lk_merge_overrun(lk_merge_overrun),
    .rp_record_sent(rp_record_sent),
    .rp_record_dropped(rp_record_dropped),
    .rp_line_overrun(rp_line_overrun),
    .rp_line_done(rp_line_done),
    .rp_line_cycles(rp_line_cycles),
    .pipe_clear(pipe_clear),
    .bist_en(bist_en),
    .bist_hold(bist_hold),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_port(1'b0),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  // RUN
  integer      count_take = 0;
  integer      count_slot_merge = 0;
  integer      count_absorb = 0;
  integer      count_merge_read = 0;
  integer      count_late_base = 0;
  integer      count_final_slot = 0;
  integer      max_slots = 0;
  integer      slots_now;
  integer      count_held = 0;
  integer      count_room_wait = 0;
  integer      count_doomed = 0;
  string       case_name;
  integer      file;
  integer      log;
  integer      status;
  integer      cycle = 0;
  integer      errors = 0;
  integer      quiet;
  reg  [87:0]  line;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $fatal(1, "no +case");
    end
    file = $fopen({case_name, ".stim"}, "r");
    log = $fopen({case_name, ".log"}, "w");
    if (file == 0 || log == 0) begin
      $fatal(1, "cannot open %s", case_name);
    end

    stimulus = 88'd0;
    stimulus[63] = 1'b1;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (20) @(posedge clk);

    while (!$feof(file)) begin
      status = $fscanf(file, "%h\n", line);
      if (status != 1) begin
        break;
      end
      if (line[85]) begin
        @(posedge clk);
        #1 stimulus = 88'd0;
        stimulus[63] = line[63];
        while (!rp_ready) begin
          @(posedge clk);
          #1;
        end
      end else begin
        @(posedge clk);
        #1;
      end
      stimulus = line;
    end

    // DRAIN
    @(posedge clk);
    #1 stimulus = 88'd0;
    stimulus[63] = 1'b1;
    quiet = 0;
    while (quiet < 200 && cycle < 4000000) begin
      @(posedge clk);
      #1;
      if (rp_ready && !res_valid) begin
        quiet = quiet + 1;
      end else begin
        quiet = 0;
      end
    end
    if (quiet < 200) begin
      $display("ERROR: record path did not drain");
      errors = errors + 1;
    end

    $fwrite(log, "C take %0d slot_merge %0d absorb %0d merge_read %0d late_source %0d final_slot %0d max_slots %0d held %0d room_wait %0d doomed %0d\n",
            count_take, count_slot_merge, count_absorb, count_merge_read, count_late_base, count_final_slot, max_slots,
            count_held, count_room_wait, count_doomed);
    $fwrite(log, "B %0d\n", bist_fail);
    $fwrite(log, "E %0d %0d\n", cycle, errors);
    $fclose(log);
    $display("tb %s: %0d cycles, %0d errors", case_name, cycle, errors);
    if (errors != 0) begin
      $fatal(1, "testbench errors");
    end
    $finish;
  end

  // OUTPUT LOG AND CHECKS
  // Outputs are sampled at the falling edge, where they hold for the next rising edge.
  reg  [255:0] closed_waiting = 256'd0;
  reg          clear_before = 1'b0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (res_valid && res_ready) begin
        $fwrite(log, "W %0d %04x\n", cycle, res_data);
      end
      if (rp_free_valid) begin
        $fwrite(log, "F %0d %0d\n", cycle, rp_free_label);
        if (!closed_waiting[rp_free_label]) begin
          $display("ERROR %0d: label %0d returned without a close", cycle, rp_free_label);
          errors = errors + 1;
        end
        closed_waiting[rp_free_label] = 1'b0;
      end
      if (rp_line_done) begin
        $fwrite(log, "L %0d %0d\n", cycle, rp_line_cycles);
      end
      if (rp_line_overrun) begin
        $fwrite(log, "O %0d\n", cycle);
      end
      if (rp_record_sent) begin
        $fwrite(log, "S %0d\n", cycle);
      end
      if (rp_record_dropped) begin
        $fwrite(log, "D %0d\n", cycle);
      end

      if (pipe_clear) begin
        closed_waiting = 256'd0;
      end
      if (ev_close && !pipe_clear) begin
        closed_waiting[ev_close_label] = 1'b1;
      end
      if (ev_point && ev_new && !pipe_clear && closed_waiting[ev_label]) begin
        $display("ERROR %0d: label %0d allocated before the record path returned it", cycle, ev_label);
        errors = errors + 1;
      end

      if (clear_before && res_valid) begin
        $display("ERROR %0d: res_valid during a BIST run", cycle);
        errors = errors + 1;
      end
      clear_before = pipe_clear;

      if ((^{res_valid, rp_ready, rp_free_valid, rp_record_sent, rp_record_dropped, rp_line_done, rp_line_overrun,
             bist_fail}) === 1'bx) begin
        $display("ERROR %0d: unknown control output", cycle);
        errors = errors + 1;
      end
      if (res_valid && (^res_data) === 1'bx) begin
        $display("ERROR %0d: unknown result word", cycle);
        errors = errors + 1;
      end
    end
  end

  // SCHEDULER COVERAGE
  always @(posedge clk) begin
    if (rst_n) begin
      count_take <= count_take + (u_dut.u_scheduler.take_now | u_dut.u_scheduler.late_take);
      count_slot_merge <= count_slot_merge + u_dut.u_scheduler.merge_from_slot;
      count_absorb <= count_absorb + u_dut.u_scheduler.absorb;
      count_merge_read <= count_merge_read + u_dut.u_scheduler.merge_read;
      count_late_base <= count_late_base + u_dut.u_scheduler.late_issue;
      count_final_slot <= count_final_slot + (u_dut.u_scheduler.final_issue & u_dut.u_scheduler.final_from_slot);
      count_held <= count_held + (bist_hold & u_dut.op_men);
      count_room_wait <= count_room_wait + (u_dut.u_scheduler.candidate_valid & ~u_dut.u_finalizer.ready);
      count_doomed <= count_doomed + (u_dut.u_finalizer.issue & u_dut.u_finalizer.doomed);
      slots_now = $countones(u_dut.u_scheduler.slot_valid);
      if (slots_now > max_slots) begin
        max_slots <= slots_now;
      end
    end
  end

endmodule
