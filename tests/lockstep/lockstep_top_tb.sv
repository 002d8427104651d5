`timescale 1ns / 1ps

// The working tree's ferdinand_nfc beside the reference's, on the same random
// inputs, with every output compared after every clock edge
module lockstep_top_tb;

  import lockstep_pkg::*;

  localparam int NUM_CE = 8;
  localparam int CHAINS = 20;
  localparam realtime CORE_HALF = 3.012;

  int seed;
  longint run_cycles;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_host = 1'b0;
  longint core_edges = 0;
  int host_half_ps;
  logic rst_nand_n = 1'b0;
  logic rst_host_n = 1'b0;

  // Inputs of both designs
  logic                    test_mode = 1'b0;
  logic                    scan_en = 1'b0;
  logic [CHAINS-1:0]       scan_in = '0;
  logic                    host_desc_valid = 1'b0;
  logic [63:0]             host_desc_data = '0;
  logic                    host_wr_valid = 1'b0;
  logic [31:0]             host_wr_data = '0;
  logic [1:0]              host_wr_chan = '0;
  logic                    host_rd_ready = 1'b0;
  logic                    host_cpl_ready = 1'b0;
  logic                    host_nand_reset_ack = 1'b0;
  logic                    axil_awvalid = 1'b0;
  logic [11:0]             axil_awaddr = '0;
  logic                    axil_wvalid = 1'b0;
  logic [31:0]             axil_wdata = '0;
  logic [3:0]              axil_wstrb = '0;
  logic                    axil_bready = 1'b0;
  logic                    axil_arvalid = 1'b0;
  logic [11:0]             axil_araddr = '0;
  logic                    axil_rready = 1'b0;
  logic [7:0]              phy_dq_in [4];
  logic                    phy_dq_in_valid [4];
  logic [NUM_CE-1:0]       phy_rb_n [4];

  // Outputs of the reference
  logic [CHAINS-1:0]       ref_scan_out;
  logic                    ref_host_desc_ready;
  logic                    ref_host_wr_ready;
  logic [3:0]              ref_host_wr_room;
  logic                    ref_host_rd_valid;
  logic [31:0]             ref_host_rd_data;
  logic [1:0]              ref_host_rd_chan;
  logic                    ref_host_rd_last;
  logic                    ref_host_cpl_valid;
  logic [31:0]             ref_host_cpl_data;
  logic                    ref_host_nand_reset;
  logic                    ref_clk_half_out;
  logic                    ref_axil_awready;
  logic                    ref_axil_wready;
  logic                    ref_axil_bvalid;
  logic [1:0]              ref_axil_bresp;
  logic                    ref_axil_arready;
  logic                    ref_axil_rvalid;
  logic [31:0]             ref_axil_rdata;
  logic [1:0]              ref_axil_rresp;
  logic [NUM_CE-1:0]       ref_phy_ce_n [4];
  logic                    ref_phy_cle [4];
  logic                    ref_phy_ale [4];
  logic                    ref_phy_we_n [4];
  logic                    ref_phy_re_n [4];
  logic                    ref_phy_wp_n [4];
  logic [7:0]              ref_phy_dq_out [4];
  logic                    ref_phy_dq_oe [4];
  logic                    ref_phy_dqs_out [4];
  logic                    ref_phy_dqs_oe [4];
  logic [47:0]             ref_phy_dq_delay [4];
  logic                    ref_phy_delay_load [4];

  // Outputs of the working tree
  logic [CHAINS-1:0]       cur_scan_out;
  logic                    cur_host_desc_ready;
  logic                    cur_host_wr_ready;
  logic [3:0]              cur_host_wr_room;
  logic                    cur_host_rd_valid;
  logic [31:0]             cur_host_rd_data;
  logic [1:0]              cur_host_rd_chan;
  logic                    cur_host_rd_last;
  logic                    cur_host_cpl_valid;
  logic [31:0]             cur_host_cpl_data;
  logic                    cur_host_nand_reset;
  logic                    cur_clk_half_out;
  logic                    cur_axil_awready;
  logic                    cur_axil_wready;
  logic                    cur_axil_bvalid;
  logic [1:0]              cur_axil_bresp;
  logic                    cur_axil_arready;
  logic                    cur_axil_rvalid;
  logic [31:0]             cur_axil_rdata;
  logic [1:0]              cur_axil_rresp;
  logic [NUM_CE-1:0]       cur_phy_ce_n [4];
  logic                    cur_phy_cle [4];
  logic                    cur_phy_ale [4];
  logic                    cur_phy_we_n [4];
  logic                    cur_phy_re_n [4];
  logic                    cur_phy_wp_n [4];
  logic [7:0]              cur_phy_dq_out [4];
  logic                    cur_phy_dq_oe [4];
  logic                    cur_phy_dqs_out [4];
  logic                    cur_phy_dqs_oe [4];
  logic [47:0]             cur_phy_dq_delay [4];
  logic                    cur_phy_delay_load [4];

`define LOCKSTEP_PHY_PORTS(side, n) \
    .phy``n``_ce_n(side``_phy_ce_n[n]), \
    .phy``n``_cle(side``_phy_cle[n]), \
    .phy``n``_ale(side``_phy_ale[n]), \
    .phy``n``_we_n(side``_phy_we_n[n]), \
    .phy``n``_re_n(side``_phy_re_n[n]), \
    .phy``n``_wp_n(side``_phy_wp_n[n]), \
    .phy``n``_dq_out(side``_phy_dq_out[n]), \
    .phy``n``_dq_oe(side``_phy_dq_oe[n]), \
    .phy``n``_dqs_out(side``_phy_dqs_out[n]), \
    .phy``n``_dqs_oe(side``_phy_dqs_oe[n]), \
    .phy``n``_dq_in(phy_dq_in[n]), \
    .phy``n``_dq_in_valid(phy_dq_in_valid[n]), \
    .phy``n``_rb_n(phy_rb_n[n]), \
    .phy``n``_dq_delay(side``_phy_dq_delay[n]), \
    .phy``n``_delay_load(side``_phy_delay_load[n])

`define LOCKSTEP_TOP_PORTS(side) \
    .clk_core(clk_core), \
    .clk_host(clk_host), \
    .rst_nand_n(rst_nand_n), \
    .rst_host_n(rst_host_n), \
    .test_mode(test_mode), \
    .scan_en(scan_en), \
    .scan_in(scan_in), \
    .scan_out(side``_scan_out), \
    .host_desc_valid(host_desc_valid), \
    .host_desc_ready(side``_host_desc_ready), \
    .host_desc_data(host_desc_data), \
    .host_wr_valid(host_wr_valid), \
    .host_wr_ready(side``_host_wr_ready), \
    .host_wr_data(host_wr_data), \
    .host_wr_chan(host_wr_chan), \
    .host_wr_room(side``_host_wr_room), \
    .host_rd_valid(side``_host_rd_valid), \
    .host_rd_ready(host_rd_ready), \
    .host_rd_data(side``_host_rd_data), \
    .host_rd_chan(side``_host_rd_chan), \
    .host_rd_last(side``_host_rd_last), \
    .host_cpl_valid(side``_host_cpl_valid), \
    .host_cpl_ready(host_cpl_ready), \
    .host_cpl_data(side``_host_cpl_data), \
    .host_nand_reset(side``_host_nand_reset), \
    .host_nand_reset_ack(host_nand_reset_ack), \
    .clk_half_out(side``_clk_half_out), \
    .axil_awvalid(axil_awvalid), \
    .axil_awready(side``_axil_awready), \
    .axil_awaddr(axil_awaddr), \
    .axil_wvalid(axil_wvalid), \
    .axil_wready(side``_axil_wready), \
    .axil_wdata(axil_wdata), \
    .axil_wstrb(axil_wstrb), \
    .axil_bvalid(side``_axil_bvalid), \
    .axil_bready(axil_bready), \
    .axil_bresp(side``_axil_bresp), \
    .axil_arvalid(axil_arvalid), \
    .axil_arready(side``_axil_arready), \
    .axil_araddr(axil_araddr), \
    .axil_rvalid(side``_axil_rvalid), \
    .axil_rready(axil_rready), \
    .axil_rdata(side``_axil_rdata), \
    .axil_rresp(side``_axil_rresp), \
    `LOCKSTEP_PHY_PORTS(side, 0), \
    `LOCKSTEP_PHY_PORTS(side, 1), \
    `LOCKSTEP_PHY_PORTS(side, 2), \
    `LOCKSTEP_PHY_PORTS(side, 3)

  ref_ferdinand_nfc u_reference (
    `LOCKSTEP_TOP_PORTS(ref)
  );

  ferdinand_nfc u_current (
    `LOCKSTEP_TOP_PORTS(cur)
  );

  // PHYs, following the reference engines' byte requests
  int phy_beats [4];
  int training_beats [4];
  int busy_waits [4];

`define LOCKSTEP_PHY(n) \
  lockstep_phy #( \
    .NUM_CE(NUM_CE), \
    .STREAM(n) \
  ) u_phy``n ( \
    .clk_core(clk_core), \
    .nand_reset(!rst_nand_n), \
    .seed(seed), \
    .byte_asked(u_reference.u_channel``n.u_engine.read_decide && u_reference.u_channel``n.u_engine.read_ask), \
    .train_burst(u_reference.u_channel``n.u_engine.train_burst), \
    .train_bytes(u_reference.u_channel``n.u_engine.train_bytes), \
    .phy_ce_n(ref_phy_ce_n[n]), \
    .phy_cle(ref_phy_cle[n]), \
    .phy_ale(ref_phy_ale[n]), \
    .phy_dq_out(ref_phy_dq_out[n]), \
    .phy_dq_oe(ref_phy_dq_oe[n]), \
    .phy_dq_delay(ref_phy_dq_delay[n]), \
    .phy_delay_load(ref_phy_delay_load[n]), \
    .phy_dq_in(phy_dq_in[n]), \
    .phy_dq_in_valid(phy_dq_in_valid[n]), \
    .phy_rb_n(phy_rb_n[n]), \
    .beats(phy_beats[n]), \
    .training_beats(training_beats[n]), \
    .busy_waits(busy_waits[n]) \
  );

  `LOCKSTEP_PHY(0)
  `LOCKSTEP_PHY(1)
  `LOCKSTEP_PHY(2)
  `LOCKSTEP_PHY(3)

  // Compare. clk_half_out and the channels' divided clocks change only on
  // clk_core edges, so the clk_core and clk_host edges cover every clock.
  longint comparisons = 0;
  bit mismatch_seen = 1'b0;

  task automatic mismatch(string port, logic [63:0] reference, logic [63:0] current, string clock);
    if (!mismatch_seen) begin
      mismatch_seen = 1'b1;
      $display("LOCKSTEP FAIL: top, seed %0d: %s differs at %0.3f ns, after %s: reference %0h, current %0h",
               seed, port, $realtime, clock, reference, current);
      $error("lockstep mismatch");
      $finish;
    end
  endtask

`define LOCKSTEP_CHECK(port) \
  if (ref_``port !== cur_``port) mismatch(`"port`", 64'(ref_``port), 64'(cur_``port), clock);

`define LOCKSTEP_CHECK_PHY(name) \
  if (ref_phy_``name[n] !== cur_phy_``name[n]) \
    mismatch($sformatf("phy%0d_%s", n, `"name`"), 64'(ref_phy_``name[n]), 64'(cur_phy_``name[n]), clock);

  task automatic compare_outputs(string clock);
    comparisons++;
    `LOCKSTEP_CHECK(scan_out)
    `LOCKSTEP_CHECK(host_desc_ready)
    `LOCKSTEP_CHECK(host_wr_ready)
    `LOCKSTEP_CHECK(host_wr_room)
    `LOCKSTEP_CHECK(host_rd_valid)
    `LOCKSTEP_CHECK(host_rd_data)
    `LOCKSTEP_CHECK(host_rd_chan)
    `LOCKSTEP_CHECK(host_rd_last)
    `LOCKSTEP_CHECK(host_cpl_valid)
    `LOCKSTEP_CHECK(host_cpl_data)
    `LOCKSTEP_CHECK(host_nand_reset)
    `LOCKSTEP_CHECK(clk_half_out)
    `LOCKSTEP_CHECK(axil_awready)
    `LOCKSTEP_CHECK(axil_wready)
    `LOCKSTEP_CHECK(axil_bvalid)
    `LOCKSTEP_CHECK(axil_bresp)
    `LOCKSTEP_CHECK(axil_arready)
    `LOCKSTEP_CHECK(axil_rvalid)
    `LOCKSTEP_CHECK(axil_rdata)
    `LOCKSTEP_CHECK(axil_rresp)
    for (int n = 0; n < 4; n++) begin
      `LOCKSTEP_CHECK_PHY(ce_n)
      `LOCKSTEP_CHECK_PHY(cle)
      `LOCKSTEP_CHECK_PHY(ale)
      `LOCKSTEP_CHECK_PHY(we_n)
      `LOCKSTEP_CHECK_PHY(re_n)
      `LOCKSTEP_CHECK_PHY(wp_n)
      `LOCKSTEP_CHECK_PHY(dq_out)
      `LOCKSTEP_CHECK_PHY(dq_oe)
      `LOCKSTEP_CHECK_PHY(dqs_out)
      `LOCKSTEP_CHECK_PHY(dqs_oe)
      `LOCKSTEP_CHECK_PHY(dq_delay)
      `LOCKSTEP_CHECK_PHY(delay_load)
    end
  endtask

  always @(clk_core) begin
    #0.1;
    compare_outputs(clk_core ? "the rising clk_core edge" : "the falling clk_core edge");
  end

  always @(clk_host) begin
    #0.1;
    compare_outputs(clk_host ? "the rising clk_host edge" : "the falling clk_host edge");
  end

  // Depth counters
  bit [4*NUM_SETS-1:0] set_words_partial [4];
  int set_writes;
  int set_writes_partial;
  int other_partial [5];
  int scratch_partial;
  int slave_errors;
  int taps_while_training;
  int completions [8][16];
  int nand_resets;
  int host_resets;
  int both_resets;
  int short_resets;
  int nand_reset_acks;
  int delay_loads;
  int desc_stalls;
  int wr_stalls;
  int rd_stalls;
  int cpl_stalls;
  int aw_stalls;
  int w_stalls;
  int b_stalls;
  int ar_stalls;
  int r_stalls;
  int descriptors_sent;
  int read_words;
  int read_lasts;
  int write_words;
  int register_reads;

  task automatic run_core_clock();
    forever begin
      #(CORE_HALF);
      core_edges++;
      clk_core = 1'b1;
      #(CORE_HALF);
      clk_core = 1'b0;
    end
  endtask

  // clk_host starts on an odd picosecond and has an even half period, while
  // clk_core edges and the inputs that follow them lie on even picoseconds,
  // so no clk_host edge meets them in the same time step
  task automatic run_host_clock();
    process::self().srandom(seed * 7919 + 11);
    host_half_ps = (seed == 1) ? 3758 : 2 * $urandom_range(2600, 1400);
    #((2 * $urandom_range(3000) + 1) * 1ps);
    forever begin
      clk_host = ~clk_host;
      #(host_half_ps * 1ps);
    end
  endtask

  // Most pulses keep the minimum widths (four clk_quarter cycles, four
  // clk_host cycles); one in ten is shorter
  function automatic int pulse(int minimum);
    return ($urandom_range(9) == 0) ? $urandom_range(minimum - 1, 1) : $urandom_range(4 * minimum, minimum);
  endfunction

  task automatic run_resets();
    process::self().srandom(seed * 7919 + 12);
    fork
      begin
        repeat ($urandom_range(40, 16)) @(posedge clk_core);
        #1;
        rst_nand_n = 1'b1;
      end
      begin
        repeat ($urandom_range(20, 4)) @(posedge clk_host);
        #1;
        rst_host_n = 1'b1;
      end
    join
    forever begin
      int kind;
      int length;
      repeat ($urandom_range(25000, 3000)) @(posedge clk_core);
      #1;
      kind = $urandom_range(4);
      case (kind)
        0, 1: nand_resets++;
        2, 3: host_resets++;
        default: both_resets++;
      endcase
      if (kind != 2 && kind != 3) rst_nand_n = 1'b0;
      if (kind != 0 && kind != 1) rst_host_n = 1'b0;
      fork
        if (!rst_nand_n) begin
          length = pulse(16);
          if (length < 16) short_resets++;
          repeat (length) @(posedge clk_core);
          #1;
          rst_nand_n = 1'b1;
        end
        if (!rst_host_n) begin
          repeat (pulse(4)) @(posedge clk_host);
          #1;
          rst_host_n = 1'b1;
        end
      join
    end
  endtask

  // Write and read addresses: mostly channel registers
  function automatic void register_write(output logic [11:0] address, output logic [31:0] data,
                                         output logic [3:0] strobe);
    logic [7:0] offset;
    int pick;
    pick = percent();
    channel_write(offset, data, strobe);
    address = {2'd0, 2'($urandom), offset} + 12'h100;
    if (pick >= 80 && pick < 90) begin
      address = (percent() < 70) ? 12'h008 : 12'($urandom_range(63)) * 12'd4;
    end else if (pick >= 90 && pick < 95) begin
      address = 12'($urandom_range(4095, 1280));
    end else if (pick >= 95) begin
      address = 12'($urandom);
    end
  endfunction

  function automatic logic [11:0] register_read();
    int pick;
    pick = percent();
    if (pick < 65) return {2'd0, 2'($urandom), channel_read()} + 12'h100;
    if (pick < 85) return 12'($urandom_range(9)) * 12'd4;
    return 12'($urandom);
  endfunction

  task automatic count_write(logic [11:0] address, logic [3:0] strobe, logic [1:0] response);
    logic [7:0] offset;
    int channel;
    offset = {address[7:2], 2'b00};
    channel = address[11:8] - 1;
    if (response != 2'b00) begin
      slave_errors++;
    end else if (address[11:8] == 4'd0) begin
      if (offset == 8'h08 && strobe != 4'h0 && strobe != 4'hF) scratch_partial++;
    end else if (!offset[7]) begin
      set_writes++;
      if (strobe != 4'h0 && strobe != 4'hF) begin
        set_words_partial[channel][offset[6:2]] = 1'b1;
        set_writes_partial++;
      end
    end else if (strobe != 4'h0 && strobe != 4'hF) begin
      case (offset)
        CTRL: other_partial[0]++;
        RAND_SEED: other_partial[1]++;
        TRAIN_PATTERN: other_partial[2]++;
        DQ_DELAY_LO: other_partial[3]++;
        DQ_DELAY_HI: other_partial[4]++;
        default: ;
      endcase
    end
  endtask

  function automatic logic training(int channel);
    case (channel)
      0: return u_reference.u_channel0.u_training.state != 3'd0;
      1: return u_reference.u_channel1.u_training.state != 3'd0;
      2: return u_reference.u_channel2.u_training.state != 3'd0;
      default: return u_reference.u_channel3.u_training.state != 3'd0;
    endcase
  endfunction

  // AXI4-Lite master on clk_half_out. A NAND-side reset resets the slave,
  // so the master drops what it has in flight.
  task automatic run_axil_writes();
    int rate_value;
    int rate_left;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic in_flight;
    logic address_sent;
    logic data_sent;
    logic [11:0] bring_up_addresses [$];
    logic [31:0] bring_up_values [$];
    logic was_reset;
    process::self().srandom(seed * 7919 + 13);
    rate_left = 0;
    in_flight = 1'b0;
    was_reset = 1'b1;
    forever begin
      logic aw_taken;
      logic w_taken;
      logic b_taken;

      @(posedge ref_clk_half_out);
      aw_taken = axil_awvalid && ref_axil_awready;
      w_taken = axil_wvalid && ref_axil_wready;
      b_taken = ref_axil_bvalid && axil_bready;
      if (axil_awvalid && !ref_axil_awready) aw_stalls++;
      if (axil_wvalid && !ref_axil_wready) w_stalls++;
      if (ref_axil_bvalid && !axil_bready) b_stalls++;
      if (b_taken && in_flight) begin
        count_write(address, strobe, ref_axil_bresp);
        in_flight = 1'b0;
      end
      if (aw_taken && address[11:8] != 4'd0 && address[11:8] <= 4'd4
          && ({address[7:2], 2'b00} == DQ_DELAY_LO || {address[7:2], 2'b00} == DQ_DELAY_HI)
          && training(address[11:8] - 1)) begin
        taps_while_training++;
      end

      #1;
      if (rate_left == 0) begin
        rate_value = rate() / 2;
        rate_left = $urandom_range(1000, 50);
      end
      rate_left--;

      if (aw_taken) begin
        axil_awvalid = 1'b0;
        address_sent = 1'b1;
      end
      if (w_taken) begin
        axil_wvalid = 1'b0;
        data_sent = 1'b1;
      end
      if (!rst_nand_n) begin
        was_reset = 1'b1;
        in_flight = 1'b0;
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
      end else if (was_reset) begin
        logic [7:0] offsets [$];
        logic [31:0] values [$];
        was_reset = 1'b0;
        bring_up_addresses.delete();
        bring_up_values.delete();
        for (int channel = 0; channel < 4; channel++) begin
          if (percent() < 85) begin
            bring_up(offsets, values);
            foreach (offsets[i]) begin
              bring_up_addresses.push_back({4'(channel + 1), offsets[i]});
              bring_up_values.push_back(values[i]);
            end
          end
        end
      end

      if (!axil_awvalid) axil_awaddr = 12'($urandom);
      if (!axil_wvalid) begin
        axil_wdata = $urandom;
        axil_wstrb = 4'($urandom);
      end
      if (rst_nand_n && !in_flight && (bring_up_addresses.size() != 0 || percent() < rate_value)) begin
        in_flight = 1'b1;
        address_sent = 1'b0;
        data_sent = 1'b0;
        if (bring_up_addresses.size() != 0) begin
          address = bring_up_addresses.pop_front();
          data = bring_up_values.pop_front();
          strobe = 4'hF;
        end else begin
          register_write(address, data, strobe);
        end
      end
      // Address and data go out together or either one first
      if (in_flight && !address_sent && !axil_awvalid && percent() < 60) begin
        axil_awvalid = 1'b1;
        axil_awaddr = address;
      end
      if (in_flight && !data_sent && !axil_wvalid && percent() < 60) begin
        axil_wvalid = 1'b1;
        axil_wdata = data;
        axil_wstrb = strobe;
      end
      axil_bready = (percent() < 60);
    end
  endtask

  task automatic run_axil_reads();
    int rate_value;
    int rate_left;
    logic in_flight;
    process::self().srandom(seed * 7919 + 14);
    rate_left = 0;
    in_flight = 1'b0;
    forever begin
      logic ar_taken;
      logic r_taken;

      @(posedge ref_clk_half_out);
      ar_taken = axil_arvalid && ref_axil_arready;
      r_taken = ref_axil_rvalid && axil_rready;
      if (axil_arvalid && !ref_axil_arready) ar_stalls++;
      if (ref_axil_rvalid && !axil_rready) r_stalls++;
      if (r_taken && in_flight) begin
        register_reads++;
        in_flight = 1'b0;
      end

      #1;
      if (rate_left == 0) begin
        rate_value = rate() / 2;
        rate_left = $urandom_range(1000, 50);
      end
      rate_left--;

      if (ar_taken) axil_arvalid = 1'b0;
      if (!rst_nand_n) begin
        in_flight = 1'b0;
        axil_arvalid = 1'b0;
      end
      if (!axil_arvalid) axil_araddr = 12'($urandom);
      if (rst_nand_n && !in_flight && percent() < rate_value) begin
        in_flight = 1'b1;
        axil_arvalid = 1'b1;
        axil_araddr = register_read();
      end
      axil_rready = (percent() < 60);
    end
  endtask

  // Host streams on clk_host. Write beats mostly go to a channel that shows
  // room, as the host is asked to do.
  task automatic run_host_side();
    int desc_rate;
    int write_rate;
    int read_rate;
    int cpl_rate;
    int rate_left;
    process::self().srandom(seed * 7919 + 15);
    rate_left = 0;
    forever begin
      logic desc_taken;
      logic wr_taken;
      logic [3:0] room;

      @(posedge clk_host);
      desc_taken = host_desc_valid && ref_host_desc_ready;
      wr_taken = host_wr_valid && ref_host_wr_ready;
      room = ref_host_wr_room;
      if (host_desc_valid && !ref_host_desc_ready) desc_stalls++;
      if (host_wr_valid && !ref_host_wr_ready) wr_stalls++;
      if (ref_host_rd_valid && !host_rd_ready) rd_stalls++;
      if (ref_host_cpl_valid && !host_cpl_ready) cpl_stalls++;
      if (ref_host_cpl_valid && host_cpl_ready) completions[ref_host_cpl_data[15:13]][ref_host_cpl_data[27:24]]++;
      if (ref_host_rd_valid && host_rd_ready) begin
        read_words++;
        if (ref_host_rd_last) read_lasts++;
      end
      if (desc_taken) descriptors_sent++;
      if (wr_taken) write_words++;
      if (host_nand_reset_ack && ref_host_nand_reset) nand_reset_acks++;

      #1;
      if (rate_left == 0) begin
        desc_rate = rate();
        write_rate = rate();
        read_rate = rate();
        cpl_rate = rate();
        rate_left = $urandom_range(3000, 100);
      end
      rate_left--;

      if (!rst_host_n || !host_desc_valid || desc_taken) begin
        host_desc_valid = rst_host_n && (percent() < desc_rate);
        host_desc_data = host_desc_valid ? descriptor(2'($urandom)) : {$urandom, $urandom};
      end
      if (!rst_host_n || !host_wr_valid || wr_taken) begin
        host_wr_valid = rst_host_n && (percent() < write_rate);
        host_wr_data = $urandom;
        host_wr_chan = 2'($urandom);
        if (host_wr_valid && room != 4'h0 && percent() < 90) begin
          while (!room[host_wr_chan]) host_wr_chan = 2'($urandom);
        end
      end
      host_rd_ready = (percent() < read_rate);
      host_cpl_ready = (percent() < cpl_rate);
      host_nand_reset_ack = ref_host_nand_reset ? (percent() < 25) : (percent() < 2);
    end
  endtask

  task automatic run_core_side();
    process::self().srandom(seed * 7919 + 16);
    forever begin
      @(posedge clk_core);
      for (int n = 0; n < 4; n++) begin
        if (ref_phy_delay_load[n]) delay_loads++;
      end
      #1;
      scan_in = CHAINS'($urandom);
    end
  endtask

  task automatic report_depth();
    int words;
    words = 0;
    for (int n = 0; n < 4; n++) words += $countones(set_words_partial[n]);
    $display("depth: timing-set words written with a partial strobe: %0d of %0d (%0d partial writes of %0d)",
             words, 4 * 4 * NUM_SETS, set_writes_partial, set_writes);
    $display("depth: partial-strobe writes: CTRL %0d, RAND_SEED %0d, TRAIN_PATTERN %0d, DQ_DELAY_LO %0d, DQ_DELAY_HI %0d, SCRATCH %0d; SLVERR %0d",
             other_partial[0], other_partial[1], other_partial[2], other_partial[3], other_partial[4],
             scratch_partial, slave_errors);
    $display("depth: tap writes while training ran: %0d; tap loads at the PHYs: %0d; training bytes: %0d %0d %0d %0d",
             taps_while_training, delay_loads, training_beats[0], training_beats[1], training_beats[2],
             training_beats[3]);
    for (int opcode = 0; opcode < 8; opcode++) begin
      string line;
      int total;
      total = 0;
      line = "";
      for (int result = 0; result < 16; result++) begin
        if (completions[opcode][result] != 0) begin
          total += completions[opcode][result];
          line = {line, $sformatf(" %s %0d", result < 6 ? RESULT_NAMES[result] : $sformatf("result %0d", result),
                                  completions[opcode][result])};
        end
      end
      $display("depth: %s completions: %0d%s", OPCODE_NAMES[opcode], total, line);
    end
    $display("depth: descriptors sent %0d; PHY read bytes %0d; busy waits %0d; host words written %0d, read %0d (%0d last); register reads %0d",
             descriptors_sent, phy_beats[0] + phy_beats[1] + phy_beats[2] + phy_beats[3],
             busy_waits[0] + busy_waits[1] + busy_waits[2] + busy_waits[3], write_words, read_words,
             read_lasts, register_reads);
    $display("depth: resets: NAND side %0d, host %0d, both %0d, %0d NAND-side pulses under the minimum; host_nand_reset acknowledged %0d",
             nand_resets, host_resets, both_resets, short_resets, nand_reset_acks);
    $display("depth: stalls (valid high, ready low): desc %0d, wr %0d, rd %0d, cpl %0d, aw %0d, w %0d, b %0d, ar %0d, r %0d",
             desc_stalls, wr_stalls, rd_stalls, cpl_stalls, aw_stalls, w_stalls, b_stalls, ar_stalls, r_stalls);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 100000;
    process::self().srandom(seed * 7919 + 10);
    fork
      run_core_clock();
      run_host_clock();
      run_resets();
      run_axil_writes();
      run_axil_reads();
      run_host_side();
      run_core_side();
    join_none
    wait (core_edges == run_cycles);
    #(CORE_HALF);
    report_depth();
    $display("LOCKSTEP PASS: top, seed %0d, clk_host period %0.3f ns, %0d clk_core cycles, %0d comparisons",
             seed, 2 * host_half_ps / 1000.0, run_cycles, comparisons);
    $finish;
  end

endmodule
