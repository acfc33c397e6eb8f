// Assertion bench for the two-cycle paths from the shadow registers of parrotlet_hdr.
`timescale 1ns/1ps

module shadow_hold_tb;

  localparam real CORE_HALF     = 3.571;         // ns, a period of 7.142 ns
  localparam int  BUS_TIMEOUT   = 64;            // bus cycles for one handshake
  localparam int  CYCLE_LIMIT   = 20000;         // core cycles for the whole run
  localparam int  GAP_PERCENT   = 30;            // idle beats at an input with gaps
  localparam int  STALL_PERCENT = 40;            // edges the sink holds off when it stalls

  localparam logic [11:0] ADDR_CTRL            = 12'h000;
  localparam logic [11:0] ADDR_WIDTH           = 12'h010;
  localparam logic [11:0] ADDR_HEIGHT          = 12'h014;
  localparam logic [11:0] ADDR_GAIN            = 12'h018;
  localparam logic [11:0] ADDR_GHOST_THRESHOLD = 12'h01C;
  localparam logic [11:0] ADDR_BLACK_LEVEL     = 12'h020;
  localparam logic [11:0] ADDR_THRESHOLD       = 12'h030;

  // PINS
  logic        clk_core;
  logic        clk_axil;
  logic        rst_core_n;
  logic        rst_axil_n;
  logic [23:0] pix_in_tdata;
  logic        pix_in_tuser;
  logic        pix_in_tlast;
  logic        pix_in_tvalid;
  logic        pix_in_tready;
  logic [71:0] state_in_tdata;
  logic        state_in_tuser;
  logic        state_in_tlast;
  logic        state_in_tvalid;
  logic        state_in_tready;
  logic [71:0] state_out_tdata;
  logic        state_out_tuser;
  logic        state_out_tlast;
  logic        state_out_tvalid;
  logic        state_out_tready;
  logic [11:0] axil_awaddr;
  logic [2:0]  axil_awprot;
  logic        axil_awvalid;
  logic        axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [11:0] axil_araddr;
  logic [2:0]  axil_arprot;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  parrotlet_hdr dut (
    .clk_core         (clk_core),
    .clk_axil         (clk_axil),
    .rst_core_n       (rst_core_n),
    .rst_axil_n       (rst_axil_n),
    .pix_in_tdata     (pix_in_tdata),
    .pix_in_tuser     (pix_in_tuser),
    .pix_in_tlast     (pix_in_tlast),
    .pix_in_tvalid    (pix_in_tvalid),
    .pix_in_tready    (pix_in_tready),
    .state_in_tdata   (state_in_tdata),
    .state_in_tuser   (state_in_tuser),
    .state_in_tlast   (state_in_tlast),
    .state_in_tvalid  (state_in_tvalid),
    .state_in_tready  (state_in_tready),
    .state_out_tdata  (state_out_tdata),
    .state_out_tuser  (state_out_tuser),
    .state_out_tlast  (state_out_tlast),
    .state_out_tvalid (state_out_tvalid),
    .state_out_tready (state_out_tready),
    .axil_awaddr      (axil_awaddr),
    .axil_awprot      (axil_awprot),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_bresp       (axil_bresp),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_araddr      (axil_araddr),
    .axil_arprot      (axil_arprot),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CLOCKS
  // Both clocks change in one statement list, so every rising edge of
  // clk_axil falls on a rising edge of clk_core.
  initial begin
    clk_core = 1'b0;
    clk_axil = 1'b0;
    forever begin
      #(CORE_HALF);
      clk_core = 1'b1;
      clk_axil = ~clk_axil;
      #(CORE_HALF);
      clk_core = 1'b0;
    end
  end

  // Every check below runs at the falling edge, when the rising edge before
  // it has settled and the enables for the next one are known.
  int core_edge = 0;

  always @(posedge clk_core) begin
    core_edge <= core_edge + 1;
  end

  // EXCEPTIONS
  // One entry per multicycle exception of the 140 MHz constraints, with the
  // gated clock of its consumer registers in each lane. A consumer loads on
  // an edge exactly when its gated clock pulses, since the gate is its only
  // enable.
  localparam int EXCEPTIONS = 3;
  localparam int LANES      = 2;

  string exception_name [EXCEPTIONS] = '{"gain to front R2", "gain to back R2", "thresholds to front R4"};
  string consumer_name  [EXCEPTIONS] = '{"u_front_eval.r2_scaled", "u_back_eval.r2_scaled", "u_innovation.r4_bound"};
  int    exception_cycles [EXCEPTIONS] = '{2, 2, 2};

  int consumer_pulses [EXCEPTIONS][LANES];
  int shadow_pulses = 0;

  always @(posedge dut.g_lane[0].u_lane.u_front_eval.r2_clock) consumer_pulses[0][0]++;
  always @(posedge dut.g_lane[1].u_lane.u_front_eval.r2_clock) consumer_pulses[0][1]++;
  always @(posedge dut.g_lane[0].u_lane.u_back_eval.r2_clock)  consumer_pulses[1][0]++;
  always @(posedge dut.g_lane[1].u_lane.u_back_eval.r2_clock)  consumer_pulses[1][1]++;
  always @(posedge dut.g_lane[0].u_lane.u_innovation.r4_clock) consumer_pulses[2][0]++;
  always @(posedge dut.g_lane[1].u_lane.u_innovation.r4_clock) consumer_pulses[2][1]++;
  always @(posedge dut.u_shadows.load_clk) shadow_pulses++;

  // SHADOW GROUPS
  localparam int GROUPS = 6;

  string group_name [GROUPS] = '{"last_pair", "last_row", "frame_gain", "frame_ghost_threshold",
                                 "frame_black_levels", "frame_thresholds"};

  function automatic logic [47:0] group_value(input int group);
    case (group)
      0:       return 48'(dut.last_pair);
      1:       return 48'(dut.last_row);
      2:       return 48'(dut.frame_gain);
      3:       return 48'(dut.frame_ghost_threshold);
      4:       return dut.frame_black_levels;
      default: return 48'(dut.frame_thresholds);
    endcase
  endfunction

  // CHECK
  // Armed once the core reset has reached frame control, so that every gate
  // enable is known. A shadow load at edge t counts whether or not the value
  // changes, which covers every change.
  bit          armed = 1'b0;
  int          shadow_seen;
  int          consumer_seen [EXCEPTIONS][LANES];
  int          last_load_edge = -1000000;
  int          shadow_loads = 0;
  logic [47:0] group_before [GROUPS];          // at the frame start before
  int          group_changes [GROUPS];          // frame starts that changed the group
  int          frame_start_loads = 0;
  int          consumer_loads [EXCEPTIONS];
  int          nearest_load [EXCEPTIONS];
  bit          first_after_load [EXCEPTIONS];
  int          violations [EXCEPTIONS];

  initial begin
    foreach (nearest_load[index]) begin
      nearest_load[index] = 1000000;
      violations[index] = 0;
      consumer_loads[index] = 0;
    end
    foreach (group_changes[index]) begin
      group_changes[index] = 0;
    end
  end

  // frame_start before an edge, sampled at the falling edge ahead of it
  bit    start_pending = 1'b0;
  string bad = "";                               // the bad input of this run, if any
  bit    bad_done = 1'b0;
  bit    release_pending = 1'b0;

  always @(negedge clk_core) begin
    if (!armed && dut.core_srst_n === 1'b0 && dut.u_frame_ctrl.state === 2'd0) begin
      armed = 1'b1;
      shadow_seen = shadow_pulses;
      consumer_seen = consumer_pulses;
    end else if (armed) begin
      if (shadow_pulses != shadow_seen) begin
        shadow_seen = shadow_pulses;
        last_load_edge = core_edge;
        shadow_loads++;
        foreach (first_after_load[index]) begin
          first_after_load[index] = 1'b1;
        end
        if (start_pending) begin
          frame_start_loads++;
        end
        for (int group = 0; group < GROUPS; group++) begin
          if (start_pending && frame_start_loads > 1 && group_value(group) !== group_before[group]) begin
            group_changes[group]++;
          end
          if (start_pending) begin
            group_before[group] = group_value(group);
          end
        end
      end

      for (int index = 0; index < EXCEPTIONS; index++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int distance;
          if (consumer_pulses[index][lane] == consumer_seen[index][lane]) begin
            continue;
          end
          consumer_seen[index][lane] = consumer_pulses[index][lane];
          consumer_loads[index]++;
          distance = core_edge - last_load_edge;
          if (first_after_load[index] && distance > 0 && distance < nearest_load[index]) begin
            nearest_load[index] = distance;
          end
          if (distance > 0) begin
            first_after_load[index] = 1'b0;
          end
          if (distance >= 1 && distance < exception_cycles[index]) begin
            violations[index]++;
            $display("SHADOW HOLD FAIL %s: g_lane[%0d].u_lane.%s loaded at core edge %0d, %0d after the shadows loaded at edge %0d (N = %0d)",
                     exception_name[index], lane, consumer_name[index], core_edge, distance, last_load_edge,
                     exception_cycles[index]);
          end
        end
      end

      if (bad == "early_consumer" && !bad_done && frame_start_loads == 2 && last_load_edge == core_edge) begin
        bad_done = 1'b1;
        $display("SHADOW HOLD bad input: lane 0 back R2 gate forced open before core edge %0d", core_edge + 1);
        force dut.g_lane[0].u_lane.u_back_eval.u_r2_gate.enable = 1'b1;
        release_pending = 1'b1;
      end else if (release_pending) begin
        release dut.g_lane[0].u_lane.u_back_eval.u_r2_gate.enable;
        release_pending = 1'b0;
      end
    end
    start_pending = (dut.frame_start === 1'b1);
  end

  // STIMULUS STATISTICS
  int stall_edges = 0;
  int pix_gap_edges = 0;
  int state_gap_edges = 0;
  int back_to_back_starts = 0;
  int idle_edges = 0;
  int aborted_frames = 0;
  int core_resets = 0;

  always @(negedge clk_core) begin
    if (armed) begin
      if (dut.u_frame_ctrl.state == 2'd0) begin
        if (dut.frame_start === 1'b1 && idle_edges == 0) begin
          back_to_back_starts++;
        end
        idle_edges++;
      end else begin
        idle_edges = 0;
      end
      if (dut.u_frame_ctrl.state != 2'd0 && dut.advance === 1'b0) begin
        stall_edges++;
      end
      if (dut.u_frame_ctrl.abort === 1'b1) begin
        aborted_frames++;
      end
    end
  end

  // BAD INPUTS
  // +bad=shadow_load opens the shadow load gate for one edge in the middle of
  // the first frame's rows with a back half, after the next frame's settings
  // are written. +bad=early_consumer opens lane 0's back R2 gate on the edge
  // after the second frame start.
  initial begin
    if (!$value$plusargs("bad=%s", bad)) begin
      bad = "";
    end
    if (bad != "" && bad != "shadow_load" && bad != "early_consumer") begin
      $display("SHADOW HOLD FAIL: unknown +bad=%s", bad);
      $error("unknown bad input");
      $finish;
    end
  end

  int settings_written = 0;                      // frames whose settings are in the staging registers

  always @(negedge clk_core) begin
    if (bad == "shadow_load" && !bad_done && settings_written >= 2 && dut.u_frame_ctrl.state == 2'd1
        && dut.u_frame_ctrl.row == 13'd4 && dut.u_frame_ctrl.pair == 10'd20 && dut.advance === 1'b1) begin
      bad_done = 1'b1;
      $display("SHADOW HOLD bad input: shadow load forced before core edge %0d, row 4, pair 20", core_edge + 1);
      force dut.u_shadows.load_enable = 1'b1;
      @(negedge clk_core);
      release dut.u_shadows.load_enable;
    end
  end

  // REGISTER BUS
  // Inputs change on a falling edge of clk_core. A handshake is read at the
  // falling edge just before a rising edge of clk_axil, since the bus
  // outputs only change on those edges.
  string errors [$];

  task automatic before_bus_edge();
    do begin
      @(negedge clk_core);
    end while (clk_axil !== 1'b0);
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    bit taken;
    int waited;

    before_bus_edge();
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    waited = 0;
    do begin
      taken = axil_awready & axil_wready;
      before_bus_edge();
      waited++;
    end while (!taken && waited < BUS_TIMEOUT);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    if (!taken) begin
      errors.push_back($sformatf("no write handshake at 0x%h", address));
      return;
    end
    waited = 0;
    while (axil_bvalid !== 1'b1 && waited < BUS_TIMEOUT) begin
      before_bus_edge();
      waited++;
    end
    if (axil_bvalid !== 1'b1) begin
      errors.push_back($sformatf("no write response at 0x%h", address));
    end else if (axil_bresp !== 2'b00) begin
      errors.push_back($sformatf("write response %b at 0x%h", axil_bresp, address));
    end
    before_bus_edge();
  endtask

  // FRAMES
  // Every setting differs from the frame before, so every shadow group
  // changes at every frame start after the first.
  localparam int FRAMES = 9;

  typedef struct {
    int  width;
    int  height;
    bit  pix_gaps;
    bit  state_gaps;
    bit  sink_stalls;
    bit  back_to_back;                           // sent right after the frame before
    int  abort_row;                              // a misplaced end of line here, or -1
    int  reset_row;                              // a core reset in this row, or -1
  } frame_t;

  frame_t frames [FRAMES] = '{
    '{64, 8, 1'b0, 1'b0, 1'b0, 1'b0, -1, -1},
    '{72, 4, 1'b0, 1'b0, 1'b0, 1'b1, -1, -1},
    '{64, 5, 1'b1, 1'b0, 1'b0, 1'b1, -1, -1},
    '{80, 4, 1'b0, 1'b1, 1'b1, 1'b1, -1, -1},
    '{64, 6, 1'b1, 1'b1, 1'b1, 1'b0, -1, -1},
    '{72, 7, 1'b0, 1'b0, 1'b1, 1'b1,  3, -1},
    '{68, 4, 1'b1, 1'b0, 1'b0, 1'b1, -1, -1},
    '{64, 6, 1'b0, 1'b1, 1'b1, 1'b1, -1,  3},
    '{76, 5, 1'b1, 1'b1, 1'b1, 1'b0, -1, -1}
  };

  task automatic write_settings(input int frame);
    register_write(ADDR_WIDTH, 32'(frames[frame].width));
    register_write(ADDR_HEIGHT, 32'(frames[frame].height));
    register_write(ADDR_GAIN, 32'(13'h0100 + 13'(frame) * 13'h0347));
    register_write(ADDR_GHOST_THRESHOLD, 32'(5'(frame * 3 + 5)));
    for (int channel = 0; channel < 4; channel++) begin
      register_write(ADDR_BLACK_LEVEL + 12'(4 * channel), 32'(12'(64 + 37 * frame + 5 * channel)));
    end
    for (int index = 0; index < 3; index++) begin
      register_write(ADDR_THRESHOLD + 12'(4 * index), 32'(12'(48 + 91 * frame + 200 * index)));
    end
    settings_written = frame + 1;
  endtask

  // STREAMS
  // A beat is driven at a falling edge and held until tready, read at a
  // falling edge, shows that the rising edge in between took it.
  task automatic send_pix(input int frame);
    int pairs;
    pairs = frames[frame].width / 2;
    for (int row = 0; row < frames[frame].height; row++) begin
      for (int pair = 0; pair < pairs; pair++) begin
        bit ready;
        while (frames[frame].pix_gaps && $urandom_range(99) < GAP_PERCENT) begin
          pix_in_tvalid = 1'b0;
          pix_gap_edges++;
          @(negedge clk_core);
        end
        pix_in_tdata = 24'($urandom);
        pix_in_tuser = (row == 0 && pair == 0);
        pix_in_tlast = (pair == pairs - 1) || (row == frames[frame].abort_row && pair == 5);
        pix_in_tvalid = 1'b1;
        do begin
          ready = pix_in_tready;
          @(negedge clk_core);
        end while (ready !== 1'b1);
        if (row == frames[frame].abort_row && pair == 5) begin
          pix_in_tvalid = 1'b0;
          return;
        end
      end
    end
    pix_in_tvalid = 1'b0;
  endtask

  task automatic send_state(input int frame);
    int pairs;
    pairs = frames[frame].width / 2;
    for (int row = 0; row < frames[frame].height; row++) begin
      for (int pair = 0; pair < pairs; pair++) begin
        bit ready;
        while (frames[frame].state_gaps && $urandom_range(99) < GAP_PERCENT) begin
          state_in_tvalid = 1'b0;
          state_gap_edges++;
          @(negedge clk_core);
        end
        state_in_tdata = {8'($urandom), $urandom, $urandom};
        state_in_tuser = (row == 0 && pair == 0);
        state_in_tlast = (pair == pairs - 1);
        state_in_tvalid = 1'b1;
        do begin
          ready = state_in_tready;
          @(negedge clk_core);
        end while (ready !== 1'b1);
        if (row == frames[frame].abort_row && pair == 5) begin
          state_in_tvalid = 1'b0;
          return;
        end
      end
    end
    state_in_tvalid = 1'b0;
  endtask

  bit sink_stalls = 1'b0;

  always @(negedge clk_core) begin
    state_out_tready = !(sink_stalls && $urandom_range(99) < STALL_PERCENT);
  end

  // A core reset in the given row, once the next frame's settings are in.
  task automatic reset_core_in_row(input int frame);
    wait (frame_start_loads > frame && settings_written > frame + 1);
    wait (dut.u_frame_ctrl.row == 13'(frames[frame].reset_row));
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_resets++;
    repeat (6) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic send_frame(input int frame);
    if (!frames[frame].back_to_back) begin
      wait (dut.u_frame_ctrl.state == 2'd0);
      repeat (20) @(negedge clk_core);
    end
    sink_stalls = frames[frame].sink_stalls;
    $display("SHADOW HOLD frame %0d: %0d x %0d from core edge %0d", frame, frames[frame].width, frames[frame].height,
             core_edge);
    if (frames[frame].reset_row >= 0) begin
      fork
        begin
          fork
            send_pix(frame);
            send_state(frame);
            reset_core_in_row(frame);
          join_any
          wait (core_resets > 0 && rst_core_n === 1'b1);
          disable fork;
        end
      join
      pix_in_tvalid = 1'b0;
      state_in_tvalid = 1'b0;
      repeat (10) @(negedge clk_core);
    end else begin
      fork
        send_pix(frame);
        send_state(frame);
      join
    end
  endtask

  // SEQUENCE
  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rst_core_n = 1'b0;
    rst_axil_n = 1'b0;
    pix_in_tdata = '0;
    pix_in_tuser = 1'b0;
    pix_in_tlast = 1'b0;
    pix_in_tvalid = 1'b0;
    state_in_tdata = '0;
    state_in_tuser = 1'b0;
    state_in_tlast = 1'b0;
    state_in_tvalid = 1'b0;
    axil_awaddr = '0;
    axil_awprot = 3'd0;
    axil_awvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = 4'h0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b1;
    axil_araddr = '0;
    axil_arprot = 3'd0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    repeat (6) @(posedge clk_axil);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_axil_n = 1'b1;
    repeat (8) @(posedge clk_axil);

    // settings of frame 0, then each frame's successor once it has started
    write_settings(0);
    register_write(ADDR_CTRL, 32'd1);
    fork
      for (int frame = 1; frame < FRAMES; frame++) begin
        wait (frame_start_loads >= frame);
        write_settings(frame);
      end
    join_none

    for (int frame = 0; frame < FRAMES; frame++) begin
      send_frame(frame);
    end
    wait (dut.u_frame_ctrl.state == 2'd0 && dut.busy == 1'b0);
    repeat (20) @(negedge clk_core);
    finish_run();
  end

  initial begin
    repeat (CYCLE_LIMIT) @(posedge clk_core);
    errors.push_back($sformatf("run not finished within %0d core cycles", CYCLE_LIMIT));
    finish_run();
  end

  // RESULT
  task automatic finish_run();
    int broken;
    broken = 0;
    if (!armed) begin
      errors.push_back("the check was never armed");
    end
    if (frame_start_loads < FRAMES - 1) begin
      errors.push_back($sformatf("%0d frame starts, at least %0d expected", frame_start_loads, FRAMES - 1));
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (group_changes[group] < frame_start_loads - 1) begin
        errors.push_back($sformatf("%s differed from the frame before at %0d of %0d frame starts", group_name[group],
                                   group_changes[group], frame_start_loads - 1));
      end
    end
    if (back_to_back_starts == 0) errors.push_back("no frame started back to back");
    if (stall_edges == 0) errors.push_back("the sink never stalled");
    if (pix_gap_edges == 0 || state_gap_edges == 0) errors.push_back("an input never had a gap");
    if (aborted_frames == 0) errors.push_back("no frame was aborted");
    if (core_resets == 0) errors.push_back("no core reset during a frame");

    $display("SHADOW HOLD %0d shadow loads, %0d at frame starts (%0d back to back), %0d stalled edges, %0d and %0d input gaps",
             shadow_loads, frame_start_loads, back_to_back_starts, stall_edges, pix_gap_edges, state_gap_edges);
    for (int group = 0; group < GROUPS; group++) begin
      $display("SHADOW HOLD %s differed from the frame before at %0d frame starts", group_name[group],
               group_changes[group]);
    end
    for (int index = 0; index < EXCEPTIONS; index++) begin
      if (consumer_loads[index] == 0) begin
        errors.push_back($sformatf("%s: its consumers never loaded", exception_name[index]));
      end
      $display("SHADOW HOLD %s (N = %0d): %0d consumer loads, the nearest %0d edges after a shadow load, %0d too early",
               exception_name[index], exception_cycles[index], consumer_loads[index], nearest_load[index],
               violations[index]);
      if (violations[index] != 0) begin
        broken++;
      end
    end
    foreach (errors[index]) begin
      $display("SHADOW HOLD ERROR %s", errors[index]);
    end

    if (broken == 0 && errors.size() == 0) begin
      $display("SHADOW HOLD PASS: no consumer of %0d exceptions loaded within N - 1 edges of %0d shadow loads",
               EXCEPTIONS, shadow_loads);
    end else begin
      $display("SHADOW HOLD FAIL: %0d exceptions broken, %0d bench errors", broken, errors.size());
      $error("shadow hold check failed");
    end
    $finish;
  endtask

endmodule
