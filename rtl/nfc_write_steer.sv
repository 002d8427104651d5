// Host write stream to the four channels' write buffers
//
// A two-word buffer takes the host's beats, so host_wr_ready depends on this
// buffer alone; its first word is offered to the channel it names on a data
// bus shared by all four. While the NAND side is reset, beats are taken and
// dropped and no room is shown.
module nfc_write_steer (
  input  logic        clk_host,
  input  logic        rst_host_n,
  input  logic        nand_reset,
  input  logic        nand_reset_next,
  input  logic        scan_en,

  input  logic        host_wr_valid,
  output logic        host_wr_ready,
  input  logic [31:0] host_wr_data,
  input  logic [1:0]  host_wr_chan,
  output logic [3:0]  host_wr_room,

  output logic [3:0]  wbuf_valid,
  input  logic [3:0]  wbuf_ready,
  output logic [31:0] wbuf_data,
  input  logic [3:0]  wbuf_room
);

  logic        discard;
  logic        accept;
  logic        head_free;
  logic        spare_valid;
  logic        spare_valid_next;
  logic [31:0] spare_data;
  logic [1:0]  spare_chan;
  logic [3:0]  input_select;
  logic [3:0]  spare_select;
  logic        spare_load;
  logic        head_clk;
  logic        spare_clk;

  assign discard = nand_reset | nand_reset_next;
  assign accept = host_wr_valid & host_wr_ready;
  assign head_free = ~|(wbuf_valid & ~wbuf_ready);
  assign input_select = 4'b0001 << host_wr_chan;
  assign spare_select = 4'b0001 << spare_chan;

  always_comb begin
    if (head_free) begin
      spare_valid_next = spare_valid & accept;
    end else begin
      spare_valid_next = spare_valid | accept;
    end
  end

  // Head word and spare word
  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      wbuf_valid <= 4'h0;
      spare_valid <= 1'b0;
      host_wr_ready <= 1'b0;
    end else if (discard) begin
      wbuf_valid <= 4'h0;
      spare_valid <= 1'b0;
      host_wr_ready <= 1'b1;
    end else begin
      if (head_free) begin
        wbuf_valid <= spare_valid ? spare_select : (input_select & {4{accept}});
      end
      spare_valid <= spare_valid_next;
      host_wr_ready <= ~spare_valid_next;
    end
  end

  nfc_clock_gate u_clock_gate_head (
    .clk(clk_host),
    .enable(head_free),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_host_n) begin
    if (!rst_host_n) begin
      wbuf_data <= 32'd0;
    end else begin
      wbuf_data <= spare_valid ? spare_data : host_wr_data;
    end
  end

  assign spare_load = accept & (spare_valid | ~head_free);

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
    end else begin
      spare_data <= host_wr_data;
      spare_chan <= host_wr_chan;
    end
  end

  // Room flags
  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      host_wr_room <= 4'h0;
    end else begin
      host_wr_room <= wbuf_room & {4{~nand_reset_next}};
    end
  end

endmodule
