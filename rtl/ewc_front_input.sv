// ============================================================================
// ewc_front_input.sv: pixel port, group count, framing and flush
// ============================================================================

module ewc_front_input (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        stall,
  input  logic        hold,
  input  logic        pix_valid,
  input  logic [31:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic        flush_request,
  output logic        pix_ready,
  output logic        front_advance,
  output logic        group_accepted,
  output logic        frame_started,
  output logic        flush_busy,
  output logic        sof_error,
  output logic        eol_error,
  output logic [7:0]  column,
  output logic [31:0] input_word,
  output logic        input_real,
  output logic        input_first,
  output logic [1:0]  input_rotation,
  output logic        input_parity,
  output logic        input_lane_top,
  output logic        input_lane_bottom,
  output logic        input_group_real,
  output logic        input_group_top,
  output logic        input_group_bottom
);

  logic       in_service;
  logic       flush_pending;
  logic       flush_running;
  logic [1:0] flush_rows;
  logic       frame_due;
  logic [1:0] rotation;
  logic       parity;
  logic       row_real;
  logic       row_frame_start;
  logic       previous_real;
  logic       previous_frame_start;
  logic       older_real;
  logic       older_frame_start;

  logic       accept;
  logic       flush_step;
  logic       flush_done;
  logic       first;
  logic       last;
  logic       row_boundary;
  logic       request_open;
  logic       advance_clk;

  // Port handshake
  assign first          = (column == 8'd0);
  assign last           = (column == 8'd255);
  assign pix_ready      = reset_n & in_service & ~flush_running & ~stall & ~hold;
  assign accept         = pix_valid & pix_ready;
  assign flush_step     = flush_running & ~stall & ~hold;
  assign front_advance  = accept | flush_step;
  assign group_accepted = accept;

  // Framing and markers
  assign frame_started = accept & first & (pix_sof | frame_due);
  assign sof_error     = accept & pix_sof & ~first;
  assign eol_error     = accept & (pix_eol ^ last);

  // Flush control
  // A flush inserts three rows of padding, and flush_rows counts the rows
  // already inserted. A request at a row boundary starts the flush at once.
  assign flush_done   = flush_step & last & (flush_rows == 2'd2);
  assign row_boundary = front_advance ? last : first;
  assign request_open = flush_pending | (flush_request & ~flush_running);
  assign flush_busy   = flush_request | flush_pending | flush_running;

  // The service and flush state reach pix_ready and the STATUS register, so a
  // reset clears it on the clock, and pix_ready takes the reset directly.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_service    <= 1'b0;
      flush_pending <= 1'b0;
      flush_running <= 1'b0;
    end else begin
      in_service    <= 1'b1;
      flush_pending <= request_open & ~row_boundary;
      flush_running <= flush_running ? ~flush_done : (request_open & row_boundary);
    end
  end

  // Group count, row history and input register
  ewc_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (front_advance),
    .scan_enable (scan_enable),
    .gated_clk   (advance_clk)
  );

  always_ff @(posedge advance_clk or negedge reset_n) begin
    if (!reset_n) begin
      column               <= 8'd0;
      flush_rows           <= 2'd0;
      frame_due            <= 1'b1;
      rotation             <= 2'd0;
      parity               <= 1'b0;
      row_real             <= 1'b0;
      row_frame_start      <= 1'b0;
      previous_real        <= 1'b0;
      previous_frame_start <= 1'b0;
      older_real           <= 1'b0;
      older_frame_start    <= 1'b0;
      input_real           <= 1'b0;
      input_first          <= 1'b0;
    end else begin
      column      <= column + 8'd1;
      frame_due   <= flush_done | (frame_due & ~accept);
      input_real  <= accept;
      input_first <= first;

      if (flush_step & last) begin
        flush_rows <= flush_done ? 2'd0 : flush_rows + 2'd1;
      end

      if (first) begin
        rotation             <= (rotation == 2'd2) ? 2'd0 : rotation + 2'd1;
        parity               <= ~parity;
        row_real             <= accept;
        row_frame_start      <= frame_started;
        previous_real        <= row_real;
        previous_frame_start <= row_frame_start;
        older_real           <= previous_real;
        older_frame_start    <= previous_frame_start;
      end
    end
  end

  always_ff @(posedge advance_clk) begin
    input_word <= pix_data;
  end

  // Row flags of the group in the input register
  // The history moves at the same advances as the input register, so it
  // always describes rows r, r-1 and r-2 of the group held there.
  assign input_rotation     = rotation;
  assign input_parity       = parity;
  assign input_lane_top     = previous_frame_start;
  assign input_lane_bottom  = row_frame_start | ~row_real;
  assign input_group_real   = older_real;
  assign input_group_top    = older_frame_start;
  assign input_group_bottom = previous_frame_start | ~previous_real;

endmodule
