// Moorcroft-DFE memory BIST testbench

`timescale 1ns / 1ps

`ifndef DFE_FB_TAPS
`define DFE_FB_TAPS 128
`endif

module bist_tb;

  localparam real CORE_PERIOD = 7.299;
  localparam real SMP_PERIOD = 46.468;
  localparam real SPI_HALF = 25.0;

  // Core cycles from the bist_mode pin to bist_done with the datapath idle. The March runs over 256
  // addresses in every SRAM at once, so the count is the same at every feedback length.
  localparam int BIST_CYCLES = 2577;

  // Level of the design under test
  localparam int FB_TAPS = `DFE_FB_TAPS;
  localparam logic [15:0] ID_VALUE = (FB_TAPS == 192) ? 16'hDF20 : 16'hDF12;
  localparam logic [15:0] CONFIG_VALUE = {8'h02, 8'(FB_TAPS / 32)};

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONFIG = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0010;
  localparam logic [15:0] BIST_FAIL_MAP = 16'h0016;

  logic clk_core = 0;
  logic smp_clk = 0;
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
  logic bist_mode = 0;

  moorcroft_dfe dut (
    .clk_core(clk_core),
    .smp_clk(smp_clk),
    .smp_i(10'd0),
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
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .bist_mode(bist_mode)
  );

  logic [15:0] expected_map = '0;
  bit monitor_on = 0;
  realtime fail_rose = 0.0;

  function automatic void fail(input string message);
    $display("bist: %0.3f us: FAIL %s", $realtime / 1000.0, message);
    $error("BIST FAIL");
    $finish;
  endfunction

  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  always #(SMP_PERIOD / 2.0) smp_clk = !smp_clk;

  // Watch every edge of bist_fail, since a false fail can last a single core cycle
  always @(posedge bist_fail) begin
    if (monitor_on && expected_map == 0)
      fail("bist_fail rose, but every SRAM is fault-free");
    if (fail_rose == 0.0)
      fail_rose = $realtime;
  end

  always @(negedge clk_core)
    if (monitor_on && $isunknown({bist_done, bist_fail}))
      fail($sformatf("bist_done %b bist_fail %b", bist_done, bist_fail));

  // Read one register over SPI, mode 0 at 20 MHz
  task automatic spi_read(input logic [15:0] address, output logic [15:0] data);
    logic [55:0] frame;
    logic [55:0] received;
    frame = {8'h03, address, 8'h00, 16'h0000, 8'h00};
    received = '0;
    spi_cs_n = 0;
    spi_mosi = frame[55];
    #(SPI_HALF);
    for (int edge_number = 1; edge_number <= 56; edge_number++) begin
      received[56 - edge_number] = spi_miso;
      spi_sclk = 1;
      #(SPI_HALF);
      spi_sclk = 0;
      if (edge_number < 56) begin
        spi_mosi = frame[55 - edge_number];
        #(SPI_HALF);
      end
    end
    spi_cs_n = 1;
    spi_mosi = 0;
    #(SPI_HALF);
    data = received[23:8];
    $display("bist: %0.3f us: read %04h = %04h status %02h", $realtime / 1000.0, address, data, received[7:0]);
    if (received[7:0] !== 8'h80)
      fail($sformatf("read of %04h answered with status %02h", address, received[7:0]));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [15:0] mask, input logic [15:0] value);
    logic [15:0] data;
    spi_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("read of %04h: %04h, expected %04h under mask %04h", address, data, value, mask));
  endtask

  initial begin
    realtime bist_start;
    int cycles;
    logic [15:0] status_result;

    void'($value$plusargs("expect_map=%h", expected_map));
    status_result = {6'd0, expected_map != 0, 1'b1, 8'd0};
    $display("bist: %0d feedback taps, expecting BIST_FAIL_MAP %04h", FB_TAPS, expected_map);

    // Reset, with a falling edge for every asynchronous reset
    #1.0;
    rst_n = 0;
    #300.0;
    monitor_on = 1;
    #300.0;
    rst_n = 1;
    #3000.0;

    // Check the level, so that a netlist of the other level cannot pass
    expect_register(ID, 16'hFFFF, ID_VALUE);
    expect_register(CONFIG, 16'hFFFF, CONFIG_VALUE);

    // No result before the first BIST
    expect_register(STATUS, 16'h0300, 16'h0000);
    expect_register(BIST_FAIL_MAP, 16'hFFFF, 16'h0000);

    // Run the test. bist_mode rises half a cycle before a clk_core edge, and the count of
    // falling edges from there gives the run time.
    @(negedge clk_core);
    bist_mode = 1;
    bist_start = $realtime;
    $display("bist: %0.3f us: bist_mode 1", $realtime / 1000.0);
    cycles = 0;
    while (bist_done !== 1'b1 && cycles <= BIST_CYCLES) begin
      if (bist_fail !== 1'b0)
        fail($sformatf("bist_fail %b before bist_done, %0d clk_core cycles after bist_mode", bist_fail, cycles));
      @(negedge clk_core);
      cycles++;
    end
    if (bist_done !== 1'b1)
      fail($sformatf("bist_done still low %0d clk_core cycles after bist_mode, expected after %0d", cycles, BIST_CYCLES));
    $display("bist: %0.3f us: bist_done %0d clk_core cycles (%0.3f us) after bist_mode, bist_fail %b",
             $realtime / 1000.0, cycles, ($realtime - bist_start) / 1000.0, bist_fail);
    if (cycles != BIST_CYCLES)
      fail($sformatf("bist_done rose %0d clk_core cycles after bist_mode, expected %0d", cycles, BIST_CYCLES));
    if (bist_fail !== (expected_map != 0))
      fail($sformatf("bist_fail %b at bist_done, expected %b", bist_fail, expected_map != 0));
    if (fail_rose > 0.0)
      $display("bist: bist_fail rose %0.1f us into the test", (fail_rose - bist_start) / 1000.0);

    // Read the result while bist_mode is 1
    expect_register(STATUS, 16'h0300, status_result);
    expect_register(BIST_FAIL_MAP, 16'hFFFF, expected_map);

    // Leave BIST. The pads fall and the result stays readable.
    bist_mode = 0;
    #(2000.0);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b bist_fail %b after bist_mode fell", bist_done, bist_fail));
    expect_register(STATUS, 16'h0300, status_result);
    expect_register(BIST_FAIL_MAP, 16'hFFFF, expected_map);

    $display("bist: %0.3f us: BIST_FAIL_MAP %04h as expected", $realtime / 1000.0, expected_map);
    $display("BIST PASS");
    $finish;
  end

endmodule
