// ---------------------------------------------------------------------------
// pcp_handshake_source.sv   Four-phase handshake, requesting side
// ---------------------------------------------------------------------------

// The acknowledge rises when the far side has taken the held data and falls
// when it has finished. The acknowledge synchronizer resets to 1, so after
// a reset of this side no transfer starts before the far side is seen idle.
module pcp_handshake_source (
  input  logic clk,
  input  logic rst_n,
  input  logic remote_in_reset,
  input  logic start,
  input  logic acknowledge,
  output logic request,
  output logic ready,
  output logic complete,
  output logic abort
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    REQUEST = 2'd1,
    RELEASE = 2'd2
  } state_t;

  state_t state;
  logic   acknowledge_sync;

  pcp_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Status of the transfer
  assign ready    = (state == IDLE) && !acknowledge_sync && !remote_in_reset;
  assign abort    = (state != IDLE) && remote_in_reset;
  assign complete = (state == RELEASE) && !acknowledge_sync && !remote_in_reset;

  // Request and state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && ready) begin
            state   <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (remote_in_reset) begin
            state   <= IDLE;
            request <= 1'b0;
          end else if (acknowledge_sync) begin
            state   <= RELEASE;
            request <= 1'b0;
          end
        end
        RELEASE: begin
          if (remote_in_reset || !acknowledge_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state   <= IDLE;
          request <= 1'b0;
        end
      endcase
    end
  end

endmodule
