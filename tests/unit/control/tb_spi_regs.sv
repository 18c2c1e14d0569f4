`timescale 1ns/1ps

module tb_spi_regs;

  reg         clk = 1'b0;
  reg         sclk = 1'b0;
  reg         rst_n = 1'b1;
  reg         spi_cs_n = 1'b1;
  reg         spi_mosi = 1'b0;
  wire        spi_miso;

  wire        cfg_enable;
  wire [12:0] cfg_t_lo;
  wire [12:0] cfg_t_hi;

  reg         lk_initialized = 1'b0;
  reg         fe_frame_active = 1'b0;
  reg         bist_active = 1'b0;
  reg         rp_frame_aborted = 1'b0;
  reg         lk_unlabeled = 1'b0;
  reg         lk_merge_overrun = 1'b0;
  reg         rp_line_overrun = 1'b0;
  reg         fe_frame_ignored = 1'b0;
  reg         rp_record_dropped = 1'b0;
  reg         fe_line_length_error = 1'b0;
  reg         fe_frame_accepted = 1'b0;
  reg         rp_record_sent = 1'b0;
  reg         rp_line_done = 1'b0;
  reg  [15:0] rp_line_cycles = 16'd0;
  reg  [8:0]  lk_free_count = 9'd0;

  integer     errors = 0;
  reg         bad_input;
  reg  [15:0] value;
  integer     i;

  always #5 clk = ~clk;
  always #19.7 sclk = ~sclk;

  pem_spi_regs u_dut (
    .sclk(sclk),
    .sclk_rst_n(rst_n),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .cfg_enable(cfg_enable),
    .cfg_t_lo(cfg_t_lo),
    .cfg_t_hi(cfg_t_hi),
    .lk_initialized(lk_initialized),
    .fe_frame_active(fe_frame_active),
    .bist_active(bist_active),
    .rp_frame_aborted(rp_frame_aborted),
    .lk_unlabeled(lk_unlabeled),
    .lk_merge_overrun(lk_merge_overrun),
    .rp_line_overrun(rp_line_overrun),
    .fe_frame_ignored(fe_frame_ignored),
    .rp_record_dropped(rp_record_dropped),
    .fe_line_length_error(fe_line_length_error),
    .fe_frame_accepted(fe_frame_accepted),
    .rp_record_sent(rp_record_sent),
    .rp_line_done(rp_line_done),
    .rp_line_cycles(rp_line_cycles),
    .lk_free_count(lk_free_count)
  );

  // MISO IDLE CHECK
  always @(posedge sclk) begin
    if (spi_cs_n & spi_miso) begin
      $display("ERROR %0t: spi_miso high while idle", $time);
      errors = errors + 1;
    end
  end

  task check16;
    input [15:0] actual;
    input [15:0] expected;
    input [8*40-1:0] name;
    begin
      if (actual !== expected) begin
        $display("ERROR %0t: %0s read %h, expected %h", $time, name, actual, expected);
        errors = errors + 1;
      end
    end
  endtask

  // SPI HOST
  // Mode 0: the host changes MOSI and CS after a falling edge and samples
  // MISO on the rising edge.
  task transfer;
    input         write;
    input  [6:0]  address;
    input  [15:0] data;
    input integer bits;
    output [15:0] read_value;
    reg    [23:0] frame;
    integer       n;
    begin
      frame = {write, address, data};
      read_value = 16'd0;
      @(negedge sclk);
      spi_cs_n = 1'b0;
      for (n = 0; n < bits; n = n + 1) begin
        spi_mosi = frame[23 - n];
        @(posedge sclk);
        if (n >= 8) begin
          read_value = {read_value[14:0], spi_miso};
        end
        if (write && (spi_miso !== 1'b0)) begin
          $display("ERROR %0t: spi_miso high during a write", $time);
          errors = errors + 1;
        end
        @(negedge sclk);
      end
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      @(negedge sclk);
    end
  endtask

  task spi_write;
    input [6:0]  address;
    input [15:0] data;
    reg   [15:0] ignored;
    begin
      transfer(1'b1, address, data, 24, ignored);
    end
  endtask

  task spi_read;
    input  [6:0]  address;
    output [15:0] data;
    begin
      transfer(1'b0, address, 16'h0000, 24, data);
    end
  endtask

  task settle;
    begin
      repeat (12) @(negedge sclk);
    end
  endtask

  // EVENT PULSES
  localparam UNLABELED = 0;
  localparam MERGE_OVERRUN = 1;
  localparam LINE_OVERRUN = 2;
  localparam FRAME_IGNORED = 3;
  localparam RECORD_DROPPED = 4;
  localparam LINE_LENGTH = 5;
  localparam FRAME_ACCEPTED = 6;
  localparam RECORD_SENT = 7;
  localparam LINE_DONE = 8;
  localparam FRAME_ABORTED = 9;
  localparam IGNORED_AND_ABORTED = 10;

  task pulse;
    input integer which;
    begin
      @(negedge clk);
      case (which)
        UNLABELED: lk_unlabeled = 1'b1;
        MERGE_OVERRUN: lk_merge_overrun = 1'b1;
        LINE_OVERRUN: rp_line_overrun = 1'b1;
        FRAME_IGNORED: fe_frame_ignored = 1'b1;
        RECORD_DROPPED: rp_record_dropped = 1'b1;
        LINE_LENGTH: fe_line_length_error = 1'b1;
        FRAME_ACCEPTED: fe_frame_accepted = 1'b1;
        RECORD_SENT: rp_record_sent = 1'b1;
        LINE_DONE: rp_line_done = 1'b1;
        FRAME_ABORTED: rp_frame_aborted = 1'b1;
        default: begin
          fe_frame_ignored = 1'b1;
          rp_frame_aborted = 1'b1;
        end
      endcase
      @(negedge clk);
      lk_unlabeled = 1'b0;
      lk_merge_overrun = 1'b0;
      rp_line_overrun = 1'b0;
      fe_frame_ignored = 1'b0;
      rp_record_dropped = 1'b0;
      fe_line_length_error = 1'b0;
      fe_frame_accepted = 1'b0;
      rp_record_sent = 1'b0;
      rp_line_done = 1'b0;
      rp_frame_aborted = 1'b0;
    end
  endtask

  // SEQUENCE
  initial begin
    bad_input = $test$plusargs("bad_input");
    #1;
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;

    // reset values
    spi_read(7'h00, value);
    check16(value, bad_input ? 16'h5046 : 16'h5045, "ID");
    spi_read(7'h01, value);
    check16(value, 16'h0001, "CTRL");
    spi_read(7'h02, value);
    check16(value, 16'd200, "T_LO");
    spi_read(7'h03, value);
    check16(value, 16'd600, "T_HI");
    spi_read(7'h07, value);
    check16(value, 16'd256, "FREE_LOW");
    spi_read(7'h0D, value);
    check16(value, 16'h0000, "unused 0x0D");
    spi_read(7'h7F, value);
    check16(value, 16'h0000, "unused 0x7F");
    if ((cfg_enable !== 1'b1) || (cfg_t_lo !== 13'd200) || (cfg_t_hi !== 13'd600)) begin
      $display("ERROR: pclk configuration reset values");
      errors = errors + 1;
    end

    // configuration reaches pclk
    spi_write(7'h02, 16'hF123);
    spi_write(7'h03, 16'h1ABC);
    spi_write(7'h01, 16'h0000);
    spi_read(7'h02, value);
    check16(value, 16'h1123, "T_LO after write");
    spi_read(7'h03, value);
    check16(value, 16'h1ABC, "T_HI after write");
    spi_read(7'h01, value);
    check16(value, 16'h0000, "CTRL after write");
    settle;
    if ((cfg_enable !== 1'b0) || (cfg_t_lo !== 13'h1123) || (cfg_t_hi !== 13'h1ABC)) begin
      $display("ERROR: configuration did not reach pclk: %b %h %h", cfg_enable, cfg_t_lo, cfg_t_hi);
      errors = errors + 1;
    end

    // read-only and short transfers change nothing
    spi_write(7'h00, 16'h1234);
    spi_read(7'h00, value);
    check16(value, 16'h5045, "ID after write");
    transfer(1'b1, 7'h02, 16'h0777, 23, value);
    spi_read(7'h02, value);
    check16(value, 16'h1123, "T_LO after short write");

    // status bits
    lk_initialized = 1'b1;
    lk_free_count = 9'd256;
    fe_frame_active = 1'b1;
    settle;
    spi_read(7'h04, value);
    check16(value, 16'h0003, "STATUS");

    // events, sticky flags and counters
    for (i = 0; i < 3; i = i + 1) begin
      pulse(UNLABELED);
    end
    pulse(MERGE_OVERRUN);
    pulse(FRAME_IGNORED);
    pulse(RECORD_DROPPED);
    pulse(FRAME_ACCEPTED);
    pulse(FRAME_ACCEPTED);
    pulse(RECORD_SENT);
    pulse(FRAME_ABORTED);
    pulse(IGNORED_AND_ABORTED);
    settle;
    spi_read(7'h05, value);
    check16(value, 16'h001B, "STICKY");
    spi_read(7'h08, value);
    check16(value, 16'd4, "IGNORED");
    spi_read(7'h09, value);
    check16(value, 16'd1, "DROPPED");
    spi_read(7'h0A, value);
    check16(value, 16'd3, "UNLABELED");
    spi_read(7'h0B, value);
    check16(value, 16'd2, "FRAMES");
    spi_read(7'h0C, value);
    check16(value, 16'd1, "RECORDS");

    // watermarks
    @(negedge clk);
    rp_line_cycles = 16'd500;
    pulse(LINE_DONE);
    rp_line_cycles = 16'd900;
    pulse(LINE_DONE);
    rp_line_cycles = 16'd700;
    pulse(LINE_DONE);
    rp_line_cycles = 16'd1200;
    @(negedge clk);
    lk_free_count = 9'd200;
    @(negedge clk);
    lk_free_count = 9'd250;
    lk_initialized = 1'b0;
    @(negedge clk);
    lk_free_count = 9'd0;
    @(negedge clk);
    lk_initialized = 1'b1;
    lk_free_count = 9'd256;
    settle;
    spi_read(7'h06, value);
    check16(value, 16'd900, "LINE_MAX");
    spi_read(7'h07, value);
    check16(value, 16'd200, "FREE_LOW");

    // sticky clear, one bit
    spi_write(7'h05, 16'h0001);
    settle;
    spi_read(7'h05, value);
    check16(value, 16'h001A, "STICKY after W1C");

    // event in the cycle of its clear stays set
    fork
      spi_write(7'h05, 16'h0002);
      begin
        while (u_dut.sticky_clear[1] !== 1'b1) begin
          @(negedge clk);
        end
        lk_merge_overrun = 1'b1;
        @(negedge clk);
        lk_merge_overrun = 1'b0;
      end
    join
    settle;
    spi_read(7'h05, value);
    check16(value, 16'h001A, "STICKY after clear with event");
    spi_write(7'h05, 16'h0002);
    settle;
    spi_read(7'h05, value);
    check16(value, 16'h0018, "STICKY after clear alone");

    // counter clear keeps enable
    spi_write(7'h01, 16'h0003);
    settle;
    spi_read(7'h01, value);
    check16(value, 16'h0001, "CTRL after clear");
    spi_read(7'h0A, value);
    check16(value, 16'd0, "UNLABELED after clear");
    spi_read(7'h0B, value);
    check16(value, 16'd0, "FRAMES after clear");
    spi_read(7'h06, value);
    check16(value, 16'd0, "LINE_MAX after clear");
    spi_read(7'h07, value);
    check16(value, 16'd256, "FREE_LOW after clear");
    spi_read(7'h05, value);
    check16(value, 16'h0018, "STICKY after counter clear");

    // saturation
    @(negedge clk);
    rp_record_sent = 1'b1;
    repeat (65540) @(negedge clk);
    rp_record_sent = 1'b0;
    settle;
    spi_read(7'h0C, value);
    check16(value, 16'hFFFF, "RECORDS saturated");

    // reset returns every register
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    spi_read(7'h02, value);
    check16(value, 16'd200, "T_LO after reset");
    spi_read(7'h0C, value);
    check16(value, 16'd0, "RECORDS after reset");

    if (errors == 0) begin
      $display("PASS tb_spi_regs");
    end else begin
      $display("FAIL tb_spi_regs: %0d errors", errors);
      $fatal(1, "tb_spi_regs failed");
    end
    $finish;
  end

endmodule
