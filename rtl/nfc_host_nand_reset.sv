// NAND reset as seen by the host, held until the host acknowledges it
module nfc_host_nand_reset (
  input  logic clk_host,
  input  logic rst_host_n,
  input  logic nand_running,
  input  logic flush_idle,
  input  logic ack,
  output logic nand_reset,
  output logic nand_reset_next
);

  logic nand_running_last;

  // Set when the NAND side drops into reset; an ack counts only once that side
  // is running again and the host-side flushes have ended.
  assign nand_reset_next = (nand_running_last & ~nand_running)
                         | (nand_reset & ~(ack & nand_running & flush_idle));

  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      nand_running_last <= 1'b0;
      nand_reset <= 1'b0;
    end else begin
      nand_running_last <= nand_running;
      nand_reset <= nand_reset_next;
    end
  end

endmodule
