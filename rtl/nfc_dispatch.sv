// Descriptors to the operation port of the channel that each one names
//
// Descriptors leave in the order received through one register shared by the
// four op ports, so a channel whose queue is full holds up those behind it.
// A flush of the crossing (host reset) drops the descriptor on offer.
module nfc_dispatch (
  input  logic             clk_half,
  input  logic             rst_half_n,
  input  logic             flushing,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [63:0]      in_data,

  output logic [3:0]       op_valid,
  input  logic [3:0]       op_ready,
  output logic [63:0]      op_data,

  output logic [3:0][31:0] dispatched
);

  logic [3:0] taken;
  logic       op_data_clk;

  assign taken = op_valid & op_ready;
  assign in_ready = ~|(op_valid & ~op_ready);

  // Offered descriptor
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      op_valid <= 4'h0;
    end else if (flushing) begin
      op_valid <= 4'h0;
    end else if (in_ready) begin
      op_valid <= (4'b0001 << in_data[1:0]) & {4{in_valid}};
    end
  end

  nfc_clock_gate u_clock_gate_op_data (
    .clk(clk_half),
    .enable(~flushing & in_ready),
    .test_enable(scan_en),
    .gated_clk(op_data_clk)
  );

  always_ff @(posedge op_data_clk or negedge rst_half_n) begin
    if (!rst_half_n) begin
      op_data <= 64'd0;
    end else begin
      op_data <= in_data;
    end
  end

  // DISPATCHED counters
  for (genvar n = 0; n < 4; n++) begin : g_count
    logic count_clk;

    nfc_clock_gate u_clock_gate_count (
      .clk(clk_half),
      .enable(taken[n]),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_half_n) begin
      if (!rst_half_n) begin
        dispatched[n] <= 32'd0;
      end else begin
        dispatched[n] <= dispatched[n] + 32'd1;
      end
    end
  end

endmodule
