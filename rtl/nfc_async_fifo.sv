// Dual-clock register FIFO with Gray pointers and a flush handshake
//
// Each side keeps a binary and a Gray pointer and sees the other side's Gray
// pointer through four synchronizer stages. A reset of either side starts a
// flush on both (nfc_flush_ctrl on each side, flags through two stages); a
// flushing side shows neither ready nor valid and holds its pointers at zero.
module nfc_async_fifo #(
  parameter int WIDTH = 32,
  parameter int ADDR_BITS = 2
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_flushing,
  input  logic             scan_en,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_flushing
);

  localparam int DEPTH = 1 << ADDR_BITS;
  localparam int PTR_BITS = ADDR_BITS + 1;

  logic [DEPTH-1:0][WIDTH-1:0] entry;

  logic [PTR_BITS-1:0] wr_binary;
  logic [PTR_BITS-1:0] wr_binary_next;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] wr_side_rd_gray;
  logic                wr_push;
  logic                wr_full;
  logic                wr_flush;
  logic                wr_ack;
  logic                wr_side_rd_flush;
  logic                wr_side_rd_ack;

  logic [PTR_BITS-1:0] rd_binary;
  logic [PTR_BITS-1:0] rd_binary_next;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_side_wr_gray;
  logic                rd_pop;
  logic                rd_empty;
  logic                rd_flush;
  logic                rd_ack;
  logic                rd_side_wr_flush;
  logic                rd_side_wr_ack;

  // Write side
  assign wr_full = (wr_gray == {~wr_side_rd_gray[PTR_BITS-1:PTR_BITS-2], wr_side_rd_gray[PTR_BITS-3:0]});
  assign wr_ready = ~wr_full & ~wr_flush;
  assign wr_push = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + PTR_BITS'(1);
  assign wr_flushing = wr_flush;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_flush) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // Entries have no reset. A write-side reset must not change a word that
  // the read side may be taking before it learns of the flush.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    nfc_clock_gate u_clock_gate_entry (
      .clk(wr_clk),
      .enable(wr_push & (wr_binary[ADDR_BITS-1:0] == ADDR_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[i] <= wr_data;
    end
  end

  nfc_flush_ctrl u_wr_flush (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .other_flush(wr_side_rd_flush),
    .other_ack(wr_side_rd_ack),
    .other_pointer_zero(wr_side_rd_gray == '0),
    .flush(wr_flush),
    .ack(wr_ack)
  );

  // Read side state into the write side
  nfc_sync #(
    .STAGES(2)
  ) u_wr_side_rd_flush (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_flush),
    .q(wr_side_rd_flush)
  );

  nfc_sync #(
    .STAGES(2)
  ) u_wr_side_rd_ack (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_ack),
    .q(wr_side_rd_ack)
  );

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_wr_side_rd_gray
    nfc_sync #(
      .STAGES(4)
    ) u_sync (
      .clk(wr_clk),
      .rst_n(wr_rst_n),
      .d(rd_gray[i]),
      .q(wr_side_rd_gray[i])
    );
  end

  // Read side
  assign rd_empty = (rd_gray == rd_side_wr_gray);
  assign rd_valid = ~rd_empty & ~rd_flush;
  assign rd_pop = rd_valid & rd_ready;
  assign rd_binary_next = rd_binary + PTR_BITS'(1);
  assign rd_data = entry[rd_binary[ADDR_BITS-1:0]];
  assign rd_flushing = rd_flush;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_flush) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  nfc_flush_ctrl u_rd_flush (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .other_flush(rd_side_wr_flush),
    .other_ack(rd_side_wr_ack),
    .other_pointer_zero(rd_side_wr_gray == '0),
    .flush(rd_flush),
    .ack(rd_ack)
  );

  // Write side state into the read side
  nfc_sync #(
    .STAGES(2)
  ) u_rd_side_wr_flush (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_flush),
    .q(rd_side_wr_flush)
  );

  nfc_sync #(
    .STAGES(2)
  ) u_rd_side_wr_ack (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_ack),
    .q(rd_side_wr_ack)
  );

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_rd_side_wr_gray
    nfc_sync #(
      .STAGES(4)
    ) u_sync (
      .clk(rd_clk),
      .rst_n(rd_rst_n),
      .d(wr_gray[i]),
      .q(rd_side_wr_gray[i])
    );
  end

endmodule
