// March C- memory BIST controller

module chnl_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  // TAP side, tck domain
  input  logic       mbist_run,
  input  logic [9:0] mbist_sel,
  output logic       mbist_busy,
  output logic       mbist_done,
  output logic [9:0] mbist_fail,

  output logic       bist_hold,
  output logic       bist_status,
  output logic       bist_clk,

  // broadcast bus to the collars
  output logic [9:0] bist_mode,
  output logic       bist_op_valid,
  output logic       bist_op_write,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_clear,
  input  logic [9:0] bist_fail
);

  // A collar takes ops four cycles after its bist_mode rises and lets
  // function back in six cycles after it falls. The last read of a pass
  // reaches fail_in seven cycles after it leaves the counters.
  localparam int SETTLE_CYCLES = 8;
  localparam int DRAIN_CYCLES  = 10;
  localparam int HOLD_CYCLES   = 8;
  localparam int LAST_ELEMENT  = 5;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    MARCH,
    DRAIN,
    DONE
  } state_t;

  // synchronize run
  logic run_sync;
  logic run_prev;
  logic start;

  // Reset the synchronizer and the edge detector to 1 so that a run that
  // is still high after rst_n does not start another pass.
  chnl_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_run),
    .q     (run_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_prev <= 1'b1;
    end else begin
      run_prev <= run_sync;
    end
  end

  assign start = run_sync & !run_prev;

  // Gated clock for the march, the bus and the collars
  // The gate stays open for TAIL_CYCLES after run falls, which covers the
  // controller's return to IDLE, the bus clearing and the collars' own six
  // cycles back to function. It also opens through reset, because the
  // collars clear synchronously.
  localparam int TAIL_CYCLES = 15;

  logic [3:0] tail_count;
  logic       gate_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_count <= 4'(TAIL_CYCLES);
    end else if (run_sync) begin
      tail_count <= 4'(TAIL_CYCLES);
    end else if (tail_count != 4'd0) begin
      tail_count <= tail_count - 4'd1;
    end
  end

  assign gate_enable = run_sync || tail_count != 4'd0;

  chnl_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gclk      (bist_clk)
  );

  // March position
  state_t     state;
  logic [3:0] wait_count;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_op;
  logic [9:0] select;

  logic       single_op;
  logic       descending;
  logic       write_op;
  logic       write_value;
  logic       read_value;
  logic       element_end;
  logic [2:0] next_element;

  assign single_op    = element == 3'd0 || element == 3'(LAST_ELEMENT);
  assign descending   = element == 3'd3 || element == 3'd4;
  assign write_op     = element == 3'd0 || second_op;
  assign write_value  = element == 3'd1 || element == 3'd3;
  assign read_value   = element == 3'd2 || element == 3'd4;
  assign element_end  = descending ? address == 8'd0 : address == 8'd255;
  assign next_element = element + 3'd1;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= 4'd0;
      element    <= 3'd0;
      address    <= 8'd0;
      second_op  <= 1'b0;
      select     <= 10'd0;
    end else if (!run_sync) begin
      state      <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state      <= SETTLE;
            wait_count <= 4'(SETTLE_CYCLES - 1);
            select     <= mbist_sel;
          end
        end

        SETTLE: begin
          element   <= 3'd0;
          address   <= 8'd0;
          second_op <= 1'b0;
          if (wait_count == 4'd0) begin
            state <= MARCH;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end

        MARCH: begin
          if (!single_op && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!element_end) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'(LAST_ELEMENT)) begin
              state      <= DRAIN;
              wait_count <= 4'(DRAIN_CYCLES - 1);
            end else begin
              element <= next_element;
              address <= (next_element == 3'd3 || next_element == 3'd4) ? 8'd255 : 8'd0;
            end
          end
        end

        DRAIN: begin
          if (wait_count == 4'd0) begin
            state <= DONE;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // drive the broadcast bus
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode     <= 10'd0;
      bist_op_valid <= 1'b0;
      bist_op_write <= 1'b0;
      bist_addr     <= 8'd0;
      bist_data     <= 1'b0;
      bist_clear    <= 1'b0;
    end else begin
      bist_mode     <= (run_sync && state != IDLE) ? select : 10'd0;
      bist_op_valid <= run_sync && state == MARCH;
      bist_op_write <= write_op;
      bist_addr     <= address;
      bist_data     <= write_op ? write_value : read_value;
      bist_clear    <= state == SETTLE;
    end
  end

  // collect the results
  logic [9:0] fail_in;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_in <= 10'd0;
    end else begin
      fail_in <= bist_fail;
    end
  end

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_busy <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 10'd0;
    end else if (!run_sync) begin
      mbist_busy <= 1'b0;
      mbist_done <= 1'b0;
    end else if (start && state == IDLE) begin
      mbist_busy <= 1'b1;
      mbist_fail <= 10'd0;
    end else if (state == DRAIN && wait_count == 4'd0) begin
      mbist_busy <= 1'b0;
      mbist_done <= 1'b1;
      mbist_fail <= fail_in & select;
    end
  end

  // hold the datapath until the collars are back in function
  logic [3:0] hold_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 4'd0;
      bist_hold  <= 1'b1;
    end else begin
      if (bist_mode != 10'd0) begin
        hold_count <= 4'(HOLD_CYCLES);
      end else if (hold_count != 4'd0) begin
        hold_count <= hold_count - 4'd1;
      end
      bist_hold <= run_sync || hold_count != 4'd0;
    end
  end

  // BIST mode for STATUS
  // It follows bist_hold, but stays low in reset and until the run
  // synchronizer holds a value sampled after reset, so that the reset value
  // of the synchronizer never shows.
  logic [1:0] run_sampled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_sampled <= 2'b00;
      bist_status <= 1'b0;
    end else begin
      run_sampled <= {run_sampled[0], 1'b1};
      bist_status <= run_sampled[1] && (run_sync || hold_count != 4'd0);
    end
  end

endmodule
