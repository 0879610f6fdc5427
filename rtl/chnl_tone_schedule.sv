// Tone engine schedule

module chnl_tone_schedule #(
  parameter int NUM_BINS = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      bist_mode,
  input  logic                      frame_start,
  input  logic                      frame_done,
  input  logic [1:0]                frame_id,
  input  logic                      tone_wr_req,
  input  logic [1:0]                tone_wr_kind,
  input  logic [2:0]                tone_wr_tone,
  input  logic                      tone_wr_enable,
  input  logic [$clog2(NUM_BINS)-1:0] tone_wr_bin,
  output logic                      tone_wr_ack,
  output logic                      gate_enable,
  output logic                      bin_rd_en,
  output logic [$clog2(NUM_BINS):0] bin_rd_addr,
  output logic                      state_rd_en,
  output logic [5:0]                state_rd_addr,
  output logic                      state_wr_en,
  output logic [5:0]                state_wr_addr,
  output logic                      state_wr_config,
  output logic                      sine_rd_en,
  output logic                      sine_rd_cosine,
  output logic [2:0]                sine_rd_tone,
  output logic                      sine_wr_en,
  output logic                      hist_rd_en,
  output logic [7:0]                hist_rd_addr,
  output logic                      hist_wr_en,
  output logic [7:0]                hist_wr_addr,
  output logic                      nco_load,
  output logic [2:0]                mix_tone,
  output logic [2:0]                newest_tone,
  output logic                      lane_load,
  output logic [2:0]                lane_tone,
  output logic [2:0]                lane_tap,
  output logic                      lane_zero,
  output logic                      lane_first,
  output logic                      coef_load,
  output logic                      tone_valid,
  output logic [2:0]                tone_user,
  output logic                      tone_last
);

  localparam int B = $clog2(NUM_BINS);

  // Slots count from frame_start. A write present in the arm slot of frame
  // g belongs to frame g+1. Tone and sine writes then land in the apply slot
  // of frame g+1, just before its oscillator reads. Coefficients load right
  // after the arm slot ahead of an odd frame, because the older taps of that
  // frame's output are summed during the two frames before its bins arrive.
  localparam int SLOT_APPLY = 8;
  localparam int SLOT_ARM = 15;

  // A write that arrives before frame 0 belongs to frame 0 only if frame 0's
  // arm slot, PRESTART_WAIT cycles before its frame_start, is still ahead.
  localparam int PRESTART_WAIT = NUM_BINS - SLOT_ARM;

  // Frame position
  logic [B:0] slot_count;
  logic [B:0] slot;
  logic       running;
  logic [2:0] frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '1;
      running <= 1'b0;
      frame <= '0;
    end else begin
      if (frame_start) begin
        slot_count <= 1;
      end else if (slot_count != '1) begin
        slot_count <= slot_count + 1'b1;
      end
      if (frame_start) begin
        running <= 1'b1;
        frame <= {frame[2] ^ (running && frame_id == 2'd0), frame_id};
      end
    end
  end

  assign slot = frame_start ? '0 : slot_count;

  logic apply_slot;
  logic arm_slot;
  logic next_odd;

  assign apply_slot = running && slot == (B+1)'(SLOT_APPLY);
  assign arm_slot = running && slot == (B+1)'(SLOT_ARM);
  assign next_odd = !frame[0];

  // Decode the request
  logic       ack_q;
  logic       request;
  logic       kind_tone;
  logic       kind_sine;
  logic       kind_coef;

  assign request = tone_wr_req && !ack_q;
  assign kind_tone = tone_wr_kind == 2'd0;
  assign kind_sine = tone_wr_kind == 2'd1;
  assign kind_coef = tone_wr_kind == 2'd2;

  // Arm, apply and acknowledge
  // The coefficient bank loads a cycle after the arm slot, from a flop,
  // which is still ahead of the first tap that uses it.
  logic       armed;
  logic [6:0] prestart_count;
  logic       prestart_fire;
  logic       arm_now;
  logic       coef_pick;
  logic       apply;
  logic       tone_apply;
  logic       sine_apply;

  assign prestart_fire = !running && request && prestart_count == 7'(PRESTART_WAIT - 1) && !frame_start;
  assign arm_now = arm_slot && request && !kind_coef;
  assign coef_pick = request && kind_coef && ((arm_slot && next_odd) || prestart_fire);
  assign apply = ((apply_slot && armed) || prestart_fire) && !kind_coef;
  assign tone_apply = apply && kind_tone;
  assign sine_apply = apply && kind_sine;
  assign tone_wr_ack = apply || coef_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      armed <= 1'b0;
      prestart_count <= '0;
      coef_load <= 1'b0;
    end else begin
      ack_q <= tone_wr_ack;
      coef_load <= coef_pick;
      if (arm_now) begin
        armed <= 1'b1;
      end else if (apply_slot) begin
        armed <= 1'b0;
      end
      if (running || !request || prestart_fire) begin
        prestart_count <= '0;
      end else if (prestart_count != 7'(PRESTART_WAIT - 1)) begin
        prestart_count <= prestart_count + 1'b1;
      end
    end
  end

  // Tone enables, bins and history age
  logic [7:0]   tone_on;
  logic [B-1:0] bin [8];
  logic [2:0]   age [8];
  logic [2:0]   next_age [8];
  logic [7:0]   lane_on;
  logic [2:0]   lane_age [8];
  logic [2:0]   lane_frame;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      if (arm_now && kind_tone && tone_wr_tone == 3'(t)) begin
        next_age[t] = '0;
      end else if (age[t] == 3'd7) begin
        next_age[t] = age[t];
      end else begin
        next_age[t] = age[t] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_on <= '0;
      lane_on <= '0;
      lane_frame <= '0;
      for (int t = 0; t < 8; t++) begin
        bin[t] <= '0;
        age[t] <= '0;
        lane_age[t] <= '0;
      end
    end else begin
      if (tone_apply) begin
        tone_on[tone_wr_tone] <= tone_wr_enable;
        bin[tone_wr_tone] <= tone_wr_bin;
      end
      if (arm_slot) begin
        for (int t = 0; t < 8; t++) begin
          age[t] <= next_age[t];
        end
      end else if (prestart_fire && kind_tone) begin
        age[tone_wr_tone] <= '0;
      end
      if (arm_slot && next_odd) begin
        lane_frame <= frame + 1'b1;
        for (int t = 0; t < 8; t++) begin
          lane_on[t] <= (arm_now && kind_tone && tone_wr_tone == 3'(t)) ? tone_wr_enable : tone_on[t];
          lane_age[t] <= next_age[t];
        end
      end
    end
  end

  // Oscillator sequence
  logic       nco_run;
  logic [3:0] nco_step;
  logic       nco_read;
  logic [2:0] nco_tone;
  logic [4:1] nco_valid;
  logic [2:0] nco_tone_d [4:1];

  assign nco_tone = nco_step[3:1];
  assign nco_read = nco_run && !nco_step[0] && tone_on[nco_tone];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_run <= 1'b0;
      nco_step <= '0;
      nco_valid <= '0;
      for (int d = 1; d <= 4; d++) begin
        nco_tone_d[d] <= '0;
      end
    end else begin
      if (apply_slot) begin
        nco_run <= 1'b1;
        nco_step <= '0;
      end else if (nco_run) begin
        nco_run <= nco_step != 4'd15;
        nco_step <= nco_step + 1'b1;
      end
      nco_valid <= {nco_valid[3:1], nco_read};
      nco_tone_d[1] <= nco_tone;
      for (int d = 2; d <= 4; d++) begin
        nco_tone_d[d] <= nco_tone_d[d-1];
      end
    end
  end

  assign state_rd_en = nco_read;
  assign state_rd_addr = {3'd0, nco_tone};
  assign nco_load = nco_valid[2];
  assign state_wr_en = nco_valid[3] || tone_apply;
  assign state_wr_config = tone_apply;
  assign state_wr_addr = tone_apply ? {3'd0, tone_wr_tone} : {3'd0, nco_tone_d[3]};
  assign sine_rd_en = nco_valid[3] || nco_valid[4];
  assign sine_rd_cosine = nco_valid[4];
  assign sine_rd_tone = nco_valid[4] ? nco_tone_d[4] : nco_tone_d[3];
  assign sine_wr_en = sine_apply;

  // Pass over the tones that are on
  logic [7:0] pass_mask;
  logic [2:0] pass_frame;
  logic [2:0] pass_tone;
  logic [7:0] pass_rest;

  always_comb begin
    pass_tone = '0;
    for (int t = 7; t >= 0; t--) begin
      if (pass_mask[t]) begin
        pass_tone = 3'(t);
      end
    end
  end

  assign pass_rest = pass_mask & ~(8'd1 << pass_tone);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_mask <= '0;
      pass_frame <= '0;
    end else if (running && frame_done) begin
      pass_mask <= tone_on;
      pass_frame <= frame;
    end else begin
      pass_mask <= pass_rest;
    end
  end

  assign bin_rd_en = |pass_mask;
  assign bin_rd_addr = {pass_frame[0], bin[pass_tone]};

  // Track each pass word to the output
  // Stage 2 loads the mixer, stage 6 writes the mixed sample and starts the
  // newest product, and stage 9 meets the filter result.
  localparam int PASS_DEPTH = 9;

  logic [PASS_DEPTH:1] pass_valid;
  logic [PASS_DEPTH:1] pass_last;
  logic [PASS_DEPTH:1] pass_odd;
  logic [2:0]          pass_tone_d [PASS_DEPTH:1];
  logic [2:0]          pass_frame_d [PASS_DEPTH:1];

  // Register the history write address, zero between words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_wr_addr <= '0;
    end else if (pass_valid[5]) begin
      hist_wr_addr <= {2'd0, pass_tone_d[5], pass_frame_d[5]};
    end else begin
      hist_wr_addr <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid <= '0;
      pass_last <= '0;
      pass_odd <= '0;
      for (int d = 1; d <= PASS_DEPTH; d++) begin
        pass_tone_d[d] <= '0;
        pass_frame_d[d] <= '0;
      end
    end else begin
      pass_valid <= {pass_valid[PASS_DEPTH-1:1], bin_rd_en};
      pass_last <= {pass_last[PASS_DEPTH-1:1], pass_rest == 8'd0};
      pass_odd <= {pass_odd[PASS_DEPTH-1:1], pass_frame[0]};
      pass_tone_d[1] <= pass_tone;
      pass_frame_d[1] <= pass_frame;
      for (int d = 2; d <= PASS_DEPTH; d++) begin
        pass_tone_d[d] <= pass_tone_d[d-1];
        pass_frame_d[d] <= pass_frame_d[d-1];
      end
    end
  end

  assign mix_tone = pass_tone_d[2];
  assign hist_wr_en = pass_valid[6];
  assign newest_tone = pass_tone_d[5];
  assign tone_valid = pass_valid[9] && pass_odd[9];
  assign tone_user = pass_tone_d[9];
  assign tone_last = pass_last[9];

  // Older taps, tone by tone, oldest first
  logic       lane_run;
  logic [2:0] lane_step_tone;
  logic [2:0] lane_step;
  logic [2:0] older_tap;
  logic       older_valid;
  logic       older_read;

  assign older_tap = 3'd7 - lane_step;
  assign older_valid = lane_run && lane_on[lane_step_tone];
  assign older_read = older_valid && older_tap <= lane_age[lane_step_tone];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_run <= 1'b0;
      lane_step_tone <= '0;
      lane_step <= '0;
    end else if (arm_slot && next_odd) begin
      lane_run <= 1'b1;
      lane_step_tone <= '0;
      lane_step <= '0;
    end else if (lane_run) begin
      if (lane_step == 3'd5) begin
        lane_step <= '0;
        lane_step_tone <= lane_step_tone + 1'b1;
        lane_run <= lane_step_tone != 3'd7;
      end else begin
        lane_step <= lane_step + 1'b1;
      end
    end
  end

  // Tap 1 once the odd frame is complete
  logic [7:0] recent_mask;
  logic [2:0] recent_tone;
  logic       recent_read;

  always_comb begin
    recent_tone = '0;
    for (int t = 7; t >= 0; t--) begin
      if (recent_mask[t]) begin
        recent_tone = 3'(t);
      end
    end
  end

  assign recent_read = |recent_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_mask <= '0;
    end else if (running && frame_done && frame[0]) begin
      for (int t = 0; t < 8; t++) begin
        recent_mask[t] <= lane_on[t] && lane_age[t] != 3'd0;
      end
    end else begin
      recent_mask <= recent_mask & ~(8'd1 << recent_tone);
    end
  end

  // Request the history word
  logic       lane_request;
  logic [2:0] lane_request_tone;
  logic [2:0] lane_request_tap;
  logic [1:0] lane_valid_d;
  logic [1:0] lane_zero_d;
  logic [1:0] lane_first_d;
  logic [2:0] lane_tone_d [2];
  logic [2:0] lane_tap_d [2];

  assign lane_request = older_valid || recent_read;
  assign lane_request_tone = recent_read ? recent_tone : lane_step_tone;
  assign lane_request_tap = recent_read ? 3'd1 : older_tap;
  assign hist_rd_en = older_read || recent_read;
  assign hist_rd_addr = {2'd0, lane_request_tone, lane_frame - lane_request_tap};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid_d <= '0;
      lane_zero_d <= '0;
      lane_first_d <= '0;
      lane_tone_d[0] <= '0;
      lane_tone_d[1] <= '0;
      lane_tap_d[0] <= '0;
      lane_tap_d[1] <= '0;
    end else begin
      lane_valid_d <= {lane_valid_d[0], lane_request};
      lane_zero_d <= {lane_zero_d[0], !hist_rd_en};
      lane_first_d <= {lane_first_d[0], older_valid && lane_step == 3'd0};
      lane_tone_d[0] <= lane_request_tone;
      lane_tone_d[1] <= lane_tone_d[0];
      lane_tap_d[0] <= lane_request_tap;
      lane_tap_d[1] <= lane_tap_d[0];
    end
  end

  // Follow the lane to its accumulate stage for the checks below
  logic       lane_mul_valid;
  logic       lane_sum_valid;
  logic [2:0] lane_mul_tone;
  logic [2:0] lane_sum_tone;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_mul_valid <= 1'b0;
      lane_sum_valid <= 1'b0;
      lane_mul_tone <= '0;
      lane_sum_tone <= '0;
    end else begin
      lane_mul_valid <= lane_valid_d[1];
      lane_sum_valid <= lane_mul_valid;
      lane_mul_tone <= lane_tone_d[1];
      lane_sum_tone <= lane_mul_tone;
    end
  end

  assign lane_load = lane_valid_d[1];
  assign lane_tone = lane_tone_d[1];
  assign lane_tap = lane_tap_d[1];
  assign lane_zero = lane_zero_d[1];
  assign lane_first = lane_first_d[1];

  // Clock gate
  // Keep the gate open for a while after the last tone turns off, so the
  // pipelines drain and the memory collars can leave BIST.
  logic       busy;
  logic [4:0] drain;

  assign busy = |tone_on || |lane_on || tone_wr_req || bist_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '1;
    end else if (busy) begin
      drain <= '1;
    end else if (drain != '0) begin
      drain <= drain - 1'b1;
    end
  end

  assign gate_enable = busy || drain != '0;

  // Schedule checks
  assert property (@(posedge clk) !(running && frame_done) || slot == (B+1)'(NUM_BINS - 1))
    else $error("chnl_tone_schedule: frame_done away from the last slot");

  assert property (@(posedge clk) !(older_valid && recent_read))
    else $error("chnl_tone_schedule: two history requests");

  assert property (@(posedge clk) !(state_rd_en && state_wr_en))
    else $error("chnl_tone_schedule: state_ram read and write together");

  assert property (@(posedge clk) !(sine_rd_en && sine_wr_en))
    else $error("chnl_tone_schedule: sine_ram read and write together");

  assert property (@(posedge clk) !(nco_valid[3] && tone_apply))
    else $error("chnl_tone_schedule: two state_ram writes");

  assert property (@(posedge clk) !(lane_sum_valid && pass_valid[6] && pass_odd[6] && lane_sum_tone == pass_tone_d[6]))
    else $error("chnl_tone_schedule: partial sum read while it is updated");

  assert property (@(posedge clk) !(arm_now && armed))
    else $error("chnl_tone_schedule: second write armed");

endmodule
