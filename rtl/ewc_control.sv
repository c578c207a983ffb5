// ============================================================================
// ewc_control.sv: AXI4-Lite registers, status, counters and settings snapshot
// ============================================================================

module ewc_control (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        axi_clk,
  input  logic        axi_reset_n,
  input  logic        scan_enable,
  input  logic        stall,
  input  logic        hold,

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

  // Events and status
  input  logic        group_accepted,
  input  logic        frame_started,
  input  logic        settings_advance,
  input  logic        flush_busy,
  input  logic        sof_error,
  input  logic        eol_error,
  input  logic        map_valid,
  input  logic [47:0] map_data,
  input  logic [2:0]  records_written,

  // Flush and settings
  output logic        flush_request,
  output logic [7:0]  snapshot_grey_threshold,
  output logic [7:0]  snapshot_magnitude_threshold,
  output logic [13:0] snapshot_width_min,
  output logic [13:0] snapshot_width_max,
  output logic [13:0] snapshot_gap_min,
  output logic [13:0] snapshot_gap_max,
  output logic [9:0]  snapshot_column_first,
  output logic [9:0]  snapshot_column_last
);

  import ewc_pkg::*;

  localparam logic [71:0] SETTINGS_RESET = {
    LIMIT_MAX_RESET,
    LIMIT_MIN_RESET,
    LIMIT_MAX_RESET,
    LIMIT_MIN_RESET,
    MAGNITUDE_THRESHOLD_RESET,
    GREY_THRESHOLD_RESET
  };

  // --------------------------------------------------------------------------
  // Slave and register map (axi_clk)
  // --------------------------------------------------------------------------

  logic             write_enable;
  logic [7:0]       write_address;
  logic [31:0]      write_data;
  logic [3:0]       write_strobe;
  logic             write_error;
  logic [7:0]       read_address;
  logic [31:0]      read_data;
  logic             read_error;
  logic [3:0][31:0] settings;
  logic             flush_command;
  logic             clear_command;
  logic [1:0]       error_clear_command;
  logic [1:0]       error_status;
  logic [5:0][31:0] counters;

  ewc_axi_slave u_axi_slave (
    .axi_clk       (axi_clk),
    .axi_reset_n   (axi_reset_n),
    .scan_enable   (scan_enable),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  ewc_registers u_registers (
    .axi_clk             (axi_clk),
    .axi_reset_n         (axi_reset_n),
    .scan_enable         (scan_enable),
    .write_enable        (write_enable),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_strobe        (write_strobe),
    .write_error         (write_error),
    .read_address        (read_address),
    .read_data           (read_data),
    .read_error          (read_error),
    .flush_busy          (flush_busy),
    .error_status        (error_status),
    .counters            (counters),
    .settings            (settings),
    .flush_command       (flush_command),
    .clear_command       (clear_command),
    .error_clear_command (error_clear_command)
  );

  // --------------------------------------------------------------------------
  // Command pulses (clk)
  // --------------------------------------------------------------------------

  // A command bit lasts one axi_clk cycle, which clk samples at two edges.
  // Only its rising edge acts, so every command takes effect exactly once,
  // at the clk edge half an axi_clk cycle after the write.
  logic [3:0] command;
  logic [3:0] command_seen;
  logic [3:0] command_pulse;
  logic       clear_pulse;
  logic [1:0] error_clear_pulse;

  assign command = {error_clear_command, clear_command, flush_command};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      command_seen <= 4'b0;
    end else begin
      command_seen <= command;
    end
  end

  assign command_pulse     = command & ~command_seen;
  assign flush_request     = command_pulse[0];
  assign clear_pulse       = command_pulse[1];
  assign error_clear_pulse = command_pulse[3:2];

  // --------------------------------------------------------------------------
  // Status (clk)
  // --------------------------------------------------------------------------

  // An error at the edge of its own clear leaves the bit set. The bits are
  // read on axi_clk, so a reset clears them on the clock.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_status <= 2'b00;
    end else begin
      error_status <= (error_status & ~error_clear_pulse) | {eol_error, sof_error};
    end
  end

  // --------------------------------------------------------------------------
  // Counters (clk)
  // --------------------------------------------------------------------------

  ewc_counters u_counters (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_enable     (scan_enable),
    .stall           (stall),
    .hold            (hold),
    .clear           (clear_pulse),
    .group_accepted  (group_accepted),
    .frame_started   (frame_started),
    .map_valid       (map_valid),
    .map_data        (map_data),
    .records_written (records_written),
    .counters        (counters)
  );

  // --------------------------------------------------------------------------
  // Settings snapshot (clk)
  // --------------------------------------------------------------------------

  // A frame's copy waits here until its first group reaches the window
  // stage, two rows later. Frames of one row can start three times in that
  // span, so the queue holds three copies.
  logic [71:0]      settings_copy;
  logic [2:0][71:0] pending;
  logic [1:0]       pending_count;
  logic             pending_pop;
  logic             pending_clock;
  logic             snapshot_clock;
  logic [71:0]      snapshot;

  assign settings_copy = {settings[2][29:16], settings[2][13:0], settings[1][29:16], settings[1][13:0], settings[0][15:0]};

  // The advance strobe comes from the pixel input through the front's flow
  // control, so the pop is taken one cycle later from a register. The
  // snapshot then still changes three advances before suppression loads it.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending_pop   <= 1'b0;
      pending_count <= 2'd0;
    end else begin
      pending_pop   <= settings_advance;
      pending_count <= pending_count + 2'(frame_started) - 2'(pending_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(frame_started && pending_pop));
      assert (!(frame_started && pending_count == 2'd3));
      assert (!(pending_pop && pending_count == 2'd0));
    end
  end

  ewc_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (frame_started | pending_pop),
    .scan_enable (scan_enable),
    .gated_clk   (pending_clock)
  );

  // A push (column 0 of a frame's first row) and a pop (the edge after the
  // advance that takes column 3, so column 4 is next) never meet, so the data
  // select needs only the registered pop and the count.
  always_ff @(posedge pending_clock) begin
    for (int i = 0; i < 3; i++) begin
      if (pending_pop) begin
        if (i < 2) begin
          pending[i] <= pending[(i + 1) % 3];
        end
      end else if (pending_count == 2'(i)) begin
        pending[i] <= settings_copy;
      end
    end
  end

  // Column window, queued beside the other settings
  logic [19:0]      window_copy;
  logic [2:0][19:0] pending_window;
  logic [19:0]      snapshot_window;

  assign window_copy = {settings[3][25:16], settings[3][9:0]};

  always_ff @(posedge pending_clock) begin
    for (int i = 0; i < 3; i++) begin
      if (pending_pop) begin
        if (i < 2) begin
          pending_window[i] <= pending_window[(i + 1) % 3];
        end
      end else if (pending_count == 2'(i)) begin
        pending_window[i] <= window_copy;
      end
    end
  end

  // The gate opens during reset, so that the reset value is loaded even in a
  // simulation that starts in reset without an edge on reset_n.
  ewc_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (pending_pop | ~reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock or negedge reset_n) begin
    if (!reset_n) begin
      snapshot <= SETTINGS_RESET;
    end else begin
      snapshot <= pending[0];
    end
  end

  always_ff @(posedge snapshot_clock or negedge reset_n) begin
    if (!reset_n) begin
      snapshot_window <= {COLUMN_LAST_RESET, COLUMN_FIRST_RESET};
    end else begin
      snapshot_window <= pending_window[0];
    end
  end

  assign snapshot_grey_threshold      = snapshot[7:0];
  assign snapshot_magnitude_threshold = snapshot[15:8];
  assign snapshot_width_min           = snapshot[29:16];
  assign snapshot_width_max           = snapshot[43:30];
  assign snapshot_gap_min             = snapshot[57:44];
  assign snapshot_gap_max             = snapshot[71:58];
  assign snapshot_column_first        = snapshot_window[9:0];
  assign snapshot_column_last         = snapshot_window[19:10];

endmodule
