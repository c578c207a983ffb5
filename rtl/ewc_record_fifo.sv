// ============================================================================
// ewc_record_fifo.sv: 16-record FIFO, five writes and one read
// ============================================================================

module ewc_record_fifo (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_enable,
  input  logic             stall,
  input  logic [2:0]       write_count,
  input  logic             write_marker,
  input  logic [31:0]      marker_record,
  input  logic [3:0][31:0] measurement_record,
  input  logic             rec_ready,
  output logic             rec_valid,
  output logic [31:0]      rec_data,
  output logic [4:0]       level
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0][31:0] storage;
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;

  // ==========================================================================
  // Write side
  // ==========================================================================
  // Entry k takes record (k - write_pointer) mod 8 of the cycle, which is the
  // marker if there is one, followed by the measurements. Entries k and k + 8
  // therefore share their data and differ only in their enables.
  logic [DEPTH-1:0]       entry_write;
  logic [DEPTH-1:0][31:0] entry_data;
  logic [DEPTH-1:0]       entry_clk;
  logic                   pointer_clk;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      logic [3:0] distance;
      logic [2:0] measurement;

      distance       = 4'(k) - write_pointer;
      measurement    = distance[2:0] - 3'(write_marker);
      entry_write[k] = (distance < 4'(write_count));
      if (write_marker && (distance[2:0] == 3'd0)) begin
        entry_data[k] = marker_record;
      end else begin
        entry_data[k] = measurement_record[measurement[1:0]];
      end
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [31:0] record;

    ewc_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (entry_write[k] & !stall),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      record <= entry_data[k];
    end

    assign storage[k] = record;
  end

  ewc_clock_gate u_gate_pointer (
    .clk         (clk),
    .enable      (!stall),
    .scan_enable (scan_enable),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(write_count);
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  // The output register counts in the level. It holds a record whenever the
  // storage does, so the storage never holds more than 15.
  logic output_valid;
  logic stored;
  logic taken;
  logic load;
  logic output_clk;

  assign rec_valid = reset_n & output_valid;
  assign stored    = (level > 5'(output_valid));
  assign taken     = rec_valid & rec_ready;
  assign load      = stored & (!output_valid | rec_ready);

  ewc_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (load),
    .scan_enable (scan_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rec_data <= storage[read_pointer];
  end

  // The output state and the level reach the ports, so a reset clears them
  // on the clock, and rec_valid takes the reset directly.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      read_pointer <= '0;
    end else begin
      output_valid <= load | (output_valid & !rec_ready);
      read_pointer <= read_pointer + 4'(load);
    end
  end

  // ==========================================================================
  // Level
  // ==========================================================================
  // The stall and rec_ready arrive late, so they only select among sums that
  // are formed from registers.
  logic [4:0] level_added;
  logic [4:0] level_added_less;
  logic [4:0] level_less;

  assign level_added      = level + 5'(write_count);
  assign level_added_less = level_added - 5'd1;
  assign level_less       = level - 5'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      level <= '0;
    end else begin
      case ({stall, taken})
        2'b00: level <= level_added;
        2'b01: level <= level_added_less;
        2'b10: level <= level;
        default: level <= level_less;
      endcase
    end
  end

endmodule
