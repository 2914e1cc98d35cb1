// ---------------------------------------------------------------------------
// configuration.sv : window, enable and status registers
// ---------------------------------------------------------------------------
module configuration
  import pge_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  // CONFIG packets
  input  logic                       config_valid,
  input  logic [LINK_BITS-1:0]       config_data,

  // Events
  input  logic                       drop,
  input  logic                       out_of_window,
  input  logic [NUM_PORTS-1:0]       disabled_access,

  // Action handshake with the miss handler
  output logic                       pending,
  input  logic                       take,
  input  logic                       finish,
  input  logic                       ack_taken,
  output logic [ACTION_BITS-1:0]     action,

  // Registers
  output logic                       enabled,
  output logic [PAGE_BITS-1:0]       window_size,
  output logic [BOARD_PAGE_BITS-1:0] window_base,
  output logic [63:0]                status
);

  localparam logic [COUNTER_BITS-1:0] SATURATED = '1;

  logic [ACTION_BITS-1:0]     pending_action;
  logic [PAGE_BITS-1:0]       pending_size;
  logic [BOARD_PAGE_BITS-1:0] pending_base;
  logic [PAGE_BITS-1:0]       action_size;
  logic [BOARD_PAGE_BITS-1:0] action_base;
  logic                       second_config;
  logic [COUNTER_BITS-1:0]    drop_count;
  logic [COUNTER_BITS-1:0]    window_count;
  logic [COUNTER_BITS-1:0]    disabled_count;
  logic [2:0]                 disabled_sum;
  logic                       window_event;
  logic [COUNTER_BITS:0]      disabled_total;
  logic                       drop_event;
  logic                       clear;
  logic                       drop_last;
  logic [2:0]                 overflow;
  logic [2:0]                 saturated;

  // =========================================================================
  // Pending CONFIG and the running action
  // =========================================================================

  // A CONFIG is dropped while another one is pending, up to the edge of take
  assign second_config = config_valid && pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending        <= 1'b0;
      pending_action <= '0;
      action         <= '0;
    end else begin
      if (config_valid && !pending) begin
        pending        <= 1'b1;
        pending_action <= config_data[ACTION_BITS-1:0];
      end else if (take) begin
        pending <= 1'b0;
      end
      if (take) begin
        action <= pending_action;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_valid && !pending) begin
      pending_size <= config_data[32 +: PAGE_BITS];
      pending_base <= config_data[64 +: BOARD_PAGE_BITS];
    end
    if (take) begin
      action_size <= pending_size;
      action_base <= pending_base;
    end
  end

  // =========================================================================
  // Window and enable, loaded when the action ends
  // =========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      enabled     <= 1'b0;
      window_size <= '0;
      window_base <= '0;
    end else if (finish) begin
      if (action[ACTION_WINDOW]) begin
        window_size <= action_size;
        window_base <= action_base;
      end
      enabled <= (enabled || action[ACTION_ENABLE]) && !action[ACTION_DISABLE];
    end
  end

  // =========================================================================
  // Status counters, saturating
  // =========================================================================

  // Events from the far side of the block are registered before the count
  always_ff @(posedge clk) begin
    if (reset) begin
      disabled_sum <= '0;
      window_event <= 1'b0;
    end else begin
      disabled_sum <= 3'(disabled_access[0]) + 3'(disabled_access[1]) + 3'(disabled_access[2]) + 3'(disabled_access[3]);
      window_event <= out_of_window;
    end
  end

  assign disabled_total = {1'b0, disabled_count} + (COUNTER_BITS + 1)'(disabled_sum);
  assign drop_event     = drop || second_config;

  // =========================================================================
  // Clear after the ACK
  // =========================================================================

  // The clear acts one edge after the ACK header has taken the status. A
  // drop counted at that edge is held here and carried into the new count.
  // The other two counts cannot change there, because an action starts
  // only after the hit pipeline has drained.
  assign clear = ack_taken && action[ACTION_CLEAR];

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_last <= 1'b0;
    end else begin
      drop_last <= drop_event;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count     <= '0;
      window_count   <= '0;
      disabled_count <= '0;
    end else if (clear) begin
      drop_count     <= COUNTER_BITS'(drop_last) + COUNTER_BITS'(drop_event);
      window_count   <= COUNTER_BITS'(window_event);
      disabled_count <= COUNTER_BITS'(disabled_sum);
    end else begin
      if (drop_event && drop_count != SATURATED) begin
        drop_count <= drop_count + 1'b1;
      end
      if (window_event && window_count != SATURATED) begin
        window_count <= window_count + 1'b1;
      end
      disabled_count <= disabled_total[COUNTER_BITS-1:0] | {COUNTER_BITS{disabled_total[COUNTER_BITS]}};
    end
  end

  // =========================================================================
  // Saturation flags
  // =========================================================================

  // A flag is set at the edge at which its counter would pass 65,535. The
  // clear makes every flag 0, because the new counts are then exact.
  assign overflow[0] = drop_event && drop_count == SATURATED;
  assign overflow[1] = window_event && window_count == SATURATED;
  assign overflow[2] = disabled_total[COUNTER_BITS];

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      saturated <= '0;
    end else begin
      saturated <= saturated | overflow;
    end
  end

  assign status = {disabled_count, window_count, drop_count, 12'b0, saturated, enabled};

endmodule
