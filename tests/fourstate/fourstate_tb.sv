`timescale 1ps/1ps

module fourstate_tb;

  localparam int CLOCK_HALF_PS = 588;
  localparam int REGISTER_CLOCK_HALF_PS = 2500;
  localparam int REGISTER_CLOCK_START_PS = 1300;
  localparam int RESET_PS = 40300;
  localparam int CORE_CYCLES = 1000;
  localparam int REGISTER_CYCLES = 250;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         m_valid = 1'b0;
  logic [63:0]  m_data = '0;
  wire          m_ready;
  logic         xf_valid = 1'b0;
  logic [127:0] xf_data = '0;
  wire          xf_ready;
  wire          yr_valid;
  wire  [127:0] yr_data;
  logic         yr_ready;
  logic         rp_req = 1'b0;
  logic         rp_write = 1'b0;
  logic [5:0]   rp_addr = '0;
  logic [31:0]  rp_wdata = '0;
  wire          rp_ack;
  wire  [31:0]  rp_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

  spmm dut (.*);

  integer core_samples = 0;
  integer register_samples = 0;
  integer unknown_samples = 0;
  logic core_done = 1'b0;
  logic register_done = 1'b0;

  initial begin
    if (!$value$plusargs("yr_ready=%d", yr_ready))
      yr_ready = 1'b0;
  end

  // clocks
  always #(CLOCK_HALF_PS) clk = ~clk;

  initial begin
    #(REGISTER_CLOCK_START_PS);
    forever #(REGISTER_CLOCK_HALF_PS) reg_clk = ~reg_clk;
  end

  // both resets from power-up, at their minimum length
  initial begin
    #(RESET_PS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  end

  task automatic report_unknown(input string name, input logic value, input string clock_edge);
    if ($isunknown(value)) begin
      unknown_samples = unknown_samples + 1;
      if (unknown_samples <= 20)
        $display("UNKNOWN %s = %b at %0t ps (%s)", name, value, $time, clock_edge);
    end
  endtask

  // core outputs on both edges of clk
  initial begin
    wait (rst_n);
    repeat (2 * CORE_CYCLES) begin
      @(clk);
      report_unknown("m_ready", m_ready, clk ? "clk rise" : "clk fall");
      report_unknown("xf_ready", xf_ready, clk ? "clk rise" : "clk fall");
      report_unknown("yr_valid", yr_valid, clk ? "clk rise" : "clk fall");
      core_samples = core_samples + 1;
    end
    core_done = 1'b1;
  end

  // register port output on both edges of reg_clk
  initial begin
    wait (reg_rst_n);
    repeat (2 * REGISTER_CYCLES) begin
      @(reg_clk);
      report_unknown("rp_ack", rp_ack, reg_clk ? "reg_clk rise" : "reg_clk fall");
      register_samples = register_samples + 1;
    end
    register_done = 1'b1;
  end

  initial begin
    wait (core_done && register_done);
    $display("yr_ready %0d: %0d clk and %0d reg_clk edges sampled after reset, %0d unknown",
             yr_ready, core_samples, register_samples, unknown_samples);
    $display("yr_ready %0d: last values m_ready %b xf_ready %b yr_valid %b rp_ack %b",
             yr_ready, m_ready, xf_ready, yr_valid, rp_ack);
    if (unknown_samples == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
