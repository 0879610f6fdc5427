// Memory BIST collar

module chnl_mbist_collar #(
  parameter  int DEPTH      = 256,
  parameter  int WIDTH      = 32,
  localparam int ADDR_WIDTH = $clog2(DEPTH),
  localparam int BYTES      = WIDTH / 8
) (
  input  logic                  clk,
  input  logic                  bist_rst_n,

  // broadcast bus from the controller
  input  logic                  bist_mode,
  input  logic                  bist_op_valid,
  input  logic                  bist_op_write,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_clear,
  output logic                  bist_fail,

  // captured read data from the wrapper
  input  logic [WIDTH-1:0]      read_data,

  // macro side
  output logic                  func_enable,
  output logic                  macro_bist_en,
  output logic                  macro_bist_write,
  output logic                  macro_bist_read,
  output logic [ADDR_WIDTH-1:0] macro_bist_addr,
  output logic [BYTES-1:0]      macro_bist_data
);

  logic       mode_in;
  logic       op_valid_in;
  logic       op_write_in;
  logic [7:0] addr_in;
  logic       data_in;
  logic       clear_in;

  // register the broadcast bus
  always_ff @(posedge clk) begin
    if (!bist_rst_n) begin
      mode_in     <= 1'b0;
      op_valid_in <= 1'b0;
      clear_in    <= 1'b0;
    end else begin
      mode_in     <= bist_mode;
      op_valid_in <= bist_op_valid;
      clear_in    <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    op_write_in <= bist_op_write;
    addr_in     <= bist_addr;
    data_in     <= bist_data;
  end

  // Keep the functional enable low from the cycle after mode_in changes
  // until two cycles after BIST_EN changes, and start ops two cycles after
  // BIST_EN rises. The macro needs one idle cycle on each side of the edge.
  logic mode_delayed;
  logic enable_delayed;
  logic ops_ready;

  always_ff @(posedge clk) begin
    if (!bist_rst_n) begin
      mode_delayed   <= 1'b0;
      enable_delayed <= 1'b0;
      ops_ready      <= 1'b0;
      func_enable    <= 1'b0;
    end else begin
      mode_delayed   <= mode_in;
      enable_delayed <= macro_bist_en;
      ops_ready      <= mode_in & macro_bist_en;
      func_enable    <= !(mode_in | mode_delayed | macro_bist_en | enable_delayed);
    end
  end

  // BIST_EN has no clear of its own. It follows mode_delayed one edge
  // later, so after a reset it falls only once the op flops are already
  // low, and it always changes at a clock edge.
  always_ff @(posedge clk) begin
    macro_bist_en <= mode_delayed;
  end

  // issue ops inside this memory
  logic in_range;
  logic issue;

  assign in_range = 32'(addr_in) < DEPTH;
  assign issue    = op_valid_in & ops_ready & mode_in & in_range;

  always_ff @(posedge clk) begin
    if (!bist_rst_n) begin
      macro_bist_write <= 1'b0;
      macro_bist_read  <= 1'b0;
    end else begin
      macro_bist_write <= issue & op_write_in;
      macro_bist_read  <= issue & !op_write_in;
    end
  end

  // One data flop a byte, so no flop drives the whole pin edge of the macro
  always_ff @(posedge clk) begin
    macro_bist_addr <= addr_in[ADDR_WIDTH-1:0];
    macro_bist_data <= {BYTES{data_in}};
  end

  // align the expected value with the captured read
  logic [1:0] expect_valid;
  logic [1:0] expect_data;

  always_ff @(posedge clk) begin
    if (!bist_rst_n) begin
      expect_valid <= 2'b00;
    end else begin
      expect_valid <= {expect_valid[0], macro_bist_read};
    end
  end

  always_ff @(posedge clk) begin
    expect_data <= {expect_data[0], macro_bist_data[0]};
  end

  // compare and keep the fail flag
  logic mismatch;

  assign mismatch = |(read_data ^ {WIDTH{expect_data[1]}});

  always_ff @(posedge clk) begin
    if (!bist_rst_n || clear_in) begin
      bist_fail <= 1'b0;
    end else if (expect_valid[1] && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
