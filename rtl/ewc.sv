// ============================================================================
// ewc.sv: edge-width checker channel top
// ============================================================================

module ewc (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [31:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eol,
  output logic        edge_valid,
  input  logic        edge_ready,
  output logic [47:0] edge_data,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [31:0] rec_data,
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
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets and scan
  // --------------------------------------------------------------------------

  logic reset_n;
  logic axi_reset_n;

  ewc_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_n)
  );

  ewc_reset_sync u_axi_reset_sync (
    .clk         (axi_clk),
    .reset_in_n  (axi_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (axi_reset_n)
  );

  // The chains are stitched after synthesis, so scan_in has no load here.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Internal signals
  // --------------------------------------------------------------------------

  // Flow control
  logic         stall;
  logic         hold;
  logic         front_advance;
  logic         edge_buffer_full;

  // Front events and status
  logic         group_accepted;
  logic         frame_started;
  logic         settings_advance;
  logic         flush_request;
  logic         flush_busy;
  logic         sof_error;
  logic         eol_error;

  // Front output register
  logic         group_real;
  logic         group_frame_start;
  logic         group_row_start;
  logic [3:0]   group_candidates;
  logic [15:0]  group_sectors;
  logic [143:0] group_window;

  // Edge map
  logic         map_valid;
  logic [47:0]  map_data;
  logic         map_frame_start;
  logic         map_row_start;

  // Records
  logic [4:0]   record_fifo_level;
  logic [2:0]   records_written;

  // Settings snapshot
  logic [7:0]   snapshot_grey_threshold;
  logic [7:0]   snapshot_magnitude_threshold;
  logic [13:0]  snapshot_width_min;
  logic [13:0]  snapshot_width_max;
  logic [13:0]  snapshot_gap_min;
  logic [13:0]  snapshot_gap_max;
  logic [9:0]   snapshot_column_first;
  logic [9:0]   snapshot_column_last;

  // --------------------------------------------------------------------------
  // Front
  // --------------------------------------------------------------------------

  ewc_front u_front (
    .clk                          (clk),
    .reset_n                      (reset_n),
    .scan_enable                  (scan_en),
    .stall                        (stall),
    .hold                         (hold),
    .pix_valid                    (pix_valid),
    .pix_data                     (pix_data),
    .pix_sof                      (pix_sof),
    .pix_eol                      (pix_eol),
    .flush_request                (flush_request),
    .snapshot_grey_threshold      (snapshot_grey_threshold),
    .snapshot_magnitude_threshold (snapshot_magnitude_threshold),
    .pix_ready                    (pix_ready),
    .front_advance                (front_advance),
    .group_accepted               (group_accepted),
    .frame_started                (frame_started),
    .settings_advance             (settings_advance),
    .flush_busy                   (flush_busy),
    .sof_error                    (sof_error),
    .eol_error                    (eol_error),
    .group_real                   (group_real),
    .group_frame_start            (group_frame_start),
    .group_row_start              (group_row_start),
    .group_candidates             (group_candidates),
    .group_sectors                (group_sectors),
    .group_window                 (group_window)
  );

  // --------------------------------------------------------------------------
  // Issue, profile engines and map assembly
  // --------------------------------------------------------------------------

  ewc_engines u_engines (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .scan_enable             (scan_en),
    .stall                   (stall),
    .front_advance           (front_advance),
    .group_real              (group_real),
    .group_frame_start       (group_frame_start),
    .group_row_start         (group_row_start),
    .group_candidates        (group_candidates),
    .group_sectors           (group_sectors),
    .group_window            (group_window),
    .snapshot_grey_threshold (snapshot_grey_threshold),
    .hold                    (hold),
    .map_valid               (map_valid),
    .map_data                (map_data),
    .map_frame_start         (map_frame_start),
    .map_row_start           (map_row_start)
  );

  // --------------------------------------------------------------------------
  // Pairing and records
  // --------------------------------------------------------------------------

  ewc_pairing u_pairing (
    .clk                   (clk),
    .reset_n               (reset_n),
    .scan_enable           (scan_en),
    .stall                 (stall),
    .map_valid             (map_valid),
    .map_data              (map_data),
    .map_frame_start       (map_frame_start),
    .map_row_start         (map_row_start),
    .snapshot_width_min    (snapshot_width_min),
    .snapshot_width_max    (snapshot_width_max),
    .snapshot_gap_min      (snapshot_gap_min),
    .snapshot_gap_max      (snapshot_gap_max),
    .snapshot_column_first (snapshot_column_first),
    .snapshot_column_last  (snapshot_column_last),
    .rec_ready             (rec_ready),
    .rec_valid             (rec_valid),
    .rec_data              (rec_data),
    .record_fifo_level     (record_fifo_level),
    .records_written       (records_written)
  );

  // --------------------------------------------------------------------------
  // Edge-map output buffer and stall
  // --------------------------------------------------------------------------

  ewc_edge_buffer u_edge_buffer (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_enable (scan_en),
    .stall       (stall),
    .map_valid   (map_valid),
    .map_data    (map_data),
    .edge_valid  (edge_valid),
    .edge_ready  (edge_ready),
    .edge_data   (edge_data),
    .full        (edge_buffer_full)
  );

  ewc_flow_control u_flow_control (
    .edge_buffer_full  (edge_buffer_full),
    .record_fifo_level (record_fifo_level),
    .stall             (stall)
  );

  // --------------------------------------------------------------------------
  // Registers, counters and settings
  // --------------------------------------------------------------------------

  ewc_control u_control (
    .clk                          (clk),
    .reset_n                      (reset_n),
    .axi_clk                      (axi_clk),
    .axi_reset_n                  (axi_reset_n),
    .scan_enable                  (scan_en),
    .stall                        (stall),
    .hold                         (hold),
    .s_axi_awvalid                (s_axi_awvalid),
    .s_axi_awready                (s_axi_awready),
    .s_axi_awaddr                 (s_axi_awaddr),
    .s_axi_wvalid                 (s_axi_wvalid),
    .s_axi_wready                 (s_axi_wready),
    .s_axi_wdata                  (s_axi_wdata),
    .s_axi_wstrb                  (s_axi_wstrb),
    .s_axi_bvalid                 (s_axi_bvalid),
    .s_axi_bready                 (s_axi_bready),
    .s_axi_bresp                  (s_axi_bresp),
    .s_axi_arvalid                (s_axi_arvalid),
    .s_axi_arready                (s_axi_arready),
    .s_axi_araddr                 (s_axi_araddr),
    .s_axi_rvalid                 (s_axi_rvalid),
    .s_axi_rready                 (s_axi_rready),
    .s_axi_rdata                  (s_axi_rdata),
    .s_axi_rresp                  (s_axi_rresp),
    .group_accepted               (group_accepted),
    .frame_started                (frame_started),
    .settings_advance             (settings_advance),
    .flush_busy                   (flush_busy),
    .sof_error                    (sof_error),
    .eol_error                    (eol_error),
    .map_valid                    (map_valid),
    .map_data                     (map_data),
    .records_written              (records_written),
    .flush_request                (flush_request),
    .snapshot_grey_threshold      (snapshot_grey_threshold),
    .snapshot_magnitude_threshold (snapshot_magnitude_threshold),
    .snapshot_width_min           (snapshot_width_min),
    .snapshot_width_max           (snapshot_width_max),
    .snapshot_gap_min             (snapshot_gap_min),
    .snapshot_gap_max             (snapshot_gap_max),
    .snapshot_column_first        (snapshot_column_first),
    .snapshot_column_last         (snapshot_column_last)
  );

endmodule
