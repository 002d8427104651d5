// Reset synchronizers, clock restart and reset release for both sides
//
// The NAND reset is synchronized on clk_core. Its release sends one restart
// pulse to every clock generator and, three edges later, lets the generators'
// reset registers rise, so all three NAND-side domains leave reset together on
// a clk_quarter edge. The host reset is synchronized on clk_host and fans out
// through one register for each channel and one for the top's own logic.
module nfc_reset_ctrl (
  input  logic       clk_core,
  input  logic       clk_host,
  input  logic       rst_nand_n,
  input  logic       rst_host_n,
  input  logic       test_mode,
  output logic       rst_nand_sync_n,
  output logic       restart,
  output logic       nand_release,
  output logic       rst_host_top_n,
  output logic [3:0] rst_host_channel_n,
  output logic       nand_running_host
);

  logic rst_nand_hold_n;
  logic rst_host_hold_n;
  logic rst_host_sync_n;
  logic nand_sync_n;
  logic host_sync_n;
  logic host_top_n;
  logic nand_up;
  logic release_1;
  logic release_2;

  // Shift mode holds both resets inactive
  assign rst_nand_hold_n = rst_nand_n | test_mode;
  assign rst_host_hold_n = rst_host_n | test_mode;

  // NAND side
  nfc_reset_sync #(
    .STAGES(3)
  ) u_nand_sync (
    .clk(clk_core),
    .rst_n(rst_nand_hold_n),
    .rst_sync_n(nand_sync_n)
  );

  // Synchronizers and reset registers are scan flops too, so shift mode
  // holds their outputs inactive as well as their inputs
  assign rst_nand_sync_n = nand_sync_n | test_mode;

  // The generators zero their phase on the edge after restart (R); their
  // reset registers take nand_release at R + 3, so registers move from R + 4.
  always_ff @(posedge clk_core or negedge rst_nand_sync_n) begin
    if (!rst_nand_sync_n) begin
      nand_up <= 1'b0;
      restart <= 1'b0;
      release_1 <= 1'b0;
      release_2 <= 1'b0;
      nand_release <= 1'b0;
    end else begin
      nand_up <= 1'b1;
      restart <= ~nand_up;
      release_1 <= nand_up;
      release_2 <= release_1;
      nand_release <= release_2;
    end
  end

  // Host side
  nfc_reset_sync #(
    .STAGES(3)
  ) u_host_sync (
    .clk(clk_host),
    .rst_n(rst_host_hold_n),
    .rst_sync_n(host_sync_n)
  );

  assign rst_host_sync_n = host_sync_n | test_mode;

  always_ff @(posedge clk_host or negedge rst_host_sync_n) begin
    if (!rst_host_sync_n) begin
      host_top_n <= 1'b0;
      rst_host_channel_n <= 4'h0;
    end else begin
      host_top_n <= 1'b1;
      rst_host_channel_n <= 4'hF;
    end
  end

  assign rst_host_top_n = host_top_n | test_mode;

  // NAND-side state seen from the host
  nfc_sync #(
    .STAGES(2)
  ) u_nand_running_sync (
    .clk(clk_host),
    .rst_n(rst_host_sync_n),
    .d(nand_release),
    .q(nand_running_host)
  );

endmodule
