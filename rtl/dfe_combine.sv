// Partial sum combiner, tap 1 look-ahead and slicer

module dfe_combine #(
  parameter int FB_SLICES = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic init_clear,
  input  logic sums_ready,
  input  logic [1:0][30:0] ff_sum,
  input  logic [FB_SLICES-1:0][23:0] fb_sum,
  input  logic [15:0] tap1,
  input  logic tag_seg,
  input  logic tag_fld,
  input  logic tag_train,
  input  logic tag_train_high,
  input  logic tag_lock,
  input  logic tag_parity,
  input  logic slot_parity,
  output logic [3:0] history_level,
  output logic [10:0] update_error,
  output logic sym_write,
  output logic [9:0] sym_soft,
  output logic [2:0] sym_dec,
  output logic sym_seg,
  output logic sym_fld,
  output logic sym_lock,
  output logic sym_parity,
  output logic [10:0] sym_error
);

  localparam logic signed [33:0] ROUNDING = 34'sd8192;

  // Stage strobes
  logic stage15;
  logic stage16;
  logic stage17;
  logic stage18;
  logic stage19;

  // Partial sums and tags of the slot
  logic [1:0][30:0] ff_input;
  logic [FB_SLICES-1:0][23:0] fb_input;
  logic signed [15:0] tap1_input;
  logic train;
  logic train_high;
  logic slot_tag_parity;

  // Totals
  logic signed [26:0] fb_total_next;
  logic signed [31:0] ff_total;
  logic signed [26:0] fb_total;
  logic signed [18:0] tap1_multiple [4];
  logic signed [33:0] filter_total;

  // Candidates, one per level of the previous decision
  logic signed [33:0] candidate_sum [8];
  logic [7:0][19:0] candidate_raw;
  logic [7:0][9:0] candidate_soft;
  logic [7:0][2:0] candidate_dec;
  logic [7:0][10:0] candidate_error;
  logic [7:0][9:0] soft_next;
  logic [7:0][2:0] dec_next;
  logic [7:0][10:0] error_next;

  // Decisions by slot parity
  logic [1:0][3:0] level_history;
  logic [1:0][10:0] error_history;

  // Gated clocks
  logic input_clk;
  logic partial_clk;
  logic total_clk;
  logic offset_clk;
  logic slice_clk;
  logic decision_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage15 <= 1'b0;
      stage16 <= 1'b0;
      stage17 <= 1'b0;
      stage18 <= 1'b0;
      stage19 <= 1'b0;
      sym_write <= 1'b0;
    end else begin
      stage15 <= sums_ready;
      stage16 <= stage15;
      stage17 <= stage16;
      stage18 <= stage17;
      stage19 <= stage18;
      sym_write <= stage19;
    end
  end

  // Register the partial sums
  dfe_clock_gate u_gate_input (
    .clk(clk),
    .enable(sums_ready),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      ff_input <= '0;
      fb_input <= '0;
      tap1_input <= '0;
      train <= 1'b0;
      train_high <= 1'b0;
      slot_tag_parity <= 1'b0;
      sym_seg <= 1'b0;
      sym_fld <= 1'b0;
      sym_lock <= 1'b0;
    end else begin
      ff_input <= ff_sum;
      fb_input <= fb_sum;
      tap1_input <= tap1;
      train <= tag_train;
      train_high <= tag_train_high;
      slot_tag_parity <= tag_parity;
      sym_seg <= tag_seg;
      sym_fld <= tag_fld;
      sym_lock <= tag_lock;
    end
  end

  assign sym_parity = slot_tag_parity;

  // Sum slices and tap 1 multiples
  always_comb begin
    fb_total_next = '0;
    for (int slice = 0; slice < FB_SLICES; slice++) begin
      fb_total_next = fb_total_next + 27'(signed'(fb_input[slice]));
    end
  end

  dfe_clock_gate u_gate_partial (
    .clk(clk),
    .enable(stage15),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      ff_total <= '0;
      fb_total <= '0;
      tap1_multiple <= '{default: '0};
    end else begin
      ff_total <= 32'(signed'(ff_input[0])) + 32'(signed'(ff_input[1]));
      fb_total <= fb_total_next;
      tap1_multiple[0] <= 19'(tap1_input);
      tap1_multiple[1] <= 19'(tap1_input) + (19'(tap1_input) <<< 1);
      tap1_multiple[2] <= 19'(tap1_input) + (19'(tap1_input) <<< 2);
      tap1_multiple[3] <= (19'(tap1_input) <<< 3) - 19'(tap1_input);
    end
  end

  // Sum all taps but tap 1
  dfe_clock_gate u_gate_total (
    .clk(clk),
    .enable(stage16),
    .test_enable(scan_en),
    .gated_clk(total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_total <= '0;
    end else begin
      filter_total <= 34'(ff_total) + (34'(fb_total) <<< 5) + ROUNDING;
    end
  end

  // Form the eight candidates
  always_comb begin
    for (int level = 0; level < 4; level++) begin
      candidate_sum[3-level] = filter_total - (34'(tap1_multiple[level]) <<< 5);
      candidate_sum[4+level] = filter_total + (34'(tap1_multiple[level]) <<< 5);
    end
  end

  dfe_clock_gate u_gate_offset (
    .clk(clk),
    .enable(stage17),
    .test_enable(scan_en),
    .gated_clk(offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_raw <= '0;
    end else begin
      for (int code = 0; code < 8; code++) begin
        candidate_raw[code] <= candidate_sum[code][33:14];
      end
    end
  end

  // Round, slice and form errors
  always_comb begin
    for (int code = 0; code < 8; code++) begin
      logic [19:0] raw;
      logic [3:0] coarse;
      logic signed [10:0] reference;

      raw = candidate_raw[code];
      if (raw[19:9] == 11'h000 || raw[19:9] == 11'h7ff) begin
        soft_next[code] = raw[9:0];
      end else if (raw[19]) begin
        soft_next[code] = 10'h200;
      end else begin
        soft_next[code] = 10'h1ff;
      end

      coarse = soft_next[code][9:6];
      if (coarse[3] && !coarse[2]) begin
        dec_next[code] = 3'd0;
      end else if (!coarse[3] && coarse[2]) begin
        dec_next[code] = 3'd7;
      end else begin
        dec_next[code] = {~coarse[2], coarse[1:0]};
      end

      if (train) begin
        reference = train_high ? 11'sd160 : -11'sd160;
      end else begin
        reference = signed'({2'b00, dec_next[code], 6'd0}) - 11'sd224;
      end
      error_next[code] = reference - signed'({soft_next[code][9], soft_next[code]});
    end
  end

  dfe_clock_gate u_gate_slice (
    .clk(clk),
    .enable(stage18),
    .test_enable(scan_en),
    .gated_clk(slice_clk)
  );

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_soft <= '0;
      candidate_dec <= '0;
      candidate_error <= '0;
    end else begin
      candidate_soft <= soft_next;
      candidate_dec <= dec_next;
      candidate_error <= error_next;
    end
  end

  // Select by the previous decision. Decisions and errors are filed by slot
  // parity, because the slot two later may start before or after this one ends.
  dfe_clock_gate u_gate_decision (
    .clk(clk),
    .enable(stage19 | init_clear),
    .test_enable(scan_en),
    .gated_clk(decision_clk)
  );

  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_soft <= 10'd0;
      sym_dec <= 3'd0;
      sym_error <= 11'd0;
      level_history <= '0;
      error_history <= '0;
    end else if (init_clear) begin
      sym_dec <= 3'd0;
      level_history <= '0;
      error_history <= '0;
    end else begin
      sym_soft <= candidate_soft[sym_dec];
      sym_dec <= candidate_dec[sym_dec];
      sym_error <= candidate_error[sym_dec];
      level_history[slot_tag_parity] <= {candidate_dec[sym_dec], 1'b1} - 4'd8;
      error_history[slot_tag_parity] <= candidate_error[sym_dec];
    end
  end

  // Register the decision and error that the slot in progress needs, since
  // they cross to the slices in the arms
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_level <= 4'd0;
      update_error <= 11'd0;
    end else begin
      history_level <= level_history[slot_parity];
      update_error <= error_history[slot_parity];
    end
  end

endmodule
