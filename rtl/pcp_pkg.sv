// ---------------------------------------------------------------------------
// pcp_pkg.sv   Shared configuration types
// ---------------------------------------------------------------------------

package pcp_pkg;

  // Shadow set as copied to the compute domain
  typedef struct packed {
    logic        enable;
    logic        replica_select;
    logic        subtract;
    logic        hold_off;
    logic [7:0]  ifft_mask;
    logic [15:0] window_start;
    logic [15:0] window_offset;
    logic [7:0]  window_width;
    logic [15:0] threshold0;
    logic [15:0] threshold1;
    logic [15:0] threshold2;
  } shadow_t;

  // One pulse's own set
  typedef struct packed {
    logic [15:0] pulse_number;
    logic        first;
    logic        replica_select;
    logic        subtract;
    logic [7:0]  ifft_mask;
    logic [15:0] window_start;
    logic [15:0] window_offset;
    logic [7:0]  window_width;
    logic [15:0] threshold0;
    logic [15:0] threshold1;
    logic [15:0] threshold2;
  } pulse_config_t;

endpackage
