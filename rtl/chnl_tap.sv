// IEEE 1149.1 test access port

module chnl_tap #(
  parameter logic [31:0] IDCODE_VALUE = 32'h1A4EC001,
  parameter int          NUM_BINS     = 32
) (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  input  logic       test_mode,

  // chip boundary register
  output logic       bsr_select,
  output logic       bsr_capture,
  output logic       bsr_shift,
  output logic       bsr_update,
  output logic       bsr_mode,
  input  logic       bsr_tdo,

  // BIST control, tck domain
  output logic       mbist_run,
  output logic [9:0] mbist_sel,

  // clk domain status, not synchronized
  input  logic       mbist_busy,
  input  logic       mbist_done,
  input  logic [9:0] mbist_fail,
  input  logic       gap_flag,
  input  logic       cfg_error,
  input  logic       running,
  input  logic       bist_mode
);

  // TAP states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  // instructions
  localparam logic [3:0] EXTEST         = 4'b0000;
  localparam logic [3:0] SAMPLE_PRELOAD = 4'b0001;
  localparam logic [3:0] IDCODE         = 4'b0010;
  localparam logic [3:0] MBIST_CTRL     = 4'b1000;
  localparam logic [3:0] MBIST_STATUS   = 4'b1001;
  localparam logic [3:0] STATUS         = 4'b1010;

  localparam logic [3:0] BIN_BITS = 4'($clog2(NUM_BINS));

  // TAP reset
  // trst_n resets the controller directly, so that the state follows TMS from
  // the first rising tck edge after its release. The port's input budget
  // times that release against tck, and TMS is high while trst_n rises.
  logic tap_rst_n;

  assign tap_rst_n = trst_n;

  // synchronize the clk domain status
  logic busy_sync;
  logic done_sync;
  logic gap_sync;
  logic cfg_error_sync;
  logic running_sync;
  logic bist_mode_sync;

  chnl_sync #(
    .WIDTH (2)
  ) u_mbist_sync (
    .clk   (tck),
    .rst_n (tap_rst_n),
    .d     ({mbist_done, mbist_busy}),
    .q     ({done_sync, busy_sync})
  );

  chnl_sync #(
    .WIDTH (4)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (tap_rst_n),
    .d     ({bist_mode, running, cfg_error, gap_flag}),
    .q     ({bist_mode_sync, running_sync, cfg_error_sync, gap_sync})
  );

  // state machine
  logic [3:0] state;
  logic [3:0] next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  // As IEEE 1149.1 asks, the instruction loads at the falling tck edge in
  // Update-IR and returns to IDCODE at the falling edge in Test-Logic-Reset.
  logic [3:0] ir_shift;
  logic [3:0] instruction;
  logic [3:0] instruction_next;

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir_shift <= 4'b0001;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_comb begin
    if (state == TEST_LOGIC_RESET) begin
      instruction_next = IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction_next = ir_shift;
    end else begin
      instruction_next = instruction;
    end
  end

  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction <= IDCODE;
    end else begin
      instruction <= instruction_next;
    end
  end

  logic boundary_selected;

  assign boundary_selected = instruction == EXTEST || instruction == SAMPLE_PRELOAD;

  // data registers, sharing one shift register
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;
  logic [10:0] mbist_ctrl;
  logic [9:0]  fail_view;

  assign fail_view = done_sync ? mbist_fail : 10'd0;

  always_comb begin
    case (instruction)
      IDCODE:       dr_capture = IDCODE_VALUE;
      MBIST_CTRL:   dr_capture = {21'd0, mbist_ctrl};
      MBIST_STATUS: dr_capture = {20'd0, fail_view, done_sync, busy_sync};
      STATUS:       dr_capture = {24'd0, BIN_BITS, bist_mode_sync, running_sync, cfg_error_sync, gap_sync};
      default:      dr_capture = 32'd0;
    endcase
  end

  // shift in at the top bit of the selected register
  always_comb begin
    dr_shifted = {1'b0, dr_shift[31:1]};
    case (instruction)
      IDCODE:       dr_shifted[31] = tdi;
      MBIST_CTRL:   dr_shifted[10] = tdi;
      MBIST_STATUS: dr_shifted[11] = tdi;
      STATUS:       dr_shifted[7] = tdi;
      default:      dr_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // MBIST_CTRL's parallel output loads at the falling tck edge in Update-DR
  // and clears at the falling edge in Test-Logic-Reset.
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      mbist_ctrl <= 11'd0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_ctrl <= 11'd0;
    end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
      mbist_ctrl <= dr_shift[10:0];
    end
  end

  assign mbist_run = mbist_ctrl[0];
  assign mbist_sel = mbist_ctrl[10:1];

  // falling-edge outputs
  logic tdo_negedge;
  logic bsr_select_negedge;
  logic bsr_capture_negedge;
  logic bsr_shift_negedge;
  logic bsr_update_negedge;
  logic bsr_mode_negedge;

  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo_negedge         <= 1'b0;
      bsr_select_negedge  <= 1'b0;
      bsr_capture_negedge <= 1'b0;
      bsr_shift_negedge   <= 1'b0;
      bsr_update_negedge  <= 1'b0;
      bsr_mode_negedge    <= 1'b0;
    end else begin
      if (state == SHIFT_IR) begin
        tdo_negedge <= ir_shift[0];
      end else if (state == SHIFT_DR) begin
        tdo_negedge <= boundary_selected ? bsr_tdo : dr_shift[0];
      end else begin
        tdo_negedge <= 1'b0;
      end
      bsr_select_negedge  <= instruction_next == EXTEST || instruction_next == SAMPLE_PRELOAD;
      bsr_capture_negedge <= boundary_selected && state == CAPTURE_DR;
      bsr_shift_negedge   <= boundary_selected && state == SHIFT_DR;
      bsr_update_negedge  <= boundary_selected && state == UPDATE_DR;
      bsr_mode_negedge    <= instruction_next == EXTEST;
    end
  end

  assign tdo = tdo_negedge;

  // hold the boundary register idle during scan
  assign bsr_select  = bsr_select_negedge & !test_mode;
  assign bsr_capture = bsr_capture_negedge & !test_mode;
  assign bsr_shift   = bsr_shift_negedge & !test_mode;
  assign bsr_update  = bsr_update_negedge & !test_mode;
  assign bsr_mode    = bsr_mode_negedge & !test_mode;

endmodule
