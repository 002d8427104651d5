`timescale 1ns / 1ps

// The working tree's nfc_channel beside the reference's, on the same random
// inputs, with every output compared after every clock edge
module lockstep_channel_tb;

  import lockstep_pkg::*;

  localparam int NUM_CE = 8;
  localparam realtime CORE_HALF = 3.012;

  int seed;
  longint run_cycles;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_half = 1'b0;
  logic clk_quarter = 1'b0;
  logic clk_host = 1'b0;
  longint core_edges = 0;
  int host_half_ps;
  logic nand_rst_n = 1'b0;
  logic host_rst_n = 1'b0;

  // Inputs of both designs
  logic                  test_mode = 1'b0;
  logic                  scan_en = 1'b0;
  logic [3:0]            scan_in = '0;
  logic [7:0]            phy_dq_in;
  logic                  phy_dq_in_valid;
  logic [NUM_CE-1:0]     phy_rb_n;
  logic                  op_valid = 1'b0;
  logic [63:0]           op_data = '0;
  logic                  cpl_ready = 1'b0;
  logic                  cfg_valid = 1'b0;
  logic                  cfg_write = 1'b0;
  logic [7:0]            cfg_addr = '0;
  logic [31:0]           cfg_wdata = '0;
  logic [3:0]            cfg_wstrb = '0;
  logic                  wbuf_valid = 1'b0;
  logic [31:0]           wbuf_data = '0;
  logic                  rbuf_ready = 1'b0;

  // Outputs of the reference
  logic [3:0]            ref_scan_out;
  logic [NUM_CE-1:0]     ref_phy_ce_n;
  logic                  ref_phy_cle;
  logic                  ref_phy_ale;
  logic                  ref_phy_we_n;
  logic                  ref_phy_re_n;
  logic                  ref_phy_wp_n;
  logic [7:0]            ref_phy_dq_out;
  logic                  ref_phy_dq_oe;
  logic                  ref_phy_dqs_out;
  logic                  ref_phy_dqs_oe;
  logic [47:0]           ref_phy_dq_delay;
  logic                  ref_phy_delay_load;
  logic                  ref_op_ready;
  logic                  ref_cpl_valid;
  logic [31:0]           ref_cpl_data;
  logic                  ref_cfg_ack;
  logic [31:0]           ref_cfg_rdata;
  logic                  ref_wbuf_ready;
  logic                  ref_wbuf_room;
  logic                  ref_rbuf_valid;
  logic [31:0]           ref_rbuf_data;
  logic                  ref_rbuf_last;

  // Outputs of the working tree
  logic [3:0]            cur_scan_out;
  logic [NUM_CE-1:0]     cur_phy_ce_n;
  logic                  cur_phy_cle;
  logic                  cur_phy_ale;
  logic                  cur_phy_we_n;
  logic                  cur_phy_re_n;
  logic                  cur_phy_wp_n;
  logic [7:0]            cur_phy_dq_out;
  logic                  cur_phy_dq_oe;
  logic                  cur_phy_dqs_out;
  logic                  cur_phy_dqs_oe;
  logic [47:0]           cur_phy_dq_delay;
  logic                  cur_phy_delay_load;
  logic                  cur_op_ready;
  logic                  cur_cpl_valid;
  logic [31:0]           cur_cpl_data;
  logic                  cur_cfg_ack;
  logic [31:0]           cur_cfg_rdata;
  logic                  cur_wbuf_ready;
  logic                  cur_wbuf_room;
  logic                  cur_rbuf_valid;
  logic [31:0]           cur_rbuf_data;
  logic                  cur_rbuf_last;

  ref_nfc_channel #(
    .NUM_CE(NUM_CE)
  ) u_reference (
    .clk_core(clk_core),
    .clk_half(clk_half),
    .clk_quarter(clk_quarter),
    .clk_host(clk_host),
    .rst_core_n(nand_rst_n),
    .rst_half_n(nand_rst_n),
    .rst_quarter_n(nand_rst_n),
    .rst_host_n(host_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(ref_scan_out),
    .phy_ce_n(ref_phy_ce_n),
    .phy_cle(ref_phy_cle),
    .phy_ale(ref_phy_ale),
    .phy_we_n(ref_phy_we_n),
    .phy_re_n(ref_phy_re_n),
    .phy_wp_n(ref_phy_wp_n),
    .phy_dq_out(ref_phy_dq_out),
    .phy_dq_oe(ref_phy_dq_oe),
    .phy_dqs_out(ref_phy_dqs_out),
    .phy_dqs_oe(ref_phy_dqs_oe),
    .phy_dq_in(phy_dq_in),
    .phy_dq_in_valid(phy_dq_in_valid),
    .phy_rb_n(phy_rb_n),
    .phy_dq_delay(ref_phy_dq_delay),
    .phy_delay_load(ref_phy_delay_load),
    .op_valid(op_valid),
    .op_ready(ref_op_ready),
    .op_data(op_data),
    .cpl_valid(ref_cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(ref_cpl_data),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_ack(ref_cfg_ack),
    .cfg_rdata(ref_cfg_rdata),
    .wbuf_valid(wbuf_valid),
    .wbuf_ready(ref_wbuf_ready),
    .wbuf_data(wbuf_data),
    .wbuf_room(ref_wbuf_room),
    .rbuf_valid(ref_rbuf_valid),
    .rbuf_ready(rbuf_ready),
    .rbuf_data(ref_rbuf_data),
    .rbuf_last(ref_rbuf_last)
  );

  nfc_channel #(
    .NUM_CE(NUM_CE)
  ) u_current (
    .clk_core(clk_core),
    .clk_half(clk_half),
    .clk_quarter(clk_quarter),
    .clk_host(clk_host),
    .rst_core_n(nand_rst_n),
    .rst_half_n(nand_rst_n),
    .rst_quarter_n(nand_rst_n),
    .rst_host_n(host_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(cur_scan_out),
    .phy_ce_n(cur_phy_ce_n),
    .phy_cle(cur_phy_cle),
    .phy_ale(cur_phy_ale),
    .phy_we_n(cur_phy_we_n),
    .phy_re_n(cur_phy_re_n),
    .phy_wp_n(cur_phy_wp_n),
    .phy_dq_out(cur_phy_dq_out),
    .phy_dq_oe(cur_phy_dq_oe),
    .phy_dqs_out(cur_phy_dqs_out),
    .phy_dqs_oe(cur_phy_dqs_oe),
    .phy_dq_in(phy_dq_in),
    .phy_dq_in_valid(phy_dq_in_valid),
    .phy_rb_n(phy_rb_n),
    .phy_dq_delay(cur_phy_dq_delay),
    .phy_delay_load(cur_phy_delay_load),
    .op_valid(op_valid),
    .op_ready(cur_op_ready),
    .op_data(op_data),
    .cpl_valid(cur_cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cur_cpl_data),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_ack(cur_cfg_ack),
    .cfg_rdata(cur_cfg_rdata),
    .wbuf_valid(wbuf_valid),
    .wbuf_ready(cur_wbuf_ready),
    .wbuf_data(wbuf_data),
    .wbuf_room(cur_wbuf_room),
    .rbuf_valid(cur_rbuf_valid),
    .rbuf_ready(rbuf_ready),
    .rbuf_data(cur_rbuf_data),
    .rbuf_last(cur_rbuf_last)
  );

  // PHY, following the reference engine's byte requests
  int phy_beats;
  int training_beats;
  int busy_waits;

  lockstep_phy #(
    .NUM_CE(NUM_CE)
  ) u_phy (
    .clk_core(clk_core),
    .nand_reset(!nand_rst_n),
    .seed(seed),
    .byte_asked(u_reference.u_engine.read_decide && u_reference.u_engine.read_ask),
    .train_burst(u_reference.u_engine.train_burst),
    .train_bytes(u_reference.u_engine.train_bytes),
    .phy_ce_n(ref_phy_ce_n),
    .phy_cle(ref_phy_cle),
    .phy_ale(ref_phy_ale),
    .phy_dq_out(ref_phy_dq_out),
    .phy_dq_oe(ref_phy_dq_oe),
    .phy_dq_delay(ref_phy_dq_delay),
    .phy_delay_load(ref_phy_delay_load),
    .phy_dq_in(phy_dq_in),
    .phy_dq_in_valid(phy_dq_in_valid),
    .phy_rb_n(phy_rb_n),
    .beats(phy_beats),
    .training_beats(training_beats),
    .busy_waits(busy_waits)
  );

  // Compare. clk_half and clk_quarter edges are clk_core edges, so the
  // clk_core and clk_host edges cover every clock.
  longint comparisons = 0;
  bit mismatch_seen = 1'b0;

  task automatic mismatch(string port, logic [63:0] reference, logic [63:0] current, string clock);
    if (!mismatch_seen) begin
      mismatch_seen = 1'b1;
      $display("LOCKSTEP FAIL: channel, seed %0d: %s differs at %0.3f ns, after %s: reference %0h, current %0h",
               seed, port, $realtime, clock, reference, current);
      $error("lockstep mismatch");
      $finish;
    end
  endtask

`define LOCKSTEP_CHECK(port) \
  if (ref_``port !== cur_``port) mismatch(`"port`", 64'(ref_``port), 64'(cur_``port), clock);

  task automatic compare_outputs(string clock);
    comparisons++;
    `LOCKSTEP_CHECK(scan_out)
    `LOCKSTEP_CHECK(phy_ce_n)
    `LOCKSTEP_CHECK(phy_cle)
    `LOCKSTEP_CHECK(phy_ale)
    `LOCKSTEP_CHECK(phy_we_n)
    `LOCKSTEP_CHECK(phy_re_n)
    `LOCKSTEP_CHECK(phy_wp_n)
    `LOCKSTEP_CHECK(phy_dq_out)
    `LOCKSTEP_CHECK(phy_dq_oe)
    `LOCKSTEP_CHECK(phy_dqs_out)
    `LOCKSTEP_CHECK(phy_dqs_oe)
    `LOCKSTEP_CHECK(phy_dq_delay)
    `LOCKSTEP_CHECK(phy_delay_load)
    `LOCKSTEP_CHECK(op_ready)
    `LOCKSTEP_CHECK(cpl_valid)
    `LOCKSTEP_CHECK(cpl_data)
    `LOCKSTEP_CHECK(cfg_ack)
    `LOCKSTEP_CHECK(cfg_rdata)
    `LOCKSTEP_CHECK(wbuf_ready)
    `LOCKSTEP_CHECK(wbuf_room)
    `LOCKSTEP_CHECK(rbuf_valid)
    `LOCKSTEP_CHECK(rbuf_data)
    `LOCKSTEP_CHECK(rbuf_last)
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
  bit [4*NUM_SETS-1:0] set_words_partial;
  int set_writes;
  int set_writes_partial;
  int other_partial [5];
  int taps_while_training;
  int completions [8][16];
  int nand_resets;
  int host_resets;
  int both_resets;
  int delay_loads;
  int op_stalls;
  int cpl_stalls;
  int wbuf_stalls;
  int rbuf_stalls;
  int ops_sent;
  int read_words;
  int write_words;

  // Core clock, with clk_half on every second edge and clk_quarter on every
  // fourth, as the top's generators make them
  task automatic run_core_clock();
    forever begin
      #(CORE_HALF);
      core_edges++;
      clk_core = 1'b1;
      clk_half = (core_edges % 2 == 0);
      clk_quarter = (core_edges % 4 == 0);
      #(CORE_HALF);
      clk_core = 1'b0;
      clk_half = 1'b0;
      clk_quarter = 1'b0;
    end
  endtask

  // clk_host starts on an odd picosecond and has an even half period, while
  // clk_core edges and the inputs that follow them lie on even picoseconds,
  // so no clk_host edge meets them in the same time step
  task automatic run_host_clock();
    process::self().srandom(seed * 7919 + 1);
    host_half_ps = (seed == 1) ? 3758 : 2 * $urandom_range(2600, 1400);
    #((2 * $urandom_range(3000) + 1) * 1ps);
    forever begin
      clk_host = ~clk_host;
      #(host_half_ps * 1ps);
    end
  endtask

  // The NAND-side resets leave together before an edge where clk_quarter
  // rises, as at the top
  task automatic release_nand();
    do @(posedge clk_core); while (core_edges % 4 != 3);
    #1;
    nand_rst_n = 1'b1;
  endtask

  task automatic release_host();
    @(posedge clk_host);
    #1;
    host_rst_n = 1'b1;
  endtask

  task automatic run_resets();
    process::self().srandom(seed * 7919 + 2);
    fork
      begin
        repeat ($urandom_range(20, 6)) @(posedge clk_core);
        release_nand();
      end
      begin
        repeat ($urandom_range(20, 4)) @(posedge clk_host);
        release_host();
      end
    join
    forever begin
      int kind;
      repeat ($urandom_range(40000, 5000)) @(posedge clk_core);
      #1;
      kind = $urandom_range(4);
      case (kind)
        0, 1: nand_resets++;
        2, 3: host_resets++;
        default: both_resets++;
      endcase
      if (kind != 2 && kind != 3) nand_rst_n = 1'b0;
      if (kind != 0 && kind != 1) host_rst_n = 1'b0;
      fork
        if (!nand_rst_n) begin
          repeat ($urandom_range(40, 1)) @(posedge clk_core);
          release_nand();
        end
        if (!host_rst_n) begin
          repeat ($urandom_range(40, 1)) @(posedge clk_host);
          release_host();
        end
      join
    end
  endtask

  // Register bus, operations and completions on clk_half
  task automatic run_half_side();
    int op_rate;
    int cfg_rate;
    int cpl_rate;
    int rate_left;
    logic [7:0] bring_up_offsets [$];
    logic [31:0] bring_up_values [$];
    logic was_reset;
    process::self().srandom(seed * 7919 + 3);
    rate_left = 0;
    was_reset = 1'b1;
    forever begin
      logic op_taken;
      logic [7:0] offset;

      @(posedge clk_half);
      op_taken = op_valid && ref_op_ready;
      if (op_valid && !ref_op_ready) op_stalls++;
      if (ref_cpl_valid && !cpl_ready) cpl_stalls++;
      if (ref_cpl_valid && cpl_ready) completions[ref_cpl_data[15:13]][ref_cpl_data[27:24]]++;
      if (op_taken) ops_sent++;
      if (cfg_valid && cfg_write && nand_rst_n) begin
        offset = {cfg_addr[7:2], 2'b00};
        if (!offset[7]) begin
          set_writes++;
          if (cfg_wstrb != 4'h0 && cfg_wstrb != 4'hF) begin
            set_words_partial[offset[6:2]] = 1'b1;
            set_writes_partial++;
          end
        end else if (cfg_wstrb != 4'h0 && cfg_wstrb != 4'hF) begin
          case (offset)
            CTRL: other_partial[0]++;
            RAND_SEED: other_partial[1]++;
            TRAIN_PATTERN: other_partial[2]++;
            DQ_DELAY_LO: other_partial[3]++;
            DQ_DELAY_HI: other_partial[4]++;
            default: ;
          endcase
        end
        if ((offset == DQ_DELAY_LO || offset == DQ_DELAY_HI) && u_reference.u_training.state != 3'd0) begin
          taps_while_training++;
        end
      end

      #1;
      if (rate_left == 0) begin
        op_rate = rate();
        cfg_rate = rate() / 4;
        cpl_rate = rate();
        rate_left = $urandom_range(2000, 100);
      end
      rate_left--;

      if (!nand_rst_n) begin
        op_valid = 1'b0;
        op_data = {$urandom, $urandom};
      end else if (!op_valid || op_taken) begin
        op_valid = (percent() < op_rate);
        op_data = op_valid ? descriptor(2'($urandom)) : {$urandom, $urandom};
      end

      // Most NAND-side resets are followed by a bring-up
      if (!nand_rst_n) begin
        was_reset = 1'b1;
      end else if (was_reset) begin
        was_reset = 1'b0;
        if (percent() < 85) begin
          bring_up(bring_up_offsets, bring_up_values);
        end
      end

      cfg_valid = nand_rst_n && (percent() < cfg_rate);
      cfg_write = (percent() < 65);
      cfg_addr = 8'($urandom);
      cfg_wdata = $urandom;
      cfg_wstrb = 4'($urandom);
      if (nand_rst_n && bring_up_offsets.size() != 0 && percent() < 50) begin
        cfg_valid = 1'b1;
        cfg_write = 1'b1;
        cfg_addr = bring_up_offsets.pop_front();
        cfg_wdata = bring_up_values.pop_front();
        cfg_wstrb = 4'hF;
      end else if (cfg_valid && cfg_write) begin
        channel_write(cfg_addr, cfg_wdata, cfg_wstrb);
      end else if (cfg_valid) begin
        cfg_addr = channel_read();
      end

      cpl_ready = (percent() < cpl_rate);
    end
  endtask

  // Burst data on clk_host
  task automatic run_host_side();
    int write_rate;
    int read_rate;
    int rate_left;
    process::self().srandom(seed * 7919 + 4);
    rate_left = 0;
    forever begin
      logic wbuf_taken;

      @(posedge clk_host);
      wbuf_taken = wbuf_valid && ref_wbuf_ready;
      if (wbuf_valid && !ref_wbuf_ready) wbuf_stalls++;
      if (ref_rbuf_valid && !rbuf_ready) rbuf_stalls++;
      if (ref_rbuf_valid && rbuf_ready) read_words++;
      if (wbuf_taken) write_words++;

      #1;
      if (rate_left == 0) begin
        write_rate = rate();
        read_rate = rate();
        rate_left = $urandom_range(3000, 100);
      end
      rate_left--;

      if (!host_rst_n) begin
        wbuf_valid = 1'b0;
        wbuf_data = $urandom;
      end else if (!wbuf_valid || wbuf_taken) begin
        wbuf_valid = (percent() < write_rate);
        wbuf_data = $urandom;
      end
      rbuf_ready = (percent() < read_rate);
    end
  endtask

  task automatic run_core_side();
    process::self().srandom(seed * 7919 + 5);
    forever begin
      @(posedge clk_core);
      #1;
      scan_in = 4'($urandom);
      if (ref_phy_delay_load) delay_loads++;
    end
  endtask

  task automatic report_depth();
    $display("depth: timing-set words written with a partial strobe: %0d of %0d (%0d partial writes of %0d)",
             $countones(set_words_partial), 4 * NUM_SETS, set_writes_partial, set_writes);
    $display("depth: partial-strobe writes: CTRL %0d, RAND_SEED %0d, TRAIN_PATTERN %0d, DQ_DELAY_LO %0d, DQ_DELAY_HI %0d",
             other_partial[0], other_partial[1], other_partial[2], other_partial[3], other_partial[4]);
    $display("depth: tap writes while training ran: %0d; tap loads at the PHY: %0d; training bytes: %0d",
             taps_while_training, delay_loads, training_beats);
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
    $display("depth: operations sent %0d; PHY read bytes %0d; busy waits %0d; burst words written %0d, read %0d",
             ops_sent, phy_beats, busy_waits, write_words, read_words);
    $display("depth: resets: NAND side %0d, host %0d, both %0d",
             nand_resets, host_resets, both_resets);
    $display("depth: stalls (valid high, ready low): op %0d, cpl %0d, wbuf %0d, rbuf %0d",
             op_stalls, cpl_stalls, wbuf_stalls, rbuf_stalls);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 100000;
    process::self().srandom(seed * 7919);
    fork
      run_core_clock();
      run_host_clock();
      run_resets();
      run_half_side();
      run_host_side();
      run_core_side();
    join_none
    wait (core_edges == run_cycles);
    #(CORE_HALF);
    report_depth();
    $display("LOCKSTEP PASS: channel, seed %0d, clk_host period %0.3f ns, %0d clk_core cycles, %0d comparisons",
             seed, 2 * host_half_ps / 1000.0, run_cycles, comparisons);
    $finish;
  end

endmodule
