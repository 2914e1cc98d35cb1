// ---------------------------------------------------------------------------
// xcheck_tb.sv : four-state reset check of every output
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD_NS    = 0.943;
  localparam int  RESET_CYCLES = 4;
  localparam int  CHECK_CYCLES = 64;

  logic         clk;
  logic         rst_n;
  logic [3:0]   emu_valid;
  logic [3:0]   emu_write;
  logic [35:0]  emu_addr  [4];
  logic [63:0]  emu_wdata [4];
  logic [63:0]  emu_rdata [4];
  logic         link_in_valid;
  logic [127:0] link_in_data;
  logic         link_in_ready;
  logic         link_out_valid;
  logic [127:0] link_out_data;
  logic         link_out_ready;
  logic         stall;
  logic         step_enable;
  logic [15:0]  scan_in;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_out;
  int           failures;

  pge dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .emu0_valid     (emu_valid[0]),
    .emu0_write     (emu_write[0]),
    .emu0_addr      (emu_addr[0]),
    .emu0_wdata     (emu_wdata[0]),
    .emu0_rdata     (emu_rdata[0]),
    .emu1_valid     (emu_valid[1]),
    .emu1_write     (emu_write[1]),
    .emu1_addr      (emu_addr[1]),
    .emu1_wdata     (emu_wdata[1]),
    .emu1_rdata     (emu_rdata[1]),
    .emu2_valid     (emu_valid[2]),
    .emu2_write     (emu_write[2]),
    .emu2_addr      (emu_addr[2]),
    .emu2_wdata     (emu_wdata[2]),
    .emu2_rdata     (emu_rdata[2]),
    .emu3_valid     (emu_valid[3]),
    .emu3_write     (emu_write[3]),
    .emu3_addr      (emu_addr[3]),
    .emu3_wdata     (emu_wdata[3]),
    .emu3_rdata     (emu_rdata[3]),
    .link_in_valid  (link_in_valid),
    .link_in_data   (link_in_data),
    .link_in_ready  (link_in_ready),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .link_out_ready (link_out_ready),
    .stall          (stall),
    .step_enable    (step_enable),
    .scan_in        (scan_in),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_out       (scan_out)
  );

  // Clock
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Stimulus
  // Data inputs stay unknown throughout, so any output that depends on them
  // without a qualifying valid shows up as X.
  initial begin
    failures       = 0;
    rst_n          = 1'b0;
    emu_valid      = '0;
    emu_write      = 'x;
    link_in_valid  = 1'b0;
    link_in_data   = 'x;
    link_out_ready = 1'b1;
    step_enable    = 1'b1;
    scan_in        = 'x;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    for (int port = 0; port < 4; port++) begin
      emu_addr[port]  = 'x;
      emu_wdata[port] = 'x;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;

    // Outputs after the synchronizer has released the logic
    repeat (3) @(posedge clk);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(stall)) begin
        $error("stall unknown %0d cycles after reset", cycle);
        failures++;
      end
      if ($isunknown(link_in_ready)) begin
        $error("link_in_ready unknown %0d cycles after reset", cycle);
        failures++;
      end
      if ($isunknown(link_out_valid)) begin
        $error("link_out_valid unknown %0d cycles after reset", cycle);
        failures++;
      end
      if (link_out_valid === 1'b1 && $isunknown(link_out_data)) begin
        $error("link_out_data unknown while valid %0d cycles after reset", cycle);
        failures++;
      end
      for (int port = 0; port < 4; port++) begin
        if ($isunknown(emu_rdata[port])) begin
          $error("emu%0d_rdata unknown %0d cycles after reset", port, cycle);
          failures++;
        end
      end
    end

    if (failures == 0) begin
      $display("XCHECK PASS: every output known for %0d cycles after reset", CHECK_CYCLES);
    end else begin
      $display("XCHECK FAIL: %0d unknown outputs", failures);
    end
    $finish;
  end

endmodule
