// Completions from the four channels, round robin, across to clk_host
//
// A grant register names the channel that may hand over its completion in the
// next cycle, the first after the channel last taken among those presenting
// one, and the channels' ready comes from it alone. While the crossing
// flushes after a host reset, completions are taken and dropped, so none from
// before the reset reaches the host.
module nfc_cpl_collect (
  input  logic             clk_half,
  input  logic             rst_half_n,
  input  logic             scan_en,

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

  logic [3:0]  grant;
  logic [3:0]  grant_next;
  logic [1:0]  granted;
  logic [1:0]  last;
  logic [1:0]  last_next;
  logic [3:0]  taken;
  logic [3:0]  waiting;
  logic        open;
  logic        take;
  logic        took;
  logic        push_valid;
  logic        push_ready;
  logic        flushing;
  logic [31:0] push_data;
  logic        completed_clk;

  // Handover from the granted channel
  assign open = push_ready | flushing;
  assign cpl_ready = grant & {4{open}};
  assign taken = cpl_valid & cpl_ready;
  assign take = |taken;
  assign push_valid = |(cpl_valid & grant);

  always_comb begin
    granted = 2'd0;
    push_data = 32'd0;
    for (int channel = 0; channel < 4; channel++) begin
      if (grant[channel]) begin
        granted = 2'(channel);
      end
      push_data = push_data | (cpl_data[channel] & {32{grant[channel]}});
    end
  end

  // Next grant, round robin after the channel last taken
  assign last_next = take ? granted : last;
  assign waiting = cpl_valid & ~taken;

  always_comb begin
    grant_next = 4'd0;
    for (int step = 4; step >= 1; step--) begin
      if (waiting[2'(last_next + 2'(step))]) begin
        grant_next = 4'd1 << 2'(last_next + 2'(step));
      end
    end
  end

  // Channel 0 comes first after reset
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      grant <= 4'd0;
      last <= 2'd3;
    end else begin
      grant <= grant_next;
      if (take) begin
        last <= granted;
      end
    end
  end

  // The count follows one cycle late, so that a channel's valid, which
  // crosses the die, does not also run through its carry chain
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      took <= 1'b0;
    end else begin
      took <= take;
    end
  end

  nfc_clock_gate u_clock_gate_completed (
    .clk(clk_half),
    .enable(took),
    .test_enable(scan_en),
    .gated_clk(completed_clk)
  );

  always_ff @(posedge completed_clk or negedge rst_half_n) begin
    if (!rst_half_n) begin
      completed <= 32'd0;
    end else begin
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
    .wr_data(push_data),
    .wr_flushing(flushing),
    .scan_en(scan_en),
    .rd_clk(clk_host),
    .rd_rst_n(rst_host_n),
    .rd_valid(out_valid),
    .rd_ready(out_ready),
    .rd_data(out_data),
    .rd_flushing(host_flushing)
  );

endmodule
