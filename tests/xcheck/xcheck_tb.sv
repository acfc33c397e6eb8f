// Four-state check that no control output of parrotlet_hdr is unknown after reset.
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_HIGH      = 4.166;        // ns, with CORE_LOW a period of 8.333 ns
  localparam real CORE_LOW       = 4.167;
  localparam int  SETTLE_CYCLES  = 4;            // core cycles from release to the first check
  localparam int  CHECK_CYCLES   = 400;          // core cycles checked on both edges
  localparam int  BUS_TIMEOUT    = 64;           // bus cycles for one handshake

  localparam logic [11:0] ADDR_GAIN = 12'h018;
  localparam logic [1:0]  OKAY      = 2'b00;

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
  // Both clocks change in one statement list, so the rising edges of
  // clk_axil fall in the same time step and region as those of clk_core.
  initial begin
    clk_core = 1'b0;
    clk_axil = 1'b0;
    forever begin
      #(CORE_LOW);
      clk_core = 1'b1;
      clk_axil = ~clk_axil;
      #(CORE_HIGH);
      clk_core = 1'b0;
    end
  end

  int cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // OUTPUT CHECKS
  bit    checking = 1'b0;
  int    checked_edges = 0;
  int    unknown_edges [string];
  string unknown_order [$];

  task automatic check(input string name, input bit unknown, input string value);
    if (!unknown) begin
      return;
    end
    if (!unknown_edges.exists(name)) begin
      unknown_edges[name] = 0;
      unknown_order.push_back(name);
      $display("XCHECK UNKNOWN %s = %s at %0.3f ns, core cycle %0d", name, value, $realtime, cycle);
    end
    unknown_edges[name]++;
  endtask

  // Sampled on both edges of clk_core, which include every clk_axil edge.
  // Data outputs count only while their valid is high.
  always @(clk_core) begin
    if (checking) begin
      checked_edges++;
      check("pix_in_tready", $isunknown(pix_in_tready), $sformatf("%b", pix_in_tready));
      check("state_in_tready", $isunknown(state_in_tready), $sformatf("%b", state_in_tready));
      check("state_out_tvalid", $isunknown(state_out_tvalid), $sformatf("%b", state_out_tvalid));
      check("state_out_tuser", $isunknown(state_out_tuser), $sformatf("%b", state_out_tuser));
      check("state_out_tlast", $isunknown(state_out_tlast), $sformatf("%b", state_out_tlast));
      check("axil_awready", $isunknown(axil_awready), $sformatf("%b", axil_awready));
      check("axil_wready", $isunknown(axil_wready), $sformatf("%b", axil_wready));
      check("axil_bvalid", $isunknown(axil_bvalid), $sformatf("%b", axil_bvalid));
      check("axil_bresp", $isunknown(axil_bresp), $sformatf("%b", axil_bresp));
      check("axil_arready", $isunknown(axil_arready), $sformatf("%b", axil_arready));
      check("axil_rvalid", $isunknown(axil_rvalid), $sformatf("%b", axil_rvalid));
      check("axil_rresp", $isunknown(axil_rresp), $sformatf("%b", axil_rresp));
      check("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
      check("state_out_tdata", state_out_tvalid === 1'b1 && $isunknown(state_out_tdata), $sformatf("%h", state_out_tdata));
      check("axil_rdata", axil_rvalid === 1'b1 && $isunknown(axil_rdata), $sformatf("%h", axil_rdata));
    end
  end

  // REGISTER ACCESS
  // One write and one read of GAIN. Bus inputs change on a falling edge of
  // clk_core, and handshakes are sampled on the rising edges of clk_axil.
  string       bus_errors [$];
  bit          bus_done = 1'b0;
  logic [12:0] gain_value;

  localparam int WRITE_HANDSHAKE = 0;
  localparam int WRITE_RESPONSE  = 1;
  localparam int READ_HANDSHAKE  = 2;
  localparam int READ_RESPONSE   = 3;

  function automatic logic bus_event(input int step);
    case (step)
      WRITE_HANDSHAKE: return axil_awvalid & axil_awready & axil_wvalid & axil_wready;
      WRITE_RESPONSE:  return axil_bvalid;
      READ_HANDSHAKE:  return axil_arvalid & axil_arready;
      default:         return axil_rvalid;
    endcase
  endfunction

  task automatic wait_bus(input int step, input string what, output bit timed_out);
    int waited;
    waited = 0;
    timed_out = 1'b0;
    do begin
      @(posedge clk_axil);
      waited++;
    end while (bus_event(step) !== 1'b1 && waited < BUS_TIMEOUT);
    if (bus_event(step) !== 1'b1) begin
      timed_out = 1'b1;
      bus_errors.push_back($sformatf("no %s within %0d bus cycles", what, BUS_TIMEOUT));
    end
  endtask

  task automatic register_access();
    bit timed_out;

    // WRITE
    @(negedge clk_core);
    axil_awaddr = ADDR_GAIN;
    axil_wdata = {19'd0, gain_value};
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    wait_bus(WRITE_HANDSHAKE, "write handshake", timed_out);
    @(negedge clk_core);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    if (timed_out) begin
      return;
    end
    wait_bus(WRITE_RESPONSE, "write response", timed_out);
    if (timed_out) begin
      return;
    end
    $display("XCHECK write GAIN = 0x%h, bresp %b at core cycle %0d", gain_value, axil_bresp, cycle);
    if (axil_bresp !== OKAY) begin
      bus_errors.push_back($sformatf("write response %b, OKAY expected", axil_bresp));
    end

    // READ
    @(negedge clk_core);
    axil_araddr = ADDR_GAIN;
    axil_arvalid = 1'b1;
    wait_bus(READ_HANDSHAKE, "read handshake", timed_out);
    @(negedge clk_core);
    axil_arvalid = 1'b0;
    if (timed_out) begin
      return;
    end
    wait_bus(READ_RESPONSE, "read response", timed_out);
    if (timed_out) begin
      return;
    end
    $display("XCHECK read GAIN = 0x%h, rresp %b at core cycle %0d", axil_rdata, axil_rresp, cycle);
    if (axil_rresp !== OKAY) begin
      bus_errors.push_back($sformatf("read response %b, OKAY expected", axil_rresp));
    end
    if (axil_rdata !== {19'd0, gain_value}) begin
      bus_errors.push_back($sformatf("read data 0x%h, 0x%h expected", axil_rdata, {19'd0, gain_value}));
    end
    bus_done = 1'b1;
  endtask

  // STIMULUS
  // The seed draws the reset length, the idle values of the data inputs and
  // the time and value of the register access.
  int reset_bus_cycles;
  int access_delay;

  initial begin
    reset_bus_cycles = $urandom_range(8, 3);
    access_delay = $urandom_range(200, 10);
    gain_value = 13'($urandom);

    rst_core_n = 1'b0;
    rst_axil_n = 1'b0;
    pix_in_tdata = 24'($urandom);
    pix_in_tuser = 1'b0;
    pix_in_tlast = 1'b0;
    pix_in_tvalid = 1'b0;
    state_in_tdata = {8'($urandom), $urandom, $urandom};
    state_in_tuser = 1'b0;
    state_in_tlast = 1'b0;
    state_in_tvalid = 1'b0;
    state_out_tready = 1'b1;
    axil_awaddr = 12'($urandom);
    axil_awprot = 3'd0;
    axil_awvalid = 1'b0;
    axil_wdata = $urandom;
    axil_wstrb = 4'($urandom);
    axil_wvalid = 1'b0;
    axil_bready = 1'b1;
    axil_araddr = 12'($urandom);
    axil_arprot = 3'd0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'($urandom);
    $display("XCHECK reset for %0d bus cycles, access %0d core cycles into the check, GAIN 0x%h",
             reset_bus_cycles, access_delay, gain_value);

    // RESET
    repeat (reset_bus_cycles) @(posedge clk_axil);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_axil_n = 1'b1;
    $display("XCHECK resets released at core cycle %0d", cycle);

    // CHECK WINDOW
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    checking = 1'b1;
    fork
      begin
        repeat (access_delay) @(posedge clk_core);
        register_access();
      end
    join_none
    repeat (CHECK_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    checking = 1'b0;
    disable fork;

    // RESULT
    if (!bus_done && bus_errors.size() == 0) begin
      bus_errors.push_back("register access not finished inside the check window");
    end
    foreach (bus_errors[index]) begin
      $display("XCHECK BUS %s", bus_errors[index]);
    end
    foreach (unknown_order[index]) begin
      $display("XCHECK %s unknown on %0d of %0d edges", unknown_order[index], unknown_edges[unknown_order[index]], checked_edges);
    end
    if (unknown_order.size() == 0 && bus_errors.size() == 0) begin
      $display("XCHECK PASS: every control output known on %0d edges", checked_edges);
    end else begin
      $display("XCHECK FAIL: %0d outputs unknown, %0d bus errors, %0d edges checked",
               unknown_order.size(), bus_errors.size(), checked_edges);
      $error("four-state reset check failed");
    end
    $finish;
  end

endmodule
