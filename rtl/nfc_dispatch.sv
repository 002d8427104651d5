// Descriptors to the operation port of the channel that each one names
//
// Descriptors leave in the order received through one register shared by the
// four op ports, so a channel whose queue is full holds up those behind it.
// A flush of the crossing (host reset) drops the descriptor on offer.
module nfc_dispatch (
  input  logic             clk_half,
  input  logic             rst_half_n,
  input  logic             flushing,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [63:0]      in_data,

  output logic [3:0]       op_valid,
  input  logic [3:0]       op_ready,
  output logic [63:0]      op_data,

  output logic [3:0][31:0] dispatched
);

  logic [3:0] taken;

  assign taken = op_valid & op_ready;
  assign in_ready = ~|(op_valid & ~op_ready);

  // Offered descriptor
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      op_valid <= 4'h0;
      op_data <= 64'd0;
    end else if (flushing) begin
      op_valid <= 4'h0;
    end else if (in_ready) begin
      op_valid <= (4'b0001 << in_data[1:0]) & {4{in_valid}};
      op_data <= in_data;
    end
  end

  // DISPATCHED counters
  for (genvar n = 0; n < 4; n++) begin : g_count
    always_ff @(posedge clk_half or negedge rst_half_n) begin
      if (!rst_half_n) begin
        dispatched[n] <= 32'd0;
      end else if (taken[n]) begin
        dispatched[n] <= dispatched[n] + 32'd1;
      end
    end
  end

endmodule
