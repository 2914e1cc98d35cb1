// ---------------------------------------------------------------------------
// lookup.sv : tag macro, hit compare and queue decision
// ---------------------------------------------------------------------------
module lookup
  import pge_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic                                enabled,

  // Port input register
  input  logic                                request_valid,
  input  logic                                request_replay,
  input  request_t                            request,
  input  logic [NUM_PORTS-1:0]                port_valid,
  input  logic [NUM_PORTS-1:0][BANK_BITS-1:0] port_bank,

  // Valid bits of the request's set
  output logic [SET_BITS-1:0]                 lookup_set,
  input  logic [1:0]                          set_valid,

  // Tag maintenance by the miss handler
  input  logic                                tag_read,
  input  logic                                tag_write,
  input  logic [SET_BITS-1:0]                 tag_set,
  input  logic [TAG_ROW_BITS-1:0]             tag_wdata,
  output logic [TAG_ROW_BITS-1:0]             tag_row,

  // Request order chain
  input  logic                                queue_in,
  output logic                                queue_out,

  // Lookup register
  output logic                                execute,
  output logic                                queue,
  output logic                                replay_hit,
  output logic                                disabled_access,
  output logic                                way,
  output request_t                            decided
);

  logic                    tag_enable;
  logic [SET_BITS-1:0]     macro_set;
  logic                    stage_valid;
  logic                    stage_replay;
  logic                    stage_conflict;
  logic [1:0]              stage_set_valid;
  request_t                stage;
  logic [TAG_BITS-1:0]     stage_tag;
  logic                    hit_way0;
  logic                    hit_way1;
  logic                    hit;
  logic                    queue_now;
  logic                    execute_now;

  // =========================================================================
  // Tag macro address and same-bank conflicts
  // =========================================================================

  assign lookup_set = request.word_address[SET_LSB +: SET_BITS];
  assign tag_enable = request_valid || tag_read || tag_write;
  assign macro_set  = (tag_read || tag_write) ? tag_set : lookup_set;

  tag_ram u_tag_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (tag_enable),
    .write   (tag_write),
    .address (TAG_ADDRESS_BITS'(macro_set)),
    .wdata   (tag_wdata),
    .rdata   (tag_row)
  );

  // A lower port of the same cycle on the same bank goes first, so port 0
  // never meets a conflict.
  if (PORT == 0) begin : first_port

    assign stage_conflict = 1'b0;

  end else begin : later_port

    logic conflict;

    always_comb begin
      conflict = 1'b0;
      for (int lower = 0; lower < PORT; lower++) begin
        if (port_valid[lower] && port_bank[lower] == port_bank[PORT]) begin
          conflict = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      stage_conflict <= conflict;
    end

  end

  // =========================================================================
  // Stage register beside the tag macro
  // =========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid  <= 1'b0;
      stage_replay <= 1'b0;
    end else begin
      stage_valid  <= request_valid;
      stage_replay <= request_replay;
    end
  end

  always_ff @(posedge clk) begin
    stage_set_valid <= set_valid;
    stage           <= request;
  end

  // =========================================================================
  // Hit compare and queue decision
  // =========================================================================

  assign stage_tag = stage.word_address[TAG_LSB +: TAG_BITS];
  assign hit_way0  = stage_set_valid[0] && tag_row[0 +: TAG_BITS] == stage_tag;
  assign hit_way1  = stage_set_valid[1] && tag_row[TAG_FIELD_BITS +: TAG_BITS] == stage_tag;
  assign hit       = hit_way0 || hit_way1;

  // Replays are never queued again, and a disabled engine queues nothing
  assign queue_now   = stage_valid && !stage_replay && enabled && (queue_in || !hit || stage_conflict);
  assign execute_now = stage_valid && enabled && hit && !queue_now;
  assign queue_out   = queue_in || queue_now;

  // =========================================================================
  // Lookup register
  // =========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      execute         <= 1'b0;
      queue           <= 1'b0;
      replay_hit      <= 1'b0;
      disabled_access <= 1'b0;
    end else begin
      execute         <= execute_now;
      queue           <= queue_now;
      replay_hit      <= stage_valid && stage_replay && hit;
      disabled_access <= stage_valid && !enabled;
    end
  end

  always_ff @(posedge clk) begin
    way     <= hit_way1;
    decided <= stage;
  end

endmodule
