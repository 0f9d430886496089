`timescale 1ns / 1ps

module worker_tb;

`ifdef BENCH_WORKERS
  localparam int WORKERS = `BENCH_WORKERS;
`else
  localparam int WORKERS = 4;
`endif
  localparam int BITS = 1024;
  localparam int STEPS = BITS / WORKERS;
  localparam int LOCAL_BITS = $clog2(STEPS);
  localparam int LANES = 4 / WORKERS;
  localparam int HALF_CYCLES = 2 * STEPS + 15;
  localparam int WORDS = STEPS / 2;
  localparam int WORD_BITS = LOCAL_BITS - 1;
  localparam int OFFSETS = HALF_CYCLES + 1;
  localparam int NO_STALL = HALF_CYCLES + 100;
  localparam int MAX_REPORTS = 10;
  localparam string CASE_FOLDER = WORKERS == 4 ? "tests/cases/worker/" : "tests/cases/workers2/worker/";

  // the sweep runs one half-iteration for each stall offset, so its length grows with the square of the steps
  localparam int WATCHDOG_CYCLES = 1500000 * (STEPS / 256) * (STEPS / 256);

  // worker ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        stall = 1'b0;
  logic        sample_write = 1'b0;
  logic [LOCAL_BITS:0] sample_address = '0;
  logic [63:0] sample_data = '0;
  logic        start = 1'b0;
  logic        start_cpm = 1'b1;
  logic        start_first = 1'b0;
  logic        start_last = 1'b0;
  logic        start_buffer = 1'b0;
  logic [9:0]  start_words = '0;
  logic        worker_valid;
  logic        worker_write;
  logic        worker_interleaved;
  logic [LOCAL_BITS-1:0] worker_index;
  logic [7:0]  worker_llr;
  logic [23:0] forward_edge_in = '0;
  logic [23:0] backward_edge_in = '0;
  logic [23:0] forward_edge_out;
  logic [23:0] backward_edge_out;
  logic [LANES-1:0] decision_shift;
  logic        decision_bit;

  // network ports; worker 0's port is the bench's while it loads or reads the banks
  logic                    bench_owns_port = 1'b1;
  logic [WORKERS-1:0]      bench_valid = '0;
  logic [WORKERS-1:0]      bench_write = '0;
  logic [WORKERS-1:0]      bench_interleaved = '0;
  logic [WORKERS-1:0][LOCAL_BITS-1:0] bench_index = '0;
  logic [WORKERS-1:0][7:0] bench_llr = '0;
  logic [WORKERS-1:0]      request_valid;
  logic [WORKERS-1:0]      request_write;
  logic [WORKERS-1:0]      request_interleaved;
  logic [WORKERS-1:0][LOCAL_BITS-1:0] request_index;
  logic [WORKERS-1:0][7:0] request_llr;
  logic [WORKERS-1:0][7:0] apriori;
  logic [WORKERS-1:0]      apriori_valid;

  always_comb begin
    request_valid = bench_valid;
    request_write = bench_write;
    request_interleaved = bench_interleaved;
    request_index = bench_index;
    request_llr = bench_llr;
    if (!bench_owns_port) begin
      request_valid[0] = worker_valid;
      request_write[0] = worker_write;
      request_interleaved[0] = worker_interleaved;
      request_index[0] = worker_index;
      request_llr[0] = worker_llr;
    end
  end

  siso_worker #(
    .WORKERS (WORKERS)
  ) u_worker (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .stall               (stall),
    .sample_write        (sample_write),
    .sample_address      (sample_address),
    .sample_data         (sample_data),
    .start               (start),
    .start_cpm           (start_cpm),
    .start_first         (start_first),
    .start_last          (start_last),
    .start_buffer        (start_buffer),
    .start_words         (start_words),
    .request_valid       (worker_valid),
    .request_write       (worker_write),
    .request_interleaved (worker_interleaved),
    .request_index       (worker_index),
    .request_llr         (worker_llr),
    .apriori             (apriori[0]),
    .apriori_valid       (apriori_valid[0]),
    .forward_edge_in     (forward_edge_in),
    .backward_edge_in    (backward_edge_in),
    .forward_edge_out    (forward_edge_out),
    .backward_edge_out   (backward_edge_out),
    .decision_shift      (decision_shift),
    .decision_bit        (decision_bit)
  );

  interleaver_network #(
    .WORKERS (WORKERS)
  ) u_network (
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
  string test_name = "stall_sweep";
  int    error_count = 0;
  int    report_count = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  function automatic void fail(input string message);
    error_count++;
    if (report_count < MAX_REPORTS) begin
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

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("watchdog: %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // case files, each closed by an entry of all ones
  logic [63:0] words [0:WORDS];
  logic [7:0]  bank_before [0:BITS];
  logic [7:0]  extrinsic [0:STEPS];
  logic [23:0] half_setup [0:4];
  logic        case_buffer;
  logic [9:0]  case_words;
  logic [23:0] forward_expected;

  task automatic load_case();
    words[WORDS] = '0;
    bank_before[BITS] = '0;
    extrinsic[STEPS] = '0;
    half_setup[4] = '0;
    $readmemh({CASE_FOLDER, "words.hex"}, words);
    $readmemh({CASE_FOLDER, "bank.hex"}, bank_before);
    $readmemh({CASE_FOLDER, "extrinsic.hex"}, extrinsic);
    $readmemh({CASE_FOLDER, "half.hex"}, half_setup);
    if (words[WORDS] !== '1) fail("words.hex is missing or truncated");
    if (bank_before[BITS] !== '1) fail("bank.hex is missing or truncated");
    if (extrinsic[STEPS] !== '1) fail("extrinsic.hex is missing or truncated");
    if (half_setup[4] !== '1) fail("half.hex is missing or truncated");

    case_buffer = half_setup[0][0];
    case_words = half_setup[1][9:0];
    backward_edge_in = half_setup[2];
    forward_expected = half_setup[3];
  endtask

  // interleaver from its definition, not from the package
  localparam int Q[4] = '{0, 20, 8, 36};

  function automatic int interleave(input int bit_number);
    return (133 * bit_number + Q[bit_number % 4]) % BITS;
  endfunction

  // bank contents after worker 0's CPM half: its own symbols hold their extrinsic values,
  // every other coded bit keeps the value it had
  function automatic logic [7:0] bank_after(input int bit_number);
    int symbol;

    symbol = interleave(bit_number);
    return symbol < STEPS ? extrinsic[symbol] : bank_before[bit_number];
  endfunction

  // monitors, evaluated after every rising edge on the inputs that edge sampled; the worker's
  // outputs change on that edge, so their values from the falling edge before are used
  string      run_label = "";
  int         half_start = 0;
  int         stall_offset = NO_STALL;
  bit         seen [STEPS];
  int         writes_seen = 0;
  int         reads_seen = 0;
  bit         reading_back = 1'b0;
  int         readback_bits [WORKERS][$];
  int         readback_checked = 0;

  logic       sampled_valid = 1'b0;
  logic       sampled_write = 1'b0;
  logic [LOCAL_BITS-1:0] sampled_index = '0;
  logic [7:0] sampled_llr = '0;

  function automatic int expected_cycle(input int x);
    return half_start + 1 + x + (stall_offset <= x ? 1 : 0);
  endfunction

  task automatic observe_edge();
    int step;
    int x;

    if (stall) return;

    if (sampled_valid && sampled_write) begin
      step = sampled_index;
      x = 2 * STEPS + 14 - step;
      if (cycle != expected_cycle(x)) begin
        fail($sformatf("%s: extrinsic of step %0d in cycle %0d of the half, expected %0d",
                       run_label, step, cycle - half_start - 1, expected_cycle(x) - half_start - 1));
      end
      if (seen[step]) fail($sformatf("%s: extrinsic of step %0d written twice", run_label, step));
      seen[step] = 1'b1;
      if (sampled_llr !== extrinsic[step]) begin
        fail($sformatf("%s: extrinsic of step %0d is %02h, model %02h",
                       run_label, step, sampled_llr, extrinsic[step]));
      end
      writes_seen++;
    end

    if (sampled_valid && !sampled_write) begin
      if (sampled_index != LOCAL_BITS'(reads_seen) || cycle != expected_cycle(reads_seen)) begin
        fail($sformatf("%s: a-priori read %0d of step %0d in cycle %0d of the half",
                       run_label, reads_seen, sampled_index, cycle - half_start - 1));
      end
      reads_seen++;
    end

    if (reading_back) begin
      for (int w = 0; w < WORKERS; w++) begin
        if (apriori_valid[w]) begin
          if (readback_bits[w].size() == 0) begin
            fail($sformatf("%s: bank read-back gave an unexpected value on port %0d", run_label, w));
          end else begin
            int bit_number;

            bit_number = readback_bits[w].pop_front();
            if (apriori[w] !== bank_after(bit_number)) begin
              fail($sformatf("%s: coded bit %0d reads back as %02h, expected %02h",
                             run_label, bit_number, apriori[w], bank_after(bit_number)));
            end
            readback_checked++;
          end
        end
        if (request_valid[w] && !request_write[w]) begin
          readback_bits[w].push_back(STEPS * w + request_index[w]);
        end
      end
    end
  endtask

  task automatic tick();
    @(negedge clk);
    observe_edge();
    sampled_valid = worker_valid;
    sampled_write = worker_write;
    sampled_index = worker_index;
    sampled_llr = worker_llr;
  endtask

  // bank access through the network in the code phase, every bank in each cycle
  task automatic load_banks();
    bench_owns_port = 1'b1;
    for (int index = 0; index < STEPS; index++) begin
      for (int w = 0; w < WORKERS; w++) begin
        bench_valid[w] = 1'b1;
        bench_write[w] = 1'b1;
        bench_interleaved[w] = 1'b0;
        bench_index[w] = LOCAL_BITS'(index);
        bench_llr[w] = bank_before[STEPS * w + index];
      end
      tick();
    end
    bench_valid = '0;
    bench_write = '0;
    repeat (4) tick();
  endtask

  task automatic read_banks();
    bench_owns_port = 1'b1;
    reading_back = 1'b1;
    readback_checked = 0;
    for (int index = 0; index < STEPS; index++) begin
      for (int w = 0; w < WORKERS; w++) begin
        bench_valid[w] = 1'b1;
        bench_write[w] = 1'b0;
        bench_interleaved[w] = 1'b0;
        bench_index[w] = LOCAL_BITS'(index);
      end
      tick();
    end
    bench_valid = '0;
    repeat (8) tick();
    reading_back = 1'b0;
    if (readback_checked != BITS) begin
      fail($sformatf("%s: bank read-back returned %0d of %0d values", run_label, readback_checked, BITS));
    end
  endtask

  // sample writes while the worker is idle need no stall
  task automatic write_sample(input logic buffer, input int word, input logic [63:0] data);
    sample_write = 1'b1;
    sample_address = {1'b0, buffer, WORD_BITS'(word)};
    sample_data = data;
    tick();
    sample_write = 1'b0;
  endtask

  // one CPM half-iteration of worker 0; offset -1 stalls the start cycle and 0 to HALF_CYCLES - 1
  // the cycle of the half. the stall carries a sample write into the other buffer, or none
  // where burst control writes another worker's memory
  int runs = 0;

  task automatic run_half(input logic buffer, input int offset, input int slot, input bit own_write);
    load_banks();

    seen = '{default: 1'b0};
    writes_seen = 0;
    reads_seen = 0;
    stall_offset = offset;
    bench_owns_port = 1'b0;
    if (offset != NO_STALL) begin
      run_label = $sformatf("stall in cycle %0d", offset);
      if (own_write) run_label = {run_label, " with a sample write"};
    end else if (buffer == case_buffer) begin
      run_label = "no stall";
    end else begin
      run_label = "no stall, samples from the stall writes";
    end

    start = 1'b1;
    start_buffer = buffer;
    start_words = case_words;
    half_start = cycle + 1;
    for (int c = -1; c < HALF_CYCLES + 12; c++) begin
      stall = c == offset;
      sample_write = own_write && c == offset;
      sample_address = {1'b0, !case_buffer, WORD_BITS'(slot)};
      sample_data = words[slot];
      tick();
      start = stall && c == -1;
    end
    stall = 1'b0;
    sample_write = 1'b0;

    if (writes_seen != STEPS) fail($sformatf("%s: %0d extrinsic writes", run_label, writes_seen));
    if (reads_seen != STEPS) fail($sformatf("%s: %0d a-priori reads", run_label, reads_seen));
    if (forward_edge_out !== forward_expected) begin
      fail($sformatf("%s: forward edge %06h, model %06h", run_label, forward_edge_out, forward_expected));
    end

    read_banks();
    runs++;
  endtask

  // main sequence
  initial begin
    int first;
    int last;

    void'($value$plusargs("test=%s", test_name));
    $display("test %s, %0d workers, clk period %0.3f ns", test_name, WORKERS, period_ns);
    if (test_name == "stall_sweep") begin
      load_case();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    if (error_count != 0) finish_run();

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) tick();

    for (int word = 0; word < WORDS; word++) begin
      write_sample(case_buffer, word, words[word]);
    end

    run_half(case_buffer, NO_STALL, 0, 1'b0);

    // every stall offset, in groups of WORDS that write each word of the other buffer once;
    // the buffer is spoiled first, so a run from it checks that every write landed
    for (first = -1; first < HALF_CYCLES; first += WORDS) begin
      last = first + WORDS - 1 < HALF_CYCLES - 1 ? first + WORDS - 1 : HALF_CYCLES - 1;
      for (int offset = first; offset <= last; offset++) begin
        write_sample(!case_buffer, offset - first, ~words[offset - first]);
      end
      for (int offset = first; offset <= last; offset++) begin
        run_half(case_buffer, offset, offset - first, 1'b1);
      end
      run_half(!case_buffer, NO_STALL, 0, 1'b0);
    end

    for (int offset = -1; offset < HALF_CYCLES; offset++) begin
      run_half(case_buffer, offset, 0, 1'b0);
    end

    $display("%0d half-iterations, %0d stall offsets with a sample write into the worker's memory and %0d without",
             runs, OFFSETS, OFFSETS);
    $display("FIGURE stall_offsets %0d", OFFSETS);
    finish_run();
  end

endmodule
