// Tone engine

module chnl_tone #(
  parameter int NUM_BINS = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      frame_start,
  input  logic                      frame_done,
  input  logic [1:0]                frame_id,
  output logic                      bin_rd_en,
  output logic [$clog2(NUM_BINS):0] bin_rd_addr,
  input  logic [31:0]               bin_rd_data,
  input  logic                      tone_wr_req,
  input  logic [1:0]                tone_wr_kind,
  input  logic [7:0]                tone_wr_addr,
  input  logic [127:0]              tone_wr_data,
  output logic                      tone_wr_ack,
  output logic                      tone_valid,
  output logic [31:0]               tone_data,
  output logic [2:0]                tone_user,
  output logic                      tone_last,
  input  logic                      bist_clk,
  input  logic                      bist_rst_n,
  input  logic [2:0]                bist_mode,
  input  logic                      bist_op_valid,
  input  logic                      bist_op_write,
  input  logic [7:0]                bist_addr,
  input  logic                      bist_data,
  input  logic                      bist_clear,
  output logic [2:0]                bist_fail
);

  // Schedule on the free-running clock
  logic       gate_enable;
  logic       state_rd_en;
  logic [5:0] state_rd_addr;
  logic       state_wr_en;
  logic [5:0] state_wr_addr;
  logic       state_wr_config;
  logic       sine_rd_en;
  logic       sine_rd_cosine;
  logic [2:0] sine_rd_tone;
  logic       sine_wr_en;
  logic       hist_rd_en;
  logic [7:0] hist_rd_addr;
  logic       hist_wr_en;
  logic [7:0] hist_wr_addr;
  logic       nco_load;
  logic [2:0] mix_tone;
  logic [2:0] newest_tone;
  logic       lane_load;
  logic [2:0] lane_tone;
  logic [2:0] lane_tap;
  logic       lane_zero;
  logic       lane_first;
  logic       coef_load;

  chnl_tone_schedule #(
    .NUM_BINS (NUM_BINS)
  ) u_schedule (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_mode       (|bist_mode),
    .frame_start     (frame_start),
    .frame_done      (frame_done),
    .frame_id        (frame_id),
    .tone_wr_req     (tone_wr_req),
    .tone_wr_kind    (tone_wr_kind),
    .tone_wr_tone    (tone_wr_addr[2:0]),
    .tone_wr_enable  (tone_wr_data[72]),
    .tone_wr_bin     (tone_wr_data[64 +: $clog2(NUM_BINS)]),
    .tone_wr_ack     (tone_wr_ack),
    .gate_enable     (gate_enable),
    .bin_rd_en       (bin_rd_en),
    .bin_rd_addr     (bin_rd_addr),
    .state_rd_en     (state_rd_en),
    .state_rd_addr   (state_rd_addr),
    .state_wr_en     (state_wr_en),
    .state_wr_addr   (state_wr_addr),
    .state_wr_config (state_wr_config),
    .sine_rd_en      (sine_rd_en),
    .sine_rd_cosine  (sine_rd_cosine),
    .sine_rd_tone    (sine_rd_tone),
    .sine_wr_en      (sine_wr_en),
    .hist_rd_en      (hist_rd_en),
    .hist_rd_addr    (hist_rd_addr),
    .hist_wr_en      (hist_wr_en),
    .hist_wr_addr    (hist_wr_addr),
    .nco_load        (nco_load),
    .mix_tone        (mix_tone),
    .newest_tone     (newest_tone),
    .lane_load       (lane_load),
    .lane_tone       (lane_tone),
    .lane_tap        (lane_tap),
    .lane_zero       (lane_zero),
    .lane_first      (lane_first),
    .coef_load       (coef_load),
    .tone_valid      (tone_valid),
    .tone_user       (tone_user),
    .tone_last       (tone_last)
  );

  // Gated clock for the datapath and memories
  logic gclk;

  chnl_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // Tone words and phases
  logic [63:0] state_rd_data;
  logic [63:0] state_next;
  logic [63:0] state_wr_data;

  assign state_wr_data = state_wr_config ? tone_wr_data[63:0] : state_next;

  chnl_sram_sp64x64 state_ram (
    .clk           (gclk),
    .bist_clk      (bist_clk),
    .bist_rst_n    (bist_rst_n),
    .rd_en         (state_rd_en),
    .rd_addr       (state_rd_addr),
    .rd_data       (state_rd_data),
    .wr_en         (state_wr_en),
    .wr_addr       (state_wr_addr),
    .wr_data       (state_wr_data),
    .bist_mode     (bist_mode[0]),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[0])
  );

  // Quarter-wave table
  logic [7:0]  sine_rd_addr;
  logic [31:0] sine_rd_data;

  chnl_sram_sp256x32 sine_ram (
    .clk           (gclk),
    .bist_clk      (bist_clk),
    .bist_rst_n    (bist_rst_n),
    .rd_en         (sine_rd_en),
    .rd_addr       (sine_rd_addr),
    .rd_data       (sine_rd_data),
    .wr_en         (sine_wr_en),
    .wr_addr       (tone_wr_addr),
    .wr_data       (tone_wr_data[31:0]),
    .bist_mode     (bist_mode[1]),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[1])
  );

  // Mixed-sample history
  logic [31:0] mixed;
  logic [31:0] hist_rd_data;

  chnl_sram_tp256x32 resamp_ram (
    .clk           (gclk),
    .bist_clk      (bist_clk),
    .bist_rst_n    (bist_rst_n),
    .rd_en         (hist_rd_en),
    .rd_addr       (hist_rd_addr),
    .rd_data       (hist_rd_data),
    .wr_en         (hist_wr_en),
    .wr_addr       (hist_wr_addr),
    .wr_data       (mixed),
    .bist_mode     (bist_mode[2]),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[2])
  );

  // Oscillator
  logic [15:0] mix_sine;
  logic [15:0] mix_cosine;

  chnl_tone_nco u_nco (
    .clk          (gclk),
    .rst_n        (rst_n),
    .word_load    (nco_load),
    .state_word   (state_rd_data),
    .next_word    (state_next),
    .sine_request (sine_rd_en),
    .sine_cosine  (sine_rd_cosine),
    .sine_tone    (sine_rd_tone),
    .sine_addr    (sine_rd_addr),
    .sine_word    (sine_rd_data),
    .mix_tone     (mix_tone),
    .mix_sine     (mix_sine),
    .mix_cosine   (mix_cosine)
  );

  // Mixer
  chnl_tone_mix u_mix (
    .clk    (gclk),
    .rst_n  (rst_n),
    .bin    (bin_rd_data),
    .sine   (mix_sine),
    .cosine (mix_cosine),
    .mixed  (mixed)
  );

  // Decimating filter
  chnl_tone_fir u_fir (
    .clk          (gclk),
    .rst_n        (rst_n),
    .free_clk     (clk),
    .tone_enable  (gate_enable),
    .test_mode    (test_mode),
    .coef_load    (coef_load),
    .coef_data    (tone_wr_data),
    .lane_load    (lane_load),
    .lane_tone    (lane_tone),
    .lane_tap     (lane_tap),
    .lane_zero    (lane_zero),
    .lane_first   (lane_first),
    .history      (hist_rd_data),
    .newest_tone  (newest_tone),
    .mixed        (mixed),
    .result       (tone_data)
  );

endmodule
