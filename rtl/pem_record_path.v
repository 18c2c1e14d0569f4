// Record path: scheduler, event bus, record tiles, descriptor, finalizer and result port.
module pem_record_path #(
  parameter LANES = 12
) (
  input  wire             clk,
  input  wire             rst_n,

  input  wire             ev_frame_start,
  input  wire             ev_row_start,
  input  wire             ev_point,
  input  wire [7:0]       ev_label,
  input  wire             ev_new,
  input  wire             ev_merge,
  input  wire [7:0]       ev_merge_label,
  input  wire [9:0]       ev_x,
  input  wire [9:0]       ev_y,
  input  wire [3:0]       ev_dx,
  input  wire [3:0]       ev_dy,
  input  wire             ev_strong,
  input  wire             ev_row_end,
  input  wire             ev_close,
  input  wire [7:0]       ev_close_label,
  input  wire             ev_row_done,
  input  wire             ev_frame_end,

  output wire             rp_free_valid,
  output wire [7:0]       rp_free_label,
  output reg              rp_ready,

  output wire             res_valid,
  input  wire             res_ready,
  output wire [15:0]      res_data,

  input  wire             fe_frame_accepted,
  input  wire             fe_line_length_error,
  input  wire             lk_unlabeled,
  input  wire             lk_merge_overrun,

  output wire             rp_record_sent,
  output wire             rp_record_dropped,
  output wire             rp_frame_aborted,
  output wire             rp_line_overrun,
  output wire             rp_line_done,
  output wire [15:0]      rp_line_cycles,

  input  wire             pipe_clear,
  input  wire             bist_en,
  input  wire             bist_hold,
  input  wire             bist_men,
  input  wire             bist_wen,
  input  wire             bist_ren,
  input  wire             bist_port,
  input  wire [9:0]       bist_addr,
  input  wire             bist_data,
  input  wire             bist_cmp,
  input  wire             bist_clear,
  output wire [LANES/2:0] bist_fail
);

  localparam TILES = LANES / 2;
  localparam SLOTS = 2;
  localparam GROUP = 3;                      // tiles between event bus registers
  localparam STAGES = TILES / GROUP + 1;     // the descriptor sits in the last stage
  localparam CONTROL_WIDTH = 7;
  localparam DATA_WIDTH = 46;

  // SCHEDULER
  wire        op_point;
  wire [9:0]  op_x;
  wire [9:0]  op_y;
  wire [3:0]  op_dx;
  wire [3:0]  op_dy;
  wire        op_strong;
  wire        op_switch;
  wire        op_close;
  wire [1:0]  op_close_slot;
  wire [1:0]  op_second_select;
  wire [1:0]  op_second_slot;
  wire        op_second_fold;
  wire        op_merge;
  wire        op_final;
  wire        op_men;
  wire        op_wen;
  wire [7:0]  op_addr;
  wire [1:0]  op_write_slot;

  wire        final_ready;
  wire        final_issue;
  wire [7:0]  final_label;
  wire        scheduler_idle;
  wire        scheduler_overflow;
  wire        finalizer_idle;
  wire        work_idle;
  wire        frame_ready;
  wire        line_late;
  reg         slots_lost;
  wire        line_overrun;

  pem_record_scheduler #(
    .SLOTS(SLOTS)
  ) u_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .pipe_clear(pipe_clear),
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
    .final_ready(final_ready),
    .final_issue(final_issue),
    .final_label(final_label),
    .op_point(op_point),
    .op_x(op_x),
    .op_y(op_y),
    .op_dx(op_dx),
    .op_dy(op_dy),
    .op_strong(op_strong),
    .op_switch(op_switch),
    .op_close(op_close),
    .op_close_slot(op_close_slot),
    .op_second_select(op_second_select),
    .op_second_slot(op_second_slot),
    .op_second_fold(op_second_fold),
    .op_merge(op_merge),
    .op_final(op_final),
    .op_men(op_men),
    .op_wen(op_wen),
    .op_addr(op_addr),
    .op_write_slot(op_write_slot),
    .idle(scheduler_idle),
    .overflow(scheduler_overflow)
  );

  // EVENT BUS
  // The scheduler's op register feeds the first stage; every further stage
  // is one register on the way up the tile column. Valid bits are dropped
  // while the pipeline is cleared for a BIST run.
  wire [CONTROL_WIDTH-1:0] stage_control [0:STAGES-1];
  wire [DATA_WIDTH-1:0]    stage_data [0:STAGES-1];

  assign stage_control[0] = {op_point, op_switch, op_close, op_second_fold, op_merge, op_final, op_men};
  assign stage_data[0] = {op_x, op_y, op_dx, op_dy, op_strong, op_close_slot,
                          op_second_select, op_second_slot, op_wen, op_addr, op_write_slot};

  genvar stage;
  generate
    for (stage = 1; stage < STAGES; stage = stage + 1) begin : g_stage
      reg [CONTROL_WIDTH-1:0] control;
      reg [DATA_WIDTH-1:0]    data;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          control <= {CONTROL_WIDTH{1'b0}};
        end else if (pipe_clear) begin
          control <= {CONTROL_WIDTH{1'b0}};
        end else begin
          control <= stage_control[stage - 1];
        end
      end

      always @(posedge clk) begin
        data <= stage_data[stage - 1];
      end

      assign stage_control[stage] = control;
      assign stage_data[stage] = data;
    end
  endgenerate

  // RECORD TILES
  wire [TILES-1:0]    tile_final_valid;
  wire [16*TILES-1:0] tile_max_width;
  wire [4*TILES-1:0]  tile_max_index;
  wire [16*TILES-1:0] tile_min_width;
  wire [4*TILES-1:0]  tile_min_index;

  genvar tile;
  generate
    for (tile = 0; tile < TILES; tile = tile + 1) begin : u_tile
      wire        point;
      wire [9:0]  x;
      wire [9:0]  y;
      wire [3:0]  dx;
      wire [3:0]  dy;
      wire        point_strong;
      wire        switch_run;
      wire        close;
      wire [1:0]  close_slot;
      wire [1:0]  second_select;
      wire [1:0]  second_slot;
      wire        second_fold;
      wire        merge;
      wire        final_op;
      wire        men;
      wire        wen;
      wire [7:0]  addr;
      wire [1:0]  write_slot;
      wire        ram_enable;
      wire        ram_write;
      wire [7:0]  ram_address;
      wire [63:0] ram_write_data;
      wire [63:0] ram_read_data;

      assign {point, switch_run, close, second_fold, merge, final_op, men} = stage_control[tile / GROUP];
      assign {x, y, dx, dy, point_strong, close_slot, second_select, second_slot,
              wen, addr, write_slot} = stage_data[tile / GROUP];

      pem_record_tile #(
        .LANES(LANES),
        .TILE(tile),
        .SLOTS(SLOTS)
      ) u_lanes (
        .clk(clk),
        .rst_n(rst_n),
        .pipe_clear(pipe_clear),
        .op_point(point),
        .op_x(x),
        .op_y(y),
        .op_dx(dx),
        .op_dy(dy),
        .op_switch(switch_run),
        .op_close(close),
        .op_close_slot(close_slot),
        .op_second_select(second_select),
        .op_second_slot(second_slot),
        .op_second_fold(second_fold),
        .op_final(final_op),
        .op_men(men),
        .op_wen(wen),
        .op_addr(addr),
        .op_write_slot(write_slot),
        .final_valid(tile_final_valid[tile]),
        .final_max_width(tile_max_width[16 * tile +: 16]),
        .final_max_index(tile_max_index[4 * tile +: 4]),
        .final_min_width(tile_min_width[16 * tile +: 16]),
        .final_min_index(tile_min_index[4 * tile +: 4]),
        .bist_hold(bist_hold),
        .ram_enable(ram_enable),
        .ram_write(ram_write),
        .ram_address(ram_address),
        .ram_write_data(ram_write_data),
        .ram_read_data(ram_read_data)
      );

      pem_sram_1p_256x64 u_ram (
        .clk(clk),
        .rst_n(rst_n),
        .a_men(ram_enable),
        .a_wen(ram_write),
        .a_ren(~ram_write),
        .a_addr(ram_address),
        .a_din(ram_write_data),
        .a_dout(ram_read_data),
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
        .bist_fail(bist_fail[tile])
      );
    end
  endgenerate

  // DESCRIPTOR
  wire        desc_point;
  wire [9:0]  desc_x;
  wire [9:0]  desc_y;
  wire [3:0]  desc_dx;
  wire [3:0]  desc_dy;
  wire        desc_strong;
  wire        desc_switch;
  wire        desc_close;
  wire [1:0]  desc_close_slot;
  wire [1:0]  desc_second_select;
  wire [1:0]  desc_second_slot;
  wire        desc_second_fold;
  wire        desc_merge;
  wire        desc_final;
  wire        desc_men;
  wire        desc_wen;
  wire [7:0]  desc_addr;
  wire [1:0]  desc_write_slot;
  wire [56:0] desc_record;
  wire        desc_merge_folded;

  assign {desc_point, desc_switch, desc_close, desc_second_fold, desc_merge, desc_final, desc_men} =
         stage_control[STAGES - 1];
  assign {desc_x, desc_y, desc_dx, desc_dy, desc_strong, desc_close_slot,
          desc_second_select, desc_second_slot, desc_wen, desc_addr, desc_write_slot} = stage_data[STAGES - 1];

  pem_descriptor_tile #(
    .SLOTS(SLOTS)
  ) u_desc (
    .clk(clk),
    .rst_n(rst_n),
    .op_point(desc_point),
    .op_x(desc_x),
    .op_y(desc_y),
    .op_strong(desc_strong),
    .op_switch(desc_switch),
    .op_close(desc_close),
    .op_close_slot(desc_close_slot),
    .op_second_select(desc_second_select),
    .op_second_slot(desc_second_slot),
    .op_second_fold(desc_second_fold),
    .op_merge(desc_merge),
    .op_men(desc_men),
    .op_wen(desc_wen),
    .op_addr(desc_addr),
    .op_write_slot(desc_write_slot),
    .final_record(desc_record),
    .merge_folded(desc_merge_folded),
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
    .bist_fail(bist_fail[TILES])
  );

  // FERET REDUCTION CHAIN
  // One link per bus stage, so a link meets its own tiles' widths in the same
  // cycle as the previous link's result.
  wire        chain_valid [0:STAGES];
  wire [15:0] chain_max_width [0:STAGES];
  wire [3:0]  chain_max_index [0:STAGES];
  wire [15:0] chain_min_width [0:STAGES];
  wire [3:0]  chain_min_index [0:STAGES];

  assign chain_valid[0] = 1'b0;
  assign chain_max_width[0] = 16'd0;
  assign chain_max_index[0] = 4'd0;
  assign chain_min_width[0] = 16'd0;
  assign chain_min_index[0] = 4'd0;

  generate
    for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_link
      wire [2:0]  valid;
      wire [47:0] max_width;
      wire [11:0] max_index;
      wire [47:0] min_width;
      wire [11:0] min_index;

      genvar member;
      for (member = 0; member < GROUP; member = member + 1) begin : g_member
        if (GROUP * stage + member < TILES) begin : g_present
          assign valid[member] = tile_final_valid[GROUP * stage + member];
          assign max_width[16 * member +: 16] = tile_max_width[16 * (GROUP * stage + member) +: 16];
          assign max_index[4 * member +: 4] = tile_max_index[4 * (GROUP * stage + member) +: 4];
          assign min_width[16 * member +: 16] = tile_min_width[16 * (GROUP * stage + member) +: 16];
          assign min_index[4 * member +: 4] = tile_min_index[4 * (GROUP * stage + member) +: 4];
        end else begin : g_absent
          assign valid[member] = 1'b0;
          assign max_width[16 * member +: 16] = 16'd0;
          assign max_index[4 * member +: 4] = 4'd0;
          assign min_width[16 * member +: 16] = 16'd0;
          assign min_index[4 * member +: 4] = 4'd0;
        end
      end

      pem_record_reduce u_reduce (
        .clk(clk),
        .rst_n(rst_n),
        .pipe_clear(pipe_clear),
        .chain_valid(chain_valid[stage]),
        .chain_max_width(chain_max_width[stage]),
        .chain_max_index(chain_max_index[stage]),
        .chain_min_width(chain_min_width[stage]),
        .chain_min_index(chain_min_index[stage]),
        .tile_valid(valid),
        .tile_max_width(max_width),
        .tile_max_index(max_index),
        .tile_min_width(min_width),
        .tile_min_index(min_index),
        .out_valid(chain_valid[stage + 1]),
        .out_max_width(chain_max_width[stage + 1]),
        .out_max_index(chain_max_index[stage + 1]),
        .out_min_width(chain_min_width[stage + 1]),
        .out_min_index(chain_min_index[stage + 1])
      );
    end
  endgenerate

  // FINALIZER
  wire         record_valid;
  wire [127:0] record_words;
  wire         record_done;
  wire         head_locked;
  wire         record_drop;
  wire [6:0]   fifo_count;
  wire         host_taking;

  pem_finalizer u_finalizer (
    .clk(clk),
    .rst_n(rst_n),
    .pipe_clear(pipe_clear),
    .issue(final_issue),
    .issue_label(final_label),
    .ready(final_ready),
    .idle(finalizer_idle),
    .chain_valid(chain_valid[STAGES]),
    .chain_max_width(chain_max_width[STAGES]),
    .chain_max_index(chain_max_index[STAGES]),
    .chain_min_width(chain_min_width[STAGES]),
    .chain_min_index(chain_min_index[STAGES]),
    .descriptor_record(desc_record),
    .fifo_count(fifo_count),
    .host_taking(host_taking),
    .record_valid(record_valid),
    .record_words(record_words),
    .record_done(record_done),
    .head_locked(head_locked),
    .record_drop(record_drop),
    .rp_free_valid(rp_free_valid),
    .rp_free_label(rp_free_label)
  );

  assign work_idle = scheduler_idle & finalizer_idle;

  // RESULT PORT
  pem_result_port u_result (
    .clk(clk),
    .rst_n(rst_n),
    .pipe_clear(pipe_clear),
    .frame_accepted(fe_frame_accepted),
    .frame_end(ev_frame_end),
    .work_idle(work_idle),
    .record_valid(record_valid),
    .record_words(record_words),
    .record_done(record_done),
    .head_locked(head_locked),
    .record_drop(record_drop),
    .label_exhausted(lk_unlabeled),
    .merge_overrun(lk_merge_overrun),
    .line_overrun(line_overrun),
    .line_length_error(fe_line_length_error),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .fifo_count(fifo_count),
    .host_taking(host_taking),
    .frame_ready(frame_ready),
    .rp_record_sent(rp_record_sent),
    .rp_record_dropped(rp_record_dropped),
    .rp_frame_aborted(rp_frame_aborted)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rp_ready <= 1'b0;
    end else begin
      rp_ready <= frame_ready & work_idle & ~pipe_clear;
    end
  end

  // ROW WORK
  pem_record_line_timer u_line (
    .clk(clk),
    .rst_n(rst_n),
    .pipe_clear(pipe_clear),
    .row_start(ev_row_start),
    .row_done(ev_row_done),
    .work_idle(work_idle),
    .rp_line_done(rp_line_done),
    .rp_line_cycles(rp_line_cycles),
    .rp_line_overrun(line_late)
  );

  // A run that finds no free slot loses its record. The slot count is sized
  // so that no image can do this, but it would show as a line overrun.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_lost <= 1'b0;
    end else begin
      slots_lost <= scheduler_overflow;
    end
  end

  assign line_overrun = line_late | slots_lost;
  assign rp_line_overrun = line_overrun;

  // ASSERTIONS
  // A merge is folded into the open run at the farthest tile five cycles after
  // the scheduler sees it, which is six edges after the linker registered it.
  // The age register serves the assertion only.
  wire      merge_seen;
  reg [4:0] merge_age;

  assign merge_seen = ev_point & ev_merge & ~pipe_clear;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_age <= 5'd0;
    end else begin
      merge_age <= {merge_age[3:0], merge_seen};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || pipe_clear) merge_age[4] |-> desc_merge_folded);
  assert property (@(posedge clk) disable iff (!rst_n || pipe_clear) desc_merge_folded |-> merge_age[4]);
  assert property (@(posedge clk) disable iff (!rst_n) !scheduler_overflow);

endmodule
