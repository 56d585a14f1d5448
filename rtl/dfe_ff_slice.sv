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

  // Slot timing
  logic [3:0] slot_cycle;
  logic cycle12;
  logic cycle13;
  logic param_load;
  logic operand_load;
  logic filter_sum;
  logic update_product;
  logic update_base;
  logic update_result;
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
  logic [3:0][15:0] multiplicand;
  logic signed [20:0] product_high [4];
  logic signed [20:0] product_low [4];
  logic signed [25:0] term [4];
  logic signed [27:0] word_sum;
  logic signed [30:0] accumulator;
  logic signed [30:0] accumulator_next;
  logic [1:0][63:0] quarter_word;
  logic signed [20:0] gradient [4];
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
  logic delay_clk;
  logic param_clk;
  logic operand_clk;
  logic product_clk;
  logic sum_clk;
  logic output_clk;
  logic quarter_clk;
  logic update_clk;
  logic host_clk;

  // Count slot cycles and update tail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= 4'd0;
      cycle12 <= 1'b0;
      cycle13 <= 1'b0;
    end else begin
      if (slot_start) begin
        slot_cycle <= 4'd1;
      end else if (slot_cycle == 4'd11) begin
        slot_cycle <= 4'd0;
      end else if (slot_cycle != 4'd0) begin
        slot_cycle <= slot_cycle + 4'd1;
      end
      cycle12 <= slot_cycle == 4'd11;
      cycle13 <= cycle12;
    end
  end

  assign param_load = slot_cycle == 4'd1;
  assign operand_load = (slot_cycle >= 4'd1 && slot_cycle <= 4'd8) || (update_active && (slot_cycle == 4'd9 || slot_cycle == 4'd10));
  assign filter_sum = slot_cycle >= 4'd3 && slot_cycle <= 4'd11;
  assign update_product = update_active && (slot_cycle == 4'd10 || slot_cycle == 4'd11);
  assign update_base = update_active && (slot_cycle == 4'd11 || cycle12);
  assign update_result = update_active && (cycle12 || cycle13);
  assign quarter_load = filter_select && (update_active || snap_active);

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
      error_negated <= 16'd0;
    end else begin
      update_active <= update_enable;
      update_quarter <= quarter;
      snap_active <= snap_copy;
      snap_index <= snap_word;
      step_active <= step_shift;
      leak_active <= leak_enable;
      leak_active_shift <= leak_shift;
      error_word <= {{5{update_error[10]}}, update_error};
      error_negated <= 16'd0 - {{5{update_error[10]}}, update_error};
    end
  end

  // Shift the pair in
  dfe_clock_gate u_gate_delay (
    .clk(clk),
    .enable(shift_pair | init_clear),
    .test_enable(scan_en),
    .gated_clk(delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_line <= '0;
    end else if (init_clear) begin
      delay_line <= '0;
    end else begin
      delay_line[0] <= sample_in[0];
      delay_line[1] <= sample_in[1];
      for (int entry = 2; entry < 20; entry++) begin
        delay_line[entry] <= delay_line[entry-2];
      end
    end
  end

  assign sample_out[0] = delay_line[14];
  assign sample_out[1] = delay_line[15];

  // Select word samples or update regressor
  always_comb begin
    if (slot_cycle <= 4'd8) begin
      operand_base = slot_cycle - 4'd1;
    end else begin
      operand_base = {1'b0, update_quarter, 1'b0} + slot_cycle - 4'd7;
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

  // Register the operand selects a cycle early to keep the multiplier path short.
  assign data_word = slot_cycle[2:0] - 3'd2;
  assign next_word = slot_cycle[2:0] - 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_select <= 1'b0;
      bypass_select <= 1'b0;
      bypass_half <= 1'b0;
    end else begin
      filter_select <= slot_cycle >= 4'd1 && slot_cycle <= 4'd8;
      bypass_select <= result_valid && next_word[2:1] == result_quarter;
      bypass_half <= next_word[0];
    end
  end

  // Bypass the pending update words
  assign filter_word = bypass_select ? result_word[bypass_half] : rdata;

  // Multiply coefficients or the error
  always_comb begin
    if (filter_select) begin
      multiplicand = filter_word;
    end else begin
      multiplicand[0] = error_word;
      multiplicand[1] = error_negated;
      multiplicand[2] = error_word;
      multiplicand[3] = error_negated;
    end
  end

  dfe_clock_gate u_gate_product (
    .clk(clk),
    .enable(filter_select | update_product),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  // Split each sample into a signed high and an unsigned low part, so that
  // the multiplier spans two stages.
  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_high <= '{default: '0};
      product_low <= '{default: '0};
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        product_high[lane] <= 21'(signed'(multiplicand[lane])) * 21'(signed'(operand[lane][9:5]));
        product_low[lane] <= 21'(signed'(multiplicand[lane])) * 21'(signed'({1'b0, operand[lane][4:0]}));
      end
    end
  end

  // Join the product halves
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      term[lane] = (26'(product_high[lane]) <<< 5) + 26'(product_low[lane]);
    end
  end

  // Sum the word and accumulate
  assign accumulator_next = (slot_cycle == 4'd4 ? 31'sd0 : accumulator) + 31'(word_sum);

  dfe_clock_gate u_gate_sum (
    .clk(clk),
    .enable(filter_sum),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_sum <= '0;
      accumulator <= '0;
    end else begin
      word_sum <= 28'(term[0]) - 28'(term[1]) + 28'(term[2]) - 28'(term[3]);
      accumulator <= accumulator_next;
    end
  end

  dfe_clock_gate u_gate_output (
    .clk(clk),
    .enable(slot_cycle == 4'd11),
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

  // Keep quarter or snapshot words
  dfe_clock_gate u_gate_quarter (
    .clk(clk),
    .enable(quarter_load),
    .test_enable(scan_en),
    .gated_clk(quarter_clk)
  );

  always_ff @(posedge quarter_clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_word <= '0;
    end else if (snap_active) begin
      if (data_word == snap_index) begin
        quarter_word[0] <= filter_word;
      end
    end else if (data_word[2:1] == update_quarter) begin
      quarter_word[data_word[0]] <= filter_word;
    end
  end

  // Update the quarter
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    dfe_coef_base u_base (
      .coefficient(quarter_word[cycle12][16*lane +: 16]),
      .dither(dither[4*cycle12 + lane +: 8]),
      .leak_enable(leak_active),
      .leak_shift(leak_active_shift),
      .base(base_next[lane])
    );

    dfe_coef_round #(
      .GRADIENT_WIDTH(21),
      .GRADIENT_SCALE(8)
    ) u_round (
      .gradient(gradient[lane]),
      .base(base[lane]),
      .step_shift(step_active),
      .coefficient(rounded[lane])
    );
  end

  dfe_clock_gate u_gate_update (
    .clk(clk),
    .enable(update_base | update_result | init_clear),
    .test_enable(scan_en),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      gradient <= '{default: '0};
      base <= '{default: '0};
      result_word <= '0;
      result_valid <= 1'b0;
      result_quarter <= 2'd0;
      dither <= DITHER_SEED;
    end else if (init_clear) begin
      result_valid <= 1'b0;
      dither <= DITHER_SEED;
    end else begin
      if (update_base) begin
        for (int lane = 0; lane < 4; lane++) begin
          gradient[lane] <= term[lane][20:0];
        end
        base <= base_next;
      end
      if (update_result) begin
        result_word[cycle13] <= rounded;
      end
      if (update_result && cycle12) begin
        result_valid <= 1'b1;
        result_quarter <= update_quarter;
        dither <= dither[0] ? ((dither >> 1) ^ 16'hB400) : (dither >> 1);
      end
    end
  end

  // Drive the SRAM
  assign host_hit = host_read && host_sram == 4'(SLICE);

  always_comb begin
    case (sram_source)
      SOURCE_RESULT0: write_data = result_word[0];
      SOURCE_RESULT1: write_data = result_word[1];
      SOURCE_SNAPSHOT: write_data = quarter_word[0];
      default: write_data = (SLICE == 0 && sram_addr[2:0] == 3'd4) ? UNITY_WORD : 64'd0;
    endcase
  end

  dfe_sram_64x64 u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .men(sram_men | host_hit),
    .wen(sram_wen),
    .ren(sram_ren | host_hit),
    .addr(host_hit ? {2'b00, host_word} : {2'b00, sram_addr}),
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
    .enable(host_load),
    .test_enable(scan_en),
    .gated_clk(host_clk)
  );

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_rdata <= 16'd0;
    end else if (host_sram == 4'(SLICE)) begin
      host_rdata <= rdata[16*host_lane +: 16];
    end else begin
      host_rdata <= 16'd0;
    end
  end

endmodule
