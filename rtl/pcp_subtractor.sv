// ---------------------------------------------------------------------------
// pcp_subtractor.sv   Gate read-out, clutter correction and record
// ---------------------------------------------------------------------------

module pcp_subtractor (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  // Gate buffer write port
  input  logic        buffer_clock,
  input  logic        buffer_write,
  input  logic [7:0]  buffer_write_address,
  input  logic [31:0] buffer_write_data,

  // Read-out position
  output logic [8:0]  read_pointer,
  output logic [8:0]  free_pointer,
  input  logic [8:0]  release_pointer,
  output logic        pulse_finished,

  // Pulse result
  input  logic        decided,
  input  logic        pulse_complete,
  input  logic        correct,
  input  logic [5:0]  correction_start,
  input  logic        surface_found,
  input  logic [15:0] peak_gate,
  input  logic [1:0]  offset_index,
  input  logic [31:0] peak_value,
  input  logic [31:0] peak_power,
  input  logic [15:0] window_start,
  input  logic [7:0]  window_length,
  input  logic [15:0] pulse_number,
  input  logic        pulse_overflow,
  input  logic        pulse_saturation,
  input  logic [10:0] pulse_saturation_count,
  input  logic [15:0] strobe_count,

  // Template memory requests
  input  logic        template_request,
  input  logic        memory_write,
  // Bit 8 selects the replica half and has no meaning here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  memory_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] memory_write_data,
  output logic        template_done,
  output logic [31:0] template_read_data,

  // Output stream
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast
);

  localparam logic [3:0]  OUTPUT_CREDITS = 4'd9;
  localparam logic [2:0]  RECORD_WORDS   = 3'd5;
  localparam logic [2:0]  RESET_WORD     = 3'd5;
  localparam logic [31:0] RESET_RECORD   = 32'h0010_0000;

  // Word of the output queue
  typedef struct packed {
    logic [31:0] data;
    logic        user;
    logic        last;
    logic        first_record;
    logic        pulse_end;
  } entry_t;

  logic               subtractor_clock;
  logic               clock_enable;

  logic               reset_pending;
  logic [3:0]         credits;
  logic               gates_released;
  logic               record_due;
  logic [2:0]         record_count;
  logic [6:0]         correction_count;
  logic [6:0]         correction_offset;
  logic               correcting;
  logic               issue_reset;
  logic               issue_gate;
  logic               issue_record;
  logic               issue_template;
  logic               issue;
  logic               pop;

  logic               template_enable;
  logic               template_write;
  logic               template_read;
  logic [7:0]         template_address;
  logic [31:0]        template_write_data;
  logic [31:0]        template_dout;
  logic               memory_busy;
  logic               memory_issue;
  logic               memory_access;
  logic               memory_capture;

  logic               gate_read;
  logic [7:0]         gate_address;
  logic [31:0]        gate_dout;
  logic [31:0]        gate_word;

  logic [5:0]         slot_valid;
  logic [5:0]         slot_record;
  logic [5:0]         slot_corrected;
  logic [2:0]         slot_word [6];
  logic [7:0]         slot_address [3];

  logic signed [15:0] value_i;
  logic signed [15:0] value_q;
  logic [31:0]        template_operand;
  logic signed [15:0] template_i;
  logic signed [15:0] template_q;
  logic signed [24:0] product_ii_low;
  logic signed [23:0] product_ii_high;
  logic signed [24:0] product_qq_low;
  logic signed [23:0] product_qq_high;
  logic signed [24:0] product_iq_low;
  logic signed [23:0] product_iq_high;
  logic signed [24:0] product_qi_low;
  logic signed [23:0] product_qi_high;
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;
  logic               round_up_i;
  logic               round_up_q;
  logic signed [18:0] difference_i;
  logic signed [18:0] difference_q;
  logic signed [15:0] corrected_i;
  logic signed [15:0] corrected_q;
  logic               saturated_i;
  logic               saturated_q;
  logic               gate_saturated;
  logic               subtractor_saturated;
  logic               saturation_pending;
  logic [6:0]         subtractor_saturation_count;
  logic [11:0]        saturation_total;
  logic [10:0]        record_saturation_count;

  logic [31:0]        record_word;
  entry_t             landing;
  entry_t             head_source;
  logic               head_free;
  logic               store_empty;
  entry_t             store_entry0;
  entry_t             store_entry1;
  entry_t             store_entry2;
  entry_t             store_entry3;
  entry_t             store_entry4;
  entry_t             store_entry5;
  entry_t             store_entry6;
  entry_t             store_entry7;
  entry_t             store_head;
  logic [2:0]         store_read;
  logic [2:0]         store_write;
  logic [3:0]         store_count;
  logic               head_pulse_end;
  logic               overrun;
  logic               store_push;

  logic               template_address_load;
  logic               template_write_data_load;
  logic               template_operand_load;
  logic               clutter_product_load;
  logic [7:0]         store_entry_load;
  logic               template_address_clock;
  logic               template_write_data_clock;
  logic               template_operand_clock;
  logic               clutter_product_clock;
  logic [7:0]         store_entry_clock;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  assign clock_enable = reset_pending
                      | gates_released
                      | record_due
                      | (slot_valid != 6'd0)
                      | m_axis_tvalid
                      | template_request
                      | memory_access
                      | memory_capture
                      | template_done
                      | pulse_finished;

  pcp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (subtractor_clock)
  );

  // ---------------------------------------------------------------------------
  // Bank clock gates
  // ---------------------------------------------------------------------------

  assign template_address_load    = issue_template || memory_issue;
  assign template_write_data_load = memory_issue;
  assign template_operand_load    = slot_corrected[2];
  assign clutter_product_load     = slot_corrected[3];
  assign store_entry_load[0]      = store_push && (store_write == 3'd0);
  assign store_entry_load[1]      = store_push && (store_write == 3'd1);
  assign store_entry_load[2]      = store_push && (store_write == 3'd2);
  assign store_entry_load[3]      = store_push && (store_write == 3'd3);
  assign store_entry_load[4]      = store_push && (store_write == 3'd4);
  assign store_entry_load[5]      = store_push && (store_write == 3'd5);
  assign store_entry_load[6]      = store_push && (store_write == 3'd6);
  assign store_entry_load[7]      = store_push && (store_write == 3'd7);

  pcp_clock_gate u_template_address_gate (
    .clk         (subtractor_clock),
    .enable      (template_address_load),
    .test_enable (scan_en),
    .gated_clk   (template_address_clock)
  );

  pcp_clock_gate u_template_write_data_gate (
    .clk         (subtractor_clock),
    .enable      (template_write_data_load),
    .test_enable (scan_en),
    .gated_clk   (template_write_data_clock)
  );

  pcp_clock_gate u_template_operand_gate (
    .clk         (subtractor_clock),
    .enable      (template_operand_load),
    .test_enable (scan_en),
    .gated_clk   (template_operand_clock)
  );

  pcp_clock_gate u_clutter_product_gate (
    .clk         (subtractor_clock),
    .enable      (clutter_product_load),
    .test_enable (scan_en),
    .gated_clk   (clutter_product_clock)
  );

  pcp_clock_gate u_store_entry0_gate (
    .clk         (subtractor_clock),
    .enable      (store_entry_load[0]),
    .test_enable (scan_en),
    .gated_clk   (store_entry_clock[0])
  );

  pcp_clock_gate u_store_entry1_gate (
    .clk         (subtractor_clock),
    .enable      (store_entry_load[1]),
    .test_enable (scan_en),
    .gated_clk   (store_entry_clock[1])
  );

  pcp_clock_gate u_store_entry2_gate (
    .clk         (subtractor_clock),
    .enable      (store_entry_load[2]),
    .test_enable (scan_en),
    .gated_clk   (store_entry_clock[2])
  );

  pcp_clock_gate u_store_entry3_gate (
    .clk         (subtractor_clock),
    .enable      (store_entry_load[3]),
    .test_enable (scan_en),
    .gated_clk   (store_entry_clock[3])
  );

  pcp_clock_gate u_store_entry4_gate (
    .clk         (subtractor_clock),
    .enable      (store_entry_load[4]),
    .test_enable (scan_en),
    .gated_clk   (store_entry_clock[4])
  );

  pcp_clock_gate u_store_entry5_gate (
    .clk         (subtractor_clock),
    .enable      (store_entry_load[5]),
    .test_enable (scan_en),
    .gated_clk   (store_entry_clock[5])
  );

  pcp_clock_gate u_store_entry6_gate (
    .clk         (subtractor_clock),
    .enable      (store_entry_load[6]),
    .test_enable (scan_en),
    .gated_clk   (store_entry_clock[6])
  );

  pcp_clock_gate u_store_entry7_gate (
    .clk         (subtractor_clock),
    .enable      (store_entry_load[7]),
    .test_enable (scan_en),
    .gated_clk   (store_entry_clock[7])
  );

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  pcp_sram_2p_256x32 u_gate_buffer (
    .a_clk        (buffer_clock),
    .a_enable     (buffer_write),
    .a_write      (buffer_write),
    .a_read       (1'b0),
    .a_address    (buffer_write_address),
    .a_write_data (buffer_write_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .a_read_data  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .b_clk        (subtractor_clock),
    .b_enable     (gate_read),
    .b_write      (1'b0),
    .b_read       (gate_read),
    .b_address    (gate_address),
    .b_write_data (32'd0),
    .b_read_data  (gate_dout)
  );

  pcp_sram_1p_256x32 u_template (
    .clk        (subtractor_clock),
    .enable     (template_enable),
    .write      (template_write),
    .read       (template_read),
    .address    (template_address),
    .write_data (template_write_data),
    .read_data  (template_dout)
  );

  // Read data capture at the macro edges
  always_ff @(posedge subtractor_clock) begin
    template_read_data <= template_dout;
    gate_word          <= gate_dout;
  end

  // ---------------------------------------------------------------------------
  // Slot issue
  // ---------------------------------------------------------------------------

  // Credits count the free places of the output queue less the slots in
  // flight, so the pipeline never stalls. They are returned on the edge of
  // a transfer and seen by the issue one cycle later, which keeps
  // m_axis_tready off the SRAM address paths.
  assign gates_released    = (read_pointer != release_pointer);
  assign record_due        = pulse_complete && !gates_released && (record_count != RECORD_WORDS);
  assign correction_offset = {1'b0, correction_start} + correction_count;
  assign correcting        = decided && correct && !correction_offset[6];

  assign issue_reset    = (credits != 4'd0) && reset_pending;
  assign issue_gate     = (credits != 4'd0) && !reset_pending && gates_released;
  assign issue_record   = (credits != 4'd0) && !reset_pending && !gates_released && record_due;
  assign issue_template = issue_gate && correcting;
  assign issue          = issue_reset || issue_gate || issue_record;
  assign pop            = m_axis_tvalid && m_axis_tready;

  always_ff @(posedge subtractor_clock or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      reset_pending    <= 1'b1;
      credits          <= OUTPUT_CREDITS;
      read_pointer     <= 9'd0;
      record_count     <= 3'd0;
      correction_count <= 7'd0;
    end else begin
      credits <= credits - 4'(issue) + 4'(pop);

      if (issue_reset) begin
        reset_pending <= 1'b0;
      end

      if (issue_gate) begin
        read_pointer <= read_pointer + 9'd1;
      end

      if (issue_template) begin
        correction_count <= correction_count + 7'd1;
      end else if (issue_record && (record_count == 3'd0)) begin
        correction_count <= 7'd0;
      end

      if (issue_record) begin
        record_count <= record_count + 3'd1;
      end else if (pulse_finished) begin
        record_count <= 3'd0;
      end
    end
  end

  always_ff @(posedge subtractor_clock) begin
    if (issue_gate) begin
      slot_address[0] <= read_pointer[7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Template memory port
  // ---------------------------------------------------------------------------

  // The read-out takes the port in every cycle that it needs it. A memory
  // request waits for a free cycle and is answered two cycles later.
  assign memory_busy  = memory_access || memory_capture || template_done;
  assign memory_issue = !issue_template && template_request && !memory_busy;

  always_ff @(posedge subtractor_clock or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      template_enable <= 1'b0;
      template_write  <= 1'b0;
      template_read   <= 1'b0;
      memory_access   <= 1'b0;
      memory_capture  <= 1'b0;
      template_done   <= 1'b0;
    end else begin
      template_enable <= issue_template || memory_issue;
      template_write  <= memory_issue && memory_write;
      template_read   <= issue_template || (memory_issue && !memory_write);
      memory_access   <= memory_issue;
      memory_capture  <= memory_access;
      template_done   <= memory_capture;
    end
  end

  always_ff @(posedge template_address_clock) begin
    if (issue_template) begin
      template_address <= {offset_index, correction_offset[5:0]};
    end else begin
      template_address <= memory_address[7:0];
    end
  end

  always_ff @(posedge template_write_data_clock) begin
    template_write_data <= memory_write_data;
  end

  // ---------------------------------------------------------------------------
  // Read-out pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge subtractor_clock or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      slot_valid     <= 6'd0;
      slot_record    <= 6'd0;
      slot_corrected <= 6'd0;
      for (int s = 0; s < 6; s++) begin
        slot_word[s] <= 3'd0;
      end
      gate_read    <= 1'b0;
      free_pointer <= 9'd0;
    end else begin
      slot_valid     <= {slot_valid[4:0], issue};
      slot_record    <= {slot_record[4:0], issue_reset || issue_record};
      slot_corrected <= {slot_corrected[4:0], issue_template};
      slot_word[0]   <= issue_reset ? RESET_WORD : record_count;
      for (int s = 1; s < 6; s++) begin
        slot_word[s] <= slot_word[s-1];
      end
      gate_read <= slot_valid[2] && !slot_record[2];
      if (gate_read) begin
        free_pointer <= free_pointer + 9'd1;
      end
    end
  end

  // The gate is read three cycles after its template word, so that both
  // reach the subtraction together without a delay line for the gate.
  always_ff @(posedge subtractor_clock) begin
    slot_address[1] <= slot_address[0];
    slot_address[2] <= slot_address[1];
    if (slot_valid[2] && !slot_record[2]) begin
      gate_address <= slot_address[2];
    end
  end

  // ---------------------------------------------------------------------------
  // Clutter product and subtraction
  // ---------------------------------------------------------------------------

  assign value_i    = peak_value[15:0];
  assign value_q    = peak_value[31:16];
  assign template_i = template_operand[15:0];
  assign template_q = template_operand[31:16];

  // Operand transport from the template macro edge
  always_ff @(posedge template_operand_clock) begin
    template_operand <= template_read_data;
  end

  // Each product is split at the byte of the template part
  always_ff @(posedge clutter_product_clock) begin
    product_ii_low  <= value_i * $signed({1'b0, template_i[7:0]});
    product_ii_high <= value_i * $signed(template_i[15:8]);
    product_qq_low  <= value_q * $signed({1'b0, template_q[7:0]});
    product_qq_high <= value_q * $signed(template_q[15:8]);
    product_iq_low  <= value_i * $signed({1'b0, template_q[7:0]});
    product_iq_high <= value_i * $signed(template_q[15:8]);
    product_qi_low  <= value_q * $signed({1'b0, template_i[7:0]});
    product_qi_high <= value_q * $signed(template_i[15:8]);
  end

  // A gate that is not corrected takes a zero product
  always_ff @(posedge subtractor_clock) begin
    if (slot_valid[4] && !slot_corrected[4]) begin
      sum_i <= 33'sd0;
      sum_q <= 33'sd0;
    end else if (slot_corrected[4]) begin
      sum_i <= 33'(product_ii_low)
             + (33'(product_ii_high) <<< 8)
             - 33'(product_qq_low)
             - (33'(product_qq_high) <<< 8);
      sum_q <= 33'(product_iq_low)
             + (33'(product_iq_high) <<< 8)
             + 33'(product_qi_low)
             + (33'(product_qi_high) <<< 8);
    end
  end

  // The rounding by 15 bits, half to even, enters the subtraction as a
  // borrow, so the rounded clutter value needs no stage of its own.
  assign round_up_i = (sum_i[14:0] > 15'h4000) || ((sum_i[14:0] == 15'h4000) && sum_i[15]);
  assign round_up_q = (sum_q[14:0] > 15'h4000) || ((sum_q[14:0] == 15'h4000) && sum_q[15]);

  assign difference_i = 19'($signed(gate_word[15:0])) - 19'($signed(sum_i[32:15])) - 19'(round_up_i);
  assign difference_q = 19'($signed(gate_word[31:16])) - 19'($signed(sum_q[32:15])) - 19'(round_up_q);

  always_comb begin
    saturated_i = (difference_i > 19'sd32767) || (difference_i < -19'sd32768);
    saturated_q = (difference_q > 19'sd32767) || (difference_q < -19'sd32768);
    if (difference_i > 19'sd32767) begin
      corrected_i = 16'sh7FFF;
    end else if (difference_i < -19'sd32768) begin
      corrected_i = 16'sh8000;
    end else begin
      corrected_i = difference_i[15:0];
    end
    if (difference_q > 19'sd32767) begin
      corrected_q = 16'sh7FFF;
    end else if (difference_q < -19'sd32768) begin
      corrected_q = 16'sh8000;
    end else begin
      corrected_q = difference_q[15:0];
    end
  end

  assign gate_saturated = slot_valid[5] && slot_corrected[5] && (saturated_i || saturated_q);

  always_ff @(posedge subtractor_clock or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      subtractor_saturated <= 1'b0;
    end else if (slot_valid[5] && slot_record[5] && (slot_word[5] == 3'd0)) begin
      subtractor_saturated <= 1'b0;
    end else if (gate_saturated) begin
      subtractor_saturated <= 1'b1;
    end
  end

  // A saturated gate is registered first and counted one cycle later, which
  // keeps the adder off the subtraction path. At most 64 gates of a pulse
  // are corrected, so seven bits never wrap.
  always_ff @(posedge subtractor_clock or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      saturation_pending          <= 1'b0;
      subtractor_saturation_count <= 7'd0;
    end else begin
      saturation_pending <= gate_saturated;
      if (slot_valid[5] && slot_record[5] && (slot_word[5] == 3'd0)) begin
        subtractor_saturation_count <= 7'd0;
      end else if (saturation_pending) begin
        subtractor_saturation_count <= subtractor_saturation_count + 7'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record
  // ---------------------------------------------------------------------------

  // The last corrected gate can land in the cycle before record word 0, and
  // its saturation is then still pending, so the pending flag enters the sum.
  assign saturation_total        = 12'(pulse_saturation_count)
                                 + 12'(subtractor_saturation_count)
                                 + 12'(saturation_pending);
  assign record_saturation_count = saturation_total[11] ? 11'h7FF : saturation_total[10:0];

  always_comb begin
    case (slot_word[5])
      3'd0:    record_word = {record_saturation_count, 1'b0, pulse_saturation | subtractor_saturated, pulse_overflow, 1'b0, !surface_found, pulse_number};
      3'd1:    record_word = surface_found ? {14'd0, offset_index, peak_gate} : 32'd0;
      3'd2:    record_word = surface_found ? peak_value : 32'd0;
      3'd3:    record_word = surface_found ? peak_power : 32'd0;
      3'd4:    record_word = {8'd0, window_length, window_start};
      default: record_word = RESET_RECORD;
    endcase
  end

  always_comb begin
    landing.data         = slot_record[5] ? record_word : {corrected_q, corrected_i};
    landing.user         = slot_record[5];
    landing.last         = slot_record[5] && (slot_word[5] >= 3'd4);
    landing.first_record = slot_record[5] && (slot_word[5] == 3'd0);
    landing.pulse_end    = slot_record[5] && (slot_word[5] == 3'd4);
  end

  // ---------------------------------------------------------------------------
  // Output queue
  // ---------------------------------------------------------------------------

  assign store_empty = (store_count == 4'd0);
  assign head_free   = !m_axis_tvalid || m_axis_tready;
  always_comb begin
    case (store_read)
      3'd0:    store_head = store_entry0;
      3'd1:    store_head = store_entry1;
      3'd2:    store_head = store_entry2;
      3'd3:    store_head = store_entry3;
      3'd4:    store_head = store_entry4;
      3'd5:    store_head = store_entry5;
      3'd6:    store_head = store_entry6;
      default: store_head = store_entry7;
    endcase
  end

  assign head_source = store_empty ? landing : store_head;
  assign store_push  = slot_valid[5] && !(head_free && store_empty);

  // The overrun flag is taken when the first record word is offered
  assign overrun = head_source.first_record && (strobe_count != pulse_number);

  always_ff @(posedge subtractor_clock or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      m_axis_tvalid  <= 1'b0;
      m_axis_tdata   <= 32'd0;
      m_axis_tuser   <= 1'b0;
      m_axis_tlast   <= 1'b0;
      head_pulse_end <= 1'b0;
      pulse_finished <= 1'b0;
      store_read     <= 3'd0;
      store_write    <= 3'd0;
      store_count    <= 4'd0;
    end else begin
      pulse_finished <= pop && head_pulse_end;

      if (head_free) begin
        m_axis_tvalid <= !store_empty || slot_valid[5];
        if (!store_empty || slot_valid[5]) begin
          m_axis_tdata   <= head_source.data | {14'd0, overrun, 17'd0};
          m_axis_tuser   <= head_source.user;
          m_axis_tlast   <= head_source.last;
          head_pulse_end <= head_source.pulse_end;
        end
      end

      if (head_free && !store_empty) begin
        store_read <= store_read + 3'd1;
      end

      if (store_push) begin
        store_write <= store_write + 3'd1;
      end

      store_count <= store_count
                   + 4'(store_push)
                   - 4'(head_free && !store_empty);
    end
  end

  always_ff @(posedge store_entry_clock[0]) begin
    store_entry0 <= landing;
  end

  always_ff @(posedge store_entry_clock[1]) begin
    store_entry1 <= landing;
  end

  always_ff @(posedge store_entry_clock[2]) begin
    store_entry2 <= landing;
  end

  always_ff @(posedge store_entry_clock[3]) begin
    store_entry3 <= landing;
  end

  always_ff @(posedge store_entry_clock[4]) begin
    store_entry4 <= landing;
  end

  always_ff @(posedge store_entry_clock[5]) begin
    store_entry5 <= landing;
  end

  always_ff @(posedge store_entry_clock[6]) begin
    store_entry6 <= landing;
  end

  always_ff @(posedge store_entry_clock[7]) begin
    store_entry7 <= landing;
  end

endmodule
