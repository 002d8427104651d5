// Word-to-byte and byte-to-word gearbox between the burst buffers and the randomizer
//
// Toward the NAND, a two-word FIFO on clk_quarter takes words from the write
// buffer and the clk_half side hands out their bytes, byte 0 first. When the
// head word is used up in the middle of a clk_quarter cycle the clk_half side
// goes on with the second word and flags the head as done (skip), and the
// clk_quarter side drops it at its next edge. From the NAND, bytes are packed
// on clk_half and each full word waits in a register for the read buffer.
module nfc_gearbox (
  input  logic        clk_half,
  input  logic        rst_half_n,
  input  logic        clk_quarter,
  input  logic        rst_quarter_n,
  input  logic        scan_en,
  input  logic        host_abort,

  // Write buffer read side (clk_quarter)
  input  logic        wbuf_rd_valid,
  output logic        wbuf_rd_ready,
  input  logic [31:0] wbuf_rd_data,

  // Write bytes to the randomizer (clk_half)
  output logic        out_valid,
  input  logic        out_ready,
  output logic [7:0]  out_byte,

  // Read bytes from the randomizer (clk_half)
  input  logic        in_valid,
  input  logic [7:0]  in_byte,
  input  logic        in_last,

  // Read buffer write side (clk_quarter)
  output logic        rbuf_wr_valid,
  input  logic        rbuf_wr_ready,
  output logic [31:0] rbuf_wr_data,
  output logic        rbuf_wr_last
);

  // clk_half phase copy: 1 in cycles that end on a clk_quarter edge
  logic half_phase;

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      half_phase <= 1'b1;
    end else begin
      half_phase <= ~half_phase;
    end
  end

  // ---------------------------------------------------------------------
  // Words to bytes

  logic        head_valid;
  logic [31:0] head_word;
  logic        second_valid;
  logic [31:0] second_word;
  logic        skip;
  logic [1:0]  byte_index;
  logic [31:0] current_word;
  logic        take;
  logic        word_done;
  logic        load;

  // clk_quarter side: the head leaves at the edge where skip is seen
  assign wbuf_rd_ready = host_abort | ~second_valid | skip;
  assign load = wbuf_rd_valid & wbuf_rd_ready & ~host_abort;

  logic head_free;
  logic second_load;
  logic second_clk;

  assign head_free = skip || !head_valid;
  assign second_load = !host_abort && ((head_free && second_valid) || (!head_free && load));

  always_ff @(posedge clk_quarter or negedge rst_quarter_n) begin
    if (!rst_quarter_n) begin
      head_valid <= 1'b0;
      head_word <= 32'd0;
      second_valid <= 1'b0;
    end else if (host_abort) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (head_free) begin
      if (second_valid) begin
        head_valid <= 1'b1;
        head_word <= second_word;
        second_valid <= load;
      end else begin
        head_valid <= load;
        head_word <= wbuf_rd_data;
      end
    end else if (load) begin
      second_valid <= 1'b1;
    end
  end

  nfc_clock_gate u_clock_gate_second (
    .clk(clk_quarter),
    .enable(second_load),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk or negedge rst_quarter_n) begin
    if (!rst_quarter_n) begin
      second_word <= 32'd0;
    end else begin
      second_word <= wbuf_rd_data;
    end
  end

  // clk_half side
  assign current_word = skip ? second_word : head_word;
  assign out_valid = (skip ? second_valid : head_valid) & ~host_abort;
  assign out_byte = current_word[8 * byte_index +: 8];
  assign take = out_valid & out_ready;
  assign word_done = take & (byte_index == 2'd3);

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      byte_index <= 2'd0;
      skip <= 1'b0;
    end else if (host_abort) begin
      byte_index <= 2'd0;
      skip <= 1'b0;
    end else begin
      if (take) begin
        byte_index <= byte_index + 2'd1;
      end
      if (half_phase) begin
        skip <= word_done;
      end else begin
        skip <= skip | word_done;
      end
    end
  end

  // A word takes four clk_half cycles, so the second word never ends while
  // the head is still waiting to leave
  assert property (@(posedge clk_half) disable iff (!rst_half_n) !(skip && word_done && !half_phase));

  // ---------------------------------------------------------------------
  // Bytes to words

  logic [7:0]  partial [3];
  logic [1:0]  pack_index;
  logic        word_taken;
  logic        byte_in;
  logic        word_clk;

  assign word_taken = half_phase & rbuf_wr_valid & rbuf_wr_ready;
  assign byte_in = in_valid && !host_abort;

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      pack_index <= 2'd0;
      rbuf_wr_valid <= 1'b0;
    end else if (host_abort) begin
      pack_index <= 2'd0;
      rbuf_wr_valid <= 1'b0;
    end else begin
      if (in_valid) begin
        pack_index <= pack_index + 2'd1;
      end
      if (in_valid && pack_index == 2'd3) begin
        rbuf_wr_valid <= 1'b1;
      end else if (word_taken) begin
        rbuf_wr_valid <= 1'b0;
      end
    end
  end

  // Partial word, a byte lane at a time
  for (genvar k = 0; k < 3; k++) begin : g_lane
    logic lane_clk;

    nfc_clock_gate u_clock_gate (
      .clk(clk_half),
      .enable(byte_in && pack_index == 2'(k)),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_half_n) begin
      if (!rst_half_n) begin
        partial[k] <= 8'd0;
      end else begin
        partial[k] <= in_byte;
      end
    end
  end

  nfc_clock_gate u_clock_gate_word (
    .clk(clk_half),
    .enable(byte_in && pack_index == 2'd3),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_half_n) begin
    if (!rst_half_n) begin
      rbuf_wr_data <= 32'd0;
      rbuf_wr_last <= 1'b0;
    end else begin
      rbuf_wr_data <= {in_byte, partial[2], partial[1], partial[0]};
      rbuf_wr_last <= in_last;
    end
  end

  // The engine asks for bytes only with room, and data is whole words
  assert property (@(posedge clk_half) disable iff (!rst_half_n)
    in_valid && pack_index == 2'd3 |-> !rbuf_wr_valid || word_taken);
  assert property (@(posedge clk_half) disable iff (!rst_half_n)
    in_valid && in_last |-> pack_index == 2'd3);

endmodule
