  // SENSOR
  // A frame is pix_fv high, a porch, the lines with pix_lv high for 1024
  // pixels and low for the horizontal blanking between them, a porch, and
  // pix_fv low for the vertical blanking. The sequence advances at the
  // rising edge of pclk and the inputs change at the falling edge, half a
  // period from either sampling edge; they hold noise while pix_lv is low.
  localparam int LINE_PIXELS = 1024;
  localparam int FRAME_LINE_LIMIT = 1024;
  localparam int FRAME_PORCH = 16;
  localparam int FLAT_PIXEL = 512;
  localparam int SENSOR_FRONT = 0;
  localparam int SENSOR_PIXELS = 1;
  localparam int SENSOR_HBLANK = 2;
  localparam int SENSOR_BACK = 3;
  localparam int SENSOR_VBLANK = 4;

  int          sensor_line = -1;
  int          sensor_frames_sent = 0;
  logic [15:0] sensor_noise = 16'hACE1;
  bit          sensor_pending = 1'b0;
  bit          sensor_flat = 1'b0;
  int          sensor_lines = 0;
  int          sensor_hblank = 256;
  int          sensor_vblank = 0;
  int          sensor_odd_line = -1;
  int          sensor_odd_length = LINE_PIXELS;
  int          sensor_phase = SENSOR_FRONT;
  int          sensor_count = 0;
  int          sensor_base = 0;
  longint      sensor_line_cycle [0:FRAME_LINE_LIMIT-1];
  longint      sensor_end_cycle = 0;
  logic        sensor_fv = 1'b0;
  logic        sensor_lv = 1'b0;
  logic [9:0]  sensor_data = '0;
  bit          sensor_drive = 1'b0;

  // The values that the sequence chose at the last rising edge go to the
  // pins at the falling edge, in the time step that pclk already has.
  always @(negedge pclk) begin
    if (sensor_drive) begin
      pix_fv <= sensor_fv;
      pix_lv <= sensor_lv;
      pix_data <= sensor_data;
      sensor_drive = sensor_pending;
    end
  end

  // One frame per request, a pixel per cycle.
  always @(posedge pclk) begin
    if (sensor_pending) begin
      sensor_noise = {sensor_noise[14:0], sensor_noise[15] ^ sensor_noise[13] ^ sensor_noise[12] ^ sensor_noise[10]};
      sensor_count++;
      sensor_drive = 1'b1;
      case (sensor_phase)
        SENSOR_PIXELS: begin
          sensor_fv = 1'b1;
          sensor_lv = 1'b1;
          sensor_data = sensor_flat ? 10'(FLAT_PIXEL) : case_pixels[sensor_base + (sensor_count - 1) % LINE_PIXELS][9:0];
          if (sensor_count == 1 && sensor_line < FRAME_LINE_LIMIT)
            sensor_line_cycle[sensor_line] = pclk_cycles;
          if (sensor_count == ((sensor_line == sensor_odd_line) ? sensor_odd_length : LINE_PIXELS)) begin
            sensor_base += LINE_PIXELS;
            sensor_phase = (sensor_line == sensor_lines - 1) ? SENSOR_BACK : SENSOR_HBLANK;
            sensor_count = 0;
          end
        end
        SENSOR_VBLANK: begin
          sensor_fv = 1'b0;
          sensor_lv = 1'b0;
          sensor_data = sensor_noise[9:0];
          if (sensor_count >= sensor_vblank)
            sensor_pending = 1'b0;
        end
        default: begin
          sensor_fv = 1'b1;
          sensor_lv = 1'b0;
          sensor_data = sensor_noise[9:0];
          if (sensor_count == ((sensor_phase == SENSOR_HBLANK) ? sensor_hblank : FRAME_PORCH)) begin
            sensor_count = 0;
            if (sensor_phase == SENSOR_BACK) begin
              sensor_end_cycle = pclk_cycles;
              sensor_phase = SENSOR_VBLANK;
              sensor_line = -1;
              sensor_frames_sent++;
            end else begin
              sensor_phase = SENSOR_PIXELS;
              sensor_line++;
            end
          end
        end
      endcase
    end
  end

  // Starts a frame at the next rising edge of pclk and returns at once.
  task automatic sensor_request(input bit flat, input int frame, input int lines, input int hblank, input int vblank,
                                input int odd_line, input int odd_length);
    wait (!sensor_pending);
    sensor_flat = flat;
    sensor_base = flat ? 0 : frame_pixel_base[frame];
    sensor_lines = lines;
    sensor_hblank = hblank;
    sensor_vblank = vblank;
    sensor_odd_line = odd_line;
    sensor_odd_length = odd_length;
    sensor_phase = SENSOR_FRONT;
    sensor_count = 0;
    sensor_line = -1;
    sensor_pending = 1'b1;
  endtask

  task automatic sensor_wait();
    wait (!sensor_pending);
  endtask

  task automatic sensor_start(input int frame, input int vblank);
    sensor_request(1'b0, frame, frame_height[frame], frame_hblank[frame], vblank, -1, LINE_PIXELS);
  endtask

  task automatic sensor_frame(input int frame, input int vblank);
    sensor_start(frame, vblank);
    sensor_wait();
  endtask

  // A frame of flat pixels, which holds no edge. Line odd_line is
  // odd_length pixels long.
  task automatic sensor_flat_frame(input int lines, input int vblank, input int odd_line, input int odd_length);
    sensor_request(1'b1, 0, lines, 256, vblank, odd_line, odd_length);
    sensor_wait();
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask
