// ---------------------------------------------------------------------------
// gates_tb.sv   Top with and without idle gates in lockstep
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module gates_tb #(
  parameter int BUTTERFLIES = 1
);

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  localparam realtime RESET_NS   = 160.0;
  localparam int      RESET_HCLK = 16;

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b1;
  logic hresetn = 1'b1;

  initial begin
    #(1.3);
    forever #(3.65) clk = ~clk;
  end

  // The fabric clock starts at a phase drawn from the seed, so that seeds
  // meet the crossings at different alignments.
  initial begin
    #(real'($urandom_range(100, 9900)) / 1000.0);
    forever #(5.0) hclk = ~hclk;
  end

  // ===========================================================================
  // Designs under test
  // ===========================================================================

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
  logic        hready;

  logic        gated_s_axis_tready;
  logic [31:0] gated_m_axis_tdata;
  logic        gated_m_axis_tvalid;
  logic        gated_m_axis_tuser;
  logic        gated_m_axis_tlast;
  logic        gated_hreadyout;
  logic        gated_hresp;
  logic [31:0] gated_hrdata;
  logic [7:0]  gated_scan_out;

  logic        open_s_axis_tready;
  logic [31:0] open_m_axis_tdata;
  logic        open_m_axis_tvalid;
  logic        open_m_axis_tuser;
  logic        open_m_axis_tlast;
  logic        open_hreadyout;
  logic        open_hresp;
  logic [31:0] open_hrdata;
  logic [7:0]  open_scan_out;

  // Both copies see the bus ready of the gated copy. A difference in
  // hreadyout fails the run in the cycle it appears, before it can steer
  // the two copies apart.
  assign hready = gated_hreadyout;

  harlech_pcp #(.BUTTERFLIES(BUTTERFLIES)) dut_gated (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (gated_s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .pulse_strobe  (pulse_strobe),
    .m_axis_tdata  (gated_m_axis_tdata),
    .m_axis_tvalid (gated_m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (gated_m_axis_tuser),
    .m_axis_tlast  (gated_m_axis_tlast),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (gated_hreadyout),
    .hresp         (gated_hresp),
    .hrdata        (gated_hrdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (gated_scan_out)
  );

  harlech_pcp_open #(.BUTTERFLIES(BUTTERFLIES)) dut_open (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (open_s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .pulse_strobe  (pulse_strobe),
    .m_axis_tdata  (open_m_axis_tdata),
    .m_axis_tvalid (open_m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (open_m_axis_tuser),
    .m_axis_tlast  (open_m_axis_tlast),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (open_hreadyout),
    .hresp         (open_hresp),
    .hrdata        (open_hrdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (open_scan_out)
  );

  // ===========================================================================
  // Run control and counts
  // ===========================================================================

  longint cycle_limit = 1_000_000;
  logic   measuring   = 1'b0;
  logic   filled      = 1'b0;
  longint cycle       = 0;
  longint hclk_cycle  = 0;

  longint beats;
  longint words;
  longint strobes;
  longint pulses;
  longint commits;
  longint hold_off_commits;
  longint accesses;
  longint errors;
  longint compute_resets;
  longint fabric_resets;

  task automatic finish_run(input logic passed);
    $display("COUNT cycles %0d  beats %0d  words %0d  strobes %0d  pulses %0d",
             cycle, beats, words, strobes, pulses);
    $display("COUNT commits %0d  hold-off commits %0d  accesses %0d  errors %0d",
             commits, hold_off_commits, accesses, errors);
    $display("COUNT compute resets %0d  fabric resets %0d", compute_resets, fabric_resets);
    if (passed)
      $display("GATES PASS");
    else
      $display("GATES FAIL");
    $finish;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("cycles=%d", cycle_limit));
  end

  always @(posedge clk) begin
    if (measuring) begin
      cycle++;
      if (gated_m_axis_tvalid && m_axis_tready)
        words++;
      if (s_axis_tvalid && gated_s_axis_tready)
        beats++;
    end
  end

  always @(posedge hclk) begin
    if (measuring) begin
      hclk_cycle++;
      if (hsel && hready && htrans[1])
        accesses++;
      if (gated_hresp && !gated_hreadyout)
        errors++;
    end
  end

  // ===========================================================================
  // Output comparison
  // ===========================================================================

  // Outputs change on their own clock's rising edge, so each is compared at
  // the falling edge, once a cycle, from the end of the power-up reset on.
  logic failed = 1'b0;

  task automatic compare(input string clock_name, input longint count, input string port,
                         input logic [31:0] gated_value, input logic [31:0] open_value);
    if (!failed && gated_value !== open_value) begin
      failed = 1'b1;
      $display("MISS  %s cycle %0d (%0t): %s gated %h open %h",
               clock_name, count, $realtime, port, gated_value, open_value);
      finish_run(1'b0);
    end
  endtask

  always @(negedge clk) begin
    if (measuring && {gated_s_axis_tready, gated_m_axis_tvalid, gated_m_axis_tdata, gated_m_axis_tuser,
                      gated_m_axis_tlast} !== {open_s_axis_tready, open_m_axis_tvalid, open_m_axis_tdata,
                                               open_m_axis_tuser, open_m_axis_tlast}) begin
      compare("clk", cycle, "s_axis_tready", 32'(gated_s_axis_tready), 32'(open_s_axis_tready));
      compare("clk", cycle, "m_axis_tvalid", 32'(gated_m_axis_tvalid), 32'(open_m_axis_tvalid));
      compare("clk", cycle, "m_axis_tdata",  gated_m_axis_tdata,       open_m_axis_tdata);
      compare("clk", cycle, "m_axis_tuser",  32'(gated_m_axis_tuser),  32'(open_m_axis_tuser));
      compare("clk", cycle, "m_axis_tlast",  32'(gated_m_axis_tlast),  32'(open_m_axis_tlast));
    end
  end

  always @(negedge hclk) begin
    if (measuring && {gated_hreadyout, gated_hresp, gated_hrdata} !== {open_hreadyout, open_hresp, open_hrdata}) begin
      compare("hclk", hclk_cycle, "hreadyout", 32'(gated_hreadyout), 32'(open_hreadyout));
      compare("hclk", hclk_cycle, "hresp",     32'(gated_hresp),     32'(open_hresp));
      compare("hclk", hclk_cycle, "hrdata",    gated_hrdata,         open_hrdata);
    end
  end

  // ===========================================================================
  // Idle gate shares
  // ===========================================================================

  // The gate's latch holds its enable through the high phase, so its value
  // at the rising edge tells whether the unit's clock has that edge.
  localparam int UNITS = 4;

  string  unit_name [UNITS] = '{"u_framer", "u_engine", "u_locator", "u_subtractor"};
  longint closed    [UNITS];
  longint closings  [UNITS];
  longint open_closed;
  logic   was_open  [UNITS] = '{default: 1'b1};

  always @(posedge clk) begin
    logic [UNITS-1:0] gate_open;
    if (measuring) begin
      gate_open = {dut_gated.u_subtractor.u_clock_gate.u_gate.enable_latch,
                   dut_gated.u_locator.u_clock_gate.u_gate.enable_latch,
                   dut_gated.u_engine.u_clock_gate.u_gate.enable_latch,
                   dut_gated.u_framer.u_clock_gate.u_gate.enable_latch};
      for (int unit = 0; unit < UNITS; unit++) begin
        if (!gate_open[unit]) begin
          closed[unit]++;
          if (was_open[unit])
            closings[unit]++;
        end
        was_open[unit] = gate_open[unit];
      end
      if (!(dut_open.u_subtractor.u_clock_gate.u_gate.enable_latch
            & dut_open.u_locator.u_clock_gate.u_gate.enable_latch
            & dut_open.u_engine.u_clock_gate.u_gate.enable_latch
            & dut_open.u_framer.u_clock_gate.u_gate.enable_latch))
        open_closed++;
    end
  end

  // ===========================================================================
  // Traffic episodes
  // ===========================================================================

  // Each episode sets the pace of every source, so that one run holds
  // bursts, stalls, idle stretches and reset storms.
  localparam int BURST = 0;
  localparam int STALL = 1;
  localparam int QUIET = 2;
  localparam int MIXED = 3;
  localparam int RESET = 4;

  int episode;
  int pulse_gap_limit;
  int ready_low_percent;
  int stall_per_mille;
  int stall_limit;
  int access_gap_limit;
  int fabric_reset_per_mille;
  int compute_reset_per_million;

  task automatic draw_episode();
    episode = $urandom_range(0, 9) < 2 ? RESET : $urandom_range(BURST, MIXED);
    case (episode)
      BURST: begin
        pulse_gap_limit           = 60;
        ready_low_percent         = 5;
        stall_per_mille           = 2;
        stall_limit               = 400;
        access_gap_limit          = 150;
        fabric_reset_per_mille    = 2;
        compute_reset_per_million = 0;
      end
      STALL: begin
        pulse_gap_limit           = 600;
        ready_low_percent         = 40;
        stall_per_mille           = 4;
        stall_limit               = 4000;
        access_gap_limit          = 400;
        fabric_reset_per_mille    = 2;
        compute_reset_per_million = 2;
      end
      QUIET: begin
        pulse_gap_limit           = 30000;
        ready_low_percent         = 0;
        stall_per_mille           = 1;
        stall_limit               = 100;
        access_gap_limit          = 3000;
        fabric_reset_per_mille    = 5;
        compute_reset_per_million = 1;
      end
      MIXED: begin
        pulse_gap_limit           = 3000;
        ready_low_percent         = 10;
        stall_per_mille           = 2;
        stall_limit               = 1500;
        access_gap_limit          = 800;
        fabric_reset_per_mille    = 5;
        compute_reset_per_million = 5;
      end
      default: begin
        pulse_gap_limit           = 1000;
        ready_low_percent         = 10;
        stall_per_mille           = 2;
        stall_limit               = 1000;
        access_gap_limit          = 300;
        fabric_reset_per_mille    = 40;
        compute_reset_per_million = 100;
      end
    endcase
  endtask

  initial begin
    draw_episode();
    forever begin
      repeat ($urandom_range(20_000, 150_000)) @(posedge clk);
      draw_episode();
    end
  end

  // ===========================================================================
  // Compute reset
  // ===========================================================================

  // rst_n is asynchronous, so it falls and rises at any point of the cycle,
  // and is held for the minimum length.
  // The power-up reset falls after the synchronizers have settled, so that
  // the reset reaches registers behind closed gates as an edge.
  initial begin
    #(30.0);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    wait (filled);
    forever begin
      @(negedge clk);
      if ($urandom_range(0, 999_999) < compute_reset_per_million) begin
        #(real'($urandom_range(0, 7299)) / 1000.0);
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        compute_resets++;
      end
    end
  end

  // ===========================================================================
  // Output ready
  // ===========================================================================

  initial begin
    forever begin
      @(negedge clk);
      if ($urandom_range(0, 999) < stall_per_mille) begin
        m_axis_tready = 1'b0;
        repeat ($urandom_range(1, stall_limit)) @(negedge clk);
        m_axis_tready = 1'b1;
      end else begin
        m_axis_tready = $urandom_range(0, 99) >= ready_low_percent;
      end
    end
  end

  // ===========================================================================
  // Sample source
  // ===========================================================================

  function automatic logic [31:0] draw_sample();
    if ($urandom_range(0, 9) == 0)
      return $urandom;
    return {16'($urandom_range(0, 8191)) - 16'd4096, 16'($urandom_range(0, 8191)) - 16'd4096};
  endfunction

  function automatic int draw_length();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 10) return 1;
    if (pick < 45) return $urandom_range(2, 64);
    if (pick < 75) return $urandom_range(65, 400);
    if (pick < 95) return $urandom_range(401, 1500);
    return $urandom_range(1501, 5000);
  endfunction

  // The beat is offered at a falling edge and held until ready, which is
  // stable from the falling edge to the rising edge that takes the beat.
  // Between beats the other fields carry noise.
  task automatic offer(input logic first, input logic last);
    s_axis_tdata  = draw_sample();
    s_axis_tuser  = first;
    s_axis_tlast  = last;
    s_axis_tvalid = 1'b1;
    while (gated_s_axis_tready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = 1'($urandom_range(0, 1));
    s_axis_tlast  = 1'($urandom_range(0, 1));
    s_axis_tdata  = $urandom;
  endtask

  task automatic strobe();
    pulse_strobe = 1'b1;
    @(negedge clk);
    pulse_strobe = 1'b0;
    strobes++;
  endtask

  // Spacing 0 offers a beat in every cycle, 12 one in 13 cycles like the
  // DDC, and -1 a random spacing of up to 20 cycles.
  task automatic send_pulse();
    int   length;
    int   spacing;
    logic tlast_at_end;
    length       = draw_length();
    tlast_at_end = $urandom_range(0, 3) != 0;
    case ($urandom_range(0, 2))
      0:       spacing = 0;
      1:       spacing = 12;
      default: spacing = -1;
    endcase
    for (int index = 0; index < length; index++) begin
      if (index > 0)
        repeat (spacing < 0 ? $urandom_range(0, 20) : spacing) @(negedge clk);
      offer(index == 0, tlast_at_end && index == length - 1);
    end
    pulses++;
  endtask

  initial begin
    int pick;
    wait (measuring);
    forever begin
      repeat ($urandom_range(0, 4) == 0 ? 0 : $urandom_range(1, pulse_gap_limit)) @(negedge clk);
      pick = $urandom_range(0, 99);
      if (pick < 82) begin
        strobe();
        repeat ($urandom_range(0, 12)) @(negedge clk);
        send_pulse();
      end else if (pick < 90) begin
        send_pulse();
      end else if (pick < 95) begin
        strobe();
      end else begin
        repeat ($urandom_range(1, 20)) offer(1'b0, 1'($urandom_range(0, 1)));
      end
    end
  end

  // ===========================================================================
  // AHB master
  // ===========================================================================

  localparam logic [11:0] ADDRESS_CTRL       = 12'h004;
  localparam logic [11:0] ADDRESS_IFFT_MASK  = 12'h008;
  localparam logic [11:0] ADDRESS_WIN_START  = 12'h00C;
  localparam logic [11:0] ADDRESS_WIN_OFFSET = 12'h010;
  localparam logic [11:0] ADDRESS_WIN_WIDTH  = 12'h014;
  localparam logic [11:0] ADDRESS_THRESHOLD0 = 12'h018;
  localparam logic [11:0] ADDRESS_STATUS     = 12'h024;
  localparam logic [11:0] ADDRESS_COMMIT     = 12'h028;
  localparam logic [11:0] ADDRESS_TEMPLATE   = 12'h400;
  localparam logic [11:0] ADDRESS_REPLICA    = 12'h800;
  localparam int          WAIT_LIMIT         = 4000;

  // The master moves 1 ns after each rising edge and reads hready at the
  // falling edge before the next one.
  task automatic next_cycle(output logic ready);
    @(negedge hclk);
    ready = hready;
    @(posedge hclk);
    #(1.0);
  endtask

  task automatic wait_ready();
    logic ready;
    int   waits;
    waits = 0;
    do begin
      next_cycle(ready);
      waits++;
      if (waits > WAIT_LIMIT) begin
        $display("MISS  hclk cycle %0d (%0t): hreadyout low for %0d cycles", hclk_cycle, $realtime, WAIT_LIMIT);
        finish_run(1'b0);
      end
    end while (!ready);
  endtask

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        input logic [2:0] size = 3'b010);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = size;
    hwdata = $urandom;
    wait_ready();
    hsel   = 1'($urandom_range(0, 1));
    htrans = {1'b0, 1'($urandom_range(0, 1))};
    haddr  = 12'($urandom);
    hwrite = 1'($urandom_range(0, 1));
    hwdata = data;
    wait_ready();
    hsel   = 1'b0;
    htrans = 2'b00;
  endtask

  task automatic idle(input int count);
    logic ready;
    repeat (count) next_cycle(ready);
  endtask

  // ENABLE is drawn unless given as 0 or 1
  task automatic commit_control(input int enable = -1);
    logic [31:0] control;
    control    = $urandom_range(0, 3) == 0 ? $urandom : 32'd0;
    control[0] = enable < 0 ? $urandom_range(0, 9) != 0 : enable[0];
    control[1] = 1'($urandom_range(0, 1));
    control[2] = 1'($urandom_range(0, 1));
    control[3] = 1'($urandom_range(0, 1));
    access(1'b1, ADDRESS_CTRL, control);
    access(1'b1, ADDRESS_COMMIT, $urandom);
    commits++;
    if (control[3])
      hold_off_commits++;
  endtask

  // A window that ends on the first gate of a block makes the locator
  // settle its releases while the engine is between blocks. Only a first
  // set takes WIN_START, so the search is restarted with strobes under a
  // cleared ENABLE.
  task automatic place_window();
    int width;
    width = $urandom_range(3, 128);
    access(1'b1, ADDRESS_WIN_WIDTH, width);
    access(1'b1, ADDRESS_WIN_START, 192 * $urandom_range(1, 6) - width + $urandom_range(0, 2));
    commit_control(0);
    idle($urandom_range(100, 2000));
    commit_control(1);
  endtask

  task automatic write_setting();
    case ($urandom_range(0, 5))
      0: access(1'b1, ADDRESS_IFFT_MASK,  $urandom_range(0, 3) == 0 ? $urandom : 32'h0000_00FF);
      1: access(1'b1, ADDRESS_WIN_START,  $urandom_range(0, 1500));
      2: access(1'b1, ADDRESS_WIN_OFFSET, $urandom_range(0, 64));
      3: access(1'b1, ADDRESS_WIN_WIDTH,  $urandom_range(0, 255));
      default:
        access(1'b1, ADDRESS_THRESHOLD0 + 12'(4 * $urandom_range(0, 2)),
               $urandom_range(0, 3) == 0 ? $urandom : $urandom_range(0, 16'h4000));
    endcase
    if ($urandom_range(0, 1) == 0) begin
      access(1'b1, ADDRESS_COMMIT, $urandom);
      commits++;
    end
  endtask

  // A reset taken from a rising edge holds for exactly the minimum length
  task automatic fabric_reset();
    hsel    = 1'b0;
    htrans  = 2'b00;
    hresetn = 1'b0;
    repeat (RESET_HCLK) @(posedge hclk);
    #(1.0);
    hresetn = 1'b1;
    fabric_resets++;
  endtask

  task automatic fill_memories();
    for (int index = 0; index < 256; index++)
      access(1'b1, ADDRESS_TEMPLATE + 12'(4 * index), $urandom);
    for (int index = 0; index < 512; index++)
      access(1'b1, ADDRESS_REPLICA + 12'(4 * index), $urandom);
  endtask

  initial begin
    int pick;

    // Power-up
    #(30.0);
    hresetn = 1'b0;
    #(RESET_NS);
    @(posedge hclk);
    #(1.0);
    hresetn = 1'b1;
    repeat (4) @(posedge clk);
    measuring = 1'b1;
    idle(4);

    // Memories and first settings
    fill_memories();
    access(1'b1, ADDRESS_IFFT_MASK,  32'h0000_00FF);
    access(1'b1, ADDRESS_WIN_START,  $urandom_range(0, 200));
    access(1'b1, ADDRESS_WIN_OFFSET, $urandom_range(0, 32));
    access(1'b1, ADDRESS_WIN_WIDTH,  $urandom_range(1, 128));
    commit_control();
    filled = 1'b1;

    // Random accesses
    forever begin
      idle($urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, access_gap_limit));
      if ($urandom_range(0, 999) < fabric_reset_per_mille) begin
        fabric_reset();
        if ($urandom_range(0, 4) != 0)
          commit_control();
        continue;
      end
      pick = $urandom_range(0, 99);
      if (pick < 24)
        commit_control();
      else if (pick < 32)
        write_setting();
      else if (pick < 36)
        place_window();
      else if (pick < 46)
        access(1'b0, ADDRESS_STATUS, 32'd0);
      else if (pick < 52)
        access(1'b1, ADDRESS_STATUS, $urandom);
      else if (pick < 57)
        access(1'b0, 12'(4 * $urandom_range(0, 255)), 32'd0);
      else if (pick < 66)
        access(1'b1, ADDRESS_TEMPLATE + 12'(4 * $urandom_range(0, 255)), $urandom);
      else if (pick < 74)
        access(1'b0, ADDRESS_TEMPLATE + 12'(4 * $urandom_range(0, 255)), 32'd0);
      else if (pick < 83)
        access(1'b1, ADDRESS_REPLICA + 12'(4 * $urandom_range(0, 511)), $urandom);
      else if (pick < 91)
        access(1'b0, ADDRESS_REPLICA + 12'(4 * $urandom_range(0, 511)), 32'd0);
      else if (pick < 93)
        access(1'($urandom_range(0, 1)), 12'($urandom), $urandom, 3'($urandom_range(0, 1)));
      else if (pick < 95)
        access(1'($urandom_range(0, 1)), 12'($urandom) | 12'd1, $urandom);
    end
  end

  // ===========================================================================
  // End of run
  // ===========================================================================

  initial begin
    logic passed;
    wait (measuring);
    wait (cycle >= cycle_limit);
    passed = 1'b1;
    for (int unit = 0; unit < UNITS; unit++) begin
      $display("GATE  %-13s closed %5.1f %%  %0d closings", unit_name[unit],
               100.0 * real'(closed[unit]) / real'(cycle), closings[unit]);
      if (closed[unit] == 0) begin
        $display("MISS  %s gate never closed", unit_name[unit]);
        passed = 1'b0;
      end
    end
    if (open_closed != 0) begin
      $display("MISS  a gate of the open copy closed in %0d cycles", open_closed);
      passed = 1'b0;
    end
    if (words == 0 || accesses == 0) begin
      $display("MISS  no output word or no AHB access");
      passed = 1'b0;
    end
    finish_run(passed);
  end

endmodule
