// ============================================================================
// ewc_issue.sv: issue register, batches of candidates to engines
// ============================================================================

module ewc_issue #(
  parameter int ENGINES = ewc_pkg::PROFILE_ENGINES
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_enable,
  input  logic                 stall,
  input  logic                 front_advance,

  input  logic                 group_real,
  input  logic                 group_frame_start,
  input  logic                 group_row_start,
  input  logic [3:0]           group_candidates,
  input  logic [15:0]          group_sectors,
  input  logic [143:0]         group_window,
  input  logic [7:0]           snapshot_grey_threshold,

  output logic                 hold,
  output logic [7:0]           grey_threshold,

  output logic [143:0]         issue_window,
  output logic [ENGINES-1:0]   slot_valid,
  output logic [2*ENGINES-1:0] slot_pixel,
  output logic [4*ENGINES-1:0] slot_sector,

  output logic                 batch_valid,
  output logic                 batch_first,
  output logic                 batch_last,
  output logic                 batch_real,
  output logic                 batch_frame_start,
  output logic                 batch_row_start
);

  // ==========================================================================
  // Group register
  // ==========================================================================

  logic        group_clk;
  logic [15:0] issue_sectors;

  ewc_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (front_advance),
    .scan_enable (scan_enable),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    issue_window      <= group_window;
    issue_sectors     <= group_sectors;
    batch_real        <= group_real;
    batch_frame_start <= group_frame_start;
    batch_row_start   <= group_row_start;
  end

  // ==========================================================================
  // Working grey threshold
  // ==========================================================================

  logic threshold_clk;

  ewc_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (front_advance && group_frame_start),
    .scan_enable (scan_enable),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge reset_n) begin
    if (!reset_n) begin
      grey_threshold <= ewc_pkg::GREY_THRESHOLD_RESET;
    end else begin
      grey_threshold <= snapshot_grey_threshold;
    end
  end

  // ==========================================================================
  // Batch selection
  // ==========================================================================

  // A batch takes the lowest pending pixels, at most one per engine. The slots
  // of the next batch are registered, so the engines see no priority logic.
  logic [3:0]           pending;
  logic [3:0]           source_mask;
  logic [15:0]          source_sectors;
  logic [3:0]           later_mask;
  logic [ENGINES-1:0]   next_slot_valid;
  logic [2*ENGINES-1:0] next_slot_pixel;
  logic [4*ENGINES-1:0] next_slot_sector;

  always_comb begin
    if (hold) begin
      source_mask    = pending;
      source_sectors = issue_sectors;
    end else begin
      source_mask    = group_real ? group_candidates : 4'b0000;
      source_sectors = group_sectors;
    end
  end

  always_comb begin
    logic [2:0] rank;

    next_slot_valid  = '0;
    next_slot_pixel  = '0;
    next_slot_sector = '0;
    later_mask       = '0;
    rank             = '0;

    for (int pixel = 0; pixel < 4; pixel++) begin
      if (source_mask[pixel]) begin
        for (int slot = 0; slot < ENGINES; slot++) begin
          if (rank == 3'(slot)) begin
            next_slot_valid[slot]         = 1'b1;
            next_slot_pixel[2*slot +: 2]  = 2'(pixel);
            next_slot_sector[4*slot +: 4] = source_sectors[4*pixel +: 4];
          end
        end
        if (rank >= 3'(ENGINES)) begin
          later_mask[pixel] = 1'b1;
        end
        rank = rank + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Batch state
  // ==========================================================================

  // The group leaves with its last batch at an edge with stall low, and the
  // front only advances at such an edge, so no group is issued twice.
  logic batch_clk;
  logic load;

  assign load = !hold && front_advance;

  always_ff @(posedge clk) begin
    if (front_advance) begin
      assert (!hold && !stall);
    end
  end

  // The batch state reaches pix_ready through hold, so a reset clears it on
  // the clock, through a gate that also opens in reset.
  ewc_clock_gate u_batch_gate (
    .clk         (clk),
    .enable      (front_advance || (!stall && batch_valid) || !reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (batch_clk)
  );

  always_ff @(posedge batch_clk) begin
    if (!reset_n) begin
      batch_valid <= 1'b0;
      batch_first <= 1'b0;
      hold        <= 1'b0;
      pending     <= '0;
      slot_valid  <= '0;
    end else if (hold || load) begin
      batch_valid <= 1'b1;
      batch_first <= load;
      hold        <= |later_mask;
      pending     <= later_mask;
      slot_valid  <= next_slot_valid;
    end else begin
      batch_valid <= 1'b0;
      batch_first <= 1'b0;
      hold        <= 1'b0;
      pending     <= '0;
      slot_valid  <= '0;
    end
  end

  always_ff @(posedge batch_clk) begin
    slot_pixel  <= next_slot_pixel;
    slot_sector <= next_slot_sector;
  end

  assign batch_last = !hold;

endmodule
