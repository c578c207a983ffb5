// ============================================================================
// ewc_reset_sync.sv: two-stage reset synchronizer with test bypass
// ============================================================================

module ewc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1_n;
  logic stage2_n;

  // Both edges of the reset are taken on the clock, so the domain enters and
  // leaves reset on an edge. A register whose value reaches the other domain
  // or a port is cleared on the clock at the next edge, and those valids and
  // readies take reset_out_n directly, so each such change is a timed path.
  // The other registers clear through their reset pins, which the timer
  // leaves untimed, and their outputs stay inside the domain.
  always_ff @(posedge clk) begin
    stage1_n <= reset_in_n;
    stage2_n <= stage1_n;
  end

  assign reset_out_n = test_mode ? reset_in_n : stage2_n;

endmodule
