// ============================================================================
// ewc_registers.sv: register map, settings and command bits
// ============================================================================

module ewc_registers (
  input  logic             axi_clk,
  input  logic             axi_reset_n,
  input  logic             scan_enable,

  // Access from the slave
  input  logic             write_enable,
  input  logic [7:0]       write_address,
  input  logic [31:0]      write_data,
  input  logic [3:0]       write_strobe,
  output logic             write_error,
  input  logic [7:0]       read_address,
  output logic [31:0]      read_data,
  output logic             read_error,

  // State of the clk domain
  input  logic             flush_busy,
  input  logic [1:0]       error_status,
  input  logic [5:0][31:0] counters,

  // Settings and commands
  output logic [3:0][31:0] settings,
  output logic             flush_command,
  output logic             clear_command,
  output logic [1:0]       error_clear_command
);

  import ewc_pkg::*;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0] ID_ADDRESS           = 8'h00;
  localparam logic [7:0] CONTROL_ADDRESS      = 8'h04;
  localparam logic [7:0] STATUS_ADDRESS       = 8'h08;
  localparam logic [7:0] PARAMETERS_ADDRESS   = 8'h0C;
  localparam logic [7:0] THRESHOLD_ADDRESS    = 8'h10;
  localparam logic [7:0] WIDTH_LIMITS_ADDRESS = 8'h14;
  localparam logic [7:0] GAP_LIMITS_ADDRESS   = 8'h18;
  localparam logic [7:0] COLUMN_WINDOW_ADDRESS = 8'h1C;
  localparam logic [7:0] GROUP_COUNT_ADDRESS  = 8'h20;
  localparam logic [7:0] EDGE_COUNT_ADDRESS   = 8'h24;
  localparam logic [7:0] RECORD_COUNT_ADDRESS = 8'h28;
  localparam logic [7:0] FRAME_COUNT_ADDRESS  = 8'h2C;
  localparam logic [7:0] STALL_COUNT_ADDRESS  = 8'h30;
  localparam logic [7:0] HOLD_COUNT_ADDRESS   = 8'h34;

  localparam logic [31:0] ID_VALUE         = 32'h4557_4302;
  localparam logic [31:0] PARAMETERS_VALUE = {16'h0000, 8'(RECORD_FIFO_DEPTH), 4'h0, 4'(PROFILE_ENGINES)};

  function automatic logic register_present(input logic [7:0] address);
    case (address)
      ID_ADDRESS,
      CONTROL_ADDRESS,
      STATUS_ADDRESS,
      PARAMETERS_ADDRESS,
      THRESHOLD_ADDRESS,
      WIDTH_LIMITS_ADDRESS,
      GAP_LIMITS_ADDRESS,
      COLUMN_WINDOW_ADDRESS,
      GROUP_COUNT_ADDRESS,
      EDGE_COUNT_ADDRESS,
      RECORD_COUNT_ADDRESS,
      FRAME_COUNT_ADDRESS,
      STALL_COUNT_ADDRESS,
      HOLD_COUNT_ADDRESS:
        register_present = 1'b1;
      default:
        register_present = 1'b0;
    endcase
  endfunction

  assign write_error = ~register_present(write_address);
  assign read_error  = ~register_present(read_address);

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam int SETTINGS = 4;

  localparam logic [8*SETTINGS-1:0] SETTING_ADDRESS = {
    COLUMN_WINDOW_ADDRESS,
    GAP_LIMITS_ADDRESS,
    WIDTH_LIMITS_ADDRESS,
    THRESHOLD_ADDRESS
  };

  localparam logic [32*SETTINGS-1:0] SETTING_MASK = {
    32'h03FF_03FF,
    32'h3FFF_3FFF,
    32'h3FFF_3FFF,
    32'h0000_FFFF
  };

  localparam logic [32*SETTINGS-1:0] SETTING_RESET = {
    {6'b0, COLUMN_LAST_RESET, 6'b0, COLUMN_FIRST_RESET},
    {2'b00, LIMIT_MAX_RESET, 2'b00, LIMIT_MIN_RESET},
    {2'b00, LIMIT_MAX_RESET, 2'b00, LIMIT_MIN_RESET},
    {16'h0000, MAGNITUDE_THRESHOLD_RESET, GREY_THRESHOLD_RESET}
  };

  // Each byte lane is its own bank, so a strobe needs no merge with the old
  // value. The settings are read by clk without a register between, so they
  // take their reset value on the clock, through a gate that also opens in
  // reset, and every change that reaches clk is a timed path.
  for (genvar index = 0; index < SETTINGS; index++) begin : g_setting
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      if (SETTING_MASK[32 * index + 8 * lane +: 8] != 8'h00) begin : g_used
        logic       lane_write;
        logic       lane_clock;
        logic [7:0] lane_value;

        assign lane_write = write_enable & (write_address == SETTING_ADDRESS[8 * index +: 8]) & write_strobe[lane];

        ewc_clock_gate u_gate (
          .clk         (axi_clk),
          .enable      (lane_write | ~axi_reset_n),
          .scan_enable (scan_enable),
          .gated_clk   (lane_clock)
        );

        always_ff @(posedge lane_clock) begin
          if (!axi_reset_n) begin
            lane_value <= SETTING_RESET[32 * index + 8 * lane +: 8];
          end else begin
            lane_value <= write_data[8 * lane +: 8] & SETTING_MASK[32 * index + 8 * lane +: 8];
          end
        end

        assign settings[index][8 * lane +: 8] = lane_value;
      end else begin : g_unused
        assign settings[index][8 * lane +: 8] = 8'h00;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  // Every command bit is high for one axi_clk cycle after its write, and only
  // where the strobe of byte 0 is high. The bits are cleared on the clock,
  // since clk samples them.
  logic control_write;
  logic status_write;

  assign control_write = write_enable & (write_address == CONTROL_ADDRESS) & write_strobe[0];
  assign status_write  = write_enable & (write_address == STATUS_ADDRESS) & write_strobe[0];

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      flush_command       <= 1'b0;
      clear_command       <= 1'b0;
      error_clear_command <= 2'b00;
    end else begin
      flush_command       <= control_write & write_data[0];
      clear_command       <= control_write & write_data[1];
      error_clear_command <= {2{status_write}} & write_data[2:1];
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // A flush reads as busy from its write on, before the front has seen it.
  logic              flush_active;
  logic [3:0]        read_index;
  logic [15:0][31:0] register_value;

  assign flush_active = flush_command | flush_busy;

  assign register_value[0]  = ID_VALUE;
  assign register_value[1]  = {31'b0, flush_active};
  assign register_value[2]  = {29'b0, error_status, flush_active};
  assign register_value[3]  = PARAMETERS_VALUE;
  assign register_value[4]  = settings[0];
  assign register_value[5]  = settings[1];
  assign register_value[6]  = settings[2];
  assign register_value[7]  = settings[3];
  assign register_value[8]  = counters[0];
  assign register_value[9]  = counters[1];
  assign register_value[10] = counters[2];
  assign register_value[11] = counters[3];
  assign register_value[12] = counters[4];
  assign register_value[13] = counters[5];
  assign register_value[14] = 32'b0;
  assign register_value[15] = 32'b0;

  // Read multiplexer
  assign read_index = read_address[5:2];

  always_comb begin
    read_data = 32'b0;
    for (int index = 0; index < 16; index++) begin
      read_data = read_data | ({32{read_index == 4'(index)}} & register_value[index]);
    end
    read_data = read_error ? 32'b0 : read_data;
  end

endmodule
