// ---------------------------------------------------------------------------
// scan_shift_tb.sv   Scan shift through every chain of the netlist
// ---------------------------------------------------------------------------

`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int  CHAINS      = 8;
  localparam real PERIOD_NS   = 40.0;
  localparam real HCLK_PHASE  = 13.0;
  localparam int  EXTRA_BITS  = 32;
  localparam int  MAX_BITS    = 8192;

  // ===========================================================================
  // Clocks and ports
  // ===========================================================================

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #(PERIOD_NS / 2);
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    #(HCLK_PHASE);
    forever #(PERIOD_NS / 2) hclk = ~hclk;
  end

  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire  [31:0] m_axis_tdata;
  wire  [31:0] hrdata;
  wire         s_axis_tready;
  wire         m_axis_tvalid;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  wire         hreadyout;
  wire         hresp;

  harlech_pcp dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (32'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .pulse_strobe  (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .hsel          (1'b0),
    .haddr         (12'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'd2),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Chain set-up
  // ===========================================================================

  int length  [CHAINS];
  int on_hclk [CHAINS];
  int invert  [CHAINS];
  int errors  [CHAINS];
  int unknown [CHAINS];
  int checked [CHAINS];
  bit pattern [CHAINS][MAX_BITS];
  int seed = 1;

  initial begin
    int value;
    void'($value$plusargs("seed=%d", seed));
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value) || value < 1) begin
        $display("SCAN ERROR  no length for chain %0d", k);
        $finish;
      end
      length[k]  = value;
      on_hclk[k] = $value$plusargs($sformatf("hclk%0d=%%d", k), value) ? value : 0;
      invert[k]  = $value$plusargs($sformatf("invert%0d=%%d", k), value) ? value : 0;
    end
  end

  // ===========================================================================
  // Shift in one domain
  // ===========================================================================

  // Each bit is driven at the falling edge ahead of its shift edge, and
  // scan_out is sampled at the next falling edge. A bit driven before shift
  // edge t then leaves after edge t + length - 1.
  task automatic shift_domain(input int domain);
    int   longest;
    int   cycles;
    logic sample;
    logic expected;
    int   source;

    longest = 0;
    for (int k = 0; k < CHAINS; k++)
      if (on_hclk[k] == domain && length[k] > longest)
        longest = length[k];
    cycles = 2 * longest + EXTRA_BITS;
    if (cycles > MAX_BITS) begin
      $display("SCAN ERROR  chains longer than %0d flops", MAX_BITS / 2);
      $finish;
    end

    for (int t = 0; t <= cycles; t++) begin
      if (domain == 0)
        @(negedge clk);
      else
        @(negedge hclk);

      for (int k = 0; k < CHAINS; k++) begin
        if (on_hclk[k] != domain)
          continue;

        if (t > 0) begin
          sample = scan_out[k];
          source = t - length[k];
          if (source >= 0) begin
            expected = pattern[k][source] ^ invert[k][0];
            checked[k]++;
            if (sample !== expected) begin
              if ($isunknown(sample))
                unknown[k]++;
              if (errors[k] < 4)
                $display("SCAN MISS  chain %0d cycle %0d: scan_out %b, expected %b", k, t - 1,
                         sample, expected);
              errors[k]++;
            end
          end
        end

        if (t < cycles) begin
          pattern[k][t] = $random(seed) & 1;
          scan_in[k]    = pattern[k][t];
        end
      end
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    int failed;
    #1;
    fork
      shift_domain(0);
      shift_domain(1);
    join

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN CHAIN %0d  clock %s  length %0d  bits %0d  mismatches %0d  unknown %0d", k,
               on_hclk[k] ? "hclk" : "clk", length[k], checked[k], errors[k], unknown[k]);
      if (errors[k] != 0 || checked[k] < length[k] + EXTRA_BITS)
        failed++;
    end
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL  %0d chains", failed);
    $finish;
  end

endmodule
