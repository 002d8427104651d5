// Timing engine: runs each queued operation as NAND bus cycles in SDR, NV-DDR
// or Toggle DDR, from a copy of its chip enable's timing set taken when the
// operation starts. A step table lists the bus steps of each opcode, and a
// registered sequencer runs each step with small down-counters one cycle ahead
// of the PHY port registers. Every signal toward clk_half changes only on a
// clk_half edge, which the local phase copy tells.
module nfc_timing_engine #(
  parameter int NUM_CE = nfc_pkg::NUM_CE
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  scan_en,

  // Operation queue (clk_half)
  input  logic                  queue_op_valid,
  input  logic [63:0]           queue_op_data,
  output logic                  engine_op_take,

  // Completions (clk_half)
  input  logic                  queue_cpl_room,
  output logic                  engine_cpl_valid,
  output logic [31:0]           engine_cpl_data,

  // Write bytes from the randomizer (clk_half)
  input  logic                  wr_byte_valid,
  input  logic [7:0]            wr_byte,
  output logic                  wr_byte_take,

  // Read bytes to the randomizer (clk_half), room from the read buffer (clk_quarter)
  output logic                  rd_byte_valid,
  output logic [7:0]            rd_byte,
  output logic                  rd_byte_last,
  input  logic                  rd_room,

  // Randomizer control (clk_half)
  output logic                  data_start,
  output logic                  data_rand,
  output logic [15:0]           data_row,

  // Registers (clk_half)
  input  logic [NUM_CE*128-1:0] tset_flat,
  input  logic                  ctrl_wp,
  input  logic [31:0]           train_pattern,
  output logic [NUM_CE-1:0]     rb_ready,
  output logic                  engine_busy,
  output logic [31:0]           ops_done,
  output logic [31:0]           timeouts,

  // Host reset alone (clk_quarter level)
  input  logic                  host_abort,

  // Training unit
  output logic                  half_start,
  output logic [7:0]            port_dq,
  output logic                  port_dq_valid,
  output logic                  train_start,
  output logic                  train_abort,
  output logic                  train_burst,
  output logic [31:0]           train_bytes,
  input  logic                  train_taps_ready,
  input  logic                  train_done,
  input  logic                  train_fail,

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
  input  logic [NUM_CE-1:0]     phy_rb_n
);

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_FETCH,
    ST_CHECK,
    ST_DISCARD,
    ST_SETUP,
    ST_CYCLE,
    ST_WRITE,
    ST_READ,
    ST_BUSY,
    ST_TAPS,
    ST_HOLD,
    ST_DRAIN,
    ST_CPL
  } state_t;

  typedef enum logic [3:0] {
    K_CMD,
    K_ADDR,
    K_WRITE,
    K_READ_HOST,
    K_READ_STATUS,
    K_READ_TRAIN,
    K_BUSY,
    K_TAPS,
    K_END
  } kind_t;

  // Sub-states; ST_CYCLE uses GAP as its NV-DDR clock alignment, ST_BUSY uses
  // GAP for tWB and PRE for the synchronizer delay, an NV-DDR read uses PAD to
  // wait for room and for the start cycle that makes it end where CLK rises
  localparam logic [2:0] SUB_GAP = 3'd0;
  localparam logic [2:0] SUB_PRE = 3'd1;
  localparam logic [2:0] SUB_A = 3'd2;
  localparam logic [2:0] SUB_B = 3'd3;
  localparam logic [2:0] SUB_WAIT = 3'd4;
  localparam logic [2:0] SUB_PAD = 3'd5;
  localparam logic [2:0] SUB_POST = 3'd6;

  // Destinations of read beats
  localparam logic [1:0] DEST_HOST = 2'd0;
  localparam logic [1:0] DEST_STATUS = 2'd1;
  localparam logic [1:0] DEST_TRAIN = 2'd2;

  // R/B# goes through two synchronizer stages and one select register
  localparam logic [7:0] RB_DELAY = 8'd3;

  // A timing value of 0 acts as 1
  function automatic logic [7:0] at_least_one(input logic [7:0] value);
    return {value[7:1], value[0] | ~|value[7:1]};
  endfunction

  function automatic logic is_one(input logic [7:1] value);
    return ~|value;
  endfunction

  state_t state;
  logic [2:0] sub;
  logic [7:0] count;
  logic [1:0] phase;
  logic abort_seen;
  logic aborting;

  // Operation copy
  logic [2:0] op_ce;
  logic [2:0] op_opcode;
  logic [7:0] op_tag;
  logic [1:0] op_chan;
  logic [11:0] op_words;
  logic op_rand;
  logic op_zero;
  logic op_ce_valid;
  logic [31:0] addr_word;
  logic [NUM_CE-1:0] ce_onehot;

  // Timing set copy
  logic m_nvddr;
  logic m_toggle;
  logic m_ddr;
  logic t_enable;
  logic [7:0] t_wp;
  logic [7:0] t_wh;
  logic [7:0] t_adl;
  logic [7:0] t_whr;
  logic [7:0] t_wb;
  logic [7:0] t_pre;
  logic [7:0] t_post;
  logic [7:0] t_cs;
  logic [7:0] t_ch;
  logic [23:0] t_timeout;
  logic t_wp_one;
  logic t_wh_one;
  logic t_adl_one;
  logic t_whr_one;
  logic t_wb_one;
  logic t_pre_one;
  logic t_post_one;
  logic t_cs_one;
  logic t_ch_one;

  // Step table output
  logic [3:0] seq;
  kind_t rom_kind;
  logic [7:0] rom_byte;
  kind_t next_kind;
  logic [7:0] next_byte;

  // Current step
  logic is_cmd;
  logic [7:0] bus_byte;
  logic [13:0] slots_left;
  logic [1:0] beat_dest;
  logic [13:0] beats_left;
  logic beats_pending;
  logic first_beat;
  logic slot_first;
  logic [3:0] prescale;
  logic [23:0] units_left;
  logic rb_selected;
  logic room;

  // Result
  logic [3:0] result;
  logic [7:0] status;

  // Write byte buffer
  logic [7:0] fbuf_head;
  logic [7:0] fbuf_tail;
  logic [1:0] fbuf_count;
  logic [13:0] fetch_left;
  logic [7:0] wbyte;

  // Read byte queue
  logic [8:0] rq_entry [4];
  logic [1:0] rq_write;
  logic [1:0] rq_read;
  logic [2:0] rq_count;

  // ---------------------------------------------------------------------------
  // Phase copy, abort, port inputs

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase <= 2'd3;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign half_start = ~phase[0];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      abort_seen <= 1'b0;
      room <= 1'b0;
      port_dq <= '0;
      port_dq_valid <= 1'b0;
      phy_wp_n <= 1'b0;
    end else begin
      abort_seen <= host_abort;
      room <= rd_room;
      port_dq <= phy_dq_in;
      port_dq_valid <= phy_dq_in_valid;
      phy_wp_n <= ~ctrl_wp;
    end
  end

  for (genvar k = 0; k < NUM_CE; k++) begin : g_rb
    nfc_sync #(.STAGES(2)) u_rb_sync (
      .clk(clk_core),
      .rst_n(rst_core_n),
      .d(phy_rb_n[k]),
      .q(rb_ready[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Descriptor and timing set select

  logic [2:0] desc_ce;
  logic [2:0] desc_opcode;
  logic [127:0] desc_set;
  logic desc_ce_valid;
  logic [NUM_CE-1:0] desc_onehot;

  assign desc_ce = queue_op_data[4:2];
  assign desc_opcode = queue_op_data[7:5];

  always_comb begin
    desc_set = '0;
    desc_onehot = '0;
    for (int k = 0; k < NUM_CE; k++) begin
      if (desc_ce == 3'(k)) begin
        desc_set = tset_flat[k*128 +: 128];
        desc_onehot[k] = 1'b1;
      end
    end
  end

  assign desc_ce_valid = |desc_onehot;

  // ---------------------------------------------------------------------------
  // Step table

  always_comb begin
    logic [2:0] select;
    logic [7:0] constant;
    rom_kind = K_END;
    select = 3'd0;
    constant = 8'h00;
    case (op_opcode)
      nfc_pkg::OP_RESET: begin
        case (seq)
          4'd0: begin rom_kind = K_CMD; constant = 8'hFF; end
          4'd1: rom_kind = K_BUSY;
          default: rom_kind = K_END;
        endcase
      end
      nfc_pkg::OP_READ_ID: begin
        case (seq)
          4'd0: begin rom_kind = K_CMD; constant = 8'h90; end
          4'd1: rom_kind = K_ADDR;
          4'd2: rom_kind = op_zero ? K_END : K_READ_HOST;
          default: rom_kind = K_END;
        endcase
      end
      nfc_pkg::OP_READ: begin
        case (seq)
          4'd0: rom_kind = K_CMD;
          4'd1: rom_kind = K_ADDR;
          4'd2: begin rom_kind = K_ADDR; select = 3'd7; end
          4'd3: begin rom_kind = K_ADDR; select = 3'd4; end
          4'd4: begin rom_kind = K_ADDR; select = 3'd5; end
          4'd5: begin rom_kind = K_ADDR; select = 3'd6; end
          4'd6: begin rom_kind = K_CMD; constant = 8'h30; end
          4'd7: rom_kind = K_BUSY;
          4'd8: rom_kind = op_zero ? K_END : K_READ_HOST;
          default: rom_kind = K_END;
        endcase
      end
      nfc_pkg::OP_PROGRAM: begin
        case (seq)
          4'd0: begin rom_kind = K_CMD; constant = 8'h80; end
          4'd1: rom_kind = K_ADDR;
          4'd2: begin rom_kind = K_ADDR; select = 3'd7; end
          4'd3: begin rom_kind = K_ADDR; select = 3'd4; end
          4'd4: begin rom_kind = K_ADDR; select = 3'd5; end
          4'd5: begin rom_kind = K_ADDR; select = 3'd6; end
          4'd6: begin
            rom_kind = op_zero ? K_CMD : K_WRITE;
            constant = 8'h10;
          end
          4'd7: begin
            rom_kind = op_zero ? K_BUSY : K_CMD;
            constant = 8'h10;
          end
          4'd8: begin
            rom_kind = op_zero ? K_CMD : K_BUSY;
            constant = 8'h70;
          end
          4'd9: begin
            rom_kind = op_zero ? K_READ_STATUS : K_CMD;
            constant = 8'h70;
          end
          4'd10: rom_kind = op_zero ? K_END : K_READ_STATUS;
          default: rom_kind = K_END;
        endcase
      end
      nfc_pkg::OP_ERASE: begin
        case (seq)
          4'd0: begin rom_kind = K_CMD; constant = 8'h60; end
          4'd1: begin rom_kind = K_ADDR; select = 3'd4; end
          4'd2: begin rom_kind = K_ADDR; select = 3'd5; end
          4'd3: begin rom_kind = K_ADDR; select = 3'd6; end
          4'd4: begin rom_kind = K_CMD; constant = 8'hD0; end
          4'd5: rom_kind = K_BUSY;
          4'd6: begin rom_kind = K_CMD; constant = 8'h70; end
          4'd7: rom_kind = K_READ_STATUS;
          default: rom_kind = K_END;
        endcase
      end
      nfc_pkg::OP_STATUS: begin
        case (seq)
          4'd0: begin rom_kind = K_CMD; constant = 8'h70; end
          4'd1: rom_kind = K_READ_STATUS;
          default: rom_kind = K_END;
        endcase
      end
      nfc_pkg::OP_TRAIN: begin
        case (seq)
          4'd1: begin rom_kind = K_CMD; constant = 8'h62; end
          4'd2: begin rom_kind = K_ADDR; select = 3'd4; end
          4'd3: begin rom_kind = K_ADDR; select = 3'd5; end
          4'd4: begin rom_kind = K_ADDR; select = 3'd6; end
          4'd5: begin rom_kind = K_ADDR; select = 3'd7; end
          4'd6: rom_kind = K_READ_TRAIN;
          default: rom_kind = K_TAPS;
        endcase
      end
      default: rom_kind = K_END;
    endcase
    rom_byte = select[2] ? addr_word[8*select[1:0] +: 8] : constant;
  end

  // ---------------------------------------------------------------------------
  // Sequencer decisions. The terminal flags count_last, slots_more and
  // slots_final are registers, loaded with the copied timing values' flags, to
  // keep the counters' compares off the decision paths.

  logic count_last;
  logic count_two;
  logic slots_more;
  logic slots_final;
  logic slots_two;
  logic units_final;
  logic units_low_zero;
  logic fbuf_avail;
  logic bus_active;
  logic [13:0] read_length;
  logic read_length_one;
  logic room_ok;
  logic [1:0] start_phase;
  logic read_start;
  logic read_resume;

  assign count_two = (count == 8'd2);
  assign slots_two = (slots_left == 14'd2);
  assign fbuf_avail = (fbuf_count != 2'd0);
  assign room_ok = room || (beat_dest != DEST_HOST);

  // An NV-DDR read phase of tPRE + 2n cycles ends where CLK rises, so its
  // preamble starts where the phase copy is 3 - tPRE (n is always even)
  assign start_phase = phase + t_pre[1:0];
  assign read_start = (start_phase == 2'd2) && room_ok;
  assign read_resume = m_nvddr && slots_more && !aborting;

  always_comb begin
    case (next_kind)
      K_READ_HOST: read_length = {op_words, 2'b00};
      K_READ_STATUS: read_length = m_ddr ? 14'd2 : 14'd1;
      K_READ_TRAIN: read_length = 14'd8;
      default: read_length = {op_words, 2'b00};
    endcase
  end

  assign read_length_one = (next_kind == K_READ_STATUS) && !m_ddr;

  // Entry into the next step
  state_t entry_state;
  logic [2:0] entry_sub;
  logic [7:0] entry_count;
  logic entry_one;

  always_comb begin
    entry_state = ST_HOLD;
    entry_sub = SUB_GAP;
    entry_count = t_ch;
    entry_one = t_ch_one;
    if (!aborting || next_kind == K_BUSY) begin
      case (next_kind)
        K_CMD, K_ADDR: begin
          entry_state = ST_CYCLE;
          if (!m_nvddr) begin
            entry_sub = SUB_A;
            entry_count = t_wp;
            entry_one = t_wp_one;
          end else begin
            entry_sub = (phase == 2'd0) ? SUB_A : SUB_GAP;
            entry_count = 8'd4;
            entry_one = 1'b0;
          end
        end
        K_WRITE: begin
          entry_state = ST_WRITE;
          entry_count = t_adl;
          entry_one = t_adl_one;
        end
        K_READ_HOST, K_READ_STATUS, K_READ_TRAIN: begin
          entry_state = ST_READ;
          entry_count = t_whr;
          entry_one = t_whr_one;
        end
        K_BUSY: begin
          entry_state = ST_BUSY;
          entry_count = t_wb;
          entry_one = t_wb_one;
        end
        K_TAPS: begin
          entry_state = ST_TAPS;
        end
        default: ;
      endcase
    end
  end

  // Byte boundaries of the data phases
  logic write_decide;
  logic write_pop;
  logic write_end;
  logic [2:0] write_sub;
  logic [7:0] write_count;
  logic write_one;
  logic read_decide;
  logic read_ask;
  logic read_end;
  logic [2:0] read_sub;
  logic [7:0] read_count;
  logic read_one;

  assign write_decide = (state == ST_WRITE)
                     && ((sub == SUB_GAP && count_last && !m_ddr && !aborting)
                         || ((sub == SUB_PRE || sub == SUB_B) && count_last)
                         || sub == SUB_WAIT);
  assign read_decide = (state == ST_READ)
                    && ((sub == SUB_GAP && count_last && !m_ddr && !aborting)
                        || ((sub == SUB_PRE || sub == SUB_B || (sub == SUB_A && m_ddr)) && count_last)
                        || sub == SUB_WAIT);

  always_comb begin
    write_pop = 1'b0;
    write_end = 1'b0;
    write_sub = SUB_WAIT;
    write_count = t_wp;
    write_one = t_wp_one;
    if (!slots_more || aborting) begin
      write_end = !m_ddr;
      write_sub = SUB_POST;
      write_count = t_post;
      write_one = t_post_one;
    end else if (fbuf_avail) begin
      write_pop = 1'b1;
      write_sub = SUB_A;
      if (m_ddr) begin
        write_count = 8'd1;
        write_one = 1'b1;
      end
    end
  end

  always_comb begin
    read_ask = 1'b0;
    read_end = 1'b0;
    read_sub = SUB_WAIT;
    read_count = t_post;
    read_one = t_post_one;
    if (m_nvddr) begin
      // NV-DDR ends only where CLK rises next, after an even number of bytes
      if (phase == 2'd2 && (!slots_more || aborting || (sub == SUB_A && !room_ok))) begin
        read_sub = SUB_POST;
      end else begin
        read_ask = 1'b1;
        read_sub = SUB_A;
        read_count = 8'd2;
        read_one = 1'b0;
      end
    end else if (!slots_more || aborting) begin
      read_end = 1'b1;
    end else if (room_ok) begin
      read_ask = 1'b1;
      read_sub = SUB_A;
      if (!m_ddr) begin
        read_count = t_wp;
        read_one = t_wp_one;
      end else if (!m_toggle || !slots_final) begin
        read_count = 8'd2;
        read_one = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer

  logic step_done;
  logic slots_load;
  logic slots_step;
  logic fetch_pop;
  logic beat_accept;
  logic beat_last;
  logic cpl_post;
  logic take_now;
  logic start_now;
  logic bad_op;
  logic bad_ce;
  logic leave_to_hold;
  logic timed_out;

  assign bad_op = (op_opcode == 3'd7);
  assign bad_ce = !op_ce_valid || !t_enable;
  assign beat_accept = port_dq_valid && beats_pending && !aborting;
  assign beat_last = (beats_left == 14'd1);
  assign fetch_pop = (write_decide && write_pop) || (state == ST_DISCARD && fbuf_avail);
  assign cpl_post = (state == ST_CPL) && phase[0] && queue_cpl_room && !aborting;
  assign take_now = (state == ST_IDLE) && phase[0] && queue_op_valid && !abort_seen;
  assign start_now = (state == ST_CHECK) && !aborting && !bad_op
                  && ((op_opcode == nfc_pkg::OP_PROGRAM && !op_zero)
                      || (!bad_ce && (op_opcode == nfc_pkg::OP_READ || op_opcode == nfc_pkg::OP_READ_ID)));
  assign slots_load = step_done && (next_kind == K_WRITE || next_kind == K_READ_HOST
                                    || next_kind == K_READ_STATUS || next_kind == K_READ_TRAIN);
  assign slots_step = (write_decide && write_pop) || (read_decide && read_ask);

  always_comb begin
    step_done = 1'b0;
    case (state)
      ST_SETUP: step_done = count_last && !aborting;
      ST_CYCLE: step_done = count_last && (sub == SUB_B || (sub == SUB_A && m_nvddr));
      ST_WRITE: step_done = (sub == SUB_POST && count_last) || (write_decide && write_end);
      ST_READ: step_done = (sub == SUB_POST && count_last && !read_resume) || (read_decide && read_end);
      ST_BUSY: step_done = (sub == SUB_WAIT) && rb_selected;
      ST_TAPS: step_done = (sub == SUB_WAIT) && !aborting && !train_done && train_taps_ready;
      default: ;
    endcase
  end

  assign timed_out = (state == ST_BUSY) && (sub == SUB_WAIT) && !rb_selected && (prescale == 4'd0) && units_final;

  // Early ends: abort before a data phase, busy timeout, training end
  assign leave_to_hold = ((state == ST_SETUP) && aborting)
                      || ((state == ST_WRITE || state == ST_READ) && sub == SUB_GAP && aborting)
                      || ((state == ST_READ) && sub == SUB_PAD && aborting)
                      || timed_out
                      || ((state == ST_TAPS) && sub == SUB_WAIT && (aborting || train_done));

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= ST_IDLE;
      sub <= SUB_GAP;
      count <= 8'd1;
      count_last <= 1'b1;
      seq <= '0;
      aborting <= 1'b0;
      slot_first <= 1'b0;
      result <= '0;
    end else begin
      if (state == ST_IDLE) begin
        aborting <= 1'b0;
      end else if (abort_seen) begin
        aborting <= 1'b1;
      end
      slot_first <= read_decide && read_ask;

      if (step_done) begin
        state <= entry_state;
        sub <= entry_sub;
        count <= entry_count;
        count_last <= entry_one;
        seq <= (next_kind == K_TAPS) ? 4'd1 : seq + 4'd1;
      end else if (leave_to_hold) begin
        state <= ST_HOLD;
        count <= t_ch;
        count_last <= t_ch_one;
        if (timed_out) begin
          result <= nfc_pkg::RESULT_TIMEOUT;
        end
        if (state == ST_TAPS && !aborting && train_fail) begin
          result <= nfc_pkg::RESULT_TRAIN_FAIL;
        end
      end else if (write_decide) begin
        sub <= write_sub;
        count <= write_count;
        count_last <= write_one;
      end else if (read_decide) begin
        sub <= read_sub;
        count <= read_count;
        count_last <= read_one;
      end else begin
        case (state)
          ST_IDLE: begin
            if (take_now) begin
              state <= ST_FETCH;
            end
          end

          ST_FETCH: begin
            state <= ST_CHECK;
            seq <= '0;
          end

          ST_CHECK: begin
            result <= nfc_pkg::RESULT_OK;
            count <= t_cs;
            count_last <= t_cs_one;
            if (aborting) begin
              state <= ST_IDLE;
            end else if (bad_op) begin
              result <= nfc_pkg::RESULT_BAD_OP;
              state <= ST_CPL;
            end else if (bad_ce) begin
              result <= nfc_pkg::RESULT_BAD_CE;
              state <= (op_opcode == nfc_pkg::OP_PROGRAM && !op_zero) ? ST_DISCARD : ST_CPL;
            end else begin
              state <= ST_SETUP;
            end
          end

          ST_DISCARD: begin
            if (aborting) begin
              state <= ST_IDLE;
            end else if (fetch_left == 14'd0 && !fbuf_avail) begin
              state <= ST_CPL;
            end
          end

          ST_CYCLE, ST_WRITE, ST_READ, ST_SETUP, ST_HOLD: begin
            if (state == ST_CYCLE && sub == SUB_GAP) begin
              // NV-DDR: start on a falling CLK edge
              if (phase == 2'd0) begin
                sub <= SUB_A;
              end
            end else if (state == ST_READ && sub == SUB_PAD) begin
              if (read_start) begin
                sub <= SUB_PRE;
                count <= t_pre;
                count_last <= t_pre_one;
              end
            end else if (!count_last) begin
              count <= count - 8'd1;
              count_last <= count_two;
            end else if (state == ST_HOLD) begin
              state <= aborting ? ST_IDLE : ST_DRAIN;
            end else if (sub == SUB_GAP && state == ST_READ && m_nvddr && !read_start) begin
              sub <= SUB_PAD;
            end else if (sub == SUB_GAP) begin
              sub <= SUB_PRE;
              count <= t_pre;
              count_last <= t_pre_one;
            end else if (sub == SUB_POST) begin
              // NV-DDR read paused for room
              sub <= SUB_PAD;
            end else if (sub == SUB_A) begin
              sub <= SUB_B;
              if (state == ST_WRITE && m_ddr) begin
                count <= 8'd1;
                count_last <= 1'b1;
              end else begin
                count <= t_wh;
                count_last <= t_wh_one;
              end
            end
          end

          ST_BUSY: begin
            case (sub)
              SUB_GAP: begin
                if (count_last) begin
                  sub <= SUB_PRE;
                  count <= RB_DELAY;
                  count_last <= 1'b0;
                end else begin
                  count <= count - 8'd1;
                  count_last <= count_two;
                end
              end
              SUB_PRE: begin
                if (count_last) begin
                  sub <= SUB_WAIT;
                end else begin
                  count <= count - 8'd1;
                  count_last <= count_two;
                end
              end
              default: ;
            endcase
          end

          ST_TAPS: begin
            sub <= SUB_WAIT;
          end

          ST_DRAIN: begin
            if (aborting) begin
              state <= ST_IDLE;
            end else if (!beats_pending && rq_count == 3'd0 && fetch_left == 14'd0) begin
              state <= ST_CPL;
            end
          end

          ST_CPL: begin
            if (aborting || cpl_post) begin
              state <= ST_IDLE;
            end
          end

          default: state <= ST_IDLE;
        endcase
      end

      // Status byte result
      if (beat_accept && beat_dest == DEST_STATUS && first_beat && port_dq[0]
          && (op_opcode == nfc_pkg::OP_PROGRAM || op_opcode == nfc_pkg::OP_ERASE)) begin
        result <= nfc_pkg::RESULT_FAIL;
      end
    end
  end

  // Bus byte of the next step
  logic step_clk;

  nfc_clock_gate u_clock_gate_step (
    .clk(clk_core),
    .enable(step_done),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      is_cmd <= 1'b0;
      bus_byte <= '0;
    end else begin
      is_cmd <= (next_kind == K_CMD);
      bus_byte <= next_byte;
    end
  end

  // Busy timeout in units of 16 cycles, loaded during tWB and counted from its
  // end, through the synchronizer delay
  logic units_load;
  logic units_clk;

  assign units_load = state == ST_BUSY && (sub == SUB_GAP || prescale == 4'd0);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      prescale <= '0;
    end else if (state == ST_BUSY && sub == SUB_GAP) begin
      prescale <= 4'd15;
    end else if (state == ST_BUSY) begin
      prescale <= prescale - 4'd1;
    end
  end

  nfc_clock_gate u_clock_gate_units (
    .clk(clk_core),
    .enable(units_load),
    .test_enable(scan_en),
    .gated_clk(units_clk)
  );

  always_ff @(posedge units_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      units_left <= '0;
    end else if (sub == SUB_GAP) begin
      units_left <= t_timeout;
    end else begin
      units_left[7:0] <= units_left[7:0] - 8'd1;
      if (units_low_zero) begin
        units_left[23:8] <= units_left[23:8] - 16'd1;
      end
    end
  end

  // Slot count of the data phase
  logic slots_clk;

  nfc_clock_gate u_clock_gate_slots (
    .clk(clk_core),
    .enable(slots_load || slots_step),
    .test_enable(scan_en),
    .gated_clk(slots_clk)
  );

  always_ff @(posedge slots_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slots_left <= '0;
      slots_more <= 1'b0;
      slots_final <= 1'b0;
    end else if (slots_load) begin
      slots_left <= read_length;
      slots_more <= 1'b1;
      slots_final <= read_length_one;
    end else begin
      slots_left <= slots_left - 14'd1;
      slots_more <= !slots_final;
      slots_final <= slots_two;
    end
  end

  // Counters: registered increments, and a registered carry between halves
  // to keep the 32-bit carry chain off one cycle
  logic count_timeout;
  logic count_op;
  logic timeouts_low_full;
  logic ops_low_full;
  logic timeouts_clk;
  logic ops_done_clk;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      count_timeout <= 1'b0;
      count_op <= 1'b0;
      timeouts_low_full <= 1'b0;
      ops_low_full <= 1'b0;
    end else begin
      count_timeout <= timed_out;
      count_op <= cpl_post;
      timeouts_low_full <= &timeouts[15:0];
      ops_low_full <= &ops_done[15:0];
    end
  end

  nfc_clock_gate u_clock_gate_timeouts (
    .clk(clk_core),
    .enable(count_timeout),
    .test_enable(scan_en),
    .gated_clk(timeouts_clk)
  );

  always_ff @(posedge timeouts_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      timeouts <= '0;
    end else begin
      timeouts[15:0] <= timeouts[15:0] + 16'd1;
      if (timeouts_low_full) begin
        timeouts[31:16] <= timeouts[31:16] + 16'd1;
      end
    end
  end

  nfc_clock_gate u_clock_gate_ops_done (
    .clk(clk_core),
    .enable(count_op),
    .test_enable(scan_en),
    .gated_clk(ops_done_clk)
  );

  always_ff @(posedge ops_done_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ops_done <= '0;
    end else begin
      ops_done[15:0] <= ops_done[15:0] + 16'd1;
      if (ops_low_full) begin
        ops_done[31:16] <= ops_done[31:16] + 16'd1;
      end
    end
  end

  assign engine_busy = (state != ST_IDLE);
  assign bus_active = (state == ST_SETUP) || (state == ST_CYCLE) || (state == ST_WRITE) || (state == ST_READ)
                   || (state == ST_BUSY) || (state == ST_TAPS) || (state == ST_HOLD);

  // Step table register and R/B# select
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      next_kind <= K_END;
      next_byte <= '0;
      rb_selected <= 1'b0;
      units_final <= 1'b0;
      units_low_zero <= 1'b0;
    end else begin
      next_kind <= rom_kind;
      next_byte <= rom_byte;
      rb_selected <= |(rb_ready & ce_onehot);
      // Valid before use: the units change at most once in 16 cycles
      units_final <= (units_left == 24'd1);
      units_low_zero <= (units_left[7:0] == 8'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Operation and timing set copy

  logic copy_clk;

  nfc_clock_gate u_clock_gate_copy (
    .clk(clk_core),
    .enable(state == ST_FETCH),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      op_ce <= '0;
      op_opcode <= '0;
      op_tag <= '0;
      op_chan <= '0;
      op_words <= '0;
      op_rand <= 1'b0;
      op_zero <= 1'b0;
      op_ce_valid <= 1'b0;
      addr_word <= '0;
      ce_onehot <= '0;
      m_nvddr <= 1'b0;
      m_toggle <= 1'b0;
      m_ddr <= 1'b0;
      t_enable <= 1'b0;
      t_wp <= 8'd1;
      t_wh <= 8'd1;
      t_adl <= 8'd1;
      t_whr <= 8'd1;
      t_wb <= 8'd1;
      t_pre <= 8'd1;
      t_post <= 8'd1;
      t_cs <= 8'd1;
      t_ch <= 8'd1;
      t_timeout <= 24'd1;
      t_wp_one <= 1'b1;
      t_wh_one <= 1'b1;
      t_adl_one <= 1'b1;
      t_whr_one <= 1'b1;
      t_wb_one <= 1'b1;
      t_pre_one <= 1'b1;
      t_post_one <= 1'b1;
      t_cs_one <= 1'b1;
      t_ch_one <= 1'b1;
    end else begin
      op_ce <= desc_ce;
      op_opcode <= desc_opcode;
      op_tag <= queue_op_data[15:8];
      op_chan <= queue_op_data[1:0];
      op_words <= queue_op_data[27:16];
      op_rand <= queue_op_data[28];
      op_zero <= (queue_op_data[27:16] == 12'd0);
      op_ce_valid <= desc_ce_valid;
      addr_word <= (desc_opcode == nfc_pkg::OP_TRAIN) ? train_pattern : queue_op_data[63:32];
      ce_onehot <= desc_onehot;
      m_nvddr <= (desc_set[1:0] == nfc_pkg::MODE_NVDDR);
      m_toggle <= (desc_set[1:0] == nfc_pkg::MODE_TOGGLE);
      m_ddr <= (desc_set[1:0] == nfc_pkg::MODE_NVDDR) || (desc_set[1:0] == nfc_pkg::MODE_TOGGLE);
      t_enable <= desc_set[2];
      t_wp <= at_least_one(desc_set[15:8]);
      t_wh <= at_least_one(desc_set[23:16]);
      t_adl <= at_least_one(desc_set[31:24]);
      t_whr <= at_least_one(desc_set[39:32]);
      t_wb <= at_least_one(desc_set[47:40]);
      t_pre <= at_least_one(desc_set[55:48]);
      t_post <= at_least_one(desc_set[63:56]);
      t_cs <= at_least_one(desc_set[71:64]);
      t_ch <= at_least_one(desc_set[79:72]);
      t_timeout <= {desc_set[119:97], desc_set[96] | ~|desc_set[119:97]};
      t_wp_one <= is_one(desc_set[15:9]);
      t_wh_one <= is_one(desc_set[23:17]);
      t_adl_one <= is_one(desc_set[31:25]);
      t_whr_one <= is_one(desc_set[39:33]);
      t_wb_one <= is_one(desc_set[47:41]);
      t_pre_one <= is_one(desc_set[55:49]);
      t_post_one <= is_one(desc_set[63:57]);
      t_cs_one <= is_one(desc_set[71:65]);
      t_ch_one <= is_one(desc_set[79:73]);
    end
  end

  assign data_rand = op_rand;
  assign data_row = addr_word[15:0];
  assign train_bytes = addr_word;

  // ---------------------------------------------------------------------------
  // Signals launched on clk_half edges

  logic cpl_data_clk;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      engine_op_take <= 1'b0;
      data_start <= 1'b0;
      engine_cpl_valid <= 1'b0;
      train_start <= 1'b0;
      train_abort <= 1'b0;
    end else begin
      if (phase[0]) begin
        engine_op_take <= take_now;
        data_start <= start_now;
        engine_cpl_valid <= cpl_post;
      end
      train_start <= (state == ST_CHECK) && !aborting && !bad_op && !bad_ce && (op_opcode == nfc_pkg::OP_TRAIN);
      train_abort <= aborting && bus_active && (op_opcode == nfc_pkg::OP_TRAIN);
    end
  end

  nfc_clock_gate u_clock_gate_cpl_data (
    .clk(clk_core),
    .enable(cpl_post),
    .test_enable(scan_en),
    .gated_clk(cpl_data_clk)
  );

  always_ff @(posedge cpl_data_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      engine_cpl_data <= '0;
    end else begin
      engine_cpl_data <= {4'd0, result, status, op_opcode, op_ce, op_chan, op_tag};
    end
  end

  // ---------------------------------------------------------------------------
  // Write bytes: fetched ahead into a two-byte buffer, one per clk_half cycle

  logic fbuf_push;
  logic take_next;
  logic fetch_start;
  logic head_from_input;
  logic head_load;
  logic tail_load;
  logic fetch_clk;
  logic head_clk;
  logic tail_clk;
  logic wbyte_clk;

  assign fbuf_push = !phase[0] && wr_byte_take && wr_byte_valid;
  assign take_next = (fetch_left != 14'd0) && !aborting && (fbuf_count != 2'd2 || fetch_pop);
  assign fetch_start = start_now && op_opcode == nfc_pkg::OP_PROGRAM;

  // A pushed byte goes to the head when the buffer is empty after any pop
  assign head_from_input = fbuf_push && ((!fetch_pop && fbuf_count == 2'd0) || (fetch_pop && fbuf_count == 2'd1));
  assign head_load = !aborting && (fetch_pop || head_from_input);
  assign tail_load = !aborting && fbuf_push && !head_from_input;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fbuf_count <= '0;
      wr_byte_take <= 1'b0;
    end else begin
      if (phase[0]) begin
        wr_byte_take <= take_next;
      end
      if (aborting) begin
        fbuf_count <= '0;
      end else begin
        case ({fbuf_push, fetch_pop})
          2'b10: fbuf_count <= fbuf_count + 2'd1;
          2'b01: fbuf_count <= fbuf_count - 2'd1;
          default: ;
        endcase
      end
    end
  end

  nfc_clock_gate u_clock_gate_fetch (
    .clk(clk_core),
    .enable(aborting || fetch_start || fbuf_push),
    .test_enable(scan_en),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fetch_left <= '0;
    end else if (aborting) begin
      fetch_left <= '0;
    end else if (fetch_start) begin
      fetch_left <= {op_words, 2'b00};
    end else begin
      fetch_left <= fetch_left - 14'd1;
    end
  end

  nfc_clock_gate u_clock_gate_head (
    .clk(clk_core),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fbuf_head <= '0;
    end else if (head_from_input) begin
      fbuf_head <= wr_byte;
    end else begin
      fbuf_head <= fbuf_tail;
    end
  end

  nfc_clock_gate u_clock_gate_tail (
    .clk(clk_core),
    .enable(tail_load),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fbuf_tail <= '0;
    end else begin
      fbuf_tail <= wr_byte;
    end
  end

  // Byte on the bus
  nfc_clock_gate u_clock_gate_wbyte (
    .clk(clk_core),
    .enable(fetch_pop),
    .test_enable(scan_en),
    .gated_clk(wbyte_clk)
  );

  always_ff @(posedge wbyte_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wbyte <= '0;
    end else begin
      wbyte <= fbuf_head;
    end
  end

  // ---------------------------------------------------------------------------
  // Read beats: counted, and queued for the read stream one per clk_half cycle

  logic beats_start;
  logic status_capture;
  logic beats_clk;
  logic status_clk;

  assign beats_start = step_done && (next_kind == K_READ_HOST || next_kind == K_READ_STATUS || next_kind == K_READ_TRAIN) && !aborting;
  assign status_capture = !beats_start && beat_accept && beat_dest == DEST_STATUS && first_beat;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      beat_dest <= DEST_HOST;
      beats_pending <= 1'b0;
      first_beat <= 1'b0;
      train_burst <= 1'b0;
    end else begin
      if (beats_start) begin
        beats_pending <= 1'b1;
        first_beat <= 1'b1;
        beat_dest <= (next_kind == K_READ_HOST) ? DEST_HOST : (next_kind == K_READ_STATUS) ? DEST_STATUS : DEST_TRAIN;
        train_burst <= (next_kind == K_READ_TRAIN);
      end else if (aborting) begin
        beats_pending <= 1'b0;
        train_burst <= 1'b0;
      end else if (beat_accept) begin
        first_beat <= 1'b0;
        if (beat_last) begin
          beats_pending <= 1'b0;
          train_burst <= 1'b0;
        end
      end
    end
  end

  nfc_clock_gate u_clock_gate_beats (
    .clk(clk_core),
    .enable(beats_start || beat_accept),
    .test_enable(scan_en),
    .gated_clk(beats_clk)
  );

  always_ff @(posedge beats_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      beats_left <= '0;
    end else if (beats_start) begin
      beats_left <= read_length;
    end else begin
      beats_left <= beats_left - 14'd1;
    end
  end

  // Status byte: cleared as an operation starts, then its first beat
  nfc_clock_gate u_clock_gate_status (
    .clk(clk_core),
    .enable(state == ST_CHECK || status_capture),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status <= '0;
    end else if (status_capture) begin
      status <= port_dq;
    end else begin
      status <= '0;
    end
  end

  logic rq_push;
  logic rq_pop;

  assign rq_push = beat_accept && (beat_dest == DEST_HOST);
  assign rq_pop = phase[0] && (rq_count != 3'd0);

  for (genvar i = 0; i < 4; i++) begin : g_rq_entry
    logic entry_clk;

    nfc_clock_gate u_clock_gate (
      .clk(clk_core),
      .enable(rq_push && rq_write == 2'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        rq_entry[i] <= '0;
      end else begin
        rq_entry[i] <= {beat_last, port_dq};
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rq_write <= '0;
      rq_read <= '0;
      rq_count <= '0;
      rd_byte_valid <= 1'b0;
    end else begin
      if (aborting) begin
        rq_write <= '0;
        rq_read <= '0;
        rq_count <= '0;
      end else begin
        if (rq_push) begin
          rq_write <= rq_write + 2'd1;
        end
        if (rq_pop) begin
          rq_read <= rq_read + 2'd1;
        end
        case ({rq_push, rq_pop})
          2'b10: rq_count <= rq_count + 3'd1;
          2'b01: rq_count <= rq_count - 3'd1;
          default: ;
        endcase
      end
      if (phase[0]) begin
        rd_byte_valid <= rq_pop && !aborting;
      end
    end
  end

  logic rd_byte_clk;

  nfc_clock_gate u_clock_gate_rd_byte (
    .clk(clk_core),
    .enable(rq_pop),
    .test_enable(scan_en),
    .gated_clk(rd_byte_clk)
  );

  always_ff @(posedge rd_byte_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rd_byte <= '0;
      rd_byte_last <= 1'b0;
    end else begin
      rd_byte <= rq_entry[rq_read][7:0];
      rd_byte_last <= rq_entry[rq_read][8];
    end
  end

  // ---------------------------------------------------------------------------
  // PHY output port registers, from the sequencer state one cycle ahead

  logic next_cle;
  logic next_ale;
  logic next_we_n;
  logic next_re_n;
  logic [7:0] next_dq;
  logic next_dq_oe;
  logic next_dqs;
  logic next_dqs_oe;

  always_comb begin
    next_cle = 1'b0;
    next_ale = 1'b0;
    next_we_n = 1'b1;
    next_re_n = 1'b1;
    next_dq = 8'h00;
    next_dq_oe = 1'b0;
    next_dqs = 1'b0;
    next_dqs_oe = 1'b0;
    case (state)
      ST_CYCLE: begin
        if (sub == SUB_A || sub == SUB_B) begin
          next_cle = is_cmd;
          next_ale = !is_cmd;
          next_dq = bus_byte;
          next_dq_oe = 1'b1;
          next_we_n = (sub == SUB_B);
        end
      end
      ST_WRITE: begin
        if (m_ddr) begin
          if (sub != SUB_GAP) begin
            next_cle = m_nvddr;
            next_ale = m_nvddr;
            next_dq_oe = 1'b1;
            next_dqs_oe = 1'b1;
            if (sub == SUB_A) begin
              next_dq = wbyte;
            end else if (sub != SUB_PRE) begin
              next_dq = phy_dq_out;
            end
            if (sub == SUB_B) begin
              next_dqs = !phy_dqs_out;
            end else if (sub != SUB_PRE) begin
              next_dqs = phy_dqs_out;
            end
          end
        end else if (sub == SUB_A || sub == SUB_B) begin
          next_dq = wbyte;
          next_dq_oe = 1'b1;
          next_we_n = (sub == SUB_B);
        end
      end
      ST_READ: begin
        if (m_nvddr) begin
          if (sub != SUB_GAP) begin
            next_re_n = (sub == SUB_PAD);
            next_cle = (sub == SUB_PRE) || (sub == SUB_A);
            next_ale = next_cle;
          end
        end else if (m_toggle) begin
          case (sub)
            SUB_PRE: next_re_n = 1'b0;
            SUB_A: next_re_n = slot_first ? !phy_re_n : phy_re_n;
            SUB_WAIT: next_re_n = phy_re_n;
            default: ;
          endcase
        end else begin
          next_re_n = (sub != SUB_A);
        end
      end
      default: ;
    endcase
    // NV-DDR: WE# is CLK while CE# is low, rising where phase becomes 0
    if (bus_active && m_nvddr) begin
      next_we_n = (phase == 2'd3) || (phase == 2'd0);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phy_ce_n <= '1;
      phy_cle <= 1'b0;
      phy_ale <= 1'b0;
      phy_we_n <= 1'b1;
      phy_re_n <= 1'b1;
      phy_dq_out <= '0;
      phy_dq_oe <= 1'b0;
      phy_dqs_out <= 1'b0;
      phy_dqs_oe <= 1'b0;
    end else begin
      phy_ce_n <= ~(ce_onehot & {NUM_CE{bus_active}});
      phy_cle <= next_cle;
      phy_ale <= next_ale;
      phy_we_n <= next_we_n;
      phy_re_n <= next_re_n;
      phy_dq_out <= next_dq;
      phy_dq_oe <= next_dq_oe;
      phy_dqs_out <= next_dqs;
      phy_dqs_oe <= next_dqs_oe;
    end
  end

endmodule
