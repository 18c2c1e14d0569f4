// Sticky flags, counters and watermarks of the pixel clock domain, sent to SCLK.
module pem_spi_status (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         clear_counters,
  input  wire [5:0]   sticky_clear,

  input  wire         lk_initialized,
  input  wire         fe_frame_active,
  input  wire         bist_active,
  input  wire         rp_frame_aborted,
  input  wire         lk_unlabeled,
  input  wire         lk_merge_overrun,
  input  wire         rp_line_overrun,
  input  wire         fe_frame_ignored,
  input  wire         rp_record_dropped,
  input  wire         fe_line_length_error,
  input  wire         fe_frame_accepted,
  input  wire         rp_record_sent,
  input  wire         rp_line_done,
  input  wire [15:0]  rp_line_cycles,
  input  wire [8:0]   lk_free_count,

  output reg          status_request,
  input  wire         status_ack,
  output reg  [113:0] snapshot
);

  reg  [5:0]   sticky;
  reg  [15:0]  ignored_count;
  reg  [15:0]  dropped_count;
  reg  [15:0]  unlabeled_count;
  reg  [15:0]  frame_count;
  reg  [15:0]  record_count;
  reg  [15:0]  line_max;
  reg  [8:0]   free_low;
  wire         frame_ignored;
  wire [1:0]   ignored_step;                 // a frame cut by a run and a refused frame can fall in one cycle
  wire [16:0]  ignored_sum;
  wire [5:0]   sticky_events;
  wire         ack_sync;
  wire         load;
  wire         snapshot_clk;
  wire [113:0] live;

  // EVENTS
  assign frame_ignored = fe_frame_ignored | rp_frame_aborted;
  assign ignored_step = {1'b0, fe_frame_ignored} + {1'b0, rp_frame_aborted};
  assign ignored_sum = {1'b0, ignored_count} + {15'd0, ignored_step};
  assign sticky_events = {fe_line_length_error, rp_record_dropped, frame_ignored, rp_line_overrun, lk_merge_overrun, lk_unlabeled};

  // STICKY FLAGS
  // An event in the cycle of its clear wins, so no event is lost.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 6'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_events;
    end
  end

  // COUNTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ignored_count <= 16'd0;
      dropped_count <= 16'd0;
      unlabeled_count <= 16'd0;
      frame_count <= 16'd0;
      record_count <= 16'd0;
    end else if (clear_counters) begin
      ignored_count <= {14'd0, ignored_step};
      dropped_count <= {15'd0, rp_record_dropped};
      unlabeled_count <= {15'd0, lk_unlabeled};
      frame_count <= {15'd0, fe_frame_accepted};
      record_count <= {15'd0, rp_record_sent};
    end else begin
      ignored_count <= ignored_sum[16] ? 16'hffff : ignored_sum[15:0];
      if (rp_record_dropped & ~&dropped_count) begin
        dropped_count <= dropped_count + 16'd1;
      end
      if (lk_unlabeled & ~&unlabeled_count) begin
        unlabeled_count <= unlabeled_count + 16'd1;
      end
      if (fe_frame_accepted & ~&frame_count) begin
        frame_count <= frame_count + 16'd1;
      end
      if (rp_record_sent & ~&record_count) begin
        record_count <= record_count + 16'd1;
      end
    end
  end

  // WATERMARKS
  // The free count is watched only while the linker is initialized,
  // because its tables are rebuilt after reset and after a BIST run.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_max <= 16'd0;
      free_low <= 9'd256;
    end else if (clear_counters) begin
      line_max <= 16'd0;
      free_low <= 9'd256;
    end else begin
      if (rp_line_done & (rp_line_cycles > line_max)) begin
        line_max <= rp_line_cycles;
      end
      if (lk_initialized & (lk_free_count < free_low)) begin
        free_low <= lk_free_count;
      end
    end
  end

  // SNAPSHOT TO SCLK
  // A new snapshot is taken whenever SCLK has acknowledged the previous one,
  // and it stays stable while the request toggle crosses.
  assign live = {bist_active, fe_frame_active, lk_initialized, sticky, line_max, free_low,
                 ignored_count, dropped_count, unlabeled_count, frame_count, record_count};

  pem_sync2 u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_ack),
    .q(ack_sync)
  );

  assign load = (ack_sync == status_request);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (load) begin
      status_request <= ~status_request;
    end
  end

  pem_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot <= {3'd0, 6'd0, 16'd0, 9'd256, 80'd0};
    end else begin
      snapshot <= live;
    end
  end

endmodule
