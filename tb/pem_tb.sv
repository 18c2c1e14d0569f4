`timescale 1ns/1ps

module pem_tb;

  // PINS
  logic        pclk = 1'b0;
  logic [9:0]  pix_data = 10'd0;
  logic        pix_lv = 1'b0;
  logic        pix_fv = 1'b0;
  wire         rclk;
  wire         res_valid;
  logic        res_ready = 1'b1;
  wire  [15:0] res_data;
  logic        sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic        tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  wire         jtag_tdo;
  logic        trst_n = 1'b1;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;

  // The chip is built at its own lane count unless the build names another with
  // PEM_TB_LANES; the runs at another count read cases made for it (+cases=FOLDER/).
`ifdef PEM_TB_LANES
  pem_chip #(.LANES(`PEM_TB_LANES)) dut (
`else
  pem_chip dut (
`endif
    .pclk(pclk),
    .pix_data(pix_data),
    .pix_lv(pix_lv),
    .pix_fv(pix_fv),
    .rclk(rclk),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .sclk(sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .tck(tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .trst_n(trst_n),
    .rst_n(rst_n),
    .test_mode(test_mode)
  );

  string test_name = "";

  // CLOCKS
  // SCLK and TCK run slightly off their nominal periods, so that their edges
  // sweep across the PCLK cycle and every synchronizer sees every phase.
  localparam real SCLK_HALF_NS = 20.02;
  localparam real TCK_HALF_NS = 25.015;
  localparam real SCLK_SLOW_HALF_NS = 2000.0;

  real   pclk_period_ns = 10.0;
  real   pclk_half_ns = 5.0;
  bit    pclk_hold = 1'b0;
  bit    sclk_hold = 1'b0;
  bit    tck_hold = 1'b0;     // stops tck low, as a JTAG host may between scans
  real   sclk_half_ns = SCLK_HALF_NS;
  longint pclk_cycles = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", pclk_period_ns))
      pclk_half_ns = pclk_period_ns / 2.0;
    forever begin
      #(pclk_half_ns);
      pclk = pclk_hold ? 1'b0 : ~pclk;
    end
  end

  always @(posedge pclk)
    pclk_cycles <= pclk_cycles + 1;

  initial begin
    #3.3;
    forever begin
      sclk = sclk_hold ? 1'b0 : ~sclk;
      #(sclk_half_ns);
    end
  end

  initial begin
    #7.1;
    forever begin
      tck = tck_hold ? 1'b0 : ~tck;
      #(TCK_HALF_NS);
    end
  end

  `include "pem_tb_checks.svh"
  `include "pem_tb_cases.svh"
  `include "pem_tb_sensor.svh"
  `include "pem_tb_results.svh"
  `include "pem_tb_spi.svh"
  `include "pem_tb_jtag.svh"
  `include "pem_tb_tests.svh"

  // RUN SELECTION
  // Each run stands in a process of its own, which keeps the generated
  // code of each one small.
  bit test_chosen = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("cases=%s", case_folder));
    $display("[%0t] run %s, pclk period %0.3f ns, cases from %s", $time, test_name, pclk_period_ns, case_folder);
`ifdef PEM_TB_LANES
    $display("[%0t] chip built with LANES = %0d", $time, `PEM_TB_LANES);
`endif
    test_chosen = 1'b1;
    if (!(test_name inside {"workload", "mbist", "regs", "tap", "backpressure", "resets", "review_linking",
                            "review_frames", "bist_stream", "particles", "flags", "clock_stops", "saturation",
                            "frame_count"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "mbist") begin
      test_mbist();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "regs") begin
      test_regs();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "tap") begin
      test_tap();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "review_linking") begin
      test_review_linking();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "review_frames") begin
      test_review_frames();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "bist_stream") begin
      test_bist_stream();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "particles") begin
      test_particles();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "flags") begin
      test_flags();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "clock_stops") begin
      test_clock_stops();
      finish_run();
    end
  end

  // The long run, outside the bench's list of runs (make long-bench).
  initial begin
    wait (test_chosen);
    if (test_name == "saturation") begin
      test_saturation();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "frame_count") begin
      test_frame_count();
      finish_run();
    end
  end

endmodule
