// Soft symbol capture

module dfe_capture (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic init_clear,
  input  logic capt_start_pulse,
  input  logic slot_start,
  input  logic [15:0] slot_index,
  input  logic sym_write,
  input  logic [9:0] sym_soft,
  input  logic sym_parity,
  input  logic host_read,
  input  logic host_load,
  input  logic host_capture,
  input  logic [7:0] host_word,
  input  logic [1:0] host_lane,
  output logic [15:0] host_rdata,
  output logic capture_idle,
  output logic st_capt_busy,
  output logic [15:0] st_capt_symbol,
  output logic [8:0] st_capt_count,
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

  // Controls and symbols from the hub, registered on arrival
  logic local_clear;
  logic local_start_pulse;
  logic local_slot_start;
  logic [15:0] local_slot_index;
  logic local_sym_write;
  logic [9:0] local_sym_soft;
  logic local_sym_parity;
  logic local_host_read;
  logic local_host_load;
  logic local_host_capture;
  logic [7:0] local_host_word;
  logic [1:0] local_host_lane;

  // Capture state
  logic pending;
  logic collecting;
  logic wait_first;
  logic first_parity;
  logic start;
  logic take;
  logic [2:0] lane;
  logic [7:0] word_index;
  logic [59:0] packed_symbols;
  logic write_pending;
  logic write_current;
  logic write_now;
  logic [7:0] write_addr;
  logic host_hit;
  logic [63:0] rdata;

  // Gated clocks
  logic pack_clk;
  logic host_clk;

  // Register everything that crosses from the hub. The unit then runs a
  // cycle behind the sequencer and the combiner, in step with the slices for
  // host reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_clear <= 1'b0;
      local_start_pulse <= 1'b0;
      local_slot_start <= 1'b0;
      local_slot_index <= 16'd0;
      local_sym_write <= 1'b0;
      local_sym_soft <= 10'd0;
      local_sym_parity <= 1'b0;
      local_host_read <= 1'b0;
      local_host_load <= 1'b0;
      local_host_capture <= 1'b0;
      local_host_word <= 8'd0;
      local_host_lane <= 2'd0;
    end else begin
      local_clear <= init_clear;
      local_start_pulse <= capt_start_pulse;
      local_slot_start <= slot_start;
      local_slot_index <= slot_index;
      local_sym_write <= sym_write;
      local_sym_soft <= sym_soft;
      local_sym_parity <= sym_parity;
      local_host_read <= host_read;
      local_host_load <= host_load;
      local_host_capture <= host_capture;
      local_host_word <= host_word;
      local_host_lane <= host_lane;
    end
  end

  assign start = local_slot_start && pending;

  // The slot before the first may still be in the pipeline, so its symbol is
  // told apart by parity.
  assign take = local_sym_write && collecting && (!wait_first || local_sym_parity == first_parity);

  // Give host reads priority
  assign host_hit = local_host_read && local_host_capture;
  assign write_now = write_pending && !host_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      collecting <= 1'b0;
      wait_first <= 1'b0;
      first_parity <= 1'b0;
      lane <= 3'd0;
      word_index <= 8'd0;
      write_pending <= 1'b0;
      write_current <= 1'b0;
      write_addr <= 8'd0;
      st_capt_symbol <= 16'd0;
      st_capt_count <= 9'd0;
    end else if (local_clear) begin
      pending <= 1'b0;
      collecting <= 1'b0;
      write_pending <= 1'b0;
      st_capt_symbol <= 16'd0;
      st_capt_count <= 9'd0;
    end else begin
      if (local_start_pulse) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end

      // Drop the capture in progress at the request, and restart the count at
      // the first slot after it
      if (local_start_pulse) begin
        collecting <= 1'b0;
      end else if (start) begin
        collecting <= 1'b1;
        wait_first <= 1'b1;
        first_parity <= local_slot_index[0];
        lane <= 3'd0;
        word_index <= 8'd0;
        st_capt_symbol <= local_slot_index;
      end else if (take) begin
        wait_first <= 1'b0;
        if (lane == 3'd5) begin
          lane <= 3'd0;
          word_index <= word_index + 8'd1;
          if (word_index == 8'd255) begin
            collecting <= 1'b0;
          end
        end else begin
          lane <= lane + 3'd1;
        end
      end

      // Count only words of the capture in progress
      if (take && lane == 3'd5) begin
        write_pending <= 1'b1;
        write_current <= 1'b1;
        write_addr <= word_index;
      end else if (write_now) begin
        write_pending <= 1'b0;
      end
      if (local_start_pulse) begin
        write_current <= 1'b0;
        st_capt_count <= 9'd0;
      end else if (write_now && write_current) begin
        st_capt_count <= st_capt_count + 9'd1;
      end
    end
  end

  // Pack six soft symbols per word, the first in the low bits
  dfe_clock_gate u_gate_pack (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(pack_clk)
  );

  always_ff @(posedge pack_clk or negedge rst_n) begin
    if (!rst_n) begin
      packed_symbols <= 60'd0;
    end else begin
      packed_symbols <= {local_sym_soft, packed_symbols[59:10]};
    end
  end

  assign capture_idle = !write_pending;
  assign st_capt_busy = pending || collecting || write_pending;

  dfe_sram_256x64 u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(host_hit | write_now),
    .wen(write_now),
    .ren(host_hit),
    .addr(host_hit ? local_host_word : write_addr),
    .din({4'h0, packed_symbols}),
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

  // Return the host lane, zero when another SRAM was read
  dfe_clock_gate u_gate_host (
    .clk(clk),
    .enable(local_host_load),
    .test_enable(scan_en),
    .gated_clk(host_clk)
  );

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_rdata <= 16'd0;
    end else if (local_host_capture) begin
      host_rdata <= rdata[16*local_host_lane +: 16];
    end else begin
      host_rdata <= 16'd0;
    end
  end

endmodule
