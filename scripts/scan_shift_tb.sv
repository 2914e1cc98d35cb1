// ---------------------------------------------------------------------------
// scan_shift_tb.sv : scan shift through every chain of a netlist
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift.svh"

  localparam real PERIOD_NS  = 10.0;
  localparam int  MAX_REPORT = 10;

  // ===========================================================================
  // Engine ports
  // ===========================================================================
  logic          clk            = 1'b0;
  logic          rst_n          = 1'b1;
  logic [15:0]   scan_in        = '0;
  logic          scan_en        = 1'b1;
  logic          test_mode      = 1'b1;
  logic [15:0]   scan_out;
  logic [63:0]   emu_rdata [4];
  logic [127:0]  link_out_data;
  logic          link_in_ready;
  logic          link_out_valid;
  logic          stall;

  pge dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .emu0_valid     (1'b0),
    .emu0_write     (1'b0),
    .emu0_addr      (36'd0),
    .emu0_wdata     (64'd0),
    .emu0_rdata     (emu_rdata[0]),
    .emu1_valid     (1'b0),
    .emu1_write     (1'b0),
    .emu1_addr      (36'd0),
    .emu1_wdata     (64'd0),
    .emu1_rdata     (emu_rdata[1]),
    .emu2_valid     (1'b0),
    .emu2_write     (1'b0),
    .emu2_addr      (36'd0),
    .emu2_wdata     (64'd0),
    .emu2_rdata     (emu_rdata[2]),
    .emu3_valid     (1'b0),
    .emu3_write     (1'b0),
    .emu3_addr      (36'd0),
    .emu3_wdata     (64'd0),
    .emu3_rdata     (emu_rdata[3]),
    .link_in_valid  (1'b0),
    .link_in_data   (128'd0),
    .link_in_ready  (link_in_ready),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .link_out_ready (1'b0),
    .stall          (stall),
    .step_enable    (1'b0),
    .scan_in        (scan_in),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Patterns
  // ===========================================================================
  logic [15:0] stimulus [SCAN_CYCLES];
  logic [31:0] expected [SCAN_CYCLES];
  int          errors [NUM_CHAINS];
  int          checked [NUM_CHAINS];
  string       folder;

  initial begin
    if (!$value$plusargs("patterns=%s", folder)) begin
      $display("SCAN SHIFT FAIL: no +patterns=FOLDER");
      $finish;
    end
    stimulus[SCAN_CYCLES - 1] = 'x;
    expected[SCAN_CYCLES - 1] = 'x;
    $readmemh({folder, "/scan_stimulus.mem"}, stimulus);
    $readmemh({folder, "/scan_expected.mem"}, expected);
    if ($isunknown(stimulus[SCAN_CYCLES - 1]) || $isunknown(expected[SCAN_CYCLES - 1])) begin
      $display("SCAN SHIFT FAIL: pattern files in %s are missing or short", folder);
      $finish;
    end
  end

  // ===========================================================================
  // Shift
  // ===========================================================================
  // scan_in changes and scan_out is sampled at the falling edge, half a
  // period away from the shift edge
  initial begin
    int failed;
    int reported;
    logic [15:0] mask;
    logic [15:0] value;
    foreach (errors[chain]) begin
      errors[chain]  = 0;
      checked[chain] = 0;
    end
    reported = 0;
    #1;
    scan_in = stimulus[0];

    for (int cycle = 0; cycle < SCAN_CYCLES; cycle++) begin
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
      mask  = expected[cycle][31:16];
      value = expected[cycle][15:0];
      for (int chain = 0; chain < NUM_CHAINS; chain++) begin
        if (mask[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== value[chain]) begin
            errors[chain]++;
            if (reported < MAX_REPORT) begin
              $display("scan_shift: chain %0d shift %0d: scan_out is %b, expected %b", chain, cycle,
                       scan_out[chain], value[chain]);
              reported++;
            end
          end
        end
      end
      scan_in = (cycle + 1 < SCAN_CYCLES) ? stimulus[cycle + 1] : '0;
    end

    // Result by chain
    failed = 0;
    for (int chain = 0; chain < NUM_CHAINS; chain++) begin
      $display("scan_shift: chain %2d  %4d flops  %5d bits checked  %5d wrong", chain, chain_length(chain),
               checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != STREAM_BITS) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, NUM_CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", NUM_CHAINS);
    end
    $finish;
  end

endmodule
