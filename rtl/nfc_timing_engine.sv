// Bus-cycle sequencer for one channel (skeleton: ports only, outputs idle)
module nfc_timing_engine #(
  parameter int NUM_CE = nfc_pkg::NUM_CE
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n,

  // Operation queue (clk_half)
  input  logic                  queue_op_valid,
  input  logic [63:0]           queue_op_data,
  output logic                  engine_op_take,

  // Completions (clk_half)
  input  logic                  queue_cpl_room,
  output logic                  engine_cpl_valid,
  output logic [31:0]           engine_cpl_data,

  // Write bytes from the randomizer (clk_half)
  input  logic                  wr_byte_valid,
  input  logic [7:0]            wr_byte,
  output logic                  wr_byte_take,

  // Read bytes to the randomizer (clk_half), room from the read buffer (clk_quarter)
  output logic                  rd_byte_valid,
  output logic [7:0]            rd_byte,
  output logic                  rd_byte_last,
  input  logic                  rd_room,

  // Randomizer control (clk_half)
  output logic                  data_start,
  output logic                  data_rand,
  output logic [15:0]           data_row,

  // Registers (clk_half)
  input  logic [NUM_CE*128-1:0] tset_flat,
  input  logic                  ctrl_wp,
  input  logic [31:0]           train_pattern,
  output logic [NUM_CE-1:0]     rb_ready,
  output logic                  engine_busy,
  output logic [31:0]           ops_done,
  output logic [31:0]           timeouts,

  // Host reset alone (clk_quarter level)
  input  logic                  host_abort,

  // Training unit
  output logic                  half_start,
  output logic [7:0]            port_dq,
  output logic                  port_dq_valid,
  output logic                  train_start,
  output logic                  train_abort,
  output logic                  train_burst,
  output logic [31:0]           train_bytes,
  input  logic                  train_taps_ready,
  input  logic                  train_done,
  input  logic                  train_fail,

  // PHY
  output logic [NUM_CE-1:0]     phy_ce_n,
  output logic                  phy_cle,
  output logic                  phy_ale,
  output logic                  phy_we_n,
  output logic                  phy_re_n,
  output logic                  phy_wp_n,
  output logic [7:0]            phy_dq_out,
  output logic                  phy_dq_oe,
  output logic                  phy_dqs_out,
  output logic                  phy_dqs_oe,
  input  logic [7:0]            phy_dq_in,
  input  logic                  phy_dq_in_valid,
  input  logic [NUM_CE-1:0]     phy_rb_n
);

  logic [1:0] phase;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase <= 2'd3;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign half_start = ~phase[0];

  // Input port registers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      port_dq <= '0;
      port_dq_valid <= 1'b0;
    end else begin
      port_dq <= phy_dq_in;
      port_dq_valid <= phy_dq_in_valid;
    end
  end

  // Ready/busy synchronizers
  for (genvar k = 0; k < NUM_CE; k++) begin : g_rb
    nfc_sync #(.STAGES(2)) u_rb_sync (
      .clk(clk_core),
      .rst_n(rst_core_n),
      .d(phy_rb_n[k]),
      .q(rb_ready[k])
    );
  end

  // Output port registers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phy_ce_n <= '1;
      phy_cle <= 1'b0;
      phy_ale <= 1'b0;
      phy_we_n <= 1'b1;
      phy_re_n <= 1'b1;
      phy_wp_n <= 1'b1;
      phy_dq_out <= '0;
      phy_dq_oe <= 1'b0;
      phy_dqs_out <= 1'b0;
      phy_dqs_oe <= 1'b0;
    end else begin
      phy_wp_n <= ~ctrl_wp;
    end
  end

  assign engine_op_take = 1'b0;
  assign engine_cpl_valid = 1'b0;
  assign engine_cpl_data = '0;
  assign wr_byte_take = 1'b0;
  assign rd_byte_valid = 1'b0;
  assign rd_byte = '0;
  assign rd_byte_last = 1'b0;
  assign data_start = 1'b0;
  assign data_rand = 1'b0;
  assign data_row = '0;
  assign engine_busy = 1'b0;
  assign ops_done = '0;
  assign timeouts = '0;
  assign train_start = 1'b0;
  assign train_abort = 1'b0;
  assign train_burst = 1'b0;
  assign train_bytes = train_pattern;

endmodule
