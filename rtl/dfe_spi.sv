// SPI slave

module dfe_spi (
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_reset_request,
  output logic smp_reset_request,
  output logic req_toggle,
  output logic req_write,
  output logic [15:0] req_addr,
  output logic [15:0] req_wdata,
  input  logic ack_toggle,
  input  logic [15:0] ack_rdata,
  input  logic [7:0] ack_status,
  input  logic core_in_reset
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h03;
  localparam logic [15:0] RESET_CTRL_ADDR = 16'h00F0;
  localparam logic [7:0] STATUS_VALID = 8'h80;
  localparam logic [7:0] STATUS_CORE_RESET = 8'h40;
  localparam logic [7:0] STATUS_LATE = 8'h10;

  // Frame registers
  logic frame_rst_n;
  logic [5:0] edge_count;
  logic [14:0] receive;
  logic command_write;
  logic command_read;
  logic local_read;
  logic issued;
  logic [23:0] transmit;

  // Hold registers
  logic [1:0] reset_control;
  logic ack_sync;
  logic core_reset_sync;

  logic [15:0] word;
  logic edge_8;
  logic edge_24;
  logic edge_32;
  logic edge_40;
  logic reset_ctrl_word;
  logic answered;
  logic [15:0] read_data;
  logic [7:0] read_status;

  // Hold the frame logic in reset between frames. Test mode keeps it out of
  // reset, so that scan shift does not depend on spi_cs_n.
  assign frame_rst_n = rst_n & (test_mode | ~spi_cs_n);

  dfe_sync u_ack_sync (
    .clk(spi_sclk),
    .rst_n(rst_n),
    .d(ack_toggle),
    .q(ack_sync)
  );

  dfe_sync u_core_reset_sync (
    .clk(spi_sclk),
    .rst_n(rst_n),
    .d(core_in_reset),
    .q(core_reset_sync)
  );

  // Decode the edge of the frame
  assign word = {receive, spi_mosi};
  assign edge_8 = (edge_count == 6'd7);
  assign edge_24 = (edge_count == 6'd23);
  assign edge_32 = (edge_count == 6'd31);
  assign edge_40 = (edge_count == 6'd39);
  assign reset_ctrl_word = (word == RESET_CTRL_ADDR);

  // Select read data and status
  assign answered = (ack_sync == req_toggle);

  always_comb begin
    read_data = '0;
    read_status = STATUS_CORE_RESET;
    if (local_read) begin
      read_data = {14'd0, reset_control};
      read_status = STATUS_VALID;
    end else if (issued & answered) begin
      read_data = ack_rdata;
      read_status = ack_status;
    end else if (issued & ~core_reset_sync) begin
      read_status = STATUS_LATE;
    end
  end

  // Shift the frame
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      edge_count <= '0;
      receive <= '0;
      command_write <= 1'b0;
      command_read <= 1'b0;
      local_read <= 1'b0;
      issued <= 1'b0;
      transmit <= '0;
      spi_miso <= 1'b0;
    end else begin
      if (edge_count != 6'd63) begin
        edge_count <= edge_count + 6'd1;
      end
      receive <= word[14:0];
      if (edge_8) begin
        command_write <= (word[7:0] == COMMAND_WRITE);
        command_read <= (word[7:0] == COMMAND_READ);
      end
      if (edge_24 & command_read) begin
        local_read <= reset_ctrl_word;
        issued <= ~reset_ctrl_word & ~core_reset_sync;
      end
      if (edge_32 & command_read) begin
        spi_miso <= read_data[15];
        transmit <= {read_data[14:0], read_status, 1'b0};
      end else begin
        spi_miso <= transmit[23];
        transmit <= {transmit[22:0], 1'b0};
      end
    end
  end

  // Hand requests to the core. These registers see only rst_n, so raising
  // spi_cs_n straight after the last bit cannot lose a write.
  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
      reset_control <= '0;
    end else begin
      if (edge_24 & (command_read | command_write)) begin
        req_addr <= word;
      end
      if (edge_24 & command_read & ~reset_ctrl_word & ~core_reset_sync) begin
        req_write <= 1'b0;
        req_toggle <= ~req_toggle;
      end
      if (edge_40 & command_write & (req_addr == RESET_CTRL_ADDR)) begin
        reset_control <= word[1:0];
      end
      if (edge_40 & command_write & (req_addr != RESET_CTRL_ADDR) & ~core_reset_sync) begin
        req_wdata <= word;
        req_write <= 1'b1;
        req_toggle <= ~req_toggle;
      end
    end
  end

  assign core_reset_request = reset_control[0];
  assign smp_reset_request = reset_control[1];

endmodule
