// ---------------------------------------------------------------------------
// fabric_tb.sv   Unit test of the AHB slave, crossings and pulse control
// ---------------------------------------------------------------------------

module fabric_tb;

  import pcp_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  localparam real CLK_HALF  = 3.65;
  localparam real HCLK_HALF = 5.0;
  localparam real RESET_NS  = 160.0;

  logic clk  = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;

  initial begin
    #(0.1 + ($urandom % 70) / 10.0);
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // ===========================================================================
  // Design under test, wired as in the top
  // ===========================================================================

  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        hready_other;

  logic        rst_sync_n;
  logic        fabric_running;
  logic        fabric_in_reset;
  logic        compute_running;
  logic        compute_in_reset;

  shadow_t       fabric_shadow;
  logic          commit;
  shadow_t       shadow;
  logic          shadow_valid;
  logic [2:0]    status_set;

  logic        memory_start;
  logic        memory_write_request;
  logic        memory_replica;
  logic [8:0]  memory_request_address;
  logic [31:0] memory_request_data;
  logic        memory_ready;
  logic        memory_finish;
  logic        memory_error;
  logic [31:0] memory_read_data;

  logic        replica_request;
  logic        template_request;
  logic        memory_write;
  logic [8:0]  memory_address;
  logic [31:0] memory_write_data;
  logic        replica_done;
  logic [31:0] replica_read_data;
  logic        template_done;
  logic [31:0] template_read_data;

  logic          pulse_strobe;
  logic          pending_take;
  logic          pulse_started;
  logic          pulse_finished;
  logic          pending_valid;
  pulse_config_t pending_config;
  logic [15:0]   strobe_count;
  logic          event_overrun;
  logic          event_overflow;
  logic          event_missed;

  assign hready = hreadyout && hready_other;

  pcp_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (1'b0),
    .reset_out_n (rst_sync_n)
  );

  pcp_sync #(
    .RESET_VALUE (1'b0)
  ) u_fabric_reset_sync (
    .clk      (clk),
    .rst_n    (rst_sync_n),
    .data_in  (hresetn),
    .data_out (fabric_running)
  );

  pcp_sync #(
    .RESET_VALUE (1'b1)
  ) u_compute_reset_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (rst_sync_n),
    .data_out (compute_running)
  );

  assign fabric_in_reset  = !fabric_running;
  assign compute_in_reset = !compute_running;

  pcp_ahb_slave u_ahb_slave (
    .scan_en (1'b0),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .compute_in_reset  (compute_in_reset),
    .fabric_shadow     (fabric_shadow),
    .commit            (commit),
    .status_set        (status_set),
    .memory_start      (memory_start),
    .memory_write      (memory_write_request),
    .memory_replica    (memory_replica),
    .memory_address    (memory_request_address),
    .memory_write_data (memory_request_data),
    .memory_ready      (memory_ready),
    .memory_finish     (memory_finish),
    .memory_error      (memory_error),
    .memory_read_data  (memory_read_data)
  );

  pcp_config_cdc u_config_cdc (
    .scan_en (1'b0),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .compute_in_reset (compute_in_reset),
    .fabric_shadow    (fabric_shadow),
    .commit           (commit),
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .fabric_in_reset  (fabric_in_reset),
    .shadow           (shadow),
    .shadow_valid     (shadow_valid)
  );

  pcp_memory_cdc u_memory_cdc (
    .scan_en (1'b0),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .compute_in_reset   (compute_in_reset),
    .fabric_start       (memory_start),
    .fabric_write       (memory_write_request),
    .fabric_replica     (memory_replica),
    .fabric_address     (memory_request_address),
    .fabric_write_data  (memory_request_data),
    .fabric_ready       (memory_ready),
    .fabric_finish      (memory_finish),
    .fabric_error       (memory_error),
    .fabric_read_data   (memory_read_data),
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .fabric_in_reset    (fabric_in_reset),
    .replica_request    (replica_request),
    .template_request   (template_request),
    .memory_write       (memory_write),
    .memory_address     (memory_address),
    .memory_write_data  (memory_write_data),
    .replica_done       (replica_done),
    .replica_read_data  (replica_read_data),
    .template_done      (template_done),
    .template_read_data (template_read_data)
  );

  pcp_status_cdc u_status_cdc (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .fabric_in_reset  (fabric_in_reset),
    .event_overrun    (event_overrun),
    .event_overflow   (event_overflow),
    .event_missed     (event_missed),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .compute_in_reset (compute_in_reset),
    .status_set       (status_set)
  );

  pcp_pulse_control u_pulse_control (
    .scan_en (1'b0),
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .pulse_strobe   (pulse_strobe),
    .shadow         (shadow),
    .shadow_valid   (shadow_valid),
    .pending_take   (pending_take),
    .pulse_started  (pulse_started),
    .pulse_finished (pulse_finished),
    .pending_valid  (pending_valid),
    .pending_config (pending_config),
    .strobe_count   (strobe_count),
    .event_overrun  (event_overrun)
  );

  // ===========================================================================
  // Second slave with its status input driven directly
  // ===========================================================================

  logic        solo_hsel;
  logic        solo_hreadyout;
  logic        solo_hresp;
  logic [31:0] solo_hrdata;
  logic [2:0]  solo_status_set;
  shadow_t     solo_shadow;
  logic        solo_commit;
  logic        solo_memory_start;
  logic        solo_memory_write;
  logic        solo_memory_replica;
  logic [8:0]  solo_memory_address;
  logic [31:0] solo_memory_write_data;

  pcp_ahb_slave u_solo_slave (
    .scan_en (1'b0),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (solo_hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (solo_hreadyout),
    .hreadyout         (solo_hreadyout),
    .hresp             (solo_hresp),
    .hrdata            (solo_hrdata),
    .compute_in_reset  (1'b0),
    .fabric_shadow     (solo_shadow),
    .commit            (solo_commit),
    .status_set        (solo_status_set),
    .memory_start      (solo_memory_start),
    .memory_write      (solo_memory_write),
    .memory_replica    (solo_memory_replica),
    .memory_address    (solo_memory_address),
    .memory_write_data (solo_memory_write_data),
    .memory_ready      (1'b0),
    .memory_finish     (1'b0),
    .memory_error      (1'b0),
    .memory_read_data  (32'd0)
  );

  // ===========================================================================
  // Memory responder
  // ===========================================================================

  // Answers a request after a random delay of 1 to delay_limit cycles and
  // does the access in the cycle of its done pulse, as the engine and the
  // subtractor do.
  logic [63:0] replica_memory  [256];
  logic [31:0] template_memory [256];
  int          delay_limit = 4;
  int          countdown;
  logic        answering;

  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      replica_done  <= 1'b0;
      template_done <= 1'b0;
      answering     <= 1'b0;
      countdown     <= 0;
    end else begin
      replica_done  <= 1'b0;
      template_done <= 1'b0;
      if ((replica_request || template_request) && !replica_done && !template_done) begin
        if (!answering) begin
          answering <= 1'b1;
          countdown <= 1 + ($urandom % delay_limit);
        end else if (countdown > 1) begin
          countdown <= countdown - 1;
        end else begin
          answering <= 1'b0;
          if (replica_request) begin
            replica_done <= 1'b1;
            if (memory_write) begin
              if (memory_address[0]) begin
                replica_memory[memory_address[8:1]][63:32] <= memory_write_data;
              end else begin
                replica_memory[memory_address[8:1]][31:0] <= memory_write_data;
              end
            end
            replica_read_data <= memory_address[0] ? replica_memory[memory_address[8:1]][63:32]
                                                   : replica_memory[memory_address[8:1]][31:0];
          end else begin
            template_done <= 1'b1;
            if (memory_write) begin
              template_memory[memory_address[7:0]] <= memory_write_data;
            end
            template_read_data <= template_memory[memory_address[7:0]];
          end
        end
      end
    end
  end

  // ===========================================================================
  // Result counting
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

  // ===========================================================================
  // AHB master
  // ===========================================================================

  localparam logic [2:0] WORD = 3'b010;

  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          cut;
    int          waits;
    bit          error_shape;
  } response_t;

  task automatic hclk_edge();
    @(posedge hclk);
    #1;
  endtask

  task automatic clk_edge();
    @(posedge clk);
    #1;
  endtask

  task automatic bus_idle();
    hsel      = 1'b0;
    solo_hsel = 1'b0;
    htrans    = 2'b00;
    haddr     = '0;
    hwrite    = 1'b0;
    hsize     = WORD;
  endtask

  // One transfer, called 1 ns after an hclk edge with the bus idle
  task automatic transfer(input bit solo, input bit write, input logic [11:0] address,
                          input logic [2:0] size, input logic [31:0] data,
                          output response_t response);
    bit ready_now;
    bit resp_now;
    bit first_error_cycle;
    response_t result;
    result.data        = '0;
    result.error       = 1'b0;
    result.cut         = 1'b0;
    result.waits       = 0;
    result.error_shape = 1'b1;
    first_error_cycle  = 1'b0;
    if (solo) solo_hsel = 1'b1; else hsel = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = size;
    hclk_edge();
    bus_idle();
    hwdata = data;
    forever begin
      if (!hresetn) begin
        result.cut = 1'b1;
        break;
      end
      ready_now = solo ? solo_hreadyout : hreadyout;
      resp_now  = solo ? solo_hresp : hresp;
      if (ready_now) begin
        result.data  = solo ? solo_hrdata : hrdata;
        result.error = resp_now;
        if (resp_now && !first_error_cycle) result.error_shape = 1'b0;
        break;
      end
      if (resp_now) first_error_cycle = 1'b1;
      else if (first_error_cycle) result.error_shape = 1'b0;
      result.waits++;
      hclk_edge();
    end
    if (!result.cut) hclk_edge();
    response = result;
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data, output response_t response);
    transfer(1'b0, 1'b1, address, WORD, data, response);
  endtask

  task automatic read_word(input logic [11:0] address, output response_t response);
    transfer(1'b0, 1'b0, address, WORD, 32'h0, response);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    response_t response;
    write_word(address, data, response);
    check(!response.error && !response.cut, $sformatf("write 0x%03h OKAY", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    response_t response;
    read_word(address, response);
    check(!response.error && !response.cut && response.data == expected,
          $sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h", what, address, response.data, expected));
  endtask

  // ===========================================================================
  // Reset control
  // ===========================================================================

  // hresetn is released on an hclk edge, rst_n at any time
  task automatic fabric_reset_pulse(input real length_ns);
    hresetn = 1'b0;
    #(length_ns);
    @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
  endtask

  task automatic compute_reset_pulse(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) hclk_edge();
  endtask

  task automatic check_idle(input string what);
    check(u_config_cdc.u_source.state == 0 && !u_config_cdc.request && !u_config_cdc.acknowledge,
          {what, ": configuration handshake idle"});
    check(u_memory_cdc.u_source.state == 0 && !u_memory_cdc.request && !u_memory_cdc.acknowledge,
          {what, ": memory handshake idle"});
    check(u_status_cdc.u_source.state == 0 && !u_status_cdc.request && !u_status_cdc.acknowledge,
          {what, ": status handshake idle"});
    check(!replica_request && !template_request, {what, ": no memory request left"});
    check(shadow_valid && shadow == u_config_cdc.committed && !u_config_cdc.dirty,
          {what, ": compute copy equals the committed set"});
  endtask

  // ===========================================================================
  // Register access
  // ===========================================================================

  localparam logic [11:0] ADDRESS_ID         = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL       = 12'h004;
  localparam logic [11:0] ADDRESS_IFFT_MASK  = 12'h008;
  localparam logic [11:0] ADDRESS_WIN_START  = 12'h00C;
  localparam logic [11:0] ADDRESS_WIN_OFFSET = 12'h010;
  localparam logic [11:0] ADDRESS_WIN_WIDTH  = 12'h014;
  localparam logic [11:0] ADDRESS_THRESHOLD0 = 12'h018;
  localparam logic [11:0] ADDRESS_THRESHOLD1 = 12'h01C;
  localparam logic [11:0] ADDRESS_THRESHOLD2 = 12'h020;
  localparam logic [11:0] ADDRESS_STATUS     = 12'h024;
  localparam logic [11:0] ADDRESS_COMMIT     = 12'h028;

  localparam logic [31:0] ID_VALUE           = 32'h5043_5002;

  logic [11:0] register_address [9] = '{ADDRESS_CTRL, ADDRESS_IFFT_MASK, ADDRESS_WIN_START,
                                        ADDRESS_WIN_OFFSET, ADDRESS_WIN_WIDTH, ADDRESS_THRESHOLD0,
                                        ADDRESS_THRESHOLD1, ADDRESS_THRESHOLD2, ADDRESS_STATUS};
  logic [31:0] register_mask    [9] = '{32'hF, 32'hFF, 32'hFFFF, 32'hFFFF, 32'hFF, 32'hFFFF,
                                        32'hFFFF, 32'hFFFF, 32'h0};

  task automatic test_registers();
    response_t   response;
    logic [31:0] value;

    // Identity and wait states
    read_word(ADDRESS_ID, response);
    check(response.data == ID_VALUE && !response.error, "ID value");
    check(response.waits == 1, $sformatf("register read has one wait state, saw %0d", response.waits));
    write_word(ADDRESS_CTRL, 32'h0, response);
    check(response.waits == 0 && !response.error, "register write has no wait state");

    // Each register, unlisted bits read zero
    for (int i = 0; i < 8; i++) begin
      value = $urandom;
      write_ok(register_address[i], value);
      read_expect(register_address[i], value & register_mask[i], "register value");
      write_ok(register_address[i], ~value);
      read_expect(register_address[i], ~value & register_mask[i], "register inverse");
    end

    // ID ignores writes, COMMIT reads zero, free space reads zero
    write_ok(ADDRESS_ID, 32'h0);
    read_expect(ADDRESS_ID, ID_VALUE, "ID after write");
    write_word(ADDRESS_COMMIT, 32'hFFFF_FFFF, response);
    check(response.waits == 0 && !response.error, "COMMIT write has no wait state");
    read_expect(ADDRESS_COMMIT, 32'h0, "COMMIT reads zero");
    for (int i = 0; i < 12; i++) begin
      logic [11:0] free_address;
      free_address = 12'h02C + 12'((($urandom % 245)) * 4);
      if (i == 0) free_address = 12'h02C;
      if (i == 1) free_address = 12'h3FC;
      write_ok(free_address, 32'hFFFF_FFFF);
      read_expect(free_address, 32'h0, "free register space");
    end
    for (int i = 0; i < 8; i++) begin
      read_word(register_address[i], response);
      check(!response.error, "registers still readable");
    end
  endtask

  // Write followed by a read of the same register in the next address phase
  task automatic test_write_then_read();
    logic [31:0] value;
    bit          waited;
    value  = 32'h0000_A5C3;
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = ADDRESS_WIN_START;
    hwrite = 1'b1;
    hsize  = WORD;
    hclk_edge();
    hwdata = value;
    haddr  = ADDRESS_WIN_START;
    hwrite = 1'b0;
    check(hreadyout, "pipelined write has no wait");
    hclk_edge();
    bus_idle();
    waited = !hreadyout;
    while (!hreadyout) hclk_edge();
    check(waited && hrdata == value, $sformatf("read after write gives new value, saw 0x%08h", hrdata));
    hclk_edge();

    // A transfer offered while another slave holds hready low waits
    hready_other = 1'b0;
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = ADDRESS_WIN_START;
    hwrite = 1'b1;
    hclk_edge();
    hready_other = 1'b1;
    bus_idle();
    hclk_edge();
    check(u_ahb_slave.state == 0, "no transfer taken while hready is low");
  endtask

  // ===========================================================================
  // ERROR responses
  // ===========================================================================

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string what);
    response_t response;
    transfer(1'b0, write, address, size, 32'hDEAD_BEEF, response);
    check(response.error && response.waits == 1 && response.error_shape,
          $sformatf("%s: two-cycle ERROR (error %0d, waits %0d, shape %0d)",
                    what, response.error, response.waits, response.error_shape));
  endtask

  task automatic test_errors();
    logic [31:0] template_old;
    logic [63:0] replica_old;

    write_ok(ADDRESS_IFFT_MASK, 32'h5A);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      expect_error(1'b1, ADDRESS_IFFT_MASK, 3'(size), $sformatf("register write of size %0d", size));
      expect_error(1'b0, ADDRESS_IFFT_MASK, 3'(size), $sformatf("register read of size %0d", size));
      expect_error(1'b1, 12'h404, 3'(size), $sformatf("template write of size %0d", size));
      expect_error(1'b0, 12'h808, 3'(size), $sformatf("replica read of size %0d", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b1, ADDRESS_IFFT_MASK + 12'(offset), WORD, $sformatf("unaligned register write +%0d", offset));
      expect_error(1'b0, ADDRESS_ID + 12'(offset), WORD, $sformatf("unaligned register read +%0d", offset));
      expect_error(1'b1, 12'h404 + 12'(offset), WORD, $sformatf("unaligned template write +%0d", offset));
      expect_error(1'b1, 12'hFF8 + 12'(offset), WORD, $sformatf("unaligned replica write +%0d", offset));
    end
    read_expect(ADDRESS_IFFT_MASK, 32'h5A, "register unchanged by erroneous writes");

    // Memory windows in a compute reset
    template_old = template_memory[1];
    replica_old = replica_memory[255];
    rst_n = 1'b0;
    wait (compute_in_reset);
    hclk_edge();
    read_expect(ADDRESS_STATUS, 32'h100, "COMPUTE_RESET reads 1");
    expect_error(1'b1, 12'h404, WORD, "template write in compute reset");
    expect_error(1'b0, 12'h404, WORD, "template read in compute reset");
    expect_error(1'b1, 12'hFFC, WORD, "replica write in compute reset");
    expect_error(1'b0, 12'h800, WORD, "replica read in compute reset");
    write_ok(ADDRESS_WIN_WIDTH, 32'h40);
    read_expect(ADDRESS_WIN_WIDTH, 32'h40, "registers work in compute reset");
    rst_n = 1'b1;
    wait (!compute_in_reset);
    hclk_edge();
    check(template_memory[1] == template_old && replica_memory[255] == replica_old,
          "memories unchanged by refused writes");
    read_expect(ADDRESS_STATUS, 32'h0, "COMPUTE_RESET reads 0");
  endtask

  // ===========================================================================
  // Memory windows
  // ===========================================================================

  task automatic test_memory_round_trip(input int limit, input int count);
    logic [31:0] template_model [256];
    logic [31:0] replica_model  [512];
    bit          template_known [256];
    bit          replica_known  [512];
    response_t   response;
    int          longest;
    longest     = 0;
    delay_limit = limit;
    for (int i = 0; i < 256; i++) template_known[i] = 1'b0;
    for (int i = 0; i < 512; i++) replica_known[i] = 1'b0;
    for (int i = 0; i < count; i++) begin
      bit          replica;
      bit          write;
      int          word;
      logic [11:0] address;
      logic [31:0] data;
      replica = $urandom % 2;
      write   = ($urandom % 3) != 0;
      word    = replica ? ($urandom % 512) : ($urandom % 256);
      if (i < 4) word = (i % 2 == 0) ? 0 : (replica ? 511 : 255);
      address = replica ? 12'(12'h800 + word * 4) : 12'(12'h400 + word * 4);
      data    = $urandom;
      if (write) begin
        write_word(address, data, response);
        check(!response.error, $sformatf("memory write 0x%03h OKAY", address));
        if (replica) begin
          replica_model[word] = data;
          replica_known[word] = 1'b1;
        end else begin
          template_model[word] = data;
          template_known[word] = 1'b1;
        end
      end else begin
        read_word(address, response);
        check(!response.error, $sformatf("memory read 0x%03h OKAY", address));
        if (replica && replica_known[word]) begin
          check(response.data == replica_model[word], $sformatf("replica word %0d read back", word));
        end
        if (!replica && template_known[word]) begin
          check(response.data == template_model[word], $sformatf("template word %0d read back", word));
        end
      end
      if (response.waits > longest) longest = response.waits;
    end

    // Replica halves are written alone
    for (int bin = 0; bin < 4; bin++) begin
      write_ok(12'(12'h800 + bin * 8), 32'h1111_0000 + 32'(bin));
      write_ok(12'(12'h804 + bin * 8), 32'h2222_0000 + 32'(bin));
      write_ok(12'(12'h800 + bin * 8), 32'h3333_0000 + 32'(bin));
      check(replica_memory[bin] == {32'h2222_0000 + 32'(bin), 32'h3333_0000 + 32'(bin)},
            $sformatf("replica bin %0d halves", bin));
    end
    write_ok(12'h4FC, 32'hCAFE_F00D);
    check(template_memory[63] == 32'hCAFE_F00D, "template word 63 from 0x4FC");
    $display("NOTE  memory window, responder delay up to %0d clk: longest %0d wait states", limit, longest);
    delay_limit = 4;
  endtask

  // ===========================================================================
  // Configuration copy
  // ===========================================================================

  // Time from the end of a commit's data phase to the new value in the
  // compute copy, with the commit placed at each phase of an earlier copy.
  // A write without a commit must not reach the compute copy.
  task automatic test_config_delay();
    realtime longest;
    realtime written;
    logic [15:0] value;
    longest = 0;
    write_ok(ADDRESS_THRESHOLD1, 32'h7777);
    settle(30);
    check(shadow.threshold1 != 16'h7777, "a write without a commit stays out of the compute copy");
    for (int trial = 0; trial < 60; trial++) begin
      if (trial % 2 == 0) begin
        write_ok(ADDRESS_WIN_OFFSET, 32'(trial + 1000));
        write_ok(ADDRESS_COMMIT, 32'h0);
        repeat (trial % 17) hclk_edge();
      end
      value = 16'(trial * 7 + 3);
      write_ok(ADDRESS_THRESHOLD1, 32'(value));
      hsel   = 1'b1;
      htrans = 2'b10;
      haddr  = ADDRESS_COMMIT;
      hwrite = 1'b1;
      hclk_edge();
      bus_idle();
      hwdata = 32'h0;
      @(posedge hclk);
      written = $realtime;
      #1;
      while (shadow.threshold1 != value) begin
        @(posedge clk);
        #0.1;
        if ($realtime - written > 1000) break;
      end
      if ($realtime - written > longest) longest = $realtime - written;
      check(shadow.threshold1 == value, "compute copy takes the commit");
      settle(2);
    end
    settle(30);
    $display("NOTE  configuration copy: longest %0.1f ns from commit data phase end to compute copy", longest);
    check(longest <= 200.0, $sformatf("copy within 200 ns, saw %0.1f ns", longest));
  endtask

  // ===========================================================================
  // Status flags
  // ===========================================================================

  task automatic pulse_event(input int which);
    clk_edge();
    case (which)
      1: event_overflow = 1'b1;
      2: event_missed   = 1'b1;
      default: ;
    endcase
    clk_edge();
    event_overflow = 1'b0;
    event_missed   = 1'b0;
  endtask

  task automatic test_status();
    int          latency;
    response_t   response;
    read_expect(ADDRESS_STATUS, 32'h0, "STATUS clear");
    for (int which = 1; which < 3; which++) begin
      pulse_event(which);
      latency = 0;
      @(posedge hclk);
      while (u_ahb_slave.status[which] == 1'b0 && latency < 100) begin
        @(posedge hclk);
        latency++;
      end
      #1;
      check(latency <= 40, $sformatf("event %0d reaches STATUS in %0d hclk cycles", which, latency));
      $display("NOTE  status event %0d: %0d hclk cycles to STATUS", which, latency);
      read_expect(ADDRESS_STATUS, 32'(1 << which), "sticky flag");
      settle(20);
      read_expect(ADDRESS_STATUS, 32'(1 << which), "flag stays");
      write_ok(ADDRESS_STATUS, 32'(1 << which));
      read_expect(ADDRESS_STATUS, 32'h0, "W1C clears");
    end

    // Many events in a burst give one flag each
    for (int i = 0; i < 20; i++) pulse_event(1 + (i % 2));
    settle(40);
    read_expect(ADDRESS_STATUS, 32'h6, "burst of events");
    write_ok(ADDRESS_STATUS, 32'h2);
    read_expect(ADDRESS_STATUS, 32'h4, "W1C clears only its bit");
    write_ok(ADDRESS_STATUS, 32'hFFFF_FFFF);
    read_expect(ADDRESS_STATUS, 32'h0, "W1C clears all");

    // Event in the cycle of a W1C write wins, on the second slave
    for (int lead = -1; lead <= 1; lead++) begin
      transfer(1'b1, 1'b1, ADDRESS_STATUS, WORD, 32'h0, response);
      solo_hsel = 1'b1;
      htrans    = 2'b10;
      haddr     = ADDRESS_STATUS;
      hwrite    = 1'b1;
      hsize     = WORD;
      if (lead == -1) solo_status_set = 3'b010;
      hclk_edge();
      bus_idle();
      hwdata          = 32'h7;
      solo_status_set = (lead == 0) ? 3'b010 : 3'b000;
      hclk_edge();
      solo_status_set = (lead == 1) ? 3'b010 : 3'b000;
      hclk_edge();
      solo_status_set = 3'b000;
      transfer(1'b1, 1'b0, ADDRESS_STATUS, WORD, 32'h0, response);
      check(response.data[1] == (lead >= 0),
            $sformatf("W1C with event %0d cycles from the write edge, flag %0d", lead, response.data[1]));
      transfer(1'b1, 1'b1, ADDRESS_STATUS, WORD, 32'h7, response);
    end
  endtask

  // ===========================================================================
  // Pulse control
  // ===========================================================================

  task automatic give_strobe();
    clk_edge();
    pulse_strobe = 1'b1;
    clk_edge();
    pulse_strobe = 1'b0;
    clk_edge();
  endtask

  task automatic take_pulse(input int which);
    case (which)
      0: pending_take   = 1'b1;
      1: pulse_started  = 1'b1;
      default: pulse_finished = 1'b1;
    endcase
    clk_edge();
    pending_take   = 1'b0;
    pulse_started  = 1'b0;
    pulse_finished = 1'b0;
  endtask

  task automatic test_pulse_control();
    logic [15:0] count;
    int          longest_shadow;
    longest_shadow = 0;

    // Strobes in reset and before the shadow are ignored
    rst_n = 1'b0;
    fork
      begin
        repeat (10) give_strobe();
      end
      begin
        #(RESET_NS);
        rst_n = 1'b1;
      end
    join
    wait (rst_sync_n);
    while (!shadow_valid) begin
      check(strobe_count == 0, "strobe ignored before the shadow arrives");
      pulse_strobe = 1'b1;
      clk_edge();
      pulse_strobe = 1'b0;
    end
    settle(3);
    check(strobe_count <= 1, $sformatf("strobes before the shadow ignored, count %0d", strobe_count));

    // Enable clear gives no pending set
    write_ok(ADDRESS_CTRL, 32'h0);
    write_ok(ADDRESS_COMMIT, 32'h0);
    settle(25);
    count = strobe_count;
    give_strobe();
    check(strobe_count == count + 1 && !pending_valid, "strobe with ENABLE clear");

    // First set after an ENABLE clear is marked first
    write_ok(ADDRESS_CTRL, 32'h7);
    write_ok(ADDRESS_IFFT_MASK, 32'hA5);
    write_ok(ADDRESS_THRESHOLD2, 32'h8001);
    write_ok(ADDRESS_COMMIT, 32'h0);
    settle(25);
    give_strobe();
    check(pending_valid && pending_config.first && pending_config.pulse_number == count + 2
          && pending_config.ifft_mask == 8'hA5 && pending_config.replica_select
          && pending_config.subtract && pending_config.threshold2 == 16'h8001,
          "pending set from the shadow, marked first");
    give_strobe();
    check(pending_valid && pending_config.first && pending_config.pulse_number == count + 3,
          "first mark still due while no pulse took a set");
    take_pulse(0);
    check(!pending_valid, "pending set taken");
    give_strobe();
    check(pending_valid && !pending_config.first && pending_config.pulse_number == count + 4,
          "set after a take not first");
    take_pulse(0);

    // A strobe in the cycle of a take makes a new set
    pulse_strobe = 1'b1;
    clk_edge();
    pulse_strobe = 1'b0;
    take_pulse(0);
    clk_edge();
    check(pending_valid && pending_config.pulse_number == count + 5, "strobe wins over a take");

    // Overrun only while a pulse is in flight
    take_pulse(1);
    give_strobe();
    settle(40);
    read_expect(ADDRESS_STATUS, 32'h1, "OVERRUN set by a strobe in flight");
    write_ok(ADDRESS_STATUS, 32'h1);
    take_pulse(2);
    give_strobe();
    settle(40);
    read_expect(ADDRESS_STATUS, 32'h0, "no OVERRUN after the pulse finished");
    take_pulse(2);
    give_strobe();
    settle(40);
    read_expect(ADDRESS_STATUS, 32'h0, "count does not go below zero");

    // A compute reset clears the count and the pending set, and the shadow
    // returns within 40 clk cycles of rst_n rising
    for (int trial = 0; trial < 20; trial++) begin
      int cycles;
      rst_n = 1'b0;
      #(RESET_NS + trial * 0.7);
      rst_n  = 1'b1;
      cycles = 0;
      while (!shadow_valid && cycles < 100) begin
        @(posedge clk);
        cycles++;
      end
      #0.1;
      if (cycles > longest_shadow) longest_shadow = cycles;
      check(cycles <= 40, $sformatf("shadow %0d clk cycles after rst_n rises", cycles));
    end
    $display("NOTE  shadow after rst_n: longest %0d clk cycles", longest_shadow);
    clk_edge();
    check(strobe_count == 0 && !pending_valid, "compute reset clears count and pending set");
    give_strobe();
    check(pending_valid && pending_config.first && pending_config.pulse_number == 1,
          "first set after compute reset");

    // A fabric reset keeps the pending set and clears ENABLE for later strobes
    fabric_reset_pulse(RESET_NS);
    check(pending_valid, "fabric reset keeps the pending set");
    settle(25);
    give_strobe();
    check(!pending_valid, "strobe after fabric reset finds ENABLE clear");

    // A strobe inside a fabric reset finds ENABLE clear too
    write_ok(ADDRESS_CTRL, 32'h1);
    write_ok(ADDRESS_COMMIT, 32'h0);
    settle(25);
    give_strobe();
    check(pending_valid, "pending set before the fabric reset");
    count = strobe_count;
    fork
      fabric_reset_pulse(RESET_NS);
      begin
        #(RESET_NS / 2);
        give_strobe();
      end
    join
    check(!pending_valid && strobe_count == count + 1, "strobe inside a fabric reset finds ENABLE clear");
  endtask

  // ===========================================================================
  // Resets in every cycle of a transfer
  // ===========================================================================

  typedef enum int {
    RESET_COMPUTE,
    RESET_FABRIC,
    RESET_BOTH
  } which_reset_t;

  task automatic recover(input string what);
    logic [31:0] value;
    settle(40);
    check_idle(what);
    value = $urandom;
    write_ok(12'h408, value);
    read_expect(12'h408, value, {what, ": access after recovery"});
  endtask

  task automatic reset_during_memory(input which_reset_t which, input bit write, input bit replica,
                                     input real offset_ns, input int limit);
    logic [31:0] template_old [256];
    logic [63:0] replica_old     [256];
    logic [11:0] address;
    logic [31:0] data;
    int          word;
    response_t   response;
    bit          changed_elsewhere;
    string       what;

    what = $sformatf("%s reset %0.1f ns into a %s %s",
                     which == RESET_COMPUTE ? "compute" : which == RESET_FABRIC ? "fabric" : "both",
                     offset_ns, replica ? "replica" : "template", write ? "write" : "read");
    word    = $urandom % 256;
    address = replica ? 12'(12'h800 + word * 8 + 4) : 12'(12'h400 + word * 4);
    data    = $urandom;
    if (!replica) template_memory[word] = $urandom;
    else replica_memory[word] = {$urandom, $urandom};
    template_old    = template_memory;
    replica_old     = replica_memory;
    delay_limit     = limit;

    fork
      transfer(1'b0, write, address, WORD, data, response);
      begin
        #(offset_ns);
        fork
          if (which != RESET_FABRIC) compute_reset_pulse(RESET_NS);
          if (which != RESET_COMPUTE) fabric_reset_pulse(RESET_NS);
        join
      end
    join
    bus_idle();
    settle(30 + limit);
    delay_limit = 4;

    changed_elsewhere = 1'b0;
    for (int i = 0; i < 256; i++) begin
      if (!(i == word && !replica) && template_memory[i] !== template_old[i]) changed_elsewhere = 1'b1;
      if (replica && i == word) begin
        if (replica_memory[i][31:0] !== replica_old[i][31:0]) changed_elsewhere = 1'b1;
      end else if (replica_memory[i] !== replica_old[i]) begin
        changed_elsewhere = 1'b1;
      end
    end
    check(!changed_elsewhere, {what, ": no other word changed"});

    if (write) begin
      logic [31:0] now;
      logic [31:0] old;
      now = replica ? replica_memory[word][63:32] : template_memory[word];
      old = replica ? replica_old[word][63:32] : template_old[word];
      check(now === data || now === old, {what, ": word holds old or new data"});
      if (!response.cut && !response.error) check(now === data, {what, ": OKAY write is done"});
    end else if (!response.cut && !response.error) begin
      logic [31:0] old;
      old = replica ? replica_old[word][63:32] : template_old[word];
      check(response.data === old, {what, ": OKAY read returns the word"});
    end
    if (!response.cut && which == RESET_COMPUTE && response.error) begin
      check(response.error_shape, {what, ": ERROR has two cycles"});
    end
    recover(what);
  endtask

  task automatic reset_during_config(input which_reset_t which, input real offset_ns);
    response_t response;
    string     what;
    what = $sformatf("%s reset %0.1f ns into a configuration copy",
                     which == RESET_COMPUTE ? "compute" : which == RESET_FABRIC ? "fabric" : "both",
                     offset_ns);
    write_ok(ADDRESS_CTRL, 32'h5);
    write_ok(ADDRESS_WIN_START, $urandom);
    fork
      write_word(ADDRESS_COMMIT, 32'h0, response);
      begin
        #(offset_ns);
        fork
          if (which != RESET_FABRIC) compute_reset_pulse(RESET_NS);
          if (which != RESET_COMPUTE) fabric_reset_pulse(RESET_NS);
        join
      end
    join
    bus_idle();
    settle(40);
    check(!response.error, {what, ": write not refused"});
    check_idle(what);
  endtask

  task automatic reset_during_status(input which_reset_t which, input real offset_ns);
    string what;
    what = $sformatf("%s reset %0.1f ns into a status transfer",
                     which == RESET_COMPUTE ? "compute" : which == RESET_FABRIC ? "fabric" : "both",
                     offset_ns);
    fork
      pulse_event(2);
      begin
        #(offset_ns);
        fork
          if (which != RESET_FABRIC) compute_reset_pulse(RESET_NS);
          if (which != RESET_COMPUTE) fabric_reset_pulse(RESET_NS);
        join
      end
    join
    settle(40);
    write_ok(ADDRESS_STATUS, 32'h7);
    settle(60);
    read_expect(ADDRESS_STATUS, 32'h0, {what, ": no event made by the reset"});
    pulse_event(1);
    settle(40);
    read_expect(ADDRESS_STATUS, 32'h2, {what, ": later event reported"});
    write_ok(ADDRESS_STATUS, 32'h7);
    check_idle(what);
  endtask

  // ===========================================================================
  // Access in the first cycle after a reset
  // ===========================================================================

  task automatic test_first_cycle();
    response_t response;

    // Register write and read right after hresetn
    hresetn = 1'b0;
    #(RESET_NS);
    @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    #0.5;
    write_word(ADDRESS_WIN_OFFSET, 32'h1234, response);
    check(!response.error && response.waits == 0, "register write in the first cycle after hresetn");
    read_expect(ADDRESS_WIN_OFFSET, 32'h1234, "write in the first cycle is kept");

    hresetn = 1'b0;
    #(RESET_NS);
    @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    #0.5;
    read_expect(ADDRESS_ID, ID_VALUE, "register read in the first cycle after hresetn");

    // Memory window right after hresetn
    hresetn = 1'b0;
    #(RESET_NS);
    @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    #0.5;
    write_word(12'h410, 32'h7777_1234, response);
    check(!response.error, "memory write in the first cycle after hresetn");
    check(template_memory[4] == 32'h7777_1234, "memory write after hresetn is done");

    // Memory window right after rst_n, ERROR only while COMPUTE_RESET reads 1
    for (int delay = 0; delay < 8; delay++) begin
      bit status_bit;
      rst_n = 1'b0;
      #(RESET_NS);
      @(posedge hclk);
      #(0.5 + delay * 1.3);
      rst_n = 1'b1;
      @(posedge hclk);
      #1;
      status_bit = compute_in_reset;
      read_word(12'h410, response);
      if (!status_bit) begin
        check(!response.error && response.data == 32'h7777_1234,
              $sformatf("memory read after rst_n, delay %0d, COMPUTE_RESET clear", delay));
      end else begin
        check(response.error && response.error_shape,
              $sformatf("memory read after rst_n, delay %0d, COMPUTE_RESET set", delay));
      end
      settle(10);
      read_expect(12'h410, 32'h7777_1234, "memory read once the compute domain is out of reset");
    end
    settle(40);
    check_idle("first cycle tests");
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    hresetn         = 1'b0;
    rst_n           = 1'b0;
    hready_other    = 1'b1;
    hwdata          = '0;
    pulse_strobe    = 1'b0;
    pending_take    = 1'b0;
    pulse_started   = 1'b0;
    pulse_finished  = 1'b0;
    event_overflow  = 1'b0;
    event_missed    = 1'b0;
    solo_status_set = 3'b000;
    bus_idle();
    for (int i = 0; i < 256; i++) begin
      replica_memory[i]  = {$urandom, $urandom};
      template_memory[i] = $urandom;
    end

    #(RESET_NS);
    fork
      compute_reset_pulse(13.0);
      fabric_reset_pulse(0.0);
    join
    settle(40);
    check_idle("after power-up");

    test_registers();
    test_write_then_read();
    test_errors();
    test_memory_round_trip(4, 300);
    test_memory_round_trip(256, 20);
    test_config_delay();
    test_status();
    test_pulse_control();
    test_first_cycle();

    for (int which = 0; which < 3; which++) begin
      for (real offset = 0.0; offset < 200.0; offset += 2.9) begin
        reset_during_memory(which_reset_t'(which), 1'b1, offset > 100.0, offset, 4);
        reset_during_memory(which_reset_t'(which), 1'b1, offset <= 100.0, offset, 4);
        reset_during_memory(which_reset_t'(which), 1'b0, 1'b1, offset, 4);
      end
      for (real offset = 0.0; offset < 2200.0; offset += 37.1) begin
        reset_during_memory(which_reset_t'(which), 1'b1, 1'b1, offset, 256);
      end
      for (real offset = 0.0; offset < 200.0; offset += 2.3) begin
        reset_during_config(which_reset_t'(which), offset);
        reset_during_status(which_reset_t'(which), offset);
      end
    end

    $display("NOTE  %0d checks", checks);
    if (failures == 0) $display("FABRIC PASS");
    else $display("FABRIC FAIL  %0d misses", failures);
    $finish;
  end

  initial begin
    #(20_000_000);
    $display("FABRIC FAIL  watchdog");
    $finish;
  end

endmodule
