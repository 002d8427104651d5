`timescale 1ns / 1ps

// PHY and R/B# of one channel, answering the reference engine's byte requests
module lockstep_phy #(
  parameter int NUM_CE = 8,
  parameter int STREAM = 0
) (
  input  logic              clk_core,
  input  logic              nand_reset,
  input  int                seed,

  // The reference engine's byte requests and training bursts
  input  logic              byte_asked,
  input  logic              train_burst,
  input  logic [31:0]       train_bytes,

  // The reference's PHY outputs
  input  logic [NUM_CE-1:0] phy_ce_n,
  input  logic              phy_cle,
  input  logic              phy_ale,
  input  logic [7:0]        phy_dq_out,
  input  logic              phy_dq_oe,
  input  logic [47:0]       phy_dq_delay,
  input  logic              phy_delay_load,

  // Inputs to both designs
  output logic [7:0]        phy_dq_in,
  output logic              phy_dq_in_valid,
  output logic [NUM_CE-1:0] phy_rb_n,

  // Depth counters
  output int                beats,
  output int                training_beats,
  output int                busy_waits
);

  typedef struct {
    longint due;
    logic   train;
    logic [7:0] value;
  } beat_t;

  beat_t pending [$];
  longint cycle;
  int busy [NUM_CE];
  logic [5:0] window_low [8];
  logic [5:0] window_high [8];
  logic [2:0] train_index;
  logic cle_seen;
  int stray_rate;

  function automatic void draw_windows();
    for (int b = 0; b < 8; b++) begin
      int pick;
      pick = $urandom_range(99);
      window_low[b] = 6'($urandom_range(56));
      window_high[b] = window_low[b] + 6'($urandom_range(7, 0));
      if (pick < 5) begin
        window_low[b] = 6'd0;
        window_high[b] = 6'd63;
      end else if (pick < 30) begin
        window_low[b] = 6'($urandom_range(23));
        window_high[b] = window_low[b] + 6'($urandom_range(40, 8));
      end
      // About one bit in forty has no window at all
      if ($urandom_range(39) == 0) begin
        window_low[b] = 6'd63;
        window_high[b] = 6'd0;
      end
    end
  endfunction

  function automatic logic [7:0] through_windows(logic [7:0] value);
    logic [7:0] seen;
    for (int b = 0; b < 8; b++) begin
      logic [5:0] tap;
      tap = phy_dq_delay[6 * b +: 6];
      seen[b] = (tap >= window_low[b] && tap <= window_high[b]) ? value[b] : ~value[b];
    end
    return seen;
  endfunction

  function automatic int busy_time();
    int pick;
    pick = $urandom_range(99);
    if (pick < 15) return 0;
    if (pick < 96) return $urandom_range(160, 4);
    return $urandom_range(3000, 300);
  endfunction

  initial begin
    phy_dq_in = '0;
    phy_dq_in_valid = 1'b0;
    phy_rb_n = '1;
    beats = 0;
    training_beats = 0;
    busy_waits = 0;
    cycle = 0;
    train_index = '0;
    cle_seen = 1'b0;
    for (int k = 0; k < NUM_CE; k++) busy[k] = 0;
    // The bench reads its seed at time 0
    #0;
    process::self().srandom(seed * 7919 + STREAM);
    draw_windows();
    stray_rate = $urandom_range(40, 1);

    forever begin
      logic asked;
      logic burst;
      logic [31:0] pattern;
      logic new_command;
      logic [NUM_CE-1:0] ce;
      logic [7:0] command;

      // What the design shows at the edge, before it updates
      @(posedge clk_core);
      cycle++;
      asked = byte_asked;
      burst = train_burst;
      pattern = train_bytes;
      ce = ~phy_ce_n;
      command = phy_dq_out;
      new_command = phy_cle && !phy_ale && phy_dq_oe && !cle_seen;
      cle_seen = phy_cle && !phy_ale && phy_dq_oe;

      // A NAND-side reset drops the beats and busy times in flight
      if (nand_reset) begin
        pending.delete();
        for (int k = 0; k < NUM_CE; k++) busy[k] = 0;
      end
      if (!burst) begin
        train_index = '0;
      end
      if (asked) begin
        beat_t beat;
        beat.due = cycle + $urandom_range(6, 1);
        beat.train = burst;
        beat.value = burst ? pattern[8 * train_index[1:0] +: 8] : 8'($urandom);
        if (burst) begin
          train_index++;
        end
        if (pending.size() != 0 && beat.due <= pending[$].due) begin
          beat.due = pending[$].due + 1;
        end
        pending.push_back(beat);
      end

      // New windows whenever training loads its first step
      if (phy_delay_load && phy_dq_delay == '0) begin
        draw_windows();
      end

      // Confirm commands start a busy time on the selected chip enable
      if (new_command && (command == 8'h30 || command == 8'h10 || command == 8'hD0 || command == 8'hFF)) begin
        for (int k = 0; k < NUM_CE; k++) begin
          if (ce[k]) begin
            busy[k] = busy_time();
            busy_waits++;
          end
        end
      end

      #1;

      // A beat that was not asked for goes out only while no chip enable is
      // selected. Inside a read it would overrun the room that the engine
      // keeps in the read path, which no PHY does.
      phy_dq_in_valid = 1'b0;
      phy_dq_in = 8'($urandom);
      if (pending.size() != 0 && pending[0].due <= cycle && $urandom_range(7) != 0) begin
        beat_t beat;
        beat = pending.pop_front();
        phy_dq_in_valid = 1'b1;
        phy_dq_in = beat.train ? through_windows(beat.value) : beat.value;
        beats++;
        if (beat.train) training_beats++;
      end else if (pending.size() == 0 && ce == '0 && $urandom_range(999) < stray_rate) begin
        phy_dq_in_valid = 1'b1;
      end

      // R/B#, with an occasional short busy on its own
      for (int k = 0; k < NUM_CE; k++) begin
        if (busy[k] > 0) begin
          busy[k]--;
        end else if ($urandom_range(4999) == 0) begin
          busy[k] = $urandom_range(60, 1);
        end
        phy_rb_n[k] = (busy[k] == 0);
      end
    end
  end

endmodule
