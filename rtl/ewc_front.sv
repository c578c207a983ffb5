// ============================================================================
// ewc_front.sv: pixel input, gradients and suppression up to issue
// ============================================================================

module ewc_front (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic         stall,
  input  logic         hold,
  input  logic         pix_valid,
  input  logic [31:0]  pix_data,
  input  logic         pix_sof,
  input  logic         pix_eol,
  input  logic         flush_request,
  input  logic [7:0]   snapshot_grey_threshold,
  input  logic [7:0]   snapshot_magnitude_threshold,
  output logic         pix_ready,
  output logic         front_advance,
  output logic         group_accepted,
  output logic         frame_started,
  output logic         settings_advance,
  output logic         flush_busy,
  output logic         sof_error,
  output logic         eol_error,
  output logic         group_real,
  output logic         group_frame_start,
  output logic         group_row_start,
  output logic [3:0]   group_candidates,
  output logic [15:0]  group_sectors,
  output logic [143:0] group_window
);

  logic [7:0]       column;
  logic [31:0]      input_word;
  logic             input_real;
  logic             input_first;
  logic [1:0]       input_rotation;
  logic             input_parity;
  logic             input_lane_top;
  logic             input_lane_bottom;
  logic             input_group_real;
  logic             input_group_top;
  logic             input_group_bottom;

  logic [3:0][9:0]  lane_sum_left;
  logic [3:0][9:0]  lane_sum_right;
  logic [3:0][8:0]  lane_difference_left;
  logic [3:0][8:0]  lane_difference_centre;
  logic [3:0][8:0]  lane_difference_right;
  logic [95:0]      entry_grey;
  logic             entry_first;
  logic             entry_group_real;
  logic             entry_group_top;
  logic             entry_group_bottom;
  logic             entry_parity;

  logic [3:0][7:0]  lane_magnitude;
  logic [3:0][3:0]  lane_sector;

  logic             current_parity;
  logic             current_first;
  logic             line_group_parity;
  logic             line_group_first;
  logic             line_group_real;
  logic             line_group_top;
  logic             line_group_bottom;
  logic [143:0]     grey_window;
  logic             threshold_load;

  logic [143:0]     suppress_magnitudes;
  logic [15:0]      suppress_sectors;
  logic             suppress_real;
  logic             suppress_frame_start;
  logic             suppress_row_start;

  // Stage 1: pixel port and input register
  ewc_front_input u_input (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_enable        (scan_enable),
    .stall              (stall),
    .hold               (hold),
    .pix_valid          (pix_valid),
    .pix_data           (pix_data),
    .pix_sof            (pix_sof),
    .pix_eol            (pix_eol),
    .flush_request      (flush_request),
    .pix_ready          (pix_ready),
    .front_advance      (front_advance),
    .group_accepted     (group_accepted),
    .frame_started      (frame_started),
    .flush_busy         (flush_busy),
    .sof_error          (sof_error),
    .eol_error          (eol_error),
    .column             (column),
    .input_word         (input_word),
    .input_real         (input_real),
    .input_first        (input_first),
    .input_rotation     (input_rotation),
    .input_parity       (input_parity),
    .input_lane_top     (input_lane_top),
    .input_lane_bottom  (input_lane_bottom),
    .input_group_real   (input_group_real),
    .input_group_top    (input_group_top),
    .input_group_bottom (input_group_bottom)
  );

  // Stages 2 and 3: row buffers, capture and window
  ewc_row_buffers u_row_buffers (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_enable            (scan_enable),
    .front_advance          (front_advance),
    .column                 (column),
    .input_word             (input_word),
    .input_real             (input_real),
    .input_first            (input_first),
    .input_rotation         (input_rotation),
    .input_parity           (input_parity),
    .input_lane_top         (input_lane_top),
    .input_lane_bottom      (input_lane_bottom),
    .input_group_real       (input_group_real),
    .input_group_top        (input_group_top),
    .input_group_bottom     (input_group_bottom),
    .lane_sum_left          (lane_sum_left),
    .lane_sum_right         (lane_sum_right),
    .lane_difference_left   (lane_difference_left),
    .lane_difference_centre (lane_difference_centre),
    .lane_difference_right  (lane_difference_right),
    .entry_grey             (entry_grey),
    .entry_first            (entry_first),
    .entry_group_real       (entry_group_real),
    .entry_group_top        (entry_group_top),
    .entry_group_bottom     (entry_group_bottom),
    .entry_parity           (entry_parity)
  );

  // Stages 4 to 6: gradient lanes
  for (genvar i = 0; i < 4; i++) begin : g_lane
    ewc_gradient_lane u_lane (
      .clk               (clk),
      .scan_enable       (scan_enable),
      .front_advance     (front_advance),
      .sum_left          (lane_sum_left[i]),
      .sum_right         (lane_sum_right[i]),
      .difference_left   (lane_difference_left[i]),
      .difference_centre (lane_difference_centre[i]),
      .difference_right  (lane_difference_right[i]),
      .magnitude         (lane_magnitude[i]),
      .sector            (lane_sector[i])
    );
  end

  // Stages 4 to 8: grey levels for the engines
  ewc_window_line u_window_line (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_enable        (scan_enable),
    .front_advance      (front_advance),
    .entry_grey         (entry_grey),
    .entry_first        (entry_first),
    .entry_group_real   (entry_group_real),
    .entry_group_top    (entry_group_top),
    .entry_group_bottom (entry_group_bottom),
    .entry_parity       (entry_parity),
    .current_parity     (current_parity),
    .current_first      (current_first),
    .group_parity       (line_group_parity),
    .group_first        (line_group_first),
    .group_real         (line_group_real),
    .group_top          (line_group_top),
    .group_bottom       (line_group_bottom),
    .grey_window        (grey_window),
    .group_window       (group_window)
  );

  // Stages 6 and 7: gradient rows and magnitude window
  ewc_gradient_rows u_gradient_rows (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_enable          (scan_enable),
    .front_advance        (front_advance),
    .column               (column),
    .lane_magnitude       (lane_magnitude),
    .lane_sector          (lane_sector),
    .current_parity       (current_parity),
    .current_first        (current_first),
    .group_parity         (line_group_parity),
    .group_first          (line_group_first),
    .group_real           (line_group_real),
    .group_top            (line_group_top),
    .group_bottom         (line_group_bottom),
    .suppress_magnitudes  (suppress_magnitudes),
    .suppress_sectors     (suppress_sectors),
    .suppress_real        (suppress_real),
    .suppress_frame_start (suppress_frame_start),
    .suppress_row_start   (suppress_row_start)
  );

  // The advance that takes column 3 of the row two below a frame's first row
  // (or its padding) strobes the settings queue, whose copy moves into the
  // snapshot at the next edge, three advances before suppression loads it.
  assign settings_advance = front_advance & entry_group_real & entry_group_top & entry_first;

  // Stage 8: suppression and output register
  // The working thresholds change as a frame's first group enters stage 7.
  assign threshold_load = line_group_real & line_group_top & line_group_first;

  ewc_suppression u_suppression (
    .clk                          (clk),
    .reset_n                      (reset_n),
    .scan_enable                  (scan_enable),
    .front_advance                (front_advance),
    .snapshot_grey_threshold      (snapshot_grey_threshold),
    .snapshot_magnitude_threshold (snapshot_magnitude_threshold),
    .threshold_load               (threshold_load),
    .suppress_magnitudes          (suppress_magnitudes),
    .suppress_sectors             (suppress_sectors),
    .suppress_real                (suppress_real),
    .suppress_frame_start         (suppress_frame_start),
    .suppress_row_start           (suppress_row_start),
    .grey_window                  (grey_window),
    .group_real                   (group_real),
    .group_frame_start            (group_frame_start),
    .group_row_start              (group_row_start),
    .group_candidates             (group_candidates),
    .group_sectors                (group_sectors)
  );

endmodule
