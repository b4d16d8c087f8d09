// ---------------------------------------------------------------------------
// saturation_monitor.sv   Same-cycle counts of engine and subtractor
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module saturation_monitor #(
  parameter int UNITS = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             engine_clock,
  input logic [UNITS-1:0] engine_counts,
  input logic             engine_take,
  input logic             engine_first,
  input logic             subtractor_clock,
  input logic             subtractor_counts,
  input logic             subtractor_record,
  input logic [31:0]      m_axis_tdata,
  input logic             m_axis_tvalid,
  input logic             m_axis_tready,
  input logic             m_axis_tuser,
  input logic             m_axis_tlast
);

  localparam int SLOTS = 64;
  localparam int HOLD  = 2047;

  localparam int HOLD_NONE       = 0;
  localparam int HOLD_TOGETHER   = 1;
  localparam int HOLD_ENGINE     = 2;
  localparam int HOLD_SUBTRACTOR = 3;

  // Pulses are numbered in order from the last compute reset: the engine
  // by its first blocks, the subtractor by its pulse records and the port
  // by the records that leave. A pulse with a packet passes all three.
  int engine_pulses     = 0;
  int subtractor_pulses = 0;
  int output_pulses     = 0;

  int engine_events     [SLOTS];
  int subtractor_events [SLOTS];
  int together          [SLOTS];
  int together_first    [SLOTS];
  int together_last     [SLOTS];
  int beside            [SLOTS];
  int hold_kind         [SLOTS];
  int hold_before       [SLOTS];
  int hold_after        [SLOTS];

  // Counts of the next pulse's engine made before this pulse's last
  // subtractor count
  int overtaken         [SLOTS];

  int reported  = 0;
  int orphans   = 0;
  int malformed = 0;

  // Gated-clock edges seen in the current clk cycle. The gated clocks rise
  // in the same time step as clk, so each edge is only noted here and the
  // cycle is judged at the falling edge of clk.
  int engine_hits     = 0;
  bit subtractor_hit  = 1'b0;
  bit take_hit        = 1'b0;
  bit record_hit      = 1'b0;

  always @(posedge engine_clock) begin
    engine_hits = $countones(engine_counts);
    take_hit    = engine_take && engine_first;
  end

  always @(posedge subtractor_clock) begin
    subtractor_hit = subtractor_counts;
    record_hit     = subtractor_record;
  end

  function automatic int slot(input int pulse);
    return pulse % SLOTS;
  endfunction

  task automatic clear_slot(input int pulse);
    engine_events[slot(pulse)]     = 0;
    subtractor_events[slot(pulse)] = 0;
    together[slot(pulse)]          = 0;
    together_first[slot(pulse)]    = 0;
    together_last[slot(pulse)]     = 0;
    beside[slot(pulse)]            = 0;
    overtaken[slot(pulse)]         = 0;
    hold_kind[slot(pulse)]         = HOLD_NONE;
    hold_before[slot(pulse)]       = 0;
    hold_after[slot(pulse)]        = 0;
  endtask

  task automatic note_hold(input int pulse, input int earlier, input int kind);
    int later;
    later = engine_events[slot(pulse)] + subtractor_events[slot(pulse)];
    if (earlier < HOLD && later >= HOLD && hold_kind[slot(pulse)] == HOLD_NONE) begin
      hold_kind[slot(pulse)]   = kind;
      hold_before[slot(pulse)] = earlier;
      hold_after[slot(pulse)]  = later;
    end
  endtask

  // ===========================================================================
  // Counts, judged between edges
  // ===========================================================================

  always @(negedge clk) begin
    int engine_pulse;
    int subtractor_pulse;
    int engine_before;
    int subtractor_before;

    if (!rst_n) begin
      engine_pulses     = 0;
      subtractor_pulses = 0;
      for (int k = 0; k < SLOTS; k++)
        clear_slot(k);
    end else begin
      engine_pulse     = engine_pulses - 1;
      subtractor_pulse = subtractor_pulses;

      if (engine_hits > 0 && engine_pulse < 0) begin
        orphans++;
        engine_hits = 0;
      end
      engine_before     = (engine_pulse >= 0)
                          ? engine_events[slot(engine_pulse)] + subtractor_events[slot(engine_pulse)] : 0;
      subtractor_before = engine_events[slot(subtractor_pulse)] + subtractor_events[slot(subtractor_pulse)];

      if (engine_hits > 0)
        engine_events[slot(engine_pulse)] += engine_hits;
      if (subtractor_hit) begin
        subtractor_events[slot(subtractor_pulse)]++;
        if (engine_pulses > subtractor_pulse + 1)
          overtaken[slot(subtractor_pulse)] = engine_events[slot(subtractor_pulse + 1)];
      end

      if (engine_hits > 0 && subtractor_hit) begin
        if (engine_pulse == subtractor_pulse) begin
          if (together[slot(engine_pulse)] == 0)
            together_first[slot(engine_pulse)] = engine_before;
          together[slot(engine_pulse)]++;
          together_last[slot(engine_pulse)] = engine_events[slot(engine_pulse)]
                                              + subtractor_events[slot(engine_pulse)];
          note_hold(engine_pulse, engine_before, HOLD_TOGETHER);
        end else begin
          beside[slot(engine_pulse)]++;
          beside[slot(subtractor_pulse)]++;
          note_hold(engine_pulse, engine_before, HOLD_ENGINE);
          note_hold(subtractor_pulse, subtractor_before, HOLD_SUBTRACTOR);
        end
      end else if (engine_hits > 0) begin
        note_hold(engine_pulse, engine_before, HOLD_ENGINE);
      end else if (subtractor_hit) begin
        note_hold(subtractor_pulse, subtractor_before, HOLD_SUBTRACTOR);
      end

      if (take_hit) begin
        clear_slot(engine_pulses);
        engine_pulses++;
      end
      if (record_hit)
        subtractor_pulses++;
    end

    engine_hits    = 0;
    subtractor_hit = 1'b0;
    take_hit       = 1'b0;
    record_hit     = 1'b0;
  end

  // ===========================================================================
  // Records at the port
  // ===========================================================================

  logic [31:0] record [5];
  int          record_index = 0;

  function automatic string hold_text(input int pulse);
    case (hold_kind[slot(pulse)])
      HOLD_TOGETHER:   hold_text = "together";
      HOLD_ENGINE:     hold_text = "engine";
      HOLD_SUBTRACTOR: hold_text = "subtractor";
      default:         hold_text = "none";
    endcase
  endfunction

  task automatic report(input int pulse);
    int total;
    total = engine_events[slot(pulse)] + subtractor_events[slot(pulse)];
    $display("SATURATION pulse %0d  engine %0d  subtractor %0d  total %0d  record %0d  together %0d  from %0d to %0d  beside %0d  overtaken %0d  hold %s %0d %0d",
             record[0][15:0], engine_events[slot(pulse)], subtractor_events[slot(pulse)], total,
             record[0][31:21], together[slot(pulse)], together_first[slot(pulse)], together_last[slot(pulse)],
             beside[slot(pulse)], overtaken[slot(pulse)], hold_text(pulse), hold_before[slot(pulse)],
             hold_after[slot(pulse)]);
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      output_pulses = 0;
      record_index  = 0;
    end else if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tuser === 1'b1) begin
      if (record_index < 5)
        record[record_index] = m_axis_tdata;
      record_index++;
      if (m_axis_tlast) begin
        if (record_index == 5) begin
          report(output_pulses);
          output_pulses++;
          reported++;
        end else if (!(record_index == 1 && m_axis_tdata[20])) begin
          malformed++;
        end
        record_index = 0;
      end
    end
  end

  final
    $display("SATURATION pulses %0d  orphans %0d  malformed %0d", reported, orphans, malformed);

endmodule
