// Feedforward filter slice

module dfe_ff_slice #(
  parameter int SLICE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic init_clear,
  input  logic shift_pair,
  input  logic [1:0][19:0] sample_in,
  output logic [1:0][19:0] sample_out,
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
  output logic signed [30:0] partial_sum,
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
  localparam logic [63:0] UNITY_WORD = 64'h0000_4000_0000_0000;
  localparam logic [15:0] DITHER_SEED = 16'hACE1 ^ (16'h1111 * 16'(SLICE));

  // Sequencer controls, registered beside the slice
  logic local_shift;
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
  logic [3:0] update_step;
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
  logic [15:0] error_negated;

  // Delay line and operands
  logic [1:0][19:0] sample_hold;
  logic [19:0][19:0] delay_line;
  logic [3:0] operand_base;
  logic [19:0] operand_first;
  logic [19:0] operand_second;
  logic [3:0][9:0] operand;

  // Filter and update datapath
  logic [63:0] rdata;
  logic [2:0] data_word;
  logic [2:0] next_word;
  logic filter_select;
  logic bypass_select;
  logic bypass_half;
  logic [63:0] filter_word;
  logic [3:0][15:0] coefficient;
  logic signed [20:0] product_high [4];
  logic signed [20:0] product_low [4];
  logic signed [25:0] term [4];
  logic signed [22:0] high_sum;
  logic signed [22:0] low_sum;
  logic signed [30:0] accumulator;
  logic signed [30:0] accumulator_next;
  logic [1:0][63:0] quarter_word;
  logic signed [22:0] step [4];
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
  logic hold_clk;
  logic delay_clk;
  logic param_clk;
  logic operand_clk;
  logic coefficient_clk;
  logic product_clk;
  logic sum_clk;
  logic output_clk;
  logic quarter_clk;
  logic update_clk;
  logic host_clk;

  // Register the sequencer's controls, as the feedback slices in the arms
  // must. The slot therefore runs one cycle behind the sequencer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_shift <= 1'b0;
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
      local_shift <= shift_pair;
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

  // Stage strobes. The update runs in cycles 11 to 14, past the slot end, so
  // it carries its own strobe and never reads update_active there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_select <= 1'b0;
      filter_product <= 1'b0;
      sum_first <= 1'b0;
      update_step <= 4'd0;
    end else begin
      filter_select <= slot_cycle >= 4'd1 && slot_cycle <= 4'd8;
      filter_product <= filter_select;
      sum_first <= slot_cycle == 4'd4;
      update_step <= {update_step[2:0], update_active && slot_cycle == 4'd10};
    end
  end

  assign param_load = slot_cycle == 4'd1;
  assign coefficient_load = filter_select || (update_active && slot_cycle == 4'd10);
  assign operand_load = (slot_cycle >= 4'd2 && slot_cycle <= 4'd9) || (update_active && slot_cycle >= 4'd10);
  assign product_load = filter_product || update_step[0] || update_step[1];
  assign sum_load = slot_cycle >= 4'd4 || cycle12;
  assign quarter_load = (filter_select && (update_active || snap_active)) || update_step[1];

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

  assign error_negated = 16'd0 - error_word;

  // Hold the pair that the slot takes, and shift it in a cycle later with the
  // other controls. A later slice loads from the slice before it, whose delay
  // line clears a cycle behind the sequencer, so it clears its hold with that
  // line to keep a first slot right after the pass from taking old samples.
  localparam bit CLEAR_HOLD = SLICE != 0;

  dfe_clock_gate u_gate_hold (
    .clk(clk),
    .enable(shift_pair | (CLEAR_HOLD & local_clear)),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_hold <= '0;
    end else if (CLEAR_HOLD && local_clear) begin
      sample_hold <= '0;
    end else begin
      sample_hold <= sample_in;
    end
  end

  dfe_clock_gate u_gate_delay (
    .clk(clk),
    .enable(local_shift | local_clear),
    .test_enable(scan_en),
    .gated_clk(delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_line <= '0;
    end else if (local_clear) begin
      delay_line <= '0;
    end else begin
      delay_line[0] <= sample_hold[0];
      delay_line[1] <= sample_hold[1];
      for (int entry = 2; entry < 20; entry++) begin
        delay_line[entry] <= delay_line[entry-2];
      end
    end
  end

  assign sample_out[0] = delay_line[14];
  assign sample_out[1] = delay_line[15];

  // Select word samples or update regressor
  always_comb begin
    if (slot_cycle <= 4'd9) begin
      operand_base = slot_cycle - 4'd2;
    end else begin
      operand_base = {1'b0, update_quarter, 1'b0} + slot_cycle - 4'd8;
    end
  end

  always_comb begin
    operand_first = '0;
    operand_second = '0;
    for (int pair = 0; pair < 10; pair++) begin
      if (operand_base == 4'(pair)) begin
        operand_first = delay_line[2*pair];
        operand_second = delay_line[2*pair+1];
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
      operand[0] <= operand_first[19:10];
      operand[1] <= operand_first[9:0];
      operand[2] <= operand_second[19:10];
      operand[3] <= operand_second[9:0];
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
      coefficient <= {error_negated, error_word, error_negated, error_word};
    end
  end

  dfe_clock_gate u_gate_product (
    .clk(clk),
    .enable(product_load),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  // Split each sample into a signed high and an unsigned low part, so that
  // the products stay narrow and are joined in the next stage.
  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_high <= '{default: '0};
      product_low <= '{default: '0};
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        product_high[lane] <= 21'(signed'(coefficient[lane])) * 21'(signed'(operand[lane][9:5]));
        product_low[lane] <= 21'(signed'(coefficient[lane])) * 21'(signed'({1'b0, operand[lane][4:0]}));
      end
    end
  end

  // Join the product halves of the update
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      term[lane] = (26'(product_high[lane]) <<< 5) + 26'(product_low[lane]);
    end
  end

  // Sum the high and the low halves of the word apart, then join them as
  // the slice accumulates
  assign accumulator_next = (sum_first ? 31'sd0 : accumulator) + (31'(high_sum) <<< 5) + 31'(low_sum);

  dfe_clock_gate u_gate_sum (
    .clk(clk),
    .enable(sum_load),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_sum <= '0;
      low_sum <= '0;
      accumulator <= '0;
    end else begin
      high_sum <= 23'(product_high[0]) - 23'(product_high[1]) + 23'(product_high[2]) - 23'(product_high[3]);
      low_sum <= 23'(product_low[0]) - 23'(product_low[1]) + 23'(product_low[2]) - 23'(product_low[3]);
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
    end else if (update_step[1]) begin
      quarter_word[0] <= quarter_word[1];
    end else if (snap_active) begin
      if (data_word == snap_index) begin
        quarter_word[0] <= filter_word;
      end
    end else if (data_word[2:1] == update_quarter) begin
      quarter_word[data_word[0]] <= filter_word;
    end
  end

  // Update the quarter, one word per cycle: scale the gradient and form the
  // base, then round
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    dfe_coef_base u_base (
      .coefficient(quarter_word[0][16*lane +: 16]),
      .dither(dither[4*update_step[2] + lane +: 8]),
      .leak_enable(leak_active),
      .leak_shift(leak_active_shift),
      .base(base_next[lane])
    );

    dfe_coef_round u_round (
      .step(26'(step[lane])),
      .base(base[lane]),
      .coefficient(rounded[lane])
    );
  end

  dfe_clock_gate u_gate_update (
    .clk(clk),
    .enable((|update_step[3:1]) | local_clear),
    .test_enable(scan_en),
    .gated_clk(update_clk)
  );

  // The gradient e * x carries 8 fraction bits below the 8 of the base, and
  // the step shift takes 6 more. Shifting left by 2 and then right by the step
  // shift is the same, without an adder on the shift amount.
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '{default: '0};
      base <= '{default: '0};
      result_word <= '0;
      result_valid <= 1'b0;
      result_quarter <= 2'd0;
      dither <= DITHER_SEED;
    end else if (local_clear) begin
      result_valid <= 1'b0;
      dither <= DITHER_SEED;
    end else begin
      if (update_step[1] || update_step[2]) begin
        for (int lane = 0; lane < 4; lane++) begin
          step[lane] <= (23'(signed'(term[lane][20:0])) <<< 2) >>> step_active;
        end
        base <= base_next;
      end
      if (update_step[2]) begin
        result_word[0] <= rounded;
      end
      if (update_step[3]) begin
        result_word[1] <= rounded;
      end

      // Switch the bypass to the new quarter before its first word is read
      if (update_step[1]) begin
        result_valid <= 1'b1;
        result_quarter <= update_quarter;
      end
      if (update_step[2]) begin
        dither <= dither[0] ? ((dither >> 1) ^ 16'hB400) : (dither >> 1);
      end
    end
  end

  // Drive the SRAM
  assign host_hit = local_host_read && local_host_sram == 4'(SLICE);

  always_comb begin
    case (local_source)
      SOURCE_RESULT0: write_data = result_word[0];
      SOURCE_RESULT1: write_data = result_word[1];
      SOURCE_SNAPSHOT: write_data = quarter_word[0];
      default: write_data = (SLICE == 0 && local_addr[2:0] == 3'd4) ? UNITY_WORD : 64'd0;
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
    end else if (local_host_sram == 4'(SLICE)) begin
      host_rdata <= rdata[16*local_host_lane +: 16];
    end else begin
      host_rdata <= 16'd0;
    end
  end

endmodule
