`timescale 1ns / 1ps

// the block's top, as the netlist names it
`ifndef SCAN_TOP
`define SCAN_TOP pirita_demod
`endif

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int EXTRA_CYCLES = 64;
  localparam real HALF_PERIOD_NS = 20.0;

  logic              clk = 1'b0;
  logic              apb_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [31:0] out_tdata;
  logic [31:0] apb_prdata;
  logic        smp_ready;
  logic        desc_ready;
  logic        out_tvalid;
  logic        out_tlast;
  logic        apb_pready;
  logic        apb_pslverr;

  `SCAN_TOP dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .smp_data    (16'd0),
    .smp_sob     (1'b0),
    .smp_eob     (1'b0),
    .smp_valid   (1'b0),
    .smp_ready   (smp_ready),
    .desc_data   (32'd0),
    .desc_valid  (1'b0),
    .desc_ready  (desc_ready),
    .out_tdata   (out_tdata),
    .out_tvalid  (out_tvalid),
    .out_tlast   (out_tlast),
    .out_tready  (1'b0),
    .apb_clk     (apb_clk),
    .apb_rst_n   (1'b1),
    .apb_paddr   (12'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // both clocks from the tester, in phase
  initial begin
    forever begin
      #(HALF_PERIOD_NS);
      clk = ~clk;
      apb_clk = ~apb_clk;
    end
  end

  int                delay [CHAINS];
  logic [CHAINS-1:0] invert = '0;
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  logic [31:0]       random_state = 32'h2545F491;
  int                cycles = 0;
  int                errors = 0;

  function automatic int mismatches(input int chain, input int shift, output int first);
    int count = 0;
    first = -1;
    for (int cycle = shift; cycle < cycles; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - shift][chain] ^ invert[chain])) begin
        if (count == 0) first = cycle;
        count++;
      end
    end
    return count;
  endfunction

  // the delay at which the chain gives back the pattern, or -1
  function automatic int returning_delay(input int chain);
    int first;
    for (int shift = 0; shift <= cycles - EXTRA_CYCLES; shift++) begin
      if (mismatches(chain, shift, first) == 0) return shift;
    end
    return -1;
  endfunction

  initial begin
    int longest = 0;
    int count;
    int first;
    int found;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("delay%0d=%%d", chain), delay[chain]) || delay[chain] < 1) begin
        $display("ERROR no +delay%0d", chain);
        errors++;
        delay[chain] = 1;
      end
      if (delay[chain] > longest) longest = delay[chain];
    end
    void'($value$plusargs("invert=%h", invert));
    cycles = 2 * longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("ERROR chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $display("SHIFT FAIL");
      $finish;
    end

    // scan_out is sampled and scan_in changed at the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      sent[cycle] = random_state[CHAINS-1:0];
      scan_in = sent[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      count = mismatches(chain, delay[chain], first);
      if (count == 0) begin
        $display("CHAIN %0d delay %0d bits %0d mismatches 0", chain, delay[chain], cycles - delay[chain]);
      end else begin
        errors++;
        found = returning_delay(chain);
        $display("CHAIN %0d delay %0d bits %0d mismatches %0d first %0d returns %s", chain, delay[chain],
                 cycles - delay[chain], count, first, found < 0 ? "none" : $sformatf("%0d", found));
      end
    end
    if (errors == 0) $display("SHIFT PASS");
    else $display("SHIFT FAIL");
    $finish;
  end

endmodule
