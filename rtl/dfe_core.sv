// Equalizer core

module dfe_core #(
  parameter int FB_TAPS = 128
) (
  input  logic clk_core,
  input  logic smp_clk,
  input  logic [9:0] smp_i,
  input  logic [9:0] smp_q,
  input  logic smp_seg_sync,
  input  logic smp_fld_sync,
  output logic [9:0] out_soft,
  output logic [2:0] out_dec,
  output logic out_valid,
  output logic out_seg_sync,
  output logic out_fld_sync,
  output logic out_lock,
  output logic bist_done,
  output logic bist_fail,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic bist_mode
);

  localparam int FB_SLICES = FB_TAPS / 32;
  localparam int REGIONS = 2 + FB_SLICES;
  localparam int SRAMS = REGIONS + 1;

  // Resets
  logic core_reset_request;
  logic smp_reset_request;
  logic core_rst_n;
  logic smp_rst_n;

  // Input pairs
  logic pair_valid;
  logic pair_take;
  logic [9:0] pair_i0;
  logic [9:0] pair_q0;
  logic [9:0] pair_i1;
  logic [9:0] pair_q1;
  logic pair_seg;
  logic pair_fld;
  logic [15:0] drop_count;
  logic overflow_pulse;

  // SPI handshake
  logic req_toggle;
  logic req_write;
  logic [15:0] req_addr;
  logic [15:0] req_wdata;
  logic ack_toggle;
  logic [15:0] ack_rdata;
  logic [7:0] ack_status;

  // Configuration
  logic cfg_adapt_en;
  logic cfg_leak_en;
  logic cfg_step_auto;
  logic cfg_train_en;
  logic [3:0] cfg_leak_shift;
  logic [3:0] cfg_step_fixed;
  logic [15:0] cfg_step_table;
  logic [15:0] cfg_thresh0;
  logic [15:0] cfg_thresh1;
  logic [15:0] cfg_thresh2;
  logic [17:0] cfg_region_offset;
  logic restart_pulse;
  logic snap_arm_pulse;
  logic [15:0] cfg_snap_at;
  logic capt_start_pulse;

  // Host SRAM reads
  logic mem_req;
  logic mem_capture;
  logic [3:0] mem_sram;
  logic [7:0] mem_word;
  logic [1:0] mem_lane;
  logic mem_ack;
  logic [15:0] mem_rdata;
  logic mem_refused;
  logic [15:0] host_lanes;

  // Memory BIST
  logic bist_mode_sync;
  logic datapath_idle;
  logic bist_hold;
  logic bist_restart;
  logic bist_en;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [7:0] bist_addr;
  logic bist_pattern;
  logic bist_compare;
  logic bist_expect;
  logic bist_clear;
  logic [SRAMS-1:0] collar_fail;
  logic bist_active;
  logic [15:0] bist_fail_map;

  // Slot control
  logic shift_pair;
  logic slot_start;
  logic init_clear;
  logic [15:0] slot_index;
  logic sram_men;
  logic sram_wen;
  logic sram_ren;
  logic [3:0] sram_addr;
  logic [1:0] sram_source;
  logic host_read;
  logic host_load;
  logic host_capture;
  logic [3:0] host_sram;
  logic [7:0] host_word;
  logic [1:0] host_lane;
  logic update_enable;
  logic leak_enable;
  logic [3:0] leak_shift;
  logic [1:0] quarter;
  logic snap_copy;
  logic [2:0] snap_word;
  logic sums_ready;
  logic tag_seg;
  logic tag_fld;
  logic tag_train;
  logic tag_train_high;
  logic tag_lock;
  logic tag_parity;
  logic capture_idle;

  // Datapath
  logic [1:0][19:0] pair_samples;
  logic [1:0][19:0] ff_samples;
  logic [1:0][30:0] ff_sum;
  logic [FB_SLICES-1:0][23:0] fb_sum;
  logic [FB_SLICES-1:0][3:0] fb_history;
  logic [FB_SLICES-1:0][15:0] fb_tap1;
  logic [REGIONS-1:0][3:0] step_shift;
  logic [3:0] history_level;
  logic [10:0] update_error;
  logic [SRAMS-1:0][15:0] host_rdata;

  // Output symbols
  logic sym_write;
  logic [9:0] sym_soft;
  logic [2:0] sym_dec;
  logic sym_seg;
  logic sym_fld;
  logic sym_lock;
  logic out_room;
  logic sym_parity;
  logic [10:0] sym_error;
  logic lock;

  // Status
  logic st_snap_busy;
  logic st_capt_busy;
  logic st_init_busy;
  logic st_running;
  logic [15:0] st_symbol_count;
  logic [15:0] st_err_metric;
  logic [1:0] st_step_class;
  logic [15:0] st_snap_symbol;
  logic [15:0] st_capt_symbol;
  logic [8:0] st_capt_count;

  // Reset synchronizers. In test mode only rst_n resets a domain, because the
  // reset control register is on a scan chain and would reset the core while
  // it shifts.
  dfe_reset_sync u_core_rst_sync (
    .clk(clk_core),
    .arst_n(rst_n & (test_mode | ~core_reset_request)),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  dfe_reset_sync u_smp_rst_sync (
    .clk(smp_clk),
    .arst_n(rst_n & (test_mode | ~smp_reset_request)),
    .test_mode(test_mode),
    .rst_n(smp_rst_n)
  );

  dfe_sync #(
    .WIDTH(1)
  ) u_bist_mode_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(bist_mode),
    .q(bist_mode_sync)
  );

  // Clock domain crossings
  dfe_in_fifo u_in_fifo (
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_seg_sync(smp_seg_sync),
    .smp_fld_sync(smp_fld_sync),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .pair_valid(pair_valid),
    .pair_take(pair_take),
    .pair_i0(pair_i0),
    .pair_q0(pair_q0),
    .pair_i1(pair_i1),
    .pair_q1(pair_q1),
    .pair_seg(pair_seg),
    .pair_fld(pair_fld),
    .drop_count(drop_count),
    .overflow_pulse(overflow_pulse)
  );

  dfe_out_fifo u_out_fifo (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .sym_write(sym_write),
    .sym_soft(sym_soft),
    .sym_dec(sym_dec),
    .sym_seg(sym_seg),
    .sym_fld(sym_fld),
    .sym_lock(sym_lock),
    .sym_room(out_room),
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .test_mode(test_mode),
    .scan_out(4'b0000),
    .out_soft(out_soft),
    .out_dec(out_dec),
    .out_valid(out_valid),
    .out_seg_sync(out_seg_sync),
    .out_fld_sync(out_fld_sync),
    .out_lock(out_lock)
  );

  // Host interface
  dfe_spi u_spi (
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .core_reset_request(core_reset_request),
    .smp_reset_request(smp_reset_request),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_toggle(ack_toggle),
    .ack_rdata(ack_rdata),
    .ack_status(ack_status),
    .core_in_reset(~core_rst_n)
  );

  dfe_regs #(
    .FB_TAPS(FB_TAPS)
  ) u_regs (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_toggle(ack_toggle),
    .ack_rdata(ack_rdata),
    .ack_status(ack_status),
    .cfg_adapt_en(cfg_adapt_en),
    .cfg_leak_en(cfg_leak_en),
    .cfg_step_auto(cfg_step_auto),
    .cfg_train_en(cfg_train_en),
    .cfg_leak_shift(cfg_leak_shift),
    .cfg_step_fixed(cfg_step_fixed),
    .cfg_step_table(cfg_step_table),
    .cfg_thresh0(cfg_thresh0),
    .cfg_thresh1(cfg_thresh1),
    .cfg_thresh2(cfg_thresh2),
    .cfg_region_offset(cfg_region_offset),
    .restart_pulse(restart_pulse),
    .snap_arm_pulse(snap_arm_pulse),
    .cfg_snap_at(cfg_snap_at),
    .capt_start_pulse(capt_start_pulse),
    .st_lock(lock),
    .st_snap_busy(st_snap_busy),
    .st_capt_busy(st_capt_busy),
    .st_init_busy(st_init_busy),
    .st_running(st_running),
    .st_bist_active(bist_active),
    .st_bist_done(bist_done),
    .st_bist_fail(bist_fail),
    .st_bist_fail_map(bist_fail_map),
    .st_symbol_count(st_symbol_count),
    .st_drop_count(drop_count),
    .st_overflow_pulse(overflow_pulse),
    .st_err_metric(st_err_metric),
    .st_step_class(st_step_class),
    .st_snap_symbol(st_snap_symbol),
    .st_capt_symbol(st_capt_symbol),
    .st_capt_count(st_capt_count),
    .mem_req(mem_req),
    .mem_capture(mem_capture),
    .mem_sram(mem_sram),
    .mem_word(mem_word),
    .mem_lane(mem_lane),
    .mem_ack(mem_ack),
    .mem_rdata(mem_rdata),
    .mem_refused(mem_refused)
  );

  // Memory BIST
  dfe_mbist #(
    .SRAMS(SRAMS)
  ) u_mbist (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .bist_mode_sync(bist_mode_sync),
    .datapath_idle(datapath_idle),
    .bist_hold(bist_hold),
    .bist_restart(bist_restart),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .collar_fail(collar_fail),
    .bist_active(bist_active),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_map(bist_fail_map)
  );

  // Slot schedule
  dfe_sequencer u_sequencer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .pair_valid(pair_valid),
    .pair_seg(pair_seg),
    .pair_fld(pair_fld),
    .pair_take(pair_take),
    .out_room(out_room),
    .cfg_adapt_en(cfg_adapt_en),
    .cfg_train_en(cfg_train_en),
    .cfg_leak_en(cfg_leak_en),
    .cfg_leak_shift(cfg_leak_shift),
    .cfg_snap_at(cfg_snap_at),
    .restart_pulse(restart_pulse),
    .snap_arm_pulse(snap_arm_pulse),
    .bist_hold(bist_hold),
    .bist_restart(bist_restart),
    .datapath_idle(datapath_idle),
    .capture_idle(capture_idle),
    .lock(lock),
    .mem_req(mem_req),
    .mem_capture(mem_capture),
    .mem_sram(mem_sram),
    .mem_word(mem_word),
    .mem_lane(mem_lane),
    .host_rdata(host_lanes),
    .mem_ack(mem_ack),
    .mem_rdata(mem_rdata),
    .mem_refused(mem_refused),
    .shift_pair(shift_pair),
    .slot_start(slot_start),
    .init_clear(init_clear),
    .slot_index(slot_index),
    .sram_men(sram_men),
    .sram_wen(sram_wen),
    .sram_ren(sram_ren),
    .sram_addr(sram_addr),
    .sram_source(sram_source),
    .host_read(host_read),
    .host_load(host_load),
    .host_capture(host_capture),
    .host_sram(host_sram),
    .host_word(host_word),
    .host_lane(host_lane),
    .update_enable(update_enable),
    .leak_enable(leak_enable),
    .leak_shift(leak_shift),
    .quarter(quarter),
    .snap_copy(snap_copy),
    .snap_word(snap_word),
    .sums_ready(sums_ready),
    .tag_seg(tag_seg),
    .tag_fld(tag_fld),
    .tag_train(tag_train),
    .tag_train_high(tag_train_high),
    .tag_lock(tag_lock),
    .tag_parity(tag_parity),
    .st_snap_busy(st_snap_busy),
    .st_init_busy(st_init_busy),
    .st_running(st_running),
    .st_symbol_count(st_symbol_count),
    .st_snap_symbol(st_snap_symbol)
  );

  // Feedforward slices. The half sample is the newest delay line entry.
  assign pair_samples[0] = {pair_i1, pair_q1};
  assign pair_samples[1] = {pair_i0, pair_q0};

  for (genvar f = 0; f < 2; f++) begin : g_ff
    logic [1:0][19:0] samples_in;
    logic [1:0][19:0] samples_out;

    if (f == 0) begin : g_first
      assign samples_in = pair_samples;
      assign ff_samples = samples_out;
    end else begin : g_next
      assign samples_in = ff_samples;
    end

    dfe_ff_slice #(
      .SLICE(f)
    ) u_slice (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .init_clear(init_clear),
      .shift_pair(shift_pair),
      .sample_in(samples_in),
      .sample_out(samples_out),
      .slot_start(slot_start),
      .sram_men(sram_men),
      .sram_wen(sram_wen),
      .sram_ren(sram_ren),
      .sram_addr(sram_addr),
      .sram_source(sram_source),
      .host_read(host_read),
      .host_load(host_load),
      .host_sram(host_sram),
      .host_word(host_word[3:0]),
      .host_lane(host_lane),
      .host_rdata(host_rdata[f]),
      .update_enable(update_enable),
      .quarter(quarter),
      .snap_copy(snap_copy),
      .snap_word(snap_word),
      .step_shift(step_shift[f]),
      .leak_enable(leak_enable),
      .leak_shift(leak_shift),
      .update_error(update_error),
      .partial_sum(ff_sum[f]),
      .bist_en(bist_en),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_pattern(bist_pattern),
      .bist_compare(bist_compare),
      .bist_expect(bist_expect),
      .bist_clear(bist_clear),
      .bist_fail(collar_fail[f])
    );
  end

  // Feedback slices
  for (genvar s = 0; s < FB_SLICES; s++) begin : g_fb
    logic [3:0] history_in;

    if (s == 0) begin : g_first
      assign history_in = history_level;
    end else begin : g_next
      assign history_in = fb_history[s-1];
    end

    dfe_fb_slice #(
      .SLICE(s)
    ) u_slice (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .init_clear(init_clear),
      .history_in(history_in),
      .history_out(fb_history[s]),
      .slot_start(slot_start),
      .sram_men(sram_men),
      .sram_wen(sram_wen),
      .sram_ren(sram_ren),
      .sram_addr(sram_addr),
      .sram_source(sram_source),
      .host_read(host_read),
      .host_load(host_load),
      .host_sram(host_sram),
      .host_word(host_word[3:0]),
      .host_lane(host_lane),
      .host_rdata(host_rdata[2+s]),
      .update_enable(update_enable),
      .quarter(quarter),
      .snap_copy(snap_copy),
      .snap_word(snap_word),
      .step_shift(step_shift[2+s]),
      .leak_enable(leak_enable),
      .leak_shift(leak_shift),
      .update_error(update_error),
      .partial_sum(fb_sum[s]),
      .tap1(fb_tap1[s]),
      .bist_en(bist_en),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_pattern(bist_pattern),
      .bist_compare(bist_compare),
      .bist_expect(bist_expect),
      .bist_clear(bist_clear),
      .bist_fail(collar_fail[2+s])
    );
  end

  // Tap 1 look-ahead and slicer
  dfe_combine #(
    .FB_SLICES(FB_SLICES)
  ) u_combine (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .init_clear(init_clear),
    .sums_ready(sums_ready),
    .ff_sum(ff_sum),
    .fb_sum(fb_sum),
    .tap1(fb_tap1[0]),
    .tag_seg(tag_seg),
    .tag_fld(tag_fld),
    .tag_train(tag_train),
    .tag_train_high(tag_train_high),
    .tag_lock(tag_lock),
    .tag_parity(tag_parity),
    .slot_parity(slot_index[0]),
    .history_level(history_level),
    .update_error(update_error),
    .sym_write(sym_write),
    .sym_soft(sym_soft),
    .sym_dec(sym_dec),
    .sym_seg(sym_seg),
    .sym_fld(sym_fld),
    .sym_lock(sym_lock),
    .sym_parity(sym_parity),
    .sym_error(sym_error)
  );

  // Step sizes and lock
  dfe_step_ctrl #(
    .REGIONS(REGIONS)
  ) u_step_ctrl (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .init_clear(init_clear),
    .slot_start(slot_start),
    .slot_position(slot_index[9:0]),
    .error_valid(sym_write),
    .error(sym_error),
    .cfg_step_auto(cfg_step_auto),
    .cfg_step_fixed(cfg_step_fixed),
    .cfg_step_table(cfg_step_table),
    .cfg_thresh0(cfg_thresh0),
    .cfg_thresh1(cfg_thresh1),
    .cfg_thresh2(cfg_thresh2),
    .cfg_region_offset(cfg_region_offset),
    .step_shift(step_shift),
    .lock(lock),
    .step_class(st_step_class),
    .err_metric(st_err_metric)
  );

  // Soft symbol capture
  dfe_capture u_capture (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .init_clear(init_clear),
    .capt_start_pulse(capt_start_pulse),
    .slot_start(slot_start),
    .slot_index(slot_index),
    .sym_write(sym_write),
    .sym_soft(sym_soft),
    .sym_parity(sym_parity),
    .host_read(host_read),
    .host_load(host_load),
    .host_capture(host_capture),
    .host_word(host_word),
    .host_lane(host_lane),
    .host_rdata(host_rdata[SRAMS-1]),
    .capture_idle(capture_idle),
    .st_capt_busy(st_capt_busy),
    .st_capt_symbol(st_capt_symbol),
    .st_capt_count(st_capt_count),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(collar_fail[SRAMS-1])
  );

  // The last chain outputs and the tap 1 ports of later slices have no load.
  logic unused_chain_ends;

  assign unused_chain_ends = ^{g_ff[1].samples_out, fb_history[FB_SLICES-1], fb_tap1[FB_SLICES-1:1]};

  // Merge host lanes
  always_comb begin
    host_lanes = 16'd0;
    for (int sram = 0; sram < SRAMS; sram++) begin
      host_lanes = host_lanes | host_rdata[sram];
    end
  end

endmodule
