// Core logic of the edge particle measurer, all units and their wiring.
module pem_core #(
  parameter LANES = 12
) (
  input  wire        pclk,
  input  wire [9:0]  pix_data,
  input  wire        pix_lv,
  input  wire        pix_fv,
  output wire        rclk,
  output wire        res_valid,
  input  wire        res_ready,
  output wire [15:0] res_data,
  input  wire        sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        tck,
  input  wire        jtag_tms,
  input  wire        jtag_tdi,
  output wire        jtag_tdo,
  input  wire        trst_n,
  input  wire        rst_n,
  input  wire        test_mode
);

  localparam TILES = LANES / 2;

  // CLOCKS AND RESETS
  wire        pclk_rst_n;
  wire        sclk_rst_n;
  wire        tck_rst_n;
  wire        scan_en;

  // BIST BUS
  wire        bist_request;
  wire        bist_ack;
  wire        bist_en;
  wire        bist_hold;
  wire        bist_men;
  wire        bist_wen;
  wire        bist_ren;
  wire        bist_port;
  wire [9:0]  bist_addr;
  wire        bist_data;
  wire        bist_cmp;
  wire        bist_clear;
  wire        pipe_clear;
  wire        bist_active;
  wire [1:0]  front_fail;
  wire        linker_fail;
  wire [TILES:0] records_fail;
  wire [11:0] bist_fail;

  // CONFIGURATION AND STATUS
  wire        cfg_enable;
  wire [12:0] cfg_t_lo;
  wire [12:0] cfg_t_hi;
  wire        lk_ready;
  wire        lk_initialized;
  wire        fe_frame_active;
  wire        fe_frame_accepted;
  wire        fe_frame_ignored;
  wire        fe_line_length_error;
  wire        lk_unlabeled;
  wire        lk_merge_overrun;
  wire [8:0]  lk_free_count;
  wire        rp_record_sent;
  wire        rp_record_dropped;
  wire        rp_frame_aborted;
  wire        rp_line_overrun;
  wire        rp_line_done;
  wire [15:0] rp_line_cycles;

  // FRONT END TO LINKER
  wire        fe_beat;
  wire [9:0]  fe_x;
  wire [9:0]  fe_y;
  wire        fe_first_col;
  wire        fe_last_col;
  wire        fe_frame_start;
  wire        fe_frame_end;
  wire        fe_edge;
  wire        fe_strong;
  wire [3:0]  fe_dx;
  wire [3:0]  fe_dy;
  wire        fe_up_valid;
  wire [7:0]  fe_up_label;
  wire        lk_wr_valid;
  wire [7:0]  lk_wr_label;

  // LINKER TO RECORD PATH
  wire        ev_frame_start;
  wire        ev_row_start;
  wire        ev_point;
  wire [7:0]  ev_label;
  wire        ev_new;
  wire        ev_merge;
  wire [7:0]  ev_merge_label;
  wire [9:0]  ev_x;
  wire [9:0]  ev_y;
  wire [3:0]  ev_dx;
  wire [3:0]  ev_dy;
  wire        ev_strong;
  wire        ev_row_end;
  wire        ev_close;
  wire [7:0]  ev_close_label;
  wire        ev_row_done;
  wire        ev_frame_end;
  wire        rp_free_valid;
  wire [7:0]  rp_free_label;
  wire        rp_ready;

  // RESULT PORT
  wire        result_valid;
  wire [15:0] result_data;
  wire [7:0]  scan_out;

  pem_clock_reset u_clkrst (
    .pclk(pclk),
    .sclk(sclk),
    .tck(tck),
    .rst_n(rst_n),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .scan_enable_in(pix_data[8]),
    .pclk_rst_n(pclk_rst_n),
    .sclk_rst_n(sclk_rst_n),
    .tck_rst_n(tck_rst_n),
    .scan_en(scan_en),
    .rclk(rclk)
  );

  // PIPELINE
  pem_front_end u_front (
    .clk(pclk),
    .rst_n(pclk_rst_n),
    .pix_data(pix_data),
    .pix_lv(pix_lv),
    .pix_fv(pix_fv),
    .cfg_enable(cfg_enable),
    .cfg_t_lo(cfg_t_lo),
    .cfg_t_hi(cfg_t_hi),
    .lk_ready(lk_ready),
    .rp_ready(rp_ready),
    .fe_beat(fe_beat),
    .fe_x(fe_x),
    .fe_y(fe_y),
    .fe_first_col(fe_first_col),
    .fe_last_col(fe_last_col),
    .fe_frame_start(fe_frame_start),
    .fe_frame_end(fe_frame_end),
    .fe_edge(fe_edge),
    .fe_strong(fe_strong),
    .fe_dx(fe_dx),
    .fe_dy(fe_dy),
    .fe_up_valid(fe_up_valid),
    .fe_up_label(fe_up_label),
    .lk_wr_valid(lk_wr_valid),
    .lk_wr_label(lk_wr_label),
    .fe_frame_active(fe_frame_active),
    .fe_frame_accepted(fe_frame_accepted),
    .fe_frame_ignored(fe_frame_ignored),
    .fe_line_length_error(fe_line_length_error),
    .pipe_clear(pipe_clear),
    .bist_en(bist_en),
    .bist_hold(bist_hold),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_port(bist_port),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_clear(bist_clear),
    .bist_fail(front_fail)
  );

  pem_linker u_linker (
    .clk(pclk),
    .rst_n(pclk_rst_n),
    .fe_beat(fe_beat),
    .fe_x(fe_x),
    .fe_y(fe_y),
    .fe_first_col(fe_first_col),
    .fe_last_col(fe_last_col),
    .fe_frame_start(fe_frame_start),
    .fe_frame_end(fe_frame_end),
    .fe_edge(fe_edge),
    .fe_strong(fe_strong),
    .fe_dx(fe_dx),
    .fe_dy(fe_dy),
    .fe_up_valid(fe_up_valid),
    .fe_up_label(fe_up_label),
    .lk_wr_valid(lk_wr_valid),
    .lk_wr_label(lk_wr_label),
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
    .lk_ready(lk_ready),
    .lk_initialized(lk_initialized),
    .lk_unlabeled(lk_unlabeled),
    .lk_merge_overrun(lk_merge_overrun),
    .lk_free_count(lk_free_count),
    .pipe_clear(pipe_clear),
    .bist_en(bist_en),
    .bist_hold(bist_hold),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_port(bist_port),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_clear(bist_clear),
    .bist_fail(linker_fail)
  );

  pem_record_path #(
    .LANES(LANES)
  ) u_records (
    .clk(pclk),
    .rst_n(pclk_rst_n),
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
    .res_valid(result_valid),
    .res_ready(res_ready),
    .res_data(result_data),
    .fe_frame_accepted(fe_frame_accepted),
    .fe_line_length_error(fe_line_length_error),
    .lk_unlabeled(lk_unlabeled),
    .lk_merge_overrun(lk_merge_overrun),
    .rp_record_sent(rp_record_sent),
    .rp_record_dropped(rp_record_dropped),
    .rp_frame_aborted(rp_frame_aborted),
    .rp_line_overrun(rp_line_overrun),
    .rp_line_done(rp_line_done),
    .rp_line_cycles(rp_line_cycles),
    .pipe_clear(pipe_clear),
    .bist_en(bist_en),
    .bist_hold(bist_hold),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_port(bist_port),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_clear(bist_clear),
    .bist_fail(records_fail)
  );

  // REGISTER PORT
  pem_spi_regs u_spi (
    .sclk(sclk),
    .sclk_rst_n(sclk_rst_n),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .clk(pclk),
    .rst_n(pclk_rst_n),
    .scan_en(scan_en),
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

  // TEST ACCESS
  pem_tap u_tap (
    .tck(tck),
    .rst_n(tck_rst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .bist_request(bist_request),
    .bist_ack(bist_ack),
    .bist_fail(bist_fail)
  );

  pem_bist_sequencer u_bist (
    .clk(pclk),
    .rst_n(pclk_rst_n),
    .bist_request(bist_request),
    .bist_ack(bist_ack),
    .bist_en(bist_en),
    .bist_hold(bist_hold),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_port(bist_port),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_clear(bist_clear),
    .pipe_clear(pipe_clear),
    .bist_active(bist_active)
  );

  // FAIL VECTOR
  // Status bits follow the macro order row buffers, parent table, record
  // tiles 0 to 7 and descriptor, so unused tile bits read 0 below 16 lanes.
  assign bist_fail[1:0] = front_fail;
  assign bist_fail[2] = linker_fail;
  genvar tile;
  generate
    for (tile = 0; tile < 8; tile = tile + 1) begin : g_tile_fail
      if (tile < TILES) begin : g_used
        assign bist_fail[3 + tile] = records_fail[tile];
      end else begin : g_unused
        assign bist_fail[3 + tile] = 1'b0;
      end
    end
  endgenerate
  assign bist_fail[11] = records_fail[TILES];

  // TEST MODE SHARING
  // The scan chain ends are tied low here and connected when the chains
  // are stitched.
  assign scan_out = 8'd0;
  assign res_valid = result_valid & ~test_mode;
  assign res_data[15:8] = test_mode ? 8'd0 : result_data[15:8];
  assign res_data[7:0] = test_mode ? scan_out : result_data[7:0];

endmodule
