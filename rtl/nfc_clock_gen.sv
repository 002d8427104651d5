// Clock divider and reset release for one channel or for the top's own logic
//
// Three identical gates take the local clk_core net: one always on, one open on
// every second edge and one on every fourth, from a two-bit phase counter. A
// restart pulse zeroes the phase and keeps the divided gates shut for three
// edges, so no divided period comes out short. The reset registers release
// the domains from the gated clk_core, one edge before the first divided edge.
module nfc_clock_gen #(
  parameter bit FORWARD = 1'b0
) (
  input  logic clk_core,
  input  logic test_mode,
  input  logic restart,
  input  logic rst_nand_sync_n,
  input  logic nand_release,
  output logic clk_core_gated,
  output logic clk_half,
  output logic clk_quarter,
  output logic clk_forward,
  output logic rst_core_n,
  output logic rst_half_n,
  output logic rst_quarter_n,
  output logic [1:0] phase
);

  logic [1:0] hold;
  logic       half_enable;
  logic       quarter_enable;

  // Phase and hold counters run through every reset, so they have none
  always_ff @(posedge clk_core) begin
    if (restart) begin
      phase <= 2'd0;
      hold <= 2'd3;
    end else begin
      phase <= phase + 2'd1;
      if (hold != 2'd0) begin
        hold <= hold - 2'd1;
      end
    end
  end

  assign half_enable = phase[0] & (hold == 2'd0);
  assign quarter_enable = (phase == 2'd3) & (hold == 2'd0);

  // Gates
  nfc_clock_gate u_gate_core (
    .clk(clk_core),
    .enable(1'b1),
    .test_enable(test_mode),
    .gated_clk(clk_core_gated)
  );

  nfc_clock_gate u_gate_half (
    .clk(clk_core),
    .enable(half_enable),
    .test_enable(test_mode),
    .gated_clk(clk_half)
  );

  nfc_clock_gate u_gate_quarter (
    .clk(clk_core),
    .enable(quarter_enable),
    .test_enable(test_mode),
    .gated_clk(clk_quarter)
  );

  generate
    if (FORWARD) begin : g_forward
      nfc_clock_gate u_gate_forward (
        .clk(clk_core),
        .enable(half_enable),
        .test_enable(test_mode),
        .gated_clk(clk_forward)
      );
    end else begin : g_no_forward
      assign clk_forward = 1'b0;
    end
  endgenerate

  // Domain resets
  always_ff @(posedge clk_core_gated or negedge rst_nand_sync_n) begin
    if (!rst_nand_sync_n) begin
      rst_core_n <= 1'b0;
      rst_half_n <= 1'b0;
      rst_quarter_n <= 1'b0;
    end else begin
      rst_core_n <= nand_release;
      rst_half_n <= nand_release;
      rst_quarter_n <= nand_release;
    end
  end

endmodule
