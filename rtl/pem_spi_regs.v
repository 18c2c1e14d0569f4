// SPI register file with its configuration and status crossings.
module pem_spi_regs (
  input  wire        sclk,
  input  wire        sclk_rst_n,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,

  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  output reg         cfg_enable,
  output reg  [12:0] cfg_t_lo,
  output reg  [12:0] cfg_t_hi,

  input  wire        lk_initialized,
  input  wire        fe_frame_active,
  input  wire        bist_active,
  input  wire        rp_frame_aborted,

  input  wire        lk_unlabeled,
  input  wire        lk_merge_overrun,
  input  wire        rp_line_overrun,
  input  wire        fe_frame_ignored,
  input  wire        rp_record_dropped,
  input  wire        fe_line_length_error,
  input  wire        fe_frame_accepted,
  input  wire        rp_record_sent,
  input  wire        rp_line_done,
  input  wire [15:0] rp_line_cycles,
  input  wire [8:0]  lk_free_count
);

  localparam [6:0] ADDRESS_ID = 7'h00;
  localparam [6:0] ADDRESS_CTRL = 7'h01;
  localparam [6:0] ADDRESS_T_LO = 7'h02;
  localparam [6:0] ADDRESS_T_HI = 7'h03;
  localparam [6:0] ADDRESS_STATUS = 7'h04;
  localparam [6:0] ADDRESS_STICKY = 7'h05;
  localparam [6:0] ADDRESS_LINE_MAX = 7'h06;
  localparam [6:0] ADDRESS_FREE_LOW = 7'h07;
  localparam [6:0] ADDRESS_IGNORED = 7'h08;
  localparam [6:0] ADDRESS_DROPPED = 7'h09;
  localparam [6:0] ADDRESS_UNLABELED = 7'h0A;
  localparam [6:0] ADDRESS_FRAMES = 7'h0B;
  localparam [6:0] ADDRESS_RECORDS = 7'h0C;

  wire [6:0]   read_address;
  reg  [15:0]  read_data;
  wire         write_strobe;
  wire [6:0]   write_address;
  wire [15:0]  write_data;

  reg          enable;
  reg  [12:0]  t_lo;
  reg  [12:0]  t_hi;
  reg          clear_pending;
  reg  [5:0]   sticky_clear_pending;
  reg          config_dirty;
  wire         write_ctrl;
  wire         write_t_lo;
  wire         write_t_hi;
  wire         write_sticky;

  reg          config_request;
  reg          send_enable;
  reg  [12:0]  send_t_lo;
  reg  [12:0]  send_t_hi;
  reg          send_clear;
  reg  [5:0]   send_sticky_clear;
  wire         config_ack_sync;
  wire         config_load;
  wire         config_send_clk;

  wire         config_request_sync;
  reg          config_ack;
  wire         config_arrived;
  wire         config_clk;
  reg          clear_counters;
  reg  [5:0]   sticky_clear;

  wire         status_request;
  wire [113:0] snapshot;
  wire         status_request_sync;
  reg          status_ack;
  wire         status_arrived;
  wire         status_clk;
  reg  [113:0] status;

  // SERIAL PORT
  pem_spi_port u_port (
    .sclk(sclk),
    .rst_n(sclk_rst_n),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .read_address(read_address),
    .read_data(read_data),
    .write_strobe(write_strobe),
    .write_address(write_address),
    .write_data(write_data)
  );

  // REGISTER WRITE
  assign write_ctrl = write_strobe & (write_address == ADDRESS_CTRL);
  assign write_t_lo = write_strobe & (write_address == ADDRESS_T_LO);
  assign write_t_hi = write_strobe & (write_address == ADDRESS_T_HI);
  assign write_sticky = write_strobe & (write_address == ADDRESS_STICKY);

  always @(posedge sclk or negedge sclk_rst_n) begin
    if (!sclk_rst_n) begin
      enable <= 1'b1;
      t_lo <= 13'd200;
      t_hi <= 13'd600;
    end else begin
      if (write_ctrl) begin
        enable <= write_data[0];
      end
      if (write_t_lo) begin
        t_lo <= write_data[12:0];
      end
      if (write_t_hi) begin
        t_hi <= write_data[12:0];
      end
    end
  end

  // PENDING CLEARS
  // A write that lands in the cycle of a send stays pending for the next one.
  always @(posedge sclk or negedge sclk_rst_n) begin
    if (!sclk_rst_n) begin
      clear_pending <= 1'b0;
      sticky_clear_pending <= 6'd0;
      config_dirty <= 1'b0;
    end else begin
      clear_pending <= (clear_pending & ~config_load) | (write_ctrl & write_data[1]);
      sticky_clear_pending <= (sticky_clear_pending & {6{~config_load}}) | ({6{write_sticky}} & write_data[5:0]);
      config_dirty <= (config_dirty & ~config_load) | write_ctrl | write_t_lo | write_t_hi | write_sticky;
    end
  end

  // REGISTER READ
  always @(*) begin
    case (read_address)
      ADDRESS_ID: read_data = 16'h5045;
      ADDRESS_CTRL: read_data = {15'd0, enable};
      ADDRESS_T_LO: read_data = {3'd0, t_lo};
      ADDRESS_T_HI: read_data = {3'd0, t_hi};
      ADDRESS_STATUS: read_data = {13'd0, status[113:111]};
      ADDRESS_STICKY: read_data = {10'd0, status[110:105]};
      ADDRESS_LINE_MAX: read_data = status[104:89];
      ADDRESS_FREE_LOW: read_data = {7'd0, status[88:80]};
      ADDRESS_IGNORED: read_data = status[79:64];
      ADDRESS_DROPPED: read_data = status[63:48];
      ADDRESS_UNLABELED: read_data = status[47:32];
      ADDRESS_FRAMES: read_data = status[31:16];
      ADDRESS_RECORDS: read_data = status[15:0];
      default: read_data = 16'd0;
    endcase
  end

  // CONFIGURATION SEND (SCLK)
  pem_sync2 u_config_ack_sync (
    .clk(sclk),
    .rst_n(sclk_rst_n),
    .d(config_ack),
    .q(config_ack_sync)
  );

  assign config_load = config_dirty & (config_ack_sync == config_request);

  always @(posedge sclk or negedge sclk_rst_n) begin
    if (!sclk_rst_n) begin
      config_request <= 1'b0;
    end else if (config_load) begin
      config_request <= ~config_request;
    end
  end

  pem_clock_gate u_config_send_gate (
    .clk(sclk),
    .enable(config_load),
    .test_enable(scan_en),
    .gated_clk(config_send_clk)
  );

  always @(posedge config_send_clk or negedge sclk_rst_n) begin
    if (!sclk_rst_n) begin
      send_enable <= 1'b1;
      send_t_lo <= 13'd200;
      send_t_hi <= 13'd600;
      send_clear <= 1'b0;
      send_sticky_clear <= 6'd0;
    end else begin
      send_enable <= enable;
      send_t_lo <= t_lo;
      send_t_hi <= t_hi;
      send_clear <= clear_pending;
      send_sticky_clear <= sticky_clear_pending;
    end
  end

  // CONFIGURATION RECEIVE (PCLK)
  pem_sync2 u_config_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(config_request),
    .q(config_request_sync)
  );

  assign config_arrived = (config_request_sync != config_ack);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
      clear_counters <= 1'b0;
      sticky_clear <= 6'd0;
    end else begin
      config_ack <= config_request_sync;
      clear_counters <= config_arrived & send_clear;
      sticky_clear <= {6{config_arrived}} & send_sticky_clear;
    end
  end

  pem_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_arrived),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b1;
      cfg_t_lo <= 13'd200;
      cfg_t_hi <= 13'd600;
    end else begin
      cfg_enable <= send_enable;
      cfg_t_lo <= send_t_lo;
      cfg_t_hi <= send_t_hi;
    end
  end

  // STATUS (PCLK)
  pem_spi_status u_status (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear_counters(clear_counters),
    .sticky_clear(sticky_clear),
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
    .lk_free_count(lk_free_count),
    .status_request(status_request),
    .status_ack(status_ack),
    .snapshot(snapshot)
  );

  // STATUS RECEIVE (SCLK)
  pem_sync2 u_status_request_sync (
    .clk(sclk),
    .rst_n(sclk_rst_n),
    .d(status_request),
    .q(status_request_sync)
  );

  assign status_arrived = (status_request_sync != status_ack);

  always @(posedge sclk or negedge sclk_rst_n) begin
    if (!sclk_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_request_sync;
    end
  end

  pem_clock_gate u_status_gate (
    .clk(sclk),
    .enable(status_arrived),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always @(posedge status_clk or negedge sclk_rst_n) begin
    if (!sclk_rst_n) begin
      status <= {3'd0, 6'd0, 16'd0, 9'd256, 80'd0};
    end else begin
      status <= snapshot;
    end
  end

endmodule
