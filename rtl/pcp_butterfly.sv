// ---------------------------------------------------------------------------
// pcp_butterfly.sv   Radix-2 butterfly and product pipeline
// ---------------------------------------------------------------------------

module pcp_butterfly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_product,
  input  logic        in_inverse,
  input  logic        in_halve,
  input  logic [6:0]  in_twiddle_index,
  input  logic [31:0] in_top,
  input  logic [31:0] in_bottom,
  input  logic [31:0] in_replica,
  output logic        out_valid,
  output logic [31:0] out_top,
  output logic [31:0] out_bottom,
  output logic        out_saturated
);

  // The read issue and capture registers sit at the banks in the engine, and
  // so do the write issue registers that take out_top and out_bottom.

  // ---------------------------------------------------------------------------
  // Operand transport
  // ---------------------------------------------------------------------------

  logic        transport_valid;
  logic        transport_product;
  logic        transport_inverse;
  logic        transport_halve;
  logic [6:0]  transport_index;
  logic [31:0] transport_top;
  logic [31:0] transport_bottom;
  logic [31:0] transport_replica;

  always_ff @(posedge clk) begin
    transport_product <= in_product;
    transport_inverse <= in_inverse;
    transport_halve   <= in_halve;
    transport_index   <= in_twiddle_index;
    transport_top     <= in_top;
    transport_bottom  <= in_bottom;
  end

  // Replica bin, product pass only
  logic transport_replica_load;
  logic transport_replica_clock;

  assign transport_replica_load = in_valid & in_product;

  pcp_clock_gate u_transport_replica_gate (
    .clk         (clk),
    .enable      (transport_replica_load),
    .test_enable (scan_en),
    .gated_clk   (transport_replica_clock)
  );

  always_ff @(posedge transport_replica_clock) begin
    transport_replica <= in_replica;
  end

  // ---------------------------------------------------------------------------
  // Sum and difference
  // ---------------------------------------------------------------------------

  logic signed [15:0] top_i;
  logic signed [15:0] top_q;
  logic signed [15:0] bottom_i;
  logic signed [15:0] bottom_q;

  // The product pass sends the bin through both outputs unchanged
  assign top_i    = transport_top[15:0];
  assign top_q    = transport_top[31:16];
  assign bottom_i = transport_product ? 16'sd0 : transport_bottom[15:0];
  assign bottom_q = transport_product ? 16'sd0 : transport_bottom[31:16];

  logic               sum_valid;
  logic               sum_product;
  logic               sum_inverse;
  logic               sum_halve;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic [31:0]        sum_replica;
  logic [31:0]        twiddle;

  always_ff @(posedge clk) begin
    sum_product  <= transport_product;
    sum_inverse  <= transport_inverse;
    sum_halve    <= transport_halve;
    sum_i        <= 17'(top_i) + 17'(bottom_i);
    sum_q        <= 17'(top_q) + 17'(bottom_q);
    difference_i <= 17'(top_i) - 17'(bottom_i);
    difference_q <= 17'(top_q) - 17'(bottom_q);
  end

  logic sum_replica_load;
  logic sum_replica_clock;

  assign sum_replica_load = transport_valid & transport_product;

  pcp_clock_gate u_sum_replica_gate (
    .clk         (clk),
    .enable      (sum_replica_load),
    .test_enable (scan_en),
    .gated_clk   (sum_replica_clock)
  );

  always_ff @(posedge sum_replica_clock) begin
    sum_replica <= transport_replica;
  end

  pcp_twiddle_rom u_twiddle_rom (
    .clk     (clk),
    .index   (transport_index),
    .twiddle (twiddle)
  );

  // ---------------------------------------------------------------------------
  // Halve or saturate
  // ---------------------------------------------------------------------------

  function automatic logic [16:0] halve_even(input logic signed [16:0] value);
    halve_even = 17'(value >>> 1) + 17'(value[0] & value[1]);
  endfunction

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value[16] != value[15])
      saturate = {value[16], {15{~value[16]}}};
    else
      saturate = value[15:0];
  endfunction

  logic signed [16:0] scaled_sum_i;
  logic signed [16:0] scaled_sum_q;
  logic signed [16:0] scaled_difference_i;
  logic signed [16:0] scaled_difference_q;
  logic               halve_saturated;

  // Halving can still saturate: 32767 - (-32768) halves to +32768
  assign scaled_sum_i        = sum_halve ? halve_even(sum_i)        : sum_i;
  assign scaled_sum_q        = sum_halve ? halve_even(sum_q)        : sum_q;
  assign scaled_difference_i = sum_halve ? halve_even(difference_i) : difference_i;
  assign scaled_difference_q = sum_halve ? halve_even(difference_q) : difference_q;

  assign halve_saturated = (scaled_sum_i[16] ^ scaled_sum_i[15])
                         | (scaled_sum_q[16] ^ scaled_sum_q[15])
                         | (scaled_difference_i[16] ^ scaled_difference_i[15])
                         | (scaled_difference_q[16] ^ scaled_difference_q[15]);

  // Inverse twiddle is the conjugate, with -(-32768) held at 32767
  logic [15:0] conjugate_q;
  logic [31:0] factor;

  assign conjugate_q = (twiddle[31:16] == 16'h8000) ? 16'h7fff : 16'(-twiddle[31:16]);

  always_comb begin
    if (sum_product)
      factor = sum_replica;
    else if (sum_inverse)
      factor = {conjugate_q, twiddle[15:0]};
    else
      factor = twiddle;
  end

  logic [15:0] halve_sum_i;
  logic [15:0] halve_sum_q;
  logic        halve_flag;

  always_ff @(posedge clk) begin
    halve_sum_i <= saturate(scaled_sum_i);
    halve_sum_q <= saturate(scaled_sum_q);
    halve_flag  <= halve_saturated;
  end

  // ---------------------------------------------------------------------------
  // Twiddle or replica product
  // ---------------------------------------------------------------------------

  logic [31:0] product;
  logic        product_saturated;

  pcp_complex_mult u_complex_mult (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (sum_valid),
    .in_a          ({saturate(scaled_difference_q), saturate(scaled_difference_i)}),
    .in_b          (factor),
    .out_valid     (out_valid),
    .out_product   (product),
    .out_saturated (product_saturated)
  );

  // ---------------------------------------------------------------------------
  // Sum delay to the write stage
  // ---------------------------------------------------------------------------

  logic [31:0] delay_sum [3];
  logic [2:0]  delay_flag;

  always_ff @(posedge clk) begin
    delay_sum[0]  <= {halve_sum_q, halve_sum_i};
    delay_sum[1]  <= delay_sum[0];
    delay_sum[2]  <= delay_sum[1];
    delay_flag[0] <= halve_flag;
    delay_flag[1] <= delay_flag[0];
    delay_flag[2] <= delay_flag[1];
  end

  assign out_top       = delay_sum[2];
  assign out_bottom    = product;
  assign out_saturated = product_saturated | (out_valid & delay_flag[2]);

  // ---------------------------------------------------------------------------
  // Valid bits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transport_valid <= 1'b0;
      sum_valid       <= 1'b0;
    end else begin
      transport_valid <= in_valid;
      sum_valid       <= transport_valid;
    end
  end

endmodule
