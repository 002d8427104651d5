// Random descriptors, register accesses and rates for the lockstep runs
package lockstep_pkg;

  localparam int NUM_SETS = 8;

  // Channel register offsets
  localparam logic [7:0] CTRL = 8'h80;
  localparam logic [7:0] RAND_SEED = 8'h84;
  localparam logic [7:0] TRAIN_PATTERN = 8'h88;
  localparam logic [7:0] TRAIN_STATUS = 8'h8C;
  localparam logic [7:0] DQ_DELAY_LO = 8'h90;
  localparam logic [7:0] DQ_DELAY_HI = 8'h94;
  localparam logic [7:0] STATUS = 8'h98;
  localparam logic [7:0] OPS_DONE = 8'h9C;
  localparam logic [7:0] TIMEOUTS = 8'hA0;

  localparam string OPCODE_NAMES [8] = '{"RESET", "READ_ID", "READ", "PROGRAM", "ERASE", "STATUS", "TRAIN", "opcode 7"};
  localparam string RESULT_NAMES [6] = '{"OK", "TIMEOUT", "BAD_CE", "BAD_OP", "FAIL", "TRAIN_FAIL"};

  function automatic int percent();
    return $urandom_range(99);
  endfunction

  // A rate in percent, changed now and then so that streams run dry, fill
  // up and run free in turn
  function automatic int rate();
    case ($urandom_range(5))
      0: return 0;
      1: return 5;
      2: return 30;
      3: return 70;
      default: return 100;
    endcase
  endfunction

  // Mostly short timings, so that operations end within the run
  function automatic logic [7:0] timing();
    int pick;
    pick = percent();
    if (pick < 10) return 8'd0;
    if (pick < 95) return 8'($urandom_range(4, 1));
    if (pick < 99) return 8'($urandom_range(24, 5));
    return 8'($urandom);
  endfunction

  function automatic logic [23:0] busy_timeout();
    int pick;
    pick = percent();
    if (pick < 60) return 24'($urandom_range(40, 0));
    if (pick < 95) return 24'($urandom_range(600, 41));
    return 24'($urandom);
  endfunction

  function automatic logic [3:0] strobes();
    int pick;
    pick = percent();
    if (pick < 40) return 4'hF;
    if (pick < 45) return 4'h0;
    return 4'($urandom);
  endfunction

  function automatic logic [31:0] set_word(int word);
    case (word)
      0: return {timing(), timing(), timing(), 5'($urandom), percent() < 85, 2'($urandom)};
      1: return {timing(), timing(), timing(), timing()};
      2: return {16'($urandom), timing(), timing()};
      default: return {8'($urandom), busy_timeout()};
    endcase
  endfunction

  // Writes that bring a channel up after its reset: every timing set enabled
  // with short timings, in random order, and write protect off
  function automatic void bring_up(ref logic [7:0] offsets [$], ref logic [31:0] values [$]);
    int order [4 * NUM_SETS];
    offsets.delete();
    values.delete();
    foreach (order[i]) order[i] = i;
    order.shuffle();
    foreach (order[i]) begin
      logic [31:0] value;
      value = set_word(order[i] % 4);
      if (order[i] % 4 == 0) value[2] = 1'b1;
      offsets.push_back(8'(4 * order[i]));
      values.push_back(value);
    end
    offsets.push_back(CTRL);
    values.push_back(32'd0);
  endfunction

  // A register write of a channel: offset, data and byte strobes
  function automatic void channel_write(output logic [7:0] offset, output logic [31:0] data,
                                        output logic [3:0] strobe);
    int pick;
    int set;
    int word;
    pick = percent();
    strobe = strobes();
    data = $urandom;
    if (pick < 55) begin
      set = $urandom_range(NUM_SETS - 1);
      word = $urandom_range(3);
      offset = 8'(16 * set + 4 * word);
      data = set_word(word);
    end else if (pick < 63) begin
      offset = CTRL;
    end else if (pick < 70) begin
      offset = RAND_SEED;
    end else if (pick < 77) begin
      offset = TRAIN_PATTERN;
    end else if (pick < 87) begin
      offset = percent() < 50 ? DQ_DELAY_LO : DQ_DELAY_HI;
    end else if (pick < 93) begin
      case ($urandom_range(3))
        0: offset = TRAIN_STATUS;
        1: offset = STATUS;
        2: offset = OPS_DONE;
        default: offset = TIMEOUTS;
      endcase
    end else begin
      offset = 8'($urandom);
    end
    // Bits 1:0 of the offset are ignored
    if (percent() < 10) begin
      offset[1:0] = 2'($urandom);
    end
  endfunction

  function automatic logic [7:0] channel_read();
    int pick;
    pick = percent();
    if (pick < 45) return 8'($urandom_range(127)) & 8'hFC;
    if (pick < 90) return 8'h80 + 8'($urandom_range(8)) * 8'd4;
    return 8'($urandom);
  endfunction

  // A descriptor: mostly legal opcodes with few words, TRAIN now and then
  function automatic logic [63:0] descriptor(logic [1:0] chan);
    int pick;
    logic [2:0] opcode;
    logic [11:0] words;
    pick = percent();
    if (pick < 14) opcode = 3'd1;
    else if (pick < 40) opcode = 3'd2;
    else if (pick < 62) opcode = 3'd3;
    else if (pick < 73) opcode = 3'd4;
    else if (pick < 84) opcode = 3'd5;
    else if (pick < 90) opcode = 3'd0;
    else if (pick < 95) opcode = 3'd6;
    else opcode = 3'd7;
    pick = percent();
    if (pick < 10) words = 12'd0;
    else if (pick < 70) words = 12'($urandom_range(4, 1));
    else if (pick < 95) words = 12'($urandom_range(16, 5));
    else words = 12'($urandom_range(64, 17));
    // Operations that move no data take any count
    if (opcode == 3'd0 || opcode >= 3'd4) words = 12'($urandom);
    return {8'($urandom), 24'($urandom), 3'($urandom), 1'($urandom), words, 8'($urandom),
            opcode, 3'($urandom), chan};
  endfunction

endpackage
