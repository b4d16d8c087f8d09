// ---------------------------------------------------------------------------
// harlech_pcp.sv   Pulse compressor and surface-clutter canceller top
// ---------------------------------------------------------------------------

module harlech_pcp
  import pcp_pkg::*;
#(
  parameter int BUTTERFLIES = 1
) (
  // Compute clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Sample input
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  // Pulse strobe
  input  logic        pulse_strobe,

  // Gate output
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  // AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ===========================================================================
  // Signals
  // ===========================================================================

  logic          rst_sync_n;
  logic          fabric_running;
  logic          fabric_in_reset;
  logic          compute_running;
  logic          compute_in_reset;

  shadow_t       fabric_shadow;
  logic          commit;
  shadow_t       shadow;
  logic          shadow_valid;
  logic [2:0]    status_set;

  logic          fabric_memory_start;
  logic          fabric_memory_write;
  logic          fabric_memory_replica;
  logic [8:0]    fabric_memory_address;
  logic [31:0]   fabric_memory_write_data;
  logic          fabric_memory_ready;
  logic          fabric_memory_finish;
  logic          fabric_memory_error;
  logic [31:0]   fabric_memory_read_data;

  logic          replica_request;
  logic          template_request;
  logic          memory_write;
  logic [8:0]    memory_address;
  logic [31:0]   memory_write_data;
  logic          replica_done;
  logic [31:0]   replica_read_data;
  logic          template_done;
  logic [31:0]   template_read_data;

  logic          pending_valid;
  pulse_config_t pending_config;
  logic          pending_take;
  logic          pulse_started;
  logic          pulse_finished;
  logic [15:0]   strobe_count;
  logic          event_overrun;
  logic          event_overflow;
  logic          event_missed;

  logic          block_valid;
  logic          block_take;
  logic [1:0]    block_pulse;
  logic [8:0]    block_base;
  logic [7:0]    block_high;
  logic          block_first;
  logic          block_last;
  logic          block_overflow;
  logic [8:0]    consumed;
  logic [1:0]    processing_pulse;
  logic          processing_replica;
  logic [7:0]    processing_mask;
  logic [1:0]    readout_pulse;
  pulse_config_t readout_config;
  logic          pulse_release;
  logic [1:0]    release_pulse;
  logic          buffer_write;
  logic [7:0]    buffer_write_address;
  logic [31:0]   buffer_write_data;
  logic          buffer_grant;

  logic          gate_valid;
  logic          gate_ready;
  logic [31:0]   gate_data;
  logic          gate_first;
  logic          gate_last;
  pulse_config_t gate_config;
  logic          gate_overflow;
  logic          gate_saturation;
  logic [10:0]   gate_saturation_count;

  logic          gate_buffer_clock;
  logic          gate_buffer_write;
  logic [7:0]    gate_buffer_write_address;
  logic [31:0]   gate_buffer_write_data;
  logic [8:0]    read_pointer;
  logic [8:0]    free_pointer;
  logic [8:0]    release_pointer;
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

  // ===========================================================================
  // Resets
  // ===========================================================================

  pcp_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (rst_sync_n)
  );

  // Fabric reset as seen by the compute domain
  pcp_sync #(
    .RESET_VALUE (1'b0)
  ) u_fabric_reset_sync (
    .clk      (clk),
    .rst_n    (rst_sync_n),
    .data_in  (hresetn),
    .data_out (fabric_running)
  );

  // Compute reset as seen by the fabric domain. It resets to running, so
  // that an access in the first cycle after hresetn is not refused while
  // the synchronizer fills.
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

  // ===========================================================================
  // Fabric domain and crossings
  // ===========================================================================

  pcp_ahb_slave u_ahb_slave (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (scan_en),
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
    .memory_start      (fabric_memory_start),
    .memory_write      (fabric_memory_write),
    .memory_replica    (fabric_memory_replica),
    .memory_address    (fabric_memory_address),
    .memory_write_data (fabric_memory_write_data),
    .memory_ready      (fabric_memory_ready),
    .memory_finish     (fabric_memory_finish),
    .memory_error      (fabric_memory_error),
    .memory_read_data  (fabric_memory_read_data)
  );

  pcp_config_cdc u_config_cdc (
    .scan_en          (scan_en),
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
    .scan_en            (scan_en),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .compute_in_reset   (compute_in_reset),
    .fabric_start       (fabric_memory_start),
    .fabric_write       (fabric_memory_write),
    .fabric_replica     (fabric_memory_replica),
    .fabric_address     (fabric_memory_address),
    .fabric_write_data  (fabric_memory_write_data),
    .fabric_ready       (fabric_memory_ready),
    .fabric_finish      (fabric_memory_finish),
    .fabric_error       (fabric_memory_error),
    .fabric_read_data   (fabric_memory_read_data),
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

  // ===========================================================================
  // Compute domain
  // ===========================================================================

  pcp_pulse_control u_pulse_control (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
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

  pcp_framer u_framer (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .scan_en              (scan_en),
    .hold_off             (shadow.hold_off),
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
    .clk                   (clk),
    .rst_sync_n            (rst_sync_n),
    .scan_en               (scan_en),
    .block_valid           (block_valid),
    .block_take            (block_take),
    .block_pulse           (block_pulse),
    .block_base            (block_base),
    .block_high            (block_high),
    .block_first           (block_first),
    .block_last            (block_last),
    .block_overflow        (block_overflow),
    .consumed              (consumed),
    .buffer_write          (buffer_write),
    .buffer_write_address  (buffer_write_address),
    .buffer_write_data     (buffer_write_data),
    .buffer_grant          (buffer_grant),
    .processing_pulse      (processing_pulse),
    .processing_replica    (processing_replica),
    .processing_mask       (processing_mask),
    .readout_pulse         (readout_pulse),
    .readout_config        (readout_config),
    .pulse_release         (pulse_release),
    .release_pulse         (release_pulse),
    .gate_valid            (gate_valid),
    .gate_ready            (gate_ready),
    .gate_data             (gate_data),
    .gate_first            (gate_first),
    .gate_last             (gate_last),
    .gate_config           (gate_config),
    .gate_overflow         (gate_overflow),
    .gate_saturation       (gate_saturation),
    .gate_saturation_count (gate_saturation_count),
    .replica_request       (replica_request),
    .memory_write          (memory_write),
    .memory_address        (memory_address),
    .memory_write_data     (memory_write_data),
    .replica_done          (replica_done),
    .replica_read_data     (replica_read_data)
  );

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
    .buffer_clock           (gate_buffer_clock),
    .buffer_write           (gate_buffer_write),
    .buffer_write_address   (gate_buffer_write_address),
    .buffer_write_data      (gate_buffer_write_data),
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
    .buffer_clock           (gate_buffer_clock),
    .buffer_write           (gate_buffer_write),
    .buffer_write_address   (gate_buffer_write_address),
    .buffer_write_data      (gate_buffer_write_data),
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

  // ===========================================================================
  // Scan
  // ===========================================================================

  // The chains are stitched after synthesis, which connects scan_in and
  // drives scan_out.
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = 8'h00;

endmodule
