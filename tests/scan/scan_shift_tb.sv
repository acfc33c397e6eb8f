// Shifts a pseudo-random pattern through every scan chain of the stitched netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS          = 8;
  localparam real SHIFT_PERIOD    = 40.0;  // ns, 25 MHz
  localparam int  REPORTED_ERRORS = 4;     // mismatches printed per chain

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
  // In shift mode both clock ports carry the one shift clock, the resets stay
  // released and every functional input is held low.
  parrotlet_hdr dut (
    .clk_core         (shift_clock),
    .clk_axil         (shift_clock),
    .rst_core_n       (1'b1),
    .rst_axil_n       (1'b1),
    .pix_in_tdata     (24'd0),
    .pix_in_tuser     (1'b0),
    .pix_in_tlast     (1'b0),
    .pix_in_tvalid    (1'b0),
    .pix_in_tready    (),
    .state_in_tdata   (72'd0),
    .state_in_tuser   (1'b0),
    .state_in_tlast   (1'b0),
    .state_in_tvalid  (1'b0),
    .state_in_tready  (),
    .state_out_tdata  (),
    .state_out_tuser  (),
    .state_out_tlast  (),
    .state_out_tvalid (),
    .state_out_tready (1'b0),
    .axil_awaddr      (12'd0),
    .axil_awprot      (3'd0),
    .axil_awvalid     (1'b0),
    .axil_awready     (),
    .axil_wdata       (32'd0),
    .axil_wstrb       (4'd0),
    .axil_wvalid      (1'b0),
    .axil_wready      (),
    .axil_bresp       (),
    .axil_bvalid      (),
    .axil_bready      (1'b0),
    .axil_araddr      (12'd0),
    .axil_arprot      (3'd0),
    .axil_arvalid     (1'b0),
    .axil_arready     (),
    .axil_rdata       (),
    .axil_rresp       (),
    .axil_rvalid      (),
    .axil_rready      (1'b0),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  always #(SHIFT_PERIOD / 2) shift_clock = ~shift_clock;

  // CHAIN LENGTHS
  int chain_length [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length[chain]) || chain_length[chain] < 1) begin
        $fatal(1, "SCAN SHIFT FAIL: no length for chain %0d (+length%0d=N)", chain, chain);
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
  end

  // PATTERN
  // One 31-bit LFSR per chain, each from its own seed, so no chain repeats
  // itself or another chain within a run and a chain that is one flop short
  // or long shows at once.
  logic [30:0] lfsr [CHAINS];
  bit          sent [CHAINS][$];

  function automatic bit next_bit(int chain);
    bit value;
    value = lfsr[chain][30];
    lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
    return value;
  endfunction

  // SHIFT AND CHECK
  // Bit k enters on the rising edge k, so after edge e a chain of length L
  // shows bit e - L + 1 at its scan output. Inputs change and outputs are
  // sampled on the falling edge, away from the edges that shift.
  int checked [CHAINS];
  int errors [CHAINS];
  int cycles;
  int failed_chains;

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h1234567 * (chain + 1) + 31'h55;
      sent[chain].push_back(next_bit(chain));
      scan_in[chain] = sent[chain][0];
      checked[chain] = 0;
      errors[chain] = 0;
    end

    cycles = 2 * longest + 32;
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = edge_index - chain_length[chain] + 1;
        if (position >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== sent[chain][position]) begin
            errors[chain]++;
            if (errors[chain] <= REPORTED_ERRORS) begin
              $display("chain %0d edge %0d: scan_out %b, expected bit %0d = %b",
                       chain, edge_index, scan_out[chain], position, sent[chain][position]);
            end
          end
        end
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][edge_index + 1];
      end
    end

    // RESULT
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d mismatches",
               chain, chain_length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] <= chain_length[chain]) begin
        failed_chains++;
      end
    end
    $display("%0d shift cycles at %0.1f ns", cycles, SHIFT_PERIOD);
    if (failed_chains != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
