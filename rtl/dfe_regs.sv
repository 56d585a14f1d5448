// Core register file

module dfe_regs #(
  parameter int FB_TAPS = 128
) (
  input  logic clk_core,
  input  logic rst_n,
  input  logic req_toggle,
  input  logic req_write,
  input  logic [15:0] req_addr,
  input  logic [15:0] req_wdata,
  output logic ack_toggle,
  output logic [15:0] ack_rdata,
  output logic [7:0] ack_status,
  output logic cfg_adapt_en,
  output logic cfg_leak_en,
  output logic cfg_step_auto,
  output logic cfg_train_en,
  output logic [3:0] cfg_leak_shift,
  output logic [3:0] cfg_step_fixed,
  output logic [15:0] cfg_step_table,
  output logic [15:0] cfg_thresh0,
  output logic [15:0] cfg_thresh1,
  output logic [15:0] cfg_thresh2,
  output logic [17:0] cfg_region_offset,
  output logic restart_pulse,
  output logic snap_arm_pulse,
  output logic [15:0] cfg_snap_at,
  output logic capt_start_pulse,
  input  logic st_lock,
  input  logic st_snap_busy,
  input  logic st_capt_busy,
  input  logic st_init_busy,
  input  logic st_running,
  input  logic st_bist_active,
  input  logic st_bist_done,
  input  logic st_bist_fail,
  input  logic [15:0] st_bist_fail_map,
  input  logic [15:0] st_symbol_count,
  input  logic [15:0] st_drop_count,
  input  logic st_overflow_pulse,
  input  logic [15:0] st_err_metric,
  input  logic [1:0] st_step_class,
  input  logic [15:0] st_snap_symbol,
  input  logic [15:0] st_capt_symbol,
  input  logic [8:0] st_capt_count,
  output logic mem_req,
  output logic mem_capture,
  output logic [3:0] mem_sram,
  output logic [7:0] mem_word,
  output logic [1:0] mem_lane,
  input  logic mem_ack,
  input  logic [15:0] mem_rdata,
  input  logic mem_refused
);

  localparam int FB_SLICES = FB_TAPS / 32;
  localparam int COEFFICIENT_SRAMS = FB_SLICES + 2;
  localparam logic [15:0] ID_VALUE = (FB_TAPS == 192) ? 16'hDF20 : 16'hDF12;
  localparam logic [15:0] CONFIG_VALUE = {8'h02, 8'(FB_SLICES)};
  localparam logic [7:0] STATUS_VALID = 8'h80;
  localparam logic [7:0] STATUS_CORE_RESET = 8'h40;
  localparam logic [7:0] STATUS_BIST = 8'h20;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    MEMORY,
    ANSWER
  } state_t;

  // Status and read answers from the hub and the other arm
  logic local_snap_busy;
  logic local_capt_busy;
  logic local_init_busy;
  logic local_running;
  logic [15:0] local_symbol_count;
  logic [15:0] local_drop_count;
  logic local_overflow_pulse;
  logic [15:0] local_snap_symbol;
  logic [15:0] local_capt_symbol;
  logic [8:0] local_capt_count;
  logic local_mem_ack;
  logic [15:0] local_mem_rdata;
  logic local_mem_refused;

  state_t state;
  logic request_sync;
  logic request_seen;
  logic [1:0] settle_count;
  logic settled;
  logic host_write;
  logic [15:0] host_addr;
  logic [15:0] host_wdata;
  logic write_strobe;
  logic coefficient_word;
  logic capture_word;
  logic in_overflow;
  logic bist_done_status;
  logic bist_fail_status;
  logic [15:0] status_word;
  logic [15:0] register_data;

  dfe_sync u_request_sync (
    .clk(clk_core),
    .rst_n(rst_n),
    .d(req_toggle),
    .q(request_sync)
  );

  // Register the status and answers that cross from the hub, so that the
  // read multiplexer starts from local registers
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      local_snap_busy <= 1'b0;
      local_capt_busy <= 1'b0;
      local_init_busy <= 1'b0;
      local_running <= 1'b0;
      local_symbol_count <= 16'd0;
      local_drop_count <= 16'd0;
      local_overflow_pulse <= 1'b0;
      local_snap_symbol <= 16'd0;
      local_capt_symbol <= 16'd0;
      local_capt_count <= 9'd0;
      local_mem_ack <= 1'b0;
      local_mem_rdata <= 16'd0;
      local_mem_refused <= 1'b0;
    end else begin
      local_snap_busy <= st_snap_busy;
      local_capt_busy <= st_capt_busy;
      local_init_busy <= st_init_busy;
      local_running <= st_running;
      local_symbol_count <= st_symbol_count;
      local_drop_count <= st_drop_count;
      local_overflow_pulse <= st_overflow_pulse;
      local_snap_symbol <= st_snap_symbol;
      local_capt_symbol <= st_capt_symbol;
      local_capt_count <= st_capt_count;
      local_mem_ack <= mem_ack;
      local_mem_rdata <= mem_rdata;
      local_mem_refused <= mem_refused;
    end
  end

  // The synchronizer shows 0 for two cycles after reset, so the toggle level
  // is adopted for three cycles before any change counts as a request.
  assign settled = (settle_count == 2'd3);

  // Decode SRAM words
  assign coefficient_word = (host_addr[15:12] == 4'h1) & (host_addr[7:6] == 2'b00) & (int'(host_addr[11:8]) < COEFFICIENT_SRAMS);
  assign capture_word = (host_addr[15:12] == 4'h2) & (host_addr[11:10] == 2'b00);
  assign mem_capture = host_addr[13];
  assign mem_sram = host_addr[11:8];
  assign mem_word = host_addr[13] ? host_addr[9:2] : {4'd0, host_addr[5:2]};
  assign mem_lane = host_addr[1:0];

  // Serve one request at a time
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      settle_count <= '0;
      request_seen <= 1'b0;
      ack_toggle <= 1'b0;
      ack_rdata <= '0;
      // An acknowledge adopted after reset reads as 0 with CORE_RESET
      ack_status <= STATUS_CORE_RESET;
      mem_req <= 1'b0;
      host_write <= 1'b0;
      host_addr <= '0;
      host_wdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (!settled) begin
            settle_count <= settle_count + 2'd1;
            request_seen <= request_sync;
            ack_toggle <= request_sync;
          end else if (request_sync != request_seen) begin
            request_seen <= request_sync;
            host_write <= req_write;
            host_addr <= req_addr;
            host_wdata <= req_wdata;
            state <= DECODE;
          end
        end
        DECODE: begin
          if (host_write) begin
            state <= ANSWER;
          end else if (coefficient_word | capture_word) begin
            mem_req <= 1'b1;
            state <= MEMORY;
          end else begin
            ack_rdata <= register_data;
            ack_status <= STATUS_VALID;
            state <= ANSWER;
          end
        end
        MEMORY: begin
          if (local_mem_ack) begin
            mem_req <= 1'b0;
            ack_rdata <= local_mem_refused ? 16'd0 : local_mem_rdata;
            ack_status <= local_mem_refused ? STATUS_BIST : STATUS_VALID;
            state <= ANSWER;
          end
        end
        ANSWER: begin
          ack_toggle <= request_seen;
          state <= IDLE;
        end
      endcase
    end
  end

  assign write_strobe = (state == DECODE) & host_write;

  // Write configuration
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cfg_adapt_en <= 1'b1;
      cfg_leak_en <= 1'b0;
      cfg_step_auto <= 1'b1;
      cfg_train_en <= 1'b1;
      cfg_leak_shift <= 4'h4;
      cfg_step_fixed <= 4'h6;
      cfg_step_table <= 16'h8642;
      cfg_thresh0 <= 16'h0800;
      cfg_thresh1 <= 16'h0400;
      cfg_thresh2 <= 16'h0200;
      cfg_region_offset <= '0;
      cfg_snap_at <= '0;
    end else if (write_strobe) begin
      case (host_addr)
        16'h0002: begin
          cfg_adapt_en <= host_wdata[0];
          cfg_leak_en <= host_wdata[1];
          cfg_step_auto <= host_wdata[2];
          cfg_train_en <= host_wdata[3];
        end
        16'h0003: cfg_leak_shift <= host_wdata[3:0];
        16'h0004: cfg_step_fixed <= host_wdata[3:0];
        16'h0005: cfg_step_table <= host_wdata;
        16'h0006: cfg_thresh0 <= host_wdata;
        16'h0007: cfg_thresh1 <= host_wdata;
        16'h0008: cfg_thresh2 <= host_wdata;
        16'h0009: cfg_region_offset[15:0] <= host_wdata;
        16'h000A: cfg_region_offset[17:16] <= host_wdata[1:0];
        16'h0018: cfg_snap_at <= host_wdata;
        default: begin
        end
      endcase
    end
  end

  // Pulse the command bits
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      restart_pulse <= 1'b0;
      snap_arm_pulse <= 1'b0;
      capt_start_pulse <= 1'b0;
    end else begin
      restart_pulse <= write_strobe & (host_addr == 16'h0002) & host_wdata[8];
      snap_arm_pulse <= write_strobe & (host_addr == 16'h0019) & host_wdata[0];
      capt_start_pulse <= write_strobe & (host_addr == 16'h001C) & host_wdata[0];
    end
  end

  // Keep sticky status. The BIST pads fall with bist_mode, so the result is
  // held here until the next run or core reset.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      in_overflow <= 1'b0;
      bist_done_status <= 1'b0;
      bist_fail_status <= 1'b0;
    end else begin
      if (local_overflow_pulse) begin
        in_overflow <= 1'b1;
      end else if (write_strobe & (host_addr == 16'h0011) & host_wdata[6]) begin
        in_overflow <= 1'b0;
      end
      if (st_bist_active) begin
        bist_done_status <= 1'b0;
        bist_fail_status <= 1'b0;
      end else if (st_bist_done) begin
        bist_done_status <= 1'b1;
        bist_fail_status <= st_bist_fail;
      end
    end
  end

  assign status_word = {6'd0, bist_fail_status, bist_done_status, 1'b0, in_overflow, st_bist_active, local_running, local_init_busy, local_capt_busy, local_snap_busy, st_lock};

  // Read registers
  always_comb begin
    case (host_addr)
      16'h0000: register_data = ID_VALUE;
      16'h0001: register_data = CONFIG_VALUE;
      16'h0002: register_data = {12'd0, cfg_train_en, cfg_step_auto, cfg_leak_en, cfg_adapt_en};
      16'h0003: register_data = {12'd0, cfg_leak_shift};
      16'h0004: register_data = {12'd0, cfg_step_fixed};
      16'h0005: register_data = cfg_step_table;
      16'h0006: register_data = cfg_thresh0;
      16'h0007: register_data = cfg_thresh1;
      16'h0008: register_data = cfg_thresh2;
      16'h0009: register_data = cfg_region_offset[15:0];
      16'h000A: register_data = {14'd0, cfg_region_offset[17:16]};
      16'h0010: register_data = status_word;
      16'h0012: register_data = local_symbol_count;
      16'h0013: register_data = local_drop_count;
      16'h0014: register_data = st_err_metric;
      16'h0015: register_data = {14'd0, st_step_class};
      16'h0016: register_data = st_bist_fail_map;
      16'h0018: register_data = cfg_snap_at;
      16'h0019: register_data = {15'd0, local_snap_busy};
      16'h001A: register_data = local_snap_symbol;
      16'h001C: register_data = {15'd0, local_capt_busy};
      16'h001D: register_data = local_capt_symbol;
      16'h001E: register_data = {7'd0, local_capt_count};
      default: register_data = '0;
    endcase
  end

endmodule
