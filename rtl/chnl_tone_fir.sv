// Tone decimating filter

module chnl_tone_fir (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         free_clk,
  input  logic         tone_enable,
  input  logic         test_mode,
  input  logic         coef_load,
  input  logic [127:0] coef_data,
  input  logic         lane_load,
  input  logic [2:0]   lane_tone,
  input  logic [2:0]   lane_tap,
  input  logic         lane_zero,
  input  logic         lane_first,
  input  logic [31:0]  history,
  input  logic [2:0]   newest_tone,
  input  logic [31:0]  mixed,
  output logic [31:0]  result
);

  function automatic logic signed [15:0] sat16(input logic signed [35:0] value);
    if (value > 36'sd32767) begin
      return 16'sh7fff;
    end else if (value < -36'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Gated clock for the coefficient bank and the partial sums
  // The gate runs from the free-running clock with the tone gate's enable
  // folded in, so these registers see exactly the edges of the tone clock
  // in which they load.
  logic product_valid;
  logic bank_enable;
  logic bank_clk;

  assign bank_enable = tone_enable && (product_valid || coef_load);

  chnl_clock_gate u_clock_gate (
    .clk       (free_clk),
    .enable    (bank_enable),
    .test_mode (test_mode),
    .gclk      (bank_clk)
  );

  // Coefficient bank
  logic [15:0] coef [8];

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        coef[k] <= '0;
      end
    end else if (coef_load) begin
      for (int k = 0; k < 8; k++) begin
        coef[k] <= coef_data[16*k +: 16];
      end
    end
  end

  // Register the older sample and its coefficient
  logic signed [15:0] lane_i;
  logic signed [15:0] lane_q;
  logic        [15:0] lane_coef;
  logic               lane_valid;
  logic        [2:0]  lane_tone_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_i <= '0;
      lane_q <= '0;
      lane_coef <= '0;
      lane_valid <= 1'b0;
      lane_tone_q <= '0;
    end else begin
      lane_i <= lane_zero ? 16'd0 : history[15:0];
      lane_q <= lane_zero ? 16'd0 : history[31:16];
      lane_coef <= coef[lane_tap];
      lane_valid <= lane_load;
      lane_tone_q <= lane_tone;
    end
  end

  // Multiply the older sample
  logic [34:0] lane_i_sum;
  logic [34:0] lane_i_carry;
  logic [34:0] lane_q_sum;
  logic [34:0] lane_q_carry;

  chnl_tone_mul #(
    .WIDTH (35)
  ) u_mul_lane_i (
    .clk    (clk),
    .rst_n  (rst_n),
    .data   (lane_i),
    .factor (lane_coef),
    .sum    (lane_i_sum),
    .carry  (lane_i_carry)
  );

  chnl_tone_mul #(
    .WIDTH (35)
  ) u_mul_lane_q (
    .clk    (clk),
    .rst_n  (rst_n),
    .data   (lane_q),
    .factor (lane_coef),
    .sum    (lane_q_sum),
    .carry  (lane_q_carry)
  );

  // Accumulate the older products
  // Taps 7 to 2 of a tone arrive back to back and chain through the running
  // sum. Tap 1 arrives a frame later and starts from the stored partial sum,
  // unless it follows that tone's tap 2 directly, which happens when a single
  // tone is on at 32 bins. The running sum is reloaded before a product that
  // does not chain, so the adder itself has no select in front of it, and the
  // selects come from flops because they fan out across 70 bits.
  logic [34:0] partial_i [8];
  logic [34:0] partial_q [8];
  logic [34:0] running_i;
  logic [34:0] running_q;
  logic [34:0] next_i;
  logic [34:0] next_q;
  logic [7:0]  lane_select;
  logic        lane_chain;
  logic [34:0] lane_pick_i;
  logic [34:0] lane_pick_q;
  logic [2:0]  product_tone;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_select <= '0;
      lane_chain <= 1'b0;
    end else begin
      lane_select <= lane_first ? 8'd0 : 8'd1 << lane_tone;
      lane_chain <= lane_load && !lane_first && lane_valid && lane_tone_q == lane_tone;
    end
  end

  always_comb begin
    lane_pick_i = '0;
    lane_pick_q = '0;
    for (int t = 0; t < 8; t++) begin
      lane_pick_i = lane_pick_i | ({35{lane_select[t]}} & partial_i[t]);
      lane_pick_q = lane_pick_q | ({35{lane_select[t]}} & partial_q[t]);
    end
  end

  chnl_tone_sum #(
    .WIDTH (35)
  ) u_sum_lane_i (
    .a   (running_i),
    .b   (lane_i_sum),
    .c   (lane_i_carry),
    .d   ('0),
    .sum (next_i)
  );

  chnl_tone_sum #(
    .WIDTH (35)
  ) u_sum_lane_q (
    .a   (running_q),
    .b   (lane_q_sum),
    .c   (lane_q_carry),
    .d   ('0),
    .sum (next_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_i <= '0;
      running_q <= '0;
      product_valid <= 1'b0;
      product_tone <= '0;
    end else begin
      running_i <= lane_chain ? next_i : lane_pick_i;
      running_q <= lane_chain ? next_q : lane_pick_q;
      product_valid <= lane_valid;
      product_tone <= lane_tone_q;
    end
  end

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 8; t++) begin
        partial_i[t] <= '0;
        partial_q[t] <= '0;
      end
    end else if (product_valid) begin
      partial_i[product_tone] <= next_i;
      partial_q[product_tone] <= next_q;
    end
  end

  // Multiply the newest sample
  logic [35:0] newest_i_sum;
  logic [35:0] newest_i_carry;
  logic [35:0] newest_q_sum;
  logic [35:0] newest_q_carry;
  logic [34:0] newest_pick_i;
  logic [34:0] newest_pick_q;

  chnl_tone_mul #(
    .WIDTH  (36),
    .OFFSET (16384)
  ) u_mul_newest_i (
    .clk    (clk),
    .rst_n  (rst_n),
    .data   (mixed[15:0]),
    .factor (coef[0]),
    .sum    (newest_i_sum),
    .carry  (newest_i_carry)
  );

  chnl_tone_mul #(
    .WIDTH  (36),
    .OFFSET (16384)
  ) u_mul_newest_q (
    .clk    (clk),
    .rst_n  (rst_n),
    .data   (mixed[31:16]),
    .factor (coef[0]),
    .sum    (newest_q_sum),
    .carry  (newest_q_carry)
  );

  // Pick the tone's partial sum, one cycle after its tone number
  logic [7:0]  newest_select;
  logic [34:0] newest_take_i;
  logic [34:0] newest_take_q;

  always_comb begin
    newest_take_i = '0;
    newest_take_q = '0;
    for (int t = 0; t < 8; t++) begin
      newest_take_i = newest_take_i | ({35{newest_select[t]}} & partial_i[t]);
      newest_take_q = newest_take_q | ({35{newest_select[t]}} & partial_q[t]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_select <= '0;
      newest_pick_i <= '0;
      newest_pick_q <= '0;
    end else begin
      newest_select <= 8'd1 << newest_tone;
      newest_pick_i <= newest_take_i;
      newest_pick_q <= newest_take_q;
    end
  end

  // Add the newest product and round
  logic [35:0]        sum_i;
  logic [35:0]        sum_q;
  logic signed [35:0] total_i;
  logic signed [35:0] total_q;

  chnl_tone_sum #(
    .WIDTH (36)
  ) u_sum_newest_i (
    .a   ({newest_pick_i[34], newest_pick_i}),
    .b   (newest_i_sum),
    .c   (newest_i_carry),
    .d   ('0),
    .sum (sum_i)
  );

  chnl_tone_sum #(
    .WIDTH (36)
  ) u_sum_newest_q (
    .a   ({newest_pick_q[34], newest_pick_q}),
    .b   (newest_q_sum),
    .c   (newest_q_carry),
    .d   ('0),
    .sum (sum_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_i <= '0;
      total_q <= '0;
    end else begin
      total_i <= sum_i;
      total_q <= sum_q;
    end
  end

  // Scale and limit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= {sat16(total_q >>> 15), sat16(total_i >>> 15)};
    end
  end

endmodule
