// Tone four-input adder

module chnl_tone_sum #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] sum
);

  // Two carry-save rows feed a Kogge-Stone carry tree. Synthesis left the
  // plain adders as long carry chains at this width.
  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-1:0] first_carry;
  logic [WIDTH-1:0] second_sum;
  logic [WIDTH-1:0] second_carry;

  assign first_sum = a ^ b ^ c;
  assign first_carry = ((a & b) | (a & c) | (b & c)) << 1;
  assign second_sum = first_sum ^ first_carry ^ d;
  assign second_carry = ((first_sum & first_carry) | (first_sum & d) | (first_carry & d)) << 1;

  // Resolve the carries
  logic [WIDTH-2:0] generate_all;

  always_comb begin
    logic [WIDTH-2:0] generate_level;
    logic [WIDTH-2:0] propagate_level;
    logic [WIDTH-2:0] generate_next;
    logic [WIDTH-2:0] propagate_next;
    generate_level = second_sum[WIDTH-2:0] & second_carry[WIDTH-2:0];
    propagate_level = second_sum[WIDTH-2:0] ^ second_carry[WIDTH-2:0];
    for (int span = 1; span < WIDTH - 1; span = span * 2) begin
      generate_next = generate_level;
      propagate_next = propagate_level;
      for (int i = span; i < WIDTH - 1; i++) begin
        generate_next[i] = generate_level[i] | (propagate_level[i] & generate_level[i-span]);
        propagate_next[i] = propagate_level[i] & propagate_level[i-span];
      end
      generate_level = generate_next;
      propagate_level = propagate_next;
    end
    generate_all = generate_level;
  end

  assign sum = second_sum ^ second_carry ^ {generate_all, 1'b0};

endmodule
