  // RESULT HOST
  // The host samples res_valid and res_data at the falling edge of rclk ahead
  // of the rising edge on which a word transfers, and changes res_ready 1 ns
  // after a rising edge.
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  int          ready_mode = READY_ALWAYS;
  int          ready_percent = 50;
  logic [31:0] ready_noise = 32'h1234_5678;

  always @(posedge rclk) begin
    if (ready_mode == READY_RANDOM) begin
      ready_noise = {ready_noise[30:0], ready_noise[31] ^ ready_noise[21] ^ ready_noise[1] ^ ready_noise[0]};
      res_ready <= #1 (ready_noise[15:0] % 100) < ready_percent;
    end
  end

  // A fixed level is set half a nanosecond after the random host's last
  // update, which lands 1 ns after the edge and would otherwise win.
  task automatic set_ready(input int mode);
    @(posedge rclk);
    #1;
    ready_mode = mode;
    if (mode != READY_RANDOM) begin
      #0.5;
      res_ready = (mode == READY_ALWAYS);
    end
  endtask

  // RECEIVED FRAMES
  localparam int RX_FRAME_LIMIT = 256;
  localparam int RX_RECORD_LIMIT = 8192;
  localparam int PARSE_HEADER = 0;
  localparam int PARSE_BODY = 1;
  localparam int PARSE_RECORD = 2;
  localparam int PARSE_TRAILER = 3;

  bit           monitor_armed = 1'b0;
  bit           bist_quiet = 1'b0;
  int           parse_state = PARSE_HEADER;
  int           parse_count = 0;
  logic [127:0] parse_record = '0;
  int           rx_frames = 0;
  int           rx_record_total = 0;
  int           rx_current_first = 0;
  longint       rx_words = 0;
  int           rx_cut_frames = 0;
  int           rx_framing_errors = 0;
  int           rx_reset_valid = 0;
  int           rx_quiet_valid = 0;
  int           rx_unstable = 0;
  longint       rx_last_word_cycle = 0;
  logic [15:0]  rx_header [0:RX_FRAME_LIMIT-1];
  logic [15:0]  rx_trailer [0:RX_FRAME_LIMIT-1][0:3];
  int           rx_record_first [0:RX_FRAME_LIMIT-1];
  int           rx_record_count [0:RX_FRAME_LIMIT-1];
  logic [127:0] rx_records [0:RX_RECORD_LIMIT-1];
  longint       rx_record_cycle [0:RX_RECORD_LIMIT-1];
  longint       rx_trailer_cycle [0:RX_FRAME_LIMIT-1];

  logic         held_valid = 1'b0;
  logic [15:0]  held_data = 16'd0;

  // A reset empties the result queue, so a frame that was being received is
  // cut and a held word may vanish. The reset is also taken when rst_n falls
  // between two rclk edges, which happens while pclk stands.
  function automatic void reset_seen();
    if (parse_state != PARSE_HEADER) begin
      rx_cut_frames++;
      rx_record_total = rx_current_first;
      parse_state = PARSE_HEADER;
    end
    held_valid = 1'b0;
  endfunction

  always @(negedge rst_n) begin
    if (monitor_armed)
      reset_seen();
  end

  always @(negedge rclk) begin
    if (monitor_armed) begin
      if (!rst_n) begin
        if (res_valid)
          rx_reset_valid++;
        reset_seen();
      end else begin
        if (bist_quiet && res_valid)
          rx_quiet_valid++;
        if (held_valid && !bist_quiet && (!res_valid || res_data != held_data))
          rx_unstable++;
        held_valid = res_valid && !res_ready;
        held_data = res_data;
        if (res_valid && res_ready)
          take_word(res_data);
      end
    end
  end

  // Empties the log of received frames between two frames, for runs that
  // receive more frames or records than the log holds.
  function automatic void rx_restart();
    if (parse_state != PARSE_HEADER)
      framing_error("the log was emptied inside a frame");
    rx_frames = 0;
    rx_record_total = 0;
    rx_current_first = 0;
  endfunction

  function automatic void framing_error(input string message);
    rx_framing_errors++;
    fail($sformatf("result stream: %s", message));
  endfunction

  function automatic void take_word(input logic [15:0] word);
    rx_words++;
    rx_last_word_cycle = pclk_cycles;
    case (parse_state)
      PARSE_HEADER: begin
        if (word[15:12] != 4'h8) begin
          framing_error($sformatf("word 0x%04h where a frame header belongs", word));
        end else if (rx_frames >= RX_FRAME_LIMIT) begin
          framing_error("more frames than the bench can hold");
        end else begin
          rx_header[rx_frames] = word;
          rx_current_first = rx_record_total;
          parse_state = PARSE_BODY;
        end
      end
      PARSE_BODY: begin
        if (word[15:12] == 4'hF) begin
          rx_trailer[rx_frames][0] = word;
          rx_trailer_cycle[rx_frames] = pclk_cycles;
          parse_count = 1;
          parse_state = PARSE_TRAILER;
        end else if (word[15:12] == 4'h1) begin
          parse_record = '0;
          parse_record[127 -: 16] = word;
          if (rx_record_total < RX_RECORD_LIMIT)
            rx_record_cycle[rx_record_total] = pclk_cycles;
          parse_count = 1;
          parse_state = PARSE_RECORD;
        end else begin
          framing_error($sformatf("word 0x%04h where a record or trailer belongs", word));
          parse_state = PARSE_HEADER;
          rx_record_total = rx_current_first;
        end
      end
      PARSE_RECORD: begin
        parse_record[127 - 16 * parse_count -: 16] = word;
        parse_count++;
        if (parse_count == 8) begin
          if (rx_record_total < RX_RECORD_LIMIT)
            rx_records[rx_record_total] = parse_record;
          rx_record_total++;
          parse_state = PARSE_BODY;
        end
      end
      default: begin
        rx_trailer[rx_frames][parse_count] = word;
        parse_count++;
        if (parse_count == 4) begin
          rx_record_first[rx_frames] = rx_current_first;
          rx_record_count[rx_frames] = rx_record_total - rx_current_first;
          rx_frames++;
          parse_state = PARSE_HEADER;
          $display("[%0t] frame 0x%03h received: %0d records, trailer %04h %04h %04h %04h", $time,
                   rx_header[rx_frames - 1][11:0], rx_record_count[rx_frames - 1], rx_trailer[rx_frames - 1][0],
                   rx_trailer[rx_frames - 1][1], rx_trailer[rx_frames - 1][2], rx_trailer[rx_frames - 1][3]);
        end
      end
    endcase
  endfunction

  // Waits until count frames have arrived in all; fails after timeout_us.
  task automatic wait_frames(input int count, input real timeout_us);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    while (rx_frames < count && $realtime < limit)
      #(1000.0);
    check(rx_frames >= count, $sformatf("%0d of %0d result frames arrived", rx_frames, count));
  endtask

  // Waits until the stream has been quiet for quiet_cycles pclk cycles.
  task automatic wait_stream_quiet(input int quiet_cycles, input real timeout_us);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    while ((pclk_cycles - rx_last_word_cycle < quiet_cycles || res_valid) && $realtime < limit)
      #(500.0);
  endtask

  // COMPARISON
  localparam int COMPARE_EXACT = 0;
  localparam int COMPARE_DROPS = 1;
  localparam int COMPARE_ABORTED = 2;
  localparam int COMPARE_FLAGS = 3;
  localparam int COMPARE_OVERRUN = 4;

  // Compares received frame index with expected frame of the loaded case,
  // numbered number by the chip. Returns the records that the frame dropped.
  //   COMPARE_EXACT    trailer word for word, records as a multiset
  //   COMPARE_DROPS    records a sub-multiset, the rest counted as dropped
  //   COMPARE_ABORTED  as COMPARE_DROPS, with the aborted flag, counting no drop
  //   COMPARE_FLAGS    header and flags only, line overrun aside
  //   COMPARE_OVERRUN  as COMPARE_EXACT, with the line overrun flag added
  function automatic int compare_frame(input int index, input int frame, input int number, input int mode);
    logic [127:0] wanted [$];
    logic [127:0] extra [$];
    logic [15:0]  flags;
    logic [15:0]  expected_flags;
    int           found;
    int           missing;
    string        where;

    where = $sformatf("case %s frame %0d (number %0d)", case_name, frame, number);
    if (index >= rx_frames) begin
      fail($sformatf("%s: not received", where));
      return 0;
    end

    check_value({where, " header"}, rx_header[index], {4'h8, 12'(number)});
    check_value({where, " trailer number"}, rx_trailer[index][0], {4'hF, 12'(number)});
    flags = rx_trailer[index][3];
    expected_flags = expected_trailer[frame][3];

    if (mode == COMPARE_FLAGS) begin
      check_value({where, " record count against records sent"}, rx_trailer[index][1], rx_record_count[index]);
      check_value({where, " flags apart from line overrun"}, flags & ~FLAG_LINE_OVERRUN, expected_flags & ~FLAG_LINE_OVERRUN);
      if (flags & FLAG_LINE_OVERRUN)
        $display("[%0t] note: %s sets the line overrun flag", $time, where);
      return 0;
    end

    for (int r = 0; r < expected_record_count[frame]; r++)
      wanted.push_back(expected_records[expected_record_first[frame] + r]);
    for (int r = 0; r < rx_record_count[index]; r++) begin
      found = -1;
      for (int w = 0; w < wanted.size() && found < 0; w++)
        if (wanted[w] == rx_records[rx_record_first[index] + r])
          found = w;
      if (found >= 0)
        wanted.delete(found);
      else
        extra.push_back(rx_records[rx_record_first[index] + r]);
    end
    missing = wanted.size();

    check(extra.size() == 0, $sformatf("%s: %0d received records outside the model's", where, extra.size()));
    for (int r = 0; r < extra.size() && r < 4; r++)
      $display("[%0t]   record not in the model %032h", $time, extra[r]);

    if (mode == COMPARE_EXACT || mode == COMPARE_OVERRUN) begin
      check(missing == 0, $sformatf("%s: %0d of the model's %0d records missing", where, missing, expected_record_count[frame]));
      for (int r = 0; r < wanted.size() && r < 4; r++)
        $display("[%0t]   missing record %032h", $time, wanted[r]);
      for (int w = 1; w < 3; w++)
        check_value($sformatf("%s trailer word %0d", where, w), rx_trailer[index][w], expected_trailer[frame][w]);
      if (mode == COMPARE_OVERRUN)
        expected_flags = expected_flags | FLAG_LINE_OVERRUN;
      check_value({where, " trailer word 3"}, flags, expected_flags);
      return 0;
    end

    check_value({where, " record count against records sent"}, rx_trailer[index][1], rx_record_count[index]);
    if (mode == COMPARE_ABORTED) begin
      check(flags[0], $sformatf("%s: trailer flags 0x%02h carry the aborted flag", where, flags));
      return 0;
    end
    check_value({where, " dropped count against the model's records"}, rx_trailer[index][2], missing);
    check_value({where, " flags"}, flags, expected_flags | ((missing > 0) ? FLAG_DROPPED : 16'h0000));
    return missing;
  endfunction
