// Moorcroft-DFE scan shift and capture testbench

`timescale 1ns / 1ps

module scan_tb;

  // At most one chain on each smp_i and out_soft pin
  localparam int MAX_CHAINS = 10;
  localparam int MAX_LENGTH = 8192;
  localparam int MAX_CYCLES = 40000;
  localparam int EXTRA_CYCLES = 64;

  logic tester_clock = 0;
  logic [2:0] clock_enable = '0;
  logic [9:0] smp_i = '0;
  logic [9:0] out_soft;
  logic [2:0] out_dec;
  logic out_valid;
  logic out_seg_sync;
  logic out_fld_sync;
  logic out_lock;
  logic bist_done;
  logic bist_fail;
  logic spi_miso;
  logic scan_en = 1;

  // One tester clock on every clock pad that is enabled
  wire clk_core = tester_clock & clock_enable[0];
  wire smp_clk = tester_clock & clock_enable[1];
  wire spi_sclk = tester_clock & clock_enable[2];

  moorcroft_dfe dut (
    .clk_core(clk_core),
    .smp_clk(smp_clk),
    .smp_i(smp_i),
    .smp_q(10'd0),
    .smp_seg_sync(1'b0),
    .smp_fld_sync(1'b0),
    .out_soft(out_soft),
    .out_dec(out_dec),
    .out_valid(out_valid),
    .out_seg_sync(out_seg_sync),
    .out_fld_sync(out_fld_sync),
    .out_lock(out_lock),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .spi_sclk(spi_sclk),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .bist_mode(1'b0)
  );

  // Chain table of scripts/scan_chains.py: the chain count, lengths, parities, then the clock of each
  // position. Chain c shifts in on smp_i[c] and out on out_soft[c].
  logic [15:0] chain_table [1 + 2 * MAX_CHAINS + MAX_CHAINS * MAX_LENGTH];
  string table_file = "build/checks/scan/chains.hex";
  int chains = 0;
  int length [MAX_CHAINS];
  bit parity [MAX_CHAINS];
  int longest = 0;
  string clock_names [3] = '{"clk_core", "smp_clk", "spi_sclk"};

  // Every bit shifted in, by chain and cycle
  bit shifted [MAX_CHAINS][MAX_CYCLES];
  int cycles = 0;
  logic [15:0] lfsr = 16'hACE1;

  function automatic void fail(input string message);
    $display("scan: %0.3f us: FAIL %s", $realtime / 1000.0, message);
    $error("SCAN FAIL");
    $finish;
  endfunction

  function automatic int domain(input int chain, input int position);
    return int'(chain_table[1 + 2 * chains + chain * MAX_LENGTH + position]);
  endfunction

  // Draw the next scan-in bits, one for each chain and 0 on the other smp_i pins
  function automatic logic [MAX_CHAINS-1:0] next_bits();
    logic [MAX_CHAINS-1:0] bits;
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    bits = {lfsr[9:4] ^ lfsr[15:10], lfsr[3:0] ^ lfsr[11:8]};
    return bits & MAX_CHAINS'((1 << chains) - 1);
  endfunction

  // Run one tester cycle from a rising edge to the next: inputs change 20 ns after the edge, outputs are
  // strobed 25 ns after it, and the next edge reaches the clock pads that the mask enables
  task automatic tester_cycle(input logic [2:0] mask, input logic shift, input logic [MAX_CHAINS-1:0] data,
                              output logic [MAX_CHAINS-1:0] strobed);
    #20.0;
    smp_i[MAX_CHAINS-1:0] = data;
    scan_en = shift;
    if (shift) begin
      for (int chain = 0; chain < chains; chain++)
        shifted[chain][cycles] = data[chain];
      cycles++;
      if (cycles >= MAX_CYCLES)
        fail("more tester cycles than the bench records");
    end
    #5.0;
    strobed = out_soft[MAX_CHAINS-1:0];
    tester_clock = 0;
    #25.0;
    clock_enable = mask;
    tester_clock = 1;
  endtask

  // The bit that position p of a chain holds when nothing has captured since the last shift
  function automatic bit loaded(input int chain, input int position);
    return shifted[chain][cycles - 1 - position];
  endfunction

  initial begin
    logic [MAX_CHAINS-1:0] strobed;
    int errors;

    void'($value$plusargs("chains=%s", table_file));
    $readmemh(table_file, chain_table);
    if ($isunknown(chain_table[0]))
      fail("the chain table has no chain count");
    chains = int'(chain_table[0]);
    $display("scan: chain table %s, %0d chains", table_file, chains);
    if (chains < 1 || chains > MAX_CHAINS)
      fail($sformatf("%0d chains, but the bench takes 1 to %0d", chains, MAX_CHAINS));
    for (int chain = 0; chain < chains; chain++) begin
      length[chain] = int'(chain_table[1 + chain]);
      parity[chain] = chain_table[1 + chains + chain][0];
    end
    for (int chain = 0; chain < chains; chain++) begin
      if ($isunknown(chain_table[1 + chain]))
        fail("the chain table is incomplete");
      $display("scan: chain %0d, %0d flops%s", chain, length[chain], parity[chain] ? ", inverting" : "");
      if (length[chain] > MAX_LENGTH)
        fail($sformatf("chain %0d is longer than the bench's %0d flops", chain, MAX_LENGTH));
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (longest == 0)
      fail("every chain is empty");

    // Shift a pattern through every chain with all three clocks together
    $display("scan: %0.3f us: shift %0d cycles at 20 MHz", $realtime / 1000.0, longest + EXTRA_CYCLES);
    smp_i[MAX_CHAINS-1:0] = next_bits();
    for (int chain = 0; chain < chains; chain++)
      shifted[chain][0] = smp_i[chain];
    cycles = 1;
    #30.0;
    clock_enable = 3'b111;
    tester_clock = 1;
    errors = 0;
    for (int cycle = 0; cycle < longest + EXTRA_CYCLES; cycle++) begin
      tester_cycle(3'b111, 1'b1, next_bits(), strobed);
      if (cycle % 1024 == 1023)
        $display("scan: %0.3f us: %0d cycles shifted, %0d bits wrong so far", $realtime / 1000.0, cycle + 1, errors);
      for (int chain = 0; chain < chains; chain++) begin
        if (cycle >= length[chain] - 1) begin
          if (strobed[chain] !== (shifted[chain][cycle - length[chain] + 1] ^ parity[chain])) begin
            errors++;
            if (errors <= 8)
              $display("scan: chain %0d cycle %0d: out_soft[%0d] %b, shifted in %b", chain, cycle, chain,
                       strobed[chain], shifted[chain][cycle - length[chain] + 1] ^ parity[chain]);
          end
        end
      end
    end
    if (errors)
      fail($sformatf("%0d shifted bits came out wrong or unknown", errors));
    $display("scan: %0.3f us: every chain shifts its full length", $realtime / 1000.0);

    // Capture on one clock pad at a time while the other two stay low, then unload and reload
    for (int clock = 0; clock < 3; clock++) begin
      int kept;
      int changed;
      int unknown;
      int owned;
      int moved;
      logic [MAX_CHAINS-1:0] unloaded [MAX_LENGTH];
      bit previous [MAX_CHAINS][MAX_LENGTH];

      for (int chain = 0; chain < chains; chain++)
        for (int position = 0; position < length[chain]; position++)
          previous[chain][position] = loaded(chain, position);

      tester_cycle(3'(1 << clock), 1'b0, '0, strobed);
      for (int cycle = 0; cycle < longest; cycle++) begin
        tester_cycle(3'b111, 1'b1, next_bits(), strobed);
        unloaded[cycle] = strobed;
      end

      kept = 0;
      changed = 0;
      unknown = 0;
      owned = 0;
      moved = 0;
      for (int chain = 0; chain < chains; chain++) begin
        for (int position = 0; position < length[chain]; position++) begin
          logic seen;
          seen = unloaded[length[chain] - 1 - position][chain] ^ parity[chain];
          if (domain(chain, position) == clock) begin
            owned++;
            if ($isunknown(seen))
              unknown++;
            else if (seen != previous[chain][position])
              changed++;
          end else if (seen === previous[chain][position]) begin
            kept++;
          end else begin
            moved++;
            if (moved <= 8)
              $display("scan: capture on %s: chain %0d position %0d (%s) changed from %b to %b",
                       clock_names[clock], chain, position, clock_names[domain(chain, position)],
                       previous[chain][position], seen);
          end
        end
      end
      $display("scan: %0.3f us: capture on %s: %0d of its %0d flops changed, %0d unknown, %0d flops of the other clocks kept",
               $realtime / 1000.0, clock_names[clock], changed, owned, unknown, kept);
      if (moved)
        fail($sformatf("%0d flops of the other clocks changed in a capture on %s alone", moved, clock_names[clock]));
      if (owned && !changed && !unknown)
        fail($sformatf("no flop of %s captured", clock_names[clock]));
    end

    $display("scan: %0.3f us: %0d tester cycles", $realtime / 1000.0, cycles);
    $display("SCAN PASS");
    $finish;
  end

endmodule
