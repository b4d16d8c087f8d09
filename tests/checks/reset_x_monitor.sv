// ---------------------------------------------------------------------------
// reset_x_monitor.sv   Unknown values on control outputs after reset
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_monitor (
  input logic clk,
  input logic hclk,
  input logic rst_n,
  input logic hresetn,
  input logic s_axis_tready,
  input logic m_axis_tvalid,
  input logic m_axis_tuser,
  input logic m_axis_tlast,
  input logic hreadyout,
  input logic hresp
);

  // The compute outputs are defined from the third clk edge after rst_n
  // falls, and the fabric outputs once hresetn has been seen low on an hclk
  // edge. From then on they are sampled on both edges of their clock.
  localparam int COMPUTE_EDGES = 3;

  int compute_edges   = 0;
  int compute_samples = 0;
  int fabric_samples  = 0;
  int unknown         = 0;
  bit compute_reset_seen = 1'b0;
  bit fabric_acted       = 1'b0;

  task automatic note_unknown(input string name, input logic value, input string edge_name);
    if (unknown < 8)
      $display("XCHECK MISS  %0t  %s is %b at %s", $time, name, value, edge_name);
    unknown++;
  endtask

  task automatic check_compute(input string edge_name);
    if (compute_edges >= COMPUTE_EDGES) begin
      compute_samples++;
      if ($isunknown(s_axis_tready))
        note_unknown("s_axis_tready", s_axis_tready, edge_name);
      if ($isunknown(m_axis_tvalid))
        note_unknown("m_axis_tvalid", m_axis_tvalid, edge_name);
      if ($isunknown(m_axis_tuser))
        note_unknown("m_axis_tuser", m_axis_tuser, edge_name);
      if ($isunknown(m_axis_tlast))
        note_unknown("m_axis_tlast", m_axis_tlast, edge_name);
    end
  endtask

  task automatic check_fabric(input string edge_name);
    if (fabric_acted) begin
      fabric_samples++;
      if ($isunknown(hreadyout))
        note_unknown("hreadyout", hreadyout, edge_name);
      if ($isunknown(hresp))
        note_unknown("hresp", hresp, edge_name);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      compute_reset_seen = 1'b1;
    if (compute_reset_seen && compute_edges < COMPUTE_EDGES)
      compute_edges++;
    #0.1;
    check_compute("posedge clk");
  end

  always @(negedge clk)
    check_compute("negedge clk");

  always @(posedge hclk) begin
    if (hresetn === 1'b0)
      fabric_acted = 1'b1;
    #0.1;
    check_fabric("posedge hclk");
  end

  always @(negedge hclk)
    check_fabric("negedge hclk");

  final
    $display("XCHECK compute samples %0d  fabric samples %0d  unknown %0d", compute_samples,
             fabric_samples, unknown);

endmodule
