// DQ delay training: sweeps every bit's tap over 0 to 63, reads a pattern
// burst at each step, and keeps each bit's longest run of passing steps. The
// last beat of a burst is compared and the windows updated in one cycle, the
// next tap code is formed in the following one and registered at the port in
// the one after. At the end each bit gets the centre of its run.
module nfc_training (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // From the timing engine
  input  logic        half_start,
  input  logic [7:0]  port_dq,
  input  logic        port_dq_valid,
  input  logic        train_start,
  input  logic        train_abort,
  input  logic        train_burst,
  input  logic [31:0] train_bytes,
  output logic        train_taps_ready,
  output logic        train_done,
  output logic        train_fail,

  // Registers (clk_half)
  input  logic        dq_delay_write,
  input  logic [47:0] dq_delay_value,
  output logic [47:0] dq_delay_current,
  output logic [7:0]  train_found,
  output logic [6:0]  train_min_width,

  // PHY
  output logic [47:0] phy_dq_delay,
  output logic        phy_delay_load
);

  typedef enum logic [2:0] {
    T_IDLE,
    T_COLLECT,
    T_NEXT,
    T_LOAD,
    T_SETTLE,
    T_MIN
  } train_state_t;

  train_state_t state;
  logic [5:0] step;
  logic final_step;
  logic [2:0] beat;
  logic [2:0] index;
  logic settle;
  logic manual_pending;
  logic [7:0] match;

  logic [5:0] run_start [8];
  logic [6:0] run_length [8];
  logic [5:0] best_start [8];
  logic [6:0] best_length [8];
  logic [7:0] run_beats_best;

  // Compare of one beat
  logic beat_take;
  logic [7:0] expected;
  logic [7:0] pass;

  assign beat_take = (state == T_COLLECT) && train_burst && port_dq_valid;
  assign expected = train_bytes[8*beat[1:0] +: 8];
  assign pass = match & ~(port_dq ^ expected);

  // Centred taps
  logic [47:0] centre;
  logic [7:0] found;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      found[b] = (best_length[b] != 7'd0);
      centre[6*b +: 6] = found[b] ? best_start[b] + best_length[b][6:1] : 6'd32;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= T_IDLE;
      step <= '0;
      final_step <= 1'b0;
      beat <= '0;
      index <= '0;
      settle <= 1'b0;
      match <= '1;
      train_taps_ready <= 1'b0;
      train_done <= 1'b0;
      train_min_width <= '0;
    end else if (train_abort) begin
      state <= T_IDLE;
      train_taps_ready <= 1'b0;
      train_done <= 1'b0;
    end else if (train_start) begin
      state <= T_LOAD;
      step <= '0;
      final_step <= 1'b0;
      beat <= '0;
      match <= '1;
      train_taps_ready <= 1'b0;
      train_done <= 1'b0;
    end else begin
      case (state)
        T_COLLECT: begin
          if (train_burst) begin
            train_taps_ready <= 1'b0;
          end
          if (beat_take) begin
            beat <= beat + 3'd1;
            match <= pass;
            if (beat == 3'd7) begin
              match <= '1;
              state <= T_NEXT;
            end
          end
        end
        T_NEXT: begin
          if (step == 6'd63) begin
            final_step <= 1'b1;
          end else begin
            step <= step + 6'd1;
          end
          state <= T_LOAD;
        end
        T_LOAD: begin
          settle <= 1'b0;
          index <= '0;
          state <= final_step ? T_MIN : T_SETTLE;
        end
        T_SETTLE: begin
          // The engine starts the burst four cycles after the load pulse
          settle <= 1'b1;
          if (settle) begin
            train_taps_ready <= 1'b1;
            state <= T_COLLECT;
          end
        end
        T_MIN: begin
          index <= index + 3'd1;
          if (index == 3'd0 || best_length[index] < train_min_width) begin
            train_min_width <= best_length[index];
          end
          if (index == 3'd7) begin
            train_done <= 1'b1;
            state <= T_IDLE;
          end
        end
        default: ;
      endcase
    end
  end

  // Result of the sweep
  logic result_load;
  logic result_clk;

  assign result_load = state == T_MIN && index == 3'd7 && !train_abort && !train_start;

  nfc_clock_gate u_clock_gate_result (
    .clk(clk_core),
    .enable(result_load),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      train_found <= '0;
      train_fail <= 1'b0;
    end else begin
      train_found <= found;
      train_fail <= ~&found;
    end
  end

  // Windows: the run compare is precomputed between bursts
  logic last_beat;
  logic [7:0] run_empty;
  logic [7:0] best_grows;
  logic run_start_load;
  logic run_length_load;
  logic best_start_load;
  logic best_length_load;
  logic run_start_clk;
  logic run_length_clk;
  logic best_start_clk;
  logic best_length_clk;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      run_empty[b] = (run_length[b] == 7'd0);
    end
  end

  assign last_beat = beat_take && beat == 3'd7;
  assign best_grows = pass & run_beats_best;
  assign run_start_load = !train_start && last_beat && |(pass & run_empty);
  assign run_length_load = train_start || last_beat;
  assign best_start_load = !train_start && last_beat && |best_grows;
  assign best_length_load = train_start || (last_beat && |best_grows);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run_beats_best <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        run_beats_best[b] <= (run_length[b] >= best_length[b]);
      end
    end
  end

  nfc_clock_gate u_clock_gate_run_start (
    .clk(clk_core),
    .enable(run_start_load),
    .test_enable(scan_en),
    .gated_clk(run_start_clk)
  );

  always_ff @(posedge run_start_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run_start <= '{default: '0};
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (pass[b] && run_empty[b]) begin
          run_start[b] <= step;
        end
      end
    end
  end

  nfc_clock_gate u_clock_gate_run_length (
    .clk(clk_core),
    .enable(run_length_load),
    .test_enable(scan_en),
    .gated_clk(run_length_clk)
  );

  always_ff @(posedge run_length_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run_length <= '{default: '0};
    end else if (train_start) begin
      run_length <= '{default: '0};
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (!pass[b]) begin
          run_length[b] <= '0;
        end else begin
          run_length[b] <= run_length[b] + 7'd1;
        end
      end
    end
  end

  nfc_clock_gate u_clock_gate_best_start (
    .clk(clk_core),
    .enable(best_start_load),
    .test_enable(scan_en),
    .gated_clk(best_start_clk)
  );

  always_ff @(posedge best_start_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      best_start <= '{default: '0};
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (best_grows[b]) begin
          best_start[b] <= run_empty[b] ? step : run_start[b];
        end
      end
    end
  end

  nfc_clock_gate u_clock_gate_best_length (
    .clk(clk_core),
    .enable(best_length_load),
    .test_enable(scan_en),
    .gated_clk(best_length_clk)
  );

  always_ff @(posedge best_length_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      best_length <= '{default: '0};
    end else if (train_start) begin
      best_length <= '{default: '0};
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (best_grows[b]) begin
          best_length[b] <= run_length[b] + 7'd1;
        end
      end
    end
  end

  // Tap port register: training steps, centred taps, or a register write
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phy_dq_delay <= '0;
      phy_delay_load <= 1'b0;
      manual_pending <= 1'b0;
    end else begin
      manual_pending <= dq_delay_write && half_start;
      phy_delay_load <= manual_pending;
      if (dq_delay_write && half_start) begin
        phy_dq_delay <= dq_delay_value;
      end
      if (state == T_LOAD && !train_abort && !train_start) begin
        phy_dq_delay <= final_step ? centre : {8{step}};
        phy_delay_load <= 1'b1;
      end
    end
  end

  assign dq_delay_current = phy_dq_delay;

endmodule
