// ---------------------------------------------------------------------------
// pcp_engine.sv   FFT engine pass sequencer, banks and read-out
// ---------------------------------------------------------------------------

module pcp_engine
  import pcp_pkg::*;
#(
  parameter int BUTTERFLIES = 1
) (
  input  logic          clk,
  input  logic          rst_sync_n,
  input  logic          scan_en,

  input  logic          block_valid,
  output logic          block_take,
  input  logic [1:0]    block_pulse,
  input  logic [8:0]    block_base,
  input  logic [7:0]    block_high,
  input  logic          block_first,
  input  logic          block_last,
  input  logic          block_overflow,
  output logic [8:0]    consumed,

  input  logic          buffer_write,
  input  logic [7:0]    buffer_write_address,
  input  logic [31:0]   buffer_write_data,
  output logic          buffer_grant,

  output logic [1:0]    processing_pulse,
  input  logic          processing_replica,
  input  logic [7:0]    processing_mask,
  output logic [1:0]    readout_pulse,
  input  pulse_config_t readout_config,
  output logic          pulse_release,
  output logic [1:0]    release_pulse,

  output logic          gate_valid,
  input  logic          gate_ready,
  output logic [31:0]   gate_data,
  output logic          gate_first,
  output logic          gate_last,
  output pulse_config_t gate_config,
  output logic          gate_overflow,
  output logic          gate_saturation,
  output logic [10:0]   gate_saturation_count,

  input  logic          replica_request,
  input  logic          memory_write,
  input  logic [8:0]    memory_address,
  input  logic [31:0]   memory_write_data,
  output logic          replica_done,
  output logic [31:0]   replica_read_data
);

  localparam int LANES     = 2 * BUTTERFLIES;
  localparam int BANKS     = 2 * BUTTERFLIES;
  localparam int BANK_BITS = (BANKS == 4) ? 2 : 1;
  localparam int DEPTH     = 9;
  localparam int CAPTURE   = 2;
  localparam int WRITE     = DEPTH - 1;
  localparam int GATES     = 5;

  // ---------------------------------------------------------------------------
  // Bank mapping
  // ---------------------------------------------------------------------------

  // With two banks the bank is the parity of the position, so the two words
  // of a butterfly always lie in different banks. With four banks the second
  // bank bit is the parity of bits 7:1. Butterflies 2m and 2m+1 issue
  // together and touch i, i^1, i^h and i^h^1 (span h > 1) or i, i^1, i^2 and
  // i^3 (span 1). Bit 0 moves only the low bank bit and every other bit moves
  // both, so the four words fall in four banks in every stage. The product
  // pass, stage 0 and the read-out move one word or one butterfly a cycle.
  function automatic logic [BANK_BITS-1:0] bank_of(input logic [7:0] position);
    if (BANKS == 4)
      bank_of = BANK_BITS'({^position[7:1], ^position});
    else
      bank_of = BANK_BITS'(^position);
  endfunction

  function automatic logic [7:0] insert_zero(input logic [6:0] count, input logic [2:0] bit_index);
    logic [7:0] wide;
    logic [7:0] low_mask;
    wide        = {1'b0, count};
    low_mask    = (8'd1 << bit_index) - 8'd1;
    insert_zero = (wide & low_mask) | ((wide & ~low_mask) << 1);
  endfunction

  function automatic logic [6:0] reverse7(input logic [6:0] value);
    for (int i = 0; i < 7; i++)
      reverse7[i] = value[6 - i];
  endfunction

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    for (int i = 0; i < 8; i++)
      reverse8[i] = value[7 - i];
  endfunction

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic engine_clk;
  logic clock_enable;

  pcp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // ---------------------------------------------------------------------------
  // Block contexts
  // ---------------------------------------------------------------------------

  logic          work_active;
  logic          work_issued_all;
  logic [4:0]    work_pass;
  logic [7:0]    work_count;
  logic [1:0]    work_pulse;
  logic [8:0]    work_base;
  logic [7:0]    work_high;
  logic          work_first;
  logic          work_last;
  logic          work_overflow;
  logic          pulse_saturation;
  logic [10:0]   pulse_saturation_count;

  logic          readout_active;
  logic          readout_issue_done;
  logic [7:0]    readout_next;
  logic [7:0]    readout_high;
  logic          readout_first;
  logic          readout_last;
  logic          readout_overflow;
  logic          readout_saturation;
  logic [10:0]   readout_saturation_count;

  logic [DEPTH-1:0] stage_valid;
  logic             transfer;

  // The read-out starts once the block's last write has left the pipeline
  assign block_take       = block_valid & ~work_active;
  assign processing_pulse = work_pulse;
  assign transfer         = work_active & work_issued_all & ~(|stage_valid) & ~readout_active;

  // ---------------------------------------------------------------------------
  // Pass decode
  // ---------------------------------------------------------------------------

  logic       pass_input;
  logic       pass_product;
  logic       pass_inverse;
  logic [2:0] stage;
  logic [2:0] span_bit;
  logic       halve;

  assign pass_input   = (work_pass == 5'd0);
  assign pass_product = (work_pass == 5'd8);
  assign pass_inverse = (work_pass >= 5'd9);
  assign stage        = pass_inverse ? 3'(work_pass - 5'd9) : work_pass[2:0];
  assign span_bit     = pass_inverse ? stage : 3'd7 - stage;
  assign halve        = pass_inverse ? processing_mask[stage] : ~pass_product;

  // ---------------------------------------------------------------------------
  // Butterfly addresses and twiddles
  // ---------------------------------------------------------------------------

  logic [6:0] unit_count   [BUTTERFLIES];
  logic [7:0] unit_top     [BUTTERFLIES];
  logic [7:0] unit_bottom  [BUTTERFLIES];
  logic [6:0] unit_twiddle [BUTTERFLIES];

  always_comb begin
    for (int u = 0; u < BUTTERFLIES; u++) begin
      unit_count[u]  = work_count[6:0] + 7'(u);
      unit_top[u]    = insert_zero(unit_count[u], span_bit);
      unit_bottom[u] = unit_top[u] | (8'd1 << span_bit);
      if (pass_inverse)
        unit_twiddle[u] = (reverse7(unit_count[u]) & (7'h7f >> stage)) << stage;
      else
        unit_twiddle[u] = unit_count[u] << stage;
    end
  end

  // Stage 0 zero substitution outside the pulse
  logic top_zero;
  logic bottom_zero;

  assign top_zero    = (work_first & ~work_count[6]) | ({1'b0, work_count[6:0]} > work_high);
  assign bottom_zero = ({1'b1, work_count[6:0]} > work_high);

  // ---------------------------------------------------------------------------
  // Issue control
  // ---------------------------------------------------------------------------

  logic [2:0] fetch_in_flight;
  logic [2:0] queue_count;
  logic       fetch_issue;
  logic       interlock_open;
  logic       input_issue;
  logic       input_a_issue;
  logic       bank_issue;
  logic       butterfly_issue;
  logic       last_of_pass;
  logic [7:0] count_step;

  // Stage 0 writes positions n and n + 128 of the banks, so it waits until
  // the read-out of the previous block has read position n + 128.
  assign interlock_open = ~readout_active | readout_issue_done | (readout_next > {1'b1, work_count[6:0]});

  // Stage 0 keeps port A, and the framer's write waits for a cycle in which
  // stage 0 issues no read there, so a full-rate framer cannot stretch it
  assign input_issue   = work_active & ~work_issued_all & pass_input & interlock_open;
  assign input_a_issue = input_issue & ~top_zero;
  assign buffer_grant  = ~input_a_issue;

  assign bank_issue      = work_active & ~work_issued_all & ~pass_input;
  assign butterfly_issue = input_issue | bank_issue;

  assign fetch_issue = readout_active & ~readout_issue_done & ((fetch_in_flight + queue_count) < 3'(GATES));

  always_comb begin
    if (pass_input)
      last_of_pass = (work_count == 8'd127);
    else if (pass_product)
      last_of_pass = (work_count == 8'd255);
    else
      last_of_pass = (work_count == 8'(128 - BUTTERFLIES));
  end

  assign count_step = (pass_input | pass_product) ? 8'd1 : 8'(BUTTERFLIES);

  // ---------------------------------------------------------------------------
  // Context registers
  // ---------------------------------------------------------------------------

  logic saturation_exit;

  always_ff @(posedge engine_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      work_active      <= 1'b0;
      work_issued_all  <= 1'b0;
      work_pass        <= 5'd0;
      work_count       <= 8'd0;
      pulse_saturation <= 1'b0;
    end else begin
      if (block_take) begin
        work_active     <= 1'b1;
        work_issued_all <= 1'b0;
        work_pass       <= 5'd0;
        work_count      <= 8'd0;
      end else if (transfer) begin
        work_active <= 1'b0;
      end else if (butterfly_issue) begin
        if (last_of_pass) begin
          work_count <= 8'd0;
          if (work_pass == 5'd16)
            work_issued_all <= 1'b1;
          else
            work_pass <= work_pass + 5'd1;
        end else begin
          work_count <= work_count + count_step;
        end
      end

      if (block_take & block_first)
        pulse_saturation <= 1'b0;
      else if (saturation_exit)
        pulse_saturation <= 1'b1;
    end
  end

  logic work_context_load;
  logic work_context_clock;

  assign work_context_load = block_take;

  pcp_clock_gate u_work_context_gate (
    .clk         (engine_clk),
    .enable      (work_context_load),
    .test_enable (scan_en),
    .gated_clk   (work_context_clock)
  );

  always_ff @(posedge work_context_clock) begin
    work_pulse    <= block_pulse;
    work_base     <= block_base;
    work_high     <= block_high;
    work_first    <= block_first;
    work_last     <= block_last;
    work_overflow <= block_overflow;
  end

  // ---------------------------------------------------------------------------
  // Input buffer release
  // ---------------------------------------------------------------------------

  // Positions up to n are read once butterfly n issues. A last block never
  // releases past its own last sample, because the next pulse's samples may
  // already lie behind it.
  logic [7:0] released_position;
  logic [8:0] release_candidate;
  logic       release_ahead;

  assign released_position = ({1'b0, work_count[6:0]} > work_high) ? work_high : {1'b0, work_count[6:0]};

  always_comb begin
    if (work_count[6:0] == 7'd127)
      release_candidate = work_last ? work_base + 9'(work_high) + 9'd1 : work_base + 9'd192;
    else
      release_candidate = work_base + 9'(released_position) + 9'd1;
  end

  assign release_ahead = (9'(release_candidate - consumed - 9'd1) < 9'd256);

  always_ff @(posedge engine_clk or negedge rst_sync_n) begin
    if (!rst_sync_n)
      consumed <= 9'd0;
    else if (input_issue & release_ahead)
      consumed <= release_candidate;
  end

  // ---------------------------------------------------------------------------
  // Pipeline tags
  // ---------------------------------------------------------------------------

  // Each butterfly carries its positions, banks and controls down the
  // pipeline. Lane 2u is the top word of butterfly u and lane 2u + 1 the
  // bottom word.
  logic                           issue_input;
  logic                           issue_product;
  logic                           issue_inverse;
  logic                           issue_halve;
  logic                           issue_replica;
  logic [BUTTERFLIES-1:0]         issue_unit;
  logic [7*BUTTERFLIES-1:0]       issue_twiddle;
  logic [LANES-1:0]               issue_read;
  logic [LANES-1:0]               issue_write;
  logic [LANES-1:0]               issue_zero;
  logic [8*LANES-1:0]             issue_position;
  logic [BANK_BITS*LANES-1:0]     issue_bank;

  logic                           stage_input    [DEPTH];
  logic                           stage_product  [DEPTH];
  logic                           stage_inverse  [DEPTH];
  logic                           stage_halve    [DEPTH];
  logic                           stage_replica  [DEPTH];
  logic [BUTTERFLIES-1:0]         stage_unit     [DEPTH];
  logic [7*BUTTERFLIES-1:0]       stage_twiddle  [DEPTH];
  logic [LANES-1:0]               stage_write    [DEPTH];
  logic [LANES-1:0]               stage_zero     [DEPTH];
  logic [8*LANES-1:0]             stage_position [DEPTH];
  logic [BANK_BITS*LANES-1:0]     stage_bank     [DEPTH];

  always_comb begin
    issue_input   = pass_input;
    issue_product = pass_product;
    issue_inverse = pass_inverse;
    issue_halve   = halve;
    issue_replica = processing_replica;
    issue_unit    = '0;
    issue_read    = '0;
    issue_write   = '0;
    issue_zero    = '0;

    for (int u = 0; u < BUTTERFLIES; u++) begin
      issue_twiddle[7 * u +: 7]           = unit_twiddle[u];
      issue_position[8 * (2 * u) +: 8]     = pass_product ? work_count : unit_top[u];
      issue_position[8 * (2 * u + 1) +: 8] = pass_product ? work_count : unit_bottom[u];
    end

    for (int l = 0; l < LANES; l++)
      issue_bank[BANK_BITS * l +: BANK_BITS] = bank_of(issue_position[8 * l +: 8]);

    if (pass_input) begin
      issue_unit[0]    = 1'b1;
      issue_write[1:0] = 2'b11;
      issue_zero[0]    = top_zero;
      issue_zero[1]    = bottom_zero;
    end else if (pass_product) begin
      issue_unit[0]  = 1'b1;
      issue_write[1] = 1'b1;
      issue_read[0]  = 1'b1;
    end else begin
      issue_unit  = '1;
      issue_write = '1;
      issue_read  = '1;
    end
  end

  always_ff @(posedge engine_clk or negedge rst_sync_n) begin
    if (!rst_sync_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[DEPTH-2:0], butterfly_issue};
  end

  always_ff @(posedge engine_clk) begin
    stage_input[0]    <= issue_input;
    stage_product[0]  <= issue_product;
    stage_inverse[0]  <= issue_inverse;
    stage_halve[0]    <= issue_halve;
    stage_replica[0]  <= issue_replica;
    stage_unit[0]     <= issue_unit;
    stage_twiddle[0]  <= issue_twiddle;
    stage_write[0]    <= issue_write;
    stage_zero[0]     <= issue_zero;
    stage_position[0] <= issue_position;
    stage_bank[0]     <= issue_bank;

    for (int k = 1; k < DEPTH; k++) begin
      stage_input[k]    <= stage_input[k - 1];
      stage_product[k]  <= stage_product[k - 1];
      stage_inverse[k]  <= stage_inverse[k - 1];
      stage_halve[k]    <= stage_halve[k - 1];
      stage_replica[k]  <= stage_replica[k - 1];
      stage_unit[k]     <= stage_unit[k - 1];
      stage_twiddle[k]  <= stage_twiddle[k - 1];
      stage_write[k]    <= stage_write[k - 1];
      stage_zero[k]     <= stage_zero[k - 1];
      stage_position[k] <= stage_position[k - 1];
      stage_bank[k]     <= stage_bank[k - 1];
    end
  end

  // ---------------------------------------------------------------------------
  // Read-out fetch
  // ---------------------------------------------------------------------------

  logic [2:0]           fetch_valid;
  logic [BANK_BITS-1:0] fetch_bank [3];
  logic [2:0]           fetch_first;
  logic [2:0]           fetch_last;
  logic [2:0]           fetch_end;

  always_ff @(posedge engine_clk or negedge rst_sync_n) begin
    if (!rst_sync_n)
      fetch_valid <= '0;
    else
      fetch_valid <= {fetch_valid[1:0], fetch_issue};
  end

  always_ff @(posedge engine_clk) begin
    fetch_bank[0]    <= bank_of(readout_next);
    fetch_bank[1]    <= fetch_bank[0];
    fetch_bank[2]    <= fetch_bank[1];
    fetch_first[0]   <= readout_first & (readout_next == 8'd64);
    fetch_last[0]    <= readout_last & (readout_next == readout_high);
    fetch_end[0]     <= (readout_next == readout_high);
    fetch_first[2:1] <= fetch_first[1:0];
    fetch_last[2:1]  <= fetch_last[1:0];
    fetch_end[2:1]   <= fetch_end[1:0];
  end

  assign fetch_in_flight = 3'(fetch_valid[0]) + 3'(fetch_valid[1]) + 3'(fetch_valid[2]);

  // ---------------------------------------------------------------------------
  // Work bank read issue
  // ---------------------------------------------------------------------------

  logic       bank_read              [BANKS];
  logic [7:0] bank_read_address      [BANKS];
  logic       bank_read_next         [BANKS];
  logic [7:0] bank_read_address_next [BANKS];

  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      bank_read_next[j]         = 1'b0;
      bank_read_address_next[j] = readout_next;
      for (int l = 0; l < LANES; l++) begin
        if (bank_issue & issue_read[l] & issue_unit[l / 2]
            & (issue_bank[BANK_BITS * l +: BANK_BITS] == BANK_BITS'(j))) begin
          bank_read_next[j]         = 1'b1;
          bank_read_address_next[j] = issue_position[8 * l +: 8];
        end
      end
      if (fetch_issue & (bank_of(readout_next) == BANK_BITS'(j)))
        bank_read_next[j] = 1'b1;
    end
  end

  always_ff @(posedge engine_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      for (int j = 0; j < BANKS; j++)
        bank_read[j] <= 1'b0;
    end else begin
      for (int j = 0; j < BANKS; j++)
        bank_read[j] <= bank_read_next[j];
    end
  end

  always_ff @(posedge engine_clk) begin
    for (int j = 0; j < BANKS; j++)
      bank_read_address[j] <= bank_read_address_next[j];
  end

  // ---------------------------------------------------------------------------
  // Input buffer ports
  // ---------------------------------------------------------------------------

  logic        input_a_enable;
  logic        input_a_write;
  logic        input_a_read;
  logic [7:0]  input_a_address;
  logic [31:0] input_a_data;
  logic        input_b_read;
  logic [7:0]  input_b_address;

  always_ff @(posedge engine_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      input_a_enable <= 1'b0;
      input_a_write  <= 1'b0;
      input_a_read   <= 1'b0;
      input_b_read   <= 1'b0;
    end else begin
      input_a_enable <= buffer_write | input_a_issue;
      input_a_write  <= buffer_write & ~input_a_issue;
      input_a_read   <= input_a_issue;
      input_b_read   <= input_issue & ~bottom_zero;
    end
  end

  always_ff @(posedge engine_clk) begin
    input_a_address <= input_a_issue ? work_base[7:0] + {1'b0, work_count[6:0]} : buffer_write_address;
    input_b_address <= work_base[7:0] + {1'b1, work_count[6:0]};
  end

  // Write data
  logic input_a_data_load;
  logic input_a_data_clock;

  assign input_a_data_load = buffer_write;

  pcp_clock_gate u_input_a_data_gate (
    .clk         (engine_clk),
    .enable      (input_a_data_load),
    .test_enable (scan_en),
    .gated_clk   (input_a_data_clock)
  );

  always_ff @(posedge input_a_data_clock) begin
    input_a_data <= buffer_write_data;
  end

  // ---------------------------------------------------------------------------
  // Replica port
  // ---------------------------------------------------------------------------

  // Product reads take every cycle of the product pass, so an AHB access
  // waits for the pass to end.
  logic        product_issue;
  logic        ahb_issue;
  logic        ahb_busy;
  logic [2:0]  ahb_stage;
  logic [2:0]  ahb_half;
  logic        replica_enable;
  logic        replica_write;
  logic        replica_read;
  logic [7:0]  replica_address;
  logic [63:0] replica_write_data;
  logic [63:0] replica_write_mask;

  assign product_issue = bank_issue & pass_product;
  assign ahb_busy      = (|ahb_stage) | replica_done;
  assign ahb_issue     = replica_request & ~ahb_busy & ~product_issue;

  always_ff @(posedge engine_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      replica_enable <= 1'b0;
      replica_write  <= 1'b0;
      replica_read   <= 1'b0;
      ahb_stage      <= '0;
      replica_done   <= 1'b0;
    end else begin
      replica_enable <= product_issue | ahb_issue;
      replica_write  <= ahb_issue & memory_write;
      replica_read   <= product_issue | (ahb_issue & ~memory_write);
      ahb_stage      <= {ahb_stage[1:0], ahb_issue};
      replica_done   <= ahb_stage[2];
    end
  end

  always_ff @(posedge engine_clk) begin
    ahb_half <= {ahb_half[1:0], memory_address[0]};
  end

  // Address and write data
  logic replica_access_load;
  logic replica_access_clock;

  assign replica_access_load = product_issue | ahb_issue;

  pcp_clock_gate u_replica_access_gate (
    .clk         (engine_clk),
    .enable      (replica_access_load),
    .test_enable (scan_en),
    .gated_clk   (replica_access_clock)
  );

  always_ff @(posedge replica_access_clock) begin
    replica_address    <= product_issue ? reverse8(work_count) : memory_address[8:1];
    replica_write_data <= {memory_write_data, memory_write_data};
    replica_write_mask <= memory_address[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  end

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  logic [31:0] bank_read_data     [BANKS];
  logic        bank_write         [BANKS];
  logic [7:0]  bank_write_address [BANKS];
  logic [31:0] bank_write_data    [BANKS];
  logic [31:0] input_a_read_data;
  logic [31:0] input_b_read_data;
  logic [63:0] replica_read_word;

  pcp_sram_2p_256x32 u_input_buffer (
    .a_clk        (engine_clk),
    .a_enable     (input_a_enable),
    .a_write      (input_a_write),
    .a_read       (input_a_read),
    .a_address    (input_a_address),
    .a_write_data (input_a_data),
    .a_read_data  (input_a_read_data),
    .b_clk        (engine_clk),
    .b_enable     (input_b_read),
    .b_write      (1'b0),
    .b_read       (input_b_read),
    .b_address    (input_b_address),
    .b_write_data (32'd0),
    .b_read_data  (input_b_read_data)
  );

  // Port A reads and port B writes in every bank
  pcp_sram_2p_256x32 u_work_bank0 (
    .a_clk        (engine_clk),
    .a_enable     (bank_read[0]),
    .a_write      (1'b0),
    .a_read       (bank_read[0]),
    .a_address    (bank_read_address[0]),
    .a_write_data (32'd0),
    .a_read_data  (bank_read_data[0]),
    .b_clk        (engine_clk),
    .b_enable     (bank_write[0]),
    .b_write      (bank_write[0]),
    .b_read       (1'b0),
    .b_address    (bank_write_address[0]),
    .b_write_data (bank_write_data[0]),
    /* verilator lint_off PINCONNECTEMPTY */
    .b_read_data  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  pcp_sram_2p_256x32 u_work_bank1 (
    .a_clk        (engine_clk),
    .a_enable     (bank_read[1]),
    .a_write      (1'b0),
    .a_read       (bank_read[1]),
    .a_address    (bank_read_address[1]),
    .a_write_data (32'd0),
    .a_read_data  (bank_read_data[1]),
    .b_clk        (engine_clk),
    .b_enable     (bank_write[1]),
    .b_write      (bank_write[1]),
    .b_read       (1'b0),
    .b_address    (bank_write_address[1]),
    .b_write_data (bank_write_data[1]),
    /* verilator lint_off PINCONNECTEMPTY */
    .b_read_data  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  if (BUTTERFLIES == 2) begin : g_second_pair
    pcp_sram_2p_256x32 u_work_bank2 (
      .a_clk        (engine_clk),
      .a_enable     (bank_read[2]),
      .a_write      (1'b0),
      .a_read       (bank_read[2]),
      .a_address    (bank_read_address[2]),
      .a_write_data (32'd0),
      .a_read_data  (bank_read_data[2]),
      .b_clk        (engine_clk),
      .b_enable     (bank_write[2]),
      .b_write      (bank_write[2]),
      .b_read       (1'b0),
      .b_address    (bank_write_address[2]),
      .b_write_data (bank_write_data[2]),
      /* verilator lint_off PINCONNECTEMPTY */
      .b_read_data  ()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    pcp_sram_2p_256x32 u_work_bank3 (
      .a_clk        (engine_clk),
      .a_enable     (bank_read[3]),
      .a_write      (1'b0),
      .a_read       (bank_read[3]),
      .a_address    (bank_read_address[3]),
      .a_write_data (32'd0),
      .a_read_data  (bank_read_data[3]),
      .b_clk        (engine_clk),
      .b_enable     (bank_write[3]),
      .b_write      (bank_write[3]),
      .b_read       (1'b0),
      .b_address    (bank_write_address[3]),
      .b_write_data (bank_write_data[3]),
      /* verilator lint_off PINCONNECTEMPTY */
      .b_read_data  ()
      /* verilator lint_on PINCONNECTEMPTY */
    );
  end

  pcp_sram_1p_256x64 u_replica (
    .clk        (engine_clk),
    .enable     (replica_enable),
    .write      (replica_write),
    .read       (replica_read),
    .address    (replica_address),
    .write_data (replica_write_data),
    .write_mask (replica_write_mask),
    .read_data  (replica_read_word)
  );

  // ---------------------------------------------------------------------------
  // Capture at the macro edge
  // ---------------------------------------------------------------------------

  logic [31:0] bank_capture [BANKS];
  logic [31:0] input_a_capture;
  logic [31:0] input_b_capture;
  logic [63:0] replica_capture;

  always_ff @(posedge engine_clk) begin
    for (int j = 0; j < BANKS; j++)
      bank_capture[j] <= bank_read_data[j];
    input_a_capture <= input_a_read_data;
    input_b_capture <= input_b_read_data;
    replica_capture <= replica_read_word;
  end

  // AHB read data
  logic replica_read_data_load;
  logic replica_read_data_clock;

  assign replica_read_data_load = ahb_stage[2];

  pcp_clock_gate u_replica_read_data_gate (
    .clk         (engine_clk),
    .enable      (replica_read_data_load),
    .test_enable (scan_en),
    .gated_clk   (replica_read_data_clock)
  );

  always_ff @(posedge replica_read_data_clock) begin
    replica_read_data <= ahb_half[2] ? replica_capture[63:32] : replica_capture[31:0];
  end

  // ---------------------------------------------------------------------------
  // Butterflies
  // ---------------------------------------------------------------------------

  logic [31:0]            operand [LANES];
  logic [31:0]            result  [LANES];
  logic [BUTTERFLIES-1:0] unit_saturated;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (stage_zero[CAPTURE][l])
        operand[l] = 32'd0;
      else if (stage_input[CAPTURE])
        operand[l] = l[0] ? input_b_capture : input_a_capture;
      else
        operand[l] = bank_capture[stage_bank[CAPTURE][BANK_BITS * l +: BANK_BITS]];
    end
  end

  logic [BUTTERFLIES-1:0]   capture_valid;
  logic                     capture_product;
  logic                     capture_inverse;
  logic                     capture_halve;
  logic [7*BUTTERFLIES-1:0] capture_index;
  logic [31:0]              capture_replica;

  assign capture_valid   = {BUTTERFLIES{stage_valid[CAPTURE]}} & stage_unit[CAPTURE];
  assign capture_product = stage_product[CAPTURE];
  assign capture_inverse = stage_inverse[CAPTURE];
  assign capture_halve   = stage_halve[CAPTURE];
  assign capture_index   = stage_twiddle[CAPTURE];
  assign capture_replica = stage_replica[CAPTURE] ? replica_capture[63:32] : replica_capture[31:0];

  for (genvar u = 0; u < BUTTERFLIES; u++) begin : g_butterfly
    /* verilator lint_off PINCONNECTEMPTY */
    pcp_butterfly u_butterfly (
      .clk              (engine_clk),
      .rst_n            (rst_sync_n),
      .scan_en          (scan_en),
      .in_valid         (capture_valid[u]),
      .in_product       (capture_product),
      .in_inverse       (capture_inverse),
      .in_halve         (capture_halve),
      .in_twiddle_index (capture_index[7 * u +: 7]),
      .in_top           (operand[2 * u]),
      .in_bottom        (operand[2 * u + 1]),
      .in_replica       (capture_replica),
      .out_valid        (),
      .out_top          (result[2 * u]),
      .out_bottom       (result[2 * u + 1]),
      .out_saturated    (unit_saturated[u])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  assign saturation_exit = |unit_saturated;

  // ---------------------------------------------------------------------------
  // Saturation count
  // ---------------------------------------------------------------------------

  // The butterfly flags settle late in the write stage, so they are
  // registered first and counted one cycle later. A block's last butterfly
  // leaves the pipeline in the cycle before its transfer, so the read-out
  // copy takes the count with the waiting flags. The count clears only on a
  // first block, which is taken after the pipeline has drained.
  logic [BUTTERFLIES-1:0] saturation_pending;
  logic [11:0]            saturation_sum;
  logic [10:0]            saturation_count_next;

  always_comb begin
    saturation_sum = 12'(pulse_saturation_count);
    for (int u = 0; u < BUTTERFLIES; u++)
      saturation_sum = saturation_sum + 12'(saturation_pending[u]);
  end

  assign saturation_count_next = saturation_sum[11] ? 11'h7ff : saturation_sum[10:0];

  always_ff @(posedge engine_clk or negedge rst_sync_n) begin
    if (!rst_sync_n)
      saturation_pending <= '0;
    else
      saturation_pending <= unit_saturated;
  end

  // The count holds its value while no flag waits, so it loads only to
  // clear or to add
  logic saturation_count_load;
  logic saturation_count_clock;

  assign saturation_count_load = (block_take & block_first) | (|saturation_pending);

  pcp_clock_gate u_saturation_count_gate (
    .clk         (engine_clk),
    .enable      (saturation_count_load),
    .test_enable (scan_en),
    .gated_clk   (saturation_count_clock)
  );

  always_ff @(posedge saturation_count_clock or negedge rst_sync_n) begin
    if (!rst_sync_n)
      pulse_saturation_count <= 11'd0;
    else if (block_take & block_first)
      pulse_saturation_count <= 11'd0;
    else
      pulse_saturation_count <= saturation_count_next;
  end

  // ---------------------------------------------------------------------------
  // Write issue
  // ---------------------------------------------------------------------------

  logic        bank_write_next         [BANKS];
  logic [7:0]  bank_write_address_next [BANKS];
  logic [31:0] bank_write_data_next    [BANKS];

  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      bank_write_next[j]         = 1'b0;
      bank_write_address_next[j] = 8'd0;
      bank_write_data_next[j]    = 32'd0;
      for (int l = 0; l < LANES; l++) begin
        if (stage_write[WRITE][l]
            & (stage_bank[WRITE][BANK_BITS * l +: BANK_BITS] == BANK_BITS'(j))) begin
          bank_write_next[j]         = stage_valid[WRITE];
          bank_write_address_next[j] = stage_position[WRITE][8 * l +: 8];
          bank_write_data_next[j]    = result[l];
        end
      end
    end
  end

  always_ff @(posedge engine_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      for (int j = 0; j < BANKS; j++)
        bank_write[j] <= 1'b0;
    end else begin
      for (int j = 0; j < BANKS; j++)
        bank_write[j] <= bank_write_next[j];
    end
  end

  always_ff @(posedge engine_clk) begin
    for (int j = 0; j < BANKS; j++) begin
      bank_write_address[j] <= bank_write_address_next[j];
      bank_write_data[j]    <= bank_write_data_next[j];
    end
  end

  // ---------------------------------------------------------------------------
  // Read-out context
  // ---------------------------------------------------------------------------

  logic gate_pop;
  logic gate_pop_end;

  always_ff @(posedge engine_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      readout_active     <= 1'b0;
      readout_issue_done <= 1'b0;
      readout_next       <= 8'd64;
    end else begin
      if (transfer) begin
        readout_active     <= 1'b1;
        readout_issue_done <= 1'b0;
        readout_next       <= 8'd64;
      end else begin
        if (gate_pop & gate_pop_end)
          readout_active <= 1'b0;
        if (fetch_issue) begin
          if (readout_next == readout_high)
            readout_issue_done <= 1'b1;
          else
            readout_next <= readout_next + 8'd1;
        end
      end
    end
  end

  logic readout_context_load;
  logic readout_context_clock;

  assign readout_context_load = transfer;

  pcp_clock_gate u_readout_context_gate (
    .clk         (engine_clk),
    .enable      (readout_context_load),
    .test_enable (scan_en),
    .gated_clk   (readout_context_clock)
  );

  always_ff @(posedge readout_context_clock) begin
    readout_pulse      <= work_pulse;
    readout_high       <= work_high;
    readout_first      <= work_first;
    readout_last       <= work_last;
    readout_overflow   <= work_overflow;
    readout_saturation <= pulse_saturation;
  end

  always_ff @(posedge readout_context_clock or negedge rst_sync_n) begin
    if (!rst_sync_n)
      readout_saturation_count <= 11'd0;
    else
      readout_saturation_count <= saturation_count_next;
  end

  // ---------------------------------------------------------------------------
  // Gate queue
  // ---------------------------------------------------------------------------

  // The entries are packed, because each has its own clock and synthesis
  // keeps an unpacked array written on several clocks as a memory. Lint
  // takes the entries' separate driving blocks for a multiple drive.
  /* verilator lint_off MULTIDRIVEN */
  logic [GATES-1:0][31:0] queue_data;
  logic [GATES-1:0]       queue_first;
  logic [GATES-1:0]       queue_last;
  logic [GATES-1:0]       queue_end;
  /* verilator lint_on MULTIDRIVEN */
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic        queue_push;

  assign queue_push   = fetch_valid[2];
  assign gate_pop     = gate_valid & gate_ready;
  assign gate_pop_end = queue_end[queue_read];

  // Entries
  logic queue_entry_load  [GATES];
  logic queue_entry_clock [GATES];

  for (genvar i = 0; i < GATES; i++) begin : g_queue_entry
    assign queue_entry_load[i] = queue_push & (queue_write == 3'(i));

    pcp_clock_gate u_queue_entry_gate (
      .clk         (engine_clk),
      .enable      (queue_entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (queue_entry_clock[i])
    );

    always_ff @(posedge queue_entry_clock[i]) begin
      queue_data[i]  <= bank_capture[fetch_bank[2]];
      queue_first[i] <= fetch_first[2];
      queue_last[i]  <= fetch_last[2];
      queue_end[i]   <= fetch_end[2];
    end
  end

  always_ff @(posedge engine_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      queue_write <= 3'd0;
      queue_read  <= 3'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push)
        queue_write <= (queue_write == 3'(GATES - 1)) ? 3'd0 : queue_write + 3'd1;
      if (gate_pop)
        queue_read <= (queue_read == 3'(GATES - 1)) ? 3'd0 : queue_read + 3'd1;
      queue_count <= queue_count + 3'(queue_push) - 3'(gate_pop);
    end
  end

  // The pulse's table entry is returned with its last gate
  always_ff @(posedge engine_clk or negedge rst_sync_n) begin
    if (!rst_sync_n)
      pulse_release <= 1'b0;
    else
      pulse_release <= gate_pop & gate_last;
  end

  always_ff @(posedge engine_clk) begin
    release_pulse <= readout_pulse;
  end

  assign gate_valid            = (queue_count != 3'd0);
  assign gate_data             = queue_data[queue_read];
  assign gate_first            = queue_first[queue_read];
  assign gate_last             = queue_last[queue_read];
  assign gate_config           = readout_config;
  assign gate_overflow         = readout_overflow;
  assign gate_saturation       = readout_saturation;
  assign gate_saturation_count = readout_saturation_count;

  // ---------------------------------------------------------------------------
  // Clock enable
  // ---------------------------------------------------------------------------

  logic memory_busy;

  always_comb begin
    memory_busy = input_a_enable | input_b_read | replica_enable;
    for (int j = 0; j < BANKS; j++)
      memory_busy = memory_busy | bank_read[j] | bank_write[j];
  end

  assign clock_enable = work_active
                      | readout_active
                      | block_valid
                      | buffer_write
                      | replica_request
                      | ahb_busy
                      | pulse_release
                      | (|stage_valid)
                      | (|fetch_valid)
                      | memory_busy;

  // ---------------------------------------------------------------------------
  // Hazard checks
  // ---------------------------------------------------------------------------

  // A bank read must not come before, or on the same edge as, a write of the
  // same word still in the pipeline.
  logic read_hazard;
  logic fetch_hazard;
  logic interlock_hazard;

  always_comb begin
    read_hazard  = 1'b0;
    fetch_hazard = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      for (int m = 0; m < LANES; m++) begin
        if (stage_valid[k] & stage_write[k][m]) begin
          for (int l = 0; l < LANES; l++) begin
            if (bank_issue & issue_read[l] & issue_unit[l / 2]
                & (issue_position[8 * l +: 8] == stage_position[k][8 * m +: 8]))
              read_hazard = 1'b1;
          end
          if (fetch_issue & (readout_next == stage_position[k][8 * m +: 8]))
            fetch_hazard = 1'b1;
        end
      end
    end
  end

  // A write must not reach a word that the read-out has still to read
  always_comb begin
    interlock_hazard = 1'b0;
    for (int j = 0; j < BANKS; j++) begin
      if (bank_write[j] & readout_active & ~readout_issue_done
          & (bank_write_address[j] >= readout_next) & (bank_write_address[j] <= readout_high))
        interlock_hazard = 1'b1;
    end
  end

  assert property (@(posedge engine_clk) disable iff (!rst_sync_n) !read_hazard);
  assert property (@(posedge engine_clk) disable iff (!rst_sync_n) !fetch_hazard);
  assert property (@(posedge engine_clk) disable iff (!rst_sync_n) !interlock_hazard);
  assert property (@(posedge engine_clk) disable iff (!rst_sync_n) !(fetch_issue & bank_issue));

endmodule
