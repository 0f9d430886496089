`timescale 1ns / 1ps

`ifndef XCHECK_TOP
`define XCHECK_TOP pirita_demod
`endif

module xcheck_tb;

  localparam int RESET_CYCLES = 12;
  localparam int READY_TIMEOUT = 2000;
  localparam int SAMPLES = 8;
  localparam int MAX_REPORTS = 10;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PACKETS = 12'h008;
  localparam logic [31:0] DESCRIPTOR = 32'h0001_5A01;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] smp_data = '0;
  logic        smp_sob = 1'b0;
  logic        smp_eob = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [31:0] desc_data = '0;
  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic [31:0] out_tdata;
  logic        out_tvalid;
  logic        out_tlast;
  logic        out_tready = 1'b0;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  `XCHECK_TOP dut (.*);

  // clocks of the top-level testbench, apb_clk drifting against clk
  initial forever #4.1665 clk = ~clk;

  initial begin
    #3.71;
    forever #10.035 apb_clk = ~apb_clk;
  end

  int  core_cycles = 3000;
  int  checked_core = 0;
  int  checked_apb = 0;
  int  words = 0;
  int  reads = 0;
  int  errors = 0;
  bit  core_checking = 1'b0;
  bit  apb_checking = 1'b0;
  bit  done = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS) $display("ERROR %0t: %s", $realtime, message);
  endfunction

  // outputs are registered, so the falling edge sees them settled
  always @(negedge clk) begin
    if (core_checking) begin
      checked_core++;
      if ($isunknown(smp_ready)) fail("smp_ready unknown");
      if ($isunknown(desc_ready)) fail("desc_ready unknown");
      if ($isunknown(out_tvalid)) fail("out_tvalid unknown");
      if ($isunknown(out_tlast)) fail("out_tlast unknown");
      if ($isunknown(scan_out)) fail($sformatf("scan_out %b", scan_out));
      if (out_tvalid === 1'b1 && $isunknown(out_tdata)) fail($sformatf("out_tdata %h with out_tvalid", out_tdata));
      if (out_tvalid === 1'b1 && out_tready) words++;
    end
  end

  always @(negedge apb_clk) begin
    if (apb_checking) begin
      checked_apb++;
      if ($isunknown(apb_pready)) fail("apb_pready unknown");
      if ($isunknown(apb_pslverr)) fail("apb_pslverr unknown");
      if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite && $isunknown(apb_prdata)) begin
        fail($sformatf("apb_prdata %h at the end of a read", apb_prdata));
      end
    end
  end

  task automatic send_descriptor(input logic [31:0] word);
    int waited = 0;
    @(negedge clk);
    desc_data = word;
    desc_valid = 1'b1;
    while (desc_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (waited == READY_TIMEOUT) fail("desc_ready never rose");
    @(negedge clk);
    desc_valid = 1'b0;
  endtask

  task automatic send_sample(input logic [15:0] data, input bit first, input bit last);
    int waited = 0;
    smp_data = data;
    smp_sob = first;
    smp_eob = last;
    smp_valid = 1'b1;
    while (smp_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (waited == READY_TIMEOUT) fail("smp_ready never rose");
    @(negedge clk);
    smp_valid = 1'b0;
    smp_sob = 1'b0;
    smp_eob = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address);
    int waited = 0;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_paddr = address;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(negedge apb_clk);
      waited++;
    end
    if (waited == READY_TIMEOUT) fail("apb_pready never rose");
    reads++;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // both resets asserted from time 0 and released at the falling edge of their clock
  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("core_cycles=%d", core_cycles));
    repeat (RESET_CYCLES) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    core_checking = 1'b1;
    @(negedge apb_clk);
    apb_checking = 1'b1;
  end

  // the sink holds out_tready low at first, so a valid left unknown by reset stays unknown
  initial begin
    wait (core_checking);
    repeat (20) @(negedge clk);
    out_tready = 1'b1;
  end

  initial begin
    wait (apb_checking);
    apb_read(ADDR_ID);
    wait (done);
    apb_read(ADDR_PACKETS);
  end

  initial begin
    wait (core_checking);
    repeat (4) @(negedge clk);
    send_descriptor(DESCRIPTOR);
    for (int index = 0; index < SAMPLES; index++) begin
      send_sample(16'(index * 16'h1357), index == 0, index == SAMPLES - 1);
    end
    repeat (core_cycles) @(negedge clk);
    done = 1'b1;
    repeat (20) @(negedge apb_clk);
    $display("XCHECK clk cycles %0d apb_clk cycles %0d words %0d reads %0d errors %0d", checked_core,
             checked_apb, words, reads, errors);
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
