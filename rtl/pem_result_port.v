// Result port: frame header and trailer, record push, the 64-word FIFO and the output registers.
module pem_result_port (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pipe_clear,

  input  wire         frame_accepted,
  input  wire         frame_end,
  input  wire         work_idle,

  input  wire         record_valid,
  input  wire [127:0] record_words,
  output wire         record_done,
  output wire         head_locked,
  input  wire         record_drop,

  input  wire         label_exhausted,
  input  wire         merge_overrun,
  input  wire         line_overrun,
  input  wire         line_length_error,

  output reg          res_valid,
  input  wire         res_ready,
  output reg  [15:0]  res_data,

  output wire [6:0]   fifo_count,
  output reg          host_taking,
  output wire         frame_ready,
  output reg          rp_record_sent,
  output reg          rp_record_dropped,
  output wire         rp_frame_aborted
);

  localparam IDLE = 2'd0;
  localparam HEADER = 2'd1;
  localparam RECORD = 2'd2;
  localparam TRAILER = 2'd3;

  localparam [6:0] RECORD_ROOM = 7'd52;      // 8 record words and 4 trailer words fit
  localparam [6:0] TRAILER_ROOM = 7'd60;
  localparam [6:0] FRAME_ROOM = 7'd59;       // header and trailer fit

  reg  [1:0]  state;
  reg         second_half;
  reg         in_frame;                      // header committed, trailer not yet
  reg         header_pending;
  reg         end_pending;
  reg         aborted_pending;
  reg         trailer_aborted;
  reg  [11:0] frame_number;
  reg  [15:0] record_count;
  reg  [15:0] dropped_count;
  reg  [5:0]  flags;
  reg  [5:0]  trailer_flags;

  wire        frame_open;
  wire        start_aborted;
  wire        start_header;
  wire        start_record;
  wire        start_trailer;
  wire [5:0]  flag_pulses;

  // WRITER
  // Headers go in as one word, records as two groups of four and trailers as
  // one group of four, so a record takes three cycles with the decision.
  // The finalizer has reserved room for every record before it arrives.
  assign start_header = (state == IDLE) & ~pipe_clear & header_pending;
  assign start_aborted = (state == IDLE) & ~pipe_clear & ~header_pending & aborted_pending;
  assign start_record = (state == IDLE) & ~pipe_clear & ~aborted_pending & ~header_pending & record_valid;
  assign start_trailer = (state == IDLE) & ~pipe_clear & ~aborted_pending & ~header_pending
                         & ~record_valid & end_pending & work_idle;

  assign record_done = (state == RECORD) & second_half;
  assign head_locked = state == RECORD;

  assign flag_pulses = {line_length_error, 1'b0, line_overrun, merge_overrun, label_exhausted, 1'b0};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      second_half <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          second_half <= 1'b0;
          if (start_header) begin
            state <= HEADER;
          end else if (start_record) begin
            state <= RECORD;
          end else if (start_trailer | start_aborted) begin
            state <= TRAILER;
          end
        end
        RECORD: begin
          second_half <= 1'b1;
          if (second_half) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // FRAME STATE
  // A frame is open from its acceptance until its trailer is queued. A BIST
  // run that starts while it is open drops it: the header still goes out, then
  // a trailer with the aborted flag once the run is over, and the frame is
  // counted once as aborted. Flags raised in the cycle in which the trailer
  // starts still belong to its frame, because the next frame cannot start
  // before the trailer is queued.
  assign frame_open = frame_accepted | header_pending | in_frame;
  assign rp_frame_aborted = pipe_clear & frame_open & ~aborted_pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      header_pending <= 1'b0;
      end_pending <= 1'b0;
      aborted_pending <= 1'b0;
      trailer_aborted <= 1'b0;
      frame_number <= 12'd0;
      record_count <= 16'd0;
      dropped_count <= 16'd0;
      flags <= 6'd0;
      trailer_flags <= 6'd0;
    end else begin
      if (frame_accepted) begin
        header_pending <= 1'b1;
      end else if (start_header) begin
        header_pending <= 1'b0;
      end

      if (pipe_clear) begin
        end_pending <= 1'b0;
        if (frame_open) begin
          aborted_pending <= 1'b1;
        end
      end else begin
        if (frame_end) begin
          end_pending <= 1'b1;
        end else if (start_trailer) begin
          end_pending <= 1'b0;
        end

        if (start_aborted) begin
          aborted_pending <= 1'b0;
        end
      end

      if (start_header) begin
        in_frame <= 1'b1;
      end else if (start_trailer | start_aborted) begin
        in_frame <= 1'b0;
      end

      if (start_trailer | start_aborted) begin
        trailer_aborted <= start_aborted;
        trailer_flags <= flags | flag_pulses | {1'b0, dropped_count != 16'd0, 4'd0};
        flags <= 6'd0;
      end else begin
        flags <= flags | flag_pulses;
      end

      if (state == TRAILER) begin
        frame_number <= frame_number + 12'd1;
        record_count <= 16'd0;
        dropped_count <= 16'd0;
      end else begin
        if (record_done && record_count != 16'hffff) begin
          record_count <= record_count + 16'd1;
        end
        if (record_drop && dropped_count != 16'hffff) begin
          dropped_count <= dropped_count + 16'd1;
        end
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rp_record_sent <= 1'b0;
      rp_record_dropped <= 1'b0;
    end else begin
      rp_record_sent <= record_done;
      rp_record_dropped <= record_drop;
    end
  end

  // WORDS TO PUSH
  reg  [2:0]  push_count;
  reg  [63:0] push_words;                    // word 0 in the low bits

  always @* begin
    case (state)
      HEADER: begin
        push_count = 3'd1;
        push_words = {48'd0, 4'h8, frame_number};
      end
      RECORD: begin
        push_count = 3'd4;
        push_words = second_half ? record_words[127:64] : record_words[63:0];
      end
      TRAILER: begin
        push_count = 3'd4;
        push_words = {10'd0, trailer_flags[5:1], trailer_aborted, dropped_count, record_count, 4'hf, frame_number};
      end
      default: begin
        push_count = 3'd0;
        push_words = 64'd0;
      end
    endcase
  end

  // FIFO
  // Word address a lives in bank a mod 4, so the up to four words of one push
  // always fall into different banks and each bank has one write port.
  reg  [6:0]  write_pointer;                 // one bit above the address tells full from empty
  reg  [6:0]  read_pointer;
  wire [63:0] bank_head;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      localparam [1:0] BANK = bank;

      reg  [15:0] words [0:15];
      wire [1:0]  offset;
      wire [5:0]  address;
      wire        enable;

      assign offset = BANK - write_pointer[1:0];
      assign address = write_pointer[5:0] + {4'd0, offset};
      assign enable = {1'b0, offset} < push_count;

      always @(posedge clk) begin
        if (enable) begin
          words[address[5:2]] <= push_words[16 * offset +: 16];
        end
      end

      assign bank_head[16 * bank +: 16] = words[read_pointer[5:2]];
    end
  endgenerate

  assign fifo_count = write_pointer - read_pointer;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
    end else begin
      write_pointer <= write_pointer + {4'd0, push_count};
    end
  end

  // PREFETCH
  // Two registers hold the words after the output register, filled from the
  // FIFO one word a cycle. The output register's take is applied to them one
  // cycle late (shifted), so the read side never waits for res_ready.
  reg         output_full;
  reg         shifted;                       // the output register took the first word at the last edge
  reg  [1:0]  prefetch_valid;
  reg  [15:0] prefetch_first;
  reg  [15:0] prefetch_second;
  wire        available;
  wire [15:0] head_word;
  wire        first_valid;
  wire [15:0] first_word;
  wire        second_valid;
  wire        pop;

  assign available = write_pointer != read_pointer;
  assign head_word = bank_head[16 * read_pointer[1:0] +: 16];

  assign first_valid = shifted ? prefetch_valid[1] : prefetch_valid[0];
  assign first_word = shifted ? prefetch_second : prefetch_first;
  assign second_valid = ~shifted & prefetch_valid[1];
  assign pop = available & ~second_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 7'd0;
      prefetch_valid <= 2'b00;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 7'd1;
      end
      prefetch_valid <= {second_valid | (first_valid & available), first_valid | available};
    end
  end

  always @(posedge clk) begin
    prefetch_first <= first_valid ? first_word : head_word;
    prefetch_second <= second_valid ? prefetch_second : head_word;
  end

  // OUTPUT REGISTERS
  // res_ready comes late from its pad, so it only selects between two
  // registered load conditions: the output register loads at an edge with
  // res_ready high when it shows a word or is empty (load_on_ready, which
  // equals res_valid | ~output_full), and at an edge with res_ready low only
  // when it is empty.
  reg         load_on_ready;
  wire        load;
  wire        full_next;

  assign load = res_ready ? load_on_ready : ~output_full;
  assign full_next = load ? first_valid : output_full;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_full <= 1'b0;
      res_valid <= 1'b0;
      load_on_ready <= 1'b1;
      shifted <= 1'b0;
      host_taking <= 1'b0;
    end else begin
      output_full <= full_next;
      res_valid <= full_next & ~pipe_clear;
      load_on_ready <= ~(full_next & pipe_clear);
      shifted <= load & first_valid;
      host_taking <= res_ready & res_valid;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      res_data <= first_word;
    end
  end

  assign frame_ready = (state == IDLE) & ~in_frame & ~header_pending & ~end_pending & ~aborted_pending
                       & ~record_valid & (fifo_count <= FRAME_ROOM);

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) {1'b0, fifo_count} + {5'd0, push_count} <= 8'd64);
  assert property (@(posedge clk) disable iff (!rst_n) start_header |-> fifo_count <= FRAME_ROOM && !in_frame);
  assert property (@(posedge clk) disable iff (!rst_n) start_record |-> fifo_count <= RECORD_ROOM);
  assert property (@(posedge clk) disable iff (!rst_n) (start_trailer | start_aborted) |-> fifo_count <= TRAILER_ROOM);
  assert property (@(posedge clk) disable iff (!rst_n) record_drop |-> state != TRAILER);
  assert property (@(posedge clk) disable iff (!rst_n) pipe_clear |=> !res_valid);
  assert property (@(posedge clk) disable iff (!rst_n) load_on_ready == (res_valid | ~output_full));

endmodule
