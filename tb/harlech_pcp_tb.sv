// ---------------------------------------------------------------------------
// harlech_pcp_tb.sv   Self-checking testbench of the macro
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module harlech_pcp_tb;

  // -------------------------------------------------------------------------
  // Case operations
  // -------------------------------------------------------------------------

  localparam int OP_WRITE  = 1;
  localparam int OP_READ   = 2;
  localparam int OP_STROBE = 3;
  localparam int OP_SAMPLE = 4;
  localparam int OP_EXPECT = 5;
  localparam int OP_MASK   = 6;
  localparam int OP_WAIT   = 7;
  localparam int OP_SYNC   = 8;
  localparam int OP_INPUT  = 9;
  localparam int OP_READY  = 10;
  localparam int OP_RESET  = 11;
  localparam int OP_SCENE  = 12;
  localparam int OP_END    = 15;

  localparam int SCENE_MEMORY_SWEEP  = 1;
  localparam int SCENE_CONFIG_SWEEP  = 2;
  localparam int SCENE_FABRIC_FIRST  = 4;
  localparam int SCENE_COMPUTE_FIRST = 5;
  localparam int SCENE_RANDOM_START  = 6;
  localparam int SCENE_FIGURES       = 7;
  localparam int SCENE_PACKET_END    = 8;
  localparam int SCENE_STATUS_CUT    = 9;

  localparam int CASE_WORDS = 1 << 17;

  // -------------------------------------------------------------------------
  // Design constants
  // -------------------------------------------------------------------------

  localparam logic [11:0] ADDRESS_ID        = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL      = 12'h004;
  localparam logic [11:0] ADDRESS_WIN_START = 12'h00C;
  localparam logic [11:0] ADDRESS_LAST_REG  = 12'h020;
  localparam logic [11:0] ADDRESS_STATUS    = 12'h024;
  localparam logic [11:0] ADDRESS_COMMIT    = 12'h028;
  localparam logic [11:0] MEMORY_BASE       = 12'h400;
  localparam logic [11:0] TEMPLATE_FIRST    = 12'h400;
  localparam logic [11:0] REPLICA_FIRST     = 12'h800;
  localparam logic [31:0] ID_VALUE          = 32'h5043_5002;
  localparam logic [31:0] RESET_RECORD      = 32'h0010_0000;

  localparam int  CTRL_HOLD_OFF        = 3;
  localparam int  STATUS_MISSED        = 2;
  localparam int  STATUS_COMPUTE_RESET = 8;

  localparam int  RECORD_OVERRUN       = 17;
  localparam int  RECORD_OVERFLOW      = 18;
  localparam int  PULSE_SAMPLE_LIMIT   = 65535;
  localparam int  GATES_PER_BLOCK      = 192;
  localparam int  GATE_DIFFERENCES_SHOWN = 3;

  localparam real RESET_MINIMUM_NS     = 160.0;
  localparam real CONFIG_SETTLE_NS     = 200.0;
  localparam int  SHADOW_CYCLES        = 45;      // 40 in the specification, with margin
  localparam int  STATUS_CYCLES        = 40;
  localparam int  MEMORY_WAITS         = 12;
  localparam real DRIVE_DELAY_NS       = 1.0;
  localparam real EDGE_GUARD_NS        = 0.4;

  // Overrun margins around the pulse's first sample and first record word
  localparam int  OVERRUN_EARLY        = 2;
  localparam int  OVERRUN_LATE         = 4;
  localparam int  OVERRUN_OFFER        = 8;

  // -------------------------------------------------------------------------
  // Ports
  // -------------------------------------------------------------------------

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b1;
  logic [31:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic        s_axis_tuser  = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic        pulse_strobe  = 1'b0;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  logic        hclk          = 1'b0;
  logic        hresetn       = 1'b1;
  logic        hsel          = 1'b0;
  logic [11:0] haddr         = '0;
  logic [1:0]  htrans        = '0;
  logic        hwrite        = 1'b0;
  logic [2:0]  hsize         = 3'd2;
  logic [31:0] hwdata        = '0;
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  logic        scan_en       = 1'b0;
  logic        scan_mode     = 1'b0;
  logic [7:0]  scan_in       = '0;
  wire  [7:0]  scan_out;

  // Another slave on the bus drives hready during its own data phases
  logic        foreign_active = 1'b0;
  logic        foreign_ready  = 1'b1;

  assign hready = foreign_active ? foreign_ready : hreadyout;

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
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // -------------------------------------------------------------------------
  // Failure reporting
  // -------------------------------------------------------------------------

  int failures   = 0;
  bit keep_going = 1'b0;
  bit trace      = 1'b0;
  int failure_limit = 20;

  task automatic fail(input string reason);
    failures++;
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    if (!keep_going)
      $error("%s", reason);
    if (failures >= failure_limit) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $error("too many failures");
      $finish;
    end
  endtask

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  real     clk_period_ns  = 7.30;
  real     hclk_period_ns = 10.0;
  realtime clk_rise_time  = 0.0;
  realtime hclk_rise_time = 0.0;
  longint  clk_cycle      = 0;

  task automatic run_compute_clock(input real phase);
    #(phase);
    forever begin
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
      #(clk_period_ns / 2.0);
    end
  endtask

  task automatic run_fabric_clock(input real phase);
    #(phase);
    forever begin
      hclk_rise_time = $realtime;
      hclk = 1'b1;
      #(hclk_period_ns / 2.0);
      hclk = 1'b0;
      #(hclk_period_ns / 2.0);
    end
  endtask

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  // Keeps an asynchronous change clear of the next clk edge
  task automatic avoid_compute_edge();
    realtime since;
    since = $realtime - clk_rise_time;
    if (since < EDGE_GUARD_NS || since > clk_period_ns - EDGE_GUARD_NS)
      #(2.0 * EDGE_GUARD_NS);
  endtask

  task automatic avoid_fabric_edge();
    realtime since;
    since = $realtime - hclk_rise_time;
    if (since < EDGE_GUARD_NS || since > hclk_period_ns - EDGE_GUARD_NS)
      #(2.0 * EDGE_GUARD_NS);
  endtask

  // -------------------------------------------------------------------------
  // Reset tracking
  // -------------------------------------------------------------------------

  longint  rst_n_change_cycle  = 0;
  bit      compute_armed       = 1'b0;
  bit      fabric_armed        = 1'b0;
  realtime hresetn_fall_time   = -1.0;
  realtime config_ready_time   = 0.0;
  realtime commit_time         = -1.0;
  int      compute_resets      = 0;
  int      fabric_resets       = 0;

  always @(rst_n)
    rst_n_change_cycle = clk_cycle;

  function automatic longint compute_edges();
    return clk_cycle - rst_n_change_cycle + 1;
  endfunction

  // Compute domain out of reset and holding the shadow again
  function automatic bit compute_settled();
    return rst_n && (clk_cycle - rst_n_change_cycle >= SHADOW_CYCLES);
  endfunction

  // -------------------------------------------------------------------------
  // Run settings
  // -------------------------------------------------------------------------

  bit     junk_enable      = 1'b1;
  bit     respect_ready    = 1'b0;
  bit      hold_off          = 1'b0;
  realtime hold_off_settled  = 0.0;
  logic [3:0] shadow_ctrl    = '0;
  bit     random_start     = 1'b0;
  bit     powered          = 1'b0;
  int     input_interval   = 1;
  int     strobe_to_first  = 8;
  int     ready_mode       = 0;
  int     ready_percent    = 100;
  int     pause_longest    = 0;
  int     pause_spacing    = 0;

  // -------------------------------------------------------------------------
  // Input queue and bookkeeping
  // -------------------------------------------------------------------------

  typedef struct {
    bit          strobe;
    bit          ignored;
    bit          skip_config_wait;
    bit          early;
    bit          follow;
    logic [31:0] data;
    bit          tuser;
    bit          tlast;
    bit          no_packet;
  } input_item_t;

  typedef struct {
    longint first_cycle;
    int     offered;
    bit     open;
  } pulse_t;

  input_item_t inputs[$];
  int          strobes_queued  = 0;
  pulse_t      pulses[$];
  longint      strobe_cycles[$];
  int          strobes_accepted = 0;
  longint      last_strobe_drive = -1000;
  bit          pulse_open       = 1'b0;
  longint      beats_accepted   = 0;
  longint      beats_lost       = 0;

  // Driven beat, kept for the acceptance check at the next edge
  bit          driven_tuser     = 1'b0;
  bit          driven_tlast     = 1'b0;
  bit          driven_no_packet = 1'b0;
  bit          driven_ignored   = 1'b0;
  longint      next_beat_cycle  = 0;

  // -------------------------------------------------------------------------
  // Output expectation and bookkeeping
  // -------------------------------------------------------------------------

  typedef struct {
    logic [31:0] data;
    logic [31:0] mask;
    bit          tuser;
    bit          tlast;
    bit          run;
    int          run_limit;
    bit          run_exact;
    bit          run_zero;
    int          choice;
  } expect_t;

  expect_t expects[$];
  int      run_count       = 0;
  bit      in_record       = 1'b0;
  int      record_words    = 0;
  int      packet_gates    = 0;
  int      packet_differences = 0;

  // A packet that may come as either of two expected packets
  expect_t choice_words[2][$];
  int      choice_index    = 0;
  bit      choice_open     = 1'b0;
  bit      choice_alive[2];
  int      choice_taken[2] = '{0, 0};
  int      packets_closed  = 0;
  longint  words_out       = 0;
  longint  offer_cycle     = -1;
  pulse_t  record_pulse;
  bit      record_is_pulse = 1'b0;
  int      record_number   = 0;
  longint  block_cycles[$];

  // Workload figures
  longint  figure_pulse_cycles = -1;
  longint  figure_block_cycles = -1;
  int      figure_pulses       = 0;
  realtime figure_start_time   = -1.0;
  realtime figure_end_time     = -1.0;

  // Previous output state for the stability check
  bit          held_valid = 1'b0;
  logic [31:0] held_data;
  bit          held_user;
  bit          held_last;

  // -------------------------------------------------------------------------
  // Compute reset bookkeeping
  // -------------------------------------------------------------------------

  // Everything in flight is lost, so the bench forgets it as well
  task automatic note_compute_reset();
    compute_resets++;
    pulses.delete();
    strobe_cycles.delete();
    strobes_accepted    = 0;
    pulse_open          = 1'b0;
    in_record           = 1'b0;
    record_words        = 0;
    packet_gates        = 0;
    packet_differences  = 0;
    choice_open         = 1'b0;
    packets_closed      = 0;
    record_is_pulse     = 1'b0;
    offer_cycle         = -1;
    block_cycles.delete();
  endtask

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  task automatic assert_resets(input bit compute, input bit fabric);
    if (compute) begin
      avoid_compute_edge();
      rst_n = 1'b0;
    end
    if (fabric) begin
      avoid_fabric_edge();
      hresetn_fall_time = $realtime;
      hresetn = 1'b0;
      fabric_resets++;
      shadow_ctrl = '0;
      hold_off = 1'b0;
      hold_off_settled = 1.0e12;
    end
  endtask

  // hresetn is released just after an hclk edge, as the fabric does
  task automatic release_resets(input bit compute, input bit fabric);
    if (fabric) begin
      @(posedge hclk);
      #(DRIVE_DELAY_NS);
      hresetn = 1'b1;
      if (config_ready_time < $realtime + CONFIG_SETTLE_NS)
        config_ready_time = $realtime + CONFIG_SETTLE_NS;
      hold_off_settled = $realtime + CONFIG_SETTLE_NS;
    end
    if (compute) begin
      avoid_compute_edge();
      rst_n = 1'b1;
    end
  endtask

  task automatic apply_reset(input bit compute, input bit fabric, input real low_ns);
    realtime start;
    assert_resets(compute, fabric);
    start = $realtime;
    #(low_ns);
    if (compute && !fabric) begin
      avoid_compute_edge();
      rst_n = 1'b1;
    end else begin
      release_resets(compute, fabric);
    end
  endtask

  // -------------------------------------------------------------------------
  // Compute-side checks
  // -------------------------------------------------------------------------

  always @(posedge clk) begin
    longint edges;
    edges = compute_edges();

    if (!rst_n && edges >= 4)
      compute_armed <= 1'b1;

    if (compute_armed) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid}))
        fail("s_axis_tready or m_axis_tvalid unknown");
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tuser, m_axis_tlast, m_axis_tdata}))
        fail("m_axis word unknown while valid");

      if (!rst_n && edges >= 4) begin
        if (s_axis_tready !== 1'b0)
          fail("s_axis_tready high during compute reset");
        if (m_axis_tvalid !== 1'b0)
          fail("m_axis_tvalid high during compute reset");
      end else if (rst_n && edges <= 3) begin
        if (s_axis_tready !== 1'b0)
          fail($sformatf("s_axis_tready high at edge %0d after rst_n rose", edges));
        if (m_axis_tvalid !== 1'b0)
          fail($sformatf("m_axis_tvalid high at edge %0d after rst_n rose", edges));
      end else if (rst_n && !hold_off && $realtime >= hold_off_settled && s_axis_tready !== 1'b1) begin
        fail("s_axis_tready low out of compute reset with HOLD_OFF clear");
      end

      // A word offered and not taken stays until taken
      if (held_valid && rst_n && edges >= 6) begin
        if (m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid fell before the word was taken");
        else if (m_axis_tdata !== held_data || m_axis_tuser !== held_user || m_axis_tlast !== held_last)
          fail("m_axis word changed before it was taken");
      end

      if (m_axis_tvalid === 1'b1 && offer_cycle < 0)
        offer_cycle = clk_cycle;

      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
        take_word(m_axis_tdata, m_axis_tuser, m_axis_tlast);
    end

    // Words may still leave in the two edges after rst_n falls, so what is
    // in flight is forgotten only at the third
    if (!rst_n && edges == 3)
      note_compute_reset();

    held_valid = (m_axis_tvalid === 1'b1) && (m_axis_tready !== 1'b1);
    held_data  = m_axis_tdata;
    held_user  = m_axis_tuser;
    held_last  = m_axis_tlast;
  end

  // Outputs come from registers, so they change only at clock edges
  always @(s_axis_tready or m_axis_tvalid or m_axis_tdata or m_axis_tuser or m_axis_tlast) begin
    if (compute_armed && $realtime != clk_rise_time)
      fail("compute output changed between clk edges");
  end

  always @(hreadyout or hresp or hrdata) begin
    if (fabric_armed && $realtime != hclk_rise_time && $realtime != hresetn_fall_time)
      fail("AHB output changed between hclk edges");
  end

  // -------------------------------------------------------------------------
  // Output checker
  // -------------------------------------------------------------------------

  function automatic bit strobe_between(input longint low, input longint high);
    foreach (strobe_cycles[i])
      if (strobe_cycles[i] >= low && strobe_cycles[i] <= high)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic take_word(input logic [31:0] data, input bit tuser, input bit tlast);
    expect_t     item;
    logic [31:0] expected;
    logic [31:0] other_expected;
    logic [31:0] mask;
    bit          reset_record;

    words_out++;
    if (trace)
      $display("%0t m_axis %08h user %0d last %0d", $time, data, tuser, tlast);

    // Either of two packets, compared side by side
    if (!choice_open && packet_gates == 0 && !in_record && expects.size() > 0 && expects[0].choice == 1) begin
      for (int k = 0; k < 2; k++) begin
        choice_words[k].delete();
        while (expects.size() > 0 && expects[0].choice == k + 1)
          choice_words[k].push_back(expects.pop_front());
        choice_alive[k] = 1'b1;
      end
      if (choice_words[0].size() != choice_words[1].size())
        fail("the two expected packets differ in length");
      choice_index = 0;
      choice_open  = 1'b1;
    end

    if (!choice_open && expects.size() == 0) begin
      fail($sformatf("unexpected output word %08h user %0d last %0d", data, tuser, tlast));
      return;
    end

    // Run of gates of unknown length
    if (!choice_open && expects[0].run) begin
      if (!tuser) begin
        run_count++;
        if (run_count > expects[0].run_limit)
          fail($sformatf("gate run longer than %0d", expects[0].run_limit));
        if (expects[0].run_zero && data !== 32'd0)
          fail($sformatf("gate %0d of a run: %08h, expected 0", run_count - 1, data));
        count_gate(tlast);
        return;
      end
      if (run_count == 0)
        fail("gate run empty");
      if (expects[0].run_exact && run_count != expects[0].run_limit)
        fail($sformatf("gate run of %0d, expected %0d", run_count, expects[0].run_limit));
      void'(expects.pop_front());
      run_count = 0;
      if (expects.size() == 0) begin
        fail($sformatf("unexpected record word %08h", data));
        return;
      end
    end

    if (choice_open) begin
      if (choice_index >= choice_words[0].size()) begin
        fail($sformatf("output word %08h after the end of the expected packets", data));
        return;
      end
      item = choice_words[0][choice_index];
      other_expected = choice_words[1][choice_index].data;
      choice_index++;
    end else begin
      item = expects.pop_front();
    end
    expected = item.data;
    mask     = item.mask;

    if (tuser !== item.tuser || tlast !== item.tlast)
      fail($sformatf("word %0d of packet %0d: user %0d last %0d, expected user %0d last %0d",
                     packet_gates, packets_closed, tuser, tlast, item.tuser, item.tlast));

    // First record word: the timing flags come from what the ports saw
    reset_record = item.tuser && item.tlast && item.data == RESET_RECORD && !in_record;
    if (tuser && !in_record && !reset_record) begin
      bit definite;
      bit possible;
      if (pulses.size() == 0) begin
        fail("pulse record without a started pulse");
        record_is_pulse = 1'b0;
      end else begin
        record_pulse    = pulses.pop_front();
        record_is_pulse = 1'b1;
        record_number   = int'(data[15:0]);
        if (record_pulse.open)
          fail("pulse record before the pulse's last sample");
        if (packet_gates > record_pulse.offered)
          fail($sformatf("%0d gates from %0d samples", packet_gates, record_pulse.offered));
        expected[RECORD_OVERFLOW] = (packet_gates < record_pulse.offered) ||
                                    (record_pulse.offered > PULSE_SAMPLE_LIMIT);
        definite = strobe_between(record_pulse.first_cycle + OVERRUN_LATE,
                                  offer_cycle - OVERRUN_OFFER);
        possible = strobe_between(record_pulse.first_cycle - OVERRUN_EARLY, clk_cycle);
        expected[RECORD_OVERRUN] = definite;
        if (possible && !definite)
          mask[RECORD_OVERRUN] = 1'b0;
        other_expected[RECORD_OVERFLOW] = expected[RECORD_OVERFLOW];
        other_expected[RECORD_OVERRUN]  = expected[RECORD_OVERRUN];
      end
    end

    // Either packet may still be the one that comes, word by word
    if (choice_open) begin
      if (((data ^ expected) & mask) != 0)
        choice_alive[0] = 1'b0;
      if (((data ^ other_expected) & mask) != 0)
        choice_alive[1] = 1'b0;
      if (!choice_alive[0] && !choice_alive[1]) begin
        if (!tuser)
          packet_differences++;
        if (tuser)
          fail($sformatf("record word %0d of packet %0d: %08h, expected %08h or %08h (mask %08h)",
                         record_words, packets_closed, data, expected, other_expected, mask));
        else if (packet_differences <= GATE_DIFFERENCES_SHOWN)
          fail($sformatf("word %0d of packet %0d: %08h, expected %08h or %08h (mask %08h)",
                         packet_gates, packets_closed, data, expected, other_expected, mask));
      end
      expected = data;
    end

    // Gate differences after the first few of a packet are only counted
    if (((data ^ expected) & mask) != 0) begin
      if (!tuser)
        packet_differences++;
      if (tuser)
        fail($sformatf("record word %0d of packet %0d: %08h, expected %08h (mask %08h)",
                       record_words, packets_closed, data, expected, mask));
      else if (packet_differences <= GATE_DIFFERENCES_SHOWN)
        fail($sformatf("word %0d of packet %0d: %08h, expected %08h (mask %08h)",
                       packet_gates, packets_closed, data, expected, mask));
    end

    if (!tuser) begin
      count_gate(tlast);
    end else begin
      in_record = 1'b1;
      record_words++;
    end

    if (tlast) begin
      if (choice_open) begin
        if (choice_index != choice_words[0].size())
          fail($sformatf("packet %0d ended after %0d of %0d expected words", packets_closed,
                         choice_index, choice_words[0].size()));
        else if (choice_alive[0] || choice_alive[1])
          $display("packet %0d matches the %s of two expected packets", packets_closed,
                   choice_alive[0] ? "first" : "second");
        for (int k = 0; k < 2; k++)
          if (choice_alive[k])
            choice_taken[k]++;
        choice_open = 1'b0;
      end
      if (packet_differences > GATE_DIFFERENCES_SHOWN)
        fail($sformatf("packet %0d: %0d gates of %0d differ", packets_closed, packet_differences,
                       packet_gates));
      packet_differences = 0;
      if (record_is_pulse)
        close_packet();
      in_record       = 1'b0;
      record_words    = 0;
      packet_gates    = 0;
      record_is_pulse = 1'b0;
      block_cycles.delete();
    end
    offer_cycle = -1;
  endtask

  task automatic count_gate(input bit tlast);
    if (tlast)
      fail("tlast on a gate");
    if (packet_gates % GATES_PER_BLOCK == 0)
      block_cycles.push_back(clk_cycle);
    packet_gates++;
    offer_cycle = -1;
  endtask

  // The interval into block 1 includes the pulse's start, so the steady
  // state is taken from block 2 on
  task automatic close_packet();
    longint pulse_cycles;
    longint interval;
    longint longest;
    int     longest_block;
    packets_closed++;
    if (record_pulse.offered == 1024 && packet_gates == 1024) begin
      pulse_cycles = clk_cycle - record_pulse.first_cycle;
      figure_pulses++;
      if (pulse_cycles > figure_pulse_cycles)
        figure_pulse_cycles = pulse_cycles;
      longest       = -1;
      longest_block = -1;
      for (int b = 2; b < block_cycles.size(); b++) begin
        interval = block_cycles[b] - block_cycles[b - 1];
        if (interval > longest) begin
          longest       = interval;
          longest_block = b;
        end
      end
      if (longest > figure_block_cycles)
        figure_block_cycles = longest;
      $display("pulse %0d of 1024 gates: %0d cycles from first sample to last word, longest block interval %0d into block %0d",
               record_number, pulse_cycles, longest, longest_block);
    end
  endtask

  // -------------------------------------------------------------------------
  // Sample and strobe driver
  // -------------------------------------------------------------------------

  task automatic note_beat(input bit ready);
    if (!ready) begin
      beats_lost++;
      return;
    end
    beats_accepted++;
    if (driven_tuser) begin
      if (pulse_open)
        pulses[$].open = 1'b0;
      pulse_open = 1'b0;
      if (!driven_no_packet) begin
        pulse_t pulse;
        pulse.first_cycle = clk_cycle;
        pulse.offered     = 1;
        pulse.open        = !driven_tlast;
        pulses.push_back(pulse);
        pulse_open = !driven_tlast;
      end
    end else if (pulse_open) begin
      pulses[$].offered++;
      if (driven_tlast) begin
        pulses[$].open = 1'b0;
        pulse_open = 1'b0;
      end
    end
  endtask

  task automatic drive_junk_input();
    if (junk_enable) begin
      s_axis_tdata = $urandom;
      s_axis_tuser = ($urandom % 4) == 0;
      s_axis_tlast = ($urandom % 4) == 0;
    end else begin
      s_axis_tuser = 1'b0;
      s_axis_tlast = 1'b0;
    end
  endtask

  task automatic issue_input();
    input_item_t item;
    item = inputs[0];

    if (item.strobe) begin
      // Sampled at the fourth clk edge after rst_n rises, before the shadow
      // can have crossed, so the strobe must be ignored
      if (item.early) begin
        if (!rst_n || clk_cycle - rst_n_change_cycle < 3)
          return;
        if (clk_cycle - rst_n_change_cycle > 3)
          fail("strobe after rst_n missed its cycle");
      end else if (!item.ignored) begin
        if (!compute_settled())
          return;
        if (!item.skip_config_wait && clk_rise_time + clk_period_ns < config_ready_time)
          return;
      end
      void'(inputs.pop_front());
      strobes_queued--;
      if (item.skip_config_wait && commit_time >= 0.0)
        $display("strobe at %0.1f ns after the data phase of the last commit",
                 clk_rise_time + clk_period_ns - commit_time);
      pulse_strobe      = 1'b1;
      driven_ignored    = item.ignored;
      last_strobe_drive = clk_cycle;
      return;
    end

    if (clk_cycle < next_beat_cycle && !item.follow)
      return;
    if (item.tuser && clk_cycle < last_strobe_drive + strobe_to_first)
      return;

    void'(inputs.pop_front());
    s_axis_tdata     = item.data;
    s_axis_tvalid    = 1'b1;
    s_axis_tuser     = item.tuser;
    s_axis_tlast     = item.tlast;
    driven_tuser     = item.tuser;
    driven_tlast     = item.tlast;
    driven_no_packet = item.no_packet;
    next_beat_cycle  = clk_cycle + input_interval;
  endtask

  // A DDC that honours s_axis_tready holds its beat until it is taken
  bit beat_held = 1'b0;

  initial begin : input_driver
    forever begin
      @(posedge clk);
      beat_held = s_axis_tvalid && respect_ready && s_axis_tready !== 1'b1;
      if (s_axis_tvalid && !beat_held)
        note_beat(s_axis_tready === 1'b1);
      if (pulse_strobe && rst_n && !driven_ignored) begin
        strobe_cycles.push_back(clk_cycle);
        strobes_accepted++;
      end
      #(DRIVE_DELAY_NS);
      if (random_start)
        continue;
      pulse_strobe = 1'b0;
      if (beat_held)
        continue;
      s_axis_tvalid = 1'b0;
      drive_junk_input();
      if (inputs.size() > 0)
        issue_input();
    end
  end

  // -------------------------------------------------------------------------
  // Output ready driver
  // -------------------------------------------------------------------------

  int     pause_left   = 0;
  longint next_pause   = 0;
  bit     ready_manual = 1'b0;

  initial begin : ready_driver
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      if (random_start || ready_manual)
        continue;
      case (ready_mode)
        0: m_axis_tready = 1'b1;
        1: m_axis_tready = ($urandom % 100) < ready_percent;
        2: m_axis_tready = 1'b0;
        default: begin
          if (pause_left > 0) begin
            m_axis_tready = 1'b0;
            pause_left--;
          end else begin
            m_axis_tready = 1'b1;
            if (clk_cycle >= next_pause) begin
              pause_left = pause_longest - ($urandom % (pause_longest / 2 + 1));
              if (($urandom % 3) == 0)
                pause_left = pause_longest;
              next_pause = clk_cycle + pause_spacing + ($urandom % (pause_spacing / 4 + 1));
            end
          end
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // AHB master
  // -------------------------------------------------------------------------

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] data;
    logic [31:0] mask;
    int          response;
    bit          compare;
    bit          foreign;
    int          foreign_waits;
    int          wait_limit;
  } ahb_item_t;

  typedef struct {
    bit          done;
    bit          error;
    bit          aborted;
    logic [31:0] data;
    int          waits;
  } ahb_result_t;

  localparam int RESPONSE_OKAY   = 0;
  localparam int RESPONSE_ERROR  = 1;
  localparam int RESPONSE_EITHER = 2;

  ahb_item_t   ahb_items[$];
  ahb_result_t ahb_results[$];
  bit          ahb_running        = 1'b0;
  bit          ahb_release_fabric = 1'b0;
  event        ahb_address_event;
  longint      ahb_transfers      = 0;

  function automatic ahb_item_t ahb_item(input bit write, input logic [11:0] address,
                                         input logic [31:0] data, input int response);
    ahb_item_t item;
    item.write         = write;
    item.address       = address;
    item.size          = 3'd2;
    item.trans         = 2'b10;
    item.data          = data;
    item.mask          = '1;
    item.response      = response;
    item.compare       = !write;
    item.foreign       = 1'b0;
    item.foreign_waits = 0;
    item.wait_limit    = MEMORY_WAITS;
    return item;
  endfunction

  function automatic bit is_config_address(input logic [11:0] address);
    return (address >= ADDRESS_CTRL && address <= ADDRESS_LAST_REG) || address == ADDRESS_COMMIT;
  endfunction

  task automatic drive_bus_idle();
    if (junk_enable && ($urandom % 2) == 0) begin
      hsel   = $urandom % 2;
      htrans = hsel ? 2'($urandom % 2) : 2'($urandom);
      haddr  = $urandom;
      hwrite = $urandom;
      hsize  = $urandom;
    end else begin
      hsel   = 1'b0;
      htrans = 2'b00;
    end
  endtask

  task automatic drive_bus_address(input ahb_item_t item);
    hsel   = !item.foreign;
    haddr  = item.address;
    htrans = item.foreign ? 2'b10 : item.trans;
    hwrite = item.write;
    hsize  = item.size;
  endtask

  task automatic ahb_complete(input ahb_item_t item, input bit error, input logic [31:0] data,
                              input int waits, input int plain_waits);
    ahb_result_t result;
    string       name;
    bit          register_access;

    name = $sformatf("%s 0x%03h", item.write ? "write" : "read", item.address);
    register_access = item.address < MEMORY_BASE;

    if (item.response == RESPONSE_OKAY && error)
      fail($sformatf("%s: ERROR, expected OKAY", name));
    if (item.response == RESPONSE_ERROR && !error)
      fail($sformatf("%s: OKAY, expected ERROR", name));

    // An ERROR of "1 + 1" cycles is taken as at most one plain wait cycle
    // before the two ERROR cycles. An access cut by a compute reset may
    // wait any number of cycles.
    if (error && item.response == RESPONSE_ERROR) begin
      if (plain_waits > 1)
        fail($sformatf("%s: %0d wait cycles before ERROR", name, plain_waits));
    end else if (register_access) begin
      if (item.write && waits != 0)
        fail($sformatf("%s: %0d wait cycles, expected 0", name, waits));
      if (!item.write && waits != 1)
        fail($sformatf("%s: %0d wait cycles, expected 1", name, waits));
    end

    if (!item.write && !error && item.compare && ((data ^ item.data) & item.mask) != 0)
      fail($sformatf("%s: read %08h, expected %08h (mask %08h)", name, data, item.data, item.mask));

    if (item.write && is_config_address(item.address) && !error) begin
      if (config_ready_time < hclk_rise_time + CONFIG_SETTLE_NS)
        config_ready_time = hclk_rise_time + CONFIG_SETTLE_NS;
      if (item.address == ADDRESS_CTRL)
        shadow_ctrl = item.data[3:0];
      if (item.address == ADDRESS_COMMIT)
        commit_time = hclk_rise_time;
      if (item.address == ADDRESS_COMMIT && shadow_ctrl[CTRL_HOLD_OFF] != hold_off) begin
        hold_off         = shadow_ctrl[CTRL_HOLD_OFF];
        hold_off_settled = hclk_rise_time + CONFIG_SETTLE_NS;
      end
    end

    result.done    = 1'b1;
    result.error   = error;
    result.aborted = 1'b0;
    result.data    = data;
    result.waits   = waits;
    ahb_results.push_back(result);
    ahb_transfers++;
  endtask

  // Runs the queued items back to back, each address phase in the data
  // phase of the one before
  task automatic ahb_execute();
    ahb_item_t address_item;
    ahb_item_t data_item;
    bit        address_valid = 1'b0;
    bit        data_valid    = 1'b0;
    bit        error_first   = 1'b0;
    int        next          = 0;
    int        waits         = 0;
    int        plain_waits   = 0;
    bit        sampled_ready;
    bit        sampled_out;
    bit        sampled_resp;
    logic [31:0] sampled_data;

    ahb_results.delete();
    ahb_running = 1'b1;
    @(posedge hclk);
    #(DRIVE_DELAY_NS);

    forever begin
      if (ahb_release_fabric) begin
        hresetn = 1'b1;
        ahb_release_fabric = 1'b0;
        if (config_ready_time < $realtime + CONFIG_SETTLE_NS)
          config_ready_time = $realtime + CONFIG_SETTLE_NS;
        hold_off_settled = $realtime + CONFIG_SETTLE_NS;
      end

      if (!address_valid && next < ahb_items.size()) begin
        address_item  = ahb_items[next];
        address_valid = 1'b1;
        next++;
      end

      if (address_valid)
        drive_bus_address(address_item);
      else
        drive_bus_idle();

      if (data_valid && data_item.write && !data_item.foreign)
        hwdata = data_item.data;
      else if (junk_enable)
        hwdata = $urandom;

      foreign_active = data_valid && data_item.foreign;
      foreign_ready  = !foreign_active || waits >= data_item.foreign_waits;

      if (!address_valid && !data_valid)
        break;

      @(posedge hclk);
      sampled_ready = hready;
      sampled_out   = hreadyout;
      sampled_resp  = hresp;
      sampled_data  = hrdata;

      if (!hresetn) begin
        ahb_result_t result;
        result.done    = 1'b0;
        result.error   = 1'b0;
        result.aborted = 1'b1;
        result.data    = '0;
        result.waits   = waits;
        if (data_valid)
          ahb_results.push_back(result);
        while (ahb_results.size() < ahb_items.size())
          ahb_results.push_back(result);
        #(DRIVE_DELAY_NS);
        break;
      end

      if (data_valid) begin
        if (data_item.foreign) begin
          if (sampled_out !== 1'b1 || sampled_resp !== 1'b0)
            fail("slave not idle during another slave's data phase");
          if (sampled_ready) begin
            ahb_result_t result;
            result.done    = 1'b1;
            result.error   = 1'b0;
            result.aborted = 1'b0;
            result.data    = '0;
            result.waits   = waits;
            ahb_results.push_back(result);
            data_valid = 1'b0;
          end else begin
            waits++;
          end
        end else if (sampled_out !== 1'b1) begin
          if (sampled_out !== 1'b0 || $isunknown(sampled_resp))
            fail("hreadyout or hresp unknown");
          if (sampled_resp) begin
            if (error_first)
              fail("ERROR response with hreadyout low for two cycles");
            error_first = 1'b1;
          end else begin
            if (error_first)
              fail("hresp fell in the middle of an ERROR response");
            plain_waits++;
          end
          waits++;
          if (waits > data_item.wait_limit + 1 && waits > 1) begin
            fail($sformatf("%s 0x%03h: no response after %0d cycles",
                           data_item.write ? "write" : "read", data_item.address, waits));
            data_valid = 1'b0;
          end
        end else begin
          if (sampled_resp && !error_first)
            fail("ERROR response without its first cycle");
          if (!sampled_resp && error_first)
            fail("ERROR response ended with OKAY");
          if (!data_item.foreign && !sampled_resp && data_item.address >= MEMORY_BASE &&
              waits > data_item.wait_limit)
            fail($sformatf("%s 0x%03h: %0d wait cycles, limit %0d",
                           data_item.write ? "write" : "read", data_item.address, waits,
                           data_item.wait_limit));
          ahb_complete(data_item, sampled_resp, sampled_data, waits, plain_waits);
          data_valid = 1'b0;
        end
      end else if (fabric_armed) begin
        if (sampled_out !== 1'b1 || sampled_resp !== 1'b0)
          fail("hreadyout low or hresp high with no transfer");
      end

      if (sampled_ready && address_valid) begin
        -> ahb_address_event;
        if (address_item.trans[1] || address_item.foreign) begin
          data_item   = address_item;
          data_valid  = 1'b1;
          waits       = 0;
          plain_waits = 0;
          error_first = 1'b0;
        end else begin
          ahb_result_t result;
          result.done    = 1'b1;
          result.error   = 1'b0;
          result.aborted = 1'b0;
          result.data    = '0;
          result.waits   = 0;
          ahb_results.push_back(result);
        end
        address_valid = 1'b0;
      end

      #(DRIVE_DELAY_NS);
    end

    foreign_active = 1'b0;
    foreign_ready  = 1'b1;
    ahb_items.delete();
    ahb_running = 1'b0;
  endtask

  task automatic ahb_single(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input int response, input bit compare, input int wait_limit,
                            output ahb_result_t result);
    ahb_item_t item;
    item            = ahb_item(write, address, data, response);
    item.compare    = compare;
    item.wait_limit = wait_limit;
    ahb_items.delete();
    ahb_items.push_back(item);
    ahb_execute();
    result = ahb_results[0];
  endtask

  // Fabric side outside transfers and during its reset, judged once the
  // reset has seen an edge
  int fabric_low_edges = 0;

  always @(posedge hclk) begin
    if (!hresetn && !fabric_armed) begin
      fabric_low_edges++;
      if (fabric_low_edges >= 2)
        fabric_armed <= 1'b1;
    end
    if (fabric_armed) begin
      if ($isunknown({hreadyout, hresp}))
        fail("hreadyout or hresp unknown");
      if (!hresetn) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail("hreadyout low or hresp high during hresetn");
      end else if (!ahb_running) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail("hreadyout low or hresp high with no transfer");
      end
    end
  end

  initial begin : bus_idle_driver
    forever begin
      @(posedge hclk);
      #(DRIVE_DELAY_NS);
      if (!ahb_running && !random_start) begin
        drive_bus_idle();
        if (junk_enable)
          hwdata = $urandom;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Waiting
  // -------------------------------------------------------------------------

  longint sync_limit = 400000;

  // Each wait fails after sync_limit cycles without progress
  task automatic wait_inputs_sent();
    longint start;
    int     left;
    start = clk_cycle;
    left  = inputs.size();
    while (inputs.size() > 0) begin
      @(posedge clk);
      if (inputs.size() != left) begin
        start = clk_cycle;
        left  = inputs.size();
      end
      if (clk_cycle - start > sync_limit) begin
        fail($sformatf("%0d input items not sent", inputs.size()));
        finish_run();
      end
    end
    @(posedge clk);
    @(posedge clk);
  endtask

  task automatic wait_outputs(input int outstanding);
    longint start;
    longint seen;
    start = clk_cycle;
    seen  = words_out;
    while (expects.size() > outstanding) begin
      @(posedge clk);
      if (words_out != seen) begin
        start = clk_cycle;
        seen  = words_out;
      end
      if (clk_cycle - start > sync_limit) begin
        fail($sformatf("%0d output words not seen (after %0d words)", expects.size(), words_out));
        finish_run();
      end
    end
  endtask

  task automatic wait_compute_settled();
    ahb_result_t result;
    int          polls;
    polls = 0;
    forever begin
      ahb_single(1'b0, ADDRESS_STATUS, 0, RESPONSE_OKAY, 1'b0, MEMORY_WAITS, result);
      if (!result.data[STATUS_COMPUTE_RESET])
        break;
      polls++;
      if (polls > 100) begin
        fail("STATUS.COMPUTE_RESET stays set");
        finish_run();
      end
    end
  endtask

  task automatic wait_config_allowed();
    while (strobes_queued > 0 || clk_cycle < last_strobe_drive + 4)
      @(posedge clk);
  endtask

  // -------------------------------------------------------------------------
  // Expectation helpers
  // -------------------------------------------------------------------------

  task automatic push_expect(input logic [31:0] data, input bit tuser, input bit tlast);
    expect_t item;
    item.data      = data;
    item.mask      = '1;
    item.tuser     = tuser;
    item.tlast     = tlast;
    item.run       = 1'b0;
    item.run_limit = 0;
    item.run_exact = 1'b0;
    item.run_zero  = 1'b0;
    item.choice    = 0;
    expects.push_back(item);
  endtask

  task automatic push_input(input logic [31:0] data, input bit tuser, input bit tlast,
                            input bit no_packet, input bit follow = 1'b0);
    input_item_t item;
    item.strobe           = 1'b0;
    item.ignored          = 1'b0;
    item.skip_config_wait = 1'b0;
    item.early            = 1'b0;
    item.follow           = follow;
    item.data             = data;
    item.tuser            = tuser;
    item.tlast            = tlast;
    item.no_packet        = no_packet;
    inputs.push_back(item);
  endtask

  task automatic push_strobe(input bit ignored, input bit skip_config_wait, input bit early = 1'b0);
    input_item_t item;
    item.strobe           = 1'b1;
    item.ignored          = ignored || early;
    item.skip_config_wait = skip_config_wait;
    item.early            = early;
    item.follow           = 1'b0;
    item.data             = '0;
    item.tuser            = 1'b0;
    item.tlast            = 1'b0;
    item.no_packet        = 1'b0;
    inputs.push_back(item);
    strobes_queued++;
  endtask

  // -------------------------------------------------------------------------
  // Scene: reset in each cycle of a memory-window transfer
  // -------------------------------------------------------------------------

  // Word 0 of each memory is checked after every cut access, because an
  // access that lost its held address would land on address 0. The words
  // are restored afterwards, since the case may use them.
  logic [31:0] canary_values [3];
  logic [31:0] canary_saved [3];
  logic [11:0] canary_addresses [3] = '{TEMPLATE_FIRST, REPLICA_FIRST, REPLICA_FIRST | 12'h004};

  task automatic write_canaries();
    ahb_result_t result;
    foreach (canary_addresses[i]) begin
      ahb_single(1'b0, canary_addresses[i], 0, RESPONSE_OKAY, 1'b0, MEMORY_WAITS, result);
      canary_saved[i]  = result.data;
      canary_values[i] = $urandom;
      ahb_single(1'b1, canary_addresses[i], canary_values[i], RESPONSE_OKAY, 1'b0, MEMORY_WAITS, result);
    end
  endtask

  task automatic restore_canaries();
    ahb_result_t result;
    foreach (canary_addresses[i])
      ahb_single(1'b1, canary_addresses[i], canary_saved[i], RESPONSE_OKAY, 1'b0, MEMORY_WAITS, result);
  endtask

  task automatic check_canaries(input logic [11:0] address, input real offset);
    ahb_result_t result;
    foreach (canary_addresses[i]) begin
      ahb_single(1'b0, canary_addresses[i], 0, RESPONSE_OKAY, 1'b0, MEMORY_WAITS, result);
      if (result.data !== canary_values[i])
        fail($sformatf("memory word 0x%03h is %08h, expected %08h, after an access to 0x%03h cut %0.2f ns after its address phase",
                       canary_addresses[i], result.data, canary_values[i], address, offset));
    end
  endtask

  task automatic memory_cut(input bit is_read, input bit replica, input bit compute, input bit fabric,
                            input real offset);
    ahb_result_t result;
    ahb_result_t transfer;
    logic [11:0] address;
    logic [11:0] partner;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] partner_value;

    address   = replica ? (12'h804 | 12'((1 + $urandom % 255) << 3)) : (12'h400 | 12'((1 + $urandom % 255) << 2));
    partner   = address ^ 12'h004;
    old_value = $urandom;
    new_value = ~old_value;

    ahb_single(1'b1, address, old_value, RESPONSE_OKAY, 1'b0, MEMORY_WAITS, result);
    if (replica) begin
      ahb_single(1'b0, partner, 0, RESPONSE_OKAY, 1'b0, MEMORY_WAITS, result);
      partner_value = result.data;
    end

    ahb_items.delete();
    ahb_items.push_back(ahb_item(!is_read, address, is_read ? old_value : new_value, RESPONSE_EITHER));
    ahb_items[0].wait_limit = 400;
    fork
      ahb_execute();
      begin
        @(ahb_address_event);
        #(offset);
        apply_reset(compute, fabric, RESET_MINIMUM_NS);
        if (compute)
          push_expect(RESET_RECORD, 1'b1, 1'b1);
      end
    join
    transfer = ahb_results[0];

    wait_compute_settled();
    ahb_single(1'b0, address, 0, RESPONSE_OKAY, 1'b0, MEMORY_WAITS, result);
    if (is_read) begin
      if (result.data !== old_value)
        fail($sformatf("memory word 0x%03h changed by a read cut by a reset", address));
    end else if (transfer.done && !transfer.error) begin
      if (result.data !== new_value)
        fail($sformatf("memory write 0x%03h answered OKAY but not done (%08h)", address, result.data));
    end else if (result.data !== old_value && result.data !== new_value) begin
      fail($sformatf("memory word 0x%03h is %08h after a write cut by a reset, old %08h new %08h",
                     address, result.data, old_value, new_value));
    end
    if (replica) begin
      ahb_single(1'b0, partner, partner_value, RESPONSE_OKAY, 1'b1, MEMORY_WAITS, result);
    end
    check_canaries(address, offset);
    wait_outputs(0);
  endtask

  task automatic scene_memory_sweep(input int kinds, input int fine_steps);
    int checked;
    checked = 0;
    write_canaries();

    for (int kind = 1; kind <= 3; kind++) begin
      if (!kinds[kind - 1])
        continue;
      for (int step = 0; step < 40; step++) begin
        memory_cut(step[0], step[1], kind[0], kind[1], step * 3.37);
        checked++;
      end
    end

    // Writes cut by hresetn alone, in finer steps around the request
    for (int step = 0; step < fine_steps; step++) begin
      memory_cut(1'b0, step[0], 1'b0, 1'b1, 6.0 + step * 0.7);
      checked++;
    end
    restore_canaries();
    $display("memory sweep: %0d resets across memory-window transfers", checked);
  endtask

  // -------------------------------------------------------------------------
  // Scene: reset in each cycle of a configuration copy
  // -------------------------------------------------------------------------

  task automatic scene_config_sweep(input int kinds);
    ahb_result_t result;
    int          pulses_run;
    pulses_run = 0;

    // A strobe with ENABLE clear makes the next set a first one
    ahb_single(1'b1, ADDRESS_CTRL, 0, RESPONSE_OKAY, 1'b0, MEMORY_WAITS, result);
    ahb_single(1'b1, ADDRESS_COMMIT, 0, RESPONSE_OKAY, 1'b0, MEMORY_WAITS, result);
    push_strobe(1'b0, 1'b0);
    wait_inputs_sent();

    for (int kind = 1; kind <= 3; kind++) begin
      if (!kinds[kind - 1])
        continue;
      for (int step = 0; step < 24; step++) begin
        logic [31:0] before_value;
        logic [31:0] after_value;
        logic [31:0] ctrl_value;
        logic [31:0] start_value;
        bit          compute;
        bit          fabric;
        bit          enabled;
        real         offset;
        int          number;

        compute      = kind[0];
        fabric       = kind[1];
        offset       = step * 5.13;
        before_value = {29'd0, 2'($urandom), step[0] ? 1'b0 : 1'b1};
        after_value  = {29'd0, 2'($urandom), step[0] ? 1'b1 : 1'b0};

        ahb_single(1'b1, ADDRESS_WIN_START, 16, RESPONSE_OKAY, 1'b0, MEMORY_WAITS, result);
        ahb_single(1'b1, ADDRESS_CTRL, before_value, RESPONSE_OKAY, 1'b0, MEMORY_WAITS, result);
        ahb_single(1'b1, ADDRESS_COMMIT, 0, RESPONSE_OKAY, 1'b0, MEMORY_WAITS, result);
        #(300.0);

        // The reset cuts the write of CTRL, its commit or the copy behind it
        ahb_items.delete();
        ahb_items.push_back(ahb_item(1'b1, ADDRESS_CTRL, after_value, RESPONSE_OKAY));
        ahb_items.push_back(ahb_item(1'b1, ADDRESS_COMMIT, 0, RESPONSE_OKAY));
        fork
          ahb_execute();
          begin
            @(ahb_address_event);
            #(offset);
            apply_reset(compute, fabric, RESET_MINIMUM_NS);
            if (compute)
              push_expect(RESET_RECORD, 1'b1, 1'b1);
          end
        join

        wait_compute_settled();
        ahb_single(1'b0, ADDRESS_CTRL, 0, RESPONSE_OKAY, 1'b0, MEMORY_WAITS, result);
        ctrl_value = result.data;
        if (fabric && ctrl_value !== 0)
          fail($sformatf("CTRL is %08h after hresetn", ctrl_value));
        if (!fabric && ctrl_value !== after_value)
          fail($sformatf("CTRL is %08h after rst_n, expected %08h", ctrl_value, after_value));
        ahb_single(1'b0, ADDRESS_WIN_START, fabric ? 0 : 16, RESPONSE_OKAY, 1'b1, MEMORY_WAITS, result);
        start_value = fabric ? 0 : 16;
        ahb_single(1'b1, ADDRESS_STATUS, 32'h7, RESPONSE_OKAY, 1'b0, MEMORY_WAITS, result);

        // The copy is seen only through a strobe and a pulse of one zero sample
        enabled = ctrl_value[0];
        push_strobe(1'b0, 1'b0);
        push_input(32'h0, 1'b1, 1'b1, !enabled);
        wait_inputs_sent();
        number = strobes_accepted;
        repeat (STATUS_CYCLES + 20) @(posedge hclk);
        ahb_items.delete();
        ahb_items.push_back(ahb_item(1'b0, ADDRESS_STATUS, enabled ? 32'h0 : 32'h4, RESPONSE_OKAY));
        ahb_items[0].mask = 32'h7;
        ahb_execute();

        if (enabled) begin
          if (pulses_run % 3 == 0) begin
            push_expect(32'h0, 1'b0, 1'b0);
            push_expect(32'(number) | 32'h0001_0000, 1'b1, 1'b0);
            push_expect(32'h0, 1'b1, 1'b0);
            push_expect(32'h0, 1'b1, 1'b0);
            push_expect(32'h0, 1'b1, 1'b0);
            push_expect(start_value, 1'b1, 1'b1);
          end else begin
            apply_reset(1'b1, 1'b0, RESET_MINIMUM_NS);
            push_expect(RESET_RECORD, 1'b1, 1'b1);
            wait_compute_settled();
          end
          pulses_run++;
        end
        wait_outputs(0);
      end
    end
    $display("configuration sweep: %0d pulses started after resets", pulses_run);
  endtask

  // -------------------------------------------------------------------------
  // Scene: access in the first cycle after hresetn rises
  // -------------------------------------------------------------------------

  task automatic scene_fabric_first(input logic [11:0] memory_address);
    logic [31:0] value;
    for (int variant = 0; variant < 3; variant++) begin
      ahb_item_t item;
      #(($urandom % 10000) / 1000.0);
      assert_resets(1'b0, 1'b1);
      #(RESET_MINIMUM_NS);
      value = 32'h0000_1234 + variant;
      ahb_items.delete();
      case (variant)
        0: begin
          ahb_items.push_back(ahb_item(1'b1, ADDRESS_WIN_START, value, RESPONSE_OKAY));
          ahb_items.push_back(ahb_item(1'b0, ADDRESS_WIN_START, value, RESPONSE_OKAY));
        end
        1: begin
          value = 32'h5A00_0000 | 32'(memory_address);
          ahb_items.push_back(ahb_item(1'b1, memory_address, value, RESPONSE_OKAY));
          ahb_items.push_back(ahb_item(1'b0, memory_address, value, RESPONSE_OKAY));
          ahb_items.push_back(ahb_item(1'b0, ADDRESS_WIN_START, 0, RESPONSE_OKAY));
        end
        default: begin
          ahb_items.push_back(ahb_item(1'b0, ADDRESS_ID, ID_VALUE, RESPONSE_OKAY));
          ahb_items.push_back(ahb_item(1'b0, ADDRESS_CTRL, 0, RESPONSE_OKAY));
        end
      endcase
      @(posedge hclk);
      ahb_release_fabric = 1'b1;
      ahb_execute();
    end
  endtask

  // -------------------------------------------------------------------------
  // Scene: memory access in the first cycle after rst_n rises
  // -------------------------------------------------------------------------

  task automatic scene_compute_first(input logic [11:0] address, input int repetitions);
    ahb_result_t result;
    int          errors;
    errors = 0;
    for (int repetition = 0; repetition < repetitions; repetition++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      bit          is_read;
      ahb_result_t transfer;
      old_value = $urandom;
      new_value = ~old_value;
      is_read   = repetition[0];
      ahb_single(1'b1, address, old_value, RESPONSE_OKAY, 1'b0, MEMORY_WAITS, result);

      assert_resets(1'b1, 1'b0);
      #(RESET_MINIMUM_NS + ($urandom % 20000) / 1000.0);
      avoid_compute_edge();
      rst_n = 1'b1;
      push_expect(RESET_RECORD, 1'b1, 1'b1);

      ahb_single(!is_read, address, is_read ? old_value : new_value, RESPONSE_EITHER, 1'b1,
                 MEMORY_WAITS, transfer);
      if (transfer.error)
        errors++;

      wait_compute_settled();
      ahb_single(1'b0, address, 0, RESPONSE_OKAY, 1'b0, MEMORY_WAITS, result);
      if (is_read) begin
        if (result.data !== old_value)
          fail($sformatf("memory word 0x%03h changed by a read", address));
      end else if (!transfer.error && result.data !== new_value) begin
        fail($sformatf("memory write 0x%03h after rst_n answered OKAY but not done", address));
      end else if (transfer.error && result.data !== old_value) begin
        fail($sformatf("memory write 0x%03h after rst_n answered ERROR but took effect", address));
      end
      wait_outputs(0);
    end
    $display("first access after rst_n: %0d of %0d answered ERROR", errors, repetitions);
  endtask

  // -------------------------------------------------------------------------
  // Scene: compute reset around the transfer of a packet's last word
  // -------------------------------------------------------------------------

  task automatic scene_packet_end(input int offset);
    bit taken;
    ready_manual = 1'b1;

    // Hold the packet's last word
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      m_axis_tready = !(m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1);
      if (m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1 && expects.size() == 1)
        break;
    end
    repeat (2) begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
    end

    // Take it in one cycle and assert rst_n offset cycles from that cycle
    fork
      begin
        repeat (offset < 0 ? -offset : 0) begin
          @(posedge clk);
          #(DRIVE_DELAY_NS);
        end
        m_axis_tready = 1'b1;
        @(posedge clk);
        #(DRIVE_DELAY_NS);
        m_axis_tready = 1'b0;
      end
      begin
        repeat (offset > 0 ? offset : 0) begin
          @(posedge clk);
          #(DRIVE_DELAY_NS);
        end
        #(2.0);
        assert_resets(1'b1, 1'b0);
        #(RESET_MINIMUM_NS);
        avoid_compute_edge();
        rst_n = 1'b1;
      end
    join

    // A last word that the reset withdrew is no longer expected
    taken = expects.size() == 0;
    if (!taken)
      void'(expects.pop_front());
    push_expect(RESET_RECORD, 1'b1, 1'b1);
    ready_manual = 1'b0;
    wait_outputs(0);
    if (taken)
      $display("reset %0d cycles from the last word's transfer: word taken", offset);
    else
      $display("reset %0d cycles from the last word's transfer: word withdrawn", offset);
  endtask

  // -------------------------------------------------------------------------
  // Scene: fabric reset across the transfer of a status event
  // -------------------------------------------------------------------------

  // Each step raises MISSED with a first sample that finds no pending set,
  // asserts hresetn a little later each time, and then checks that a
  // second MISSED event still reaches STATUS.
  task automatic scene_status_cut(input int steps);
    ahb_result_t result;
    real         offset;

    for (int step = 0; step < steps; step++) begin
      offset = step * 2.9;
      push_input(32'h0, 1'b1, 1'b1, 1'b1);
      wait (inputs.size() == 0);
      @(posedge clk);
      #(offset);
      apply_reset(1'b0, 1'b1, RESET_MINIMUM_NS);

      // An event from before the reset has arrived or is lost by now
      repeat (STATUS_CYCLES + 20) @(posedge hclk);
      ahb_single(1'b1, ADDRESS_STATUS, 32'h7, RESPONSE_OKAY, 1'b0, MEMORY_WAITS, result);
      ahb_single(1'b0, ADDRESS_STATUS, 0, RESPONSE_OKAY, 1'b0, MEMORY_WAITS, result);
      if (result.data[2:0] !== 3'b000)
        fail($sformatf("STATUS is %08h after its sticky flags were cleared", result.data));

      push_input(32'h0, 1'b1, 1'b1, 1'b1);
      wait_inputs_sent();
      repeat (STATUS_CYCLES + 20) @(posedge hclk);
      ahb_single(1'b0, ADDRESS_STATUS, 0, RESPONSE_OKAY, 1'b0, MEMORY_WAITS, result);
      if (result.data[2:0] !== 3'(1 << STATUS_MISSED))
        fail($sformatf("STATUS is %08h, expected MISSED alone, after hresetn fell %0.1f ns after a missed first sample",
                       result.data, offset));
    end
    $display("status cut: %0d fabric resets across status transfers", steps);
  endtask

  // -------------------------------------------------------------------------
  // Scene: random activity before the first reset
  // -------------------------------------------------------------------------

  task automatic scene_random_start(input int cycles);
    random_start = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      s_axis_tvalid = $urandom;
      s_axis_tdata  = $urandom;
      s_axis_tuser  = ($urandom % 8) == 0;
      s_axis_tlast  = ($urandom % 8) == 0;
      pulse_strobe  = ($urandom % 16) == 0;
      m_axis_tready = $urandom;
      hsel          = $urandom;
      htrans        = $urandom;
      haddr         = $urandom;
      hwrite        = $urandom;
      hsize         = $urandom;
      hwdata        = $urandom;
    end
    s_axis_tvalid = 1'b0;
    pulse_strobe  = 1'b0;
    hsel          = 1'b0;
    htrans        = 2'b00;
    random_start  = 1'b0;
    powered       = 1'b1;
  endtask

  // -------------------------------------------------------------------------
  // End of run
  // -------------------------------------------------------------------------

  task automatic finish_run();
    if (figure_start_time >= 0.0)
      $display("workload window %0.1f ns to %0.1f ns", figure_start_time, figure_end_time);
    $display("%0d output words, %0d samples taken, %0d refused, %0d AHB transfers, %0d compute and %0d fabric resets",
             words_out, beats_accepted, beats_lost, ahb_transfers, compute_resets, fabric_resets);
    if (choice_taken[0] + choice_taken[1] > 0)
      $display("packets with two expectations: %0d matched the first, %0d the second",
               choice_taken[0], choice_taken[1]);
    if (expects.size() != 0)
      fail($sformatf("%0d expected output words not seen", expects.size()));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
      $error("%0d checks failed", failures);
    end
    $finish;
  endtask

  // -------------------------------------------------------------------------
  // Sequencer
  // -------------------------------------------------------------------------

  logic [63:0] case_words [CASE_WORDS];
  string       test_name   = "workload";
  string       case_folder = "tests/cases/";
  int          seed        = 1;
  real         timeout_us  = 12000.0;

  initial begin : watchdog
    real limit;
    #1;
    limit = timeout_us * 1000.0;
    #(limit);
    fail($sformatf("watchdog: run longer than %0.0f us", timeout_us));
    finish_run();
  end

  initial begin : sequencer
    string       path;
    int          pc;
    logic [3:0]  op;
    logic [27:0] argument;
    logic [31:0] data;
    logic [31:0] next_mask;
    bit          ahb_queued_config = 1'b0;
    ahb_result_t result;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("hclk_period_ns=%f", hclk_period_ns));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    keep_going = $test$plusargs("keep_going");
    trace      = $test$plusargs("trace");
    void'($value$plusargs("failure_limit=%d", failure_limit));
    void'($urandom(seed));

    if (case_folder.len() > 0 && case_folder.getc(case_folder.len() - 1) != "/")
      case_folder = {case_folder, "/"};
    path = {case_folder, test_name, ".hex"};
    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = {4'hF, 60'd0};
    $readmemh(path, case_words);
    if (case_words[0][63:60] == 4'hF) begin
      fail($sformatf("no case in %s", path));
      finish_run();
    end
    $display("harlech_pcp_tb: test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns",
             test_name, seed, clk_period_ns, hclk_period_ns);

    fork
      run_compute_clock(0.1 + ($urandom % 7000) / 1000.0);
      run_fabric_clock(0.1 + ($urandom % 9000) / 1000.0);
    join_none

    next_mask = '1;
    pc = 0;
    forever begin
      op       = case_words[pc][63:60];
      argument = case_words[pc][59:32];
      data     = case_words[pc][31:0];
      pc++;

      case (op)
        OP_WRITE, OP_READ: begin
          ahb_item_t item;
          item = ahb_item(op == OP_WRITE, argument[11:0], data, int'(argument[17:16]));
          item.size    = argument[14:12];
          item.mask    = next_mask;
          item.compare = op == OP_READ && !argument[23];
          item.foreign = argument[22];
          item.foreign_waits = data;
          case (argument[21:20])
            2'd1:    item.trans = 2'b00;
            2'd2:    item.trans = 2'b01;
            2'd3:    item.trans = 2'b11;
            default: item.trans = 2'b10;
          endcase
          case (argument[25:24])
            2'd1:    item.wait_limit = MEMORY_WAITS + int'($ceil(256.0 * clk_period_ns / hclk_period_ns)) + 2;
            2'd2:    item.wait_limit = MEMORY_WAITS + int'($ceil(64.0 * clk_period_ns / hclk_period_ns)) + 2;
            default: item.wait_limit = MEMORY_WAITS;
          endcase
          next_mask = '1;
          if (op == OP_WRITE && is_config_address(item.address) && !item.foreign)
            ahb_queued_config = 1'b1;
          ahb_items.push_back(item);
          if (!argument[18]) begin
            if (ahb_queued_config)
              wait_config_allowed();
            ahb_queued_config = 1'b0;
            ahb_execute();
          end
        end

        OP_STROBE:
          push_strobe(argument[0], argument[1], argument[2]);

        OP_SAMPLE: begin
          if (argument[4]) begin
            int count;
            count = int'(argument[27:8]);
            for (int i = 0; i < count; i++)
              push_input(data, argument[0] && i == 0, argument[1] && i == count - 1,
                         argument[2] && i == 0, argument[3] && i == 0);
          end else begin
            push_input(data, argument[0], argument[1], argument[2], argument[3]);
          end
        end

        OP_EXPECT: begin
          expect_t item;
          item.data      = data;
          item.mask      = argument[3] ? 32'h0 : next_mask;
          item.tuser     = argument[0];
          item.tlast     = argument[1];
          item.run       = argument[2];
          item.run_limit = data;
          item.run_exact = argument[4];
          item.run_zero  = argument[5];
          item.choice    = argument[6] ? 1 : (argument[7] ? 2 : 0);
          expects.push_back(item);
          next_mask = '1;
        end

        OP_MASK:
          next_mask = data;

        OP_WAIT: begin
          if (argument[0])
            repeat (data) @(posedge hclk);
          else
            repeat (data) @(posedge clk);
        end

        OP_SYNC: begin
          if (argument[0])
            wait_inputs_sent();
          if (argument[1])
            wait_outputs(0);
          if (argument[2])
            wait_outputs(data);
          if (argument[3])
            wait_compute_settled();
        end

        OP_INPUT: begin
          case (argument[1:0])
            2'd0:    input_interval = data < 1 ? 1 : data;
            2'd1:    strobe_to_first = data;
            default: begin
              junk_enable   = data[0];
              respect_ready = data[1];
            end
          endcase
        end

        OP_READY: begin
          ready_mode    = argument[1:0];
          ready_percent = data;
          pause_longest = data[15:0];
          pause_spacing = data[31:16];
          next_pause    = clk_cycle + pause_spacing;
        end

        OP_RESET: begin
          bit  compute;
          bit  fabric;
          real low_ns;
          compute = argument[0];
          fabric  = argument[1];
          low_ns  = data == 0 ? RESET_MINIMUM_NS : real'(data);
          if (argument[2])
            #(($urandom % 10000) / 1000.0);
          if (argument[3])
            assert_resets(compute, fabric);
          else if (argument[4])
            release_resets(compute, fabric);
          else if (!powered) begin
            // The resets fall once the clocks run, so that the reset
            // synchronizers and every register behind a clock gate see the
            // falling edge in simulation
            powered = 1'b1;
            repeat (4) @(posedge clk);
            apply_reset(1'b1, 1'b1, low_ns);
          end else begin
            apply_reset(compute, fabric, low_ns);
          end
        end

        OP_SCENE: begin
          case (argument[7:0])
            SCENE_MEMORY_SWEEP:  scene_memory_sweep(data, int'(argument[27:16]));
            SCENE_CONFIG_SWEEP:  scene_config_sweep(data);
            SCENE_FABRIC_FIRST:  scene_fabric_first(data[11:0]);
            SCENE_COMPUTE_FIRST: scene_compute_first(data[11:0], int'(argument[27:16]));
            SCENE_RANDOM_START:  scene_random_start(data);
            SCENE_PACKET_END:    scene_packet_end(int'(data) - 8);
            SCENE_STATUS_CUT:    scene_status_cut(data);
            SCENE_FIGURES: begin
              if (argument[8]) begin
                figure_start_time = $realtime;
              end else begin
                figure_end_time = $realtime;
                if (figure_pulses == 0) begin
                  fail("no pulse of 1024 gates for the figures");
                end else begin
                  $display("FIGURE pulse_cycles %0d", figure_pulse_cycles);
                  $display("FIGURE block_cycles %0d", figure_block_cycles);
                end
              end
            end
            default: fail($sformatf("unknown scene %0d", argument[7:0]));
          endcase
        end

        OP_END: begin
          wait_inputs_sent();
          wait_outputs(0);
          repeat (500) @(posedge clk);
          if (pulses.size() != 0)
            fail($sformatf("%0d pulses started without a record", pulses.size()));
          finish_run();
        end

        default: begin
          fail($sformatf("unknown operation %0d at word %0d", op, pc - 1));
          finish_run();
        end
      endcase
    end
  end

endmodule
