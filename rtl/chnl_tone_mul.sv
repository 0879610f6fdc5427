// Tone multiplier stage

module chnl_tone_mul #(
  parameter int WIDTH = 32,
  parameter int OFFSET = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] data,
  input  logic        [15:0] factor,
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  // The product leaves in carry-save form, so sum + carry modulo 2^WIDTH is
  // data * factor + OFFSET. WIDTH is the width of the adder that takes it,
  // because the two halves can't be sign-extended separately. OFFSET carries
  // the consumer's rounding constant and is small enough to stay below bit 16.

  // Radix-4 Booth rows carry an inverted sign bit. This constant stands for
  // the sign extension of all eight rows.
  localparam logic [63:0] EXTEND_SUM = 64'd2863267840;
  localparam logic [WIDTH-1:0] EXTEND = WIDTH'(-EXTEND_SUM);

  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    logic [WIDTH-1:0] total;
    logic [WIDTH-1:0] majority;
    total = a ^ b ^ c;
    majority = (a & b) | (a & c) | (b & c);
    return {majority << 1, total};
  endfunction

  // Form the Booth rows
  logic [16:0]      factor_ext;
  logic [WIDTH-1:0] rows [9];

  assign factor_ext = {factor, 1'b0};

  logic [WIDTH-1:0] constant_row;

  always_comb begin
    logic [2:0]  digit;
    logic        one;
    logic        two;
    logic        negate;
    logic [17:0] magnitude;
    logic [17:0] selected;
    constant_row = EXTEND;
    for (int i = 0; i < 8; i++) begin
      digit = factor_ext[2*i +: 3];
      one = digit[0] ^ digit[1];
      two = (digit == 3'b011) || (digit == 3'b100);
      negate = digit[2];
      if (one) begin
        magnitude = {data[15], data[15], data};
      end else if (two) begin
        magnitude = {data[15], data, 1'b0};
      end else begin
        magnitude = '0;
      end
      selected = magnitude ^ {18{negate}};
      rows[i] = WIDTH'({~selected[17], selected[16:0]}) << (2 * i);
      constant_row[2*i] = negate;
    end
    rows[8] = constant_row + WIDTH'(OFFSET);
  end

  // Reduce nine rows to two
  logic [WIDTH-1:0] level1 [6];
  logic [WIDTH-1:0] level2 [4];
  logic [WIDTH-1:0] level3 [3];
  logic [WIDTH-1:0] level4 [2];

  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];
  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      carry <= '0;
    end else begin
      sum <= level4[0];
      carry <= level4[1];
    end
  end

endmodule
