// ---------------------------------------------------------------------------
// gate_activity_monitor.sv   Gated-clock edges against a bank's loads
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module gate_activity_monitor #(
  parameter string NAME = "gate"
) (
  input logic source_clock,
  input logic gated_clock,
  input logic load,
  input logic rst_n
);

  int cycles  = 0;
  int loads   = 0;
  int edges   = 0;
  int extra   = 0;
  int missed  = 0;
  int unknown = 0;

  // Cycles count only after the first reset, since the random start drives
  // the macro with its registers still unknown. The reset is watched on its
  // own, because a gated source clock may not run during it.
  bit armed = 1'b0;

  always @(rst_n)
    if (rst_n === 1'b0)
      armed = 1'b1;

  // Load and reset as they stand before the source edge. The latch closes
  // on the rising edge, so the bank's own update in that time step cannot
  // reach the sample.
  logic load_before;
  logic reset_before;
  logic load_cycle;
  logic reset_cycle;

  always_latch begin
    if (!source_clock) begin
      load_before  = load;
      reset_before = rst_n;
    end
  end

  always @(posedge source_clock) begin
    load_cycle  = load_before;
    reset_cycle = reset_before;
  end

  // Gated edges of the cycle
  int window_edges = 0;

  always @(posedge gated_clock)
    window_edges++;

  // ===========================================================================
  // Cycle judged at the falling source edge
  // ===========================================================================

  // A gated edge falls in the time step of its source edge, so the two are
  // never compared there. The edges are counted until the falling source
  // edge and judged against the load sampled at the rising one.
  always @(negedge source_clock) begin
    if (armed && reset_cycle === 1'b1) begin
      cycles++;
      edges += window_edges;

      if (load_cycle === 1'b1) begin
        loads++;
        if (window_edges == 0)
          missed++;
        else if (window_edges > 1)
          extra += window_edges - 1;
      end else if (load_cycle === 1'b0) begin
        extra += window_edges;
      end else begin
        unknown++;
      end
    end

    window_edges = 0;
  end

  final
    $display("GATE %s cycles %0d loads %0d edges %0d extra %0d missed %0d unknown %0d",
             NAME, cycles, loads, edges, extra, missed, unknown);

endmodule
