// DQ delay-tap training and manual tap loads (skeleton: ports only)
module nfc_training (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // From the timing engine
  input  logic        half_start,
  input  logic [7:0]  port_dq,
  input  logic        port_dq_valid,
  input  logic        train_start,
  input  logic        train_abort,
  input  logic        train_burst,
  input  logic [31:0] train_bytes,
  output logic        train_taps_ready,
  output logic        train_done,
  output logic        train_fail,

  // Registers (clk_half)
  input  logic        dq_delay_write,
  input  logic [47:0] dq_delay_value,
  output logic [47:0] dq_delay_current,
  output logic [7:0]  train_found,
  output logic [6:0]  train_min_width,

  // PHY
  output logic [47:0] phy_dq_delay,
  output logic        phy_delay_load
);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phy_dq_delay <= '0;
      phy_delay_load <= 1'b0;
    end else begin
      phy_delay_load <= 1'b0;
      if (dq_delay_write && half_start) begin
        phy_dq_delay <= dq_delay_value;
        phy_delay_load <= 1'b1;
      end
    end
  end

  assign dq_delay_current = phy_dq_delay;
  assign train_taps_ready = 1'b0;
  assign train_done = 1'b0;
  assign train_fail = 1'b0;
  assign train_found = '0;
  assign train_min_width = '0;

endmodule
