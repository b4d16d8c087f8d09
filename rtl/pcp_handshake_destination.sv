// ---------------------------------------------------------------------------
// pcp_handshake_destination.sv   Four-phase handshake, answering side
// ---------------------------------------------------------------------------

// The request synchronizer resets to 1 and the side waits for a low request
// after its own reset and while the far side is in reset, so a request left
// high from before a reset is never taken as a new one.
module pcp_handshake_destination (
  input  logic clk,
  input  logic rst_n,
  input  logic remote_in_reset,
  input  logic request,
  input  logic done,
  output logic acknowledge,
  output logic capture
);

  typedef enum logic [1:0] {
    WAIT_LOW = 2'd0,
    IDLE     = 2'd1,
    BUSY     = 2'd2,
    HOLD     = 2'd3
  } state_t;

  state_t state;
  logic   request_sync;

  pcp_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign capture = (state == IDLE) && request_sync && !remote_in_reset;

  // Acknowledge and state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= WAIT_LOW;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!request_sync && !remote_in_reset) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (remote_in_reset) begin
            state <= WAIT_LOW;
          end else if (request_sync) begin
            state       <= BUSY;
            acknowledge <= 1'b1;
          end
        end
        BUSY: begin
          if (done && !request_sync) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end else if (done) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (!request_sync) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state       <= WAIT_LOW;
          acknowledge <= 1'b0;
        end
      endcase
    end
  end

endmodule
