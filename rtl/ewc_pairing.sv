// ============================================================================
// ewc_pairing.sv: edge pairing, limit check and record output
// ============================================================================

module ewc_pairing
  import ewc_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        stall,
  input  logic        map_valid,
  input  logic [47:0] map_data,
  input  logic        map_frame_start,
  input  logic        map_row_start,
  input  logic [13:0] snapshot_width_min,
  input  logic [13:0] snapshot_width_max,
  input  logic [13:0] snapshot_gap_min,
  input  logic [13:0] snapshot_gap_max,
  input  logic [9:0]  snapshot_column_first,
  input  logic [9:0]  snapshot_column_last,
  input  logic        rec_ready,
  output logic        rec_valid,
  output logic [31:0] rec_data,
  output logic [4:0]  record_fifo_level,
  output logic [2:0]  records_written
);

  localparam logic [6:0] NO_OFFSET = NO_EDGE_FIELD[6:0];

  // ==========================================================================
  // Stage 1: map word and its table entries
  // ==========================================================================
  logic        stage1_valid;
  logic [47:0] stage1_word;
  logic [3:0]  stage1_edge;
  logic [3:0]  stage1_column_axis;
  logic        stage1_frame_start;
  logic        stage1_row_start;
  logic [7:0]  stage1_group;
  logic        stage1_first_row;
  logic        stage1_clk;
  logic        stage1_word_clk;

  logic        row_begin;
  logic [7:0]  group_next;
  logic        first_row_next;
  logic [3:0]  edge_next;
  logic [3:0]  column_axis_next;

  assign row_begin      = map_row_start | map_frame_start;
  assign group_next     = row_begin ? 8'd0 : stage1_group + 8'd1;
  assign first_row_next = map_frame_start | (stage1_first_row & !map_row_start);

  // Sectors 3 to 5 and 11 to 13 are measured down the column
  for (genvar i = 0; i < 4; i++) begin : g_decode
    assign edge_next[i]        = (map_data[12*i +: 7] != NO_OFFSET);
    assign column_axis_next[i] = (map_data[12*i+7 +: 3] >= 3'd3) & (map_data[12*i+7 +: 3] <= 3'd5);
  end

  ewc_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (!stall),
    .scan_enable (scan_enable),
    .gated_clk   (stage1_clk)
  );

  ewc_clock_gate u_gate_stage1_word (
    .clk         (clk),
    .enable      (map_valid & !stall),
    .scan_enable (scan_enable),
    .gated_clk   (stage1_word_clk)
  );

  always_ff @(posedge stage1_clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= map_valid;
    end
  end

  // The group and first-row flag count the words, so they load only with one.
  always_ff @(posedge stage1_word_clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_group     <= '0;
      stage1_first_row <= 1'b1;
    end else begin
      stage1_group     <= group_next;
      stage1_first_row <= first_row_next;
    end
  end

  always_ff @(posedge stage1_word_clk) begin
    stage1_word        <= map_data;
    stage1_edge        <= edge_next;
    stage1_column_axis <= column_axis_next;
    stage1_frame_start <= map_frame_start;
    stage1_row_start   <= row_begin;
  end

  // --------------------------------------------------------------------------
  // Pixel fields
  // --------------------------------------------------------------------------
  logic [3:0]      polarity;
  logic [3:0][3:0] sector;
  logic [3:0][6:0] offset;
  logic [3:0]      column_axis;
  logic [3:0]      row_edge;
  logic [3:0]      column_edge;

  for (genvar i = 0; i < 4; i++) begin : g_field
    assign polarity[i] = stage1_word[12*i+11];
    assign sector[i]   = stage1_word[12*i+7 +: 4];
    assign offset[i]   = stage1_word[12*i +: 7];
  end

  assign column_axis = stage1_column_axis;
  assign row_edge    = stage1_edge & ~stage1_column_axis;
  assign column_edge = stage1_edge & stage1_column_axis;

  // --------------------------------------------------------------------------
  // Row pairing
  // --------------------------------------------------------------------------
  logic [3:0]      row_pair;
  logic [3:0][6:0] row_first_offset;
  logic [3:0][9:0] row_span;

  ewc_row_pairing u_row_pairing (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_enable  (scan_enable),
    .stall        (stall),
    .word_valid   (stage1_valid),
    .row_start    (stage1_row_start),
    .edge_present (row_edge),
    .polarity     (polarity),
    .offset       (offset),
    .pair         (row_pair),
    .first_offset (row_first_offset),
    .span         (row_span)
  );

  // --------------------------------------------------------------------------
  // Open-edge table
  // --------------------------------------------------------------------------
  // Pixels 0 and 1 live in OE0, pixels 2 and 3 in OE1. The entries of the
  // next group are read with each word taken, and a word's own entries are
  // written back as it leaves stage 1. A read and a write of one group are
  // therefore a row apart.
  logic [7:0]      read_group;
  logic [31:0]     oe0_read_data;
  logic [31:0]     oe1_read_data;
  logic [63:0]     table_write_data;
  logic [3:0]      column_pair;
  logic [3:0][6:0] column_first_offset;
  logic [3:0][7:0] column_elapsed;

  assign read_group = group_next + 8'd1;

  ewc_sram_256x32 u_oe0 (
    .clk           (clk),
    .read_enable   (map_valid & !stall),
    .read_address  (read_group),
    .read_data     (oe0_read_data),
    .write_enable  (stage1_valid & !stall),
    .write_address (stage1_group),
    .write_data    (table_write_data[31:0])
  );

  ewc_sram_256x32 u_oe1 (
    .clk           (clk),
    .read_enable   (map_valid & !stall),
    .read_address  (read_group),
    .read_data     (oe1_read_data),
    .write_enable  (stage1_valid & !stall),
    .write_address (stage1_group),
    .write_data    (table_write_data[63:32])
  );

  ewc_column_pairing u_column_pairing (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_enable      (scan_enable),
    .stall            (stall),
    .word_valid       (map_valid),
    .table_read_data  ({oe1_read_data, oe0_read_data}),
    .first_row        (stage1_first_row),
    .edge_present     (column_edge),
    .polarity         (polarity),
    .offset           (offset),
    .pair             (column_pair),
    .first_offset     (column_first_offset),
    .elapsed          (column_elapsed),
    .table_write_data (table_write_data)
  );

  // --------------------------------------------------------------------------
  // Lane inputs
  // --------------------------------------------------------------------------
  // A pixel has one axis, so it closes at most one pair.
  logic [3:0]      lane_pair;
  logic [3:0][6:0] lane_first_offset;
  logic [3:0][9:0] lane_span;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (column_axis[i]) begin
        lane_pair[i]         = column_pair[i];
        lane_first_offset[i] = column_first_offset[i];
        lane_span[i]         = 10'(column_elapsed[i]);
      end else begin
        lane_pair[i]         = row_pair[i];
        lane_first_offset[i] = row_first_offset[i];
        lane_span[i]         = row_span[i];
      end
    end
  end

  // ==========================================================================
  // Stages 2 to 5: distance and width
  // ==========================================================================
  logic [3:0][13:0] stage5_width;
  logic [3:0][3:0]  stage5_sector;

  ewc_distance u_distance (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_enable     (scan_enable),
    .stall           (stall),
    .span            (lane_span),
    .first_offset    (lane_first_offset),
    .second_polarity (polarity),
    .second_offset   (offset),
    .sector          (sector),
    .width           (stage5_width),
    .width_sector    (stage5_sector)
  );

  // --------------------------------------------------------------------------
  // Pair tags alongside the lanes
  // --------------------------------------------------------------------------
  // Index 1 holds the inputs of the stage 2 tags. A pair is a gap when its
  // first edge has polarity 0, which is when the second edge has polarity 1.
  // Stage 5 keeps only the pairs of lanes inside the column window.
  logic [5:1]      tag_valid;
  logic [5:1]      tag_frame_start;
  logic [5:1]      tag_row_start;
  logic [5:1][3:0] tag_pair;
  logic [5:1][3:0] tag_gap;
  logic [5:1][3:0] tag_column_axis;
  logic [5:2]      tag_clk;
  logic [3:0]      window_compare;

  assign tag_valid[1]       = stage1_valid;
  assign tag_frame_start[1] = stage1_frame_start;
  assign tag_row_start[1]   = stage1_row_start;
  assign tag_pair[1]        = lane_pair;
  assign tag_gap[1]         = polarity;
  assign tag_column_axis[1] = column_axis;

  for (genvar stage = 2; stage <= 5; stage++) begin : g_tag
    logic       valid;
    logic       frame_start;
    logic       row_start;
    logic [3:0] pair;
    logic [3:0] gap;
    logic [3:0] axis;

    ewc_clock_gate u_gate_tag (
      .clk         (clk),
      .enable      (!stall),
      .scan_enable (scan_enable),
      .gated_clk   (tag_clk[stage])
    );

    always_ff @(posedge tag_clk[stage] or negedge reset_n) begin
      if (!reset_n) begin
        valid <= 1'b0;
      end else begin
        valid <= tag_valid[stage-1];
      end
    end

    always_ff @(posedge tag_clk[stage]) begin
      frame_start <= tag_frame_start[stage-1];
      row_start   <= tag_row_start[stage-1];
      pair        <= (stage == 5) ? tag_pair[4] & window_compare : tag_pair[stage-1];
      gap         <= tag_gap[stage-1];
      axis        <= tag_column_axis[stage-1];
    end

    assign tag_valid[stage]       = valid;
    assign tag_frame_start[stage] = frame_start;
    assign tag_row_start[stage]   = row_start;
    assign tag_pair[stage]        = pair;
    assign tag_gap[stage]         = gap;
    assign tag_column_axis[stage] = axis;
  end

  // --------------------------------------------------------------------------
  // Working limits
  // --------------------------------------------------------------------------
  // Loaded as the frame-start word enters stage 5, so that word and every
  // later one of its frame are checked against the frame's own copy.
  logic [13:0] width_min;
  logic [13:0] width_max;
  logic [13:0] gap_min;
  logic [13:0] gap_max;
  logic [9:0]  column_first;
  logic [9:0]  column_last;
  logic        limits_clk;

  ewc_clock_gate u_gate_limits (
    .clk         (clk),
    .enable      (tag_valid[4] & tag_frame_start[4] & !stall),
    .scan_enable (scan_enable),
    .gated_clk   (limits_clk)
  );

  always_ff @(posedge limits_clk or negedge reset_n) begin
    if (!reset_n) begin
      width_min    <= LIMIT_MIN_RESET;
      width_max    <= LIMIT_MAX_RESET;
      gap_min      <= LIMIT_MIN_RESET;
      gap_max      <= LIMIT_MAX_RESET;
      column_first <= COLUMN_FIRST_RESET;
      column_last  <= COLUMN_LAST_RESET;
    end else begin
      width_min    <= snapshot_width_min;
      width_max    <= snapshot_width_max;
      gap_min      <= snapshot_gap_min;
      gap_max      <= snapshot_gap_max;
      column_first <= snapshot_column_first;
      column_last  <= snapshot_column_last;
    end
  end

  // --------------------------------------------------------------------------
  // Column window
  // --------------------------------------------------------------------------
  // The columns of each word are compared as it enters stage 5, and a lane
  // outside the window loads no pair there, so the limit check and the record
  // path stay those of release 1.1. A frame's first word is compared with the
  // snapshot, because the working window loads from it at that same edge.
  logic [7:0]      window_group;
  logic [7:0]      window_group_next;
  logic [9:0]      window_first;
  logic [9:0]      window_last;
  logic [3:0][9:0] lane_column;

  assign window_group_next = tag_row_start[4] ? 8'd0 : window_group + 8'd1;
  assign window_first      = tag_frame_start[4] ? snapshot_column_first : column_first;
  assign window_last       = tag_frame_start[4] ? snapshot_column_last : column_last;

  for (genvar i = 0; i < 4; i++) begin : g_column
    assign lane_column[i]    = {window_group_next, 2'(i)};
    assign window_compare[i] = (lane_column[i] >= window_first) & (lane_column[i] <= window_last);
  end

  always_ff @(posedge tag_clk[5] or negedge reset_n) begin
    if (!reset_n) begin
      window_group <= '0;
    end else if (tag_valid[4]) begin
      window_group <= window_group_next;
    end
  end

  // ==========================================================================
  // Stage 6: out-of-limit records
  // ==========================================================================
  // A lane record is {gap, axis, bound, pixel, sector, width}. The group and
  // the marker fields are added as the records enter the FIFO.
  logic [3:0]       outside;
  logic [3:0][22:0] lane_record;
  logic [2:0]       measurement_count;
  logic             marker_due;
  logic             marker_sent;

  // Both pairs of limits are compared at once and the gap tag selects the
  // results, so that the tag drives four 2:1 selects instead of the 56 limit
  // bits ahead of the comparators (the worst setup path of runs r04 to r06).
  for (genvar i = 0; i < 4; i++) begin : g_check
    logic below_gap;
    logic above_gap;
    logic below_width;
    logic above_width;
    logic below;
    logic above;

    assign below_gap   = stage5_width[i] < gap_min;
    assign above_gap   = stage5_width[i] > gap_max;
    assign below_width = stage5_width[i] < width_min;
    assign above_width = stage5_width[i] > width_max;
    assign below       = tag_gap[5][i] ? below_gap : below_width;
    assign above       = tag_gap[5][i] ? above_gap : above_width;

    assign outside[i]     = tag_valid[5] & tag_pair[5][i] & (below | above);
    assign lane_record[i] = {tag_gap[5][i], tag_column_axis[5][i], !below, 2'(i), stage5_sector[i], stage5_width[i]};
  end

  assign measurement_count = 3'(outside[0]) + 3'(outside[1]) + 3'(outside[2]) + 3'(outside[3]);
  assign marker_due        = (outside != 4'd0) & (tag_row_start[5] | !marker_sent);

  // --------------------------------------------------------------------------
  // Position of the word in stage 6
  // --------------------------------------------------------------------------
  // The group is counted again here rather than carried through five stages.
  logic [11:0] frame_index;
  logic [15:0] row_index;
  logic [7:0]  group_index;
  logic        frame_seen;
  logic        row_state_clk;

  ewc_clock_gate u_gate_row_state (
    .clk         (clk),
    .enable      (tag_valid[5] & !stall),
    .scan_enable (scan_enable),
    .gated_clk   (row_state_clk)
  );

  always_ff @(posedge row_state_clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_index <= '0;
      row_index   <= '0;
      group_index <= '0;
      frame_seen  <= 1'b0;
      marker_sent <= 1'b0;
    end else begin
      marker_sent <= marker_due | (marker_sent & !tag_row_start[5]);
      if (tag_row_start[5]) begin
        group_index <= '0;
      end else begin
        group_index <= group_index + 8'd1;
      end
      if (tag_frame_start[5]) begin
        frame_seen <= 1'b1;
        row_index  <= '0;
        if (frame_seen) begin
          frame_index <= frame_index + 12'd1;
        end
      end else if (tag_row_start[5]) begin
        row_index <= row_index + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 6 registers
  // --------------------------------------------------------------------------
  logic             stage6_marker;
  logic [2:0]       stage6_count;
  logic [2:0]       stage6_measurements;
  logic [2:0]       stage6_outside;
  logic [3:0][22:0] stage6_lane_record;
  logic             stage6_clk;

  ewc_clock_gate u_gate_stage6 (
    .clk         (clk),
    .enable      (!stall),
    .scan_enable (scan_enable),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge stage6_clk or negedge reset_n) begin
    if (!reset_n) begin
      stage6_count        <= '0;
      stage6_measurements <= '0;
    end else begin
      stage6_count        <= measurement_count + 3'(marker_due);
      stage6_measurements <= measurement_count;
    end
  end

  always_ff @(posedge stage6_clk) begin
    stage6_marker      <= marker_due;
    stage6_outside     <= outside[2:0];
    stage6_lane_record <= lane_record;
  end

  // --------------------------------------------------------------------------
  // Records in pixel order
  // --------------------------------------------------------------------------
  // Each half of the word is packed first, and the halves are then merged.
  // Slots past the record count hold leftovers, which the FIFO never writes.
  logic [1:0]       low_count;
  logic [22:0]      low_first;
  logic [22:0]      high_first;
  logic [3:0][22:0] slot;
  logic [31:0]      marker_record;
  logic [3:0][31:0] measurement_record;

  assign low_count  = 2'(stage6_outside[0]) + 2'(stage6_outside[1]);
  assign low_first  = stage6_outside[0] ? stage6_lane_record[0] : stage6_lane_record[1];
  assign high_first = stage6_outside[2] ? stage6_lane_record[2] : stage6_lane_record[3];

  always_comb begin
    case (low_count)
      2'd0: begin
        slot[0] = high_first;
        slot[1] = stage6_lane_record[3];
        slot[2] = stage6_lane_record[3];
      end
      2'd1: begin
        slot[0] = low_first;
        slot[1] = high_first;
        slot[2] = stage6_lane_record[3];
      end
      default: begin
        slot[0] = low_first;
        slot[1] = stage6_lane_record[1];
        slot[2] = high_first;
      end
    endcase
    slot[3] = stage6_lane_record[3];
  end

  assign marker_record = {1'b1, 3'b000, frame_index, row_index};

  for (genvar j = 0; j < 4; j++) begin : g_record
    assign measurement_record[j] = {1'b0, slot[j][22:20], group_index, slot[j][19:0]};
  end

  // The FIFO is written at every edge with the stall low.
  assign records_written = stall ? 3'd0 : stage6_measurements;

  // ==========================================================================
  // Record FIFO
  // ==========================================================================
  ewc_record_fifo u_record_fifo (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_enable        (scan_enable),
    .stall              (stall),
    .write_count        (stage6_count),
    .write_marker       (stage6_marker),
    .marker_record      (marker_record),
    .measurement_record (measurement_record),
    .rec_ready          (rec_ready),
    .rec_valid          (rec_valid),
    .rec_data           (rec_data),
    .level              (record_fifo_level)
  );

endmodule
