// Slot sequencer

module dfe_sequencer (
  input  logic clk,
  input  logic rst_n,
  input  logic pair_valid,
  input  logic pair_seg,
  input  logic pair_fld,
  output logic pair_take,
  input  logic out_room,
  input  logic cfg_adapt_en,
  input  logic cfg_train_en,
  input  logic cfg_leak_en,
  input  logic [3:0] cfg_leak_shift,
  input  logic [15:0] cfg_snap_at,
  input  logic restart_pulse,
  input  logic snap_arm_pulse,
  input  logic bist_hold,
  input  logic bist_restart,
  output logic datapath_idle,
  input  logic capture_idle,
  input  logic lock,
  input  logic mem_req,
  input  logic mem_capture,
  input  logic [3:0] mem_sram,
  input  logic [7:0] mem_word,
  input  logic [1:0] mem_lane,
  input  logic [15:0] host_rdata,
  output logic mem_ack,
  output logic [15:0] mem_rdata,
  output logic mem_refused,
  output logic shift_pair,
  output logic slot_start,
  output logic init_clear,
  output logic [15:0] slot_index,
  output logic sram_men,
  output logic sram_wen,
  output logic sram_ren,
  output logic [3:0] sram_addr,
  output logic [1:0] sram_source,
  output logic host_read,
  output logic host_load,
  output logic host_capture,
  output logic [3:0] host_sram,
  output logic [7:0] host_word,
  output logic [1:0] host_lane,
  output logic update_enable,
  output logic leak_enable,
  output logic [3:0] leak_shift,
  output logic [1:0] quarter,
  output logic snap_copy,
  output logic [2:0] snap_word,
  output logic sums_ready,
  output logic tag_seg,
  output logic tag_fld,
  output logic tag_train,
  output logic tag_train_high,
  output logic tag_lock,
  output logic tag_parity,
  output logic st_snap_busy,
  output logic st_init_busy,
  output logic st_running,
  output logic [15:0] st_symbol_count,
  output logic [15:0] st_snap_symbol
);

  localparam logic [1:0] SOURCE_RESULT0 = 2'd0;
  localparam logic [1:0] SOURCE_RESULT1 = 2'd1;
  localparam logic [1:0] SOURCE_SNAPSHOT = 2'd2;
  localparam logic [1:0] SOURCE_START = 2'd3;
  localparam logic [4:0] DRAIN_CYCLES = 5'd23;

  typedef enum logic [1:0] {
    MODE_INIT,
    MODE_SEARCH,
    MODE_RUN,
    MODE_HOLD
  } mode_t;

  // Inputs from the arms, registered on arrival
  logic local_adapt_en;
  logic local_train_en;
  logic local_leak_en;
  logic [3:0] local_leak_shift;
  logic [15:0] local_snap_at;
  logic local_restart;
  logic local_snap_arm;
  logic local_bist_hold;
  logic local_bist_restart;
  logic local_capture_idle;
  logic local_mem_req;
  logic local_mem_capture;
  logic [3:0] local_mem_sram;
  logic [7:0] local_mem_word;
  logic [1:0] local_mem_lane;

  // Sequencer state
  mode_t mode;
  mode_t mode_next;
  logic [1:0] init_slot;
  logic [1:0] init_slot_next;
  logic [3:0] init_phase;
  logic [3:0] init_phase_next;
  logic in_slot;
  logic in_slot_next;
  logic [3:0] cycle;
  logic [3:0] cycle_next;
  logic slot_free;
  logic slot_last;
  logic start_slot;
  logic restart_pending;
  logic [4:0] drain;
  logic [1:0] sum_wait;

  // Symbol counter and input flags
  logic [15:0] symbol_count;
  logic [3:0] seg_line;
  logic [3:0] fld_line;
  logic out_seg;
  logic out_fld;

  // Training position of the output stream
  logic segment_seen;
  logic segment_field;
  logic [9:0] position;
  logic [8:0] pn_state;
  logic segment_seen_next;
  logic segment_field_next;
  logic [9:0] position_next;
  logic [8:0] pn_state_next;

  // Tags of the slot in progress
  logic slot_seg;
  logic slot_fld;
  logic slot_train;
  logic slot_train_high;
  logic slot_parity;

  // Adaptation and snapshot
  logic adapt_ready;
  logic snap_pending;
  logic snap_active;
  logic snap_start;
  logic [15:0] snap_symbol;
  logic [1:0] writeback_pending;
  logic [1:0] writeback_pending_next;
  logic [1:0] writeback_quarter;
  logic writeback_due;
  logic writeback_arm_first;
  logic writeback_arm_second;

  // Next SRAM operation
  logic next_men;
  logic next_wen;
  logic next_ren;
  logic [3:0] next_addr;
  logic [1:0] next_source;
  logic host_slot;
  logic host_issue;
  logic host_refuse;
  logic host_busy;
  logic host_stage;
  logic [1:0] host_return;
  logic [1:0] host_done;

  // Register what arrives from the arms, so that no path crosses the die
  // through the sequencer's logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_adapt_en <= 1'b0;
      local_train_en <= 1'b0;
      local_leak_en <= 1'b0;
      local_leak_shift <= 4'd0;
      local_snap_at <= 16'd0;
      local_restart <= 1'b0;
      local_snap_arm <= 1'b0;
      local_bist_hold <= 1'b0;
      local_bist_restart <= 1'b0;
      local_capture_idle <= 1'b0;
      local_mem_req <= 1'b0;
      local_mem_capture <= 1'b0;
      local_mem_sram <= 4'd0;
      local_mem_word <= 8'd0;
      local_mem_lane <= 2'd0;
    end else begin
      local_adapt_en <= cfg_adapt_en;
      local_train_en <= cfg_train_en;
      local_leak_en <= cfg_leak_en;
      local_leak_shift <= cfg_leak_shift;
      local_snap_at <= cfg_snap_at;
      local_restart <= restart_pulse;
      local_snap_arm <= snap_arm_pulse;
      local_bist_hold <= bist_hold;
      local_bist_restart <= bist_restart;
      local_capture_idle <= capture_idle;
      local_mem_req <= mem_req;
      local_mem_capture <= mem_capture;
      local_mem_sram <= mem_sram;
      local_mem_word <= mem_word;
      local_mem_lane <= mem_lane;
    end
  end

  // Choose the next mode and slot cycle
  always_comb begin
    slot_free = !in_slot || cycle == 4'd11;
    mode_next = mode;
    init_slot_next = init_slot;
    init_phase_next = init_phase;
    in_slot_next = in_slot && cycle != 4'd11;
    cycle_next = in_slot ? cycle + 4'd1 : cycle;
    start_slot = 1'b0;
    pair_take = 1'b0;

    case (mode)
      MODE_INIT: begin
        pair_take = pair_valid;
        if (init_phase == 4'd11) begin
          init_phase_next = 4'd0;
          if (init_slot == 2'd3) begin
            mode_next = MODE_SEARCH;
          end else begin
            init_slot_next = init_slot + 2'd1;
          end
        end else begin
          init_phase_next = init_phase + 4'd1;
        end
      end

      MODE_SEARCH: begin
        pair_take = pair_valid && (out_room || !pair_seg);
        if (restart_pending) begin
          mode_next = MODE_INIT;
        end else if (pair_valid && pair_seg && out_room) begin
          mode_next = MODE_RUN;
          start_slot = 1'b1;
        end
      end

      MODE_RUN: begin
        if (slot_free && restart_pending) begin
          mode_next = MODE_INIT;
        end else if (slot_free && pair_valid && out_room) begin
          start_slot = 1'b1;
          pair_take = 1'b1;
        end
      end

      default: begin
        pair_take = pair_valid;
        if (local_bist_restart || !local_bist_hold) begin
          mode_next = MODE_INIT;
        end
      end
    endcase

    // Stop for BIST once no slot is in progress
    if (local_bist_hold && slot_free && mode != MODE_HOLD) begin
      mode_next = MODE_HOLD;
      start_slot = 1'b0;
      pair_take = pair_valid;
    end

    if (mode_next == MODE_INIT && mode != MODE_INIT) begin
      init_slot_next = 2'd0;
      init_phase_next = 4'd0;
    end

    if (start_slot) begin
      in_slot_next = 1'b1;
      cycle_next = 4'd0;
    end
  end

  assign shift_pair = start_slot;
  assign slot_last = in_slot && cycle == 4'd11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_INIT;
      init_slot <= 2'd0;
      init_phase <= 4'd0;
      in_slot <= 1'b0;
      cycle <= 4'd0;
      restart_pending <= 1'b0;
      slot_start <= 1'b0;
      sum_wait <= 2'b00;
      sums_ready <= 1'b0;
      init_clear <= 1'b0;
      drain <= 5'd0;
      datapath_idle <= 1'b0;
    end else begin
      mode <= mode_next;
      init_slot <= init_slot_next;
      init_phase <= init_phase_next;
      in_slot <= in_slot_next;
      cycle <= cycle_next;
      slot_start <= start_slot;
      sum_wait <= {sum_wait[0], slot_last};
      sums_ready <= sum_wait[1];
      init_clear <= mode_next == MODE_INIT && init_slot_next == 2'd3 && init_phase_next == 4'd11;

      // Defer restarts to the slot end
      if (mode_next == MODE_INIT) begin
        restart_pending <= 1'b0;
      end else if (local_restart) begin
        restart_pending <= 1'b1;
      end

      // Count down the slot pipeline. The count covers the last symbol up to
      // its capture write, because capture_idle shows that write only after it
      // has crossed to the capture unit and back.
      if (start_slot) begin
        drain <= DRAIN_CYCLES;
      end else if (drain != 5'd0) begin
        drain <= drain - 5'd1;
      end

      datapath_idle <= mode == MODE_HOLD && drain == 5'd0 && !host_busy && local_capture_idle;
    end
  end

  // Number slots and delay input flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= 16'd0;
      slot_index <= 16'd0;
      seg_line <= 4'd0;
      fld_line <= 4'd0;
      out_seg <= 1'b0;
      out_fld <= 1'b0;
    end else if (init_clear) begin
      symbol_count <= 16'd0;
      seg_line <= 4'd0;
      fld_line <= 4'd0;
    end else if (start_slot) begin
      symbol_count <= symbol_count + 16'd1;
      slot_index <= symbol_count;
      seg_line <= {seg_line[2:0], pair_seg};
      fld_line <= {fld_line[2:0], pair_fld};
      out_seg <= seg_line[3];
      out_fld <= fld_line[3];
    end
  end

  // Track the output segment position. The PN511 register is that of ATSC
  // A/53 Part 2, section Data Field Sync (x^9 + x^7 + x^6 + x^4 + x^3 + x + 1,
  // pre-load 010000000), held with its output stage in bit 0.
  always_comb begin
    if (out_seg) begin
      segment_seen_next = 1'b1;
      segment_field_next = out_fld;
      position_next = 10'd0;
      pn_state_next = 9'h080;
    end else begin
      segment_seen_next = segment_seen;
      segment_field_next = segment_field;
      position_next = position + {9'd0, position != 10'h3ff};
      if (position >= 10'd4) begin
        pn_state_next = {^(pn_state & 9'h0DB), pn_state[8:1]};
      end else begin
        pn_state_next = pn_state;
      end
    end
  end

  assign snap_start = snap_pending && slot_index == local_snap_at;

  // Set slot parameters in cycle 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_seen <= 1'b0;
      segment_field <= 1'b0;
      position <= 10'd0;
      pn_state <= 9'h080;
      adapt_ready <= 1'b0;
      snap_pending <= 1'b0;
      snap_active <= 1'b0;
      snap_symbol <= 16'd0;
      snap_copy <= 1'b0;
      snap_word <= 3'd0;
      update_enable <= 1'b0;
      leak_enable <= 1'b0;
      leak_shift <= 4'd0;
      quarter <= 2'd0;
      slot_seg <= 1'b0;
      slot_fld <= 1'b0;
      slot_train <= 1'b0;
      slot_train_high <= 1'b0;
      slot_parity <= 1'b0;
    end else if (init_clear) begin
      segment_seen <= 1'b0;
      adapt_ready <= 1'b0;
      snap_pending <= 1'b0;
      snap_active <= 1'b0;
      snap_symbol <= 16'd0;
      snap_copy <= 1'b0;
    end else begin
      if (slot_start) begin
        segment_seen <= segment_seen_next;
        segment_field <= segment_field_next;
        position <= position_next;
        pn_state <= pn_state_next;
        slot_seg <= out_seg;
        slot_fld <= out_fld;
        slot_train <= local_train_en && segment_seen_next && segment_field_next && position_next <= 10'd514;
        slot_train_high <= (position_next < 10'd4) ? (position_next == 10'd0 || position_next == 10'd3) : pn_state_next[0];
        slot_parity <= slot_index[0];
        quarter <= slot_index[1:0];
        leak_enable <= local_leak_en;
        leak_shift <= local_leak_shift;
        if (slot_index == 16'd1) begin
          adapt_ready <= 1'b1;
        end
        update_enable <= local_adapt_en && adapt_ready && !(snap_active || snap_start);
        if (snap_active) begin
          snap_copy <= 1'b1;
          snap_word <= snap_word + 3'd1;
        end else if (snap_start) begin
          snap_copy <= 1'b1;
          snap_word <= 3'd0;
          snap_active <= 1'b1;
          snap_symbol <= slot_index;
        end else begin
          snap_copy <= 1'b0;
        end
      end

      // End the snapshot with the copy of word 7
      if (in_slot && cycle == 4'd10 && snap_copy && snap_word == 3'd7) begin
        snap_active <= 1'b0;
      end

      // Ignore arms while busy
      if (slot_start && snap_start) begin
        snap_pending <= 1'b0;
      end else if (local_snap_arm && !snap_active) begin
        snap_pending <= 1'b1;
      end
    end
  end

  // Hand the tags to the combiner with the partial sums. The lock flag is
  // taken here too, as it stands for this slot, before the next slot moves it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_seg <= 1'b0;
      tag_fld <= 1'b0;
      tag_train <= 1'b0;
      tag_train_high <= 1'b0;
      tag_lock <= 1'b0;
      tag_parity <= 1'b0;
    end else if (slot_last) begin
      tag_seg <= slot_seg;
      tag_fld <= slot_fld;
      tag_train <= slot_train;
      tag_train_high <= slot_train_high;
      tag_lock <= lock;
      tag_parity <= slot_parity;
    end
  end

  // Pending write-back
  assign writeback_pending_next = writeback_pending | {writeback_arm_second, writeback_arm_first};

  // Plan the next SRAM operation
  always_comb begin
    next_men = 1'b0;
    next_wen = 1'b0;
    next_ren = 1'b0;
    next_addr = 4'd0;
    next_source = SOURCE_START;
    host_slot = 1'b0;

    case (mode_next)
      MODE_RUN: begin
        if (in_slot_next) begin
          if (cycle_next <= 4'd7) begin
            next_men = 1'b1;
            next_ren = 1'b1;
            next_addr = cycle_next;
          end else if (cycle_next == 4'd8) begin
            next_men = writeback_pending_next[0];
            next_wen = writeback_pending_next[0];
            next_addr = {1'b0, writeback_quarter, 1'b0};
            next_source = SOURCE_RESULT0;
          end else if (cycle_next == 4'd9) begin
            next_men = writeback_pending_next[1];
            next_wen = writeback_pending_next[1];
            next_addr = {1'b0, writeback_quarter, 1'b1};
            next_source = SOURCE_RESULT1;
          end else if (cycle_next == 4'd10) begin
            next_men = snap_copy;
            next_wen = snap_copy;
            next_addr = {1'b1, snap_word};
            next_source = SOURCE_SNAPSHOT;
          end else begin
            host_slot = 1'b1;
          end
        end else if (writeback_pending_next[0]) begin
          next_men = 1'b1;
          next_wen = 1'b1;
          next_addr = {1'b0, writeback_quarter, 1'b0};
          next_source = SOURCE_RESULT0;
        end else if (writeback_pending_next[1]) begin
          next_men = 1'b1;
          next_wen = 1'b1;
          next_addr = {1'b0, writeback_quarter, 1'b1};
          next_source = SOURCE_RESULT1;
        end else begin
          host_slot = 1'b1;
        end
      end

      MODE_INIT: begin
        if (init_phase_next >= 4'd8) begin
          next_men = 1'b1;
          next_wen = 1'b1;
          next_addr = {init_slot_next, init_phase_next[1:0]};
        end else begin
          host_slot = 1'b1;
        end
      end

      default: begin
        host_slot = 1'b1;
      end
    endcase
  end

  assign host_issue = local_mem_req && !host_busy && host_slot;
  assign host_refuse = host_issue && mode_next == MODE_HOLD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
      sram_addr <= 4'd0;
      sram_source <= SOURCE_START;
      writeback_pending <= 2'b00;
      writeback_quarter <= 2'd0;
      writeback_due <= 1'b0;
      writeback_arm_first <= 1'b0;
      writeback_arm_second <= 1'b0;
    end else begin
      sram_men <= next_men;
      sram_wen <= next_wen;
      sram_ren <= next_ren;
      sram_addr <= next_addr;
      sram_source <= next_source;

      // Arm the write-back once the slices hold each updated word
      writeback_due <= slot_last && update_enable;
      writeback_arm_first <= writeback_due;
      writeback_arm_second <= writeback_arm_first;
      if (slot_last && update_enable) begin
        writeback_quarter <= quarter;
      end
      if (init_clear) begin
        writeback_pending <= 2'b00;
      end else begin
        writeback_pending[0] <= writeback_pending_next[0] && !(next_wen && next_source == SOURCE_RESULT0);
        writeback_pending[1] <= writeback_pending_next[1] && !(next_wen && next_source == SOURCE_RESULT1);
      end
    end
  end

  // Serve host reads. A capture read parks the coefficient select on 15,
  // which no slice answers. The units register the read and its lane, and
  // the merged lanes are registered here before they cross to the register
  // file.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read <= 1'b0;
      host_stage <= 1'b0;
      host_load <= 1'b0;
      host_return <= 2'b00;
      host_capture <= 1'b0;
      host_sram <= 4'd0;
      host_word <= 8'd0;
      host_lane <= 2'd0;
      host_busy <= 1'b0;
      host_done <= 2'b00;
      mem_ack <= 1'b0;
      mem_rdata <= 16'd0;
      mem_refused <= 1'b0;
    end else begin
      host_read <= host_issue && !host_refuse;
      host_stage <= host_read;
      host_load <= host_stage;
      host_return <= {host_return[0], host_load};
      mem_ack <= host_return[1] || host_refuse;
      mem_rdata <= host_rdata;
      mem_refused <= host_refuse;
      host_done <= {host_done[0], mem_ack};
      if (host_issue) begin
        host_capture <= local_mem_capture;
        host_sram <= local_mem_capture ? 4'hf : local_mem_sram;
        host_word <= local_mem_word;
        host_lane <= local_mem_lane;
      end

      // Stay busy until the register file has dropped the request and the
      // sequencer has seen it drop
      if (host_issue) begin
        host_busy <= 1'b1;
      end else if (host_done[1]) begin
        host_busy <= 1'b0;
      end
    end
  end

  // Register the status for its way to the register file
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_snap_busy <= 1'b0;
      st_init_busy <= 1'b0;
      st_running <= 1'b0;
    end else begin
      st_snap_busy <= snap_pending || snap_active;
      st_init_busy <= mode == MODE_INIT;
      st_running <= mode == MODE_RUN;
    end
  end

  assign st_symbol_count = symbol_count;
  assign st_snap_symbol = snap_symbol;

endmodule
