// ---------------------------------------------------------------------------
// saturation_bind.sv   Saturation monitor bound into the macro
// ---------------------------------------------------------------------------

bind harlech_pcp saturation_monitor #(
  .UNITS (BUTTERFLIES)
) u_saturation_monitor (
  .clk               (clk),
  .rst_n             (rst_n),
  .engine_clock      (u_engine.engine_clk),
  .engine_counts     (u_engine.saturation_pending),
  .engine_take       (block_take),
  .engine_first      (block_first),
  .subtractor_clock  (u_subtractor.subtractor_clock),
  .subtractor_counts (u_subtractor.saturation_pending),
  .subtractor_record (u_subtractor.slot_valid[5] && u_subtractor.slot_record[5]
                      && u_subtractor.slot_word[5] == 3'd0),
  .m_axis_tdata      (m_axis_tdata),
  .m_axis_tvalid     (m_axis_tvalid),
  .m_axis_tready     (m_axis_tready),
  .m_axis_tuser      (m_axis_tuser),
  .m_axis_tlast      (m_axis_tlast)
);
