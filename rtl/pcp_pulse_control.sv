// ---------------------------------------------------------------------------
// pcp_pulse_control.sv   Pulse strobe, pending set and flight count
// ---------------------------------------------------------------------------

module pcp_pulse_control
  import pcp_pkg::*;
(
  input  logic          clk,
  input  logic          rst_sync_n,
  input  logic          scan_en,
  input  logic          pulse_strobe,
  input  shadow_t       shadow,
  input  logic          shadow_valid,
  input  logic          pending_take,
  input  logic          pulse_started,
  input  logic          pulse_finished,
  output logic          pending_valid,
  output pulse_config_t pending_config,
  output logic [15:0]   strobe_count,
  output logic          event_overrun
);

  logic        strobe;
  logic        accepted;
  logic        first;
  logic        in_flight;
  logic [15:0] next_count;
  logic [7:0]  flight_count;
  pulse_config_t held_config;

  // Strobe register at the port
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      strobe <= 1'b0;
    end else begin
      strobe <= pulse_strobe;
    end
  end

  assign accepted   = strobe && shadow_valid;
  assign next_count = strobe_count + 16'd1;

  // Strobe count
  logic strobe_count_load;
  logic strobe_count_clock;

  assign strobe_count_load = accepted;

  pcp_clock_gate u_strobe_count_gate (
    .clk         (clk),
    .enable      (strobe_count_load),
    .test_enable (scan_en),
    .gated_clk   (strobe_count_clock)
  );

  always_ff @(posedge strobe_count_clock or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      strobe_count <= '0;
    end else begin
      strobe_count <= next_count;
    end
  end

  // ===========================================================================
  // Pending set
  // ===========================================================================

  // A strobe wins over a take in the same cycle, because the framer took
  // the set that the strobe replaces.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      pending_valid <= 1'b0;
    end else if (accepted) begin
      pending_valid <= shadow.enable;
    end else if (pending_take) begin
      pending_valid <= 1'b0;
    end
  end

  // The first mark stays due until a pulse takes a set
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      first <= 1'b1;
    end else if (accepted && !shadow.enable) begin
      first <= 1'b1;
    end else if (pending_take) begin
      first <= 1'b0;
    end
  end

  // Held set
  logic held_config_load;
  logic held_config_clock;

  assign held_config_load = accepted && shadow.enable;

  pcp_clock_gate u_held_config_gate (
    .clk         (clk),
    .enable      (held_config_load),
    .test_enable (scan_en),
    .gated_clk   (held_config_clock)
  );

  always_ff @(posedge held_config_clock or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      held_config <= '0;
    end else begin
      held_config.pulse_number   <= next_count;
      held_config.replica_select <= shadow.replica_select;
      held_config.subtract       <= shadow.subtract;
      held_config.ifft_mask      <= shadow.ifft_mask;
      held_config.window_start   <= shadow.window_start;
      held_config.window_offset  <= shadow.window_offset;
      held_config.window_width   <= shadow.window_width;
      held_config.threshold0     <= shadow.threshold0;
      held_config.threshold1     <= shadow.threshold1;
      held_config.threshold2     <= shadow.threshold2;
    end
  end

  always_comb begin
    pending_config       = held_config;
    pending_config.first = first;
  end

  // ===========================================================================
  // Pulses in flight and overrun
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      flight_count <= '0;
    end else if (pulse_started && !pulse_finished) begin
      flight_count <= flight_count + 8'd1;
    end else if (pulse_finished && !pulse_started && (flight_count != 8'd0)) begin
      flight_count <= flight_count - 8'd1;
    end
  end

  assign in_flight = (flight_count != 8'd0) || pulse_started;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      event_overrun <= 1'b0;
    end else begin
      event_overrun <= accepted && in_flight;
    end
  end

endmodule
