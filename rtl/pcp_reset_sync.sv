// ---------------------------------------------------------------------------
// pcp_reset_sync.sv   Reset synchronizer, assertion and release
// ---------------------------------------------------------------------------

// Both edges of the reset pass the two stages, so the reset reaches the
// registers only on a clock edge. Registers that drive SRAM enables and
// clock-gate enables then never change inside a macro's setup window.
module pcp_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= reset_in_n;
    second_stage <= first_stage;
  end

  assign reset_out_n = scan_mode ? reset_in_n : second_stage;

endmodule
