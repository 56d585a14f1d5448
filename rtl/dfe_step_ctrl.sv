// Step size control from windowed error statistics

module dfe_step_ctrl #(
  parameter int REGIONS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic init_clear,
  input  logic slot_start,
  input  logic [9:0] slot_position,
  input  logic error_valid,
  input  logic [10:0] error,
  input  logic cfg_step_auto,
  input  logic [3:0] cfg_step_fixed,
  input  logic [15:0] cfg_step_table,
  input  logic [15:0] cfg_thresh0,
  input  logic [15:0] cfg_thresh1,
  input  logic [15:0] cfg_thresh2,
  input  logic [17:0] cfg_region_offset,
  output logic [REGIONS-1:0][3:0] step_shift,
  output logic lock,
  output logic [1:0] step_class,
  output logic [15:0] err_metric
);

  // Slot controls and errors from the hub, registered on arrival
  logic local_clear;
  logic local_start;
  logic [9:0] local_position;
  logic local_error_valid;
  logic [10:0] local_error;

  // Window statistics
  logic [9:0] magnitude;
  logic [19:0] error_sum;
  logic [19:0] error_sum_next;
  logic [9:0] error_count;
  logic evaluate;
  logic window_done;
  logic last_class3;
  logic [1:0] window_class;
  logic [1:0] class_pending;
  logic lock_pending;

  // Class in force for the slot
  logic apply;
  logic [1:0] class_next;
  logic [3:0] table_shift;
  logic [REGIONS-1:0][4:0] region_shift;
  logic [REGIONS-1:0][3:0] requested_shift;
  logic [1:0] slot_step_auto;
  logic [1:0][3:0] slot_step_fixed;
  logic [1:0][15:0] slot_step_table;
  logic [1:0][17:0] slot_region_offset;

  // Shifts below the floor make the update loop unstable, so none is applied.
  // Above six regions (128 taps) the floor is 3 because in the acquisition study
  // of the model a shift of 2 never settles on the heavy-multipath channel at 192
  // taps. The loop gain with the FF taps of the quarter counted rises only about
  // 1.35 times from 128 to 192 taps and shows the trend alone.
  localparam logic [3:0] STEP_SHIFT_FLOOR = (REGIONS > 6) ? 4'd3 : 4'd2;

  // Register the inputs that cross from the hub. Every step below then runs
  // a cycle later than the slot start it follows, and the step shifts still
  // reach the slices before they load them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_clear <= 1'b0;
      local_start <= 1'b0;
      local_position <= 10'd0;
      local_error_valid <= 1'b0;
      local_error <= 11'd0;
    end else begin
      local_clear <= init_clear;
      local_start <= slot_start;
      local_position <= slot_position;
      local_error_valid <= error_valid;
      local_error <= error;
    end
  end

  // Delay the step settings by the two cycles between the sequencer's slot
  // start and the local one, so that they are sampled at the point where the
  // sequencer samples the other fields of CTRL. One write then takes effect in
  // one slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_step_auto <= '0;
      slot_step_fixed <= '0;
      slot_step_table <= '0;
      slot_region_offset <= '0;
    end else begin
      slot_step_auto <= {slot_step_auto[0], cfg_step_auto};
      slot_step_fixed <= {slot_step_fixed[0], cfg_step_fixed};
      slot_step_table <= {slot_step_table[0], cfg_step_table};
      slot_region_offset <= {slot_region_offset[0], cfg_region_offset};
    end
  end

  // Sum the error magnitudes of 1024 symbols
  assign magnitude = local_error[10] ? 10'(-local_error) : local_error[9:0];
  assign error_sum_next = error_sum + 20'(magnitude);

  always_comb begin
    if (err_metric >= cfg_thresh0) begin
      window_class = 2'd0;
    end else if (err_metric >= cfg_thresh1) begin
      window_class = 2'd1;
    end else if (err_metric >= cfg_thresh2) begin
      window_class = 2'd2;
    end else begin
      window_class = 2'd3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_sum <= 20'd0;
      error_count <= 10'd0;
      err_metric <= 16'd0;
      evaluate <= 1'b0;
      window_done <= 1'b0;
      last_class3 <= 1'b0;
      class_pending <= 2'd0;
      lock_pending <= 1'b0;
    end else if (local_clear) begin
      error_sum <= 20'd0;
      error_count <= 10'd0;
      err_metric <= 16'd0;
      evaluate <= 1'b0;
      window_done <= 1'b0;
      last_class3 <= 1'b0;
      class_pending <= 2'd0;
      lock_pending <= 1'b0;
    end else begin
      evaluate <= 1'b0;
      if (local_error_valid) begin
        error_count <= error_count + 10'd1;
        if (error_count == 10'h3ff) begin
          error_sum <= 20'd0;
          err_metric <= error_sum_next[19:4];
          evaluate <= 1'b1;
        end else begin
          error_sum <= error_sum_next;
        end
      end

      // Classify the window one cycle after it closes
      if (evaluate) begin
        class_pending <= window_class;
        lock_pending <= window_class == 2'd3 && last_class3;
        last_class3 <= window_class == 2'd3;
        window_done <= 1'b1;
      end
    end
  end

  // Apply the last window's class from slot 1024 (w + 1) + 8
  assign apply = window_done && local_position == 10'd8;
  assign class_next = apply ? class_pending : step_class;
  assign table_shift = slot_step_table[1][4*class_next +: 4];

  // Add region offsets, saturating at 15
  always_comb begin
    for (int region = 0; region < REGIONS; region++) begin
      region_shift[region] = 5'(table_shift) + 5'(slot_region_offset[1][2*region +: 2]);
    end
  end

  // Select the automatic or the fixed shift
  always_comb begin
    for (int region = 0; region < REGIONS; region++) begin
      if (slot_step_auto[1]) begin
        requested_shift[region] = region_shift[region][3:0] | {4{region_shift[region][4]}};
      end else begin
        requested_shift[region] = slot_step_fixed[1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_class <= 2'd0;
      lock <= 1'b0;
      step_shift <= '0;
    end else if (local_clear) begin
      step_class <= 2'd0;
      lock <= 1'b0;
    end else if (local_start) begin
      step_class <= class_next;
      if (apply) begin
        lock <= lock_pending;
      end
      for (int region = 0; region < REGIONS; region++) begin
        if (requested_shift[region] < STEP_SHIFT_FLOOR) begin
          step_shift[region] <= STEP_SHIFT_FLOOR;
        end else begin
          step_shift[region] <= requested_shift[region];
        end
      end
    end
  end

endmodule
