// ============================================================================
// ewc_tb.sv: self-checking top-level testbench of the channel
// ============================================================================

`timescale 1ns / 1ps

module ewc_tb;

  // ==========================================================================
  // Case files and encodings
  // ==========================================================================

  localparam int PIXEL_DEPTH  = 65536;
  localparam int EVENT_DEPTH  = 4096;
  localparam int MAP_DEPTH    = 65536;
  localparam int RECORD_DEPTH = 65536;
  localparam int INFO_DEPTH   = 1024;
  localparam int EPOCH_DEPTH  = 64;

  localparam int EVENT_END         = 0;
  localparam int EVENT_WRITE       = 1;
  localparam int EVENT_READ        = 2;
  localparam int EVENT_SAME_EDGE   = 3;
  localparam int EVENT_CLOCK_RESET = 4;
  localparam int EVENT_AXI_RESET   = 5;
  localparam int EVENT_MODE        = 6;
  localparam int EVENT_IDLE        = 7;
  localparam int EVENT_FLUSH_WAIT  = 8;
  localparam int EVENT_DRAIN       = 9;
  localparam int EVENT_MARK        = 10;
  localparam int EVENT_FRAME_WRITE = 11;

  localparam int FLAG_STOP          = 'h01;
  localparam int FLAG_ADDRESS_FIRST = 'h02;
  localparam int FLAG_DATA_FIRST    = 'h04;
  localparam int FLAG_CLEAR         = 'h08;
  localparam int FLAG_ABANDON       = 'h10;

  localparam int CHECK_EXACT    = 0;
  localparam int CHECK_GROUPS   = 1;
  localparam int CHECK_EDGES    = 2;
  localparam int CHECK_RECORDS  = 3;
  localparam int CHECK_STALLS   = 5;

  localparam int MARK_RATE_BEGIN  = 1;
  localparam int MARK_RATE_END    = 2;
  localparam int MARK_DENSE_BEGIN = 3;
  localparam int MARK_DENSE_END   = 4;

  localparam int PIXEL_SOF          = 32;
  localparam int PIXEL_EOL          = 33;
  localparam int PIXEL_AFTER_FLUSH  = 34;
  localparam int PIXEL_FRAME_START  = 35;
  localparam int PIXEL_SINGLE_FLUSH = 36;

  localparam int CASE_LATENCY = 'h1;
  localparam int EPOCH_EXACT  = 'h1;
  localparam int EPOCH_TIMED  = 'h2;

  localparam logic [7:0]  ID_ADDRESS     = 8'h00;
  localparam logic [7:0]  STATUS_ADDRESS = 8'h08;
  localparam logic [31:0] IDENTIFIER     = 32'h45574302;
  localparam logic [11:0] NO_EDGE        = 12'h040;

  // Limits that the specification gives
  localparam int LATENCY_LIMIT     = 534;
  localparam int FLUSH_GROUPS      = 768;
  localparam int WRITE_DISTANCE    = 20;
  localparam int BUFFER_WORDS      = 2;
  localparam int FIFO_RECORDS      = 17;
  localparam int PROGRESS_LIMIT    = 20000;
  localparam int INITIAL_RESET     = 8;
  localparam int ERROR_LIMIT       = 8;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns;
  logic clk;
  logic axi_clk;

  // axi_clk toggles on every rising edge of clk, so its rising edges coincide
  // with every other one of clk's.
  initial begin
    period_ns = 7.04;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        rst_n;
  logic        axi_rst_n;
  logic        pix_valid;
  logic        pix_ready;
  logic [31:0] pix_data;
  logic        pix_sof;
  logic        pix_eol;
  logic        edge_valid;
  logic        edge_ready;
  logic [47:0] edge_data;
  logic        rec_valid;
  logic        rec_ready;
  logic [31:0] rec_data;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [7:0]  s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [7:0]  s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [7:0]  scan_out;

  ewc dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_sof       (pix_sof),
    .pix_eol       (pix_eol),
    .edge_valid    (edge_valid),
    .edge_ready    (edge_ready),
    .edge_data     (edge_data),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // State
  // ==========================================================================

  // Case
  string       test_name;
  int unsigned seed;
  logic [39:0]  pixel_words  [0:PIXEL_DEPTH-1];
  logic [175:0] event_words  [0:EVENT_DEPTH-1];
  logic [47:0]  map_words    [0:MAP_DEPTH-1];
  logic [31:0]  record_words [0:RECORD_DEPTH-1];
  logic [63:0]  info_words   [0:INFO_DEPTH-1];
  int          group_total;
  int          event_total;
  int          epoch_total;
  longint      watchdog_cycles;
  int          case_flags;
  int          epoch_map_base     [EPOCH_DEPTH];
  int          epoch_map_count    [EPOCH_DEPTH];
  int          epoch_record_base  [EPOCH_DEPTH];
  int          epoch_record_count [EPOCH_DEPTH];
  int          epoch_flags        [EPOCH_DEPTH];
  int          epoch_issue_cycles [EPOCH_DEPTH];
  int          epoch_first_group  [EPOCH_DEPTH];
  int          epoch_groups       [EPOCH_DEPTH];

  // Time and progress
  longint      cycle;
  longint      progress_cycle;
  int unsigned random_state;
  int          errors;
  bit          stopped;
  bit          checking;
  bit          finishing;
  longint      finish_cycle;

  // Pixel stream
  int          accepted;
  bit          offering;
  bit          offer_now;
  int          gap_left;
  int          gap_percent;
  longint      accept_cycle [0:PIXEL_DEPTH-1];
  longint      last_accept_cycle;
  longint      last_frame_start_cycle;
  bit          offering_frame_start;

  // Output streams
  int          epoch;
  int          map_received;
  int          records_received;
  int          edge_low_percent;
  int          record_low_percent;
  int          edge_low_left;
  int          record_low_left;
  int          map_total;
  int          record_total;

  // Counter tallies since the last clk reset or clear
  longint      tally_groups;
  longint      tally_edges;
  longint      tally_records;
  longint      tally_low_cycles;
  bit          low_before;

  // Timing figures
  longint      epoch_first_accept;
  longint      last_ready_rise;
  bit          overhead_known;
  longint      overhead_cycles;
  longint      latency_min;
  longint      latency_max;
  longint      latency_count;
  longint      rate_begin_cycle;
  longint      rate_end_cycle;
  int          rate_begin_groups;
  int          rate_end_groups;
  longint      dense_begin_cycle;
  longint      dense_end_cycle;
  int          dense_begin_groups;
  int          dense_end_groups;
  int          dense_begin_records;
  int          dense_end_records;

  // Resets
  longint      clock_quiet_from;
  longint      clock_quiet_to;
  longint      clock_loose_to;
  longint      axi_quiet_from;
  longint      axi_quiet_to;
  longint      axi_loose_to;

  // Event runner
  int          event_index;
  bit          event_active;
  int          event_kind;
  int          event_flags;
  int          event_param;
  int          event_position;
  logic [7:0]  event_address;
  logic [3:0]  event_strobe;
  logic [1:0]  event_response;
  logic [31:0] event_data;
  logic [31:0] event_mask;
  int          event_aux;
  longint      event_until;
  longint      edge_write_from;
  bit          edge_group_offered;

  // AXI master
  int          axi_percent;
  bit          address_taken;
  bit          data_taken;
  bit          response_taken;
  bit          read_taken;
  bit          read_done;
  bit          write_outstanding;
  bit          read_outstanding;
  bit          read_abandoned;
  bit          poll_pending;
  longint      address_edge;
  longint      data_edge;
  longint      read_edge;
  longint      last_write_cycle;
  longint      read_groups;
  longint      read_edges;
  longint      read_records;
  longint      read_low_cycles;
  bit          read_low_before;
  int          read_map_index;
  int          read_record_index;

  // Statistics
  int          reads_checked;
  int          live_reads;
  int          writes_done;
  int          clock_resets;
  int          axi_resets;
  int          quiet_cycles;
  int          flushes_timed;

  // Values before the last rising edge
  bit          prior_pix_valid;
  bit          prior_pix_ready;
  bit          prior_edge_valid;
  bit          prior_edge_ready;
  logic [47:0] prior_edge_data;
  bit          prior_rec_valid;
  bit          prior_rec_ready;
  logic [31:0] prior_rec_data;
  bit          prior_awvalid;
  bit          prior_awready;
  bit          prior_wvalid;
  bit          prior_wready;
  bit          prior_bvalid;
  bit          prior_bready;
  logic [1:0]  prior_bresp;
  bit          prior_arvalid;
  bit          prior_arready;
  bit          prior_rvalid;
  bit          prior_rready;
  logic [31:0] prior_rdata;
  logic [1:0]  prior_rresp;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int percent_draw();
    return int'(random_next() % 100);
  endfunction

  function automatic int edge_count(logic [47:0] word);
    int count;
    count = 0;
    for (int i = 0; i < 4; i++) begin
      if (word[12*i +: 12] != NO_EDGE) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string fields(logic [47:0] word);
    return $sformatf("%03x %03x %03x %03x", word[47:36], word[35:24], word[23:12], word[11:0]);
  endfunction

  // $finish ends the run only after the current time step, so the cycle
  // code checks stopped and does nothing more.
  task automatic finish_run(string message);
    if (!stopped) begin
      $display("BENCH FAIL %s", message);
    end
    stopped = 1'b1;
    $finish;
  endtask

  task automatic error(string message);
    if (stopped) begin
      return;
    end
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      finish_run($sformatf("%0d errors, last: %s", errors, message));
    end
  endtask

  function automatic bit in_window(longint from, longint to);
    return cycle >= from && cycle <= to;
  endfunction

  // ==========================================================================
  // Loading
  // ==========================================================================

  task automatic load_case();
    string base;
    string folder;
    logic [63:0] word;

    // The patched copy of the sources keeps its cases in a folder of its own.
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/";
    end
    base = {folder, test_name};
    $readmemh({base, ".inf"}, info_words);
    $readmemh({base, ".pix"}, pixel_words);
    $readmemh({base, ".evt"}, event_words);
    $readmemh({base, ".map"}, map_words);
    $readmemh({base, ".rec"}, record_words);

    if (info_words[0] !== 64'h4557434200000001) begin
      finish_run({"cannot read the case files of ", test_name});
    end
    group_total = int'(info_words[1]);
    event_total = int'(info_words[2]);
    epoch_total = int'(info_words[3]);
    watchdog_cycles = longint'(info_words[4]);
    case_flags = int'(info_words[5]);
    if (epoch_total < 1 || epoch_total > EPOCH_DEPTH || group_total > PIXEL_DEPTH
        || event_total > EVENT_DEPTH) begin
      finish_run("case sizes out of range");
    end
    for (int e = 0; e < epoch_total; e++) begin
      word = info_words[8 + 4 * e];
      epoch_map_base[e] = int'(word[63:32]);
      epoch_map_count[e] = int'(word[31:0]);
      word = info_words[9 + 4 * e];
      epoch_record_base[e] = int'(word[63:32]);
      epoch_record_count[e] = int'(word[31:0]);
      word = info_words[10 + 4 * e];
      epoch_flags[e] = int'(word[63:32]);
      epoch_issue_cycles[e] = int'(word[31:0]);
      word = info_words[11 + 4 * e];
      epoch_first_group[e] = int'(word[63:32]);
      epoch_groups[e] = int'(word[31:0]);
    end
  endtask

  // ==========================================================================
  // Epochs
  // ==========================================================================

  task automatic close_epoch();
    longint measured;

    if ((epoch_flags[epoch] & EPOCH_EXACT) != 0) begin
      if (map_received != epoch_map_count[epoch]) begin
        error($sformatf("epoch %0d: %0d map words received, %0d expected", epoch,
                        map_received, epoch_map_count[epoch]));
      end
      if (records_received != epoch_record_count[epoch]) begin
        error($sformatf("epoch %0d: %0d records received, %0d expected", epoch,
                        records_received, epoch_record_count[epoch]));
      end
    end

    // Cycles from the first group to the end of the flush, against issue cycles
    if ((epoch_flags[epoch] & EPOCH_TIMED) != 0) begin
      measured = last_ready_rise - epoch_first_accept;
      $display("ewc_tb: epoch %0d took %0d cycles for %0d issue cycles", epoch, measured,
               epoch_issue_cycles[epoch]);
      if (!overhead_known) begin
        overhead_known = 1'b1;
        overhead_cycles = measured - epoch_issue_cycles[epoch];
        if (overhead_cycles != FLUSH_GROUPS - 1) begin
          error($sformatf("epoch %0d: %0d cycles beyond the issue cycles, %0d for the flush",
                          epoch, overhead_cycles, FLUSH_GROUPS - 1));
        end
      end else if (measured - epoch_issue_cycles[epoch] != overhead_cycles) begin
        error($sformatf("epoch %0d: %0d cycles for %0d issue cycles, other epochs %0d more",
                        epoch, measured, epoch_issue_cycles[epoch], overhead_cycles));
      end
    end
  endtask

  task automatic clear_tallies();
    tally_groups = 0;
    tally_edges = 0;
    tally_records = 0;
    tally_low_cycles = 0;
  endtask

  task automatic open_epoch();
    if ((epoch_flags[epoch] & EPOCH_EXACT) == 0) begin
      $display("ewc_tb: epoch %0d cut by a clk reset after %0d of %0d map words, %0d of %0d records",
               epoch, map_received, epoch_map_count[epoch], records_received,
               epoch_record_count[epoch]);
    end
    epoch++;
    map_received = 0;
    records_received = 0;
    clear_tallies();
    epoch_first_accept = -1;
    last_ready_rise = -1;
    if (epoch >= epoch_total) begin
      finish_run("more clk resets than epochs in the case");
    end
    if (accepted != epoch_first_group[epoch]) begin
      error($sformatf("epoch %0d starts at group %0d, the case at %0d", epoch, accepted,
                      epoch_first_group[epoch]));
    end
  endtask

  // ==========================================================================
  // Transfers at the last rising edge
  // ==========================================================================

  task automatic take_group();
    logic [39:0] word;
    longint gap;

    word = pixel_words[accepted];
    gap = cycle - last_accept_cycle;
    if (word[PIXEL_AFTER_FLUSH]) begin
      flushes_timed++;
    end
    if (word[PIXEL_AFTER_FLUSH] && gap < FLUSH_GROUPS) begin
      error($sformatf("group %0d accepted %0d cycles after the one before a flush", accepted,
                      gap));
    end
    if (word[PIXEL_SINGLE_FLUSH] && gap >= 2 * FLUSH_GROUPS) begin
      error($sformatf("group %0d accepted %0d cycles after the one before a flush: two flushes",
                      accepted, gap));
    end
    if (word[PIXEL_FRAME_START]) begin
      last_frame_start_cycle = cycle;
    end
    if (epoch_first_accept < 0) begin
      epoch_first_accept = cycle;
    end
    accept_cycle[accepted] = cycle;
    last_accept_cycle = cycle;
    accepted++;
    tally_groups++;
    offering = 1'b0;
    offering_frame_start = 1'b0;
    progress_cycle = cycle;
  endtask

  task automatic take_map(logic [47:0] word);
    int index;
    logic [47:0] expected;
    int group;

    index = map_received;
    if (index < epoch_map_count[epoch]) begin
      expected = map_words[epoch_map_base[epoch] + index];
      if (word !== expected) begin
        group = index;
        error($sformatf("epoch %0d map word %0d (row %0d group %0d of the epoch): %s, expected %s",
                        epoch, index, group / 256, group % 256, fields(word), fields(expected)));
      end
    end else if ((epoch_flags[epoch] & EPOCH_EXACT) != 0) begin
      error($sformatf("epoch %0d: map word %0d beyond the %0d expected: %s", epoch, index,
                      epoch_map_count[epoch], fields(word)));
    end
    map_received++;
    map_total++;
    tally_edges += edge_count(word);
    progress_cycle = cycle;
  endtask

  task automatic take_record(logic [31:0] word);
    int index;
    logic [31:0] expected;

    index = records_received;
    if (index < epoch_record_count[epoch]) begin
      expected = record_words[epoch_record_base[epoch] + index];
      if (word !== expected) begin
        error($sformatf("epoch %0d record %0d: %08x, expected %08x", epoch, index, word,
                        expected));
      end
    end else if ((epoch_flags[epoch] & EPOCH_EXACT) != 0) begin
      error($sformatf("epoch %0d: record %0d beyond the %0d expected: %08x", epoch, index,
                      epoch_record_count[epoch], word));
    end
    records_received++;
    record_total++;
    if (!word[31]) begin
      tally_records++;
    end
    progress_cycle = cycle;
  endtask

  // ==========================================================================
  // Register reads
  // ==========================================================================

  task automatic check_read(logic [31:0] data, logic [1:0] response);
    longint allowed;
    bit matched;
    int index;

    if (response !== event_response) begin
      error($sformatf("read 0x%02x: response %0d, expected %0d", event_address, response,
                      event_response));
    end
    reads_checked++;
    if (event_param != CHECK_EXACT) begin
      live_reads++;
    end
    case (event_param)
      CHECK_EXACT: begin
        if (event_kind == EVENT_SAME_EDGE) begin
          if (data !== event_mask) begin
            error($sformatf("read 0x%02x at the edge of its write: 0x%08x, expected the old 0x%08x",
                            event_address, data, event_mask));
          end
        end else if ((data & event_mask) !== event_data) begin
          error($sformatf("read 0x%02x: 0x%08x, expected 0x%08x (mask 0x%08x)", event_address,
                          data, event_data, event_mask));
        end
        if (event_address == ID_ADDRESS && data !== IDENTIFIER) begin
          error($sformatf("ID read 0x%08x, the identifier is 0x%08x", data, IDENTIFIER));
        end
      end
      CHECK_GROUPS: begin
        if (longint'(data) != read_groups) begin
          error($sformatf("GROUP_COUNT read %0d, %0d groups accepted before the address edge",
                          data, read_groups));
        end
      end
      CHECK_EDGES: begin
        allowed = read_edges;
        matched = longint'(data) == allowed;
        index = read_map_index;
        for (int j = 0; j < BUFFER_WORDS && index < epoch_map_count[epoch]; j++) begin
          allowed += edge_count(map_words[epoch_map_base[epoch] + index]);
          matched |= longint'(data) == allowed;
          index++;
        end
        if (!matched) begin
          error($sformatf("EDGE_COUNT read %0d, %0d edges sent before the address edge",
                          data, read_edges));
        end
      end
      CHECK_RECORDS: begin
        allowed = read_records;
        matched = longint'(data) == allowed;
        index = read_record_index;
        for (int j = 0; j < FIFO_RECORDS && index < epoch_record_count[epoch]; j++) begin
          if (!record_words[epoch_record_base[epoch] + index][31]) begin
            allowed++;
          end
          matched |= longint'(data) == allowed;
          index++;
        end
        if (!matched) begin
          error($sformatf("RECORD_COUNT read %0d, %0d records sent before the address edge",
                          data, read_records));
        end
      end
      CHECK_STALLS: begin
        if (longint'(data) > read_low_cycles
            || longint'(data) < read_low_cycles - longint'(read_low_before)) begin
          error($sformatf("STALL_COUNT read %0d, pix_ready low for %0d cycles before the address edge",
                          data, read_low_cycles));
        end
      end
      default: begin
      end
    endcase
  endtask

  // ==========================================================================
  // AXI4-Lite handshakes at the last rising edge of axi_clk
  // ==========================================================================

  task automatic axi_handshakes();
    if (prior_awvalid && prior_awready) begin
      s_axi_awvalid = 1'b0;
      address_taken = 1'b1;
      address_edge = cycle;
      progress_cycle = cycle;
      if (!data_taken) begin
        s_axi_wvalid = 1'b1;
      end
    end
    if (prior_wvalid && prior_wready) begin
      s_axi_wvalid = 1'b0;
      data_taken = 1'b1;
      data_edge = cycle;
      progress_cycle = cycle;
      if (!address_taken) begin
        s_axi_awvalid = 1'b1;
      end
    end
    if (address_taken && data_taken && !write_outstanding && !response_taken) begin
      write_outstanding = 1'b1;
      if ((event_flags & FLAG_CLEAR) != 0) begin
        clear_tallies();
      end
    end
    if (prior_bvalid && prior_bready) begin
      if (!write_outstanding) begin
        error("write response without a write");
      end else if (prior_bresp !== event_response) begin
        error($sformatf("write 0x%02x: response %0d, expected %0d", event_address, prior_bresp,
                        event_response));
      end
      write_outstanding = 1'b0;
      response_taken = 1'b1;
      s_axi_bready = 1'b0;
      last_write_cycle = cycle;
      writes_done++;
      progress_cycle = cycle;
    end
    if (prior_arvalid && prior_arready) begin
      s_axi_arvalid = 1'b0;
      read_taken = 1'b1;
      read_edge = cycle;
      read_outstanding = 1'b1;
      read_groups = tally_groups;
      read_edges = tally_edges;
      read_records = tally_records;
      read_low_cycles = tally_low_cycles;
      read_low_before = low_before;
      read_map_index = map_received;
      read_record_index = records_received;
      progress_cycle = cycle;
      if ((event_flags & FLAG_ABANDON) != 0) begin
        read_abandoned = 1'b1;
      end
    end
    if (prior_rvalid && prior_rready) begin
      if (!read_outstanding || read_abandoned) begin
        error("read data without a read");
      end else if (event_kind == EVENT_FLUSH_WAIT) begin
        poll_pending = prior_rdata[0];
      end else begin
        check_read(prior_rdata, prior_rresp);
      end
      read_outstanding = 1'b0;
      read_done = 1'b1;
      s_axi_rready = 1'b0;
      progress_cycle = cycle;
    end
  endtask

  // ==========================================================================
  // Output checks on the values after the last rising edge
  // ==========================================================================

  task automatic check_outputs();
    bit clock_quiet;
    bit clock_loose;
    bit axi_quiet;
    bit axi_loose;
    bit write_busy;

    clock_quiet = in_window(clock_quiet_from, clock_quiet_to);
    clock_loose = in_window(clock_quiet_from - 3, clock_loose_to);
    axi_quiet = in_window(axi_quiet_from, axi_quiet_to);
    axi_loose = in_window(axi_quiet_from - 5, axi_loose_to);

    // Reset of clk
    if (clock_quiet) begin
      quiet_cycles++;
    end
    if (clock_quiet && (pix_ready || edge_valid || rec_valid)) begin
      error($sformatf("clk reset: pix_ready %0d edge_valid %0d rec_valid %0d", pix_ready,
                      edge_valid, rec_valid));
    end

    // Reset of axi_clk
    if (axi_quiet && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid
                      || s_axi_rvalid)) begin
      error($sformatf("axi_clk reset: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d",
                      s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                      s_axi_rvalid));
    end

    if (!checking) begin
      return;
    end

    // Valid held until the transfer
    if (!clock_loose) begin
      if (prior_edge_valid && !prior_edge_ready
          && (!edge_valid || edge_data !== prior_edge_data)) begin
        error("edge_valid or edge_data changed before the transfer");
      end
      if (prior_rec_valid && !prior_rec_ready
          && (!rec_valid || rec_data !== prior_rec_data)) begin
        error("rec_valid or rec_data changed before the transfer");
      end
    end
    if (!axi_loose) begin
      write_busy = event_active && (event_kind == EVENT_WRITE || event_kind == EVENT_SAME_EDGE
                                    || event_kind == EVENT_FRAME_WRITE) && !response_taken;
      if (s_axi_arready !== !s_axi_rvalid) begin
        error($sformatf("arready %0d with rvalid %0d", s_axi_arready, s_axi_rvalid));
      end
      if (s_axi_awready !== !((write_busy && address_taken && !data_taken) || s_axi_bvalid)) begin
        error($sformatf("awready %0d with the address held %0d and bvalid %0d", s_axi_awready,
                        write_busy && address_taken && !data_taken, s_axi_bvalid));
      end
      if (s_axi_wready !== !((write_busy && data_taken && !address_taken) || s_axi_bvalid)) begin
        error($sformatf("wready %0d with the data held %0d and bvalid %0d", s_axi_wready,
                        write_busy && data_taken && !address_taken, s_axi_bvalid));
      end
      if (prior_bvalid && !(axi_clk && prior_bready)
          && (!s_axi_bvalid || s_axi_bresp !== prior_bresp)) begin
        error("bvalid or bresp changed before the transfer");
      end
      if (prior_rvalid && !(axi_clk && prior_rready)
          && (!s_axi_rvalid || s_axi_rdata !== prior_rdata || s_axi_rresp !== prior_rresp)) begin
        error("rvalid or read data changed before the transfer");
      end
      if (s_axi_bvalid && !write_outstanding) begin
        error("bvalid without a write");
      end
      if (s_axi_rvalid && !read_outstanding) begin
        error("rvalid without a read");
      end
    end

    // Stall cycles, where nothing else drops pix_ready
    low_before = !pix_ready && !clock_loose;
    if (low_before) begin
      tally_low_cycles++;
    end

    // Timing figures
    if (pix_ready && !prior_pix_ready) begin
      last_ready_rise = cycle;
    end
    if ((case_flags & CASE_LATENCY) != 0 && edge_valid
        && (!prior_edge_valid || prior_edge_ready)
        && map_received < epoch_groups[epoch]) begin
      latency_count++;
      if (cycle - accept_cycle[epoch_first_group[epoch] + map_received] < latency_min) begin
        latency_min = cycle - accept_cycle[epoch_first_group[epoch] + map_received];
      end
      if (cycle - accept_cycle[epoch_first_group[epoch] + map_received] > latency_max) begin
        latency_max = cycle - accept_cycle[epoch_first_group[epoch] + map_received];
      end
    end
  endtask

  // ==========================================================================
  // Event runner
  // ==========================================================================

  task automatic decode_event(int index);
    logic [175:0] word;
    word = event_words[index];
    event_kind = int'(word[175:168]);
    event_flags = int'(word[167:160]);
    event_param = int'(word[159:144]);
    event_position = int'(word[143:112]);
    event_address = word[111:104];
    event_strobe = word[103:100];
    event_response = word[97:96];
    event_data = word[95:64];
    event_mask = word[63:32];
    event_aux = int'(word[31:0]);
  endtask

  function automatic bit write_allowed();
    return !offering_frame_start && cycle > last_frame_start_cycle + WRITE_DISTANCE;
  endfunction

  task automatic start_read(logic [7:0] address);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b0;
    read_taken = 1'b0;
    read_done = 1'b0;
  endtask

  task automatic start_write();
    address_taken = 1'b0;
    data_taken = 1'b0;
    response_taken = 1'b0;
    s_axi_awaddr = event_address;
    s_axi_wdata = event_data;
    s_axi_wstrb = event_strobe;
    s_axi_awvalid = (event_flags & FLAG_DATA_FIRST) == 0;
    s_axi_wvalid = (event_flags & FLAG_ADDRESS_FIRST) == 0;
    s_axi_bready = 1'b0;
  endtask

  // A write waits while a frame start is near, and started stays 0
  task automatic start_event(output bit started);
    started = 1'b1;
    case (event_kind)
      EVENT_WRITE: begin
        if (!write_allowed()) begin
          started = 1'b0;
          return;
        end
        start_write();
      end
      EVENT_SAME_EDGE: begin
        if (!write_allowed() || !axi_clk) begin
          started = 1'b0;
          return;
        end
        event_flags &= ~(FLAG_ADDRESS_FIRST | FLAG_DATA_FIRST);
        start_write();
        start_read(event_address);
      end
      EVENT_READ: begin
        start_read(event_address);
      end
      EVENT_FRAME_WRITE: begin
        // Started only before a rising edge of axi_clk with every ready high,
        // so that the write is taken at the next edge and the group
        // event_param cycles later.
        if (offering || axi_clk || !rst_n || !pix_ready || !s_axi_awready || !s_axi_wready) begin
          started = 1'b0;
          return;
        end
        event_flags &= ~(FLAG_ADDRESS_FIRST | FLAG_DATA_FIRST);
        start_write();
        edge_write_from = cycle;
        edge_group_offered = 1'b0;
      end
      EVENT_FLUSH_WAIT: begin
        start_read(STATUS_ADDRESS);
        poll_pending = 1'b1;
      end
      EVENT_CLOCK_RESET: begin
        close_epoch();
        clock_resets++;
        rst_n = 1'b0;
        event_until = cycle + event_aux;
        clock_quiet_from = cycle + 3;
        clock_quiet_to = 64'h7fffffffffffffff;
        clock_loose_to = 64'h7fffffffffffffff;
      end
      EVENT_AXI_RESET: begin
        axi_rst_n = 1'b0;
        axi_resets++;
        event_until = cycle + 2 * event_aux;
        axi_quiet_from = cycle + 5;
        axi_quiet_to = 64'h7fffffffffffffff;
        axi_loose_to = 64'h7fffffffffffffff;
      end
      EVENT_IDLE: begin
        event_until = cycle + event_aux;
      end
      EVENT_MODE: begin
        gap_percent = int'(event_data[7:0]);
        edge_low_percent = int'(event_data[15:8]);
        record_low_percent = int'(event_data[23:16]);
        axi_percent = event_data[24] ? 50 : 0;
      end
      EVENT_MARK: begin
        case (event_param)
          MARK_RATE_BEGIN: begin
            rate_begin_cycle = cycle;
            rate_begin_groups = accepted;
          end
          MARK_RATE_END: begin
            rate_end_cycle = cycle;
            rate_end_groups = accepted;
          end
          MARK_DENSE_BEGIN: begin
            dense_begin_cycle = cycle;
            dense_begin_groups = accepted;
            dense_begin_records = record_total;
          end
          MARK_DENSE_END: begin
            dense_end_cycle = cycle;
            dense_end_groups = accepted;
            dense_end_records = record_total;
          end
          default: begin
          end
        endcase
      end
      EVENT_END: begin
        finishing = 1'b1;
        finish_cycle = cycle + 200;
      end
      default: begin
      end
    endcase
  endtask

  task automatic continue_event(output bit done);
    done = 1'b0;
    case (event_kind)
      EVENT_WRITE: begin
        if (response_taken) begin
          done = 1'b1;
        end else if (write_outstanding) begin
          s_axi_bready = axi_percent == 0 || percent_draw() >= axi_percent;
        end
      end
      EVENT_SAME_EDGE: begin
        if (read_taken && address_taken && data_taken
            && (read_edge != address_edge || read_edge != data_edge)) begin
          error("the read and the write of one register were not taken at one edge");
        end
        if (write_outstanding) begin
          s_axi_bready = 1'b1;
        end
        if (read_outstanding) begin
          s_axi_rready = 1'b1;
        end
        done = response_taken && read_done;
      end
      EVENT_FRAME_WRITE: begin
        if (!edge_group_offered && cycle >= edge_write_from + event_param) begin
          offer(pixel_words[accepted]);
          edge_group_offered = 1'b1;
        end
        if (write_outstanding) begin
          s_axi_bready = 1'b1;
        end
        if (response_taken && accepted > event_position) begin
          if (address_edge != data_edge
              || accept_cycle[event_position] != address_edge + event_param) begin
            error($sformatf("write of 0x%02x taken at cycle %0d and group %0d at cycle %0d, not %0d cycles later",
                            event_address, address_edge, event_position,
                            accept_cycle[event_position], event_param));
          end
          done = 1'b1;
        end
      end
      EVENT_READ: begin
        if (read_abandoned) begin
          done = 1'b1;
        end else if (read_done) begin
          done = 1'b1;
        end else if (read_outstanding) begin
          s_axi_rready = axi_percent == 0 || percent_draw() >= axi_percent;
        end
      end
      EVENT_FLUSH_WAIT: begin
        if (read_done) begin
          if (poll_pending) begin
            start_read(STATUS_ADDRESS);
          end else begin
            done = 1'b1;
          end
        end else if (read_outstanding) begin
          s_axi_rready = 1'b1;
        end
      end
      EVENT_CLOCK_RESET: begin
        if (cycle >= event_until) begin
          rst_n = 1'b1;
          clock_quiet_to = cycle + 1;
          clock_loose_to = cycle + 3;
          open_epoch();
          offer_now = 1'b1;
          done = 1'b1;
        end
      end
      EVENT_AXI_RESET: begin
        // The readies may come up one axi_clk cycle after the synchronizer
        // releases, so the handshake checks resume three cycles later.
        if (cycle >= event_until) begin
          axi_rst_n = 1'b1;
          axi_quiet_to = cycle + 2;
          axi_loose_to = cycle + 6;
          write_outstanding = 1'b0;
          read_outstanding = 1'b0;
          read_abandoned = 1'b0;
          s_axi_bready = 1'b0;
          s_axi_rready = 1'b0;
          done = 1'b1;
        end
      end
      EVENT_IDLE: begin
        done = cycle >= event_until;
      end
      EVENT_DRAIN: begin
        done = map_received >= int'(event_data) && records_received >= event_aux;
      end
      EVENT_END: begin
        done = 1'b0;
      end
      default: begin
        done = 1'b1;
      end
    endcase
  endtask

  task automatic run_events();
    bit started;
    bit done;

    for (int step = 0; step < 16; step++) begin
      if (!event_active) begin
        if (event_index >= event_total) begin
          return;
        end
        decode_event(event_index);
        if (accepted < event_position) begin
          return;
        end
        start_event(started);
        if (!started) begin
          return;
        end
        event_active = 1'b1;
      end
      continue_event(done);
      if (!done) begin
        return;
      end
      event_active = 1'b0;
      event_index++;
    end
  endtask

  // ==========================================================================
  // Pixel feeder
  // ==========================================================================

  function automatic bit group_blocked(int index);
    int scan;
    int kind;
    int flags;
    int position;
    bit frame_start;

    frame_start = pixel_words[index][PIXEL_FRAME_START];
    if (frame_start && (s_axi_awvalid || s_axi_wvalid || write_outstanding
                        || cycle < last_write_cycle + WRITE_DISTANCE)) begin
      return 1'b1;
    end
    scan = event_index;
    while (scan < event_total) begin
      kind = int'(event_words[scan][175:168]);
      flags = int'(event_words[scan][167:160]);
      position = int'(event_words[scan][143:112]);
      if (position > index) begin
        break;
      end
      if ((flags & FLAG_STOP) != 0) begin
        return 1'b1;
      end
      if (frame_start && (kind == EVENT_WRITE || kind == EVENT_SAME_EDGE
                          || kind == EVENT_FRAME_WRITE)) begin
        return 1'b1;
      end
      scan++;
    end
    return 1'b0;
  endfunction

  task automatic offer(logic [39:0] word);
    offering = 1'b1;
    offering_frame_start = word[PIXEL_FRAME_START];
    offer_now = 1'b0;
    pix_valid = 1'b1;
    pix_data = word[31:0];
    pix_sof = word[PIXEL_SOF];
    pix_eol = word[PIXEL_EOL];
  endtask

  task automatic feed();
    if (offering) begin
      return;
    end
    if (gap_left > 0) begin
      gap_left--;
    end else if (accepted < group_total && rst_n && !group_blocked(accepted)) begin
      if (!offer_now && gap_percent > 0 && percent_draw() < gap_percent) begin
        gap_left = int'(random_next() % 6);
      end else begin
        offer(pixel_words[accepted]);
      end
    end
    pix_valid = offering;

    // Idle cycles carry noise that the channel must ignore
    if (!offering) begin
      pix_data = random_next();
      pix_sof = random_next() % 2 == 1;
      pix_eol = random_next() % 2 == 1;
    end
  endtask

  // ==========================================================================
  // Output readies
  // ==========================================================================

  task automatic drive_readies();
    if (edge_low_percent == 0) begin
      edge_ready = 1'b1;
    end else if (edge_low_left > 0) begin
      edge_low_left--;
      edge_ready = 1'b0;
    end else if (percent_draw() < edge_low_percent / 8) begin
      edge_low_left = 8 + int'(random_next() % 40);
      edge_ready = 1'b0;
    end else begin
      edge_ready = percent_draw() >= edge_low_percent;
    end

    if (record_low_percent == 0) begin
      rec_ready = 1'b1;
    end else if (record_low_left > 0) begin
      record_low_left--;
      rec_ready = 1'b0;
    end else if (percent_draw() < record_low_percent / 8) begin
      record_low_left = 8 + int'(random_next() % 40);
      rec_ready = 1'b0;
    end else begin
      rec_ready = percent_draw() >= record_low_percent;
    end
  endtask

  // ==========================================================================
  // End of the run
  // ==========================================================================

  task automatic report();
    real rate;
    real use_fraction;

    close_epoch();
    if (epoch != epoch_total - 1) begin
      error($sformatf("run ended in epoch %0d of %0d", epoch, epoch_total));
    end
    if (accepted != group_total) begin
      error($sformatf("%0d groups accepted of %0d", accepted, group_total));
    end

    // Sustained rate and latency
    if (rate_end_cycle > rate_begin_cycle) begin
      rate = 4.0 * real'(rate_end_groups - rate_begin_groups)
             / real'(rate_end_cycle - rate_begin_cycle);
      $display("FIGURE pixels_per_clock %0.3f", rate);
      $display("FIGURE power_from_ns %0d", longint'(real'(rate_begin_cycle) * period_ns));
      $display("FIGURE power_to_ns %0d", longint'(real'(rate_end_cycle) * period_ns));
      if (rate_end_cycle - rate_begin_cycle < 2000) begin
        error("rate window shorter than 2,000 cycles");
      end
      if (rate_end_groups - rate_begin_groups < rate_end_cycle - rate_begin_cycle) begin
        error($sformatf("%0d groups in %0d cycles, below four pixels per clock",
                        rate_end_groups - rate_begin_groups, rate_end_cycle - rate_begin_cycle));
      end
    end
    if ((case_flags & CASE_LATENCY) != 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_count != map_total) begin
        error($sformatf("latency seen for %0d of %0d map words", latency_count, map_total));
      end
      if (latency_min != latency_max) begin
        error($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
      end
      if (latency_max > LATENCY_LIMIT) begin
        error($sformatf("latency %0d cycles, above %0d", latency_max, LATENCY_LIMIT));
      end
    end

    // Rate under the record port's limit
    if (dense_end_cycle > dense_begin_cycle) begin
      rate = 4.0 * real'(dense_end_groups - dense_begin_groups)
             / real'(dense_end_cycle - dense_begin_cycle);
      use_fraction = real'(dense_end_records - dense_begin_records)
                     / real'(dense_end_cycle - dense_begin_cycle);
      $display("FIGURE dense_pixels_per_clock %0.3f", rate);
      $display("FIGURE dense_record_port_use %0.3f", use_fraction);
      if (use_fraction < 0.9) begin
        error($sformatf("record port used in %0.3f of the cycles while records limit the rate",
                        use_fraction));
      end
    end
    if (overhead_known) begin
      $display("FIGURE issue_overhead_cycles %0d", overhead_cycles);
    end

    $display("FIGURE cycles %0d", cycle);
    $display("ewc_tb: %0d reads checked (%0d against live counts), %0d writes, %0d flushes timed",
             reads_checked, live_reads, writes_done, flushes_timed);
    $display("ewc_tb: %0d clk resets, %0d axi_clk resets, %0d cycles checked quiet in a clk reset",
             clock_resets, axi_resets, quiet_cycles);
    $display("ewc_tb: %s seed %0d: %0d groups, %0d map words, %0d records, %0d epochs, %0d cycles",
             test_name, seed, accepted, map_total, record_total, epoch_total, cycle);
    if (errors > 0) begin
      finish_run($sformatf("%0d errors", errors));
      return;
    end
    $display("BENCH PASS");
    stopped = 1'b1;
    $finish;
  endtask

  // ==========================================================================
  // Cycle
  // ==========================================================================

  task automatic sample();
    prior_pix_valid = pix_valid;
    prior_pix_ready = pix_ready;
    prior_edge_valid = edge_valid;
    prior_edge_ready = edge_ready;
    prior_edge_data = edge_data;
    prior_rec_valid = rec_valid;
    prior_rec_ready = rec_ready;
    prior_rec_data = rec_data;
    prior_awvalid = s_axi_awvalid;
    prior_awready = s_axi_awready;
    prior_wvalid = s_axi_wvalid;
    prior_wready = s_axi_wready;
    prior_bvalid = s_axi_bvalid;
    prior_bready = s_axi_bready;
    prior_bresp = s_axi_bresp;
    prior_arvalid = s_axi_arvalid;
    prior_arready = s_axi_arready;
    prior_rvalid = s_axi_rvalid;
    prior_rready = s_axi_rready;
    prior_rdata = s_axi_rdata;
    prior_rresp = s_axi_rresp;
  endtask

  task automatic step();
    if (stopped) begin
      return;
    end
    cycle++;

    // Initial reset of both domains
    if (cycle == INITIAL_RESET) begin
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
    end
    if (cycle == INITIAL_RESET + 4) begin
      checking = 1'b1;
    end

    // Transfers at the last edge
    if (checking) begin
      if (axi_clk) begin
        axi_handshakes();
      end
      if (prior_pix_valid && prior_pix_ready) begin
        take_group();
      end
      if (prior_edge_valid && prior_edge_ready) begin
        take_map(prior_edge_data);
      end
      if (prior_rec_valid && prior_rec_ready) begin
        take_record(prior_rec_data);
      end
    end
    check_outputs();

    // Stimulus for the next edge
    if (checking) begin
      run_events();
      feed();
    end
    drive_readies();
    sample();

    // Watchdogs
    if (cycle > watchdog_cycles) begin
      finish_run($sformatf("watchdog: %0d cycles, group %0d, event %0d", cycle, accepted,
                           event_index));
    end
    if (checking && cycle - progress_cycle > PROGRESS_LIMIT) begin
      finish_run($sformatf("no transfer for %0d cycles: group %0d/%0d, event %0d, epoch %0d, map %0d/%0d, records %0d/%0d",
                           PROGRESS_LIMIT, accepted, group_total, event_index, epoch,
                           map_received, epoch_map_count[epoch], records_received,
                           epoch_record_count[epoch]));
    end
    if (finishing && cycle >= finish_cycle) begin
      report();
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);
    if (random_state == 0) begin
      random_state = 1;
    end
    load_case();

    cycle = 0;
    progress_cycle = 0;
    errors = 0;
    stopped = 1'b0;
    checking = 1'b0;
    finishing = 1'b0;
    finish_cycle = 0;
    accepted = 0;
    offering = 1'b0;
    offer_now = 1'b0;
    gap_left = 0;
    gap_percent = 0;
    last_accept_cycle = 0;
    last_frame_start_cycle = -1000;
    offering_frame_start = 1'b0;
    epoch = 0;
    map_received = 0;
    records_received = 0;
    map_total = 0;
    record_total = 0;
    edge_low_percent = 0;
    record_low_percent = 0;
    edge_low_left = 0;
    record_low_left = 0;
    tally_groups = 0;
    tally_edges = 0;
    tally_records = 0;
    epoch_first_accept = -1;
    last_ready_rise = -1;
    overhead_known = 1'b0;
    overhead_cycles = 0;
    latency_min = 64'h7fffffffffffffff;
    latency_max = 0;
    latency_count = 0;
    rate_begin_cycle = 0;
    rate_end_cycle = 0;
    dense_begin_cycle = 0;
    dense_end_cycle = 0;
    event_index = 0;
    event_active = 1'b0;
    edge_write_from = 0;
    edge_group_offered = 1'b0;
    axi_percent = 0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    response_taken = 1'b0;
    read_taken = 1'b0;
    read_done = 1'b0;
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    read_abandoned = 1'b0;
    last_write_cycle = -1000;
    tally_low_cycles = 0;
    low_before = 1'b0;
    reads_checked = 0;
    live_reads = 0;
    writes_done = 0;
    clock_resets = 0;
    axi_resets = 0;
    quiet_cycles = 0;
    flushes_timed = 0;

    // Both resets from the start
    clock_quiet_from = 4;
    clock_quiet_to = INITIAL_RESET + 1;
    clock_loose_to = INITIAL_RESET + 3;
    axi_quiet_from = 5;
    axi_quiet_to = INITIAL_RESET + 2;
    axi_loose_to = INITIAL_RESET + 6;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;

    pix_valid = 1'b0;
    pix_data = '0;
    pix_sof = 1'b0;
    pix_eol = 1'b0;
    edge_ready = 1'b0;
    rec_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    sample();

    forever begin
      @(negedge clk);
      step();
    end
  end

endmodule
