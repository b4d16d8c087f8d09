// ---------------------------------------------------------------------------
// top_cases_tb.sv   Directed scenes through the whole top
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module top_cases_tb #(
  parameter int BUTTERFLIES = 1
);

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b1;
  logic hresetn = 1'b1;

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
  logic        hsel          = 1'b0;
  logic [11:0] haddr         = '0;
  logic [1:0]  htrans        = 2'b00;
  logic        hwrite        = 1'b0;
  logic [2:0]  hsize         = 3'b010;
  logic [31:0] hwdata        = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [7:0]  scan_out;

  harlech_pcp #(
    .BUTTERFLIES (BUTTERFLIES)
  ) dut (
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
  // Scene files
  // ===========================================================================

  localparam int OP_WRITE  = 1;
  localparam int OP_READ   = 2;
  localparam int OP_STROBE = 3;
  localparam int OP_SAMPLE = 4;
  localparam int OP_WAIT   = 5;
  localparam int OP_FABRIC = 6;
  localparam int OP_DRAIN  = 7;
  localparam int OP_COVER  = 8;
  localparam int OP_READY  = 9;
  localparam int OP_OUTPUT = 10;
  localparam int OP_STATES = 11;

  // An operation line holds the operation, its argument, data and mask.
  // An expected line holds the flags (0 tuser, 1 tlast), data and mask.
  typedef struct packed {
    logic [7:0]  op;
    logic [15:0] argument;
    logic [31:0] data;
    logic [31:0] mask;
  } line_t;

  logic [$bits(line_t)-1:0] ops      [$];
  logic [$bits(line_t)-1:0] expected [$];
  string                    scene;

  // Operation files have four fields a line, expected files three
  task automatic load(input string path, input int fields_per_line);
    int          handle;
    int          fields;
    logic [7:0]  op;
    logic [15:0] argument;
    logic [31:0] data;
    logic [31:0] mask;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("TOP CASES FAIL  cannot open %s", path);
      $finish;
    end
    while (!$feof(handle)) begin
      op = 8'd0;
      if (fields_per_line == 4)
        fields = $fscanf(handle, "%h %h %h %h\n", op, argument, data, mask);
      else
        fields = $fscanf(handle, "%h %h %h\n", argument, data, mask);
      if (fields == fields_per_line && fields_per_line == 4) begin
        ops.push_back({op, argument, data, mask});
      end else if (fields == fields_per_line) begin
        expected.push_back({op, argument, data, mask});
      end else if (fields != 0 || !$feof(handle)) begin
        $display("TOP CASES FAIL  unparsed line in %s", path);
        $finish;
      end
    end
    $fclose(handle);
  endtask

  // ===========================================================================
  // Checks
  // ===========================================================================

  int failures = 0;
  int checks   = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 10)
        $display("MISS  %0t  %s", $time, what);
    end
  endtask

  // ===========================================================================
  // Output monitor
  // ===========================================================================

  // m_axis_tready changes just after a rising edge, so a word is taken at
  // the edge after every falling edge on which both valid and ready are high
  int received       = 0;
  int packet         = 0;
  int packet_word    = 0;
  int unknown_cycles = 0;
  int compute_edges  = 0;
  bit compute_reset  = 1'b0;

  // The compute outputs are defined from the third clk edge after rst_n falls
  always @(posedge clk) begin
    if (rst_n === 1'b0)
      compute_reset = 1'b1;
    if (compute_reset && compute_edges < 3)
      compute_edges++;
  end

  // Icarus gives $isunknown of a concatenation as 1, so the reduction is used
  always @(negedge clk) begin
    if (compute_edges >= 3) begin
      if ((^{s_axis_tready, m_axis_tvalid}) === 1'bx
          || (m_axis_tvalid === 1'b1 && (^{m_axis_tuser, m_axis_tlast, m_axis_tdata}) === 1'bx)) begin
        if (unknown_cycles == 0)
          check(1'b0, $sformatf("unknown output after reset: tready %b tvalid %b tuser %b tlast %b tdata %h",
                                s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata));
        unknown_cycles++;
      end
    end

    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (received < expected.size()) begin
        line_t word;
        word = expected[received];
        check(m_axis_tuser === word.argument[0] && m_axis_tlast === word.argument[1]
              && (m_axis_tdata & word.mask) === (word.data & word.mask),
              $sformatf("packet %0d word %0d is %h user %b last %b, expected %h user %b last %b",
                        packet, packet_word, m_axis_tdata, m_axis_tuser, m_axis_tlast,
                        word.data, word.argument[0], word.argument[1]));
      end else begin
        check(1'b0, $sformatf("packet %0d word %0d is %h user %b last %b, beyond the %0d expected words",
                              packet, packet_word, m_axis_tdata, m_axis_tuser, m_axis_tlast,
                              expected.size()));
      end
      received++;
      packet_word++;
      if (m_axis_tlast === 1'b1) begin
        packet++;
        packet_word = 0;
      end
    end
  end

  // ===========================================================================
  // FIFO close coverage
  // ===========================================================================

  // The closes are counted inside the framer, because the ports do not
  // show which FIFO entry a first sample closed the open pulse on
  logic [31:0] closed_entries = '0;

  always @(negedge clk) begin
    if (dut.u_framer.close_in_fifo === 1'b1)
      closed_entries[dut.u_framer.fifo_tail] = 1'b1;
  end

  // FIFO state at a close: 0 the open pulse's last sample behind others,
  // 1 alone and held, 2 leaving in the same cycle, 3 already written
  logic [3:0] close_states = '0;

  always @(negedge clk) begin
    if (dut.u_framer.close === 1'b1) begin
      if (dut.u_framer.fifo_count > 6'd1)
        close_states[0] = 1'b1;
      else if (dut.u_framer.fifo_count == 6'd1)
        close_states[dut.u_framer.pop ? 2 : 1] = 1'b1;
      else
        close_states[3] = 1'b1;
    end
  end

  // ===========================================================================
  // AHB master
  // ===========================================================================

  task automatic hclk_edge();
    @(posedge hclk);
    #1;
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error);
    int waits;
    hclk_edge();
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
    while (hreadyout !== 1'b1 && waits < 2000) begin
      waits++;
      hclk_edge();
    end
    read_data = hrdata;
    error     = (hresp !== 1'b0) || (waits >= 2000);
  endtask

  // ===========================================================================
  // Sample driver
  // ===========================================================================

  task automatic strobe();
    fork
      begin
        pulse_strobe = 1'b1;
        @(negedge clk);
        pulse_strobe = 1'b0;
      end
    join_none
  endtask

  // The beat is set on a falling edge and taken on the next rising edge
  // with s_axis_tready high, which a register drives
  task automatic offer(input line_t sample);
    @(negedge clk);
    s_axis_tdata  = sample.data;
    s_axis_tuser  = sample.argument[0];
    s_axis_tlast  = sample.argument[1];
    s_axis_tvalid = 1'b1;
    if (sample.argument[2])
      strobe();
    while (s_axis_tready !== 1'b1)
      @(negedge clk);
  endtask

  task automatic idle_input();
    if (s_axis_tvalid) begin
      @(negedge clk);
      s_axis_tvalid = 1'b0;
      s_axis_tuser  = 1'b0;
      s_axis_tlast  = 1'b0;
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  int limit_cycles = 400_000;
  int operation    = 0;

  initial begin
    string directory;
    if (!$value$plusargs("scene=%s", scene) || !$value$plusargs("cases=%s", directory)) begin
      $display("TOP CASES FAIL  +scene and +cases are required");
      $finish;
    end
    void'($value$plusargs("limit=%d", limit_cycles));
    load({directory, "/", scene, ".ops"}, 4);
    load({directory, "/", scene, ".expected"}, 3);

    // Power-up with every register unknown, then both resets. The resets
    // fall after four clk edges, so that the synchronized compute reset
    // has an edge for every asynchronous reset in two-state simulation.
    #(30);
    rst_n   = 1'b0;
    hresetn = 1'b0;
    #(300);
    rst_n = 1'b1;
    @(posedge hclk);
    #(0.5);
    hresetn = 1'b1;
    repeat (60) @(negedge clk);

    for (operation = 0; operation < ops.size(); operation++) begin
      line_t       entry;
      logic [31:0] data;
      bit          error;
      entry = ops[operation];
      if (entry.op != OP_SAMPLE)
        idle_input();

      case (entry.op)
        OP_WRITE: begin
          transfer(1'b1, entry.argument[11:0], entry.data, data, error);
          check(!error, $sformatf("write 0x%03h OKAY", entry.argument));
        end
        OP_READ: begin
          transfer(1'b0, entry.argument[11:0], 32'h0, data, error);
          check(!error && (data & entry.mask) === (entry.data & entry.mask),
                $sformatf("read 0x%03h gave %h (error %0d), expected %h under mask %h",
                          entry.argument, data, error, entry.data, entry.mask));
        end
        OP_STROBE: begin
          @(negedge clk);
          strobe();
        end
        OP_SAMPLE: begin
          offer(entry);
        end
        OP_WAIT: begin
          repeat (entry.data) @(negedge clk);
        end
        OP_FABRIC: begin
          if (entry.argument == 0) begin
            hresetn = 1'b0;
          end else begin
            @(posedge hclk);
            #(0.5);
            hresetn = 1'b1;
          end
        end
        OP_DRAIN: begin
          while (received < entry.data)
            @(negedge clk);
        end
        OP_READY: begin
          int wrong;
          int first_wrong;
          wrong       = 0;
          first_wrong = -1;
          for (int cycle = 0; cycle < entry.data; cycle++) begin
            if (s_axis_tready !== entry.argument[0]) begin
              if (wrong == 0)
                first_wrong = cycle;
              wrong++;
            end
            @(negedge clk);
          end
          check(wrong == 0, $sformatf("s_axis_tready not %b in %0d of %0d cycles, first in cycle %0d",
                                      entry.argument[0], wrong, entry.data, first_wrong));
        end
        OP_OUTPUT: begin
          @(posedge clk);
          #(0.5);
          m_axis_tready = entry.argument[0];
        end
        OP_COVER: begin
          check(&closed_entries, $sformatf("pulses closed in the FIFO on entries %b, expected all 32",
                                           closed_entries));
        end
        OP_STATES: begin
          check(&close_states, $sformatf("pulses closed with the FIFO in states %b, expected all four",
                                         close_states));
        end
        default: begin
          check(1'b0, $sformatf("unknown operation %0d", entry.op));
        end
      endcase
    end

    // Nothing further may leave
    repeat (3000) @(negedge clk);
    check(received == expected.size(), $sformatf("%0d output words, expected %0d", received, expected.size()));
    $display("NOTE  scene %s, %0d checks, %0d output words, closes on entries %h",
             scene, checks, received, closed_entries);
    if (failures == 0) $display("TOP CASES PASS");
    else $display("TOP CASES FAIL  %0d misses", failures);
    $finish;
  end

  initial begin
    int cycles;
    cycles = 0;
    wait (rst_n === 1'b1);
    while (cycles < limit_cycles) begin
      @(posedge clk);
      cycles++;
    end
    $display("MISS  %0t  scene %s stopped after %0d cycles at operation %0d of %0d with %0d of %0d output words",
             $time, scene, cycles, operation + 1, ops.size(), received, expected.size());
    $display("TOP CASES FAIL  watchdog");
    $finish;
  end

endmodule
