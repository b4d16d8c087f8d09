// ---------------------------------------------------------------------------
// fifo_monitor.sv   Framer sample FIFO fill and dropped samples
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module fifo_monitor (
  input logic       framer_clk,
  input longint     cycle,
  input logic [5:0] fifo_count,
  input logic       sample_push,
  input logic       start_accept,
  input logic       sample_drop,
  input logic       start_dropped
);

  localparam int ENTRIES = 32;

  // Sampled on the framer's own gated clock, so each beat is seen once
  int     peak        = 0;
  longint peak_cycle  = -1;
  longint full_cycles = 0;
  longint pushed      = 0;
  longint dropped     = 0;
  int     unknown     = 0;
  int     pulse       = 0;
  int     pulse_peak  = 0;
  longint pulse_drops = 0;
  int     histogram [ENTRIES + 1];

  task automatic report_pulse();
    if (pulse > 0)
      $display("FIFO pulse %0d  peak %0d  dropped %0d", pulse, pulse_peak, pulse_drops);
  endtask

  initial
    for (int k = 0; k <= ENTRIES; k++)
      histogram[k] = 0;

  always @(posedge framer_clk) begin
    if ($isunknown({fifo_count, sample_push, start_accept, sample_drop, start_dropped})) begin
      unknown++;
    end else begin
      if (start_accept) begin
        report_pulse();
        pulse++;
        pulse_peak  = 0;
        pulse_drops = 0;
      end
      if (fifo_count > pulse_peak)
        pulse_peak = fifo_count;
      histogram[fifo_count]++;
      if (fifo_count > peak) begin
        peak       = fifo_count;
        peak_cycle = cycle;
      end
      if (fifo_count >= ENTRIES)
        full_cycles++;
      if (sample_push || start_accept)
        pushed++;
      if (sample_drop || start_dropped) begin
        if (dropped < 8)
          $display("FIFO drop at cycle %0d with %0d entries", cycle, fifo_count);
        dropped++;
        pulse_drops++;
      end
    end
  end

  final begin
    report_pulse();
    $write("FIFO fill");
    for (int k = 0; k <= ENTRIES; k++)
      if (histogram[k] != 0)
        $write(" %0d:%0d", k, histogram[k]);
    $write("\n");
    $display("FIFO peak %0d at cycle %0d  full cycles %0d  pushed %0d  dropped %0d  unknown %0d",
             peak, peak_cycle, full_cycles, pushed, dropped, unknown);
  end

endmodule
