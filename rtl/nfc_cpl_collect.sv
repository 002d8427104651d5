// Completions from the four channels, round robin, across to clk_host
//
// A channel's completion is taken when the crossing has room, choosing round
// robin among the channels that present one, starting after the channel last
// taken. While the crossing flushes after a host reset, completions are taken
// and dropped, so none from before the reset reaches the host.
module nfc_cpl_collect (
  input  logic             clk_half,
  input  logic             rst_half_n,

  input  logic [3:0]       cpl_valid,
  output logic [3:0]       cpl_ready,
  input  logic [3:0][31:0] cpl_data,
  output logic [31:0]      completed,

  input  logic             clk_host,
  input  logic             rst_host_n,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [31:0]      out_data,
  output logic             host_flushing
);

  logic [1:0] last;
  logic [1:0] grant;
  logic       push_valid;
  logic       push_ready;
  logic       flushing;
  logic       take;

  // First channel after the last one taken that presents a completion
  always_comb begin
    grant = last;
    for (int step = 4; step >= 1; step--) begin
      if (cpl_valid[2'(last + 2'(step))]) begin
        grant = 2'(last + 2'(step));
      end
    end
  end

  assign push_valid = |cpl_valid;
  assign take = push_valid & (push_ready | flushing);
  assign cpl_ready = (4'b0001 << grant) & {4{push_ready | flushing}};

  // Channel 0 comes first after reset
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      last <= 2'd3;
      completed <= 32'd0;
    end else if (take) begin
      last <= grant;
      completed <= completed + 32'd1;
    end
  end

  nfc_async_fifo #(
    .WIDTH(32),
    .ADDR_BITS(2)
  ) u_crossing (
    .wr_clk(clk_half),
    .wr_rst_n(rst_half_n),
    .wr_valid(push_valid),
    .wr_ready(push_ready),
    .wr_data(cpl_data[grant]),
    .wr_flushing(flushing),
    .rd_clk(clk_host),
    .rd_rst_n(rst_host_n),
    .rd_valid(out_valid),
    .rd_ready(out_ready),
    .rd_data(out_data),
    .rd_flushing(host_flushing)
  );

endmodule
