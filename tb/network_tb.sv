`timescale 1ns / 1ps

module network_tb;

`ifdef BENCH_WORKERS
  localparam int WORKERS = `BENCH_WORKERS;
`else
  localparam int WORKERS = 4;
`endif
  localparam int STEPS = 1024 / WORKERS;
  localparam int LOCAL_BITS = $clog2(STEPS);
  localparam int HALF_CYCLES = 2 * STEPS + 15;
  localparam int WRITE_FIRST = STEPS + 15;
  localparam int HALVES = 12;
  localparam int LATENCY_LIMIT = 6;
  localparam int DRAIN_CYCLES = 20;
  localparam int STALL_SPACING = 8;
  localparam int MAX_REPORTS = 10;
  localparam int WATCHDOG_CYCLES = 40000;

  // ports
  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    scan_en = 1'b0;
  logic                    stall = 1'b0;
  logic [WORKERS-1:0]      request_valid = '0;
  logic [WORKERS-1:0]      request_write = '0;
  logic [WORKERS-1:0]      request_interleaved = '0;
  logic [WORKERS-1:0][LOCAL_BITS-1:0] request_index = '0;
  logic [WORKERS-1:0][7:0] request_llr = '0;
  logic [WORKERS-1:0][7:0] apriori;
  logic [WORKERS-1:0]      apriori_valid;

  interleaver_network #(
    .WORKERS (WORKERS)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .stall               (stall),
    .request_valid       (request_valid),
    .request_write       (request_write),
    .request_interleaved (request_interleaved),
    .request_index       (request_index),
    .request_llr         (request_llr),
    .apriori             (apriori),
    .apriori_valid       (apriori_valid)
  );

  // run settings
  real   period_ns = 8.333;
  string test_name = "random";
  int    seed = 1;
  int    error_count = 0;
  int    report_count = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the end-of-run totals are printed even past the report limit
  function automatic void fail(input string message, input bit total = 1'b0);
    error_count++;
    if (total || report_count < MAX_REPORTS) begin
      $display("ERROR %0t: %s", $realtime, message);
      report_count++;
    end
  endfunction

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", error_count, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  logic [31:0] random_state = 32'h1;

  function automatic int unsigned next_random(input int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % range;
  endfunction

  // cycle count and watchdog
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("watchdog: %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // interleaver and contents
  // The pattern steps by 7 with the address, adds 128 in the upper 256 words of a two-worker bank and
  // is shifted by 64 from bank to bank, so a read from the wrong bank or pass, or with any one
  // address bit wrong, cannot match.
  localparam int Q[4] = '{0, 20, 8, 36};

  function automatic int deinterleave(input int symbol);
    return (77 * (symbol - Q[symbol % 4] + 1024)) % 1024;
  endfunction

  function automatic int coded_bit(input int worker, input int index, input bit cpm);
    return cpm ? deinterleave(STEPS * worker + index) : STEPS * worker + index;
  endfunction

  function automatic logic [7:0] pattern(input int pass, input int bit_number);
    return 8'(7 * bit_number + 64 * (bit_number / STEPS) + 128 * (bit_number % STEPS / 256) + 29 * pass);
  endfunction

  // decoder-like traffic: each half reads index x in cycles 0 to STEPS - 1 and writes back
  // from cycle STEPS + 15 to the end of the half, in the orders of the CPM and code sequencers
  typedef struct {
    bit cpm;
    bit reads;
    bit writes;
    int pass;
  } half_t;

  half_t halves[$];
  int    half_number = 0;
  int    half_cycle = 0;
  int    idle_left = 0;
  bit    traffic_done = 1'b0;

  function automatic int write_index(input bit cpm, input int x);
    if (cpm) return 2 * STEPS + 14 - x;
    return x % 2 == 1 ? 2 * STEPS + 13 - x : 2 * STEPS + 15 - x;
  endfunction

  function automatic void plan_halves();
    half_t half;

    // first CPM half writes without reading, as in the first iteration
    for (int h = 0; h < HALVES; h++) begin
      half.cpm = h % 2 == 0;
      half.reads = h > 0;
      half.writes = 1'b1;
      half.pass = h + 1;
      halves.push_back(half);
    end

    // read the last pass back in both orders
    for (int h = 0; h < 2; h++) begin
      half.cpm = h == 1;
      half.reads = 1'b1;
      half.writes = 1'b0;
      half.pass = HALVES + 1;
      halves.push_back(half);
    end
  endfunction

  logic [WORKERS-1:0][7:0] presented_expect;

  task automatic present_requests();
    half_t half;

    request_valid = '0;
    request_write = '0;
    request_interleaved = '0;
    request_index = '0;
    request_llr = '0;
    if (traffic_done || idle_left > 0) return;

    half = halves[half_number];
    for (int w = 0; w < WORKERS; w++) begin
      int index;

      request_interleaved[w] = half.cpm;
      if (half.reads && half_cycle < STEPS) begin
        index = half_cycle;
        request_valid[w] = 1'b1;
        request_index[w] = LOCAL_BITS'(index);
        presented_expect[w] = pattern(half.pass - 1, coded_bit(w, index, half.cpm));
      end else if (half.writes && half_cycle >= WRITE_FIRST) begin
        index = write_index(half.cpm, half_cycle);
        request_valid[w] = 1'b1;
        request_write[w] = 1'b1;
        request_index[w] = LOCAL_BITS'(index);
        request_llr[w] = pattern(half.pass, coded_bit(w, index, half.cpm));
      end
    end
  endtask

  // the schedule moves on only when the network took the requests
  task automatic advance_traffic();
    if (traffic_done) return;
    if (idle_left > 0) begin
      idle_left--;
      return;
    end

    half_cycle++;
    if (half_cycle == HALF_CYCLES) begin
      half_cycle = 0;
      half_number++;
      if (half_number == halves.size()) begin
        traffic_done = 1'b1;
      end else if (next_random(2) == 1) begin
        idle_left = 1 + next_random(40);
      end
    end
  endtask

  // stall pattern
  int  next_stall = 0;
  int  dense_left = 0;
  int  stall_count = 0;
  int  minimum_gaps = 0;
  int  previous_stall = -1;

  function automatic int next_gap();
    int unsigned choice;

    if (test_name == "dense_stalls") return STALL_SPACING;
    if (dense_left > 0) begin
      dense_left--;
      return STALL_SPACING;
    end

    choice = next_random(16);
    if (choice < 5) begin
      dense_left = 1 + next_random(16);
      return STALL_SPACING;
    end else if (choice < 13) begin
      return STALL_SPACING + 1 + next_random(32);
    end else if (choice < 14) begin
      return STALL_SPACING;
    end
    return 100 + next_random(500);
  endfunction

  // read tracking per worker
  typedef struct {
    int         accepted;
    logic [7:0] value;
  } read_t;

  read_t outstanding[WORKERS][$];
  int    latency_min = 1000;
  int    latency_max = 0;
  int    reads_checked = 0;
  int    stalled_reads = 0;

  // the requests and stall seen here are the ones the network sampled at the rising edge
  // just past, because the bench changes its inputs only after this check
  task automatic observe_edge();
    read_t read;
    int    latency;

    for (int w = 0; w < WORKERS; w++) begin
      if (!stall) begin
        if (apriori_valid[w]) begin
          if (outstanding[w].size() == 0) begin
            fail($sformatf("worker %0d: a-priori value %02h with no read outstanding", w, apriori[w]));
          end else begin
            read = outstanding[w].pop_front();
            latency = cycle - read.accepted;
            reads_checked++;
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            if (latency > 5) stalled_reads++;
            if (latency > LATENCY_LIMIT) begin
              fail($sformatf("worker %0d: read took %0d cycles from stage 0 to the a-priori register", w, latency));
            end
            if (apriori[w] !== read.value) begin
              fail($sformatf("worker %0d: a-priori %02h, written %02h", w, apriori[w], read.value));
            end
          end
        end else if (apriori[w] !== 8'd0) begin
          fail($sformatf("worker %0d: a-priori %02h without apriori_valid", w, apriori[w]));
        end

        if (request_valid[w] && !request_write[w]) begin
          read.accepted = cycle;
          read.value = presented_expect[w];
          outstanding[w].push_back(read);
        end
      end
    end
  endtask

  task automatic present_stall();
    stall = cycle + 1 == next_stall;
    if (stall) begin
      stall_count++;
      if (previous_stall >= 0 && cycle + 1 - previous_stall == STALL_SPACING) minimum_gaps++;
      previous_stall = cycle + 1;
      next_stall = cycle + 1 + next_gap();
    end
  endtask

  // main sequence
  initial begin
    int drain;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'h9E3779B9 + 32'h1;
    if (random_state == 0) random_state = 32'h1;
    $display("test %s, seed %0d, %0d workers, clk period %0.3f ns", test_name, seed, WORKERS, period_ns);
    if (test_name != "random" && test_name != "dense_stalls") begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end

    plan_halves();
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    next_stall = cycle + 2 + next_random(20);
    present_requests();
    present_stall();

    drain = 0;
    while (drain < DRAIN_CYCLES) begin
      @(negedge clk);
      observe_edge();
      if (!stall) advance_traffic();
      present_requests();
      present_stall();
      if (traffic_done) drain++;
    end

    for (int w = 0; w < WORKERS; w++) begin
      if (outstanding[w].size() != 0) begin
        fail($sformatf("worker %0d: %0d reads never returned", w, outstanding[w].size()), 1'b1);
      end
    end
    if (reads_checked != (HALVES + 1) * WORKERS * STEPS) begin
      fail($sformatf("%0d reads checked, %0d issued", reads_checked, (HALVES + 1) * WORKERS * STEPS), 1'b1);
    end
    if (stalled_reads == 0) fail("no read met a stall", 1'b1);

    $display("%0d reads checked, %0d of them held by a stall", reads_checked, stalled_reads);
    $display("%0d stalls, %0d of them at the minimum spacing of %0d cycles", stall_count, minimum_gaps, STALL_SPACING);
    $display("FIGURE read_latency_max %0d", latency_max);
    $display("FIGURE read_latency_min %0d", latency_min);
    finish_run();
  end

endmodule
