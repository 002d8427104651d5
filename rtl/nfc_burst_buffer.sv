// Dual-clock burst FIFO on one two-port 256 x 32 SRAM
//
// The write side registers each beat and writes it to the SRAM on the next
// cycle, then publishes its Gray pointer. The read side reads ahead of its
// consumer into a small output FIFO, holding no more reads in flight than that
// FIFO can take, so it can deliver one word per cycle. A reset of either side
// flushes both through nfc_flush_ctrl, and a flushing read side still
// finishes the beat that it presents.
module nfc_burst_buffer #(
  parameter bit WRITE_PORT_A = 1'b1,
  parameter bit HAS_LAST = 1'b0,
  parameter int ROOM = 16,
  parameter int AHEAD = 4
) (
  input  logic        scan_en,

  // Write side
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [31:0] wr_data,
  input  logic        wr_last,
  output logic        wr_room,
  output logic        wr_flushing,

  // Read side
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [31:0] rd_data,
  output logic        rd_last,
  output logic        rd_flushing
);

  localparam int COUNT_BITS = $clog2(AHEAD + 1);

  function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int i = 7; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // SRAM port signals by side
  logic        sram_write;
  logic [7:0]  sram_write_addr;
  logic [31:0] sram_write_data;
  logic        sram_read;
  logic [7:0]  sram_read_addr;
  logic [31:0] sram_read_data;

  // ---------------------------------------------------------------------
  // Write side

  logic       wr_ack;
  logic       wr_side_rd_flush;
  logic       wr_side_rd_ack;
  logic [8:0] wr_side_rd_gray;
  logic [8:0] wr_side_rd_binary;
  logic [8:0] wr_pointer;
  logic [8:0] wr_pointer_plus_one;
  logic [8:0] wr_gray;
  logic [8:0] wr_level;
  logic       wr_accept;
  logic       stage_valid;
  logic [7:0] stage_addr;
  logic [31:0] stage_data;

  logic       rd_ack;
  logic       rd_side_wr_flush;
  logic       rd_side_wr_ack;
  logic [8:0] rd_side_wr_gray;
  logic [8:0] rd_side_wr_binary;
  logic [8:0] rd_pointer;
  logic [8:0] rd_gray;
  logic       issue;
  logic       pop;
  logic       push;
  logic       read_pending;
  logic       capture_valid;
  logic [31:0] capture_data;
  logic       capture_last;
  logic       pending_last;
  logic [COUNT_BITS-1:0] out_count;
  logic [COUNT_BITS-1:0] out_count_next;
  logic [COUNT_BITS-1:0] claimed;
  logic [31:0] out_data [AHEAD];
  logic       out_last [AHEAD];

  nfc_sync #(.STAGES(2)) u_wr_sync_flush (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_flushing),
    .q(wr_side_rd_flush)
  );

  nfc_sync #(.STAGES(2)) u_wr_sync_ack (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_ack),
    .q(wr_side_rd_ack)
  );

  for (genvar i = 0; i < 9; i++) begin : g_wr_sync_pointer
    nfc_sync #(.STAGES(4)) u_sync (
      .clk(wr_clk),
      .rst_n(wr_rst_n),
      .d(rd_gray[i]),
      .q(wr_side_rd_gray[i])
    );
  end

  nfc_flush_ctrl u_wr_flush (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .other_flush(wr_side_rd_flush),
    .other_ack(wr_side_rd_ack),
    .other_pointer_zero(wr_side_rd_gray == 9'd0),
    .flush(wr_flushing),
    .ack(wr_ack)
  );

  // A beat taken in the first flushing cycle is dropped
  assign wr_accept = wr_valid & wr_ready & ~wr_flushing;

  // The level comes from registers alone and the beat only picks the
  // outcome, because wr_valid arrives late from the port
  assign wr_pointer_plus_one = wr_pointer + 9'd1;
  assign wr_level = wr_pointer - wr_side_rd_binary;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_side_rd_binary <= 9'd0;
    end else begin
      wr_side_rd_binary <= gray_to_binary(wr_side_rd_gray);
    end
  end

  // Pointers, ready and room
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_pointer <= 9'd0;
      wr_gray <= 9'd0;
      wr_ready <= 1'b0;
      wr_room <= 1'b0;
    end else if (wr_flushing) begin
      wr_pointer <= 9'd0;
      wr_gray <= 9'd0;
      wr_ready <= 1'b0;
      wr_room <= 1'b0;
    end else begin
      wr_gray <= wr_pointer ^ (wr_pointer >> 1);
      if (wr_accept) begin
        wr_pointer <= wr_pointer_plus_one;
        wr_ready <= wr_level != 9'd255;
        wr_room <= wr_level < 9'(256 - ROOM);
      end else begin
        wr_ready <= wr_level != 9'd256;
        wr_room <= wr_level <= 9'(256 - ROOM);
      end
    end
  end

  // Write stage in front of the SRAM
  logic stage_clk;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= wr_accept;
    end
  end

  nfc_clock_gate u_clock_gate_stage (
    .clk(wr_clk),
    .enable(wr_accept),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      stage_addr <= 8'd0;
      stage_data <= 32'd0;
    end else begin
      stage_addr <= wr_pointer[7:0];
      stage_data <= wr_data;
    end
  end

  assign sram_write = stage_valid;
  assign sram_write_addr = stage_addr;
  assign sram_write_data = stage_data;

  // ---------------------------------------------------------------------
  // Read side

  nfc_sync #(.STAGES(2)) u_rd_sync_flush (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_flushing),
    .q(rd_side_wr_flush)
  );

  nfc_sync #(.STAGES(2)) u_rd_sync_ack (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_ack),
    .q(rd_side_wr_ack)
  );

  for (genvar i = 0; i < 9; i++) begin : g_rd_sync_pointer
    nfc_sync #(.STAGES(4)) u_sync (
      .clk(rd_clk),
      .rst_n(rd_rst_n),
      .d(wr_gray[i]),
      .q(rd_side_wr_gray[i])
    );
  end

  nfc_flush_ctrl u_rd_flush (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .other_flush(rd_side_wr_flush),
    .other_ack(rd_side_wr_ack),
    .other_pointer_zero(rd_side_wr_gray == 9'd0),
    .flush(rd_flushing),
    .ack(rd_ack)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_side_wr_binary <= 9'd0;
    end else begin
      rd_side_wr_binary <= gray_to_binary(rd_side_wr_gray);
    end
  end

  // Read ahead while the output FIFO has room for every word in flight
  assign claimed = out_count + COUNT_BITS'(read_pending) + COUNT_BITS'(capture_valid);
  assign issue = ~rd_flushing & (rd_pointer != rd_side_wr_binary) & (claimed < COUNT_BITS'(AHEAD));
  assign pop = rd_valid & rd_ready;
  assign push = capture_valid & ~rd_flushing;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_pointer <= 9'd0;
      rd_gray <= 9'd0;
      read_pending <= 1'b0;
      capture_valid <= 1'b0;
    end else if (rd_flushing) begin
      rd_pointer <= 9'd0;
      rd_gray <= 9'd0;
      read_pending <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_pending <= issue;
      capture_valid <= read_pending;
      if (issue) begin
        rd_pointer <= rd_pointer + 9'd1;
        rd_gray <= (rd_pointer + 9'd1) ^ ((rd_pointer + 9'd1) >> 1);
      end
    end
  end

  assign sram_read = issue;
  assign sram_read_addr = rd_pointer[7:0];

  // SRAM read data lands here with nothing in front
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      capture_data <= 32'd0;
      capture_last <= 1'b0;
    end else begin
      capture_data <= sram_read_data;
      capture_last <= pending_last;
    end
  end

  // Output FIFO, first entry on the ports; a flush keeps only a word on show
  always_comb begin
    out_count_next = out_count;
    if (rd_flushing) begin
      out_count_next = COUNT_BITS'({rd_valid & ~rd_ready});
    end else if (push && !pop) begin
      out_count_next = out_count + 1'b1;
    end else if (pop && !push) begin
      out_count_next = out_count - 1'b1;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      out_count <= '0;
      rd_valid <= 1'b0;
    end else begin
      out_count <= out_count_next;
      rd_valid <= out_count_next != '0;
    end
  end

  // Each entry moves up on a pop or takes the captured word
  for (genvar i = 0; i < AHEAD; i++) begin : g_out
    logic entry_shift;
    logic entry_write;
    logic entry_clk;

    always_comb begin
      entry_shift = 1'b0;
      entry_write = 1'b0;
      if (pop) begin
        if (i + 1 < AHEAD && COUNT_BITS'(i + 1) < out_count) begin
          entry_shift = 1'b1;
        end else if (push && COUNT_BITS'(i + 1) == out_count) begin
          entry_write = 1'b1;
        end
      end else if (push && COUNT_BITS'(i) == out_count) begin
        entry_write = 1'b1;
      end
    end

    nfc_clock_gate u_clock_gate (
      .clk(rd_clk),
      .enable(entry_shift || entry_write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        out_data[i] <= 32'd0;
        out_last[i] <= 1'b0;
      end else if (entry_shift) begin
        out_data[i] <= out_data[(i + 1) % AHEAD];
        out_last[i] <= out_last[(i + 1) % AHEAD];
      end else begin
        out_data[i] <= capture_data;
        out_last[i] <= capture_last;
      end
    end
  end

  assign rd_data = out_data[0];
  assign rd_last = out_last[0];

  // ---------------------------------------------------------------------
  // Last flags beside the SRAM, on the write clock

  if (HAS_LAST) begin : g_last
    logic         stage_last;
    logic [255:0] flags_read;
    logic [7:0]   pending_addr;
    logic        pending_clk;

    always_ff @(posedge stage_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        stage_last <= 1'b0;
      end else begin
        stage_last <= wr_last;
      end
    end

    // The flags have no reset, like the SRAM beside them. A write-side reset
    // must not change a flag that the read side may still take before it
    // learns of the flush.
    for (genvar g = 0; g < 8; g++) begin : g_flag_group
      logic        group_write;
      logic        group_clk;
      logic [31:0] last_flags;

      assign group_write = stage_valid && stage_addr[7:5] == 3'(g);

      nfc_clock_gate u_clock_gate (
        .clk(wr_clk),
        .enable(group_write),
        .test_enable(scan_en),
        .gated_clk(group_clk)
      );

      always_ff @(posedge group_clk) begin
        last_flags[stage_addr[4:0]] <= stage_last;
      end

      assign flags_read[32 * g +: 32] = last_flags;
    end

    // Address of the read in flight, for the flag beside its data
    nfc_clock_gate u_clock_gate_pending (
      .clk(rd_clk),
      .enable(issue),
      .test_enable(scan_en),
      .gated_clk(pending_clk)
    );

    always_ff @(posedge pending_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        pending_addr <= 8'd0;
      end else begin
        pending_addr <= rd_pointer[7:0];
      end
    end

    assign pending_last = flags_read[pending_addr];
  end else begin : g_no_last
    assign pending_last = 1'b0;
  end

  // ---------------------------------------------------------------------
  // SRAM

  if (WRITE_PORT_A) begin : g_write_a
    nfc_sram_2p256x32 u_sram (
      .a_clk(wr_clk),
      .a_read(1'b0),
      .a_write(sram_write),
      .a_addr(sram_write_addr),
      .a_wdata(sram_write_data),
      .a_rdata(),
      .b_clk(rd_clk),
      .b_read(sram_read),
      .b_write(1'b0),
      .b_addr(sram_read_addr),
      .b_wdata(32'd0),
      .b_rdata(sram_read_data)
    );
  end else begin : g_write_b
    nfc_sram_2p256x32 u_sram (
      .a_clk(rd_clk),
      .a_read(sram_read),
      .a_write(1'b0),
      .a_addr(sram_read_addr),
      .a_wdata(32'd0),
      .a_rdata(sram_read_data),
      .b_clk(wr_clk),
      .b_read(1'b0),
      .b_write(sram_write),
      .b_addr(sram_write_addr),
      .b_wdata(sram_write_data),
      .b_rdata()
    );
  end

endmodule
