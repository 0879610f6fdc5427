// Carry-save adder tree

module chnl_fft_adder_tree #(
  parameter int ROWS    = 17,
  parameter int RESULTS = 2,
  parameter int WIDTH   = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  output logic [RESULTS-1:0][WIDTH-1:0] results
);

  // Count the rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > RESULTS && count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Reduce every group of three rows to a sum and a carry row
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);
    logic [WIDTH-1:0] value [COUNT];

    if (l == 0) begin : g_input
      for (genvar r = 0; r < ROWS; r++) begin : g_row
        assign value[r] = rows[r];
      end
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(l - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[l-1].value[3*g];
        assign b = g_level[l-1].value[3*g+1];
        assign c = g_level[l-1].value[3*g+2];
        assign value[2*g] = a ^ b ^ c;
        assign value[2*g+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
      end

      for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : g_pass
        assign value[r-GROUPS] = g_level[l-1].value[r];
      end
    end
  end

  for (genvar r = 0; r < RESULTS; r++) begin : g_result
    assign results[r] = g_level[LEVELS].value[r];
  end

endmodule
