// Tone oscillator

module chnl_tone_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_load,
  input  logic [63:0] state_word,
  output logic [63:0] next_word,
  input  logic        sine_request,
  input  logic        sine_cosine,
  input  logic [2:0]  sine_tone,
  output logic [7:0]  sine_addr,
  input  logic [31:0] sine_word,
  input  logic [2:0]  mix_tone,
  output logic [15:0] mix_sine,
  output logic [15:0] mix_cosine
);

  function automatic logic signed [15:0] sat16(input logic signed [25:0] value);
    if (value > 26'sd32767) begin
      return 16'sh7fff;
    end else if (value < -26'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Hold the tone word
  // The word keeps the angle itself, phase plus offset, beside the
  // increment. A tone write stores the offset as the starting angle, so each
  // frame needs one read and one write of a single word.
  logic [63:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else if (word_load) begin
      word <= state_word;
    end
  end

  // Advance the angle by the increment
  logic [31:0] angle;
  logic [31:0] increment;
  logic [31:0] next_angle;

  assign angle = word[63:32];
  assign increment = word[31:0];

  chnl_tone_sum #(
    .WIDTH (32)
  ) u_advance (
    .a   (angle),
    .b   (increment),
    .c   ('0),
    .d   ('0),
    .sum (next_angle)
  );

  assign next_word = {next_angle, increment};

  // Fold the angle into the quarter-wave table
  logic [1:0]  quadrant;
  logic [15:0] fraction;

  assign quadrant = angle[31:30] + {1'b0, sine_cosine};
  assign fraction = angle[29:14] ^ {16{quadrant[0]}};
  assign sine_addr = fraction[15:8];

  // Carry the weight and sign to the table data
  logic [1:0] request_valid;
  logic [7:0] request_weight [2];
  logic [1:0] request_negate;
  logic [1:0] request_cosine;
  logic [2:0] request_tone [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= '0;
      request_weight[0] <= '0;
      request_weight[1] <= '0;
      request_negate <= '0;
      request_cosine <= '0;
      request_tone[0] <= '0;
      request_tone[1] <= '0;
    end else begin
      request_valid <= {request_valid[0], sine_request};
      request_weight[0] <= fraction[7:0];
      request_weight[1] <= request_weight[0];
      request_negate <= {request_negate[0], quadrant[1]};
      request_cosine <= {request_cosine[0], sine_cosine};
      request_tone[0] <= sine_tone;
      request_tone[1] <= request_tone[0];
    end
  end

  // Multiply the slope by the weight
  logic signed [15:0] slope;
  logic signed [8:0]  weight;
  logic signed [23:0] product;
  logic signed [15:0] value;
  logic        [1:0]  interp_valid;
  logic        [1:0]  interp_negate;
  logic        [1:0]  interp_cosine;
  logic        [2:0]  interp_tone [2];

  assign slope = sine_word[31:16];
  assign weight = {1'b0, request_weight[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      value <= '0;
    end else begin
      product <= slope * weight;
      value <= sine_word[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_valid <= '0;
      interp_negate <= '0;
      interp_cosine <= '0;
      interp_tone[0] <= '0;
      interp_tone[1] <= '0;
    end else begin
      interp_valid <= {interp_valid[0], request_valid[1]};
      interp_negate <= {interp_negate[0], request_negate[1]};
      interp_cosine <= {interp_cosine[0], request_cosine[1]};
      interp_tone[0] <= request_tone[1];
      interp_tone[1] <= interp_tone[0];
    end
  end

  // Interpolate between table entries
  logic signed [25:0] interpolated;
  logic signed [15:0] magnitude;

  assign interpolated = 26'(value) + ((26'(product) + 26'sd128) >>> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
    end else begin
      magnitude <= sat16(interpolated);
    end
  end

  // Apply the sign and store per tone
  logic signed [15:0] signed_result;
  logic        [15:0] sine_store [8];
  logic        [15:0] cosine_store [8];

  assign signed_result = interp_negate[1] ? sat16(-26'(magnitude)) : magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 8; t++) begin
        sine_store[t] <= '0;
        cosine_store[t] <= '0;
      end
    end else if (interp_valid[1]) begin
      if (interp_cosine[1]) begin
        cosine_store[interp_tone[1]] <= signed_result;
      end else begin
        sine_store[interp_tone[1]] <= signed_result;
      end
    end
  end

  assign mix_sine = sine_store[mix_tone];
  assign mix_cosine = cosine_store[mix_tone];

endmodule
