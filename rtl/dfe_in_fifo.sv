// Input sample FIFO

module dfe_in_fifo (
  input  logic smp_clk,
  input  logic smp_rst_n,
  input  logic [9:0] smp_i,
  input  logic [9:0] smp_q,
  input  logic smp_seg_sync,
  input  logic smp_fld_sync,
  input  logic clk_core,
  input  logic core_rst_n,
  output logic pair_valid,
  input  logic pair_take,
  output logic [9:0] pair_i0,
  output logic [9:0] pair_q0,
  output logic [9:0] pair_i1,
  output logic [9:0] pair_q1,
  output logic pair_seg,
  output logic pair_fld,
  output logic [15:0] drop_count,
  output logic overflow_pulse
);

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    gray_to_binary[3] = gray[3];
    gray_to_binary[2] = gray[3] ^ gray[2];
    gray_to_binary[1] = gray[3] ^ gray[2] ^ gray[1];
    gray_to_binary[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
  endfunction

  // Storage, eight pairs
  logic [9:0] sample_i [16];
  logic [9:0] sample_q [16];
  logic [1:0] pair_flags [8];

  // Sample side
  logic write_request;
  logic write_acknowledge;
  logic write_clear;
  logic write_run;
  logic [3:0] read_gray_sync;
  logic [3:0] read_slot_sync;
  logic [3:0] write_slot;
  logic [3:0] write_gray;
  logic aligned;
  logic second;
  logic dropping;
  logic full;
  logic first_sample;
  logic store_first;
  logic store_second;
  logic drop;
  logic drop_toggle;

  // Core side
  logic read_request;
  logic read_acknowledge;
  logic read_clear;
  logic read_run;
  logic [3:0] write_gray_sync;
  logic [3:0] write_slot_sync;
  logic [3:0] read_slot;
  logic [3:0] read_gray;
  logic [3:0] read_next;
  logic pop;
  logic waiting;
  logic drop_sync;
  logic drop_seen;

  dfe_reset_handshake u_write_handshake (
    .clk(smp_clk),
    .rst_n(smp_rst_n),
    .peer_request(read_request),
    .peer_acknowledge(read_acknowledge),
    .request(write_request),
    .acknowledge(write_acknowledge),
    .clear(write_clear),
    .run(write_run)
  );

  dfe_sync #(
    .WIDTH(4)
  ) u_read_gray_sync (
    .clk(smp_clk),
    .rst_n(smp_rst_n),
    .d(read_gray),
    .q(read_gray_sync)
  );

  assign read_slot_sync = gray_to_binary(read_gray_sync);
  assign full = (write_slot[3] != read_slot_sync[3]) & (write_slot[2:0] == read_slot_sync[2:0]);

  // Align pairs on segment sync, drop whole pairs when full
  assign first_sample = write_run & ~second & (aligned | smp_seg_sync);
  assign store_first = first_sample & ~full;
  assign store_second = write_run & second & ~dropping;
  assign drop = first_sample & full;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      aligned <= 1'b0;
      second <= 1'b0;
      dropping <= 1'b0;
    end else begin
      aligned <= write_run & (aligned | smp_seg_sync);
      second <= first_sample;
      dropping <= drop;
    end
  end

  // Write samples
  always_ff @(posedge smp_clk) begin
    if (store_first) begin
      sample_i[{write_slot[2:0], 1'b0}] <= smp_i;
      sample_q[{write_slot[2:0], 1'b0}] <= smp_q;
      pair_flags[write_slot[2:0]] <= {smp_seg_sync, smp_fld_sync};
    end
    if (store_second) begin
      sample_i[{write_slot[2:0], 1'b1}] <= smp_i;
      sample_q[{write_slot[2:0], 1'b1}] <= smp_q;
    end
  end

  // Pointers and the drop toggle take no reset. A reset of one side must not
  // move what the running side reads, so the handshake clears them once the
  // other side has stopped. The Gray pointer follows the slot a cycle late and
  // freezes when transfers stop, so outside a clear it moves by one bit, even
  // when a reset of this side arrives at a clock edge.
  always_ff @(posedge smp_clk) begin
    if (write_clear) begin
      write_slot <= '0;
      write_gray <= '0;
      drop_toggle <= 1'b0;
    end else begin
      if (store_second) begin
        write_slot <= write_slot + 4'd1;
      end
      if (write_run) begin
        write_gray <= write_slot ^ (write_slot >> 1);
      end
      if (drop) begin
        drop_toggle <= ~drop_toggle;
      end
    end
  end

  dfe_reset_handshake u_read_handshake (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .peer_request(write_request),
    .peer_acknowledge(write_acknowledge),
    .request(read_request),
    .acknowledge(read_acknowledge),
    .clear(read_clear),
    .run(read_run)
  );

  dfe_sync #(
    .WIDTH(4)
  ) u_write_gray_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(write_gray),
    .q(write_gray_sync)
  );

  dfe_sync u_drop_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(drop_toggle),
    .q(drop_sync)
  );

  assign write_slot_sync = gray_to_binary(write_gray_sync);

  // Pop and look ahead to the next pair
  assign pop = read_run & pair_valid & pair_take;
  assign read_next = read_slot + {3'b000, pop};
  assign waiting = read_run & (write_slot_sync != read_next);

  always_ff @(posedge clk_core) begin
    if (read_clear) begin
      read_slot <= '0;
      read_gray <= '0;
    end else begin
      read_slot <= read_next;
      if (read_run) begin
        read_gray <= read_slot ^ (read_slot >> 1);
      end
    end
  end

  // Register the waiting pair
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pair_valid <= 1'b0;
      pair_i0 <= '0;
      pair_q0 <= '0;
      pair_i1 <= '0;
      pair_q1 <= '0;
      pair_seg <= 1'b0;
      pair_fld <= 1'b0;
    end else begin
      pair_valid <= waiting;
      if (waiting) begin
        pair_i0 <= sample_i[{read_next[2:0], 1'b0}];
        pair_q0 <= sample_q[{read_next[2:0], 1'b0}];
        pair_i1 <= sample_i[{read_next[2:0], 1'b1}];
        pair_q1 <= sample_q[{read_next[2:0], 1'b1}];
        pair_seg <= pair_flags[read_next[2:0]][1];
        pair_fld <= pair_flags[read_next[2:0]][0];
      end
    end
  end

  // Count dropped pairs
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_seen <= 1'b0;
      overflow_pulse <= 1'b0;
      drop_count <= '0;
    end else begin
      drop_seen <= drop_sync;
      overflow_pulse <= read_run & (drop_sync ^ drop_seen);
      if (overflow_pulse) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

endmodule
