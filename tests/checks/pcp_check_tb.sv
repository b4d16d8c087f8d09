// ---------------------------------------------------------------------------
// pcp_check_tb.sv   Stimulus player and monitors for the check scripts
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module pcp_check_tb;

  localparam int OP_WRITE   = 'h1;
  localparam int OP_READ    = 'h2;
  localparam int OP_STROBE  = 'h3;
  localparam int OP_SAMPLE  = 'h4;
  localparam int OP_EXPECT  = 'h5;
  localparam int OP_WAIT    = 'h6;
  localparam int OP_TRAFFIC = 'h7;
  localparam int OP_DRAIN   = 'h8;
  localparam int OP_RESET   = 'h9;
  localparam int OP_PACE    = 'hA;
  localparam int OP_PAUSE   = 'hB;
  localparam int OP_END     = 'hF;

  localparam int          EXPECT_DEPTH = 1 << 16;
  localparam int          AHB_WAIT_MAX = 2000;
  localparam logic [31:0] RESET_RECORD = 32'h0010_0000;
  localparam real         CLK_HALF     = 3.65;
  localparam real         HCLK_HALF    = 5.0;
  localparam real         DRIVE_DELAY  = 1.0;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #(1.3);
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        rst_n         = 1'b1;
  logic        hresetn       = 1'b1;
  logic [31:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser  = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic        pulse_strobe  = 1'b0;
  logic        m_axis_tready = 1'b1;
  logic        hsel          = 1'b0;
  logic [11:0] haddr         = '0;
  logic [1:0]  htrans        = 2'b00;
  logic        hwrite        = 1'b0;
  logic [2:0]  hsize         = 3'b010;
  logic [31:0] hwdata        = '0;

  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire  [7:0]  scan_out;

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
  // Monitors
  // ===========================================================================

`ifdef BUTTERFLY_MONITOR
  butterfly_monitor u_butterfly_monitor (
    .cycle          (cycle),
    .macro_clk      (dut.u_engine.engine_clk),
    .butterfly      (dut.u_engine.stage_valid[0]),
    .fetch          (dut.u_engine.fetch_valid[0]),
    .product        (dut.u_engine.stage_product[0]),
    .inverse        (dut.u_engine.stage_inverse[0]),
    .block_base     (dut.u_engine.work_base[7:0]),
    .input_a_men    (dut.u_engine.u_input_buffer.u_macro.A_MEN),
    .input_a_ren    (dut.u_engine.u_input_buffer.u_macro.A_REN),
    .input_a_wen    (dut.u_engine.u_input_buffer.u_macro.A_WEN),
    .input_a_addr   (dut.u_engine.u_input_buffer.u_macro.A_ADDR),
    .input_b_men    (dut.u_engine.u_input_buffer.u_macro.B_MEN),
    .input_b_ren    (dut.u_engine.u_input_buffer.u_macro.B_REN),
    .input_b_addr   (dut.u_engine.u_input_buffer.u_macro.B_ADDR),
    .bank0_a_men    (dut.u_engine.u_work_bank0.u_macro.A_MEN),
    .bank0_a_ren    (dut.u_engine.u_work_bank0.u_macro.A_REN),
    .bank0_a_addr   (dut.u_engine.u_work_bank0.u_macro.A_ADDR),
    .bank0_b_men    (dut.u_engine.u_work_bank0.u_macro.B_MEN),
    .bank0_b_wen    (dut.u_engine.u_work_bank0.u_macro.B_WEN),
    .bank0_b_addr   (dut.u_engine.u_work_bank0.u_macro.B_ADDR),
    .bank1_a_men    (dut.u_engine.u_work_bank1.u_macro.A_MEN),
    .bank1_a_ren    (dut.u_engine.u_work_bank1.u_macro.A_REN),
    .bank1_a_addr   (dut.u_engine.u_work_bank1.u_macro.A_ADDR),
    .bank1_b_men    (dut.u_engine.u_work_bank1.u_macro.B_MEN),
    .bank1_b_wen    (dut.u_engine.u_work_bank1.u_macro.B_WEN),
    .bank1_b_addr   (dut.u_engine.u_work_bank1.u_macro.B_ADDR)
  );
`endif

`ifdef SURFACE_MONITOR
  surface_monitor u_surface_monitor (
    .clk              (clk),
    .cycle            (cycle),
    .gate_valid       (dut.gate_valid),
    .gate_ready       (dut.gate_ready),
    .gate_first       (dut.gate_first),
    .template_request (dut.template_request),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tlast     (m_axis_tlast)
  );
`endif

`ifdef FIFO_MONITOR
  fifo_monitor u_fifo_monitor (
    .framer_clk    (dut.u_framer.framer_clk),
    .cycle         (cycle),
    .fifo_count    (dut.u_framer.fifo_count),
    .sample_push   (dut.u_framer.sample_push),
    .start_accept  (dut.u_framer.start_accept),
    .sample_drop   (dut.u_framer.sample_drop),
    .start_dropped (dut.u_framer.start_dropped)
  );
`endif

`ifdef RESET_MONITOR
  reset_x_monitor u_reset_x_monitor (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .s_axis_tready (s_axis_tready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .hreadyout     (hreadyout),
    .hresp         (hresp)
  );
`endif

  // ===========================================================================
  // Output words
  // ===========================================================================

  logic [31:0] expected_data  [EXPECT_DEPTH];
  logic [1:0]  expected_flags [EXPECT_DEPTH];
  int          expected_count = 0;
  int          received_count = 0;
  int          output_misses  = 0;
  int          bench_errors   = 0;

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (received_count >= expected_count) begin
        if (output_misses < 8)
          $display("OUTPUT MISS  word %0d: 0x%08h user %b last %b not expected", received_count,
                   m_axis_tdata, m_axis_tuser, m_axis_tlast);
        output_misses++;
      end else if (m_axis_tdata !== expected_data[received_count]
                   || {m_axis_tlast, m_axis_tuser} !== expected_flags[received_count]) begin
        if (output_misses < 8)
          $display("OUTPUT MISS  word %0d: 0x%08h user %b last %b, expected 0x%08h user %b last %b",
                   received_count, m_axis_tdata, m_axis_tuser, m_axis_tlast,
                   expected_data[received_count], expected_flags[received_count][0],
                   expected_flags[received_count][1]);
        output_misses++;
      end
      received_count++;
    end
  end

  // ===========================================================================
  // AHB master
  // ===========================================================================

  logic [31:0] memory_shadow [1024];
  bit          bus_busy = 1'b0;
  int          ahb_errors = 0;

  task automatic hclk_step();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  task automatic bus_lock();
    while (bus_busy)
      hclk_step();
    bus_busy = 1'b1;
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error);
    int waits;
    bus_lock();
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = 3'b010;
    hclk_step();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waits  = 0;
    while (hreadyout !== 1'b1 && waits < AHB_WAIT_MAX) begin
      waits++;
      hclk_step();
    end
    read_data = hrdata;
    error     = (hresp !== 1'b0) || (waits >= AHB_WAIT_MAX);
    hclk_step();
    bus_busy = 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    transfer(1'b1, address, data, unused, error);
    if (error) begin
      $display("AHB MISS  write 0x%03h failed", address);
      ahb_errors++;
    end
    if (address >= 12'h400)
      memory_shadow[address[11:2]] = data;
  endtask

  task automatic ahb_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    bit          error;
    transfer(1'b0, address, 32'h0, data, error);
    if (error || ((data ^ expected) & mask) != 0) begin
      $display("AHB MISS  read 0x%03h gave 0x%08h (error %0d), expected 0x%08h", address, data, error, expected);
      ahb_errors++;
    end
  endtask

  // ===========================================================================
  // Template traffic during a decision
  // ===========================================================================

  // Starts once the locator has accepted the given gate of the next pulse.
  // Each access reads a template word and writes the same value back, so the
  // pulse's result does not depend on the order of the accesses.
  int gate_index  = -1;
  int gate_pulses = 0;

  always @(posedge clk) begin
    if (dut.gate_valid === 1'b1 && dut.gate_ready === 1'b1) begin
      if (dut.gate_first) begin
        gate_index  <= 0;
        gate_pulses <= gate_pulses + 1;
      end else begin
        gate_index <= gate_index + 1;
      end
    end
  end

  task automatic template_traffic(input int start_gate, input int accesses);
    int          pulses_before;
    logic [11:0] address;
    pulses_before = gate_pulses;
    wait (gate_pulses > pulses_before && gate_index >= start_gate);
    $display("TRAFFIC  start at cycle %0d, gate %0d", cycle, gate_index);
    for (int k = 0; k < accesses; k++) begin
      address = 12'(12'h400 + 4 * ((k * 37) % 256));
      ahb_read(address, memory_shadow[address[11:2]], 32'hFFFF_FFFF);
      ahb_write(address, memory_shadow[address[11:2]]);
    end
    $display("TRAFFIC  end at cycle %0d", cycle);
  endtask

  // ===========================================================================
  // Output pauses
  // ===========================================================================

  // Each pause holds m_axis_tready low once its trigger has passed: a number
  // of cycles after the engine takes a given block, or after the locator
  // accepts a given gate of a given pulse (index bits 31:16, counted from 1).
  // Pauses run one after another in stimulus order.
  localparam int PAUSE_LIMIT = 256;

  int pause_trigger [PAUSE_LIMIT];
  int pause_index   [PAUSE_LIMIT];
  int pause_delay   [PAUSE_LIMIT];
  int pause_length  [PAUSE_LIMIT];
  int pauses_queued = 0;
  int pauses_done   = 0;
  int block_takes   = 0;

  always @(posedge clk)
    if (dut.block_take === 1'b1)
      block_takes <= block_takes + 1;

  initial begin
    int k;
    forever begin
      wait (pauses_queued > pauses_done);
      k = pauses_done;
      if (pause_trigger[k] == 0)
        wait (block_takes >= pause_index[k]);
      else
        wait (gate_pulses > pause_index[k][31:16]
              || (gate_pulses == pause_index[k][31:16] && gate_index >= pause_index[k][15:0]));
      repeat (pause_delay[k]) @(posedge clk);
      #(DRIVE_DELAY);
      if (pause_trigger[k] == 0)
        $display("PAUSE  %0d cycles from cycle %0d after block take %0d plus %0d", pause_length[k], cycle,
                 pause_index[k], pause_delay[k]);
      else
        $display("PAUSE  %0d cycles from cycle %0d after gate %0d of pulse %0d plus %0d", pause_length[k],
                 cycle, pause_index[k][15:0], pause_index[k][31:16], pause_delay[k]);
      m_axis_tready = 1'b0;
      repeat (pause_length[k]) @(posedge clk);
      #(DRIVE_DELAY);
      m_axis_tready = 1'b1;
      pauses_done++;
    end
  end

  // ===========================================================================
  // Resets
  // ===========================================================================

  // The compute reset is released away from a clk edge and the fabric reset
  // just after an hclk edge, as the fabric does.
  task automatic apply_reset(input bit compute, input bit fabric, input int hclk_cycles);
    hclk_step();
    if (compute)
      rst_n = 1'b0;
    if (fabric)
      hresetn = 1'b0;
    repeat (hclk_cycles) @(posedge hclk);
    #(DRIVE_DELAY);
    if (fabric)
      hresetn = 1'b1;
    if (compute) begin
      @(negedge clk);
      rst_n = 1'b1;
    end
  endtask

  // ===========================================================================
  // Stimulus player
  // ===========================================================================

  task automatic clk_step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  int sample_interval = 1;

  task automatic send_sample(input logic [31:0] data, input logic [1:0] flags);
    s_axis_tdata  = data;
    s_axis_tuser  = flags[0];
    s_axis_tlast  = flags[1];
    s_axis_tvalid = 1'b1;
    do
      @(posedge clk);
    while (s_axis_tready !== 1'b1);
    #(DRIVE_DELAY);
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = 1'b0;
    s_axis_tlast  = 1'b0;
    repeat (sample_interval - 1) clk_step();
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (received_count < expected_count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (received_count < expected_count) begin
      $display("DRAIN MISS  %0d of %0d words after %0d cycles", received_count, expected_count, limit);
      bench_errors++;
    end
  endtask

  string stimulus_path;
  int    stimulus_file;
  int    limit_us = 2000;

  initial begin
    void'($value$plusargs("limit_us=%d", limit_us));
    #(1000.0 * limit_us);
    $display("BENCH TIMEOUT  at %0t, cycle %0d, %0d of %0d words", $time, cycle, received_count, expected_count);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int          op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    int          items;
    int          line;
    bit          finished;
    int          reset_hclk;
    int          traffic_gate;
    int          traffic_accesses;

    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      $display("BENCH ERROR  no +stimulus");
      $finish;
    end
    stimulus_file = $fopen(stimulus_path, "r");
    if (stimulus_file == 0) begin
      $display("BENCH ERROR  cannot open %s", stimulus_path);
      $finish;
    end

    // Both resets start high and fall after a few cycles. A reset that is
    // low from time zero gives Verilator, whose registers start at zero, no
    // falling edge, and the asynchronous resets would never act.
    if (!$value$plusargs("reset_hclk=%d", reset_hclk))
      reset_hclk = 16;
    repeat (4) hclk_step();
    expected_data[0]  = RESET_RECORD;
    expected_flags[0] = 2'b11;
    expected_count    = 1;
    apply_reset(1'b1, 1'b1, reset_hclk);
    repeat (50) clk_step();

    line     = 0;
    finished = 0;
    while (!finished) begin
      items = $fscanf(stimulus_file, "%h %h %h %h\n", op, a, b, c);
      line++;
      if (items != 4) begin
        $display("BENCH ERROR  line %0d of %s unparsed", line, stimulus_path);
        bench_errors++;
        op = OP_END;
      end

      case (op)
        OP_WRITE:   ahb_write(a[11:0], b);
        OP_READ:    ahb_read(a[11:0], b, c);
        OP_STROBE: begin
          @(posedge clk);
          #(DRIVE_DELAY);
          pulse_strobe = 1'b1;
          clk_step();
          pulse_strobe = 1'b0;
        end
        OP_SAMPLE:  send_sample(a, b[1:0]);
        OP_EXPECT: begin
          expected_data[expected_count]  = a;
          expected_flags[expected_count] = b[1:0];
          expected_count++;
        end
        OP_WAIT:    repeat (a) clk_step();
        OP_TRAFFIC: begin
          traffic_gate     = a;
          traffic_accesses = b;
          fork
            template_traffic(traffic_gate, traffic_accesses);
          join_none
        end
        OP_DRAIN:   drain(a);
        OP_RESET:   apply_reset(a[0], a[1], b);
        OP_PACE:    sample_interval = (a == 0) ? 1 : a;
        OP_PAUSE: begin
          if (pauses_queued < PAUSE_LIMIT) begin
            pause_trigger[pauses_queued] = a;
            pause_index[pauses_queued]   = b;
            pause_delay[pauses_queued]   = c[31:16];
            pause_length[pauses_queued]  = c[15:0];
            pauses_queued++;
          end else begin
            $display("BENCH ERROR  more than %0d pauses", PAUSE_LIMIT);
            bench_errors++;
          end
        end
        OP_END:     finished = 1;
        default: begin
          $display("BENCH ERROR  line %0d: operation %0h", line, op);
          bench_errors++;
          finished = 1;
        end
      endcase
    end

    drain(1000);
    repeat (20) clk_step();
    $display("OUTPUT  %0d of %0d words, %0d misses", received_count, expected_count, output_misses);
    $display("AHB  %0d misses", ahb_errors);
    if (pauses_queued != 0)
      $display("PAUSE  %0d of %0d done", pauses_done, pauses_queued);
    if (bench_errors == 0 && output_misses == 0 && ahb_errors == 0 && received_count == expected_count)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
