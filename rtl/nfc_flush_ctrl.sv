// Flush handshake for one side of a clk_host crossing
//
// A side flushes from its own reset, or when it sees the other side start a
// flush (a rising flush or a falling ack). While flushing it clears its own
// pointers, and it sets ack once it has seen the other side's flush and then
// the other side's pointer at zero for six consecutive cycles. It leaves the
// flush when both sides show ack; ack stays set until the next flush begins.
module nfc_flush_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic other_flush,
  input  logic other_ack,
  input  logic other_pointer_zero,
  output logic flush,
  output logic ack
);

  logic       other_flush_last;
  logic       other_ack_last;
  logic       start;
  logic       flush_seen;
  logic [2:0] zero_cycles;

  // Edges of the other side's flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      other_flush_last <= 1'b0;
      other_ack_last <= 1'b0;
    end else begin
      other_flush_last <= other_flush;
      other_ack_last <= other_ack;
    end
  end

  assign start = (other_flush & ~other_flush_last) | (other_ack_last & ~other_ack);

  // Flush state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b1;
    end else if (start) begin
      flush <= 1'b1;
    end else if (ack && other_ack) begin
      flush <= 1'b0;
    end
  end

  // Other side flushed and its pointer held at zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_seen <= 1'b0;
      zero_cycles <= 3'd0;
      ack <= 1'b0;
    end else if (start) begin
      flush_seen <= 1'b0;
      zero_cycles <= 3'd0;
      ack <= 1'b0;
    end else if (flush && !ack) begin
      if (other_flush) begin
        flush_seen <= 1'b1;
      end
      if (!flush_seen || !other_pointer_zero) begin
        zero_cycles <= 3'd0;
      end else if (zero_cycles == 3'd5) begin
        ack <= 1'b1;
      end else begin
        zero_cycles <= zero_cycles + 3'd1;
      end
    end
  end

endmodule
