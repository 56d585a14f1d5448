// Feedback filter slice

module dfe_fb_slice #(
  parameter int SLICE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic init_clear,
  input  logic [3:0] history_in,
  output logic [3:0] history_out,
  input  logic slot_start,
  input  logic sram_men,
  input  logic sram_wen,
  input  logic sram_ren,
  input  logic [3:0] sram_addr,
  input  logic [1:0] sram_source,
  input  logic host_read,
  input  logic host_load,
  input  logic [3:0] host_sram,
  input  logic [3:0] host_word,
  input  logic [1:0] host_lane,
  output logic [15:0] host_rdata,
  input  logic update_enable,
  input  logic [1:0] quarter,
  input  logic snap_copy,
  input  logic [2:0] snap_word,
  input  logic [3:0] step_shift,
  input  logic leak_enable,
  input  logic [3:0] leak_shift,
  input  logic [10:0] update_error,
  output logic signed [23:0] partial_sum,
  output logic [15:0] tap1,
  input  logic bist_en,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [7:0] bist_addr,
  input  logic bist_pattern,
  input  logic bist_compare,
  input  logic bist_expect,
  input  logic bist_clear,
  output logic bist_fail
);

  localparam logic [1:0] SOURCE_RESULT0 = 2'd0;
  localparam logic [1:0] SOURCE_RESULT1 = 2'd1;
  localparam logic [1:0] SOURCE_SNAPSHOT = 2'd2;
  localparam int SRAM_INDEX = 2 + SLICE;
  localparam logic [15:0] DITHER_SEED = 16'hACE1 ^ (16'h1111 * 16'(SRAM_INDEX));

  // Sequencer controls, registered beside the slice
  logic local_start;
  logic local_clear;
  logic local_men;
  logic local_wen;
  logic local_ren;
  logic [3:0] local_addr;
  logic [1:0] local_source;
  logic local_host_read;
  logic local_host_load;
  logic [3:0] local_host_sram;
  logic [3:0] local_host_word;
  logic [1:0] local_host_lane;

  // Slot timing
  logic [3:0] slot_cycle;
  logic cycle12;
  logic param_load;
  logic operand_load;
  logic coefficient_load;
  logic product_load;
  logic sum_load;
  logic sum_first;
  logic filter_product;
  logic [2:0] update_step;
  logic quarter_load;

  // Slot parameters
  logic update_active;
  logic [1:0] update_quarter;
  logic snap_active;
  logic [2:0] snap_index;
  logic [3:0] step_active;
  logic leak_active;
  logic [3:0] leak_active_shift;
  logic [15:0] error_word;

  // Decision history and operands
  logic [32:0][3:0] history;
  logic [33:0][3:0] window;
  logic [3:0] operand_start;
  logic [3:0][3:0] operand_next;
  logic [3:0][3:0] operand;

  // Filter and update datapath
  logic [63:0] rdata;
  logic [2:0] data_word;
  logic [2:0] next_word;
  logic filter_select;
  logic bypass_select;
  logic bypass_half;
  logic [63:0] filter_word;
  logic [3:0][15:0] coefficient;
  logic signed [19:0] product [4];
  logic signed [21:0] word_sum;
  logic signed [23:0] accumulator;
  logic signed [23:0] accumulator_next;
  logic [1:0][63:0] quarter_word;
  logic signed [25:0] step [4];
  logic signed [24:0] base [4];
  logic signed [24:0] base_next [4];
  logic [3:0][15:0] rounded;
  logic [1:0][63:0] result_word;
  logic result_valid;
  logic [1:0] result_quarter;
  logic [15:0] dither;

  // SRAM port
  logic host_hit;
  logic [63:0] write_data;

  // Gated clocks
  logic history_clk;
  logic param_clk;
  logic operand_clk;
  logic coefficient_clk;
  logic product_clk;
  logic sum_clk;
  logic output_clk;
  logic quarter_clk;
  logic update_clk;
  logic host_clk;

  // Register the sequencer's controls, which cross from the hub. The whole
  // slot therefore runs one cycle behind the sequencer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_start <= 1'b0;
      local_clear <= 1'b0;
      local_men <= 1'b0;
      local_wen <= 1'b0;
      local_ren <= 1'b0;
      local_addr <= 4'd0;
      local_source <= SOURCE_RESULT0;
      local_host_read <= 1'b0;
      local_host_load <= 1'b0;
      local_host_sram <= 4'd0;
      local_host_word <= 4'd0;
      local_host_lane <= 2'd0;
    end else begin
      local_start <= slot_start;
      local_clear <= init_clear;
      local_men <= sram_men;
      local_wen <= sram_wen;
      local_ren <= sram_ren;
      local_addr <= sram_addr;
      local_source <= sram_source;
      local_host_read <= host_read;
      local_host_load <= host_load;
      local_host_sram <= host_sram;
      local_host_word <= host_word;
      local_host_lane <= host_lane;
    end
  end

  // Count slot cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= 4'd0;
      cycle12 <= 1'b0;
    end else begin
      if (local_start) begin
        slot_cycle <= 4'd1;
      end else if (slot_cycle == 4'd11) begin
        slot_cycle <= 4'd0;
      end else if (slot_cycle != 4'd0) begin
        slot_cycle <= slot_cycle + 4'd1;
      end
      cycle12 <= slot_cycle == 4'd11;
    end
  end

  // Stage strobes. The update runs in cycles 11 to 13, past the slot end, so
  // it carries its own strobe and never reads update_active there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_select <= 1'b0;
      filter_product <= 1'b0;
      sum_first <= 1'b0;
      update_step <= 3'd0;
    end else begin
      filter_select <= slot_cycle >= 4'd1 && slot_cycle <= 4'd8;
      filter_product <= filter_select;
      sum_first <= slot_cycle == 4'd4;
      update_step <= {update_step[1:0], update_active && slot_cycle == 4'd10};
    end
  end

  assign param_load = slot_cycle == 4'd1;
  assign coefficient_load = filter_select || (update_active && slot_cycle == 4'd10);
  assign operand_load = (slot_cycle >= 4'd2 && slot_cycle <= 4'd9) || (update_active && slot_cycle >= 4'd10);
  assign product_load = filter_product || update_step[0] || update_step[1];
  assign sum_load = slot_cycle >= 4'd4 || cycle12;
  assign quarter_load = (filter_select && (update_active || snap_active)) || update_step[0];

  // Hold the slot parameters
  dfe_clock_gate u_gate_param (
    .clk(clk),
    .enable(param_load),
    .test_enable(scan_en),
    .gated_clk(param_clk)
  );

  always_ff @(posedge param_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_active <= 1'b0;
      update_quarter <= 2'd0;
      snap_active <= 1'b0;
      snap_index <= 3'd0;
      step_active <= 4'd0;
      leak_active <= 1'b0;
      leak_active_shift <= 4'd0;
      error_word <= 16'd0;
    end else begin
      update_active <= update_enable;
      update_quarter <= quarter;
      snap_active <= snap_copy;
      snap_index <= snap_word;
      step_active <= step_shift;
      leak_active <= leak_enable;
      leak_active_shift <= leak_shift;
      error_word <= {{5{update_error[10]}}, update_error};
    end
  end

  // Shift the decision history
  dfe_clock_gate u_gate_history (
    .clk(clk),
    .enable(local_start | local_clear),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (local_clear) begin
      history <= '0;
    end else begin
      history[0] <= (SLICE == 0) ? history_in : window[0];
      for (int entry = 1; entry < 33; entry++) begin
        history[entry] <= history[entry-1];
      end
    end
  end

  assign window[33:1] = history;

  // Slice 0 multiplies tap 1 by zero, because the combiner resolves it by
  // look-ahead. A later slice keeps its own copy of the last entry of the
  // slice ahead, loaded from the entry before it in the same shift, so the
  // decision chain crosses the die from register to register.
  if (SLICE == 0) begin : g_first_entry
    assign window[0] = 4'd0;
  end else begin : g_head_entry
    logic [3:0] history_head;

    always_ff @(posedge history_clk or negedge rst_n) begin
      if (!rst_n) begin
        history_head <= 4'd0;
      end else if (local_clear) begin
        history_head <= 4'd0;
      end else begin
        history_head <= history_in;
      end
    end

    assign window[0] = history_head;
  end

  assign history_out = history[30];

  // Select word levels or update regressor
  always_comb begin
    if (slot_cycle <= 4'd9) begin
      operand_start = {slot_cycle[2:0] - 3'd2, 1'b0};
    end else begin
      operand_start = {update_quarter, slot_cycle[0], 1'b1};
    end
  end

  always_comb begin
    operand_next = '0;
    for (int start = 0; start < 16; start++) begin
      if (operand_start == 4'(start)) begin
        for (int lane = 0; lane < 4; lane++) begin
          operand_next[lane] = window[2*start + lane];
        end
      end
    end
  end

  dfe_clock_gate u_gate_operand (
    .clk(clk),
    .enable(operand_load),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
    end else begin
      operand <= operand_next;
    end
  end

  // Register the bypass selects a cycle early to keep the coefficient path short.
  assign data_word = slot_cycle[2:0] - 3'd2;
  assign next_word = slot_cycle[2:0] - 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_select <= 1'b0;
      bypass_half <= 1'b0;
    end else begin
      bypass_select <= result_valid && next_word[2:1] == result_quarter;
      bypass_half <= next_word[0];
    end
  end

  // Bypass the pending update words
  assign filter_word = bypass_select ? result_word[bypass_half] : rdata;

  // Register the coefficients or the error ahead of the multipliers
  dfe_clock_gate u_gate_coefficient (
    .clk(clk),
    .enable(coefficient_load),
    .test_enable(scan_en),
    .gated_clk(coefficient_clk)
  );

  always_ff @(posedge coefficient_clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient <= '0;
    end else if (filter_select) begin
      coefficient <= filter_word;
    end else begin
      coefficient <= {4{error_word}};
    end
  end

  // Multiply
  dfe_clock_gate u_gate_product (
    .clk(clk),
    .enable(product_load),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '{default: '0};
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        product[lane] <= 20'(signed'(coefficient[lane])) * 20'(signed'(operand[lane]));
      end
    end
  end

  // Sum the word, then accumulate the slice
  assign accumulator_next = (sum_first ? 24'sd0 : accumulator) + 24'(word_sum);

  dfe_clock_gate u_gate_sum (
    .clk(clk),
    .enable(sum_load),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_sum <= '0;
      accumulator <= '0;
    end else begin
      word_sum <= 22'(product[0]) + 22'(product[1]) + 22'(product[2]) + 22'(product[3]);
      accumulator <= accumulator_next;
    end
  end

  dfe_clock_gate u_gate_output (
    .clk(clk),
    .enable(cycle12),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= '0;
    end else begin
      partial_sum <= accumulator_next;
    end
  end

  // Hold tap 1 for the look-ahead
  if (SLICE == 0) begin : g_tap1
    logic tap1_clk;

    dfe_clock_gate u_gate_tap1 (
      .clk(clk),
      .enable((slot_cycle == 4'd2) | local_clear),
      .test_enable(scan_en),
      .gated_clk(tap1_clk)
    );

    always_ff @(posedge tap1_clk or negedge rst_n) begin
      if (!rst_n) begin
        tap1 <= 16'd0;
      end else if (local_clear) begin
        tap1 <= 16'd0;
      end else begin
        tap1 <= filter_word[15:0];
      end
    end
  end else begin : g_no_tap1
    assign tap1 = 16'd0;
  end

  // Keep quarter or snapshot words. The update takes the first quarter word
  // and then moves the second into its place.
  dfe_clock_gate u_gate_quarter (
    .clk(clk),
    .enable(quarter_load),
    .test_enable(scan_en),
    .gated_clk(quarter_clk)
  );

  always_ff @(posedge quarter_clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_word <= '0;
    end else if (update_step[0]) begin
      quarter_word[0] <= quarter_word[1];
    end else if (snap_active) begin
      if (data_word == snap_index) begin
        quarter_word[0] <= filter_word;
      end
    end else if (data_word[2:1] == update_quarter) begin
      quarter_word[data_word[0]] <= filter_word;
    end
  end

  // Update the quarter, one word per cycle: form the base, then add the
  // scaled gradient and round. The gradient e * H carries 13 fraction bits
  // below the 8 of the base, and the step shift takes 6 more. Shifting left
  // by 7 and then right by the step shift is the same, without an adder on
  // the shift amount.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign step[lane] = (26'(signed'(product[lane][14:0])) <<< 7) >>> step_active;

    dfe_coef_base u_base (
      .coefficient(quarter_word[0][16*lane +: 16]),
      .dither(dither[4*update_step[1] + lane +: 8]),
      .leak_enable(leak_active),
      .leak_shift(leak_active_shift),
      .base(base_next[lane])
    );

    dfe_coef_round u_round (
      .step(step[lane]),
      .base(base[lane]),
      .coefficient(rounded[lane])
    );
  end

  dfe_clock_gate u_gate_update (
    .clk(clk),
    .enable((|update_step) | local_clear),
    .test_enable(scan_en),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '{default: '0};
      result_word <= '0;
      result_valid <= 1'b0;
      result_quarter <= 2'd0;
      dither <= DITHER_SEED;
    end else if (local_clear) begin
      result_valid <= 1'b0;
      dither <= DITHER_SEED;
    end else begin
      if (update_step[0] || update_step[1]) begin
        base <= base_next;
      end
      if (update_step[1]) begin
        result_word[0] <= rounded;
      end
      if (update_step[2]) begin
        result_word[1] <= rounded;
      end

      // Switch the bypass to the new quarter before its first word is read,
      // and advance the dither after its last use
      if (update_step[1]) begin
        result_valid <= 1'b1;
        result_quarter <= update_quarter;
        dither <= dither[0] ? ((dither >> 1) ^ 16'hB400) : (dither >> 1);
      end
    end
  end

  // Drive the SRAM
  assign host_hit = local_host_read && local_host_sram == 4'(SRAM_INDEX);

  always_comb begin
    case (local_source)
      SOURCE_RESULT0: write_data = result_word[0];
      SOURCE_RESULT1: write_data = result_word[1];
      SOURCE_SNAPSHOT: write_data = quarter_word[0];
      default: write_data = 64'd0;
    endcase
  end

  dfe_sram_64x64 u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(local_men | host_hit),
    .wen(local_wen),
    .ren(local_ren | host_hit),
    .addr(host_hit ? {2'b00, local_host_word} : {2'b00, local_addr}),
    .din(write_data),
    .rdata(rdata),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  // Load zero for reads of another SRAM, because the core ORs all host lanes.
  dfe_clock_gate u_gate_host (
    .clk(clk),
    .enable(local_host_load),
    .test_enable(scan_en),
    .gated_clk(host_clk)
  );

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_rdata <= 16'd0;
    end else if (local_host_sram == 4'(SRAM_INDEX)) begin
      host_rdata <= rdata[16*local_host_lane +: 16];
    end else begin
      host_rdata <= 16'd0;
    end
  end

endmodule
