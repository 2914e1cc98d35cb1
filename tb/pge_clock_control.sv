// ---------------------------------------------------------------------------
// pge_clock_control.sv : emulation clock controller model
// ---------------------------------------------------------------------------
package pge_clock_control_pkg;

  import pge_reference_pkg::*;

  // step_enable driven after edge k is sampled at edge k+1 and marks edge k+2.
  // After a stall rise at edge s the controller may still mark edges s+1 to
  // s+3, and it marks none from s+4 until the stall falls.
  class clock_controller;
    bench_random random;
    int          skip_percent;
    bit          late_stop;
    bit          free_while_disabled;
    bit          hold;
    bit          force_step;
    int          free_edges;

    function new(bit [63:0] seed);
      random              = new(seed);
      skip_percent        = 0;
      late_stop           = 0;
      free_while_disabled = 0;
      hold                = 0;
      force_step          = 0;
      free_edges          = 0;
    endfunction

    function bit next_step(bit stall_now, bit stall_before, bit disabled_free);
      bit step;
      step = !random.chance(skip_percent);

      // Stop within the allowed edges of a stall rise
      if (stall_now) begin
        if (!stall_before) begin
          free_edges = late_stop ? 2 : int'(random.below(3));
        end
        if (free_edges > 0) begin
          free_edges--;
        end else begin
          step = 0;
        end
      end else begin
        free_edges = 0;
      end

      // A disabled engine queues nothing, so accesses may go on
      if (disabled_free) begin
        step = !random.chance(skip_percent);
      end
      if (force_step) begin
        step = 1;
      end
      if (hold) begin
        step = 0;
      end
      return step;
    endfunction
  endclass

endpackage
