// ---------------------------------------------------------------------------
// pcp_locator.sv   Surface window, peak search and offset index
// ---------------------------------------------------------------------------

module pcp_locator
  import pcp_pkg::*;
(
  input  logic          clk,
  input  logic          rst_sync_n,
  input  logic          scan_en,

  // Gate stream
  input  logic          gate_valid,
  output logic          gate_ready,
  input  logic [31:0]   gate_data,
  input  logic          gate_first,
  input  logic          gate_last,
  // The engine's fields of the pulse set are not read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  pulse_config_t gate_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          gate_overflow,
  input  logic          gate_saturation,
  input  logic [10:0]   gate_saturation_count,

  // Gate buffer write port
  output logic          buffer_clock,
  output logic          buffer_write,
  output logic [7:0]    buffer_write_address,
  output logic [31:0]   buffer_write_data,

  // Read-out position
  input  logic [8:0]    read_pointer,
  input  logic [8:0]    free_pointer,
  output logic [8:0]    release_pointer,
  input  logic          pulse_finished,

  // Pulse result
  output logic          decided,
  output logic          pulse_complete,
  output logic          correct,
  output logic [5:0]    correction_start,
  output logic          surface_found,
  output logic [15:0]   peak_gate,
  output logic [1:0]    offset_index,
  output logic [31:0]   peak_value,
  output logic [31:0]   peak_power,
  output logic [15:0]   window_start,
  output logic [7:0]    window_length,
  output logic [15:0]   pulse_number,
  output logic          pulse_overflow,
  output logic          pulse_saturation,
  output logic [10:0]   pulse_saturation_count
);

  localparam logic [7:0]  WINDOW_LIMIT     = 8'd128;
  localparam logic [15:0] CORRECTED_BEFORE = 16'd32;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN,
    FINISH
  } state_t;

  state_t             state;
  logic               locator_clock;
  logic               clock_enable;
  logic               accept;

  logic               track_valid;
  logic [15:0]        track_peak;
  logic               tracked;
  logic [15:0]        tracked_start;
  logic [7:0]         window_width;
  logic               subtract;
  logic signed [15:0] threshold [3];

  logic [8:0]         write_pointer;
  logic               buffer_full;
  logic [15:0]        gate_count;
  logic [15:0]        release_count;
  logic [15:0]        hold_start;
  logic               hold_enable;
  logic               release_open;
  logic               release_allowed;
  logic               release_step;
  logic               release_pending;
  logic               settled;

  logic [15:0]        to_window;
  logic [7:0]         window_left;
  logic [7:0]         window_position;
  logic               window_closed;
  logic               in_window;
  logic               last_window_gate;
  logic               decision_gate;
  logic               candidate_gate;

  logic [31:0]        in_data;
  logic               in_valid;
  logic               in_candidate;
  logic               in_decision;
  logic [7:0]         in_length;
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;

  logic               part_valid;
  logic               part_candidate;
  logic               part_decision;
  logic [7:0]         part_length;
  logic [31:0]        part_data;
  logic signed [24:0] square_i_low;
  logic signed [23:0] square_i_high;
  logic signed [24:0] square_q_low;
  logic signed [23:0] square_q_high;
  logic signed [31:0] power_sum;

  logic               power_valid;
  logic               power_candidate;
  logic               power_decision;
  logic [7:0]         power_length;
  logic [31:0]        power_data;
  logic [31:0]        power_value;

  logic [15:0]        track_index;
  logic               peak_valid;
  logic               peak_update;
  logic [15:0]        peak_release_limit;
  logic [31:0]        previous_power;
  logic [31:0]        before_power;
  logic [31:0]        after_power;
  logic [31:0]        after_next;
  logic               need_after;
  logic               found_next;

  logic [1:0]         multiply_left;
  logic [1:0]         multiply_select;
  logic               multiply_busy;
  logic signed [15:0] multiply_threshold;
  logic               product_valid;
  logic [1:0]         product_select;
  logic signed [24:0] threshold_product [4];
  logic               half_valid;
  logic [1:0]         half_select;
  logic signed [33:0] product_low;
  logic signed [33:0] product_high;
  logic signed [48:0] bound_sum;
  logic signed [48:0] bound0;
  logic signed [48:0] bound1;
  logic signed [48:0] bound2;
  logic signed [49:0] after_scaled;
  logic [2:0]         above;
  logic [1:0]         index_next;

  logic               searching;
  logic               pulse_setting_load;
  logic               hold_load;
  logic               pulse_status_load;
  logic               running_peak_load;
  logic               after_power_load;
  logic               result_load;
  logic               track_peak_load;
  logic               multiply_load;
  logic               threshold_product_load;
  logic               product_load;
  logic [2:0]         bound_load;
  logic               pulse_setting_clock;
  logic               hold_clock;
  logic               pulse_status_clock;
  logic               running_peak_clock;
  logic               after_power_clock;
  logic               result_clock;
  logic               track_peak_clock;
  logic               multiply_clock;
  logic               threshold_product_clock;
  logic               product_clock;
  logic [2:0]         bound_clock;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  assign clock_enable = gate_valid
                      | (state == SETUP)
                      | in_valid
                      | part_valid
                      | power_valid
                      | multiply_busy
                      | release_step
                      | release_pending
                      | pulse_finished;

  pcp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (locator_clock)
  );

  assign buffer_clock = locator_clock;

  // ---------------------------------------------------------------------------
  // Bank clock gates
  // ---------------------------------------------------------------------------

  assign searching              = (state == RUN) || (state == FINISH);
  assign pulse_setting_load     = (state == IDLE) && gate_valid && gate_first;
  assign hold_load              = (state == SETUP);
  assign pulse_status_load      = (state == SETUP) || ((state == RUN) && accept && gate_last);
  assign running_peak_load      = searching && peak_update;
  assign after_power_load       = searching && power_valid && !peak_update && need_after;
  assign result_load            = (state == SETUP) || (searching && power_valid && power_decision);
  assign track_peak_load        = searching && power_valid && power_decision && found_next;
  assign multiply_load          = peak_update || (multiply_left != 2'd0);
  assign threshold_product_load = (multiply_left != 2'd0);
  assign product_load           = product_valid;
  assign bound_load[0]          = half_valid && (half_select == 2'd0);
  assign bound_load[1]          = half_valid && (half_select == 2'd1);
  assign bound_load[2]          = half_valid && half_select[1];

  pcp_clock_gate u_pulse_setting_gate (
    .clk         (locator_clock),
    .enable      (pulse_setting_load),
    .test_enable (scan_en),
    .gated_clk   (pulse_setting_clock)
  );

  pcp_clock_gate u_hold_gate (
    .clk         (locator_clock),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  pcp_clock_gate u_pulse_status_gate (
    .clk         (locator_clock),
    .enable      (pulse_status_load),
    .test_enable (scan_en),
    .gated_clk   (pulse_status_clock)
  );

  pcp_clock_gate u_running_peak_gate (
    .clk         (locator_clock),
    .enable      (running_peak_load),
    .test_enable (scan_en),
    .gated_clk   (running_peak_clock)
  );

  pcp_clock_gate u_after_power_gate (
    .clk         (locator_clock),
    .enable      (after_power_load),
    .test_enable (scan_en),
    .gated_clk   (after_power_clock)
  );

  pcp_clock_gate u_result_gate (
    .clk         (locator_clock),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  pcp_clock_gate u_track_peak_gate (
    .clk         (locator_clock),
    .enable      (track_peak_load),
    .test_enable (scan_en),
    .gated_clk   (track_peak_clock)
  );

  pcp_clock_gate u_multiply_gate (
    .clk         (locator_clock),
    .enable      (multiply_load),
    .test_enable (scan_en),
    .gated_clk   (multiply_clock)
  );

  pcp_clock_gate u_threshold_product_gate (
    .clk         (locator_clock),
    .enable      (threshold_product_load),
    .test_enable (scan_en),
    .gated_clk   (threshold_product_clock)
  );

  pcp_clock_gate u_product_gate (
    .clk         (locator_clock),
    .enable      (product_load),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  pcp_clock_gate u_bound0_gate (
    .clk         (locator_clock),
    .enable      (bound_load[0]),
    .test_enable (scan_en),
    .gated_clk   (bound_clock[0])
  );

  pcp_clock_gate u_bound1_gate (
    .clk         (locator_clock),
    .enable      (bound_load[1]),
    .test_enable (scan_en),
    .gated_clk   (bound_clock[1])
  );

  pcp_clock_gate u_bound2_gate (
    .clk         (locator_clock),
    .enable      (bound_load[2]),
    .test_enable (scan_en),
    .gated_clk   (bound_clock[2])
  );

  // ---------------------------------------------------------------------------
  // Window position of the next gate
  // ---------------------------------------------------------------------------

  assign in_window        = (to_window == 16'd0) && (window_left != 8'd0);
  assign last_window_gate = in_window && ((window_left == 8'd1) || gate_last);
  assign decision_gate    = !window_closed && (last_window_gate || gate_last);
  assign candidate_gate   = in_window && (window_position != 8'd0) && !last_window_gate;

  // ---------------------------------------------------------------------------
  // Gate acceptance
  // ---------------------------------------------------------------------------

  assign buffer_full = (write_pointer[8] != free_pointer[8]) && (write_pointer[7:0] == free_pointer[7:0]);

  // The last window gate waits until every candidate has passed the peak
  // search and every release it allows has been read, so that the head of
  // the gate buffer is the first gate to correct when the decision is made.
  // The release step is taken from the previous cycle to keep its compares
  // off the gate_ready path. A release that becomes due in this cycle comes
  // from an accepted gate or a new peak, and both keep in_valid or
  // multiply_busy high in this cycle.
  assign settled = !in_valid
                && !part_valid
                && !power_valid
                && !multiply_busy
                && !release_pending
                && (read_pointer == release_pointer);

  assign gate_ready = (state == RUN) && !buffer_full && (!last_window_gate || settled);
  assign accept     = gate_valid && gate_ready;

  // ---------------------------------------------------------------------------
  // Pulse sequence and window placement
  // ---------------------------------------------------------------------------

  assign tracked       = track_valid && !gate_config.first;
  assign tracked_start = (track_peak > gate_config.window_offset) ? track_peak - gate_config.window_offset : 16'd0;

  always_ff @(posedge locator_clock or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      state           <= IDLE;
      to_window       <= 16'd0;
      window_left     <= 8'd0;
      window_position <= 8'd0;
      window_closed   <= 1'b0;
      gate_count      <= 16'd0;
      write_pointer   <= 9'd0;
      buffer_write    <= 1'b0;
      in_valid        <= 1'b0;
      in_candidate    <= 1'b0;
      in_decision     <= 1'b0;
      in_length       <= 8'd0;
    end else begin
      buffer_write <= accept;
      in_valid     <= accept;

      case (state)
        IDLE: begin
          if (gate_valid && gate_first) begin
            state <= SETUP;
          end
        end

        SETUP: begin
          to_window       <= window_start;
          window_left     <= window_width;
          window_position <= 8'd0;
          window_closed   <= 1'b0;
          gate_count      <= 16'd0;
          state           <= RUN;
        end

        RUN: begin
          if (accept) begin
            gate_count    <= gate_count + 16'd1;
            write_pointer <= write_pointer + 9'd1;
            in_candidate  <= candidate_gate;
            in_decision   <= decision_gate;
            in_length     <= last_window_gate ? window_position + 8'd1 : 8'd0;

            if (to_window != 16'd0) begin
              to_window <= to_window - 16'd1;
            end else if (window_left != 8'd0) begin
              window_left     <= window_left - 8'd1;
              window_position <= window_position + 8'd1;
            end

            if (decision_gate) begin
              window_closed <= 1'b1;
            end

            if (gate_last) begin
              state <= FINISH;
            end
          end
        end

        FINISH: begin
          if (pulse_finished) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Settings of the pulse
  always_ff @(posedge pulse_setting_clock or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      window_start <= 16'd0;
      window_width <= 8'd0;
      subtract     <= 1'b0;
      pulse_number <= 16'd0;
      threshold[0] <= 16'sd0;
      threshold[1] <= 16'sd0;
      threshold[2] <= 16'sd0;
    end else begin
      window_start <= tracked ? tracked_start : gate_config.window_start;
      window_width <= (gate_config.window_width > WINDOW_LIMIT) ? WINDOW_LIMIT : gate_config.window_width;
      subtract     <= gate_config.subtract;
      pulse_number <= gate_config.pulse_number;
      threshold[0] <= gate_config.threshold0;
      threshold[1] <= gate_config.threshold1;
      threshold[2] <= gate_config.threshold2;
    end
  end

  // Hold point of the pulse
  always_ff @(posedge hold_clock or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      hold_start  <= 16'd0;
      hold_enable <= 1'b0;
    end else begin
      hold_start  <= (window_start >= CORRECTED_BEFORE) ? window_start - CORRECTED_BEFORE : 16'd0;
      hold_enable <= (window_width != 8'd0);
    end
  end

  // Overflow and saturation of the pulse, taken with its last gate
  always_ff @(posedge pulse_status_clock or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      pulse_overflow         <= 1'b0;
      pulse_saturation       <= 1'b0;
      pulse_saturation_count <= 11'd0;
    end else if (state == SETUP) begin
      pulse_overflow         <= 1'b0;
      pulse_saturation       <= 1'b0;
      pulse_saturation_count <= 11'd0;
    end else begin
      pulse_overflow         <= gate_overflow;
      pulse_saturation       <= gate_saturation;
      pulse_saturation_count <= gate_saturation_count;
    end
  end

  // Write port hold registers, and a copy for the power operands
  always_ff @(posedge locator_clock) begin
    if (accept) begin
      buffer_write_address <= write_pointer[7:0];
      buffer_write_data    <= gate_data;
      in_data              <= gate_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Gate release
  // ---------------------------------------------------------------------------

  assign release_open    = decided || (power_valid && power_decision) || !hold_enable;
  assign release_allowed = release_open || (peak_valid ? (release_count < peak_release_limit) : (release_count < hold_start));
  assign release_step    = ((state == RUN) || (state == FINISH)) && (release_count != gate_count) && release_allowed;
  assign pulse_complete  = (state == FINISH) && decided && (release_count == gate_count);

  always_ff @(posedge locator_clock or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      release_pending <= 1'b0;
    end else begin
      release_pending <= release_step;
    end
  end

  always_ff @(posedge locator_clock or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      release_count   <= 16'd0;
      release_pointer <= 9'd0;
    end else if (state == SETUP) begin
      release_count <= 16'd0;
    end else if (release_step) begin
      release_count   <= release_count + 16'd1;
      release_pointer <= release_pointer + 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Power
  // ---------------------------------------------------------------------------

  assign in_i = in_data[15:0];
  assign in_q = in_data[31:16];

  // Each square is split at the byte of its second operand
  always_ff @(posedge locator_clock or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      part_valid     <= 1'b0;
      part_candidate <= 1'b0;
      part_decision  <= 1'b0;
      part_length    <= 8'd0;
    end else begin
      part_valid     <= in_valid;
      part_candidate <= in_candidate;
      part_decision  <= in_decision;
      part_length    <= in_length;
    end
  end

  always_ff @(posedge locator_clock) begin
    if (in_valid) begin
      part_data     <= in_data;
      square_i_low  <= in_i * $signed({1'b0, in_i[7:0]});
      square_i_high <= in_i * $signed(in_i[15:8]);
      square_q_low  <= in_q * $signed({1'b0, in_q[7:0]});
      square_q_high <= in_q * $signed(in_q[15:8]);
    end
  end

  // The sum is taken modulo 2^32, which holds every power exactly
  assign power_sum = 32'(square_i_low)
                   + (32'(square_i_high) <<< 8)
                   + 32'(square_q_low)
                   + (32'(square_q_high) <<< 8);

  always_ff @(posedge locator_clock or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      power_valid     <= 1'b0;
      power_candidate <= 1'b0;
      power_decision  <= 1'b0;
      power_length    <= 8'd0;
    end else begin
      power_valid     <= part_valid;
      power_candidate <= part_candidate;
      power_decision  <= part_decision;
      power_length    <= part_length;
    end
  end

  always_ff @(posedge locator_clock) begin
    if (part_valid) begin
      power_data  <= part_data;
      power_value <= power_sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Peak search and decision
  // ---------------------------------------------------------------------------

  assign peak_update = power_valid && power_candidate && (!peak_valid || (power_value > peak_power));
  assign after_next  = need_after ? power_value : after_power;
  assign found_next  = (power_length >= 8'd3);

  // The neighbor rule D x 2^15 >= T x P(q) is compared as
  // P(q+1) x 2^15 >= T x P(q) + P(q-1) x 2^15, whose right side is
  // ready before the last window gate arrives.
  assign after_scaled = $signed({3'b000, after_next, 15'd0});

  assign above[0] = (after_scaled >= 50'(bound0));
  assign above[1] = (after_scaled >= 50'(bound1));
  assign above[2] = (after_scaled >= 50'(bound2));

  assign index_next = 2'(above[0]) + 2'(above[1]) + 2'(above[2]);

  always_ff @(posedge locator_clock or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      track_valid    <= 1'b0;
      track_index    <= 16'd0;
      peak_valid     <= 1'b0;
      previous_power <= 32'd0;
      need_after     <= 1'b0;
    end else if (state == IDLE) begin
      if (gate_valid && gate_first && gate_config.first) begin
        track_valid <= 1'b0;
      end
    end else if (state == SETUP) begin
      track_index <= 16'd0;
      peak_valid  <= 1'b0;
      need_after  <= 1'b0;
    end else if (power_valid) begin
      previous_power <= power_value;
      track_index    <= track_index + 16'd1;

      if (peak_update) begin
        peak_valid <= 1'b1;
        need_after <= 1'b1;
      end else if (need_after) begin
        need_after <= 1'b0;
      end

      // A pulse without a surface sends the next window back to WIN_START
      if (power_decision) begin
        track_valid <= found_next;
      end
    end
  end

  // Running peak and its neighbors
  always_ff @(posedge running_peak_clock or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      peak_gate          <= 16'd0;
      peak_value         <= 32'd0;
      peak_power         <= 32'd0;
      peak_release_limit <= 16'd0;
      correction_start   <= 6'd0;
      before_power       <= 32'd0;
    end else begin
      peak_gate          <= track_index;
      peak_value         <= power_data;
      peak_power         <= power_value;
      peak_release_limit <= (track_index >= CORRECTED_BEFORE) ? track_index - CORRECTED_BEFORE : 16'd0;
      correction_start   <= (track_index < CORRECTED_BEFORE) ? 6'(CORRECTED_BEFORE - track_index) : 6'd0;
      before_power       <= previous_power;
    end
  end

  always_ff @(posedge after_power_clock or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      after_power <= 32'd0;
    end else begin
      after_power <= power_value;
    end
  end

  // Decision of the pulse
  always_ff @(posedge result_clock or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      decided       <= 1'b0;
      surface_found <= 1'b0;
      correct       <= 1'b0;
      offset_index  <= 2'd0;
      window_length <= 8'd0;
    end else if (state == SETUP) begin
      decided       <= 1'b0;
      surface_found <= 1'b0;
      correct       <= 1'b0;
      offset_index  <= 2'd0;
      window_length <= 8'd0;
    end else begin
      decided       <= 1'b1;
      window_length <= power_length;
      surface_found <= found_next;
      correct       <= found_next && subtract;
      offset_index  <= found_next ? index_next : 2'd0;
    end
  end

  always_ff @(posedge track_peak_clock or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      track_peak <= 16'd0;
    end else begin
      track_peak <= peak_gate;
    end
  end

  // ---------------------------------------------------------------------------
  // Threshold products of the running peak
  // ---------------------------------------------------------------------------

  // One 16 x 32 multiplier serves the three thresholds in turn and restarts
  // whenever the peak moves. The threshold that each step multiplies is
  // taken into a register one cycle ahead, so that the multiplier starts
  // from a register and not from the threshold selection (at global route
  // the selection and multiply missed 7.30 ns by 0.395 ns). The thresholds
  // are loaded only in IDLE, and every peak of a pulse and its three steps
  // are over before its last window gate is accepted, so a threshold never
  // changes between its selection and its multiply.
  assign multiply_busy = (multiply_left != 2'd0) || product_valid || half_valid;

  always_ff @(posedge locator_clock or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      product_valid  <= 1'b0;
      product_select <= 2'd0;
      half_valid     <= 1'b0;
      half_select    <= 2'd0;
    end else begin
      product_valid  <= (multiply_left != 2'd0);
      product_select <= multiply_select;
      half_valid     <= product_valid;
      half_select    <= product_select;
    end
  end

  always_ff @(posedge multiply_clock or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      multiply_left      <= 2'd0;
      multiply_select    <= 2'd0;
      multiply_threshold <= 16'sd0;
    end else if (peak_update) begin
      multiply_left      <= 2'd3;
      multiply_select    <= 2'd0;
      multiply_threshold <= threshold[0];
    end else begin
      multiply_left      <= multiply_left - 2'd1;
      multiply_select    <= multiply_select + 2'd1;
      multiply_threshold <= (multiply_select == 2'd0) ? threshold[1] : threshold[2];
    end
  end

  always_ff @(posedge threshold_product_clock) begin
    for (int k = 0; k < 4; k++) begin
      threshold_product[k] <= multiply_threshold * $signed({1'b0, peak_power[8*k +: 8]});
    end
  end

  always_ff @(posedge product_clock) begin
    product_low  <= 34'(threshold_product[0]) + (34'(threshold_product[1]) <<< 8);
    product_high <= 34'(threshold_product[2]) + (34'(threshold_product[3]) <<< 8);
  end

  assign bound_sum = 49'(product_low)
                   + (49'(product_high) <<< 16)
                   + $signed({2'b00, before_power, 15'd0});

  always_ff @(posedge bound_clock[0]) begin
    bound0 <= bound_sum;
  end

  always_ff @(posedge bound_clock[1]) begin
    bound1 <= bound_sum;
  end

  always_ff @(posedge bound_clock[2]) begin
    bound2 <= bound_sum;
  end

endmodule
