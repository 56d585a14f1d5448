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

  // Slot timing
  logic [3:0] slot_cycle;
  logic cycle12;
  logic param_load;
  logic operand_load;
  logic filter_sum;
  logic update_product;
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
  logic [3:0][15:0] multiplicand;
  logic signed [19:0] product [4];
  logic signed [23:0] accumulator;
  logic signed [23:0] accumulator_next;
  logic [1:0][63:0] quarter_word;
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
    end else begin
      if (slot_start) begin
        slot_cycle <= 4'd1;
      end else if (slot_cycle == 4'd11) begin
        slot_cycle <= 4'd0;
      end else if (slot_cycle != 4'd0) begin
        slot_cycle <= slot_cycle + 4'd1;
      end
      cycle12 <= slot_cycle == 4'd11;
    end
  end

  assign param_load = slot_cycle == 4'd1;
  assign operand_load = (slot_cycle >= 4'd1 && slot_cycle <= 4'd8) || (update_active && (slot_cycle == 4'd9 || slot_cycle == 4'd10));
  assign filter_sum = slot_cycle >= 4'd3 && slot_cycle <= 4'd10;
  assign update_product = update_active && (slot_cycle == 4'd10 || slot_cycle == 4'd11);
  assign update_result = update_active && (slot_cycle == 4'd11 || cycle12);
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
    .enable(slot_start | init_clear),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (init_clear) begin
      history <= '0;
    end else begin
      history[0] <= history_in;
      for (int entry = 1; entry < 33; entry++) begin
        history[entry] <= history[entry-1];
      end
    end
  end

  assign history_out = history[31];

  // Slice 0 multiplies tap 1 by zero, because the combiner resolves it by look-ahead.
  assign window[0] = (SLICE == 0) ? 4'd0 : history_in;
  assign window[33:1] = history;

  // Select word levels or update regressor
  always_comb begin
    if (slot_cycle <= 4'd8) begin
      operand_start = {slot_cycle[2:0] - 3'd1, 1'b0};
    end else begin
      operand_start = {update_quarter, ~slot_cycle[0], 1'b1};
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
      multiplicand = {4{error_word}};
    end
  end

  dfe_clock_gate u_gate_product (
    .clk(clk),
    .enable(filter_select | update_product),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '{default: '0};
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        product[lane] <= 20'(signed'(multiplicand[lane])) * 20'(signed'(operand[lane]));
      end
    end
  end

  // Accumulate the slice
  assign accumulator_next = (slot_cycle == 4'd3 ? 24'sd0 : accumulator) + 24'(product[0]) + 24'(product[1]) + 24'(product[2]) + 24'(product[3]);

  dfe_clock_gate u_gate_sum (
    .clk(clk),
    .enable(filter_sum),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator_next;
    end
  end

  dfe_clock_gate u_gate_output (
    .clk(clk),
    .enable(slot_cycle == 4'd10),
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
      .enable((slot_cycle == 4'd2) | init_clear),
      .test_enable(scan_en),
      .gated_clk(tap1_clk)
    );

    always_ff @(posedge tap1_clk or negedge rst_n) begin
      if (!rst_n) begin
        tap1 <= 16'd0;
      end else if (init_clear) begin
        tap1 <= 16'd0;
      end else begin
        tap1 <= filter_word[15:0];
      end
    end
  end else begin : g_no_tap1
    assign tap1 = 16'd0;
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
      .coefficient(quarter_word[slot_cycle[0]][16*lane +: 16]),
      .dither(dither[4*slot_cycle[0] + lane +: 8]),
      .leak_enable(leak_active),
      .leak_shift(leak_active_shift),
      .base(base_next[lane])
    );

    dfe_coef_round #(
      .GRADIENT_WIDTH(15),
      .GRADIENT_SCALE(13)
    ) u_round (
      .gradient(product[lane][14:0]),
      .base(base[lane]),
      .step_shift(step_active),
      .coefficient(rounded[lane])
    );
  end

  dfe_clock_gate u_gate_update (
    .clk(clk),
    .enable(update_product | update_result | init_clear),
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
    end else if (init_clear) begin
      result_valid <= 1'b0;
      dither <= DITHER_SEED;
    end else begin
      if (update_product) begin
        base <= base_next;
      end
      if (update_result) begin
        result_word[cycle12] <= rounded;
      end
      if (update_result && !cycle12) begin
        result_valid <= 1'b1;
        result_quarter <= update_quarter;
        dither <= dither[0] ? ((dither >> 1) ^ 16'hB400) : (dither >> 1);
      end
    end
  end

  // Drive the SRAM
  assign host_hit = host_read && host_sram == 4'(SRAM_INDEX);

  always_comb begin
    case (sram_source)
      SOURCE_RESULT0: write_data = result_word[0];
      SOURCE_RESULT1: write_data = result_word[1];
      SOURCE_SNAPSHOT: write_data = quarter_word[0];
      default: write_data = 64'd0;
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
    end else if (host_sram == 4'(SRAM_INDEX)) begin
      host_rdata <= rdata[16*host_lane +: 16];
    end else begin
      host_rdata <= 16'd0;
    end
  end

endmodule
