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
  // GAP for tWB and PRE for the synchronizer delay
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
      phy_wp_n <= 1'b1;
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
  // Sequencer decisions

  logic count_last;
  logic slots_more;
  logic slots_final;
  logic units_final;
  logic fbuf_avail;
  logic bus_active;
  logic [13:0] read_length;
  logic room_ok;

  assign count_last = (count == 8'd1);
  assign slots_more = (slots_left != 14'd0);
  assign slots_final = (slots_left == 14'd1);
  assign units_final = (units_left == 24'd1);
  assign fbuf_avail = (fbuf_count != 2'd0);
  assign room_ok = room || (beat_dest != DEST_HOST);

  always_comb begin
    case (next_kind)
      K_READ_HOST: read_length = {op_words, 2'b00};
      K_READ_STATUS: read_length = m_ddr ? 14'd2 : 14'd1;
      default: read_length = 14'd8;
    endcase
  end

  // Entry into the next step
  state_t entry_state;
  logic [2:0] entry_sub;
  logic [7:0] entry_count;

  always_comb begin
    entry_state = ST_HOLD;
    entry_sub = SUB_GAP;
    entry_count = t_ch;
    if (!aborting || next_kind == K_BUSY) begin
      case (next_kind)
        K_CMD, K_ADDR: begin
          entry_state = ST_CYCLE;
          if (!m_nvddr) begin
            entry_sub = SUB_A;
            entry_count = t_wp;
          end else begin
            entry_sub = (phase == 2'd0) ? SUB_A : SUB_GAP;
            entry_count = 8'd4;
          end
        end
        K_WRITE: begin
          entry_state = ST_WRITE;
          entry_count = t_adl;
        end
        K_READ_HOST, K_READ_STATUS, K_READ_TRAIN: begin
          entry_state = ST_READ;
          entry_count = t_whr;
        end
        K_BUSY: begin
          entry_state = ST_BUSY;
          entry_count = t_wb;
        end
        K_TAPS: begin
          entry_state = ST_TAPS;
        end
        default: ;
      endcase
    end
  end

  // Data-phase decisions at each byte boundary
  logic write_pop;
  logic [2:0] write_sub;
  logic [7:0] write_count;
  logic write_end;
  logic read_ask;
  logic [2:0] read_sub;
  logic [7:0] read_count;
  logic read_end;

  always_comb begin
    write_pop = 1'b0;
    write_end = 1'b0;
    write_sub = SUB_WAIT;
    write_count = count;
    if (!slots_more || aborting) begin
      write_end = !m_ddr;
      write_sub = SUB_POST;
      write_count = t_post;
    end else if (fbuf_avail) begin
      write_pop = 1'b1;
      write_sub = SUB_A;
      write_count = m_ddr ? 8'd1 : t_wp;
    end
  end

  always_comb begin
    read_ask = 1'b0;
    read_end = 1'b0;
    read_sub = SUB_WAIT;
    read_count = count;
    if (!slots_more || aborting) begin
      read_end = !m_nvddr;
      read_sub = (phase == 2'd0) ? SUB_POST : SUB_PAD;
      read_count = t_post;
    end else if (room_ok) begin
      read_ask = 1'b1;
      read_sub = SUB_A;
      if (!m_ddr) begin
        read_count = t_wp;
      end else if (m_toggle && slots_final) begin
        read_count = t_post;
      end else begin
        read_count = 8'd2;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer

  logic step_done;
  logic fetch_pop;
  logic beat_accept;
  logic beat_last;
  logic cpl_post;
  logic take_now;
  logic start_now;
  logic bad_op;
  logic bad_ce;

  assign bad_op = (op_opcode == 3'd7);
  assign bad_ce = !op_ce_valid || !t_enable;
  assign beat_accept = port_dq_valid && beats_pending && !aborting;
  assign beat_last = (beats_left == 14'd1);
  assign fetch_pop = (state == ST_WRITE && (sub == SUB_PRE || sub == SUB_B || sub == SUB_WAIT || (sub == SUB_GAP && !m_ddr)) && (sub == SUB_WAIT || count_last) && write_pop)
                  || (state == ST_DISCARD && fbuf_avail);
  assign cpl_post = (state == ST_CPL) && phase[0] && queue_cpl_room && !aborting;
  assign take_now = (state == ST_IDLE) && phase[0] && queue_op_valid && !abort_seen;
  assign start_now = (state == ST_CHECK) && !aborting && !bad_op
                  && ((op_opcode == nfc_pkg::OP_PROGRAM && !op_zero)
                      || (!bad_ce && (op_opcode == nfc_pkg::OP_READ || op_opcode == nfc_pkg::OP_READ_ID)));

  always_comb begin
    step_done = 1'b0;
    case (state)
      ST_SETUP: step_done = count_last && !aborting;
      ST_CYCLE: step_done = count_last && (sub == SUB_B || (sub == SUB_A && m_nvddr));
      ST_WRITE: step_done = (sub == SUB_POST && count_last)
                         || (write_end && (sub == SUB_WAIT || (sub == SUB_B && count_last) || (sub == SUB_GAP && count_last && !aborting)));
      ST_READ: step_done = (sub == SUB_POST && count_last)
                        || (read_end && (sub == SUB_WAIT || (sub == SUB_A && m_ddr && count_last) || (sub == SUB_B && count_last)
                                         || (sub == SUB_GAP && count_last && !aborting && !m_ddr)
                                         || (sub == SUB_PRE && count_last)));
      ST_BUSY: step_done = (sub == SUB_WAIT) && rb_selected;
      ST_TAPS: step_done = (sub == SUB_WAIT) && !aborting && !train_done && train_taps_ready;
      default: ;
    endcase
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= ST_IDLE;
      sub <= SUB_GAP;
      count <= 8'd1;
      seq <= '0;
      aborting <= 1'b0;
      is_cmd <= 1'b0;
      bus_byte <= '0;
      slots_left <= '0;
      slot_first <= 1'b0;
      prescale <= '0;
      units_left <= '0;
      wbyte <= '0;
      result <= '0;
      timeouts <= '0;
      ops_done <= '0;
    end else begin
      if (state == ST_IDLE) begin
        aborting <= 1'b0;
      end else if (abort_seen) begin
        aborting <= 1'b1;
      end
      slot_first <= 1'b0;

      if (step_done) begin
        state <= entry_state;
        sub <= entry_sub;
        count <= entry_count;
        seq <= (next_kind == K_TAPS) ? 4'd1 : seq + 4'd1;
        is_cmd <= (next_kind == K_CMD);
        bus_byte <= next_byte;
        slots_left <= read_length;
        if (next_kind == K_WRITE) begin
          slots_left <= {op_words, 2'b00};
        end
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

          ST_SETUP: begin
            if (aborting) begin
              state <= ST_HOLD;
              count <= t_ch;
            end else begin
              count <= count - 8'd1;
            end
          end

          ST_CYCLE: begin
            case (sub)
              SUB_GAP: begin
                if (phase == 2'd0) begin
                  sub <= SUB_A;
                end
              end
              SUB_A: begin
                if (count_last) begin
                  sub <= SUB_B;
                  count <= t_wh;
                end else begin
                  count <= count - 8'd1;
                end
              end
              default: count <= count - 8'd1;
            endcase
          end

          ST_WRITE: begin
            case (sub)
              SUB_GAP: begin
                if (aborting) begin
                  state <= ST_HOLD;
                  count <= t_ch;
                end else if (!count_last) begin
                  count <= count - 8'd1;
                end else if (m_ddr) begin
                  sub <= SUB_PRE;
                  count <= t_pre;
                end else begin
                  sub <= write_sub;
                  count <= write_count;
                end
              end
              SUB_A: begin
                if (count_last) begin
                  sub <= SUB_B;
                  count <= m_ddr ? 8'd1 : t_wh;
                end else begin
                  count <= count - 8'd1;
                end
              end
              SUB_PRE, SUB_B, SUB_WAIT: begin
                if (count_last || sub == SUB_WAIT) begin
                  sub <= write_sub;
                  count <= write_count;
                end else begin
                  count <= count - 8'd1;
                end
              end
              default: count <= count - 8'd1;
            endcase
            if (write_pop && fetch_pop) begin
              wbyte <= fbuf_head;
              slots_left <= slots_left - 14'd1;
            end
          end

          ST_READ: begin
            case (sub)
              SUB_GAP: begin
                if (aborting) begin
                  state <= ST_HOLD;
                  count <= t_ch;
                end else if (!count_last) begin
                  count <= count - 8'd1;
                end else if (m_ddr) begin
                  sub <= SUB_PRE;
                  count <= t_pre;
                end else begin
                  sub <= read_sub;
                  count <= read_count;
                  slot_first <= read_ask;
                  if (read_ask) begin
                    slots_left <= slots_left - 14'd1;
                  end
                end
              end
              SUB_A: begin
                if (!count_last) begin
                  count <= count - 8'd1;
                end else if (!m_ddr) begin
                  sub <= SUB_B;
                  count <= t_wh;
                end else begin
                  sub <= read_sub;
                  count <= read_count;
                  slot_first <= read_ask;
                  if (read_ask) begin
                    slots_left <= slots_left - 14'd1;
                  end
                end
              end
              SUB_PRE, SUB_B, SUB_WAIT: begin
                if (count_last || sub == SUB_WAIT) begin
                  sub <= read_sub;
                  count <= read_count;
                  slot_first <= read_ask;
                  if (read_ask) begin
                    slots_left <= slots_left - 14'd1;
                  end
                end else begin
                  count <= count - 8'd1;
                end
              end
              SUB_PAD: begin
                if (phase == 2'd0) begin
                  sub <= SUB_POST;
                end
              end
              default: count <= count - 8'd1;
            endcase
          end

          ST_BUSY: begin
            case (sub)
              SUB_GAP: begin
                if (count_last) begin
                  sub <= SUB_PRE;
                  count <= RB_DELAY;
                end else begin
                  count <= count - 8'd1;
                end
              end
              SUB_PRE: begin
                if (count_last) begin
                  sub <= SUB_WAIT;
                  prescale <= 4'd15;
                  units_left <= t_timeout;
                end else begin
                  count <= count - 8'd1;
                end
              end
              default: begin
                prescale <= prescale - 4'd1;
                if (prescale == 4'd0) begin
                  units_left <= units_left - 24'd1;
                  if (units_final) begin
                    state <= ST_HOLD;
                    count <= t_ch;
                    result <= nfc_pkg::RESULT_TIMEOUT;
                    timeouts <= timeouts + 32'd1;
                  end
                end
              end
            endcase
          end

          ST_TAPS: begin
            sub <= SUB_WAIT;
            if (sub == SUB_WAIT && (aborting || train_done)) begin
              state <= ST_HOLD;
              count <= t_ch;
              if (train_fail) begin
                result <= nfc_pkg::RESULT_TRAIN_FAIL;
              end
            end
          end

          ST_HOLD: begin
            if (!count_last) begin
              count <= count - 8'd1;
            end else if (aborting) begin
              state <= ST_IDLE;
            end else begin
              state <= ST_DRAIN;
            end
          end

          ST_DRAIN: begin
            if (aborting) begin
              state <= ST_IDLE;
            end else if (!beats_pending && rq_count == 3'd0 && fetch_left == 14'd0) begin
              state <= ST_CPL;
            end
          end

          ST_CPL: begin
            if (aborting) begin
              state <= ST_IDLE;
            end else if (cpl_post) begin
              state <= ST_IDLE;
              ops_done <= ops_done + 32'd1;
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

  assign engine_busy = (state != ST_IDLE);
  assign bus_active = (state == ST_SETUP) || (state == ST_CYCLE) || (state == ST_WRITE) || (state == ST_READ)
                   || (state == ST_BUSY) || (state == ST_TAPS) || (state == ST_HOLD);

  // Step table register and R/B# select
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      next_kind <= K_END;
      next_byte <= '0;
      rb_selected <= 1'b0;
    end else begin
      next_kind <= rom_kind;
      next_byte <= rom_byte;
      rb_selected <= |(rb_ready & ce_onehot);
    end
  end

  // ---------------------------------------------------------------------------
  // Operation and timing set copy

  always_ff @(posedge clk_core or negedge rst_core_n) begin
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
    end else if (state == ST_FETCH) begin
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
    end
  end

  assign data_rand = op_rand;
  assign data_row = addr_word[15:0];
  assign train_bytes = addr_word;

  // ---------------------------------------------------------------------------
  // Signals launched on clk_half edges

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      engine_op_take <= 1'b0;
      data_start <= 1'b0;
      engine_cpl_valid <= 1'b0;
      engine_cpl_data <= '0;
      train_start <= 1'b0;
      train_abort <= 1'b0;
    end else begin
      if (phase[0]) begin
        engine_op_take <= take_now;
        data_start <= start_now;
        engine_cpl_valid <= cpl_post;
      end
      if (cpl_post) begin
        engine_cpl_data <= {4'd0, result, status, op_opcode, op_ce, op_chan, op_tag};
      end
      train_start <= (state == ST_CHECK) && !aborting && !bad_op && !bad_ce && (op_opcode == nfc_pkg::OP_TRAIN);
      train_abort <= aborting && bus_active && (op_opcode == nfc_pkg::OP_TRAIN);
    end
  end

  // ---------------------------------------------------------------------------
  // Write bytes: fetched ahead into a two-byte buffer, one per clk_half cycle

  logic fbuf_push;
  logic take_next;

  assign fbuf_push = !phase[0] && wr_byte_take && wr_byte_valid;
  assign take_next = (fetch_left != 14'd0) && !aborting && (fbuf_count != 2'd2 || fetch_pop);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fbuf_head <= '0;
      fbuf_tail <= '0;
      fbuf_count <= '0;
      fetch_left <= '0;
      wr_byte_take <= 1'b0;
    end else begin
      if (phase[0]) begin
        wr_byte_take <= take_next;
      end
      if (aborting) begin
        fbuf_count <= '0;
        fetch_left <= '0;
      end else begin
        if (start_now && op_opcode == nfc_pkg::OP_PROGRAM) begin
          fetch_left <= {op_words, 2'b00};
        end else if (fbuf_push) begin
          fetch_left <= fetch_left - 14'd1;
        end
        case ({fbuf_push, fetch_pop})
          2'b10: begin
            fbuf_count <= fbuf_count + 2'd1;
            if (fbuf_count == 2'd0) begin
              fbuf_head <= wr_byte;
            end else begin
              fbuf_tail <= wr_byte;
            end
          end
          2'b01: begin
            fbuf_count <= fbuf_count - 2'd1;
            fbuf_head <= fbuf_tail;
          end
          2'b11: begin
            if (fbuf_count == 2'd1) begin
              fbuf_head <= wr_byte;
            end else begin
              fbuf_head <= fbuf_tail;
              fbuf_tail <= wr_byte;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read beats: counted, and queued for the read stream one per clk_half cycle

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      beat_dest <= DEST_HOST;
      beats_left <= '0;
      beats_pending <= 1'b0;
      first_beat <= 1'b0;
      train_burst <= 1'b0;
      status <= '0;
    end else begin
      if (state == ST_CHECK) begin
        status <= '0;
      end
      if (step_done && (next_kind == K_READ_HOST || next_kind == K_READ_STATUS || next_kind == K_READ_TRAIN) && !aborting) begin
        beats_left <= read_length;
        beats_pending <= 1'b1;
        first_beat <= 1'b1;
        beat_dest <= (next_kind == K_READ_HOST) ? DEST_HOST : (next_kind == K_READ_STATUS) ? DEST_STATUS : DEST_TRAIN;
        train_burst <= (next_kind == K_READ_TRAIN);
      end else if (aborting) begin
        beats_pending <= 1'b0;
        train_burst <= 1'b0;
      end else if (beat_accept) begin
        beats_left <= beats_left - 14'd1;
        first_beat <= 1'b0;
        if (beat_last) begin
          beats_pending <= 1'b0;
          train_burst <= 1'b0;
        end
        if (beat_dest == DEST_STATUS && first_beat) begin
          status <= port_dq;
        end
      end
    end
  end

  logic rq_push;
  logic rq_pop;

  assign rq_push = beat_accept && (beat_dest == DEST_HOST);
  assign rq_pop = phase[0] && (rq_count != 3'd0);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rq_entry <= '{default: '0};
      rq_write <= '0;
      rq_read <= '0;
      rq_count <= '0;
      rd_byte_valid <= 1'b0;
      rd_byte <= '0;
      rd_byte_last <= 1'b0;
    end else begin
      if (rq_push) begin
        rq_entry[rq_write] <= {beat_last, port_dq};
      end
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
        if (rq_pop) begin
          rd_byte <= rq_entry[rq_read][7:0];
          rd_byte_last <= rq_entry[rq_read][8];
        end
      end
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
            next_re_n = 1'b0;
            next_cle = (sub == SUB_PRE) || (sub == SUB_A) || (sub == SUB_PAD);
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
