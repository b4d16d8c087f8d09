// ---------------------------------------------------------------------------
// surface_tb.sv   Unit testbench of the locator and subtractor
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module surface_tb;

  import pcp_pkg::*;

  localparam real         HALF_PERIOD     = 3.65;
  localparam int          HEADER_WORDS    = 13;
  localparam int          STIMULUS_LIMIT  = 1 << 18;
  localparam int          EXPECTED_LIMIT  = 1 << 18;
  localparam int          LATENCY_BOUND   = 13;
  localparam int          WATCHDOG_CYCLES = 2_000_000;
  localparam logic [31:0] NONE            = 32'hFFFF_FFFF;

  localparam int FLAG_FIRST      = 0;
  localparam int FLAG_SUBTRACT   = 1;
  localparam int FLAG_OVERFLOW   = 2;
  localparam int FLAG_SATURATION = 3;
  localparam int FLAG_GAPS       = 6;
  localparam int FLAG_MEASURE    = 7;
  localparam int FLAG_RESET      = 8;
  localparam int FLAG_MEMORY     = 9;

  // ---------------------------------------------------------------------------
  // Clock, reset and units
  // ---------------------------------------------------------------------------

  logic          clk = 1'b0;
  logic          rst_sync_n = 1'b1;
  logic          scan_en = 1'b0;

  logic          gate_valid = 1'b0;
  logic          gate_ready;
  logic [31:0]   gate_data = '0;
  logic          gate_first = 1'b0;
  logic          gate_last = 1'b0;
  pulse_config_t gate_config = '0;
  logic          gate_overflow = 1'b0;
  logic          gate_saturation = 1'b0;
  logic [10:0]   gate_saturation_count = '0;
  logic [15:0]   strobe_count = '0;

  logic          template_request = 1'b0;
  logic          memory_write = 1'b0;
  logic [8:0]    memory_address = '0;
  logic [31:0]   memory_write_data = '0;
  logic          template_done;
  logic [31:0]   template_read_data;

  logic [31:0]   m_axis_tdata;
  logic          m_axis_tvalid;
  logic          m_axis_tready = 1'b0;
  logic          m_axis_tuser;
  logic          m_axis_tlast;

  logic          buffer_clock;
  logic          buffer_write;
  logic [7:0]    buffer_write_address;
  logic [31:0]   buffer_write_data;
  logic [8:0]    read_pointer;
  logic [8:0]    free_pointer;
  logic [8:0]    release_pointer;
  logic          pulse_finished;
  logic          decided;
  logic          pulse_complete;
  logic          correct;
  logic [5:0]    correction_start;
  logic          surface_found;
  logic [15:0]   peak_gate;
  logic [1:0]    offset_index;
  logic [31:0]   peak_value;
  logic [31:0]   peak_power;
  logic [15:0]   window_start;
  logic [7:0]    window_length;
  logic [15:0]   pulse_number;
  logic          pulse_overflow;
  logic          pulse_saturation;
  logic [10:0]   pulse_saturation_count;

  always #(HALF_PERIOD) clk = !clk;

  pcp_locator u_locator (
    .clk                    (clk),
    .rst_sync_n             (rst_sync_n),
    .scan_en                (scan_en),
    .gate_valid             (gate_valid),
    .gate_ready             (gate_ready),
    .gate_data              (gate_data),
    .gate_first             (gate_first),
    .gate_last              (gate_last),
    .gate_config            (gate_config),
    .gate_overflow          (gate_overflow),
    .gate_saturation        (gate_saturation),
    .gate_saturation_count  (gate_saturation_count),
    .buffer_clock           (buffer_clock),
    .buffer_write           (buffer_write),
    .buffer_write_address   (buffer_write_address),
    .buffer_write_data      (buffer_write_data),
    .read_pointer           (read_pointer),
    .free_pointer           (free_pointer),
    .release_pointer        (release_pointer),
    .pulse_finished         (pulse_finished),
    .decided                (decided),
    .pulse_complete         (pulse_complete),
    .correct                (correct),
    .correction_start       (correction_start),
    .surface_found          (surface_found),
    .peak_gate              (peak_gate),
    .offset_index           (offset_index),
    .peak_value             (peak_value),
    .peak_power             (peak_power),
    .window_start           (window_start),
    .window_length          (window_length),
    .pulse_number           (pulse_number),
    .pulse_overflow         (pulse_overflow),
    .pulse_saturation       (pulse_saturation),
    .pulse_saturation_count (pulse_saturation_count)
  );

  pcp_subtractor u_subtractor (
    .clk                    (clk),
    .rst_sync_n             (rst_sync_n),
    .scan_en                (scan_en),
    .buffer_clock           (buffer_clock),
    .buffer_write           (buffer_write),
    .buffer_write_address   (buffer_write_address),
    .buffer_write_data      (buffer_write_data),
    .read_pointer           (read_pointer),
    .free_pointer           (free_pointer),
    .release_pointer        (release_pointer),
    .pulse_finished         (pulse_finished),
    .decided                (decided),
    .pulse_complete         (pulse_complete),
    .correct                (correct),
    .correction_start       (correction_start),
    .surface_found          (surface_found),
    .peak_gate              (peak_gate),
    .offset_index           (offset_index),
    .peak_value             (peak_value),
    .peak_power             (peak_power),
    .window_start           (window_start),
    .window_length          (window_length),
    .pulse_number           (pulse_number),
    .pulse_overflow         (pulse_overflow),
    .pulse_saturation       (pulse_saturation),
    .pulse_saturation_count (pulse_saturation_count),
    .strobe_count           (strobe_count),
    .template_request       (template_request),
    .memory_write           (memory_write),
    .memory_address         (memory_address),
    .memory_write_data      (memory_write_data),
    .template_done          (template_done),
    .template_read_data     (template_read_data),
    .m_axis_tdata           (m_axis_tdata),
    .m_axis_tvalid          (m_axis_tvalid),
    .m_axis_tready          (m_axis_tready),
    .m_axis_tuser           (m_axis_tuser),
    .m_axis_tlast           (m_axis_tlast)
  );

  // ---------------------------------------------------------------------------
  // Vectors and shared state
  // ---------------------------------------------------------------------------

  logic [31:0] template_words [256];
  logic [31:0] stimulus [STIMULUS_LIMIT];
  logic [35:0] expected [EXPECTED_LIMIT];

  int          cycle;
  int          errors;
  int          expected_count;
  int          received;
  int          ready_mode;
  logic        ready_hold;
  logic        memory_traffic;
  int          seed;

  // Latency of the current measured pulse
  int          measure_pulse;
  int          measure_first_output;
  int          accept_cycle;
  int          latency_worst;
  int          latency_count;
  logic        latency_seen;

  int          memory_wait_worst;
  int          memory_accesses;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
  endtask

  // ---------------------------------------------------------------------------
  // Output stream check
  // ---------------------------------------------------------------------------

  // Inputs change on the falling edge and handshakes are judged 1 ns later,
  // which is what the next rising edge will see.
  always @(negedge clk) begin
    case (ready_mode)
      0:       m_axis_tready <= 1'b1;
      1:       m_axis_tready <= ($urandom_range(99) < 70);
      default: m_axis_tready <= ($urandom_range(99) < 12) ? !m_axis_tready : m_axis_tready;
    endcase
    if (ready_hold) begin
      m_axis_tready <= 1'b0;
    end
    #1;
    if (rst_sync_n && m_axis_tvalid) begin
      if (measure_first_output >= 0 && received == measure_first_output && !latency_seen) begin
        latency_seen = 1'b1;
        if (accept_cycle < 0) begin
          fail("first corrected gate before the last window gate");
        end else begin
          $display("latency pulse %0d: %0d cycles", measure_pulse, cycle + 1 - accept_cycle);
          if (cycle + 1 - accept_cycle > LATENCY_BOUND) begin
            fail($sformatf("surface loop of %0d cycles", cycle + 1 - accept_cycle));
          end
          if (cycle + 1 - accept_cycle > latency_worst) begin
            latency_worst = cycle + 1 - accept_cycle;
          end
          latency_count++;
        end
      end
      if (m_axis_tready) begin
        if (received >= expected_count) begin
          fail($sformatf("unexpected word %08x", m_axis_tdata));
        end else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== expected[received][33:0]) begin
          fail($sformatf("word %0d: got %0d %0d %08x, expected %0d %0d %08x", received,
                         m_axis_tlast, m_axis_tuser, m_axis_tdata, expected[received][33],
                         expected[received][32], expected[received][31:0]));
        end
        received++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Template memory requests
  // ---------------------------------------------------------------------------

  task automatic memory_access(input logic write, input logic [7:0] address,
                               input logic [31:0] data, output logic [31:0] read_data);
    int start;
    @(negedge clk);
    template_request  <= 1'b1;
    memory_write      <= write;
    memory_address    <= {1'b0, address};
    memory_write_data <= data;
    start = cycle;
    do begin
      @(negedge clk);
      #1;
    end while (!template_done);
    read_data = template_read_data;
    template_request <= 1'b0;
    memory_accesses++;
    if (cycle - start > memory_wait_worst) begin
      memory_wait_worst = cycle - start;
    end
  endtask

  initial begin : memory_driver
    logic [31:0] data;
    logic [7:0]  address;
    #2;
    wait (rst_sync_n);
    for (int a = 0; a < 256; a++) begin
      memory_access(1'b1, 8'(a), template_words[a], data);
    end
    for (int a = 0; a < 256; a++) begin
      memory_access(1'b0, 8'(a), 32'd0, data);
      if (data !== template_words[a]) begin
        fail($sformatf("template %0d reads %08x", a, data));
      end
    end
    forever begin
      @(negedge clk);
      if (memory_traffic && rst_sync_n) begin
        address = 8'($urandom_range(255));
        if ($urandom_range(3) == 0) begin
          memory_access(1'b1, address, template_words[address], data);
        end else begin
          memory_access(1'b0, address, 32'd0, data);
          if (data !== template_words[address]) begin
            fail($sformatf("template %0d reads %08x during traffic", address, data));
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Gate stream
  // ---------------------------------------------------------------------------

  task automatic send_gate(input logic [31:0] data, input logic first, input logic last,
                           input logic gaps, input int index, input int last_window_gate);
    if (gaps) begin
      repeat ($urandom_range(3) == 0 ? $urandom_range(4) : 0) begin
        @(negedge clk);
        gate_valid <= 1'b0;
      end
    end
    @(negedge clk);
    gate_valid <= 1'b1;
    gate_data  <= data;
    gate_first <= first;
    gate_last  <= last;
    forever begin
      #1;
      if (gate_ready) begin
        break;
      end
      @(negedge clk);
    end
    if (index == last_window_gate) begin
      accept_cycle = cycle + 1;
    end
  endtask

  initial begin : gate_driver
    string directory;
    int    position;
    int    count;
    int    flags;
    int    words_before;
    int    pulses;

    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "build/surface/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({directory, "/template.hex"}, template_words);
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    $readmemh({directory, "/expected.hex"}, expected);
    expected_count = int'(expected[0]);
    for (int k = 0; k < expected_count; k++) begin
      expected[k] = expected[k + 1];
    end

    cycle                = 0;
    errors               = 0;
    received             = 0;
    ready_mode           = 0;
    ready_hold           = 1'b0;
    memory_traffic       = 1'b0;
    measure_pulse        = -1;
    measure_first_output = -1;
    accept_cycle         = -1;
    latency_worst        = 0;
    latency_count        = 0;
    latency_seen         = 1'b0;
    memory_wait_worst    = 0;
    memory_accesses      = 0;

    // Reset falls after time zero, so that every reset branch sees its edge
    #1;
    rst_sync_n <= 1'b0;
    repeat (5) @(negedge clk);
    rst_sync_n <= 1'b1;

    // Template load comes first, with the reset record waiting at the output
    wait (memory_accesses == 512);

    position     = 0;
    words_before = 1;
    pulses       = 0;
    forever begin
      count = int'(stimulus[position]);
      if (count == 0) begin
        break;
      end
      flags = int'(stimulus[position + 2]);
      pulses++;

      gate_config                = '0;
      gate_config.pulse_number   = stimulus[position + 1][15:0];
      gate_config.first          = flags[FLAG_FIRST];
      gate_config.subtract       = flags[FLAG_SUBTRACT];
      gate_config.window_start   = stimulus[position + 3][15:0];
      gate_config.window_offset  = stimulus[position + 4][15:0];
      gate_config.window_width   = stimulus[position + 5][7:0];
      gate_config.threshold0     = stimulus[position + 6][15:0];
      gate_config.threshold1     = stimulus[position + 7][15:0];
      gate_config.threshold2     = stimulus[position + 8][15:0];
      memory_traffic            <= flags[FLAG_MEMORY];

      if (flags[FLAG_RESET]) begin
        // Drain, hold the output, send part of a pulse, then reset
        wait (received == words_before);
        ready_hold <= 1'b1;
        for (int g = 0; g < count; g++) begin
          send_gate(stimulus[position + HEADER_WORDS + g], g == 0, 1'b0, 1'b0, g, -1);
        end
        @(negedge clk);
        gate_valid <= 1'b0;
        repeat (20) @(negedge clk);
        if (m_axis_tvalid !== 1'b1) begin
          fail("no word waiting before the reset");
        end
        wait (!template_request);
        rst_sync_n <= 1'b0;
        repeat (4) @(negedge clk);
        rst_sync_n <= 1'b1;
        ready_hold <= 1'b0;
        words_before += 1;
        position += HEADER_WORDS + count;
        continue;
      end

      ready_mode = (flags >> 4) & 3;
      if (stimulus[position + 10] != NONE) begin
        measure_pulse        = pulses;
        measure_first_output = words_before + int'(stimulus[position + 11]);
        accept_cycle         = -1;
        latency_seen         = 1'b0;
      end else begin
        measure_first_output = -1;
      end

      for (int g = 0; g < count; g++) begin
        gate_overflow         <= (g == count - 1) && flags[FLAG_OVERFLOW];
        gate_saturation       <= (g == count - 1) && flags[FLAG_SATURATION];
        gate_saturation_count <= (g == count - 1) ? stimulus[position + 12][10:0] : 11'd0;
        send_gate(stimulus[position + HEADER_WORDS + g], g == 0, g == count - 1,
                  flags[FLAG_GAPS], g, int'(stimulus[position + 10]));
        // The first gate is taken only after the previous record has left
        if (g == 0) begin
          strobe_count <= stimulus[position + 9][15:0];
        end
      end
      @(negedge clk);
      gate_valid <= 1'b0;

      if (stimulus[position + 10] != NONE) begin
        wait (latency_seen);
      end
      words_before += count + 5;
      position += HEADER_WORDS + count;
    end

    wait (received >= expected_count);
    memory_traffic <= 1'b0;
    repeat (50) @(negedge clk);

    if (received != expected_count) begin
      fail($sformatf("%0d words received, %0d expected", received, expected_count));
    end
    if (pulse_finished || m_axis_tvalid) begin
      fail("output not idle at the end");
    end
    if (latency_count == 0) begin
      fail("no surface loop measured");
    end
    $display("pulses %0d, words %0d, surface loop worst %0d cycles over %0d pulses",
             pulses, received, latency_worst, latency_count);
    $display("template requests %0d, longest wait %0d cycles", memory_accesses, memory_wait_worst);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
      $display("BENCH PASS");
    end else begin
      $display("0 passed, 1 failed");
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog at word %0d of %0d", received, expected_count);
      $finish;
    end
  end

endmodule
