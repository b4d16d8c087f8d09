// ---------------------------------------------------------------------------
// butterfly_monitor.sv   SRAM read to write latency of the butterflies
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module butterfly_monitor (
  input longint     cycle,
  input logic       macro_clk,
  input logic       butterfly,
  input logic       fetch,
  input logic       product,
  input logic       inverse,
  input logic [7:0] block_base,
  input logic       input_a_men,
  input logic       input_a_ren,
  input logic       input_a_wen,
  input logic [7:0] input_a_addr,
  input logic       input_b_men,
  input logic       input_b_ren,
  input logic [7:0] input_b_addr,
  input logic       bank0_a_men,
  input logic       bank0_a_ren,
  input logic [7:0] bank0_a_addr,
  input logic       bank0_b_men,
  input logic       bank0_b_wen,
  input logic [7:0] bank0_b_addr,
  input logic       bank1_a_men,
  input logic       bank1_a_ren,
  input logic [7:0] bank1_a_addr,
  input logic       bank1_b_men,
  input logic       bank1_b_wen,
  input logic [7:0] bank1_b_addr
);

  // Passes 0 to 7 are the forward stages, 8 the product and 9 to 16 the
  // inverse stages
  localparam int PASSES  = 17;
  localparam int PRODUCT = 8;

  bit     pending      [256];
  longint pending_edge [256];
  int     pending_pass [256];

  int     butterflies  [PASSES];
  int     writes       [PASSES];
  longint fastest      [PASSES];
  longint slowest      [PASSES];
  longint slowest_edge [PASSES];
  int     orphans   = 0;
  int     unpaired  = 0;
  int     malformed = 0;

  function automatic string pass_name(input int pass);
    if (pass < PRODUCT)
      return $sformatf("forward%0d", pass);
    if (pass == PRODUCT)
      return "product";
    return $sformatf("inverse%0d", pass - PRODUCT - 1);
  endfunction

  function automatic int span_bit(input logic [7:0] span);
    span_bit = -1;
    for (int k = 0; k < 8; k++)
      if (span == 8'(1 << k))
        span_bit = k;
  endfunction

  // ===========================================================================
  // Events at the macro pins
  // ===========================================================================

  task automatic note_read(input logic [7:0] position, input int pass);
    if (pending[position]) begin
      if (orphans < 4)
        $display("BUTTERFLY MISS  cycle %0d: %s read of %0d has no write since cycle %0d", cycle,
                 pass_name(pending_pass[position]), position, pending_edge[position]);
      orphans++;
    end
    pending[position]      = 1'b1;
    pending_edge[position] = cycle;
    pending_pass[position] = pass;
  endtask

  task automatic note_write(input logic [7:0] position);
    longint latency;
    int     pass;
    if (!pending[position]) begin
      unpaired++;
      return;
    end
    pass    = pending_pass[position];
    latency = cycle - pending_edge[position];
    pending[position] = 1'b0;
    writes[pass]++;
    if (writes[pass] == 1 || latency < fastest[pass])
      fastest[pass] = latency;
    if (writes[pass] == 1 || latency > slowest[pass]) begin
      slowest[pass]      = latency;
      slowest_edge[pass] = pending_edge[position];
    end
  endtask

  // Pins are sampled on the macro clock before the registers behind them
  // move, which is what the macro itself samples
  always @(posedge macro_clk) begin
    logic       input_a_read;
    logic       input_b_read;
    logic       bank0_read;
    logic       bank1_read;
    logic [7:0] top;
    logic [7:0] count_a;
    logic [7:0] count_b;
    int         stage_bit;

    // Writes first: a word written on this edge was read by an earlier pass
    if (bank0_b_men && bank0_b_wen)
      note_write(bank0_b_addr);
    if (bank1_b_men && bank1_b_wen)
      note_write(bank1_b_addr);

    // Forward stage 0 from the input buffer, positions n and n + 128
    input_a_read = input_a_men && input_a_ren && !input_a_wen;
    input_b_read = input_b_men && input_b_ren;
    if (input_a_read || input_b_read) begin
      count_a = input_a_addr - block_base;
      count_b = input_b_addr - block_base - 8'd128;
      top     = input_a_read ? count_a : count_b;
      if (top[7] || (input_a_read && input_b_read && count_a != count_b)) begin
        malformed++;
      end else begin
        butterflies[0]++;
        note_read(top, 0);
        note_read(top | 8'd128, 0);
      end
    end

    // Later passes from the work banks; read-out fetches are left out
    bank0_read = bank0_a_men && bank0_a_ren;
    bank1_read = bank1_a_men && bank1_a_ren;
    if ((bank0_read || bank1_read) && !fetch) begin
      if (!butterfly) begin
        malformed++;
      end else if (product) begin
        if (bank0_read && bank1_read) begin
          malformed++;
        end else begin
          butterflies[PRODUCT]++;
          note_read(bank0_read ? bank0_a_addr : bank1_a_addr, PRODUCT);
        end
      end else begin
        stage_bit = span_bit(bank0_a_addr ^ bank1_a_addr);
        if (!(bank0_read && bank1_read) || stage_bit < 0) begin
          malformed++;
        end else begin
          if (inverse) begin
            butterflies[PRODUCT + 1 + stage_bit]++;
            note_read(bank0_a_addr, PRODUCT + 1 + stage_bit);
            note_read(bank1_a_addr, PRODUCT + 1 + stage_bit);
          end else begin
            butterflies[7 - stage_bit]++;
            note_read(bank0_a_addr, 7 - stage_bit);
            note_read(bank1_a_addr, 7 - stage_bit);
          end
        end
      end
    end
  end

  // ===========================================================================
  // Summary
  // ===========================================================================

  final begin
    for (int position = 0; position < 256; position++)
      if (pending[position])
        orphans++;
    for (int pass = 0; pass < PASSES; pass++)
      $display("BUTTERFLY %-9s butterflies %5d  writes %5d  min %0d  max %0d  slowest read at cycle %0d",
               pass_name(pass), butterflies[pass], writes[pass], fastest[pass], slowest[pass],
               slowest_edge[pass]);
    $display("BUTTERFLY orphans %0d  unpaired %0d  malformed %0d", orphans, unpaired, malformed);
  end

endmodule
