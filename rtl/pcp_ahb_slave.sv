// ---------------------------------------------------------------------------
// pcp_ahb_slave.sv   AHB-Lite slave, registers and memory windows
// ---------------------------------------------------------------------------

module pcp_ahb_slave
  import pcp_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  // AHB-Lite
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

  // Configuration and status
  input  logic        compute_in_reset,
  output shadow_t     fabric_shadow,
  output logic        commit,
  input  logic [2:0]  status_set,

  // Memory window crossing
  output logic        memory_start,
  output logic        memory_write,
  output logic        memory_replica,
  output logic [8:0]  memory_address,
  output logic [31:0] memory_write_data,
  input  logic        memory_ready,
  input  logic        memory_finish,
  input  logic        memory_error,
  input  logic [31:0] memory_read_data
);

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [7:0]  INDEX_ID         = 8'd0;
  localparam logic [7:0]  INDEX_CTRL       = 8'd1;
  localparam logic [7:0]  INDEX_IFFT_MASK  = 8'd2;
  localparam logic [7:0]  INDEX_WIN_START  = 8'd3;
  localparam logic [7:0]  INDEX_WIN_OFFSET = 8'd4;
  localparam logic [7:0]  INDEX_WIN_WIDTH  = 8'd5;
  localparam logic [7:0]  INDEX_THRESHOLD0 = 8'd6;
  localparam logic [7:0]  INDEX_THRESHOLD1 = 8'd7;
  localparam logic [7:0]  INDEX_THRESHOLD2 = 8'd8;
  localparam logic [7:0]  INDEX_STATUS     = 8'd9;
  localparam logic [7:0]  INDEX_COMMIT     = 8'd10;

  localparam logic [31:0] ID_VALUE         = 32'h5043_5002;
  localparam logic [2:0]  SIZE_WORD        = 3'b010;

  typedef enum logic [2:0] {
    IDLE        = 3'd0,
    WRITE       = 3'd1,
    READ        = 3'd2,
    ERROR       = 3'd3,
    MEMORY_WAIT = 3'd4,
    MEMORY_BUSY = 3'd5
  } state_t;

  state_t      state;
  logic [11:2] address;
  logic        write;

  logic        select;
  logic        unused_htrans;
  logic        window;
  logic        access_error;
  logic        register_write;
  logic [7:0]  index;
  logic [31:0] register_read_data;

  logic        enable;
  logic        subtract;
  logic        replica_select;
  logic        hold_off;
  logic [7:0]  ifft_mask;
  logic [15:0] window_start;
  logic [15:0] window_offset;
  logic [7:0]  window_width;
  logic [15:0] threshold0;
  logic [15:0] threshold1;
  logic [15:0] threshold2;
  logic [2:0]  status;

  // ===========================================================================
  // Address phase decode
  // ===========================================================================

  // SEQ and NONSEQ are served alike, so only htrans[1] is read
  assign select       = hsel && hready && htrans[1];
  assign unused_htrans = htrans[0];
  assign window       = haddr[11] || haddr[10];
  assign access_error = (hsize != SIZE_WORD) || (haddr[1:0] != 2'b00) || (window && compute_in_reset);

  // ===========================================================================
  // Transfer state and responses
  // ===========================================================================

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state     <= IDLE;
      address   <= '0;
      write     <= 1'b0;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      case (state)
        IDLE, WRITE: begin
          state     <= IDLE;
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
          if (select) begin
            address <= haddr[11:2];
            write   <= hwrite;
            if (access_error) begin
              state     <= ERROR;
              hreadyout <= 1'b0;
              hresp     <= 1'b1;
            end else if (window) begin
              state     <= MEMORY_WAIT;
              hreadyout <= 1'b0;
            end else if (hwrite) begin
              state <= WRITE;
            end else begin
              state     <= READ;
              hreadyout <= 1'b0;
            end
          end
        end

        READ: begin
          state     <= IDLE;
          hreadyout <= 1'b1;
        end

        ERROR: begin
          state     <= IDLE;
          hreadyout <= 1'b1;
        end

        MEMORY_WAIT: begin
          if (compute_in_reset) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (memory_ready) begin
            state <= MEMORY_BUSY;
          end
        end

        MEMORY_BUSY: begin
          if (memory_finish && memory_error) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (memory_finish) begin
            state     <= IDLE;
            hreadyout <= 1'b1;
          end
        end

        default: begin
          state     <= IDLE;
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
        end
      endcase
    end
  end

  // Read data, loaded at the end of a register read or a memory window read.
  // The memory error stays an enable inside the gate, because it carries the
  // compute domain's response flag, which only the finish qualifies.
  logic hrdata_load;
  logic hrdata_clock;

  assign hrdata_load = (state == READ)
                    || ((state == MEMORY_BUSY) && memory_finish && !write);

  pcp_clock_gate u_hrdata_gate (
    .clk         (hclk),
    .enable      (hrdata_load),
    .test_enable (scan_en),
    .gated_clk   (hrdata_clock)
  );

  always_ff @(posedge hrdata_clock or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (state == READ) begin
      hrdata <= register_read_data;
    end else if (!memory_error) begin
      hrdata <= memory_read_data;
    end
  end

  // ===========================================================================
  // Memory window request
  // ===========================================================================

  // Write data is taken from the bus when the request starts, which is
  // inside the data phase, where the master keeps it stable.
  assign memory_start      = (state == MEMORY_WAIT) && memory_ready;
  assign memory_write      = write;
  assign memory_replica    = address[11];
  assign memory_address    = address[10:2];
  assign memory_write_data = hwdata;

  // ===========================================================================
  // Registers
  // ===========================================================================

  assign index          = address[9:2];
  assign register_write = (state == WRITE);
  assign commit         = register_write && (index == INDEX_COMMIT);

  logic register_load;
  logic register_clock;

  assign register_load = register_write;

  pcp_clock_gate u_register_gate (
    .clk         (hclk),
    .enable      (register_load),
    .test_enable (scan_en),
    .gated_clk   (register_clock)
  );

  // Each register keeps its own index decode behind the shared gate
  always_ff @(posedge register_clock or negedge hresetn) begin
    if (!hresetn) begin
      enable         <= 1'b0;
      subtract       <= 1'b0;
      replica_select <= 1'b0;
      hold_off       <= 1'b0;
      ifft_mask      <= '0;
      window_start   <= '0;
      window_offset  <= '0;
      window_width   <= '0;
      threshold0     <= '0;
      threshold1     <= '0;
      threshold2     <= '0;
    end else begin
      case (index)
        INDEX_CTRL: begin
          enable         <= hwdata[0];
          subtract       <= hwdata[1];
          replica_select <= hwdata[2];
          hold_off       <= hwdata[3];
        end
        INDEX_IFFT_MASK:  ifft_mask     <= hwdata[7:0];
        INDEX_WIN_START:  window_start  <= hwdata[15:0];
        INDEX_WIN_OFFSET: window_offset <= hwdata[15:0];
        INDEX_WIN_WIDTH:  window_width  <= hwdata[7:0];
        INDEX_THRESHOLD0: threshold0    <= hwdata[15:0];
        INDEX_THRESHOLD1: threshold1    <= hwdata[15:0];
        INDEX_THRESHOLD2: threshold2    <= hwdata[15:0];
        default: ;
      endcase
    end
  end

  // Status flags, an event wins over a clear in the same cycle
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status <= 3'b000;
    end else if (register_write && (index == INDEX_STATUS)) begin
      status <= (status & ~hwdata[2:0]) | status_set;
    end else begin
      status <= status | status_set;
    end
  end

  // Read data
  always_comb begin
    register_read_data = '0;
    case (index)
      INDEX_ID:         register_read_data = ID_VALUE;
      INDEX_CTRL:       register_read_data[3:0]  = {hold_off, replica_select, subtract, enable};
      INDEX_IFFT_MASK:  register_read_data[7:0]  = ifft_mask;
      INDEX_WIN_START:  register_read_data[15:0] = window_start;
      INDEX_WIN_OFFSET: register_read_data[15:0] = window_offset;
      INDEX_WIN_WIDTH:  register_read_data[7:0]  = window_width;
      INDEX_THRESHOLD0: register_read_data[15:0] = threshold0;
      INDEX_THRESHOLD1: register_read_data[15:0] = threshold1;
      INDEX_THRESHOLD2: register_read_data[15:0] = threshold2;
      INDEX_STATUS:     register_read_data[8:0]  = {compute_in_reset, 5'b00000, status};
      default: ;
    endcase
  end

  // Shadow set
  assign fabric_shadow.enable         = enable;
  assign fabric_shadow.replica_select = replica_select;
  assign fabric_shadow.subtract       = subtract;
  assign fabric_shadow.hold_off       = hold_off;
  assign fabric_shadow.ifft_mask      = ifft_mask;
  assign fabric_shadow.window_start   = window_start;
  assign fabric_shadow.window_offset  = window_offset;
  assign fabric_shadow.window_width   = window_width;
  assign fabric_shadow.threshold0     = threshold0;
  assign fabric_shadow.threshold1     = threshold1;
  assign fabric_shadow.threshold2     = threshold2;

endmodule
