// ============================================================================
// ewc_edge_buffer.sv: two-word edge-map output buffer
// ============================================================================

module ewc_edge_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        stall,
  input  logic        map_valid,
  input  logic [47:0] map_data,
  output logic        edge_valid,
  input  logic        edge_ready,
  output logic [47:0] edge_data,
  output logic        full
);

  logic        head_valid;
  logic        second_valid;
  logic [47:0] second_data;
  logic        push;
  logic        pop;
  logic        head_load;
  logic        second_load;
  logic        head_clock;
  logic        second_clock;

  assign push       = map_valid & ~stall;
  assign pop        = edge_valid & edge_ready;
  assign full       = second_valid;
  assign edge_valid = reset_n & head_valid;

  // Occupancy
  // A push never meets a full buffer, because the stall is set while both
  // words are held. The occupancy reaches the ports, so a reset clears it on
  // the clock, and edge_valid takes the reset directly.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid   <= push | second_valid | (head_valid & ~pop);
      second_valid <= (second_valid | (push & head_valid)) & ~pop;
    end
  end

  // Head word
  assign head_load = (push & (~head_valid | pop)) | (pop & second_valid);

  ewc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .scan_enable (scan_enable),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    edge_data <= second_valid ? second_data : map_data;
  end

  // Second word
  assign second_load = push & head_valid & ~pop;

  ewc_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .scan_enable (scan_enable),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_data <= map_data;
  end

endmodule
