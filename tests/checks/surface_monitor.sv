// ---------------------------------------------------------------------------
// surface_monitor.sv   Last window gate to first corrected gate latency
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module surface_monitor (
  input logic        clk,
  input longint      cycle,
  input logic        gate_valid,
  input logic        gate_ready,
  input logic        gate_first,
  input logic        template_request,
  input logic [31:0] m_axis_tdata,
  input logic        m_axis_tvalid,
  input logic        m_axis_tready,
  input logic        m_axis_tuser,
  input logic        m_axis_tlast
);

  localparam int GATES = 65536;

  // Two pulses can be in flight, one entering the locator while the
  // previous one leaves, so each side keeps a table per pulse parity.
  // Template request cycles are kept by cycle, for the count between the
  // decision and the first corrected gate.
  longint      accept_cycle [2][GATES];
  longint      output_cycle [2][GATES];
  int          accepted     [2];
  int          accept_pulse = -1;
  int          output_pulse = 0;
  int          output_index = 0;
  logic [31:0] record [5];
  int          record_index = 0;
  int          malformed    = 0;
  longint      request_at [GATES];

  task automatic measure();
    int     side;
    int     pulse_number;
    int     window_start;
    int     window_length;
    int     peak;
    int     last_gate;
    int     first_gate;
    longint latency;
    longint held;
    int     requests;

    side          = output_pulse % 2;
    pulse_number  = record[0][15:0];
    window_start  = record[4][15:0];
    window_length = record[4][23:16];
    peak          = record[1][15:0];

    if (record[0][16]) begin
      $display("SURFACE pulse %0d  window %0d  length %0d  no surface", pulse_number, window_start,
               window_length);
      return;
    end

    last_gate  = window_start + window_length - 1;
    first_gate = (peak >= 32) ? peak - 32 : 0;
    if (last_gate >= accepted[side] || first_gate >= output_index) begin
      $display("SURFACE MISS  pulse %0d: gate %0d or %0d never seen", pulse_number, last_gate, first_gate);
      malformed++;
      return;
    end

    latency  = output_cycle[side][first_gate] - accept_cycle[side][last_gate];
    held     = accept_cycle[side][last_gate] - accept_cycle[side][last_gate - 1];
    requests = 0;
    for (longint c = accept_cycle[side][last_gate]; c <= output_cycle[side][first_gate]; c++)
      if (request_at[c % GATES] == c)
        requests++;
    $display("SURFACE pulse %0d  window %0d  length %0d  peak %0d  last window gate accepted at %0d  gate %0d sent at %0d  latency %0d  template requests %0d  last gate held %0d",
             pulse_number, window_start, window_length, peak, accept_cycle[side][last_gate], first_gate,
             output_cycle[side][first_gate], latency, requests, held);
  endtask

  always @(posedge clk) begin
    if (template_request === 1'b1)
      request_at[cycle % GATES] = cycle;

    if (gate_valid === 1'b1 && gate_ready === 1'b1) begin
      if (gate_first) begin
        accept_pulse++;
        accepted[accept_pulse % 2] = 0;
      end
      if (accept_pulse >= 0 && accepted[accept_pulse % 2] < GATES) begin
        accept_cycle[accept_pulse % 2][accepted[accept_pulse % 2]] = cycle;
        accepted[accept_pulse % 2]++;
      end
    end

    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (!m_axis_tuser) begin
        if (output_index < GATES)
          output_cycle[output_pulse % 2][output_index] = cycle;
        output_index++;
      end else begin
        if (record_index < 5)
          record[record_index] = m_axis_tdata;
        record_index++;
        if (m_axis_tlast) begin
          if (record_index == 1 && m_axis_tdata[20]) begin
            accept_pulse = -1;
            output_pulse = 0;
          end else if (record_index == 5) begin
            measure();
            output_pulse++;
          end else begin
            malformed++;
          end
          output_index = 0;
          record_index = 0;
        end
      end
    end
  end

  final
    $display("SURFACE pulses %0d  malformed %0d", output_pulse, malformed);

endmodule
