// Moorcroft-DFE unknown-level check

`timescale 1ns / 1ps

`ifndef DFE_FB_TAPS
`define DFE_FB_TAPS 128
`endif

module xcheck_tb;

  localparam real CORE_PERIOD = 7.299;
  localparam real SMP_PERIOD = 46.468;
  localparam real SPI_HALF = 25.0;
  localparam int STREAM_WORDS = 32768;
  localparam int SYMBOLS = 1100;
  localparam real WATCHDOG_NS = 200000.0;

  // Level of the design under test
  localparam int FB_TAPS = `DFE_FB_TAPS;
  localparam logic [15:0] ID_VALUE = (FB_TAPS == 192) ? 16'hDF20 : 16'hDF12;

  logic clk_core = 0;
  logic smp_clk = 0;
  logic [9:0] smp_i = '0;
  logic [9:0] smp_q = '0;
  logic smp_seg_sync = 0;
  logic smp_fld_sync = 0;
  logic [9:0] out_soft;
  logic [2:0] out_dec;
  logic out_valid;
  logic out_seg_sync;
  logic out_fld_sync;
  logic out_lock;
  logic bist_done;
  logic bist_fail;
  logic spi_sclk = 0;
  logic spi_cs_n = 1;
  logic spi_mosi = 0;
  logic spi_miso;
  logic rst_n;
  logic test_mode = 0;
  logic scan_en = 0;
  logic bist_mode = 0;

  moorcroft_dfe dut (
    .clk_core(clk_core),
    .smp_clk(smp_clk),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_seg_sync(smp_seg_sync),
    .smp_fld_sync(smp_fld_sync),
    .out_soft(out_soft),
    .out_dec(out_dec),
    .out_valid(out_valid),
    .out_seg_sync(out_seg_sync),
    .out_fld_sync(out_fld_sync),
    .out_lock(out_lock),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_mode(bist_mode)
  );

  logic [21:0] stream_words [STREAM_WORDS];
  string stream_file = "tests/cases/stream_multipath.hex";
  bit monitor_on = 0;
  int next_sample = 0;
  int symbols_out = 0;
  int checks_made = 0;
  int reads_made = 0;

  function automatic void fail(input string message);
    $display("xcheck: %0.3f us: FAIL %s", $realtime / 1000.0, message);
    $error("XCHECK FAIL");
    $finish;
  endfunction

  function automatic string controls();
    return $sformatf("out_valid %b out_lock %b out_seg_sync %b out_fld_sync %b bist_done %b bist_fail %b",
                     out_valid, out_lock, out_seg_sync, out_fld_sync, bist_done, bist_fail);
  endfunction

  // Run the clocks
  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  always #(SMP_PERIOD / 2.0) smp_clk = !smp_clk;

  // Play the stimulus, one sample per smp_clk edge, changed 2 ns after the edge
  bit stream_on = 0;

  always @(posedge smp_clk) begin
    #2.0;
    if (stream_on) begin
      {smp_fld_sync, smp_seg_sync, smp_q, smp_i} = stream_words[next_sample];
      next_sample++;
    end
  end

  // Check the control outputs in every cycle of both clocks
  task automatic check_controls(input string clock_name);
    if (!monitor_on)
      return;
    checks_made++;
    if ($isunknown({out_valid, out_lock, out_seg_sync, out_fld_sync, bist_done, bist_fail}))
      fail($sformatf("unknown control output after %s edge: %s", clock_name, controls()));
  endtask

  always @(negedge clk_core) check_controls("clk_core");

  always @(posedge smp_clk) begin
    #1.0;
    check_controls("smp_clk");
    if (monitor_on && out_valid === 1'b1) begin
      if ($isunknown({out_soft, out_dec}))
        fail($sformatf("symbol %0d: out_soft %b out_dec %b", symbols_out, out_soft, out_dec));
      symbols_out++;
      if (symbols_out % 256 == 0)
        $display("xcheck: %0.3f us: %0d symbols out, every output known", $realtime / 1000.0, symbols_out);
    end
  end

  // Run one SPI frame, checking spi_miso before every rising edge
  task automatic spi_frame(input logic [55:0] frame, input int edges, output logic [55:0] received);
    received = '0;
    spi_cs_n = 0;
    spi_mosi = frame[55];
    #(SPI_HALF);
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      if ($isunknown(spi_miso))
        fail($sformatf("spi_miso unknown before edge %0d of frame %h", edge_number, frame[55:32]));
      received[56 - edge_number] = spi_miso;
      spi_sclk = 1;
      #(SPI_HALF);
      spi_sclk = 0;
      if (edge_number < edges) begin
        spi_mosi = frame[55 - edge_number];
        #(SPI_HALF);
      end
    end
    spi_cs_n = 1;
    spi_mosi = 0;
    #(SPI_HALF);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [15:0] data);
    logic [55:0] received;
    spi_frame({8'h02, address, data, 16'h0000}, 40, received);
    $display("xcheck: %0.3f us: write %04h = %04h", $realtime / 1000.0, address, data);
  endtask

  task automatic spi_read(input logic [15:0] address);
    logic [55:0] received;
    spi_frame({8'h03, address, 8'h00, 16'h0000, 8'h00}, 56, received);
    reads_made++;
    $display("xcheck: %0.3f us: read %04h = %04h status %02h", $realtime / 1000.0, address, received[23:8],
             received[7:0]);
    if (received[7:0] != 8'h80)
      fail($sformatf("read of %04h answered with status %02h", address, received[7:0]));
    if (address == 16'h0000 && received[23:8] !== ID_VALUE)
      fail($sformatf("ID reads %04h, expected %04h at %0d feedback taps", received[23:8], ID_VALUE, FB_TAPS));
  endtask

  initial begin
    logic [15:0] addresses [8];
    addresses = '{16'h0000, 16'h0010, 16'h0012, 16'h0014, 16'h0015, 16'h0016, 16'h1000, 16'h2000};

    void'($value$plusargs("stream=%s", stream_file));
    $readmemh(stream_file, stream_words);
    $display("xcheck: %0d feedback taps, stimulus %s, %0d symbols to see", FB_TAPS, stream_file, SYMBOLS);

    fork
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: %0d of %0d symbols after %0.0f us", symbols_out, SYMBOLS, WATCHDOG_NS / 1000.0));
      end
    join_none

    // Give rst_n a falling edge, since the SPI registers see no clock edge during the reset
    #1.0;
    rst_n = 0;

    // Reset with both clocks running, and check from the middle of it
    #300.0;
    monitor_on = 1;
    $display("xcheck: %0.3f us: checking from here, inside the reset", $realtime / 1000.0);
    #300.0;
    rst_n = 1;
    $display("xcheck: %0.3f us: rst_n released", $realtime / 1000.0);

    // Start the stream after the initialization pass, on the first sample of a segment
    #2000.0;
    @(posedge smp_clk);
    stream_on = 1;

    // Start a capture, so that capture words hold symbols before they are read
    spi_write(16'h001C, 16'h0001);

    // Read a few registers while the symbols run
    for (int read_index = 0; symbols_out < SYMBOLS; read_index++) begin
      #(8000.0);
      if (symbols_out < SYMBOLS)
        spi_read(addresses[read_index % 8]);
    end

    // Read the statistics of the first window
    spi_read(16'h0014);
    spi_read(16'h0015);
    spi_read(16'h0010);

    $display("xcheck: %0.3f us: %0d symbols, %0d output checks and %0d reads without an unknown level",
             $realtime / 1000.0, symbols_out, checks_made, reads_made);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
