// ---------------------------------------------------------------------------
// tag_state.sv : valid, dirty and LRU flops of all frames
// ---------------------------------------------------------------------------
module tag_state
  import pge_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,

  // Lookup reads, one set per port
  input  logic [NUM_PORTS-1:0][SET_BITS-1:0]   lookup_set,
  output logic [NUM_PORTS-1:0][1:0]            lookup_valid,

  // Executed requests from the lookup registers
  input  logic [NUM_PORTS-1:0]                 hit_execute,
  input  logic [NUM_PORTS-1:0]                 hit_write,
  input  logic [NUM_PORTS-1:0][FRAME_BITS-1:0] hit_frame,

  // Miss handler
  input  logic [SET_BITS-1:0]                  handler_set,
  output logic [1:0]                           handler_valid,
  output logic [1:0]                           handler_dirty,
  output logic                                 handler_lru,
  input  logic [FRAME_BITS-1:0]                handler_frame,
  input  logic                                 fill_update,
  input  logic                                 clear_dirty,
  input  logic                                 clear_all
);

  // lru[set] is the way to replace next
  logic [NUM_FRAMES-1:0]                valid;
  logic [NUM_FRAMES-1:0]                dirty;
  logic [NUM_SETS-1:0]                  lru;
  logic [NUM_PORTS-1:0]                 update_execute;
  logic [NUM_PORTS-1:0]                 update_write;
  logic [NUM_PORTS-1:0][FRAME_BITS-1:0] update_frame;
  logic                                 command_fill;
  logic                                 command_clean;
  logic                                 command_clear;
  logic [FRAME_BITS-1:0]                command_frame;

  // =========================================================================
  // Reads
  // =========================================================================

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      lookup_valid[port] = valid[{lookup_set[port], 1'b0} +: 2];
    end
  end

  // Registered, because the miss handler sits at the far end of the block
  always_ff @(posedge clk) begin
    handler_valid <= valid[{handler_set, 1'b0} +: 2];
    handler_dirty <= dirty[{handler_set, 1'b0} +: 2];
    handler_lru   <= lru[handler_set];
  end

  // =========================================================================
  // Hit update register
  // =========================================================================

  // Dirty and LRU change one cycle after the lookup register. Nothing reads
  // them before the hit pipeline has drained, and the decode gets a full cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      update_execute <= '0;
    end else begin
      update_execute <= hit_execute;
    end
  end

  always_ff @(posedge clk) begin
    update_write <= hit_write;
    update_frame <= hit_frame;
  end

  // =========================================================================
  // Miss handler command register
  // =========================================================================

  // The miss handler sits at the west end, so its commands are registered
  // here before they decode onto all frames. It reads nothing back until
  // well after they take effect.
  always_ff @(posedge clk) begin
    if (reset) begin
      command_fill  <= 1'b0;
      command_clean <= 1'b0;
      command_clear <= 1'b0;
    end else begin
      command_fill  <= fill_update;
      command_clean <= clear_dirty;
      command_clear <= clear_all;
    end
  end

  always_ff @(posedge clk) begin
    command_frame <= handler_frame;
  end

  // =========================================================================
  // Valid
  // =========================================================================

  always_ff @(posedge clk) begin
    if (reset || command_clear) begin
      valid <= '0;
    end else if (command_fill) begin
      valid[command_frame] <= 1'b1;
    end
  end

  // =========================================================================
  // Dirty, set by executed writes and cleared by fill, writeback and invalidate
  // =========================================================================

  always_ff @(posedge clk) begin
    if (command_clear) begin
      dirty <= '0;
    end else if (command_fill || command_clean) begin
      dirty[command_frame] <= 1'b0;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (update_execute[port] && update_write[port]) begin
          dirty[update_frame[port]] <= 1'b1;
        end
      end
    end
  end

  // =========================================================================
  // LRU, where the highest port of a cycle is the most recent
  // =========================================================================

  always_ff @(posedge clk) begin
    if (command_fill) begin
      lru[command_frame[FRAME_BITS-1:1]] <= !command_frame[0];
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (update_execute[port]) begin
          lru[update_frame[port][FRAME_BITS-1:1]] <= !update_frame[port][0];
        end
      end
    end
  end

endmodule
