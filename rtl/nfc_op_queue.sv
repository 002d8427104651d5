// Operation queue and completion FIFO of a channel
//
// Descriptors from the top wait in an eight-entry register FIFO, whose head
// register the timing engine reads and pops. Completions from the engine wait in a
// four-entry FIFO whose first entry drives the cpl ports. A host reset alone
// (host_abort) empties both, except a completion already on show.
module nfc_op_queue (
  input  logic        clk_half,
  input  logic        rst_half_n,
  input  logic        scan_en,
  input  logic        host_abort,

  // Descriptors from the top
  input  logic        op_valid,
  output logic        op_ready,
  input  logic [63:0] op_data,

  // Queue head to the engine
  output logic        queue_op_valid,
  output logic [63:0] queue_op_data,
  input  logic        engine_op_take,
  output logic [7:0]  queue_level,

  // Completions from the engine
  input  logic        engine_cpl_valid,
  input  logic [31:0] engine_cpl_data,
  output logic        queue_cpl_room,

  // Completions to the top
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [31:0] cpl_data
);

  // ---------------------------------------------------------------------
  // Descriptor FIFO: seven entries behind a head register, so the engine
  // sees the head straight from flip-flops

  // Bits 31:29 of a descriptor are reserved and not kept
  logic [60:0] op_entries [7];
  logic [60:0] op_head;
  logic [60:0] op_refill_data;
  logic        op_head_valid;
  logic [2:0]  op_write_pointer;
  logic [2:0]  op_read_pointer;
  logic [2:0]  op_stored;
  logic [2:0]  op_stored_next;
  logic        op_accept;
  logic        op_pop;
  logic        op_head_free;
  logic        op_refill;
  logic        op_bypass;
  logic        op_store;
  logic        op_head_valid_next;

  assign op_accept = op_valid & op_ready;
  assign op_pop = engine_op_take & op_head_valid;
  assign op_head_free = ~op_head_valid | op_pop;
  assign op_refill = op_head_free & (op_stored != 3'd0);
  assign op_bypass = op_head_free & (op_stored == 3'd0) & op_accept;
  assign op_store = op_accept & ~op_bypass;
  assign op_head_valid_next = op_refill | op_bypass | (op_head_valid & ~op_pop);

  always_comb begin
    op_stored_next = op_stored;
    if (op_store && !op_refill) begin
      op_stored_next = op_stored + 3'd1;
    end else if (op_refill && !op_store) begin
      op_stored_next = op_stored - 3'd1;
    end
  end

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'd6) ? 3'd0 : slot + 3'd1;
  endfunction

  // A descriptor taken as the abort begins is dropped with the rest
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      op_write_pointer <= 3'd0;
      op_read_pointer <= 3'd0;
      op_stored <= 3'd0;
      op_head_valid <= 1'b0;
      op_ready <= 1'b0;
    end else if (host_abort) begin
      op_write_pointer <= 3'd0;
      op_read_pointer <= 3'd0;
      op_stored <= 3'd0;
      op_head_valid <= 1'b0;
      op_ready <= 1'b0;
    end else begin
      if (op_store) begin
        op_write_pointer <= next_slot(op_write_pointer);
      end
      if (op_refill) begin
        op_read_pointer <= next_slot(op_read_pointer);
      end
      op_stored <= op_stored_next;
      op_head_valid <= op_head_valid_next;
      op_ready <= !(op_head_valid_next && op_stored_next == 3'd7);
    end
  end

  for (genvar i = 0; i < 7; i++) begin : g_op_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = op_store && op_write_pointer == 3'(i);

    nfc_clock_gate u_clock_gate (
      .clk(clk_half),
      .enable(entry_write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_half_n) begin
      if (!rst_half_n) begin
        op_entries[i] <= 61'd0;
      end else begin
        op_entries[i] <= {op_data[63:32], op_data[28:0]};
      end
    end
  end

  // Seven entries, so the read pointer never reaches 7
  always_comb begin
    op_refill_data = op_entries[0];
    for (int i = 1; i < 7; i++) begin
      if (op_read_pointer == 3'(i)) begin
        op_refill_data = op_entries[i];
      end
    end
  end

  logic op_head_clk;

  nfc_clock_gate u_clock_gate_head (
    .clk(clk_half),
    .enable(op_refill || op_bypass),
    .test_enable(scan_en),
    .gated_clk(op_head_clk)
  );

  always_ff @(posedge op_head_clk or negedge rst_half_n) begin
    if (!rst_half_n) begin
      op_head <= 61'd0;
    end else if (op_refill) begin
      op_head <= op_refill_data;
    end else begin
      op_head <= {op_data[63:32], op_data[28:0]};
    end
  end

  assign queue_op_valid = op_head_valid;
  assign queue_op_data = {op_head[60:29], 3'd0, op_head[28:0]};
  assign queue_level = {4'd0, {1'b0, op_stored} + {3'd0, op_head_valid}};

  // ---------------------------------------------------------------------
  // Completion FIFO, first entry on the ports

  logic [31:0] cpl_entries [4];
  logic [2:0]  cpl_count;
  logic [2:0]  cpl_count_next;
  logic        cpl_push;
  logic        cpl_pop;

  assign cpl_push = engine_cpl_valid & ~host_abort;
  assign cpl_pop = cpl_valid & cpl_ready;

  always_comb begin
    cpl_count_next = cpl_count;
    if (host_abort) begin
      cpl_count_next = {2'd0, cpl_valid & ~cpl_ready};
    end else if (cpl_push && !cpl_pop) begin
      cpl_count_next = cpl_count + 3'd1;
    end else if (cpl_pop && !cpl_push) begin
      cpl_count_next = cpl_count - 3'd1;
    end
  end

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      cpl_count <= 3'd0;
      cpl_valid <= 1'b0;
      queue_cpl_room <= 1'b0;
    end else begin
      cpl_count <= cpl_count_next;
      cpl_valid <= cpl_count_next != 3'd0;
      queue_cpl_room <= cpl_count_next != 3'd4;
    end
  end

  // Each entry moves up on a pop or takes the new completion
  for (genvar i = 0; i < 4; i++) begin : g_cpl_entry
    logic entry_shift;
    logic entry_write;
    logic entry_clk;

    always_comb begin
      entry_shift = 1'b0;
      entry_write = 1'b0;
      if (cpl_pop) begin
        if (i < 3 && 3'(i + 1) < cpl_count) begin
          entry_shift = 1'b1;
        end else if (cpl_push && 3'(i + 1) == cpl_count) begin
          entry_write = 1'b1;
        end
      end else if (cpl_push && 3'(i) == cpl_count) begin
        entry_write = 1'b1;
      end
    end

    nfc_clock_gate u_clock_gate (
      .clk(clk_half),
      .enable(entry_shift || entry_write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_half_n) begin
      if (!rst_half_n) begin
        cpl_entries[i] <= 32'd0;
      end else if (entry_shift) begin
        cpl_entries[i] <= cpl_entries[(i + 1) % 4];
      end else begin
        cpl_entries[i] <= engine_cpl_data;
      end
    end
  end

  assign cpl_data = cpl_entries[0];

  // The engine posts only with room
  assert property (@(posedge clk_half) disable iff (!rst_half_n) engine_cpl_valid |-> queue_cpl_room);

endmodule
