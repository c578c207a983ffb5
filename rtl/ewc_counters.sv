// ============================================================================
// ewc_counters.sv: event counters of the clk domain
// ============================================================================

module ewc_counters (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_enable,
  input  logic             stall,
  input  logic             hold,
  input  logic             clear,
  input  logic             group_accepted,
  input  logic             frame_started,
  input  logic             map_valid,
  input  logic [47:0]      map_data,
  input  logic [2:0]       records_written,
  output logic [5:0][31:0] counters
);

  import ewc_pkg::*;

  localparam int COUNTERS       = 6;
  localparam int GROUP_COUNTER  = 0;
  localparam int EDGE_COUNTER   = 1;
  localparam int RECORD_COUNTER = 2;
  localparam int FRAME_COUNTER  = 3;
  localparam int STALL_COUNTER  = 4;
  localparam int HOLD_COUNTER   = 5;

  logic [COUNTERS-1:0]      count_event;
  logic [COUNTERS-1:0][2:0] increment;
  logic [2:0]               edges_in_word;
  logic [2:0]               edges_delayed;
  logic [2:0]               records_delayed;

  // Edges in the word pushed into the output buffer
  always_comb begin
    edges_in_word = '0;
    for (int pixel = 0; pixel < PIXELS_PER_GROUP; pixel++) begin
      edges_in_word = edges_in_word + 3'(map_data[12 * pixel +: 12] != NO_EDGE_FIELD);
    end
  end

  // The edge and record counts pass through the stall and arrive too late for
  // a 32-bit add, so both are counted one cycle after their words. Events at
  // the edge of a clear are dropped with it.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      edges_delayed <= 3'd0;
      records_delayed <= 3'd0;
    end else begin
      edges_delayed <= (clear | stall | ~map_valid) ? 3'd0 : edges_in_word;
      records_delayed <= clear ? 3'd0 : records_written;
    end
  end

  // Events
  assign count_event[GROUP_COUNTER]  = group_accepted;
  assign count_event[EDGE_COUNTER]   = edges_delayed != 3'd0;
  assign count_event[RECORD_COUNTER] = records_delayed != 3'd0;
  assign count_event[FRAME_COUNTER]  = frame_started;
  assign count_event[STALL_COUNTER]  = stall;
  assign count_event[HOLD_COUNTER]   = hold;

  assign increment[GROUP_COUNTER]  = 3'd1;
  assign increment[EDGE_COUNTER]   = edges_delayed;
  assign increment[RECORD_COUNTER] = records_delayed;
  assign increment[FRAME_COUNTER]  = 3'd1;
  assign increment[STALL_COUNTER]  = 3'd1;
  assign increment[HOLD_COUNTER]   = 3'd1;

  // Counters
  // The counts are read on axi_clk, so a reset clears them on the clock,
  // through a gate that also opens in reset.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        count_clock;
    logic [31:0] count;

    ewc_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_event[index] | clear | ~reset_n),
      .scan_enable (scan_enable),
      .gated_clk   (count_clock)
    );

    // An event at the edge of a clear is dropped.
    always_ff @(posedge count_clock) begin
      if (!reset_n) begin
        count <= '0;
      end else if (clear) begin
        count <= '0;
      end else begin
        count <= count + 32'(increment[index]);
      end
    end

    assign counters[index] = count;
  end

endmodule
