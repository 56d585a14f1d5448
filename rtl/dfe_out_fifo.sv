// Output symbol FIFO and output registers

module dfe_out_fifo (
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic sym_write,
  input  logic [9:0] sym_soft,
  input  logic [2:0] sym_dec,
  input  logic sym_seg,
  input  logic sym_fld,
  input  logic sym_lock,
  output logic sym_room,
  input  logic smp_clk,
  input  logic smp_rst_n,
  input  logic test_mode,
  input  logic [3:0] scan_out,
  output logic [9:0] out_soft,
  output logic [2:0] out_dec,
  output logic out_valid,
  output logic out_seg_sync,
  output logic out_fld_sync,
  output logic out_lock
);

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    gray_to_binary[4] = gray[4];
    gray_to_binary[3] = gray[4] ^ gray[3];
    gray_to_binary[2] = gray[4] ^ gray[3] ^ gray[2];
    gray_to_binary[1] = gray[4] ^ gray[3] ^ gray[2] ^ gray[1];
    gray_to_binary[0] = gray[4] ^ gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
  endfunction

  // Storage, sixteen symbols, enough for every pair that the input FIFO
  // holds when smp_clk stops
  logic [15:0] entry [16];

  // Core side
  logic write_request;
  logic write_acknowledge;
  logic write_clear;
  logic write_run;
  logic [4:0] read_gray_sync;
  logic [4:0] read_slot_sync;
  logic [4:0] write_slot;
  logic [4:0] write_gray;
  logic full;
  logic room_left;
  logic store;

  // Sample side
  logic read_request;
  logic read_acknowledge;
  logic read_clear;
  logic read_run;
  logic [4:0] write_gray_sync;
  logic [4:0] write_slot_sync;
  logic [4:0] read_slot;
  logic [4:0] read_gray;
  logic pop;
  logic [9:0] soft_symbol;

  dfe_reset_handshake u_write_handshake (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .peer_request(read_request),
    .peer_acknowledge(read_acknowledge),
    .request(write_request),
    .acknowledge(write_acknowledge),
    .clear(write_clear),
    .run(write_run)
  );

  dfe_sync #(
    .WIDTH(5)
  ) u_read_gray_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(read_gray),
    .q(read_gray_sync)
  );

  assign read_slot_sync = gray_to_binary(read_gray_sync);
  assign full = (write_slot[4] != read_slot_sync[4]) & (write_slot[3:0] == read_slot_sync[3:0]);
  assign store = write_run & sym_write & ~full;

  // Room for a new slot, counting one symbol still in the pipeline. The
  // synchronized read pointer lags, so the count errs on the full side. The
  // count is compared a cycle early to keep the synchronizer out of the
  // sequencer's paths. A symbol stored meanwhile was the one in the
  // pipeline, so the FIFO still has room.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      room_left <= 1'b0;
    end else begin
      room_left <= (write_slot - read_slot_sync) <= 5'd13;
    end
  end

  assign sym_room = write_run & room_left;

  // Write symbols
  always_ff @(posedge clk_core) begin
    if (store) begin
      entry[write_slot[3:0]] <= {sym_soft, sym_dec, sym_seg, sym_fld, sym_lock};
    end
  end

  // Pointers take no reset, as in the input FIFO. The handshake clears them
  // once the other side has stopped.
  always_ff @(posedge clk_core) begin
    if (write_clear) begin
      write_slot <= '0;
      write_gray <= '0;
    end else begin
      if (store) begin
        write_slot <= write_slot + 5'd1;
      end
      if (write_run) begin
        write_gray <= write_slot ^ (write_slot >> 1);
      end
    end
  end

  dfe_reset_handshake u_read_handshake (
    .clk(smp_clk),
    .rst_n(smp_rst_n),
    .peer_request(write_request),
    .peer_acknowledge(write_acknowledge),
    .request(read_request),
    .acknowledge(read_acknowledge),
    .clear(read_clear),
    .run(read_run)
  );

  dfe_sync #(
    .WIDTH(5)
  ) u_write_gray_sync (
    .clk(smp_clk),
    .rst_n(smp_rst_n),
    .d(write_gray),
    .q(write_gray_sync)
  );

  assign write_slot_sync = gray_to_binary(write_gray_sync);

  // Pop at most every second cycle
  assign pop = read_run & (write_slot_sync != read_slot) & ~out_valid;

  always_ff @(posedge smp_clk) begin
    if (read_clear) begin
      read_slot <= '0;
      read_gray <= '0;
    end else begin
      if (pop) begin
        read_slot <= read_slot + 5'd1;
      end
      if (read_run) begin
        read_gray <= read_slot ^ (read_slot >> 1);
      end
    end
  end

  // Output registers, cleared by a reset of either side
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      out_valid <= 1'b0;
      soft_symbol <= '0;
      out_dec <= '0;
      out_seg_sync <= 1'b0;
      out_fld_sync <= 1'b0;
      out_lock <= 1'b0;
    end else if (read_clear) begin
      out_valid <= 1'b0;
      soft_symbol <= '0;
      out_dec <= '0;
      out_seg_sync <= 1'b0;
      out_fld_sync <= 1'b0;
      out_lock <= 1'b0;
    end else begin
      out_valid <= pop;
      if (pop) begin
        {soft_symbol, out_dec, out_seg_sync, out_fld_sync, out_lock} <= entry[read_slot[3:0]];
      end
    end
  end

  // Share the low soft bits with the scan outputs
  assign out_soft[9:4] = soft_symbol[9:4];
  assign out_soft[3:0] = test_mode ? scan_out : soft_symbol[3:0];

endmodule
