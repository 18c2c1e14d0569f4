`timescale 1ns/1ps

module bist_fault_tb;

  localparam real PCLK_PERIOD = 10.0;
  localparam real SCLK_PERIOD = 40.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real RESET_LENGTH = 400.0;
  localparam int INIT_CYCLES = 400;          // past the table initialization after reset
  localparam int RUN_LIMIT_CYCLES = 50000;   // the specification's bound on a self-test run

  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  // BIST_STATUS: bit 0 done, 2 row buffer 0, 3 row buffer 1, 4 parent table,
  // 5 to 10 record memories 0 to 5, 13 descriptor memory, 14 all passed.
  localparam logic [15:0] STATUS_CLEAN = 16'h4001;
  localparam logic [15:0] STATUS_EVEN = 16'h0001 | 16'h0004 | 16'h0010 | 16'h0040 | 16'h0100 | 16'h0400;
  localparam logic [15:0] STATUS_ODD = 16'h0001 | 16'h0008 | 16'h0020 | 16'h0080 | 16'h0200 | 16'h2000;

  reg pclk = 1'b0;
  reg sclk = 1'b0;
  reg tck = 1'b0;
  reg rst_n = 1'b0;
  reg trst_n = 1'b0;
  reg jtag_tms = 1'b1;
  reg jtag_tdi = 1'b0;
  wire rclk;
  wire res_valid;
  wire [15:0] res_data;
  wire spi_miso;
  wire jtag_tdo;

  pem_chip dut (
    .pclk(pclk),
    .pix_data(10'd0),
    .pix_lv(1'b0),
    .pix_fv(1'b0),
    .rclk(rclk),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(res_data),
    .sclk(sclk),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .tck(tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .trst_n(trst_n),
    .rst_n(rst_n),
    .test_mode(1'b0)
  );

  always #(PCLK_PERIOD / 2) pclk = ~pclk;
  always #(SCLK_PERIOD / 2) sclk = ~sclk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  longint pclk_cycles = 0;
  int failures = 0;

  always @(posedge pclk)
    pclk_cycles <= pclk_cycles + 1;

  // TAP ACCESS
  // TMS and TDI change 1 ns after a falling edge of tck, and TDO is read at the
  // same point, which is the bit that the next rising edge shifts out.
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    #1;
    tdo = jtag_tdo;
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
  endtask

  task automatic tap_shift_ir(input logic [3:0] instruction);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, instruction[i], tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle through Shift-DR, least significant bit first, and back.
  task automatic tap_shift_dr(input int length, input logic [15:0] data_in, output logic [15:0] data_out);
    logic tdo;
    data_out = 16'd0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic bist_request(input logic request);
    logic [15:0] ignored;
    tap_shift_ir(IR_BIST_CTRL);
    tap_shift_dr(1, {15'd0, request}, ignored);
  endtask

  task automatic bist_status(output logic [15:0] status);
    tap_shift_dr(16, 16'd0, status);
  endtask

  // FAULTS
  // One read data bit of each memory in a set is held, at 0 in the even set
  // and at 1 in the odd set, on both ports of a two-port memory. The March
  // reads every cell as 0 and as 1, and its last element reads 0 everywhere,
  // so only a fail flag that holds until the end of the run reports the fault.
  // The probes bound into the memory models below apply the set that
  // fault_set names (0 none, 1 even, 2 odd); they find their memory by its
  // instance path, which holds the same names in the RTL and in a netlist.
  int fault_set = 0;

  task automatic inject_even();
    fault_set = 1;
    #1;
  endtask

  task automatic inject_odd();
    fault_set = 2;
    #1;
  endtask

  task automatic clear_faults();
    fault_set = 0;
    #1;
  endtask

  // ONE RUN
  // Starts a run, polls BIST_STATUS until done and compares the whole word.
  task automatic bist_run(input string name, input logic [15:0] expected);
    logic [15:0] status;
    longint      start;
    bist_request(1'b1);
    start = pclk_cycles;
    tap_shift_ir(IR_BIST_STATUS);
    status = 16'd0;
    while (!status[0] && pclk_cycles < start + RUN_LIMIT_CYCLES)
      bist_status(status);
    if (status === expected)
      $display("run %s: BIST_STATUS 0x%04h after %0d cycles", name, status, pclk_cycles - start);
    else begin
      $display("run %s: BIST_STATUS 0x%04h after %0d cycles, expected 0x%04h", name, status,
               pclk_cycles - start, expected);
      failures++;
    end
    bist_request(1'b0);
  endtask

  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (6) begin
      logic tdo;
      tap_step(1'b1, 1'b0, tdo);
    end
    begin
      logic tdo;
      tap_step(1'b0, 1'b0, tdo);
    end
    wait (pclk_cycles >= INIT_CYCLES);

    bist_run("no fault", STATUS_CLEAN);

    inject_even();
    bist_run("even memories, a bit held at 0", STATUS_EVEN);
    clear_faults();

    inject_odd();
    bist_run("odd memories, a bit held at 1", STATUS_ODD);
    clear_faults();

    bist_run("no fault again", STATUS_CLEAN);

    if (failures == 0) begin
      $display("BIST FAULT PASS: each held bit failed its own memory and no other");
      $display("BENCH PASS");
    end else begin
      $error("BIST FAULT FAIL: %0d runs reported other than expected", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(5.0e6);
    $error("BIST FAULT FAIL: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

// FAULT PROBES
// One module for each memory type, bound into every instance of it.

function automatic bit bist_fault_path_has(input string path, input string name);
  for (int i = 0; i + name.len() <= path.len(); i++)
    if (path.substr(i, i + name.len() - 1) == name)
      return 1'b1;
  return 1'b0;
endfunction

module bist_fault_probe_2p_1024x32;
  string path;
  initial path = $sformatf("%m");
  always @(bist_fault_tb.fault_set) begin
    if (bist_fault_tb.fault_set == 1 && bist_fault_path_has(path, "u_rowbuf0")) begin
      force RM_IHPSG13_2P_1024x32_c2_bm_bist.A_DOUT[5] = 1'b0;
      force RM_IHPSG13_2P_1024x32_c2_bm_bist.B_DOUT[5] = 1'b0;
    end else if (bist_fault_tb.fault_set == 2 && bist_fault_path_has(path, "u_rowbuf1")) begin
      force RM_IHPSG13_2P_1024x32_c2_bm_bist.A_DOUT[30] = 1'b1;
      force RM_IHPSG13_2P_1024x32_c2_bm_bist.B_DOUT[30] = 1'b1;
    end else begin
      release RM_IHPSG13_2P_1024x32_c2_bm_bist.A_DOUT[5];
      release RM_IHPSG13_2P_1024x32_c2_bm_bist.B_DOUT[5];
      release RM_IHPSG13_2P_1024x32_c2_bm_bist.A_DOUT[30];
      release RM_IHPSG13_2P_1024x32_c2_bm_bist.B_DOUT[30];
    end
  end
endmodule

module bist_fault_probe_2p_256x16;
  string path;
  initial path = $sformatf("%m");
  always @(bist_fault_tb.fault_set) begin
    if (bist_fault_tb.fault_set == 1 && bist_fault_path_has(path, "u_parent")) begin
      force RM_IHPSG13_2P_256x16_c2_bm_bist.A_DOUT[9] = 1'b0;
      force RM_IHPSG13_2P_256x16_c2_bm_bist.B_DOUT[9] = 1'b0;
    end else begin
      release RM_IHPSG13_2P_256x16_c2_bm_bist.A_DOUT[9];
      release RM_IHPSG13_2P_256x16_c2_bm_bist.B_DOUT[9];
    end
  end
endmodule

module bist_fault_probe_1p_256x64;
  string path;
  initial path = $sformatf("%m");
  always @(bist_fault_tb.fault_set) begin
    if (bist_fault_tb.fault_set == 1 && bist_fault_path_has(path, "u_tile[1]"))
      force RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[17] = 1'b0;
    else if (bist_fault_tb.fault_set == 1 && bist_fault_path_has(path, "u_tile[3]"))
      force RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[40] = 1'b0;
    else if (bist_fault_tb.fault_set == 1 && bist_fault_path_has(path, "u_tile[5]"))
      force RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[63] = 1'b0;
    else if (bist_fault_tb.fault_set == 2 && bist_fault_path_has(path, "u_tile[0]"))
      force RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[0] = 1'b1;
    else if (bist_fault_tb.fault_set == 2 && bist_fault_path_has(path, "u_tile[2]"))
      force RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[33] = 1'b1;
    else if (bist_fault_tb.fault_set == 2 && bist_fault_path_has(path, "u_tile[4]"))
      force RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[50] = 1'b1;
    else if (bist_fault_tb.fault_set == 2 && bist_fault_path_has(path, "u_desc"))
      force RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[12] = 1'b1;
    else begin
      release RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[17];
      release RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[40];
      release RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[63];
      release RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[0];
      release RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[33];
      release RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[50];
      release RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[12];
    end
  end
endmodule

bind RM_IHPSG13_2P_1024x32_c2_bm_bist bist_fault_probe_2p_1024x32 u_fault_probe ();
bind RM_IHPSG13_2P_256x16_c2_bm_bist bist_fault_probe_2p_256x16 u_fault_probe ();
bind RM_IHPSG13_1P_256x64_c2_bm_bist bist_fault_probe_1p_256x64 u_fault_probe ();
