// ---------------------------------------------------------------------------
// pcp_framer.sv   Overlap-save framer and sample FIFO
// ---------------------------------------------------------------------------

module pcp_framer
  import pcp_pkg::*;
(
  input  logic          clk,
  input  logic          rst_sync_n,
  input  logic          scan_en,
  input  logic          hold_off,

  input  logic [31:0]   s_axis_tdata,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic          s_axis_tuser,
  input  logic          s_axis_tlast,

  input  logic          pending_valid,
  input  pulse_config_t pending_config,
  output logic          pending_take,
  output logic          pulse_started,
  output logic          event_overflow,
  output logic          event_missed,

  output logic          block_valid,
  input  logic          block_take,
  output logic [1:0]    block_pulse,
  output logic [8:0]    block_base,
  output logic [7:0]    block_high,
  output logic          block_first,
  output logic          block_last,
  output logic          block_overflow,
  input  logic [8:0]    consumed,

  output logic          buffer_write,
  output logic [7:0]    buffer_write_address,
  output logic [31:0]   buffer_write_data,
  input  logic          buffer_grant,

  input  logic [1:0]    processing_pulse,
  output logic          processing_replica,
  output logic [7:0]    processing_mask,
  input  logic [1:0]    readout_pulse,
  output pulse_config_t readout_config,
  input  logic          pulse_release,
  input  logic [1:0]    release_pulse
);

  localparam int ENTRIES = 32;
  localparam int PULSES  = 4;
  localparam int BLOCKS  = 4;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic framer_clk;
  logic clock_enable;

  pcp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (framer_clk)
  );

  // ---------------------------------------------------------------------------
  // Sample FIFO
  // ---------------------------------------------------------------------------

  // Each entry holds a sample and marks the first sample of a pulse, the
  // last one, and whether the pulse has lost samples so far.
  logic [31:0] fifo_data     [ENTRIES];
  logic        fifo_start    [ENTRIES];
  logic        fifo_last     [ENTRIES];
  logic        fifo_overflow [ENTRIES];
  logic [1:0]  fifo_pulse    [ENTRIES];
  logic [4:0]  fifo_write;
  logic [4:0]  fifo_read;
  logic [5:0]  fifo_count;
  logic [4:0]  fifo_tail;

  logic        head_valid;
  logic [31:0] head_data;
  logic        head_start;
  logic        head_last;
  logic        head_overflow;
  logic [1:0]  head_pulse;

  assign fifo_tail     = fifo_write - 5'd1;
  assign head_valid    = (fifo_count != 6'd0);
  assign head_data     = fifo_data[fifo_read];
  assign head_start    = fifo_start[fifo_read];
  assign head_last     = fifo_last[fifo_read];
  assign head_overflow = fifo_overflow[fifo_read];
  assign head_pulse    = fifo_pulse[fifo_read];

  // ---------------------------------------------------------------------------
  // Pulse table
  // ---------------------------------------------------------------------------

  // A pulse holds an entry from its first sample until the engine has sent
  // its last gate. The FIFO, the blocks and the engine carry only the index.
  pulse_config_t pulse_table [PULSES];
  logic [PULSES-1:0] table_used;
  logic          table_free;
  logic [1:0]    free_pulse;
  logic          start_accept;

  always_comb begin
    table_free = 1'b0;
    free_pulse = 2'd0;
    for (int i = PULSES - 1; i >= 0; i--) begin
      if (!table_used[i]) begin
        table_free = 1'b1;
        free_pulse = 2'(i);
      end
    end
  end

  always_ff @(posedge framer_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      table_used <= '0;
    end else begin
      if (start_accept)
        table_used[free_pulse] <= 1'b1;
      if (pulse_release)
        table_used[release_pulse] <= 1'b0;
    end
  end

  // Slot clock gates
  logic [PULSES-1:0] pulse_table_load;
  logic [PULSES-1:0] pulse_table_clock;

  for (genvar slot = 0; slot < PULSES; slot++) begin : g_pulse_slot
    pulse_config_t slot_config;

    assign pulse_table_load[slot] = start_accept & (free_pulse == 2'(slot));

    pcp_clock_gate u_pulse_table_gate (
      .clk         (framer_clk),
      .enable      (pulse_table_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (pulse_table_clock[slot])
    );

    always_ff @(posedge pulse_table_clock[slot]) begin
      slot_config <= pending_config;
    end

    assign pulse_table[slot] = slot_config;
  end

  // Only the replica and mask of the block in the passes are read
  /* verilator lint_off UNUSEDSIGNAL */
  pulse_config_t processing_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign processing_entry   = pulse_table[processing_pulse];
  assign processing_replica = processing_entry.replica_select;
  assign processing_mask    = processing_entry.ifft_mask;
  assign readout_config     = pulse_table[readout_pulse];

  // ---------------------------------------------------------------------------
  // Sample acceptance
  // ---------------------------------------------------------------------------

  logic          ready;
  logic [6:0]    committed;
  logic          input_open;
  logic [15:0]   input_count;
  logic          input_overflow;
  logic          close_pending;
  logic          close_overflow;

  logic beat;
  logic room;
  logic pop;
  logic pop_start;
  logic close;
  logic close_in_fifo;
  logic start_dropped;
  logic missed;
  logic sample_push;
  logic sample_drop;
  logic cut;
  logic push;
  logic push_last;
  logic push_overflow;
  logic drop_last;
  logic tail_mark;
  logic tail_overflow;

  // Beats are registered at the port before any decision, because the
  // push fans out to every FIFO entry and the port leaves little of the cycle.
  // These registers run on the free clock, so that no port reaches the clock
  // gate's enable: the gate's clock arrives about 1.5 ns before the port
  // registers', which the input budget cannot spare.
  logic        sample_valid;
  logic        sample_user;
  logic        sample_last;
  logic [31:0] sample_data;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= s_axis_tvalid & ready;
  end

  always_ff @(posedge clk) begin
    sample_user <= s_axis_tuser;
    sample_last <= s_axis_tlast;
    sample_data <= s_axis_tdata;
  end

  assign s_axis_tready = ready;

  // With hold-off the DDC is held while the FIFO cannot take one more beat
  // behind those already committed, so no sample is ever dropped for room
  assign committed = 7'(fifo_count) + 7'(push) - 7'(pop) + 7'(s_axis_tvalid & ready);
  assign beat          = sample_valid;
  assign room          = (fifo_count != 6'(ENTRIES));

  // A first sample also ends an open pulse at its last stored sample
  assign close         = beat & sample_user & input_open;
  assign close_in_fifo = close & ((fifo_count > 6'd1) | ((fifo_count == 6'd1) & ~pop));

  // A new pulse also needs a free entry in the pulse table
  assign missed        = beat & sample_user & ~pending_valid;
  assign start_accept  = beat & sample_user & pending_valid & room & table_free;
  assign start_dropped = beat & sample_user & pending_valid & ~(room & table_free);

  // The take leaves in the cycle that reads the pending set, so that a
  // strobe arriving then replaces the set instead of being cleared by it.
  assign pending_take  = start_accept | start_dropped;
  assign pulse_started = start_accept;

  assign sample_push = beat & ~sample_user & input_open & room;
  assign sample_drop = beat & ~sample_user & input_open & ~room;
  assign cut         = sample_push & (input_count == 16'hfffe) & ~sample_last;
  assign drop_last   = sample_drop & sample_last;

  assign push          = start_accept | sample_push;
  assign push_last     = sample_last | cut;
  assign push_overflow = sample_push & (input_overflow | cut);

  // A pulse that ends without a stored last sample is closed on the newest
  // entry. With no entry left, or only one that leaves in this cycle, the
  // close is held until the FIFO has sent the pulse's samples. The mark
  // leaves the pop off the entry gates' enables: an entry that leaves as it
  // is marked is free, and its next push rewrites every field.
  assign tail_mark     = (close & (fifo_count != 6'd0)) | drop_last;
  assign tail_overflow = drop_last | input_overflow;

  always_ff @(posedge framer_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      ready          <= 1'b0;
      input_open     <= 1'b0;
      input_count    <= 16'd0;
      input_overflow <= 1'b0;
      event_overflow <= 1'b0;
      event_missed   <= 1'b0;
    end else begin
      ready          <= !hold_off || ((committed <= 7'(ENTRIES - 1)) && table_free);
      event_overflow <= start_dropped | sample_drop;
      event_missed   <= missed;

      if (start_accept) begin
        input_open     <= ~sample_last;
        input_count    <= 16'd1;
        input_overflow <= 1'b0;
      end else if (beat & sample_user) begin
        input_open <= 1'b0;
      end else if (sample_push) begin
        input_open  <= ~push_last;
        input_count <= input_count + 16'd1;
      end else if (sample_drop) begin
        input_open     <= ~sample_last;
        input_overflow <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO storage
  // ---------------------------------------------------------------------------

  // Entry clock gates
  logic [ENTRIES-1:0] fifo_entry_push;
  logic [ENTRIES-1:0] fifo_entry_mark;
  logic [ENTRIES-1:0] fifo_entry_load;
  logic [ENTRIES-1:0] fifo_entry_clock;

  // A push and a mark never fall on one entry, since the tail is the entry
  // before the write pointer. An open gate without a push is a mark.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_fifo_entry
    logic [31:0] entry_data;
    logic        entry_start;
    logic        entry_last;
    logic        entry_overflow;
    logic [1:0]  entry_pulse;

    assign fifo_entry_push[entry] = push & (fifo_write == 5'(entry));
    assign fifo_entry_mark[entry] = tail_mark & (fifo_tail == 5'(entry));
    assign fifo_entry_load[entry] = fifo_entry_push[entry] | fifo_entry_mark[entry];

    pcp_clock_gate u_fifo_entry_gate (
      .clk         (framer_clk),
      .enable      (fifo_entry_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (fifo_entry_clock[entry])
    );

    always_ff @(posedge fifo_entry_clock[entry]) begin
      if (fifo_entry_push[entry]) begin
        entry_data     <= sample_data;
        entry_start    <= start_accept;
        entry_last     <= push_last;
        entry_overflow <= push_overflow;
        entry_pulse    <= free_pulse;
      end else begin
        entry_last     <= 1'b1;
        entry_overflow <= entry_overflow | tail_overflow;
      end
    end

    assign fifo_data[entry]     = entry_data;
    assign fifo_start[entry]    = entry_start;
    assign fifo_last[entry]     = entry_last;
    assign fifo_overflow[entry] = entry_overflow;
    assign fifo_pulse[entry]    = entry_pulse;
  end

  always_ff @(posedge framer_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      fifo_write <= 5'd0;
      fifo_read  <= 5'd0;
      fifo_count <= 6'd0;
    end else begin
      if (push)
        fifo_write <= fifo_write + 5'd1;
      if (pop)
        fifo_read <= fifo_read + 5'd1;
      fifo_count <= fifo_count + 6'(push) - 6'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Input buffer writes and blocks
  // ---------------------------------------------------------------------------

  logic       output_open;
  logic [1:0] open_pulse;
  logic [7:0] block_new;
  logic       current_first;
  logic [8:0] current_start;
  logic       output_overflow;
  logic [8:0] write_sequence;
  logic       queue_full;

  logic       block_full;
  logic       write_valid;
  logic [7:0] write_address;
  logic [31:0] write_data;
  logic       skid_valid;
  logic [7:0] skid_address;
  logic [31:0] skid_data;
  logic       space;
  logic       announce;
  logic       announce_last;
  logic       close_now;
  logic       continue_block;
  logic [7:0] new_count;
  logic       new_overflow;

  // The engine returns the sequence number up to which stage 0 has read.
  // The FIFO stops while a write waits in the spare register, so the pop
  // never depends on the engine's port A decision of the same cycle.
  assign space = (9'(write_sequence - consumed) < 9'd256) & ~skid_valid;

  // A full block waits for the next entry, because only that tells whether
  // the pulse goes on and so whether the block is its last.
  assign block_full = output_open & (block_new == 8'd192);

  // Samples of the open pulse still in the FIFO leave before a pending close
  logic head_sample;

  assign head_sample = head_valid & ~head_start;

  always_comb begin
    pop            = 1'b0;
    pop_start      = 1'b0;
    announce       = 1'b0;
    announce_last  = 1'b0;
    close_now      = 1'b0;
    continue_block = 1'b0;

    if (block_full) begin
      if (head_sample) begin
        announce       = ~queue_full;
        continue_block = ~queue_full;
      end else if (close_pending | head_valid) begin
        announce      = ~queue_full;
        announce_last = 1'b1;
        close_now     = ~queue_full & close_pending;
      end
    end else if (head_sample) begin
      pop           = space & output_open & (~head_last | ~queue_full);
      announce      = pop & head_last;
      announce_last = 1'b1;
    end else if (close_pending) begin
      announce      = ~queue_full;
      announce_last = 1'b1;
      close_now     = ~queue_full;
    end else if (head_valid) begin
      pop           = space & ~output_open & (~head_last | ~queue_full);
      pop_start     = pop;
      announce      = pop & head_last;
      announce_last = 1'b1;
    end
  end

  assign new_count    = pop_start ? 8'd1 : block_new + 8'(pop);

  // Both sums come from registers, so that the pop only selects between them
  logic [7:0] high_if_pop;
  logic [7:0] high_if_held;
  logic [7:0] high_position;

  assign high_if_pop   = pop_start ? 8'd64 : block_new + 8'd64;
  assign high_if_held  = block_new + 8'd63;
  assign high_position = pop ? high_if_pop : high_if_held;
  assign new_overflow  = pop_start ? head_overflow
                                   : output_overflow | (pop & head_overflow) | (close_now & close_overflow);

  always_ff @(posedge framer_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      output_open     <= 1'b0;
      block_new       <= 8'd0;
      current_first   <= 1'b0;
      output_overflow <= 1'b0;
      write_sequence  <= 9'd0;
      write_valid     <= 1'b0;
      skid_valid      <= 1'b0;
      close_pending   <= 1'b0;
      close_overflow  <= 1'b0;
    end else begin
      // A write that forward stage 0 keeps off port A moves to the spare
      // register, and the spare one is offered first
      if (skid_valid) begin
        skid_valid <= ~buffer_grant;
      end else begin
        skid_valid  <= write_valid & ~buffer_grant;
        write_valid <= pop;
      end

      if (pop)
        write_sequence <= write_sequence + 9'd1;

      if (announce & announce_last)
        output_open <= 1'b0;
      else if (pop_start)
        output_open <= 1'b1;

      if (continue_block) begin
        block_new     <= 8'd0;
        current_first <= 1'b0;
      end else if (pop) begin
        block_new <= new_count;
        if (pop_start)
          current_first <= 1'b1;
      end

      output_overflow <= new_overflow;

      if (close & ~close_in_fifo) begin
        close_pending  <= 1'b1;
        close_overflow <= input_overflow;
      end else if (close_now) begin
        close_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge framer_clk) begin
    if (~skid_valid) begin
      write_address <= write_sequence[7:0];
      write_data    <= head_data;
      skid_address  <= write_address;
      skid_data     <= write_data;
    end

    if (pop_start | continue_block)
      current_start <= write_sequence;

    if (pop_start)
      open_pulse <= head_pulse;
  end

  assign buffer_write         = skid_valid | write_valid;
  assign buffer_write_address = skid_valid ? skid_address : write_address;
  assign buffer_write_data    = skid_valid ? skid_data : write_data;

  // ---------------------------------------------------------------------------
  // Ready blocks
  // ---------------------------------------------------------------------------

  // Several short pulses can be ready while the engine is busy, so ready
  // blocks wait in a queue and the framer goes on writing samples. The free
  // entry at the write pointer is loaded in every cycle, which keeps the
  // announce decision off the enables of the queue registers.
  logic [1:0] queue_pulse    [BLOCKS];
  logic [8:0] queue_base     [BLOCKS];
  logic [7:0] queue_high     [BLOCKS];
  logic       queue_first    [BLOCKS];
  logic       queue_last     [BLOCKS];
  logic       queue_overflow [BLOCKS];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;

  always_ff @(posedge framer_clk) begin
    if (~queue_full) begin
      queue_pulse[queue_write]    <= pop_start ? head_pulse : open_pulse;
      queue_base[queue_write]     <= (pop_start ? write_sequence : current_start) - 9'd64;
      queue_high[queue_write]     <= high_position;
      queue_first[queue_write]    <= pop_start | current_first;
      queue_last[queue_write]     <= announce_last;
      queue_overflow[queue_write] <= new_overflow;
    end
  end

  always_ff @(posedge framer_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (announce)
        queue_write <= queue_write + 2'd1;
      if (block_take)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + 3'(announce) - 3'(block_take);
    end
  end

  assign queue_full     = (queue_count == 3'(BLOCKS));
  assign block_valid    = (queue_count != 3'd0);
  assign block_pulse    = queue_pulse[queue_read];
  assign block_base     = queue_base[queue_read];
  assign block_high     = queue_high[queue_read];
  assign block_first    = queue_first[queue_read];
  assign block_last     = queue_last[queue_read];
  assign block_overflow = queue_overflow[queue_read];

  // ---------------------------------------------------------------------------
  // Clock enable
  // ---------------------------------------------------------------------------

  // A hold-off committed while the table is full must lower ready
  assign clock_enable = sample_valid
                      | ~ready
                      | (hold_off & ~table_free)
                      | head_valid
                      | close_pending
                      | buffer_write
                      | block_take
                      | pulse_release
                      | event_overflow
                      | event_missed;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Every pulse is closed before the next first sample leaves the FIFO
  assert property (@(posedge framer_clk) disable iff (!rst_sync_n)
                   !(head_valid & head_start & output_open & ~block_full & ~close_pending));
  assert property (@(posedge framer_clk) disable iff (!rst_sync_n)
                   !(head_sample & ~output_open));
  assert property (@(posedge framer_clk) disable iff (!rst_sync_n)
                   !(close_pending & ~block_full & ~head_sample & (block_new == 8'd0)));

endmodule
