// ---------------------------------------------------------------------------
// pcp_config_cdc.sv   Committed set and its copy to the compute domain
// ---------------------------------------------------------------------------

module pcp_config_cdc
  import pcp_pkg::*;
(
  input  logic    scan_en,

  // Fabric side
  input  logic    hclk,
  input  logic    hresetn,
  input  logic    compute_in_reset,
  input  shadow_t fabric_shadow,
  input  logic    commit,

  // Compute side
  input  logic    clk,
  input  logic    rst_sync_n,
  input  logic    fabric_in_reset,
  output shadow_t shadow,
  output logic    shadow_valid
);

  logic    dirty;
  logic    ready;
  logic    unused_complete;
  logic    start;
  logic    abort;
  logic    request;
  logic    acknowledge;
  logic    capture;
  shadow_t committed;
  shadow_t held_shadow;

  // ===========================================================================
  // Fabric side
  // ===========================================================================

  // Committed set
  logic committed_load;
  logic committed_clock;

  assign committed_load = commit;

  pcp_clock_gate u_committed_gate (
    .clk         (hclk),
    .enable      (committed_load),
    .test_enable (scan_en),
    .gated_clk   (committed_clock)
  );

  always_ff @(posedge committed_clock or negedge hresetn) begin
    if (!hresetn) begin
      committed <= '0;
    end else begin
      committed <= fabric_shadow;
    end
  end

  // A copy is owed after every commit and after either reset. A commit in
  // the cycle that starts a copy keeps the flag, because the copy then
  // holds the old set.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      dirty <= 1'b1;
    end else if (commit || compute_in_reset || abort) begin
      dirty <= 1'b1;
    end else if (start) begin
      dirty <= 1'b0;
    end
  end

  assign start = dirty && ready;

  // Held copy
  logic held_shadow_load;
  logic held_shadow_clock;

  assign held_shadow_load = start;

  pcp_clock_gate u_held_shadow_gate (
    .clk         (hclk),
    .enable      (held_shadow_load),
    .test_enable (scan_en),
    .gated_clk   (held_shadow_clock)
  );

  always_ff @(posedge held_shadow_clock) begin
    held_shadow <= committed;
  end

  pcp_handshake_source u_source (
    .clk             (hclk),
    .rst_n           (hresetn),
    .remote_in_reset (compute_in_reset),
    .start           (start),
    .acknowledge     (acknowledge),
    .request         (request),
    .ready           (ready),
    .complete        (unused_complete),
    .abort           (abort)
  );

  // ===========================================================================
  // Compute side
  // ===========================================================================

  pcp_handshake_destination u_destination (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .remote_in_reset (fabric_in_reset),
    .request         (request),
    .done            (1'b1),
    .acknowledge     (acknowledge),
    .capture         (capture)
  );

  // Copy, cleared to the reset values while the fabric is in reset
  logic shadow_load;
  logic shadow_clock;

  assign shadow_load = fabric_in_reset || capture;

  pcp_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    if (fabric_in_reset) begin
      shadow <= '0;
    end else begin
      shadow <= held_shadow;
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      shadow_valid <= 1'b0;
    end else if (capture) begin
      shadow_valid <= 1'b1;
    end
  end

endmodule
