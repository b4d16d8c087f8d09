// ---------------------------------------------------------------------------
// top_memory_tb.sv   Memory windows and resets through the whole top
// ---------------------------------------------------------------------------

module top_memory_tb;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk  = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;

  initial begin
    #(1.3);
    forever #(3.65) clk = ~clk;
  end

  initial begin
    forever #(5.0) hclk = ~hclk;
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic [31:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tuser  = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic        pulse_strobe  = 1'b0;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [7:0]  scan_out;

  harlech_pcp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .pulse_strobe  (pulse_strobe),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Checks and AHB master
  // ===========================================================================

  int failures = 0;
  int checks   = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("MISS  %0t  %s", $time, what);
    end
  endtask

  task automatic hclk_edge();
    @(posedge hclk);
    #1;
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error, output int waits);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = 3'b010;
    hclk_edge();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waits  = 0;
    while (!hreadyout && waits < 2000) begin
      waits++;
      hclk_edge();
    end
    read_data = hrdata;
    error     = hresp;
    hclk_edge();
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused_data;
    bit          error;
    int          waits;
    transfer(1'b1, address, data, unused_data, error, waits);
    check(!error && waits < 2000, $sformatf("write 0x%03h OKAY", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    bit          error;
    int          waits;
    transfer(1'b0, address, 32'h0, data, error, waits);
    check(!error && data == expected,
          $sformatf("read 0x%03h gave 0x%08h (error %0d), expected 0x%08h", address, data, error, expected));
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  logic [31:0] template_words [256];
  logic [31:0] replica_words  [512];

  initial begin
    hresetn = 1'b0;
    rst_n   = 1'b0;
    hsel    = 1'b0;
    htrans  = 2'b00;
    haddr   = '0;
    hwrite  = 1'b0;
    hsize   = 3'b010;
    hwdata  = '0;
    #(200);
    rst_n = 1'b1;
    @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    #0.5;

    read_expect(12'h000, 32'h5043_5002);
    write_ok(12'h008, 32'h0000_00F0);
    read_expect(12'h008, 32'h0000_00F0);
    check(scan_out == 8'h00, "scan outputs low before insertion");

    // Every word of both memories
    for (int i = 0; i < 256; i++) begin
      template_words[i] = $urandom;
      write_ok(12'(12'h400 + i * 4), template_words[i]);
    end
    for (int i = 0; i < 512; i++) begin
      replica_words[i] = $urandom;
      write_ok(12'(12'h800 + i * 4), replica_words[i]);
    end
    for (int i = 0; i < 256; i++) read_expect(12'(12'h400 + i * 4), template_words[i]);
    for (int i = 0; i < 512; i++) read_expect(12'(12'h800 + i * 4), replica_words[i]);

    // Compute reset alone keeps memory contents and refuses windows
    rst_n = 1'b0;
    repeat (8) hclk_edge();
    begin
      logic [31:0] data;
      bit          error;
      int          waits;
      transfer(1'b0, 12'h400, 32'h0, data, error, waits);
      check(error, "template window refused in compute reset");
    end
    repeat (10) hclk_edge();
    rst_n = 1'b1;
    repeat (10) hclk_edge();
    read_expect(12'h404, template_words[1]);
    read_expect(12'hFFC, replica_words[511]);
    read_expect(12'h008, 32'h0000_00F0);

    // Fabric reset alone keeps memory contents
    hresetn = 1'b0;
    repeat (16) hclk_edge();
    @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    #0.5;
    read_expect(12'h408, template_words[2]);
    read_expect(12'h008, 32'h0);

    $display("NOTE  %0d checks", checks);
    if (failures == 0) $display("TOP MEMORY PASS");
    else $display("TOP MEMORY FAIL  %0d misses", failures);
    $finish;
  end

  initial begin
    #(2_000_000);
    $display("TOP MEMORY FAIL  watchdog");
    $finish;
  end

endmodule
