// ---------------------------------------------------------------------------
// pcp_status_cdc.sv   Sticky status events to the fabric domain
// ---------------------------------------------------------------------------

module pcp_status_cdc (
  // Compute side
  input  logic       clk,
  input  logic       rst_sync_n,
  input  logic       fabric_in_reset,
  input  logic       event_overrun,
  input  logic       event_overflow,
  input  logic       event_missed,

  // Fabric side
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       compute_in_reset,
  output logic [2:0] status_set
);

  logic [2:0] events;
  logic [2:0] pending;
  logic [2:0] held;
  logic       ready;
  logic       unused_complete;
  logic       unused_abort;
  logic       start;
  logic       request;
  logic       acknowledge;
  logic       capture;

  // ===========================================================================
  // Compute side
  // ===========================================================================

  assign events = {event_missed, event_overflow, event_overrun};
  assign start  = (pending != 3'b000) && ready;

  // Events collect while a transfer is in flight or the fabric is in reset
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      pending <= 3'b000;
    end else if (start) begin
      pending <= events;
    end else begin
      pending <= pending | events;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      held <= pending;
    end
  end

  pcp_handshake_source u_source (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .remote_in_reset (fabric_in_reset),
    .start           (start),
    .acknowledge     (acknowledge),
    .request         (request),
    .ready           (ready),
    .complete        (unused_complete),
    .abort           (unused_abort)
  );

  // ===========================================================================
  // Fabric side
  // ===========================================================================

  pcp_handshake_destination u_destination (
    .clk             (hclk),
    .rst_n           (hresetn),
    .remote_in_reset (compute_in_reset),
    .request         (request),
    .done            (1'b1),
    .acknowledge     (acknowledge),
    .capture         (capture)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_set <= 3'b000;
    end else if (capture) begin
      status_set <= held;
    end else begin
      status_set <= 3'b000;
    end
  end

endmodule
