// Channel register file on the register bus
module nfc_chan_regs #(
  parameter int NUM_CE = nfc_pkg::NUM_CE
) (
  input  logic                  clk_half,
  input  logic                  rst_half_n,
  input  logic                  scan_en,

  // Register bus
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [7:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  input  logic [3:0]            cfg_wstrb,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,

  // Settings
  output logic [NUM_CE*128-1:0] tset_flat,
  output logic                  ctrl_wp,
  output logic [15:0]           rand_seed,
  output logic [31:0]           train_pattern,
  output logic                  dq_delay_write,
  output logic [47:0]           dq_delay_value,

  // Status
  input  logic [NUM_CE-1:0]     rb_ready,
  input  logic                  engine_busy,
  input  logic [31:0]           ops_done,
  input  logic [31:0]           timeouts,
  input  logic [7:0]            train_found,
  input  logic [6:0]            train_min_width,
  input  logic [47:0]           dq_delay_current,
  input  logic [7:0]            queue_level
);

  // Timing set words A to D: bits that exist, and reset values
  localparam logic [31:0] TSET_MASK [4] = '{32'hFFFF_FF07, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h00FF_FFFF};
  localparam logic [31:0] TSET_RESET [4] = '{32'h0C03_0500, 32'h0202_110A, 32'h0000_0204, 32'h00FF_FFFF};

  localparam logic [7:0] ADDR_CTRL = 8'h80;
  localparam logic [7:0] ADDR_RAND_SEED = 8'h84;
  localparam logic [7:0] ADDR_TRAIN_PATTERN = 8'h88;
  localparam logic [7:0] ADDR_TRAIN_STATUS = 8'h8C;
  localparam logic [7:0] ADDR_DQ_DELAY_LO = 8'h90;
  localparam logic [7:0] ADDR_DQ_DELAY_HI = 8'h94;
  localparam logic [7:0] ADDR_STATUS = 8'h98;
  localparam logic [7:0] ADDR_OPS_DONE = 8'h9C;
  localparam logic [7:0] ADDR_TIMEOUTS = 8'hA0;

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                        input logic [3:0] strobes);
    logic [31:0] result;
    for (int i = 0; i < 4; i++) begin
      result[8 * i +: 8] = strobes[i] ? new_value[8 * i +: 8] : old_value[8 * i +: 8];
    end
    return result;
  endfunction

  logic [7:0]  word_addr;
  logic        write;
  logic        tset_hit;
  logic [2:0]  tset_index;
  logic [1:0]  tset_word;
  logic [31:0] tset [NUM_CE][4];
  logic [31:0] read_value;
  logic [31:0] seed_word;
  logic [31:0] high_taps;

  assign word_addr = {cfg_addr[7:2], 2'b00};
  assign write = cfg_valid & cfg_write;
  assign tset_hit = ~cfg_addr[7];
  assign tset_index = cfg_addr[6:4];
  assign tset_word = cfg_addr[3:2];

  assign seed_word = merge({16'd0, rand_seed}, cfg_wdata, cfg_wstrb);
  assign high_taps = merge({16'd0, dq_delay_current[47:32]}, cfg_wdata, cfg_wstrb);

  // Timing sets, with flip-flops only for the bits that exist
  for (genvar k = 0; k < NUM_CE; k++) begin : g_set
    for (genvar w = 0; w < 4; w++) begin : g_word
      logic [31:0] merged;
      logic        word_write;
      logic        word_clk;

      assign merged = merge(tset[k][w], cfg_wdata, cfg_wstrb);
      assign word_write = write && tset_hit && tset_index == 3'(k) && tset_word == 2'(w);

      nfc_clock_gate u_clock_gate (
        .clk(clk_half),
        .enable(word_write),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      for (genvar b = 0; b < 32; b++) begin : g_bit
        if (TSET_MASK[w][b]) begin : g_flop
          always_ff @(posedge word_clk or negedge rst_half_n) begin
            if (!rst_half_n) begin
              tset[k][w][b] <= TSET_RESET[w][b];
            end else begin
              tset[k][w][b] <= merged[b];
            end
          end
        end else begin : g_zero
          assign tset[k][w][b] = 1'b0;
        end
      end

      assign tset_flat[128 * k + 32 * w +: 32] = tset[k][w];
    end
  end

  // Settings
  logic seed_write;
  logic pattern_write;
  logic seed_clk;
  logic pattern_clk;

  assign seed_write = write && word_addr == ADDR_RAND_SEED;
  assign pattern_write = write && word_addr == ADDR_TRAIN_PATTERN;

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      ctrl_wp <= 1'b1;
    end else if (write && word_addr == ADDR_CTRL && cfg_wstrb[0]) begin
      ctrl_wp <= cfg_wdata[0];
    end
  end

  nfc_clock_gate u_clock_gate_seed (
    .clk(clk_half),
    .enable(seed_write),
    .test_enable(scan_en),
    .gated_clk(seed_clk)
  );

  always_ff @(posedge seed_clk or negedge rst_half_n) begin
    if (!rst_half_n) begin
      rand_seed <= 16'd0;
    end else begin
      rand_seed <= seed_word[15:0];
    end
  end

  nfc_clock_gate u_clock_gate_pattern (
    .clk(clk_half),
    .enable(pattern_write),
    .test_enable(scan_en),
    .gated_clk(pattern_clk)
  );

  always_ff @(posedge pattern_clk or negedge rst_half_n) begin
    if (!rst_half_n) begin
      train_pattern <= 32'hA55A_C33C;
    end else begin
      train_pattern <= merge(train_pattern, cfg_wdata, cfg_wstrb);
    end
  end

  // Delay taps: a write merges into the taps in use and loads them all
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      dq_delay_write <= 1'b0;
      dq_delay_value <= 48'd0;
    end else begin
      dq_delay_write <= 1'b0;
      if (write && word_addr == ADDR_DQ_DELAY_LO) begin
        dq_delay_write <= 1'b1;
        dq_delay_value <= {dq_delay_current[47:32], merge(dq_delay_current[31:0], cfg_wdata, cfg_wstrb)};
      end
      if (write && word_addr == ADDR_DQ_DELAY_HI) begin
        dq_delay_write <= 1'b1;
        dq_delay_value <= {high_taps[15:0], dq_delay_current[31:0]};
      end
    end
  end

  // Read data
  always_comb begin
    read_value = 32'd0;
    if (tset_hit) begin
      for (int k = 0; k < NUM_CE; k++) begin
        if (tset_index == 3'(k)) begin
          read_value = tset[k][tset_word];
        end
      end
    end else begin
      case (word_addr)
        ADDR_CTRL: read_value = {31'd0, ctrl_wp};
        ADDR_RAND_SEED: read_value = {16'd0, rand_seed};
        ADDR_TRAIN_PATTERN: read_value = train_pattern;
        ADDR_TRAIN_STATUS: read_value = {17'd0, train_min_width, train_found};
        ADDR_DQ_DELAY_LO: read_value = dq_delay_current[31:0];
        ADDR_DQ_DELAY_HI: read_value = {16'd0, dq_delay_current[47:32]};
        ADDR_STATUS: read_value = {15'd0, engine_busy, queue_level, 8'(rb_ready)};
        ADDR_OPS_DONE: read_value = ops_done;
        ADDR_TIMEOUTS: read_value = timeouts;
        default: read_value = 32'd0;
      endcase
    end
  end

  // Read data can be non-zero only in the cycle after a request, so its clock
  // runs on a read and in that cycle
  logic read;
  logic read_load;
  logic read_clk;

  assign read = cfg_valid && !cfg_write;
  assign read_load = read || cfg_ack;

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_valid;
    end
  end

  nfc_clock_gate u_clock_gate_read (
    .clk(clk_half),
    .enable(read_load),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_half_n) begin
    if (!rst_half_n) begin
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rdata <= read ? read_value : 32'd0;
    end
  end

endmodule
