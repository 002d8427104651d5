// Page-seeded data randomizer between the gearbox and the timing engine
//
// One 16-bit LFSR serves whichever data phase runs. It is seeded from the row
// and RAND_SEED at data_start and steps eight times per byte. Write bytes wait
// in a two-entry buffer and are masked as the engine sees them, so bytes read
// ahead before data_start still get the mask of their place in the phase.
module nfc_randomizer (
  input  logic        clk_half,
  input  logic        rst_half_n,
  input  logic        scan_en,
  input  logic        host_abort,

  // Data phase control from the engine
  input  logic        data_start,
  input  logic        data_rand,
  input  logic [15:0] data_row,
  input  logic [15:0] rand_seed,

  // Write bytes from the gearbox
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [7:0]  in_byte,

  // Write bytes to the engine
  output logic        wr_byte_valid,
  output logic [7:0]  wr_byte,
  input  logic        wr_byte_take,

  // Read bytes from the engine
  input  logic        rd_byte_valid,
  input  logic [7:0]  rd_byte,
  input  logic        rd_byte_last,

  // Read bytes to the gearbox
  output logic        out_valid,
  output logic [7:0]  out_byte,
  output logic        out_last
);

  function automatic logic [15:0] step_byte(input logic [15:0] state);
    logic [15:0] next;
    next = state;
    for (int i = 0; i < 8; i++) begin
      next = {next[14:0], next[15] ^ next[13] ^ next[12] ^ next[10]};
    end
    return next;
  endfunction

  logic [15:0] lfsr;
  logic [15:0] seed;
  logic [7:0]  mask;
  logic        take;
  logic        lfsr_clk;

  assign seed = data_row ^ rand_seed;
  assign mask = data_rand ? lfsr[7:0] : 8'd0;
  assign take = wr_byte_take & wr_byte_valid;

  nfc_clock_gate u_clock_gate_lfsr (
    .clk(clk_half),
    .enable(data_start || take || rd_byte_valid),
    .test_enable(scan_en),
    .gated_clk(lfsr_clk)
  );

  // A zero seed would lock the LFSR
  always_ff @(posedge lfsr_clk or negedge rst_half_n) begin
    if (!rst_half_n) begin
      lfsr <= 16'hFFFF;
    end else if (data_start) begin
      lfsr <= (seed == 16'd0) ? 16'hFFFF : seed;
    end else begin
      lfsr <= step_byte(lfsr);
    end
  end

  // Write buffer, two entries
  logic       first_valid;
  logic [7:0] first_byte;
  logic       second_valid;
  logic [7:0] second_byte;
  logic       push;
  logic       first_free;
  logic       second_load;
  logic       second_clk;

  assign in_ready = ~second_valid;
  assign push = in_valid & in_ready;
  assign first_free = take || !first_valid;
  assign second_load = !host_abort && ((first_free && second_valid) || (!first_free && push));

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      first_valid <= 1'b0;
      first_byte <= 8'd0;
      second_valid <= 1'b0;
    end else if (host_abort) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (first_free) begin
        if (second_valid) begin
          first_valid <= 1'b1;
          first_byte <= second_byte;
          second_valid <= push;
        end else begin
          first_valid <= push;
          first_byte <= in_byte;
        end
      end else if (push) begin
        second_valid <= 1'b1;
      end
    end
  end

  nfc_clock_gate u_clock_gate_second (
    .clk(clk_half),
    .enable(second_load),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk or negedge rst_half_n) begin
    if (!rst_half_n) begin
      second_byte <= 8'd0;
    end else begin
      second_byte <= in_byte;
    end
  end

  assign wr_byte_valid = first_valid;
  assign wr_byte = first_byte ^ mask;

  // Read bytes
  logic out_clk;

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= rd_byte_valid & ~host_abort;
    end
  end

  nfc_clock_gate u_clock_gate_out (
    .clk(clk_half),
    .enable(rd_byte_valid),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_half_n) begin
    if (!rst_half_n) begin
      out_byte <= 8'd0;
      out_last <= 1'b0;
    end else begin
      out_byte <= rd_byte ^ mask;
      out_last <= rd_byte_last;
    end
  end

endmodule
