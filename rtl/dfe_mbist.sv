// Memory BIST controller, March C-

module dfe_mbist #(
  parameter int SRAMS = 9
) (
  input  logic clk_core,
  input  logic rst_n,
  input  logic bist_mode_sync,
  input  logic datapath_idle,
  output logic bist_hold,
  output logic bist_restart,
  output logic bist_en,
  output logic bist_men,
  output logic bist_wen,
  output logic bist_ren,
  output logic [7:0] bist_addr,
  output logic bist_pattern,
  output logic bist_compare,
  output logic bist_expect,
  output logic bist_clear,
  input  logic [SRAMS-1:0] collar_fail,
  output logic bist_active,
  output logic bist_done,
  output logic bist_fail,
  output logic [15:0] bist_fail_map
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENTER,
    MARCH,
    FLUSH,
    DONE,
    LEAVE
  } state_t;

  state_t state;
  logic local_idle;
  logic [SRAMS-1:0] local_fail;
  logic [2:0] guard_count;
  logic [2:0] element;
  logic [7:0] address;
  logic phase;
  logic down;
  logic op_read;
  logic op_write;
  logic op_last;
  logic address_last;
  logic march_end;
  logic read_delayed;
  logic expect_delayed;
  logic done;
  logic fail;
  logic [15:0] fail_map;

  // Decode the March C- element. Element 0 writes, 1 to 4 read and then
  // write each address, 5 reads, and elements 3 and 4 run down.
  assign down = (element == 3'd3) | (element == 3'd4);
  assign op_read = (element != 3'd0) & ~phase;
  assign op_write = (element == 3'd0) | ((element != 3'd5) & phase);
  assign op_last = (element == 3'd0) | (element == 3'd5) | phase;
  assign address_last = down ? (address == 8'd0) : (address == 8'd255);
  assign march_end = (element == 3'd5) & address_last;

  // Register the sequencer's idle flag and the collars' fail flags, which
  // cross from the hub and the other arm
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      local_idle <= 1'b0;
      local_fail <= '0;
    end else begin
      local_idle <= datapath_idle;
      local_fail <= collar_fail;
    end
  end

  // Map collars to register bits, capture SRAM on bit 15
  always_comb begin
    fail_map = '0;
    fail_map[SRAMS-2:0] = local_fail[SRAMS-2:0];
    fail_map[15] = local_fail[SRAMS-1];
  end

  // Sequence the test. Every SRAM stays idle for a cycle on each side of a
  // change of bist_en, as the SRAM datasheet requires. The idle flag comes
  // back two cycles after the hold reaches the sequencer, so it counts only
  // from the fourth cycle of the drain, when it can no longer be the flag of
  // an earlier hold.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      guard_count <= '0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
      bist_hold <= 1'b0;
      bist_restart <= 1'b0;
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_pattern <= 1'b0;
      bist_clear <= 1'b1;
      bist_active <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      bist_fail_map <= '0;
    end else begin
      bist_restart <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      case (state)
        IDLE: begin
          if (bist_mode_sync) begin
            bist_hold <= 1'b1;
            bist_active <= 1'b1;
            done <= 1'b0;
            fail <= 1'b0;
            bist_fail_map <= '0;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!bist_mode_sync) begin
            bist_active <= 1'b0;
            guard_count <= '0;
            state <= LEAVE;
          end else if (guard_count != 3'd3) begin
            guard_count <= guard_count + 3'd1;
          end else if (local_idle) begin
            guard_count <= '0;
            state <= ENTER;
          end
        end
        ENTER: begin
          guard_count <= guard_count + 3'd1;
          element <= '0;
          address <= '0;
          phase <= 1'b0;
          if (!bist_mode_sync) begin
            bist_active <= 1'b0;
            guard_count <= '0;
            state <= LEAVE;
          end else if (guard_count == 3'd0) begin
            bist_en <= 1'b1;
          end else if (guard_count == 3'd2) begin
            bist_clear <= 1'b0;
            state <= MARCH;
          end
        end
        MARCH: begin
          guard_count <= '0;
          if (!bist_mode_sync) begin
            bist_active <= 1'b0;
            state <= LEAVE;
          end else begin
            bist_men <= 1'b1;
            bist_wen <= op_write;
            bist_ren <= op_read;
            bist_addr <= address;
            bist_pattern <= op_write ? element[0] : ~element[0];
            if (!op_last) begin
              phase <= 1'b1;
            end else begin
              phase <= 1'b0;
              if (march_end) begin
                state <= FLUSH;
              end else if (address_last) begin
                element <= element + 3'd1;
                address <= ((element == 3'd2) | (element == 3'd3)) ? 8'd255 : 8'd0;
              end else begin
                address <= down ? address - 8'd1 : address + 8'd1;
              end
            end
          end
        end
        // Wait for the last compare to reach the collars and its flag to come back
        FLUSH: begin
          guard_count <= guard_count + 3'd1;
          if (guard_count == 3'd5) begin
            bist_active <= 1'b0;
            done <= 1'b1;
            fail <= |local_fail;
            bist_fail_map <= fail_map;
            state <= DONE;
          end
        end
        // Clear the result on the way out, so that the pads stay low from the
        // start of a following run; the register file keeps its own copy
        DONE: begin
          guard_count <= '0;
          if (!bist_mode_sync) begin
            done <= 1'b0;
            fail <= 1'b0;
            state <= LEAVE;
          end
        end
        LEAVE: begin
          guard_count <= guard_count + 3'd1;
          if (guard_count == 3'd0) begin
            bist_en <= 1'b0;
          end else if (guard_count == 3'd3) begin
            guard_count <= '0;
            bist_hold <= 1'b0;
            bist_restart <= 1'b1;
            bist_clear <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Compare each read two cycles after it is issued
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_delayed <= 1'b0;
      expect_delayed <= 1'b0;
      bist_compare <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      read_delayed <= bist_ren;
      expect_delayed <= bist_pattern;
      bist_compare <= read_delayed;
      bist_expect <= expect_delayed;
    end
  end

  // Drive the pads only in BIST mode
  assign bist_done = bist_mode_sync & done;
  assign bist_fail = bist_mode_sync & fail;

endmodule
