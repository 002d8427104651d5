// 256-entry completion queue in one SRAM
module nfc_cpl_queue (
  input  logic        clk_host,
  input  logic        rst_host_n,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data
);

  logic        sram_write;
  logic [7:0]  sram_write_addr;
  logic [31:0] sram_write_data;
  logic        sram_read;
  logic [7:0]  sram_read_addr;
  logic [31:0] sram_read_data;

  // Completions survive a NAND reset, so the queue is never cleared
  nfc_sram_fifo #(
    .WIDTH(32)
  ) u_fifo (
    .clk(clk_host),
    .rst_n(rst_host_n),
    .clear(1'b0),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .sram_write(sram_write),
    .sram_write_addr(sram_write_addr),
    .sram_write_data(sram_write_data),
    .sram_read(sram_read),
    .sram_read_addr(sram_read_addr),
    .sram_read_data(sram_read_data)
  );

  nfc_sram_2p256x32 u_sram (
    .a_clk(clk_host),
    .a_read(1'b0),
    .a_write(sram_write),
    .a_addr(sram_write_addr),
    .a_wdata(sram_write_data),
    .a_rdata(),
    .b_clk(clk_host),
    .b_read(sram_read),
    .b_write(1'b0),
    .b_addr(sram_read_addr),
    .b_wdata(32'd0),
    .b_rdata(sram_read_data)
  );

endmodule
