// ---------------------------------------------------------------------------
// pcp_complex_mult.sv   Pipelined complex multiplier with Q1.15 rounding
// ---------------------------------------------------------------------------

module pcp_complex_mult (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic        out_valid,
  output logic [31:0] out_product,
  output logic        out_saturated
);

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------

  // Each operand bit feeds a whole row of partial products. The real and
  // imaginary paths get their own copies to halve that fanout, so synthesis
  // must keep the duplicates.
  (* keep *) logic [31:0] a_real_copy;
  (* keep *) logic [31:0] a_imag_copy;
  (* keep *) logic [31:0] b_real_copy;
  (* keep *) logic [31:0] b_imag_copy;
  logic                   operand_valid;

  always_ff @(posedge clk) begin
    a_real_copy <= in_a;
    a_imag_copy <= in_a;
    b_real_copy <= in_b;
    b_imag_copy <= in_b;
  end

  // ---------------------------------------------------------------------------
  // Partial products, 16x4
  // ---------------------------------------------------------------------------

  // Products 0 to 3 are I x I, Q x Q, I x Q and Q x I. Each is cut into four
  // 16x4 slices of the second operand, the top slice signed, so that no
  // stage holds more than a few partial-product rows and one short adder.
  logic signed [15:0] multiplicand [4];
  logic        [15:0] multiplier   [4];

  assign multiplicand[0] = a_real_copy[15:0];
  assign multiplicand[1] = a_real_copy[31:16];
  assign multiplicand[2] = a_imag_copy[15:0];
  assign multiplicand[3] = a_imag_copy[31:16];
  assign multiplier[0]   = b_real_copy[15:0];
  assign multiplier[1]   = b_real_copy[31:16];
  assign multiplier[2]   = b_imag_copy[31:16];
  assign multiplier[3]   = b_imag_copy[15:0];

  logic signed [19:0] slice [4][4];
  logic               partial_valid;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 3; k++)
        slice[p][k] <= 20'(multiplicand[p] * $signed({1'b0, multiplier[p][4 * k +: 4]}));
      slice[p][3] <= 20'(multiplicand[p] * $signed(multiplier[p][15:12]));
    end
  end

  // ---------------------------------------------------------------------------
  // Full products
  // ---------------------------------------------------------------------------

  logic signed [31:0] product [4];
  logic               product_valid;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++)
      product[p] <= 32'(slice[p][0])
                  + (32'(slice[p][1]) <<< 4)
                  + (32'(slice[p][2]) <<< 8)
                  + (32'(slice[p][3]) <<< 12);
  end

  // ---------------------------------------------------------------------------
  // Complex sums, 33 bits
  // ---------------------------------------------------------------------------

  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;

  always_ff @(posedge clk) begin
    sum_i <= 33'(product[0]) - 33'(product[1]);
    sum_q <= 33'(product[2]) + 33'(product[3]);
  end

  // ---------------------------------------------------------------------------
  // Valid bits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
      out_valid     <= product_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Round half to even by 2^15, then saturate
  // ---------------------------------------------------------------------------

  logic signed [17:0] quotient_i;
  logic signed [17:0] quotient_q;
  logic               round_i;
  logic               round_q;
  logic signed [17:0] rounded_i;
  logic signed [17:0] rounded_q;
  logic               saturated_i;
  logic               saturated_q;

  assign quotient_i = sum_i[32:15];
  assign quotient_q = sum_q[32:15];
  assign round_i    = sum_i[14] & ((|sum_i[13:0]) | quotient_i[0]);
  assign round_q    = sum_q[14] & ((|sum_q[13:0]) | quotient_q[0]);
  assign rounded_i  = quotient_i + 18'(round_i);
  assign rounded_q  = quotient_q + 18'(round_q);

  assign saturated_i = (rounded_i[17:15] != {3{rounded_i[15]}});
  assign saturated_q = (rounded_q[17:15] != {3{rounded_q[15]}});

  assign out_product[15:0]  = saturated_i ? {rounded_i[17], {15{~rounded_i[17]}}} : rounded_i[15:0];
  assign out_product[31:16] = saturated_q ? {rounded_q[17], {15{~rounded_q[17]}}} : rounded_q[15:0];
  assign out_saturated      = out_valid & (saturated_i | saturated_q);

endmodule
