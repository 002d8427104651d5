// One NAND channel: operation queue, timing engine, training, randomizer,
// gearbox, registers and the two burst buffers
module nfc_channel #(
  parameter int NUM_CE = nfc_pkg::NUM_CE
) (
  // Clocks and resets
  input  logic                  clk_core,
  input  logic                  clk_half,
  input  logic                  clk_quarter,
  input  logic                  clk_host,
  input  logic                  rst_core_n,
  input  logic                  rst_half_n,
  input  logic                  rst_quarter_n,
  input  logic                  rst_host_n,

  // Test
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  // PHY
  output logic [NUM_CE-1:0]     phy_ce_n,
  output logic                  phy_cle,
  output logic                  phy_ale,
  output logic                  phy_we_n,
  output logic                  phy_re_n,
  output logic                  phy_wp_n,
  output logic [7:0]            phy_dq_out,
  output logic                  phy_dq_oe,
  output logic                  phy_dqs_out,
  output logic                  phy_dqs_oe,
  input  logic [7:0]            phy_dq_in,
  input  logic                  phy_dq_in_valid,
  input  logic [NUM_CE-1:0]     phy_rb_n,
  output logic [47:0]           phy_dq_delay,
  output logic                  phy_delay_load,

  // Operations and completions (clk_half)
  input  logic                  op_valid,
  output logic                  op_ready,
  input  logic [63:0]           op_data,
  output logic                  cpl_valid,
  input  logic                  cpl_ready,
  output logic [31:0]           cpl_data,

  // Register bus (clk_half)
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [7:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  input  logic [3:0]            cfg_wstrb,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,

  // Burst data (clk_host)
  input  logic                  wbuf_valid,
  output logic                  wbuf_ready,
  input  logic [31:0]           wbuf_data,
  output logic                  wbuf_room,
  output logic                  rbuf_valid,
  input  logic                  rbuf_ready,
  output logic [31:0]           rbuf_data,
  output logic                  rbuf_last
);

  // Resets held off in shift mode
  logic core_reset_n;
  logic half_reset_n;
  logic quarter_reset_n;
  logic host_reset_n;

  assign core_reset_n = rst_core_n | test_mode;
  assign half_reset_n = rst_half_n | test_mode;
  assign quarter_reset_n = rst_quarter_n | test_mode;
  assign host_reset_n = rst_host_n | test_mode;

  // Scan chains are stitched after placement
  assign scan_out = 4'd0;

  // Operation queue and engine
  logic                  queue_op_valid;
  logic [63:0]           queue_op_data;
  logic                  engine_op_take;
  logic [7:0]            queue_level;
  logic                  engine_cpl_valid;
  logic [31:0]           engine_cpl_data;
  logic                  queue_cpl_room;

  // Byte streams
  logic                  wr_byte_valid;
  logic [7:0]            wr_byte;
  logic                  wr_byte_take;
  logic                  rd_byte_valid;
  logic [7:0]            rd_byte;
  logic                  rd_byte_last;
  logic                  rd_room;
  logic                  data_start;
  logic                  data_rand;
  logic [15:0]           data_row;

  // Gearbox and randomizer
  logic                  write_byte_valid;
  logic                  write_byte_ready;
  logic [7:0]            write_byte;
  logic                  read_byte_valid;
  logic [7:0]            read_byte;
  logic                  read_byte_last;

  // Burst buffers, NAND side
  logic                  wbuf_rd_valid;
  logic                  wbuf_rd_ready;
  logic [31:0]           wbuf_rd_data;
  logic                  rbuf_wr_valid;
  logic                  rbuf_wr_ready;
  logic [31:0]           rbuf_wr_data;
  logic                  rbuf_wr_last;
  logic                  write_buffer_flushing;
  logic                  read_buffer_flushing;
  logic                  host_abort;

  // Registers
  logic [NUM_CE*128-1:0] tset_flat;
  logic                  ctrl_wp;
  logic [15:0]           rand_seed;
  logic [31:0]           train_pattern;
  logic                  dq_delay_write;
  logic [47:0]           dq_delay_value;
  logic [47:0]           dq_delay_current;
  logic [NUM_CE-1:0]     rb_ready;
  logic                  engine_busy;
  logic [31:0]           ops_done;
  logic [31:0]           timeouts;
  logic [7:0]            train_found;
  logic [6:0]            train_min_width;

  // Engine and training
  logic                  half_start;
  logic [7:0]            port_dq;
  logic                  port_dq_valid;
  logic                  train_start;
  logic                  train_abort;
  logic                  train_burst;
  logic [31:0]           train_bytes;
  logic                  train_taps_ready;
  logic                  train_done;
  logic                  train_fail;

  // A host reset alone reaches the NAND side as a flush of either buffer
  assign host_abort = write_buffer_flushing | read_buffer_flushing;

  // Room for the 16 words that the host may send on one look at
  // host_wr_room, beyond the three that the flag does not yet count (the
  // top's two-word buffer and the beat taken in the cycle before the flag
  // shows it), with one word to spare
  nfc_burst_buffer #(
    .WRITE_PORT_A(1'b1),
    .HAS_LAST(1'b0),
    .ROOM(20),
    .AHEAD(3)
  ) u_write_buffer (
    .scan_en(scan_en),
    .wr_clk(clk_host),
    .wr_rst_n(host_reset_n),
    .wr_valid(wbuf_valid),
    .wr_ready(wbuf_ready),
    .wr_data(wbuf_data),
    .wr_last(1'b0),
    .wr_room(wbuf_room),
    .wr_flushing(),
    .rd_clk(clk_quarter),
    .rd_rst_n(quarter_reset_n),
    .rd_valid(wbuf_rd_valid),
    .rd_ready(wbuf_rd_ready),
    .rd_data(wbuf_rd_data),
    .rd_last(),
    .rd_flushing(write_buffer_flushing)
  );

  // Room for 16 words beyond the two that the gearbox may hold
  nfc_burst_buffer #(
    .WRITE_PORT_A(1'b0),
    .HAS_LAST(1'b1),
    .ROOM(18),
    .AHEAD(4)
  ) u_read_buffer (
    .scan_en(scan_en),
    .wr_clk(clk_quarter),
    .wr_rst_n(quarter_reset_n),
    .wr_valid(rbuf_wr_valid),
    .wr_ready(rbuf_wr_ready),
    .wr_data(rbuf_wr_data),
    .wr_last(rbuf_wr_last),
    .wr_room(rd_room),
    .wr_flushing(read_buffer_flushing),
    .rd_clk(clk_host),
    .rd_rst_n(host_reset_n),
    .rd_valid(rbuf_valid),
    .rd_ready(rbuf_ready),
    .rd_data(rbuf_data),
    .rd_last(rbuf_last),
    .rd_flushing()
  );

  nfc_gearbox u_gearbox (
    .clk_half(clk_half),
    .rst_half_n(half_reset_n),
    .clk_quarter(clk_quarter),
    .rst_quarter_n(quarter_reset_n),
    .scan_en(scan_en),
    .host_abort(host_abort),
    .wbuf_rd_valid(wbuf_rd_valid),
    .wbuf_rd_ready(wbuf_rd_ready),
    .wbuf_rd_data(wbuf_rd_data),
    .out_valid(write_byte_valid),
    .out_ready(write_byte_ready),
    .out_byte(write_byte),
    .in_valid(read_byte_valid),
    .in_byte(read_byte),
    .in_last(read_byte_last),
    .rbuf_wr_valid(rbuf_wr_valid),
    .rbuf_wr_ready(rbuf_wr_ready),
    .rbuf_wr_data(rbuf_wr_data),
    .rbuf_wr_last(rbuf_wr_last)
  );

  nfc_randomizer u_randomizer (
    .clk_half(clk_half),
    .rst_half_n(half_reset_n),
    .scan_en(scan_en),
    .host_abort(host_abort),
    .data_start(data_start),
    .data_rand(data_rand),
    .data_row(data_row),
    .rand_seed(rand_seed),
    .in_valid(write_byte_valid),
    .in_ready(write_byte_ready),
    .in_byte(write_byte),
    .wr_byte_valid(wr_byte_valid),
    .wr_byte(wr_byte),
    .wr_byte_take(wr_byte_take),
    .rd_byte_valid(rd_byte_valid),
    .rd_byte(rd_byte),
    .rd_byte_last(rd_byte_last),
    .out_valid(read_byte_valid),
    .out_byte(read_byte),
    .out_last(read_byte_last)
  );

  nfc_op_queue u_op_queue (
    .clk_half(clk_half),
    .rst_half_n(half_reset_n),
    .scan_en(scan_en),
    .host_abort(host_abort),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .queue_op_valid(queue_op_valid),
    .queue_op_data(queue_op_data),
    .engine_op_take(engine_op_take),
    .queue_level(queue_level),
    .engine_cpl_valid(engine_cpl_valid),
    .engine_cpl_data(engine_cpl_data),
    .queue_cpl_room(queue_cpl_room),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data)
  );

  nfc_chan_regs #(
    .NUM_CE(NUM_CE)
  ) u_regs (
    .clk_half(clk_half),
    .rst_half_n(half_reset_n),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .tset_flat(tset_flat),
    .ctrl_wp(ctrl_wp),
    .rand_seed(rand_seed),
    .train_pattern(train_pattern),
    .dq_delay_write(dq_delay_write),
    .dq_delay_value(dq_delay_value),
    .rb_ready(rb_ready),
    .engine_busy(engine_busy),
    .ops_done(ops_done),
    .timeouts(timeouts),
    .train_found(train_found),
    .train_min_width(train_min_width),
    .dq_delay_current(dq_delay_current),
    .queue_level(queue_level)
  );

  nfc_timing_engine #(
    .NUM_CE(NUM_CE)
  ) u_engine (
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .scan_en(scan_en),
    .queue_op_valid(queue_op_valid),
    .queue_op_data(queue_op_data),
    .engine_op_take(engine_op_take),
    .queue_cpl_room(queue_cpl_room),
    .engine_cpl_valid(engine_cpl_valid),
    .engine_cpl_data(engine_cpl_data),
    .wr_byte_valid(wr_byte_valid),
    .wr_byte(wr_byte),
    .wr_byte_take(wr_byte_take),
    .rd_byte_valid(rd_byte_valid),
    .rd_byte(rd_byte),
    .rd_byte_last(rd_byte_last),
    .rd_room(rd_room),
    .data_start(data_start),
    .data_rand(data_rand),
    .data_row(data_row),
    .tset_flat(tset_flat),
    .ctrl_wp(ctrl_wp),
    .train_pattern(train_pattern),
    .rb_ready(rb_ready),
    .engine_busy(engine_busy),
    .ops_done(ops_done),
    .timeouts(timeouts),
    .host_abort(host_abort),
    .half_start(half_start),
    .port_dq(port_dq),
    .port_dq_valid(port_dq_valid),
    .train_start(train_start),
    .train_abort(train_abort),
    .train_burst(train_burst),
    .train_bytes(train_bytes),
    .train_taps_ready(train_taps_ready),
    .train_done(train_done),
    .train_fail(train_fail),
    .phy_ce_n(phy_ce_n),
    .phy_cle(phy_cle),
    .phy_ale(phy_ale),
    .phy_we_n(phy_we_n),
    .phy_re_n(phy_re_n),
    .phy_wp_n(phy_wp_n),
    .phy_dq_out(phy_dq_out),
    .phy_dq_oe(phy_dq_oe),
    .phy_dqs_out(phy_dqs_out),
    .phy_dqs_oe(phy_dqs_oe),
    .phy_dq_in(phy_dq_in),
    .phy_dq_in_valid(phy_dq_in_valid),
    .phy_rb_n(phy_rb_n)
  );

  nfc_training u_training (
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .scan_en(scan_en),
    .half_start(half_start),
    .port_dq(port_dq),
    .port_dq_valid(port_dq_valid),
    .train_start(train_start),
    .train_abort(train_abort),
    .train_burst(train_burst),
    .train_bytes(train_bytes),
    .train_taps_ready(train_taps_ready),
    .train_done(train_done),
    .train_fail(train_fail),
    .dq_delay_write(dq_delay_write),
    .dq_delay_value(dq_delay_value),
    .dq_delay_current(dq_delay_current),
    .train_found(train_found),
    .train_min_width(train_min_width),
    .phy_dq_delay(phy_dq_delay),
    .phy_delay_load(phy_delay_load)
  );

endmodule
