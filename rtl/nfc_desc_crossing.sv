// Descriptor crossing from clk_host to clk_half
module nfc_desc_crossing (
  input  logic        clk_host,
  input  logic        rst_host_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  output logic        host_flushing,
  input  logic        scan_en,

  input  logic        clk_half,
  input  logic        rst_half_n,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        nand_flushing
);

  nfc_async_fifo #(
    .WIDTH(64),
    .ADDR_BITS(2)
  ) u_fifo (
    .wr_clk(clk_host),
    .wr_rst_n(rst_host_n),
    .wr_valid(in_valid),
    .wr_ready(in_ready),
    .wr_data(in_data),
    .wr_flushing(host_flushing),
    .scan_en(scan_en),
    .rd_clk(clk_half),
    .rd_rst_n(rst_half_n),
    .rd_valid(out_valid),
    .rd_ready(out_ready),
    .rd_data(out_data),
    .rd_flushing(nand_flushing)
  );

endmodule
