// AXI4-Lite slave: top registers and the register bus to the channels
//
// AW and W are held apart until both are there; the write then happens at
// once and BVALID rises. A read waits for a cycle with no write, so a write
// and a read ready together take effect in that order. Top registers answer
// two cycles after AR, channel registers four, over the shared register bus.
module nfc_axil_slave
  import nfc_pkg::*;
(
  input  logic             clk_half,
  input  logic             rst_half_n,
  input  logic             scan_en,

  input  logic             axil_awvalid,
  output logic             axil_awready,
  input  logic [11:0]      axil_awaddr,
  input  logic             axil_wvalid,
  output logic             axil_wready,
  input  logic [31:0]      axil_wdata,
  input  logic [3:0]       axil_wstrb,
  output logic             axil_bvalid,
  input  logic             axil_bready,
  output logic [1:0]       axil_bresp,
  input  logic             axil_arvalid,
  output logic             axil_arready,
  input  logic [11:0]      axil_araddr,
  output logic             axil_rvalid,
  input  logic             axil_rready,
  output logic [31:0]      axil_rdata,
  output logic [1:0]       axil_rresp,

  input  logic [3:0][31:0] dispatched,
  input  logic [31:0]      completed,

  output logic [3:0]       cfg_valid,
  output logic             cfg_write,
  output logic [7:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  output logic [3:0]       cfg_wstrb,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][31:0] cfg_rdata
);

  localparam logic [31:0] CONFIG_VALUE = {24'd0, 4'(NUM_CHANNELS), 4'(NUM_CE)};

  logic        aw_held;
  logic [11:2] aw_addr;
  logic        w_held;
  logic        aw_take;
  logic        w_take;
  logic        b_take;
  logic        write_go;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic        write_top;
  logic        write_channel;
  logic [1:0]  write_index;
  logic        write_error;
  logic        write_scratch;
  logic [31:0] scratch;
  logic        aw_addr_clk;
  logic        w_data_clk;

  logic        ar_held;
  logic [11:2] ar_addr;
  logic        ar_take;
  logic        r_take;
  logic        read_issued;
  logic        read_go;
  logic        ar_held_next;
  logic        read_channel;
  logic [1:0]  read_index;
  logic        read_error;
  logic        channel_wait_1;
  logic        channel_wait_2;
  logic        data_ready;
  logic [31:0] top_value;
  logic        answer_top;
  logic        answer;
  logic        ar_addr_clk;
  logic        r_data_clk;

  assign aw_take = axil_awvalid & axil_awready;
  assign w_take = axil_wvalid & axil_wready;
  assign b_take = axil_bvalid & axil_bready;
  assign ar_take = axil_arvalid & axil_arready;
  assign r_take = axil_rvalid & axil_rready;

  // Address decode: 0x0xx top, 0x1xx to 0x4xx channels 0 to 3, above that SLVERR
  assign write_go = aw_held & w_held & ~axil_bvalid;
  assign write_top = (aw_addr[11:8] == 4'd0);
  assign write_channel = (aw_addr[11:8] != 4'd0) & (aw_addr[11:8] <= 4'd4);
  assign write_error = ~write_top & ~write_channel;
  assign write_index = 2'(aw_addr[11:8] - 4'd1);

  assign read_go = ar_held & ~read_issued & ~write_go;
  assign read_channel = (ar_addr[11:8] != 4'd0) & (ar_addr[11:8] <= 4'd4);
  assign read_error = ar_addr[11:8] > 4'd4;
  assign read_index = 2'(ar_addr[11:8] - 4'd1);

  // Write channel
  assign aw_held_next = (aw_held & ~write_go) | aw_take;
  assign w_held_next = (w_held & ~write_go) | w_take;
  assign bvalid_next = (axil_bvalid & ~b_take) | write_go;

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_bresp <= 2'b00;
    end else begin
      if (write_go) begin
        axil_bresp <= {write_error, 1'b0};
      end
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      axil_bvalid <= bvalid_next;
      axil_awready <= ~aw_held_next & ~bvalid_next;
      axil_wready <= ~w_held_next & ~bvalid_next;
    end
  end

  nfc_clock_gate u_clock_gate_aw_addr (
    .clk(clk_half),
    .enable(aw_take),
    .test_enable(scan_en),
    .gated_clk(aw_addr_clk)
  );

  always_ff @(posedge aw_addr_clk or negedge rst_half_n) begin
    if (!rst_half_n) begin
      aw_addr <= '0;
    end else begin
      aw_addr <= axil_awaddr[11:2];
    end
  end

  nfc_clock_gate u_clock_gate_w_data (
    .clk(clk_half),
    .enable(w_take),
    .test_enable(scan_en),
    .gated_clk(w_data_clk)
  );

  always_ff @(posedge w_data_clk or negedge rst_half_n) begin
    if (!rst_half_n) begin
      cfg_wdata <= 32'd0;
      cfg_wstrb <= 4'h0;
    end else begin
      cfg_wdata <= axil_wdata;
      cfg_wstrb <= axil_wstrb;
    end
  end

  // SCRATCH, one gate a byte lane
  assign write_scratch = write_go & write_top & (aw_addr[7:2] == 6'h02);

  for (genvar b = 0; b < 4; b++) begin : g_scratch
    logic byte_clk;

    nfc_clock_gate u_clock_gate_byte (
      .clk(clk_half),
      .enable(write_scratch & cfg_wstrb[b]),
      .test_enable(scan_en),
      .gated_clk(byte_clk)
    );

    always_ff @(posedge byte_clk or negedge rst_half_n) begin
      if (!rst_half_n) begin
        scratch[8*b +: 8] <= 8'd0;
      end else begin
        scratch[8*b +: 8] <= cfg_wdata[8*b +: 8];
      end
    end
  end

  // Register bus requests, one per cycle, writes first
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      cfg_valid <= 4'h0;
      cfg_write <= 1'b0;
      cfg_addr <= 8'd0;
    end else if (write_go) begin
      cfg_valid <= (4'b0001 << write_index) & {4{write_channel}};
      cfg_write <= 1'b1;
      cfg_addr <= {aw_addr[7:2], 2'b00};
    end else begin
      cfg_valid <= (4'b0001 << read_index) & {4{read_go & read_channel}};
      cfg_write <= 1'b0;
      cfg_addr <= {ar_addr[7:2], 2'b00};
    end
  end

  // Top register values
  always_comb begin
    top_value = 32'd0;
    case (ar_addr[7:2])
      6'h00: top_value = BLOCK_ID;
      6'h01: top_value = CONFIG_VALUE;
      6'h02: top_value = scratch;
      6'h04: top_value = dispatched[0];
      6'h05: top_value = dispatched[1];
      6'h06: top_value = dispatched[2];
      6'h07: top_value = dispatched[3];
      6'h08: top_value = completed;
      default: top_value = 32'd0;
    endcase
  end

  // Read channel
  assign ar_held_next = (ar_held & ~r_take) | ar_take;

  assign answer_top = read_go & ~read_channel;
  assign answer = answer_top | channel_wait_2;

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      ar_held <= 1'b0;
      axil_arready <= 1'b0;
      read_issued <= 1'b0;
      channel_wait_1 <= 1'b0;
      channel_wait_2 <= 1'b0;
      data_ready <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      ar_held <= ar_held_next;
      axil_arready <= ~ar_held_next;
      read_issued <= (read_issued | read_go) & ~r_take;
      channel_wait_1 <= read_go & read_channel;
      channel_wait_2 <= channel_wait_1;
      data_ready <= answer;
      axil_rvalid <= (axil_rvalid & ~r_take) | data_ready;
    end
  end

  nfc_clock_gate u_clock_gate_ar_addr (
    .clk(clk_half),
    .enable(ar_take),
    .test_enable(scan_en),
    .gated_clk(ar_addr_clk)
  );

  always_ff @(posedge ar_addr_clk or negedge rst_half_n) begin
    if (!rst_half_n) begin
      ar_addr <= '0;
    end else begin
      ar_addr <= axil_araddr[11:2];
    end
  end

  nfc_clock_gate u_clock_gate_r_data (
    .clk(clk_half),
    .enable(answer),
    .test_enable(scan_en),
    .gated_clk(r_data_clk)
  );

  always_ff @(posedge r_data_clk or negedge rst_half_n) begin
    if (!rst_half_n) begin
      axil_rdata <= 32'd0;
      axil_rresp <= 2'b00;
    end else if (answer_top) begin
      axil_rdata <= read_error ? 32'd0 : top_value;
      axil_rresp <= {read_error, 1'b0};
    end else begin
      axil_rdata <= cfg_rdata[read_index];
      axil_rresp <= 2'b00;
    end
  end

  // A channel answers exactly one cycle after its request
  assert property (@(posedge clk_half) disable iff (!rst_half_n)
    channel_wait_2 |-> cfg_ack[read_index]);

endmodule
