// Moorcroft-DFE die with pad ring

// Feedback length of the build, 128 unless the build defines another
`ifndef DFE_FB_TAPS
`define DFE_FB_TAPS 128
`endif

module moorcroft_dfe #(
  parameter int FB_TAPS = `DFE_FB_TAPS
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

  // Core-side pad nets
  logic core_clk_core;
  logic core_smp_clk;
  logic [9:0] core_smp_i;
  logic [9:0] core_smp_q;
  logic core_smp_seg_sync;
  logic core_smp_fld_sync;
  logic [9:0] core_out_soft;
  logic [2:0] core_out_dec;
  logic core_out_valid;
  logic core_out_seg_sync;
  logic core_out_fld_sync;
  logic core_out_lock;
  logic core_bist_done;
  logic core_bist_fail;
  logic core_spi_sclk;
  logic core_spi_cs_n;
  logic core_spi_mosi;
  logic core_spi_miso;
  logic core_rst_n;
  logic core_test_mode;
  logic core_scan_en;
  logic core_bist_mode;

  // Signal pads
  (* keep *) sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(core_clk_core));
  (* keep *) sg13g2_IOPadIn u_pad_smp_clk (.pad(smp_clk), .p2c(core_smp_clk));
  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_pad_smp_i
    (* keep *) sg13g2_IOPadIn u_pad (.pad(smp_i[bit_index]), .p2c(core_smp_i[bit_index]));
  end
  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_pad_smp_q
    (* keep *) sg13g2_IOPadIn u_pad (.pad(smp_q[bit_index]), .p2c(core_smp_q[bit_index]));
  end
  (* keep *) sg13g2_IOPadIn u_pad_smp_seg_sync (.pad(smp_seg_sync), .p2c(core_smp_seg_sync));
  (* keep *) sg13g2_IOPadIn u_pad_smp_fld_sync (.pad(smp_fld_sync), .p2c(core_smp_fld_sync));
  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_pad_out_soft
    (* keep *) sg13g2_IOPadOut16mA u_pad (.pad(out_soft[bit_index]), .c2p(core_out_soft[bit_index]));
  end
  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_pad_out_dec
    (* keep *) sg13g2_IOPadOut16mA u_pad (.pad(out_dec[bit_index]), .c2p(core_out_dec[bit_index]));
  end
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_valid (.pad(out_valid), .c2p(core_out_valid));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_seg_sync (.pad(out_seg_sync), .c2p(core_out_seg_sync));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_fld_sync (.pad(out_fld_sync), .c2p(core_out_fld_sync));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_lock (.pad(out_lock), .c2p(core_out_lock));
  (* keep *) sg13g2_IOPadOut16mA u_pad_bist_done (.pad(bist_done), .c2p(core_bist_done));
  (* keep *) sg13g2_IOPadOut16mA u_pad_bist_fail (.pad(bist_fail), .c2p(core_bist_fail));
  (* keep *) sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
  (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  (* keep *) sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));
  (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  (* keep *) sg13g2_IOPadIn u_pad_bist_mode (.pad(bist_mode), .p2c(core_bist_mode));

  // Core supply pads, west and north arm, then south
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_2 ();

  // I/O supply pads on the notch edges
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();

  // Receive ADC sites, left unconnected in this revision
  for (genvar adc_index = 0; adc_index < 8; adc_index++) begin : g_pad_adc_nc
    (* keep *) sg13g2_IOPadAnalog u_pad ();
  end

  dfe_core #(
    .FB_TAPS(FB_TAPS)
  ) u_core (
    .clk_core(core_clk_core),
    .smp_clk(core_smp_clk),
    .smp_i(core_smp_i),
    .smp_q(core_smp_q),
    .smp_seg_sync(core_smp_seg_sync),
    .smp_fld_sync(core_smp_fld_sync),
    .out_soft(core_out_soft),
    .out_dec(core_out_dec),
    .out_valid(core_out_valid),
    .out_seg_sync(core_out_seg_sync),
    .out_fld_sync(core_out_fld_sync),
    .out_lock(core_out_lock),
    .bist_done(core_bist_done),
    .bist_fail(core_bist_fail),
    .spi_sclk(core_spi_sclk),
    .spi_cs_n(core_spi_cs_n),
    .spi_mosi(core_spi_mosi),
    .spi_miso(core_spi_miso),
    .rst_n(core_rst_n),
    .test_mode(core_test_mode),
    .scan_en(core_scan_en),
    .bist_mode(core_bist_mode)
  );

endmodule
