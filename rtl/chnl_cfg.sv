// Configuration packet parser

module chnl_cfg #(
  parameter int TAP_PIPE_STAGES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic [31:0]  s_cfg_tdata,
  input  logic         s_cfg_tvalid,
  input  logic         s_cfg_tlast,
  output logic         s_cfg_tready,

  output logic         tap_wr_en,
  output logic [5:0]   tap_wr_addr,
  output logic [63:0]  tap_wr_data,
  output logic         tap_swap,
  input  logic         tap_swap_done,

  output logic         tone_wr_req,
  output logic [1:0]   tone_wr_kind,
  output logic [7:0]   tone_wr_addr,
  output logic [127:0] tone_wr_data,
  input  logic         tone_wr_ack,

  output logic         cfg_error
);

  localparam int S = TAP_PIPE_STAGES;

  localparam logic [3:0] TYPE_NULL = 4'd0;
  localparam logic [3:0] TYPE_TAP  = 4'd1;
  localparam logic [3:0] TYPE_TONE = 4'd2;
  localparam logic [3:0] TYPE_SINE = 4'd3;
  localparam logic [3:0] TYPE_COEF = 4'd4;
  localparam logic [3:0] TYPE_SWAP = 4'd5;

  localparam logic [1:0] KIND_TONE = 2'd0;
  localparam logic [1:0] KIND_SINE = 2'd1;
  localparam logic [1:0] KIND_COEF = 2'd2;

  typedef enum logic [2:0] {
    ST_DROP,
    ST_HEADER,
    ST_TAP,
    ST_TONE,
    ST_SINE,
    ST_COEF
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [7:0] words_left;
  logic       accept;
  logic [3:0] packet_type;
  logic       final_word;
  logic       error_next;
  logic       swap_start;
  logic       tone_start;
  logic       swap_wait;
  logic       swap_returned;

  assign accept = s_cfg_tvalid && s_cfg_tready;
  assign packet_type = s_cfg_tdata[31:28];
  assign final_word = (words_left == 8'd0);

  // Next state
  // A payload word that ends the packet early, or a last word without
  // TLAST, is an error. Complete items are still written in both cases.
  always_comb begin
    state_next = state;
    error_next = 1'b0;
    case (state)
      ST_DROP: begin
        if (s_cfg_tlast) begin
          state_next = ST_HEADER;
        end
      end
      ST_HEADER: begin
        case (packet_type)
          TYPE_NULL,
          TYPE_SWAP: begin
            if (!s_cfg_tlast) begin
              state_next = ST_DROP;
              error_next = 1'b1;
            end
          end
          TYPE_TAP,
          TYPE_TONE,
          TYPE_SINE,
          TYPE_COEF: begin
            if (s_cfg_tlast) begin
              error_next = 1'b1;
            end else if (packet_type == TYPE_TAP) begin
              state_next = ST_TAP;
            end else if (packet_type == TYPE_TONE) begin
              state_next = ST_TONE;
            end else if (packet_type == TYPE_SINE) begin
              state_next = ST_SINE;
            end else begin
              state_next = ST_COEF;
            end
          end
          default: begin
            error_next = 1'b1;
            if (!s_cfg_tlast) begin
              state_next = ST_DROP;
            end
          end
        endcase
      end
      default: begin
        if (final_word && s_cfg_tlast) begin
          state_next = ST_HEADER;
        end else if (final_word) begin
          state_next = ST_DROP;
          error_next = 1'b1;
        end else if (s_cfg_tlast) begin
          state_next = ST_HEADER;
          error_next = 1'b1;
        end
      end
    endcase
  end

  // Writes started by this word
  assign swap_start = accept && (state == ST_HEADER) && (packet_type == TYPE_SWAP);
  assign tone_start = accept && ((state == ST_SINE) || (final_word && ((state == ST_TONE) || (state == ST_COEF))));

  // Parser state and error flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_DROP;
      cfg_error <= 1'b0;
    end else if (accept) begin
      state <= state_next;
      if (error_next) begin
        cfg_error <= 1'b1;
      end
    end
  end

  // Payload word count, less one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= '0;
    end else if (accept) begin
      if (state == ST_HEADER) begin
        case (packet_type)
          TYPE_TAP: words_left <= {1'b0, s_cfg_tdata[13:8], 1'b1};
          TYPE_TONE: words_left <= 8'd1;
          TYPE_SINE: words_left <= s_cfg_tdata[15:8];
          default: words_left <= 8'd3;
        endcase
      end else begin
        words_left <= words_left - 1'b1;
      end
    end
  end

  // Tap word phase
  logic tap_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_second <= 1'b0;
    end else if (accept) begin
      if (state == ST_HEADER) begin
        tap_second <= 1'b0;
      end else if (state == ST_TAP) begin
        tap_second <= !tap_second;
      end
    end
  end

  // Word actions
  // The accepted word is registered before it is used, so the port pins
  // only drive flops and the wide loads below start from flops.
  typedef enum logic [3:0] {
    ACT_NONE,
    ACT_TAP_HEADER,
    ACT_TAP_LOW,
    ACT_TAP_HIGH,
    ACT_SWAP,
    ACT_TONE_HEADER,
    ACT_TONE_LOW,
    ACT_TONE_HIGH,
    ACT_SINE_HEADER,
    ACT_SINE_ENTRY,
    ACT_COEF_HEADER,
    ACT_COEF_WORD
  } action_t;

  action_t     action_next;
  action_t     action;
  logic        action_issue;
  logic [31:0] word;

  always_comb begin
    action_next = ACT_NONE;
    if (accept) begin
      case (state)
        ST_HEADER: begin
          case (packet_type)
            TYPE_TAP: action_next = ACT_TAP_HEADER;
            TYPE_TONE: action_next = ACT_TONE_HEADER;
            TYPE_SINE: action_next = ACT_SINE_HEADER;
            TYPE_COEF: action_next = ACT_COEF_HEADER;
            TYPE_SWAP: action_next = ACT_SWAP;
            default: action_next = ACT_NONE;
          endcase
        end
        ST_TAP: begin
          if (tap_second) begin
            action_next = ACT_TAP_HIGH;
          end else begin
            action_next = ACT_TAP_LOW;
          end
        end
        ST_TONE: begin
          if (final_word) begin
            action_next = ACT_TONE_HIGH;
          end else begin
            action_next = ACT_TONE_LOW;
          end
        end
        ST_SINE: action_next = ACT_SINE_ENTRY;
        ST_COEF: action_next = ACT_COEF_WORD;
        default: action_next = ACT_NONE;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      action <= ACT_NONE;
      action_issue <= 1'b0;
      word <= '0;
    end else begin
      action <= action_next;
      action_issue <= tone_start;
      word <= s_cfg_tdata;
    end
  end

  logic        tap_pipe_wr_en [S];
  logic [5:0]  tap_pipe_addr  [S];
  logic [63:0] tap_pipe_data  [S];
  logic        tap_pipe_swap  [S];

  // Gated clock for the item registers and the tap pipeline
  // These registers change only on a word action or while a tap write or
  // swap is in the pipeline, so the gate opens for exactly those cycles.
  // The last stage is included, so that its valid flag is cleared.
  logic item_enable;
  logic item_clk;

  always_comb begin
    item_enable = (action != ACT_NONE);
    for (int i = 0; i < S; i++) begin
      item_enable = item_enable || tap_pipe_wr_en[i] || tap_pipe_swap[i];
    end
  end

  chnl_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (item_enable),
    .test_mode (test_mode),
    .gclk      (item_clk)
  );

  // Tap items
  logic [5:0]  tap_branch;
  logic [31:0] tap_low_word;

  always_ff @(posedge item_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_branch <= '0;
      tap_low_word <= '0;
    end else begin
      case (action)
        ACT_TAP_HEADER: tap_branch <= word[5:0];
        ACT_TAP_LOW: tap_low_word <= word;
        ACT_TAP_HIGH: tap_branch <= tap_branch + 1'b1;
        default: begin
        end
      endcase
    end
  end

  // Tap pipeline toward the filter bank
  // Writes and the swap share one register chain so the swap can never
  // overtake a write sent before it.

  always_ff @(posedge item_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < S; i++) begin
        tap_pipe_wr_en[i] <= 1'b0;
        tap_pipe_addr[i] <= '0;
        tap_pipe_data[i] <= '0;
        tap_pipe_swap[i] <= 1'b0;
      end
    end else begin
      tap_pipe_wr_en[0] <= (action == ACT_TAP_HIGH);
      tap_pipe_addr[0] <= tap_branch;
      tap_pipe_data[0] <= {word, tap_low_word};
      tap_pipe_swap[0] <= (action == ACT_SWAP);
      for (int i = 1; i < S; i++) begin
        tap_pipe_wr_en[i] <= tap_pipe_wr_en[i-1];
        tap_pipe_addr[i] <= tap_pipe_addr[i-1];
        tap_pipe_data[i] <= tap_pipe_data[i-1];
        tap_pipe_swap[i] <= tap_pipe_swap[i-1];
      end
    end
  end

  assign tap_wr_en = tap_pipe_wr_en[S-1];
  assign tap_wr_addr = tap_pipe_addr[S-1];
  assign tap_wr_data = tap_pipe_data[S-1];
  assign tap_swap = tap_pipe_swap[S-1];

  // Swap done return path
  logic tap_done_pipe [S];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < S; i++) begin
        tap_done_pipe[i] <= 1'b0;
      end
    end else begin
      tap_done_pipe[0] <= tap_swap_done;
      for (int i = 1; i < S; i++) begin
        tap_done_pipe[i] <= tap_done_pipe[i-1];
      end
    end
  end

  assign swap_returned = tap_done_pipe[S-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_wait <= 1'b0;
    end else if (swap_start) begin
      swap_wait <= 1'b1;
    end else if (swap_returned) begin
      swap_wait <= 1'b0;
    end
  end

  // Tone engine write
  logic [7:0] sine_entry;

  always_ff @(posedge item_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_wr_kind <= KIND_TONE;
      tone_wr_addr <= '0;
      sine_entry <= '0;
    end else begin
      case (action)
        ACT_TONE_HEADER: begin
          tone_wr_kind <= KIND_TONE;
          tone_wr_addr <= {5'd0, word[2:0]};
        end
        ACT_SINE_HEADER: begin
          sine_entry <= word[7:0];
        end
        ACT_SINE_ENTRY: begin
          tone_wr_kind <= KIND_SINE;
          tone_wr_addr <= sine_entry;
          sine_entry <= sine_entry + 1'b1;
        end
        ACT_COEF_HEADER: begin
          tone_wr_kind <= KIND_COEF;
          tone_wr_addr <= '0;
        end
        default: begin
        end
      endcase
    end
  end

  // Load the data word by word, coefficients shift in from the top
  always_ff @(posedge item_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_wr_data <= '0;
    end else begin
      case (action)
        ACT_TONE_HEADER: begin
          tone_wr_data[127:64] <= {55'd0, word[8], 2'd0, word[21:16]};
        end
        ACT_TONE_LOW: begin
          tone_wr_data[31:0] <= word;
        end
        ACT_TONE_HIGH: begin
          tone_wr_data[63:32] <= word;
        end
        ACT_SINE_ENTRY: begin
          tone_wr_data <= {96'd0, word};
        end
        ACT_COEF_WORD: begin
          tone_wr_data <= {word, tone_wr_data[127:32]};
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_wr_req <= 1'b0;
    end else if (action_issue) begin
      tone_wr_req <= 1'b1;
    end else if (tone_wr_ack) begin
      tone_wr_req <= 1'b0;
    end
  end

  // Flow control
  // TREADY comes straight from a flop, so a word that starts a wait has
  // to drop it in the cycle it is taken.
  logic tone_wait;

  assign tone_wait = action_issue || (tone_wr_req && !tone_wr_ack);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_cfg_tready <= 1'b0;
    end else begin
      s_cfg_tready <= !(swap_start || tone_start)
                   && !tone_wait
                   && !(swap_wait && !swap_returned);
    end
  end

  // Handshake checks
  assert property (@(posedge clk) !tone_wr_ack || tone_wr_req)
    else $error("tone_wr_ack without a request");

  assert property (@(posedge clk) !swap_returned || swap_wait)
    else $error("tap_swap_done without a swap");

  assert property (@(posedge clk) !(s_cfg_tready && (tone_wr_req || swap_wait)))
    else $error("s_cfg_tready high while a write waits");

endmodule
