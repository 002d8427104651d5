// ferdinand-nfc: four NAND channels with the shared host, dispatch and register logic
//
// Descriptors are queued in SRAM on clk_host, cross to clk_half and go to the
// channel that each names; completions come back round robin through their own
// crossing into an SRAM queue. Write and read data pass straight between the
// host streams and the channels' burst buffers. Clock generators beside each
// channel and one for the top divide clk_core and release the NAND-side resets.
module ferdinand_nfc
  import nfc_pkg::*;
(
  // Clocks, resets and test
  input  logic                   clk_core,
  input  logic                   clk_host,
  input  logic                   rst_nand_n,
  input  logic                   rst_host_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Host streams
  input  logic                   host_desc_valid,
  output logic                   host_desc_ready,
  input  logic [63:0]            host_desc_data,
  input  logic                   host_wr_valid,
  output logic                   host_wr_ready,
  input  logic [31:0]            host_wr_data,
  input  logic [1:0]             host_wr_chan,
  output logic [3:0]             host_wr_room,
  output logic                   host_rd_valid,
  input  logic                   host_rd_ready,
  output logic [31:0]            host_rd_data,
  output logic [1:0]             host_rd_chan,
  output logic                   host_rd_last,
  output logic                   host_cpl_valid,
  input  logic                   host_cpl_ready,
  output logic [31:0]            host_cpl_data,
  output logic                   host_nand_reset,
  input  logic                   host_nand_reset_ack,

  // AXI4-Lite
  output logic                   clk_half_out,
  input  logic                   axil_awvalid,
  output logic                   axil_awready,
  input  logic [11:0]            axil_awaddr,
  input  logic                   axil_wvalid,
  output logic                   axil_wready,
  input  logic [31:0]            axil_wdata,
  input  logic [3:0]             axil_wstrb,
  output logic                   axil_bvalid,
  input  logic                   axil_bready,
  output logic [1:0]             axil_bresp,
  input  logic                   axil_arvalid,
  output logic                   axil_arready,
  input  logic [11:0]            axil_araddr,
  output logic                   axil_rvalid,
  input  logic                   axil_rready,
  output logic [31:0]            axil_rdata,
  output logic [1:0]             axil_rresp,
  // PHY of channel 0
  output logic [NUM_CE-1:0]      phy0_ce_n,
  output logic                   phy0_cle,
  output logic                   phy0_ale,
  output logic                   phy0_we_n,
  output logic                   phy0_re_n,
  output logic                   phy0_wp_n,
  output logic [7:0]             phy0_dq_out,
  output logic                   phy0_dq_oe,
  output logic                   phy0_dqs_out,
  output logic                   phy0_dqs_oe,
  input  logic [7:0]             phy0_dq_in,
  input  logic                   phy0_dq_in_valid,
  input  logic [NUM_CE-1:0]      phy0_rb_n,
  output logic [47:0]            phy0_dq_delay,
  output logic                   phy0_delay_load,

  // PHY of channel 1
  output logic [NUM_CE-1:0]      phy1_ce_n,
  output logic                   phy1_cle,
  output logic                   phy1_ale,
  output logic                   phy1_we_n,
  output logic                   phy1_re_n,
  output logic                   phy1_wp_n,
  output logic [7:0]             phy1_dq_out,
  output logic                   phy1_dq_oe,
  output logic                   phy1_dqs_out,
  output logic                   phy1_dqs_oe,
  input  logic [7:0]             phy1_dq_in,
  input  logic                   phy1_dq_in_valid,
  input  logic [NUM_CE-1:0]      phy1_rb_n,
  output logic [47:0]            phy1_dq_delay,
  output logic                   phy1_delay_load,

  // PHY of channel 2
  output logic [NUM_CE-1:0]      phy2_ce_n,
  output logic                   phy2_cle,
  output logic                   phy2_ale,
  output logic                   phy2_we_n,
  output logic                   phy2_re_n,
  output logic                   phy2_wp_n,
  output logic [7:0]             phy2_dq_out,
  output logic                   phy2_dq_oe,
  output logic                   phy2_dqs_out,
  output logic                   phy2_dqs_oe,
  input  logic [7:0]             phy2_dq_in,
  input  logic                   phy2_dq_in_valid,
  input  logic [NUM_CE-1:0]      phy2_rb_n,
  output logic [47:0]            phy2_dq_delay,
  output logic                   phy2_delay_load,

  // PHY of channel 3
  output logic [NUM_CE-1:0]      phy3_ce_n,
  output logic                   phy3_cle,
  output logic                   phy3_ale,
  output logic                   phy3_we_n,
  output logic                   phy3_re_n,
  output logic                   phy3_wp_n,
  output logic [7:0]             phy3_dq_out,
  output logic                   phy3_dq_oe,
  output logic                   phy3_dqs_out,
  output logic                   phy3_dqs_oe,
  input  logic [7:0]             phy3_dq_in,
  input  logic                   phy3_dq_in_valid,
  input  logic [NUM_CE-1:0]      phy3_rb_n,
  output logic [47:0]            phy3_dq_delay,
  output logic                   phy3_delay_load
);

  // Clocks and resets
  logic             clk_host_int;
  logic             clk_core_top;
  logic             clk_half_top;
  logic             rst_half_top_n;
  logic             half_top_release_n;
  logic             rst_host_top_n;
  logic             rst_nand_sync_n;
  logic             restart;
  logic             nand_release;
  logic             nand_running_host;
  logic [3:0]       channel_clk_core;
  logic [3:0]       channel_clk_half;
  logic [3:0]       channel_clk_quarter;
  logic [3:0]       channel_rst_core_n;
  logic [3:0]       channel_rst_half_n;
  logic [3:0]       channel_rst_quarter_n;
  logic [3:0]       channel_rst_host_n;
  logic [1:0]       top_phase;
  logic [3:0][1:0]  channel_phase;

  // Host side
  logic             nand_reset_next;
  logic             desc_queue_valid;
  logic             desc_queue_ready;
  logic [63:0]      desc_queue_data;
  logic             desc_host_flushing;
  logic             cpl_crossing_valid;
  logic             cpl_crossing_ready;
  logic [31:0]      cpl_crossing_data;
  logic             cpl_host_flushing;

  // NAND side
  logic             desc_crossing_valid;
  logic             desc_crossing_ready;
  logic [63:0]      desc_crossing_data;
  logic             desc_nand_flushing;
  logic [3:0][31:0] dispatched;
  logic [31:0]      completed;

  // Channel ports
  logic [3:0]       op_valid;
  logic [3:0]       op_ready;
  logic [63:0]      op_data;
  logic [3:0]       cpl_valid;
  logic [3:0]       cpl_ready;
  logic [3:0][31:0] cpl_data;
  logic [3:0]       cfg_valid;
  logic             cfg_write;
  logic [7:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0]       cfg_wstrb;
  logic [3:0]       cfg_ack;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0]       wbuf_valid;
  logic [3:0]       wbuf_ready;
  logic [31:0]      wbuf_data;
  logic [3:0]       wbuf_room;
  logic [3:0]       rbuf_valid;
  logic [3:0]       rbuf_ready;
  logic [3:0][31:0] rbuf_data;
  logic [3:0]       rbuf_last;

  // Shift mode runs the clk_host tree from clk_core
  nfc_clock_mux u_clock_mux (
    .clk_func(clk_host),
    .clk_test(clk_core),
    .select(test_mode),
    .clk_out(clk_host_int)
  );

  nfc_reset_ctrl u_reset_ctrl (
    .clk_core(clk_core_top),
    .clk_host(clk_host_int),
    .rst_nand_n(rst_nand_n),
    .rst_host_n(rst_host_n),
    .test_mode(test_mode),
    .rst_nand_sync_n(rst_nand_sync_n),
    .restart(restart),
    .nand_release(nand_release),
    .rst_host_top_n(rst_host_top_n),
    .rst_host_channel_n(channel_rst_host_n),
    .nand_running_host(nand_running_host)
  );

  // The top's own generator also forwards clk_half to the AXI4-Lite master.
  // Its clk_quarter and the core and quarter resets have no load at the top.
  nfc_clock_gen #(
    .FORWARD(1'b1)
  ) u_clock_gen_top (
    .clk_core(clk_core),
    .test_mode(test_mode),
    .restart(restart),
    .rst_nand_sync_n(rst_nand_sync_n),
    .nand_release(nand_release),
    .clk_core_gated(clk_core_top),
    .clk_half(clk_half_top),
    .clk_quarter(),
    .clk_forward(clk_half_out),
    .rst_core_n(),
    .rst_half_n(half_top_release_n),
    .rst_quarter_n(),
    .phase(top_phase)
  );

  // The reset register is a scan flop, so shift mode holds its output inactive
  assign rst_half_top_n = half_top_release_n | test_mode;

  // Host side
  nfc_host_nand_reset u_host_nand_reset (
    .clk_host(clk_host_int),
    .rst_host_n(rst_host_top_n),
    .nand_running(nand_running_host),
    .flush_idle(~desc_host_flushing & ~cpl_host_flushing),
    .ack(host_nand_reset_ack),
    .nand_reset(host_nand_reset),
    .nand_reset_next(nand_reset_next)
  );

  nfc_desc_queue u_desc_queue (
    .clk_host(clk_host_int),
    .rst_host_n(rst_host_top_n),
    .clear(nand_reset_next),
    .scan_en(scan_en),
    .in_valid(host_desc_valid),
    .in_ready(host_desc_ready),
    .in_data(host_desc_data),
    .out_valid(desc_queue_valid),
    .out_ready(desc_queue_ready),
    .out_data(desc_queue_data)
  );

  nfc_desc_crossing u_desc_crossing (
    .clk_host(clk_host_int),
    .rst_host_n(rst_host_top_n),
    .in_valid(desc_queue_valid),
    .in_ready(desc_queue_ready),
    .in_data(desc_queue_data),
    .host_flushing(desc_host_flushing),
    .scan_en(scan_en),
    .clk_half(clk_half_top),
    .rst_half_n(rst_half_top_n),
    .out_valid(desc_crossing_valid),
    .out_ready(desc_crossing_ready),
    .out_data(desc_crossing_data),
    .nand_flushing(desc_nand_flushing)
  );

  nfc_cpl_queue u_cpl_queue (
    .clk_host(clk_host_int),
    .rst_host_n(rst_host_top_n),
    .scan_en(scan_en),
    .in_valid(cpl_crossing_valid),
    .in_ready(cpl_crossing_ready),
    .in_data(cpl_crossing_data),
    .out_valid(host_cpl_valid),
    .out_ready(host_cpl_ready),
    .out_data(host_cpl_data)
  );

  nfc_write_steer u_write_steer (
    .clk_host(clk_host_int),
    .rst_host_n(rst_host_top_n),
    .nand_reset(host_nand_reset),
    .nand_reset_next(nand_reset_next),
    .scan_en(scan_en),
    .host_wr_valid(host_wr_valid),
    .host_wr_ready(host_wr_ready),
    .host_wr_data(host_wr_data),
    .host_wr_chan(host_wr_chan),
    .host_wr_room(host_wr_room),
    .wbuf_valid(wbuf_valid),
    .wbuf_ready(wbuf_ready),
    .wbuf_data(wbuf_data),
    .wbuf_room(wbuf_room)
  );

  nfc_read_steer u_read_steer (
    .clk_host(clk_host_int),
    .rst_host_n(rst_host_top_n),
    .nand_reset(host_nand_reset),
    .nand_reset_next(nand_reset_next),
    .scan_en(scan_en),
    .rbuf_valid(rbuf_valid),
    .rbuf_ready(rbuf_ready),
    .rbuf_data(rbuf_data),
    .rbuf_last(rbuf_last),
    .host_rd_valid(host_rd_valid),
    .host_rd_ready(host_rd_ready),
    .host_rd_data(host_rd_data),
    .host_rd_chan(host_rd_chan),
    .host_rd_last(host_rd_last)
  );

  // NAND side
  nfc_dispatch u_dispatch (
    .clk_half(clk_half_top),
    .rst_half_n(rst_half_top_n),
    .flushing(desc_nand_flushing),
    .scan_en(scan_en),
    .in_valid(desc_crossing_valid),
    .in_ready(desc_crossing_ready),
    .in_data(desc_crossing_data),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .dispatched(dispatched)
  );

  nfc_cpl_collect u_cpl_collect (
    .clk_half(clk_half_top),
    .rst_half_n(rst_half_top_n),
    .scan_en(scan_en),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .completed(completed),
    .clk_host(clk_host_int),
    .rst_host_n(rst_host_top_n),
    .out_valid(cpl_crossing_valid),
    .out_ready(cpl_crossing_ready),
    .out_data(cpl_crossing_data),
    .host_flushing(cpl_host_flushing)
  );

  nfc_axil_slave u_axil_slave (
    .clk_half(clk_half_top),
    .rst_half_n(rst_half_top_n),
    .scan_en(scan_en),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .dispatched(dispatched),
    .completed(completed),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // Channels and their clock generators

  nfc_clock_gen u_clock_gen0 (
    .clk_core(clk_core),
    .test_mode(test_mode),
    .restart(restart),
    .rst_nand_sync_n(rst_nand_sync_n),
    .nand_release(nand_release),
    .clk_core_gated(channel_clk_core[0]),
    .clk_half(channel_clk_half[0]),
    .clk_quarter(channel_clk_quarter[0]),
    .clk_forward(),
    .rst_core_n(channel_rst_core_n[0]),
    .rst_half_n(channel_rst_half_n[0]),
    .rst_quarter_n(channel_rst_quarter_n[0]),
    .phase(channel_phase[0])
  );

  nfc_clock_gen u_clock_gen1 (
    .clk_core(clk_core),
    .test_mode(test_mode),
    .restart(restart),
    .rst_nand_sync_n(rst_nand_sync_n),
    .nand_release(nand_release),
    .clk_core_gated(channel_clk_core[1]),
    .clk_half(channel_clk_half[1]),
    .clk_quarter(channel_clk_quarter[1]),
    .clk_forward(),
    .rst_core_n(channel_rst_core_n[1]),
    .rst_half_n(channel_rst_half_n[1]),
    .rst_quarter_n(channel_rst_quarter_n[1]),
    .phase(channel_phase[1])
  );

  nfc_clock_gen u_clock_gen2 (
    .clk_core(clk_core),
    .test_mode(test_mode),
    .restart(restart),
    .rst_nand_sync_n(rst_nand_sync_n),
    .nand_release(nand_release),
    .clk_core_gated(channel_clk_core[2]),
    .clk_half(channel_clk_half[2]),
    .clk_quarter(channel_clk_quarter[2]),
    .clk_forward(),
    .rst_core_n(channel_rst_core_n[2]),
    .rst_half_n(channel_rst_half_n[2]),
    .rst_quarter_n(channel_rst_quarter_n[2]),
    .phase(channel_phase[2])
  );

  nfc_clock_gen u_clock_gen3 (
    .clk_core(clk_core),
    .test_mode(test_mode),
    .restart(restart),
    .rst_nand_sync_n(rst_nand_sync_n),
    .nand_release(nand_release),
    .clk_core_gated(channel_clk_core[3]),
    .clk_half(channel_clk_half[3]),
    .clk_quarter(channel_clk_quarter[3]),
    .clk_forward(),
    .rst_core_n(channel_rst_core_n[3]),
    .rst_half_n(channel_rst_half_n[3]),
    .rst_quarter_n(channel_rst_quarter_n[3]),
    .phase(channel_phase[3])
  );

  nfc_channel u_channel0 (
    .clk_core(channel_clk_core[0]),
    .clk_half(channel_clk_half[0]),
    .clk_quarter(channel_clk_quarter[0]),
    .clk_host(clk_host_int),
    .rst_core_n(channel_rst_core_n[0]),
    .rst_half_n(channel_rst_half_n[0]),
    .rst_quarter_n(channel_rst_quarter_n[0]),
    .rst_host_n(channel_rst_host_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .phy_ce_n(phy0_ce_n),
    .phy_cle(phy0_cle),
    .phy_ale(phy0_ale),
    .phy_we_n(phy0_we_n),
    .phy_re_n(phy0_re_n),
    .phy_wp_n(phy0_wp_n),
    .phy_dq_out(phy0_dq_out),
    .phy_dq_oe(phy0_dq_oe),
    .phy_dqs_out(phy0_dqs_out),
    .phy_dqs_oe(phy0_dqs_oe),
    .phy_dq_in(phy0_dq_in),
    .phy_dq_in_valid(phy0_dq_in_valid),
    .phy_rb_n(phy0_rb_n),
    .phy_dq_delay(phy0_dq_delay),
    .phy_delay_load(phy0_delay_load),
    .op_valid(op_valid[0]),
    .op_ready(op_ready[0]),
    .op_data(op_data),
    .cpl_valid(cpl_valid[0]),
    .cpl_ready(cpl_ready[0]),
    .cpl_data(cpl_data[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_ack(cfg_ack[0]),
    .cfg_rdata(cfg_rdata[0]),
    .wbuf_valid(wbuf_valid[0]),
    .wbuf_ready(wbuf_ready[0]),
    .wbuf_data(wbuf_data),
    .wbuf_room(wbuf_room[0]),
    .rbuf_valid(rbuf_valid[0]),
    .rbuf_ready(rbuf_ready[0]),
    .rbuf_data(rbuf_data[0]),
    .rbuf_last(rbuf_last[0])
  );

  nfc_channel u_channel1 (
    .clk_core(channel_clk_core[1]),
    .clk_half(channel_clk_half[1]),
    .clk_quarter(channel_clk_quarter[1]),
    .clk_host(clk_host_int),
    .rst_core_n(channel_rst_core_n[1]),
    .rst_half_n(channel_rst_half_n[1]),
    .rst_quarter_n(channel_rst_quarter_n[1]),
    .rst_host_n(channel_rst_host_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .phy_ce_n(phy1_ce_n),
    .phy_cle(phy1_cle),
    .phy_ale(phy1_ale),
    .phy_we_n(phy1_we_n),
    .phy_re_n(phy1_re_n),
    .phy_wp_n(phy1_wp_n),
    .phy_dq_out(phy1_dq_out),
    .phy_dq_oe(phy1_dq_oe),
    .phy_dqs_out(phy1_dqs_out),
    .phy_dqs_oe(phy1_dqs_oe),
    .phy_dq_in(phy1_dq_in),
    .phy_dq_in_valid(phy1_dq_in_valid),
    .phy_rb_n(phy1_rb_n),
    .phy_dq_delay(phy1_dq_delay),
    .phy_delay_load(phy1_delay_load),
    .op_valid(op_valid[1]),
    .op_ready(op_ready[1]),
    .op_data(op_data),
    .cpl_valid(cpl_valid[1]),
    .cpl_ready(cpl_ready[1]),
    .cpl_data(cpl_data[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_ack(cfg_ack[1]),
    .cfg_rdata(cfg_rdata[1]),
    .wbuf_valid(wbuf_valid[1]),
    .wbuf_ready(wbuf_ready[1]),
    .wbuf_data(wbuf_data),
    .wbuf_room(wbuf_room[1]),
    .rbuf_valid(rbuf_valid[1]),
    .rbuf_ready(rbuf_ready[1]),
    .rbuf_data(rbuf_data[1]),
    .rbuf_last(rbuf_last[1])
  );

  nfc_channel u_channel2 (
    .clk_core(channel_clk_core[2]),
    .clk_half(channel_clk_half[2]),
    .clk_quarter(channel_clk_quarter[2]),
    .clk_host(clk_host_int),
    .rst_core_n(channel_rst_core_n[2]),
    .rst_half_n(channel_rst_half_n[2]),
    .rst_quarter_n(channel_rst_quarter_n[2]),
    .rst_host_n(channel_rst_host_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .phy_ce_n(phy2_ce_n),
    .phy_cle(phy2_cle),
    .phy_ale(phy2_ale),
    .phy_we_n(phy2_we_n),
    .phy_re_n(phy2_re_n),
    .phy_wp_n(phy2_wp_n),
    .phy_dq_out(phy2_dq_out),
    .phy_dq_oe(phy2_dq_oe),
    .phy_dqs_out(phy2_dqs_out),
    .phy_dqs_oe(phy2_dqs_oe),
    .phy_dq_in(phy2_dq_in),
    .phy_dq_in_valid(phy2_dq_in_valid),
    .phy_rb_n(phy2_rb_n),
    .phy_dq_delay(phy2_dq_delay),
    .phy_delay_load(phy2_delay_load),
    .op_valid(op_valid[2]),
    .op_ready(op_ready[2]),
    .op_data(op_data),
    .cpl_valid(cpl_valid[2]),
    .cpl_ready(cpl_ready[2]),
    .cpl_data(cpl_data[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_ack(cfg_ack[2]),
    .cfg_rdata(cfg_rdata[2]),
    .wbuf_valid(wbuf_valid[2]),
    .wbuf_ready(wbuf_ready[2]),
    .wbuf_data(wbuf_data),
    .wbuf_room(wbuf_room[2]),
    .rbuf_valid(rbuf_valid[2]),
    .rbuf_ready(rbuf_ready[2]),
    .rbuf_data(rbuf_data[2]),
    .rbuf_last(rbuf_last[2])
  );

  nfc_channel u_channel3 (
    .clk_core(channel_clk_core[3]),
    .clk_half(channel_clk_half[3]),
    .clk_quarter(channel_clk_quarter[3]),
    .clk_host(clk_host_int),
    .rst_core_n(channel_rst_core_n[3]),
    .rst_half_n(channel_rst_half_n[3]),
    .rst_quarter_n(channel_rst_quarter_n[3]),
    .rst_host_n(channel_rst_host_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .phy_ce_n(phy3_ce_n),
    .phy_cle(phy3_cle),
    .phy_ale(phy3_ale),
    .phy_we_n(phy3_we_n),
    .phy_re_n(phy3_re_n),
    .phy_wp_n(phy3_wp_n),
    .phy_dq_out(phy3_dq_out),
    .phy_dq_oe(phy3_dq_oe),
    .phy_dqs_out(phy3_dqs_out),
    .phy_dqs_oe(phy3_dqs_oe),
    .phy_dq_in(phy3_dq_in),
    .phy_dq_in_valid(phy3_dq_in_valid),
    .phy_rb_n(phy3_rb_n),
    .phy_dq_delay(phy3_dq_delay),
    .phy_delay_load(phy3_delay_load),
    .op_valid(op_valid[3]),
    .op_ready(op_ready[3]),
    .op_data(op_data),
    .cpl_valid(cpl_valid[3]),
    .cpl_ready(cpl_ready[3]),
    .cpl_data(cpl_data[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_ack(cfg_ack[3]),
    .cfg_rdata(cfg_rdata[3]),
    .wbuf_valid(wbuf_valid[3]),
    .wbuf_ready(wbuf_ready[3]),
    .wbuf_data(wbuf_data),
    .wbuf_room(wbuf_room[3]),
    .rbuf_valid(rbuf_valid[3]),
    .rbuf_ready(rbuf_ready[3]),
    .rbuf_data(rbuf_data[3]),
    .rbuf_last(rbuf_last[3])
  );

  // The top's own chains are stitched later
  assign scan_out[SCAN_CHAINS-1:NUM_CHANNELS*CHANNEL_SCAN_CHAINS] = '0;

  // The five phase counters have no reset, so they are compared only once the
  // restart has zeroed them together. A reset that was already low at the
  // start resets nand_release only at the first edge, so it disables too.
  assert property (@(posedge clk_core) disable iff (!rst_nand_sync_n || !nand_release)
    channel_phase == {4{top_phase}});

endmodule
