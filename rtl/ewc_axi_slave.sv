// ============================================================================
// ewc_axi_slave.sv: AXI4-Lite handshakes and response registers
// ============================================================================

module ewc_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_reset_n,
  input  logic        scan_enable,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Register file access
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  logic        address_take;
  logic        data_take;
  logic        address_held;
  logic        data_held;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;
  logic        address_clock;
  logic        data_clock;
  logic        write_response;

  assign address_take = s_axi_awvalid & s_axi_awready;
  assign data_take    = s_axi_wvalid & s_axi_wready;

  // The register is written at the edge that takes the second of address and data.
  assign write_enable  = (address_take | address_held) & (data_take | data_held);
  assign write_address = address_held ? held_address : s_axi_awaddr;
  assign write_data    = data_held ? held_data : s_axi_wdata;
  assign write_strobe  = data_held ? held_strobe : s_axi_wstrb;

  // The readies and valids take the reset directly, so they are low from the
  // edge that enters reset. The registers behind them are cleared on the
  // clock one edge later, which keeps every path to the ports timed.
  assign s_axi_awready = axi_reset_n & ~address_held & ~write_response;
  assign s_axi_wready  = axi_reset_n & ~data_held & ~write_response;
  assign s_axi_bvalid  = axi_reset_n & write_response;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      address_held   <= 1'b0;
      data_held      <= 1'b0;
      write_response <= 1'b0;
      s_axi_bresp    <= RESPONSE_OKAY;
    end else begin
      address_held   <= (address_held | address_take) & ~write_enable;
      data_held      <= (data_held | data_take) & ~write_enable;
      write_response <= write_enable | (write_response & ~s_axi_bready);
      if (write_enable) begin
        s_axi_bresp <= write_error ? RESPONSE_DECERR : RESPONSE_OKAY;
      end
    end
  end

  // Held address
  ewc_clock_gate u_address_gate (
    .clk         (axi_clk),
    .enable      (address_take),
    .scan_enable (scan_enable),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    held_address <= s_axi_awaddr;
  end

  // Held data and strobes
  ewc_clock_gate u_data_gate (
    .clk         (axi_clk),
    .enable      (data_take),
    .scan_enable (scan_enable),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    held_data   <= s_axi_wdata;
    held_strobe <= s_axi_wstrb;
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic read_enable;
  logic read_data_clock;
  logic read_response;

  assign s_axi_arready = axi_reset_n & ~read_response;
  assign s_axi_rvalid  = axi_reset_n & read_response;
  assign read_enable   = s_axi_arvalid & s_axi_arready;
  assign read_address  = s_axi_araddr;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      read_response <= 1'b0;
      s_axi_rresp   <= RESPONSE_OKAY;
    end else begin
      read_response <= read_enable | (read_response & ~s_axi_rready);
      if (read_enable) begin
        s_axi_rresp <= read_error ? RESPONSE_DECERR : RESPONSE_OKAY;
      end
    end
  end

  // Read data
  ewc_clock_gate u_read_data_gate (
    .clk         (axi_clk),
    .enable      (read_enable),
    .scan_enable (scan_enable),
    .gated_clk   (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    s_axi_rdata <= read_data;
  end

endmodule
