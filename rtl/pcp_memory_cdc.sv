// ---------------------------------------------------------------------------
// pcp_memory_cdc.sv   Memory window requests and responses
// ---------------------------------------------------------------------------

module pcp_memory_cdc (
  input  logic        scan_en,

  // Fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        compute_in_reset,
  input  logic        fabric_start,
  input  logic        fabric_write,
  input  logic        fabric_replica,
  input  logic [8:0]  fabric_address,
  input  logic [31:0] fabric_write_data,
  output logic        fabric_ready,
  output logic        fabric_finish,
  output logic        fabric_error,
  output logic [31:0] fabric_read_data,

  // Compute side
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        fabric_in_reset,
  output logic        replica_request,
  output logic        template_request,
  output logic        memory_write,
  output logic [8:0]  memory_address,
  output logic [31:0] memory_write_data,
  input  logic        replica_done,
  input  logic [31:0] replica_read_data,
  input  logic        template_done,
  input  logic [31:0] template_read_data
);

  logic        request;
  logic        acknowledge;
  logic        complete;
  logic        abort;
  logic        capture;
  logic        done;

  logic        held_write;
  logic        held_replica;
  logic [8:0]  held_address;
  logic [31:0] held_write_data;

  logic        response_valid;
  logic [31:0] response_data;

  // ===========================================================================
  // Fabric side
  // ===========================================================================

  // Request hold registers, never reset
  logic held_request_load;
  logic held_request_clock;

  assign held_request_load = fabric_start;

  pcp_clock_gate u_held_request_gate (
    .clk         (hclk),
    .enable      (held_request_load),
    .test_enable (scan_en),
    .gated_clk   (held_request_clock)
  );

  always_ff @(posedge held_request_clock) begin
    held_write      <= fabric_write;
    held_replica    <= fabric_replica;
    held_address    <= fabric_address;
    held_write_data <= fabric_write_data;
  end

  pcp_handshake_source u_source (
    .clk             (hclk),
    .rst_n           (hresetn),
    .remote_in_reset (compute_in_reset),
    .start           (fabric_start),
    .acknowledge     (acknowledge),
    .request         (request),
    .ready           (fabric_ready),
    .complete        (complete),
    .abort           (abort)
  );

  // The response is valid only when the compute side finished the access
  // after taking it. A compute reset in between leaves it clear. Both
  // response registers are stable whenever the finish pulse is high.
  assign fabric_finish    = complete || abort;
  assign fabric_error     = abort || !response_valid;
  assign fabric_read_data = response_data;

  // ===========================================================================
  // Compute side
  // ===========================================================================

  pcp_handshake_destination u_destination (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .remote_in_reset (fabric_in_reset),
    .request         (request),
    .done            (done),
    .acknowledge     (acknowledge),
    .capture         (capture)
  );

  assign done = (replica_request && replica_done) || (template_request && template_done);

  // Request copy, never reset, so a write is done with its own address
  // and data whatever the fabric does meanwhile
  logic memory_request_load;
  logic memory_request_clock;

  assign memory_request_load = capture;

  pcp_clock_gate u_memory_request_gate (
    .clk         (clk),
    .enable      (memory_request_load),
    .test_enable (scan_en),
    .gated_clk   (memory_request_clock)
  );

  always_ff @(posedge memory_request_clock) begin
    memory_write      <= held_write;
    memory_address    <= held_address;
    memory_write_data <= held_write_data;
  end

  // Request levels, held until done
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      replica_request  <= 1'b0;
      template_request <= 1'b0;
    end else if (capture) begin
      replica_request  <= held_replica;
      template_request <= !held_replica;
    end else if (done) begin
      replica_request  <= 1'b0;
      template_request <= 1'b0;
    end
  end

  // Response hold registers, never reset
  always_ff @(posedge clk) begin
    if (capture) begin
      response_valid <= 1'b0;
    end else if (done) begin
      response_valid <= 1'b1;
    end
  end

  // Response data
  logic response_data_load;
  logic response_data_clock;

  assign response_data_load = done;

  pcp_clock_gate u_response_data_gate (
    .clk         (clk),
    .enable      (response_data_load),
    .test_enable (scan_en),
    .gated_clk   (response_data_clock)
  );

  always_ff @(posedge response_data_clock) begin
    response_data <= replica_request ? replica_read_data : template_read_data;
  end

endmodule
