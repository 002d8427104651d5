// Read data from the four channels' read buffers to the host, round robin
//
// One channel at a time is offered a registered ready, chosen round robin by
// word from the channels that show valid, starting after the last one taken.
// Words pass an output register and a spare register, so the host stream runs
// at one word per cycle. While the NAND side is reset, every channel is
// offered ready and the words that its flushing read buffer still shows are
// dropped, so none of them reaches the host afterwards.
module nfc_read_steer (
  input  logic             clk_host,
  input  logic             rst_host_n,
  input  logic             nand_reset,
  input  logic             nand_reset_next,
  input  logic             scan_en,

  input  logic [3:0]       rbuf_valid,
  output logic [3:0]       rbuf_ready,
  input  logic [3:0][31:0] rbuf_data,
  input  logic [3:0]       rbuf_last,

  output logic             host_rd_valid,
  input  logic             host_rd_ready,
  output logic [31:0]      host_rd_data,
  output logic [1:0]       host_rd_chan,
  output logic             host_rd_last
);

  logic        discard;
  logic        take;
  logic        out_free;
  logic [1:0]  select;
  logic [1:0]  select_next;
  logic [1:0]  round_robin;
  logic        spare_valid;
  logic        spare_valid_next;
  logic [31:0] spare_data;
  logic [1:0]  spare_chan;
  logic        spare_last;
  logic        spare_load;
  logic        out_clk;
  logic        spare_clk;

  assign discard = nand_reset | nand_reset_next;
  assign take = |(rbuf_valid & rbuf_ready);
  assign out_free = ~host_rd_valid | host_rd_ready;

  // First channel after the current one that shows valid
  always_comb begin
    round_robin = select;
    for (int step = 3; step >= 1; step--) begin
      if (rbuf_valid[2'(select + 2'(step))]) begin
        round_robin = 2'(select + 2'(step));
      end
    end
  end

  assign select_next = (rbuf_valid[select] & ~take) ? select : round_robin;

  always_comb begin
    if (out_free) begin
      spare_valid_next = spare_valid & take;
    end else begin
      spare_valid_next = spare_valid | take;
    end
  end

  // Channel choice
  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      select <= 2'd0;
      rbuf_ready <= 4'h0;
    end else begin
      select <= select_next;
      if (discard) begin
        rbuf_ready <= {4{nand_reset_next}};
      end else begin
        rbuf_ready <= (4'b0001 << select_next) & {4{~spare_valid_next}};
      end
    end
  end

  // Output and spare registers
  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      host_rd_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (discard) begin
      if (out_free) begin
        host_rd_valid <= 1'b0;
      end
      spare_valid <= 1'b0;
    end else begin
      if (out_free) begin
        host_rd_valid <= spare_valid | take;
      end
      spare_valid <= spare_valid_next;
    end
  end

  nfc_clock_gate u_clock_gate_out (
    .clk(clk_host),
    .enable(out_free),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_host_n) begin
    if (!rst_host_n) begin
      host_rd_data <= 32'd0;
      host_rd_chan <= 2'd0;
      host_rd_last <= 1'b0;
    end else begin
      host_rd_data <= spare_valid ? spare_data : rbuf_data[select];
      host_rd_chan <= spare_valid ? spare_chan : select;
      host_rd_last <= spare_valid ? spare_last : rbuf_last[select];
    end
  end

  assign spare_load = take & (spare_valid | ~out_free);

  nfc_clock_gate u_clock_gate_spare (
    .clk(clk_host),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk or negedge rst_host_n) begin
    if (!rst_host_n) begin
      spare_data <= 32'd0;
      spare_chan <= 2'd0;
      spare_last <= 1'b0;
    end else begin
      spare_data <= rbuf_data[select];
      spare_chan <= select;
      spare_last <= rbuf_last[select];
    end
  end

endmodule
