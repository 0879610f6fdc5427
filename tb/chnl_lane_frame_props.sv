// Tone schedule lane frame properties

// A copy of lane_frame without its reset, from any start value, gives every
// enabled history read the same address as the register itself.

module chnl_lane_frame_props (
  input logic       clk,
  input logic       rst_n,
  input logic       arm_slot,
  input logic       next_odd,
  input logic [2:0] frame,
  input logic       hist_rd_en,
  input logic [7:0] hist_rd_addr,
  input logic [2:0] lane_request_tone,
  input logic [2:0] lane_request_tap
);

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // The copy starts from any value and keeps it through every reset
  (* anyconst *) logic [2:0] start_frame;
  logic [2:0] unreset_frame;
  logic [2:0] unreset_now;

  assign unreset_now = first ? start_frame : unreset_frame;

  always_ff @(posedge clk) begin
    if (rst_n && arm_slot && next_odd)
      unreset_frame <= frame + 1'b1;
    else
      unreset_frame <= unreset_now;
  end

  always_comb begin
    if (first)
      assume (!rst_n);
    if (hist_rd_en)
      assert (hist_rd_addr == {2'd0, lane_request_tone, 3'(unreset_now - lane_request_tap)});
  end

endmodule

bind chnl_tone_schedule chnl_lane_frame_props u_lane_frame_props (
  .clk               (clk),
  .rst_n             (rst_n),
  .arm_slot          (arm_slot),
  .next_odd          (next_odd),
  .frame             (frame),
  .hist_rd_en        (hist_rd_en),
  .hist_rd_addr      (hist_rd_addr),
  .lane_request_tone (lane_request_tone),
  .lane_request_tap  (lane_request_tap)
);
