// ---------------------------------------------------------------------------
// engine_tb.sv   Framer and engine testbench against the model
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module engine_tb;
  import pcp_pkg::*;

  parameter int BUTTERFLIES = 1;

  localparam int BEAT_LIMIT  = 131072;
  localparam int PULSE_LIMIT = 64;
  localparam int GATE_LIMIT  = 131072;

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_sync_n = 1'b0;
  longint cycle = 0;

  always #3.65 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // The units run on gated clocks, so the testbench drives and samples
  // every port at the falling edge to stay clear of the rising one.

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic [31:0]   s_axis_tdata = '0;
  logic          s_axis_tvalid = 1'b0;
  logic          s_axis_tready;
  logic          s_axis_tuser = 1'b0;
  logic          s_axis_tlast = 1'b0;
  logic          pending_valid = 1'b0;
  logic          hold_off = 1'b0;
  logic          accepted;
  pulse_config_t pending_config = '0;
  logic          pending_take;
  logic          pulse_started;
  logic          event_overflow;
  logic          event_missed;

  logic          block_valid;
  logic          block_take;
  logic [1:0]    block_pulse;
  logic [1:0]    processing_pulse;
  logic          processing_replica;
  logic [7:0]    processing_mask;
  logic [1:0]    readout_pulse;
  pulse_config_t readout_config;
  logic          pulse_release;
  logic [1:0]    release_pulse;
  logic [8:0]    block_base;
  logic [7:0]    block_high;
  logic          block_first;
  logic          block_last;
  logic          block_overflow;
  logic [8:0]    consumed;
  logic          buffer_write;
  logic          buffer_grant;
  logic [7:0]    buffer_write_address;
  logic [31:0]   buffer_write_data;

  logic          gate_valid;
  logic          gate_ready = 1'b1;
  logic [31:0]   gate_data;
  logic          gate_first;
  logic          gate_last;
  pulse_config_t gate_config;
  logic          gate_overflow;
  logic          gate_saturation;

  logic          replica_request = 1'b0;
  logic          memory_write = 1'b0;
  logic [8:0]    memory_address = '0;
  logic [31:0]   memory_write_data = '0;
  logic          replica_done;
  logic [31:0]   replica_read_data;

  pcp_framer u_framer (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .scan_en              (1'b0),
    .hold_off             (hold_off),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tlast         (s_axis_tlast),
    .pending_valid        (pending_valid),
    .pending_config       (pending_config),
    .pending_take         (pending_take),
    .pulse_started        (pulse_started),
    .event_overflow       (event_overflow),
    .event_missed         (event_missed),
    .block_valid          (block_valid),
    .block_take           (block_take),
    .block_pulse          (block_pulse),
    .block_base           (block_base),
    .block_high           (block_high),
    .block_first          (block_first),
    .block_last           (block_last),
    .block_overflow       (block_overflow),
    .consumed             (consumed),
    .buffer_write         (buffer_write),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .buffer_grant         (buffer_grant),
    .processing_pulse     (processing_pulse),
    .processing_replica   (processing_replica),
    .processing_mask      (processing_mask),
    .readout_pulse        (readout_pulse),
    .readout_config       (readout_config),
    .pulse_release        (pulse_release),
    .release_pulse        (release_pulse)
  );

  pcp_engine #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_engine (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .scan_en              (1'b0),
    .block_valid          (block_valid),
    .block_take           (block_take),
    .block_pulse          (block_pulse),
    .block_base           (block_base),
    .block_high           (block_high),
    .block_first          (block_first),
    .block_last           (block_last),
    .block_overflow       (block_overflow),
    .consumed             (consumed),
    .buffer_write         (buffer_write),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .buffer_grant         (buffer_grant),
    .processing_pulse     (processing_pulse),
    .processing_replica   (processing_replica),
    .processing_mask      (processing_mask),
    .readout_pulse        (readout_pulse),
    .readout_config       (readout_config),
    .pulse_release        (pulse_release),
    .release_pulse        (release_pulse),
    .gate_valid           (gate_valid),
    .gate_ready           (gate_ready),
    .gate_data            (gate_data),
    .gate_first           (gate_first),
    .gate_last            (gate_last),
    .gate_config          (gate_config),
    .gate_overflow        (gate_overflow),
    .gate_saturation      (gate_saturation),
    .replica_request      (replica_request),
    .memory_write         (memory_write),
    .memory_address       (memory_address),
    .memory_write_data    (memory_write_data),
    .replica_done         (replica_done),
    .replica_read_data    (replica_read_data)
  );

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  logic [63:0] beats    [BEAT_LIMIT];
  logic [31:0] configs  [PULSE_LIMIT];
  logic [63:0] expected [GATE_LIMIT];
  logic [63:0] replica  [256];
  logic [31:0] counts   [3];

  string  case_folder;
  int     stall_percent = 0;
  int     ahb_traffic = 0;
  int     seed = 1;
  int     errors = 0;
  int     gates_seen = 0;
  bit     inputs_done = 1'b0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL %s at cycle %0d", text, cycle);
  endtask

  // ---------------------------------------------------------------------------
  // Replica access, as the memory crossing makes it
  // ---------------------------------------------------------------------------

  bit replica_busy = 1'b0;

  task automatic replica_access(input logic write, input logic [8:0] address,
                                input logic [31:0] data, output logic [31:0] read_data);
    while (replica_busy)
      @(negedge clk);
    replica_busy = 1'b1;
    @(negedge clk);
    replica_request   <= 1'b1;
    memory_write      <= write;
    memory_address    <= address;
    memory_write_data <= data;
    do @(negedge clk); while (!replica_done);
    read_data       = replica_read_data;
    replica_request <= 1'b0;
    replica_busy = 1'b0;
  endtask

  task automatic load_replica();
    logic [31:0] unused;
    logic [31:0] word;
    for (int bin = 0; bin < 256; bin++) begin
      replica_access(1'b1, {bin[7:0], 1'b0}, replica[bin][31:0], unused);
      replica_access(1'b1, {bin[7:0], 1'b1}, replica[bin][63:32], unused);
    end
    for (int bin = 0; bin < 256; bin += 37) begin
      for (int half = 0; half < 2; half++) begin
        replica_access(1'b0, {bin[7:0], half[0]}, 32'd0, word);
        if (word !== (half == 1 ? replica[bin][63:32] : replica[bin][31:0]))
          fail($sformatf("replica read-back bin %0d half %0d: %08x", bin, half, word));
      end
    end
  endtask

  // Reads and rewrites of the same word while blocks are processed
  task automatic ahb_load();
    logic [31:0] word;
    logic [31:0] unused;
    int          bin;
    int          half;
    while (!inputs_done || gates_seen < counts[2]) begin
      repeat ($urandom_range(50, 400)) @(negedge clk);
      bin  = $urandom_range(0, 255);
      half = $urandom_range(0, 1);
      if ($urandom_range(0, 1) == 1) begin
        replica_access(1'b0, {bin[7:0], half[0]}, 32'd0, word);
        if (word !== (half == 1 ? replica[bin][63:32] : replica[bin][31:0]))
          fail($sformatf("replica read bin %0d half %0d: %08x", bin, half, word));
      end else begin
        replica_access(1'b1, {bin[7:0], half[0]},
                       half == 1 ? replica[bin][63:32] : replica[bin][31:0], unused);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sample source and pending set
  // ---------------------------------------------------------------------------

  int pulse_index = 0;
  int pending_hold = 0;
  bit overflow_allowed = 1'b0;

  task automatic drive_beats();
    logic [31:0] setting;
    for (int index = 0; index < counts[0]; index++) begin
      repeat (int'(beats[index][63:48])) @(negedge clk);
      if (beats[index][33]) begin
        setting                       = configs[pulse_index];
        overflow_allowed              = setting[28];
        pending_valid                <= ~setting[29];
        pending_config               <= '0;
        pending_config.pulse_number  <= setting[15:0];
        pending_config.replica_select <= setting[24];
        pending_config.ifft_mask     <= setting[23:16];
        pending_config.first         <= (pulse_index == 0);
        pending_hold                  = 3;
        pulse_index++;
      end
      s_axis_tvalid <= 1'b1;
      s_axis_tuser  <= beats[index][33];
      s_axis_tlast  <= beats[index][32];
      s_axis_tdata  <= beats[index][31:0];
      @(negedge clk);
      while (hold_off && !accepted)
        @(negedge clk);
      s_axis_tvalid <= 1'b0;
      s_axis_tuser  <= 1'b0;
      s_axis_tlast  <= 1'b0;
    end
    inputs_done = 1'b1;
  endtask

  // The set is offered from the first sample until the framer has read it
  always @(negedge clk) begin
    if (pending_hold > 0) begin
      pending_hold = pending_hold - 1;
      if (pending_hold == 0)
        pending_valid <= 1'b0;
    end
  end

  // With hold-off the driver keeps a beat until it is taken
  always @(posedge clk)
    accepted = s_axis_tvalid & s_axis_tready;

  always @(negedge clk) begin
    if (s_axis_tvalid & ~s_axis_tready & ~hold_off)
      fail("s_axis_tready low out of reset");
    if (event_overflow && !overflow_allowed)
      fail("sample dropped");
  end

  // ---------------------------------------------------------------------------
  // Gate checks
  // ---------------------------------------------------------------------------

  longint block_start [PULSE_LIMIT][2];
  int     gate_in_pulse = 0;

  // A pulse that loses samples has one entry, which asks for its pulse
  // number on every gate and the overflow flag on its last.
  always @(negedge clk) begin
    logic [63:0] want;
    gate_ready = ($urandom_range(0, 99) >= stall_percent);
    if (rst_sync_n & gate_valid & gate_ready) begin
      if (gates_seen >= counts[2]) begin
        fail($sformatf("extra gate %08x", gate_data));
      end else begin
        want = expected[gates_seen];
        if (gate_config.pulse_number !== want[51:36])
          fail($sformatf("gate %0d pulse %0d, expected %0d", gates_seen,
                         gate_config.pulse_number, want[51:36]));
        if (want[52]) begin
          if (gate_last && gate_overflow !== 1'b1)
            fail($sformatf("gate %0d overflow not set", gates_seen));
        end else begin
          if (gate_data !== want[31:0])
            fail($sformatf("gate %0d data %08x, expected %08x", gates_seen, gate_data, want[31:0]));
          if (gate_first !== want[33] || gate_last !== want[32])
            fail($sformatf("gate %0d first/last %b%b, expected %b%b", gates_seen,
                           gate_first, gate_last, want[33], want[32]));
          if (gate_last && (gate_saturation !== want[35] || gate_overflow !== want[34]))
            fail($sformatf("gate %0d saturation/overflow %b%b, expected %b%b", gates_seen,
                           gate_saturation, gate_overflow, want[35], want[34]));
        end
        gate_in_pulse = gate_first ? 0 : gate_in_pulse + 1;
        if (gate_in_pulse < 2 * 192 && gate_in_pulse % 192 == 0)
          block_start[want[51:36]][gate_in_pulse / 192] = cycle;
        if (!want[52] || gate_last)
          gates_seen++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Butterfly latency
  // ---------------------------------------------------------------------------

  // The first bank read of position 0 is butterfly 0 of forward stage 1. The
  // next write of position 0 is its result.
  longint read_cycle = -1;
  longint write_cycle = -1;

  always @(negedge clk) begin
    if (rst_sync_n && read_cycle < 0 && u_engine.bank_read[0] && u_engine.bank_read_address[0] == 8'd0)
      read_cycle = cycle;
    if (read_cycle >= 0 && write_cycle < 0 && u_engine.bank_write[0] && u_engine.bank_write_address[0] == 8'd0)
      write_cycle = cycle;
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    longint interval;
    longint longest;

    longest = 0;
    if (!$value$plusargs("case=%s", case_folder)) begin
      $display("BENCH FAIL no +case=FOLDER");
      $finish;
    end
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("ahb=%d", ahb_traffic));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("hold_off=%b", hold_off));
    void'($urandom(seed));

    $readmemh({case_folder, "/counts.hex"}, counts);
    $readmemh({case_folder, "/beats.hex"}, beats);
    $readmemh({case_folder, "/configs.hex"}, configs);
    $readmemh({case_folder, "/expected.hex"}, expected);
    $readmemh({case_folder, "/replica.hex"}, replica);

    repeat (5) @(negedge clk);
    rst_sync_n <= 1'b1;
    repeat (3) @(negedge clk);

    load_replica();

    fork
      drive_beats();
      if (ahb_traffic != 0)
        ahb_load();
    join_none

    wait (inputs_done && gates_seen >= counts[2]);
    repeat (200) @(negedge clk);

    if (gates_seen != counts[2])
      fail($sformatf("%0d gate entries, expected %0d", gates_seen, counts[2]));

    for (int pulse = 0; pulse < counts[1]; pulse++) begin
      if (configs[pulse][30]) begin
        interval = block_start[pulse + 1][1] - block_start[pulse + 1][0];
        if (interval > longest)
          longest = interval;
      end
    end
    if (longest > 0)
      $display("FIGURE block_cycles %0d", longest);
    $display("FIGURE butterfly_latency %0d", write_cycle - read_cycle);
    $display("gates %0d, errors %0d", gates_seen, errors);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog, %0d of %0d gates", gates_seen, counts[2]);
    $finish;
  end

endmodule
