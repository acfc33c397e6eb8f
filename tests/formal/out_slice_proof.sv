// Proof harness for the state-out slice's ready register after a core reset.
module out_slice_proof #(
  parameter int RESET_EDGES = 3,                // clk_core edges a reset pulse spans at least
  parameter bit SLICE_CLEARS_AT_ONCE = 1'b0     // the slices on the asynchronous reset
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // FRAME CONTROL
  input  logic        enable,
  input  logic [9:0]  last_pair,
  input  logic [11:0] last_row,
  input  logic [1:0]  status_clear,
  input  logic        pix_valid,
  input  logic        pix_tuser,
  input  logic        pix_tlast,
  input  logic        state_valid,
  input  logic        state_tuser,
  input  logic        state_tlast,

  // STATE OUT
  input  logic [71:0] lane_word,                // the lanes' two pixels
  input  logic        state_out_tready
);

  // TEST PINS
  (* anyconst *) logic test_mode;               // either value, held for the whole run
  logic scan_en;

  assign scan_en = 1'b0;

  // RESETS
  logic core_arst_n;
  logic core_srst_n;
  logic slice_reset_n;

  hdr_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .arst_n    (core_arst_n),
    .srst_n    (core_srst_n)
  );

  assign slice_reset_n = SLICE_CLEARS_AT_ONCE ? core_arst_n : core_srst_n;

  // FRAME CONTROL
  logic push;
  logic push_tuser;
  logic push_tlast;
  logic advance;

  hdr_frame_ctrl u_frame_ctrl (
    .clk                (clk_core),
    .scan_en            (scan_en),
    .srst_n             (core_srst_n),
    .advance            (advance),
    .enable             (enable),
    .last_pair          (last_pair),
    .last_row           (last_row),
    .status_clear       (status_clear),
    .frame_start        (),
    .busy               (),
    .pix_marker_error   (),
    .state_marker_error (),
    .frame_count        (),
    .core_ready         (),
    .pix_valid          (pix_valid),
    .pix_tuser          (pix_tuser),
    .pix_tlast          (pix_tlast),
    .pix_ready          (),
    .state_valid        (state_valid),
    .state_tuser        (state_tuser),
    .state_tlast        (state_tlast),
    .state_ready        (),
    .take               (),
    .line_enable        (),
    .line_write         (),
    .line_address       (),
    .r0_back_row_odd    (),
    .r0_front_row_odd   (),
    .r0_back_pair_odd   (),
    .r5_front_valid     (),
    .r5_virtual         (),
    .r5_word            (),
    .r5_pair_odd        (),
    .r5_row             (),
    .r7_front_valid     (),
    .r7_virtual         (),
    .r7_first           (),
    .r7_line_end        (),
    .r7_pair_odd        (),
    .r7_row             (),
    .r7_row_ge4         (),
    .r7_row_ge2         (),
    .front_load         (),
    .level_load         (),
    .back_load          (),
    .r5_row_ge2         (),
    .push               (push),
    .push_tuser         (push_tuser),
    .push_tlast         (push_tlast)
  );

  // OUTPUT SLICE
  // The top leaves in_ready open. It is read here only to observe it.
  logic [73:0] out_word;
  logic        out_ready_flag;
  logic [73:0] state_out_word;
  logic        state_out_tvalid;
  logic        out_full;

  assign out_word = {push_tlast, push_tuser, lane_word};

  hdr_stream_slice #(.WIDTH(74), .SYNC_RESET(!SLICE_CLEARS_AT_ONCE)) u_out_slice (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .rst_n     (slice_reset_n),
    .in_data   (out_word),
    .in_valid  (push),
    .in_ready  (out_ready_flag),
    .out_data  (state_out_word),
    .out_valid (state_out_tvalid),
    .out_ready (state_out_tready),
    .full      (out_full)
  );

  assign advance = ~out_full;

  // MUTATED COPY
  // The proof script forces this copy's in_ready register to 1. The copy
  // sees the same inputs as u_out_slice, so equal outputs on every step
  // mean that the mutated top behaves as the original one.
  logic        mutant_ready_flag;
  logic [73:0] mutant_out_word;
  logic        mutant_out_valid;
  logic        mutant_full;

  hdr_stream_slice #(.WIDTH(74), .SYNC_RESET(!SLICE_CLEARS_AT_ONCE)) u_mutant_slice (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .rst_n     (slice_reset_n),
    .in_data   (out_word),
    .in_valid  (push),
    .in_ready  (mutant_ready_flag),
    .out_data  (mutant_out_word),
    .out_valid (mutant_out_valid),
    .out_ready (state_out_tready),
    .full      (mutant_full)
  );

  // RESET PIN RULE
  // Every step may move clk_core or rst_core_n, so a pulse can fall and rise
  // between two clock edges or while the clock is stopped. An edge counts
  // when the reset was low on the step before it, which is the value that
  // the flops sample at that edge.
  logic       clock_before = 1'b1;
  logic       reset_before = 1'b0;
  logic [2:0] held_edges = 3'd0;                // edges seen so far in this pulse
  logic       edge_in_reset;
  logic [2:0] pulse_edges;
  logic       released = 1'b0;                  // the first pulse has ended
  logic       checking;

  assign edge_in_reset = clk_core & ~clock_before & ~reset_before;
  assign pulse_edges = (held_edges == 3'd7) ? 3'd7 : held_edges + {2'b00, edge_in_reset};
  assign checking = released | rst_core_n;

  always @($global_clock) begin
    clock_before <= clk_core;
    reset_before <= rst_core_n;
    held_edges <= rst_core_n ? 3'd0 : pulse_edges;
    if (rst_core_n) begin
      released <= 1'b1;
    end
  end

  // The proof starts inside a reset pulse, with every register free. That
  // first pulse always keeps the rule, so that a shorter RESET_EDGES can only
  // fail on a pulse in the middle of traffic.
  initial begin
    assume (!rst_core_n);
  end

  always @* begin
    if (!reset_before && rst_core_n && !released) begin
      assume (pulse_edges >= 3);
    end
    if (!reset_before && rst_core_n) begin
      assume (pulse_edges >= RESET_EDGES);
    end
  end

  // PROPERTIES
  always @* begin
    if (checking && slice_reset_n) begin
      ready_before_push: assert (!push || out_ready_flag);
    end
    if (checking) begin
      mutant_same_outputs: assert (mutant_out_valid == state_out_tvalid
                                   && mutant_out_word == state_out_word
                                   && mutant_full == out_full);
    end
  end

endmodule
