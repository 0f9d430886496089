`timescale 1ns / 1ps

module pirita_tb;

  localparam int SAMPLES_PER_BURST = 2112;
  localparam int PACKET_WORDS = 17;
  localparam int STIM_DEPTH = 32768;
  localparam int DESC_DEPTH = 64;
  localparam int EXPECT_DEPTH = PACKET_WORDS * DESC_DEPTH;
  localparam int EXPECT_SLOTS = 4;
  localparam int MAX_REPORTS = 10;
  localparam int OUTPUT_HOLD = 20000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_PACKETS = 12'h008;
  localparam logic [11:0] ADDR_DROPPED = 12'h00C;
  localparam logic [11:0] ADDR_LAST_STATUS = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h50444D01;
  localparam logic [7:0] CONFIG_RESET = 8'h38;

  // design under test: the two-worker derivative decodes a burst in about twice the cycles
`ifdef PIRITA_W2
  localparam string EXPECT_SUBFOLDER = "/workers2";
  localparam int WATCHDOG_SCALE = 2;
`else
  localparam string EXPECT_SUBFOLDER = "";
  localparam int WATCHDOG_SCALE = 1;
`endif

  typedef struct packed {
    logic [31:0] descriptor;
    logic [7:0]  config_a;
    logic [7:0]  config_b;
    logic        short_burst;
    logic        words_known;
    logic [7:0]  burst;
    logic        no_preamble_known;
    logic        no_preamble;
  } packet_t;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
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
  logic        apb_rst_n = 1'b1;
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

`ifdef PIRITA_W2
  pirita_demod_w2 dut (
`else
  pirita_demod dut (
`endif
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_data    (smp_data),
    .smp_sob     (smp_sob),
    .smp_eob     (smp_eob),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .desc_data   (desc_data),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .out_tdata   (out_tdata),
    .out_tvalid  (out_tvalid),
    .out_tlast   (out_tlast),
    .out_tready  (out_tready),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run settings
  real   period_ns = 8.333;
  string test_name = "";
  int    seed = 1;
  int    watchdog_cycles = 200000;
  string expect_folder = "tests/cases";
  string case_folder = "tests/cases";
  int    watchdog_base = 0;
  bit    tag_rule = 1'b0;
  int    error_count = 0;
  int    report_count = 0;

  // a falling edge at time 0 clears every flop, whatever its start state
  initial begin
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
  end

  // clocks
  // apb_clk runs at 20.07 ns from an odd offset, so its phase against clk drifts through every position
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    // a slower core clock, as at a lower sample rate, takes precedence over the nominal period
    void'($value$plusargs("core_period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.71;
    forever #10.035 apb_clk = ~apb_clk;
  end

  // error reporting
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

  // random source
  logic [31:0] random_state = 32'h1;

  function automatic int unsigned next_random(input int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % range;
  endfunction

  // cycle count and reset tracking
  int cycle = 0;
  int core_reset_cycles = 0;
  int core_release_cycle = -1;
  int apb_reset_cycles = 0;

  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      core_reset_cycles++;
      if (core_reset_cycles >= 3 && (smp_ready || desc_ready || out_tvalid)) begin
        fail($sformatf("ready or valid high while rst_n is low (smp_ready %b desc_ready %b out_tvalid %b)",
                       smp_ready, desc_ready, out_tvalid));
      end
    end else begin
      if (core_reset_cycles != 0) core_release_cycle = cycle;
      core_reset_cycles = 0;
      if (core_release_cycle >= 0 && cycle - core_release_cycle < 2 && (smp_ready || desc_ready)) begin
        fail($sformatf("ready high %0d cycles after rst_n rose (smp_ready %b desc_ready %b)",
                       cycle - core_release_cycle, smp_ready, desc_ready));
      end
    end
    if (cycle - watchdog_base > WATCHDOG_SCALE * watchdog_cycles) begin
      $display("watchdog: %0d cycles, %0d samples, %0d descriptors, %0d packets, %0d packets pending",
               cycle, samples_accepted, descriptors_accepted, packets_done, expect_queue.size());
      $display("watchdog: smp_valid %b smp_ready %b desc_valid %b desc_ready %b out_tvalid %b out_tready %b",
               smp_valid, smp_ready, desc_valid, desc_ready, out_tvalid, out_tready);
      $display("watchdog: apb_psel %b apb_penable %b apb_paddr %h apb_pready %b apb_rst_n %b",
               apb_psel, apb_penable, apb_paddr, apb_pready, apb_rst_n);
      $display("BENCH FAIL");
      $finish;
    end
  end

  bit apb_reset_done = 1'b0;

  always @(negedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_reset_cycles++;
      if (apb_reset_cycles >= 3) apb_reset_done = 1'b1;
      if (apb_reset_cycles >= 3 && (apb_pready || apb_pslverr || apb_prdata != '0)) begin
        fail($sformatf("APB outputs active while apb_rst_n is low (pready %b pslverr %b prdata %h)",
                       apb_pready, apb_pslverr, apb_prdata));
      end
    end else begin
      apb_reset_cycles = 0;
    end
  end

  // APB outputs in every cycle
  // sampled after the master has driven the falling edge, so the bus and pready are those of the next rising edge
  always @(negedge apb_clk) begin
    #1;
    if (apb_reset_done) begin
      if (apb_pready && !(apb_psel && apb_penable)) begin
        fail($sformatf("apb_pready high outside the access phase (psel %b penable %b)", apb_psel, apb_penable));
      end
      if (!apb_pready && (apb_pslverr || apb_prdata != '0)) begin
        fail($sformatf("apb_pslverr %b or apb_prdata %h while apb_pready is low", apb_pslverr, apb_prdata));
      end
    end
  end

  // sample driver
  // inputs change at the falling edge, and a transfer is taken when valid and ready are both high there
  logic [17:0] sample_queue[$];
  int  samples_accepted = 0;
  int  sample_wait = 0;
  int  longest_sample_wait = 0;
  int  smp_gap_percent = 0;
  int  sample_hold_at = -1;
  bit  smp_taken = 1'b0;

  always @(negedge clk) begin
    if (rst_n && smp_taken && smp_ready) begin
      fail("smp_ready high in the cycle after a sample transfer");
    end
    if (smp_taken || !rst_n) begin
      smp_valid = 1'b0;
    end
    smp_taken = 1'b0;
    if (rst_n && !smp_valid && sample_queue.size() > 0 && samples_accepted != sample_hold_at
        && next_random(100) >= smp_gap_percent) begin
      {smp_eob, smp_sob, smp_data} = sample_queue.pop_front();
      smp_valid = 1'b1;
    end
    if (rst_n && smp_valid && smp_ready) begin
      smp_taken = 1'b1;
      samples_accepted++;
    end

    // longest wait of an offered sample
    if (rst_n && smp_valid && !smp_ready) begin
      sample_wait++;
      if (sample_wait > longest_sample_wait) longest_sample_wait = sample_wait;
    end else begin
      sample_wait = 0;
    end
  end

  // descriptor driver
  logic [31:0] desc_queue[$];
  int  descriptors_accepted = 0;
  int  desc_gap_percent = 0;
  int  desc_first_cycle = -1;
  bit  desc_taken = 1'b0;

  always @(negedge clk) begin
    if (desc_taken || !rst_n) begin
      desc_valid = 1'b0;
    end
    desc_taken = 1'b0;
    if (rst_n && !desc_valid && desc_queue.size() > 0 && next_random(100) >= desc_gap_percent) begin
      desc_data = desc_queue.pop_front();
      desc_valid = 1'b1;
    end
    if (rst_n && desc_valid && desc_ready) begin
      desc_taken = 1'b1;
      descriptors_accepted++;
      if (desc_first_cycle < 0) desc_first_cycle = cycle;
    end
  end

  // packet monitor
  packet_t     expect_queue[$];
  logic [32:0] expect_words [EXPECT_SLOTS][EXPECT_DEPTH];
  logic [7:0]  expect_config [EXPECT_SLOTS];
  int          expect_slots = 0;

  logic [31:0] packet_data [PACKET_WORDS];
  logic        packet_last [PACKET_WORDS];
  int          word_index = 0;
  int          tready_percent = 100;
  int          tready_hold = 0;
  bit          tready_stop = 1'b0;
  bit          out_waiting = 1'b0;
  logic [32:0] out_waiting_word;

  int          packets_done = 0;
  int          packet_mismatches = 0;
  int          discarded_words = 0;
  int          last_end_cycle = -1;
  int          longest_interval = 0;
  int          core_packets = 0;
  int          core_short = 0;
  logic [31:0] core_last_status = '0;
  logic [31:0] packets_history[$];
  logic [31:0] status_history[$];

  function automatic int slot_of(input logic [7:0] config_value);
    for (int slot = 0; slot < expect_slots; slot++) begin
      if (expect_config[slot] == config_value) return slot;
    end
    return -1;
  endfunction

  function automatic int iterations_of(input logic [31:0] descriptor, input logic [7:0] config_value);
    int requested;
    requested = int'(descriptor[19:16]);
    if (requested == 0) requested = int'(config_value[3:0]);
    if (requested == 0 || requested > 8) requested = 8;
    return requested;
  endfunction

  // status fields that follow from the descriptor and the configuration
  function automatic logic [31:0] status_of(input packet_t packet, input logic [7:0] config_value,
                                           input logic no_preamble);
    logic [3:0] iterations;
    iterations = 4'(iterations_of(packet.descriptor, config_value));
    return {8'h00, no_preamble, config_value[5], config_value[4], packet.short_burst, iterations,
            packet.descriptor[15:0]};
  endfunction

  function automatic logic [31:0] status_mask(input logic [7:0] config_value);
    return config_value[5] ? 32'h00FFFFFF : 32'hFFFFFFFF;
  endfunction

  // number of words that disagree with the configuration's expected packet
  function automatic int packet_errors(input packet_t packet, input logic [7:0] config_value,
                                       input bit report);
    int errors;
    int slot;
    logic [32:0] expected;
    logic [32:0] got;
    logic [31:0] fields;
    errors = 0;
    slot = slot_of(config_value);

    // no_preamble from the model's status word where the packet is known, else from the bench
    fields = status_of(packet, config_value, packet.no_preamble);
    if (packet.words_known && slot >= 0) begin
      fields = status_of(packet, config_value, expect_words[slot][PACKET_WORDS * int'(packet.burst) + PACKET_WORDS - 1][23]);
    end

    for (int index = 0; index < PACKET_WORDS; index++) begin
      got = {packet_last[index], packet_data[index]};
      if (packet.words_known && slot >= 0) begin
        expected = expect_words[slot][PACKET_WORDS * int'(packet.burst) + index];
      end else if (index == PACKET_WORDS - 1) begin
        expected = {1'b1, (got[31:0] & ~status_mask(config_value)) | fields};
      end else begin
        expected = {1'b0, got[31:0]};
      end
      if (index == PACKET_WORDS - 1 && (got[31:0] & status_mask(config_value)) != fields) begin
        errors++;
        if (report) begin
          fail($sformatf("packet %0d burst %0d status %h, fields expected %h under mask %h (CONFIG %h)",
                         packets_done, packet.burst, got[31:0], fields,
                         status_mask(config_value), config_value));
        end
      end
      if (index == PACKET_WORDS - 1 && packet.no_preamble_known && got[23] != packet.no_preamble) begin
        errors++;
        if (report) begin
          fail($sformatf("packet %0d burst %0d tag %h: no_preamble %b, but the burst calls for %b (CONFIG %h)",
                         packets_done, packet.burst, got[15:0], got[23], packet.no_preamble, config_value));
        end
      end
      if (got != expected) begin
        errors++;
        if (report) begin
          fail($sformatf("mismatch packet %0d burst %0d word %0d got %h expected %h (CONFIG %h)",
                         packets_done, packet.burst, index, got, expected, config_value));
        end
      end
    end
    if (packet.words_known && slot < 0) begin
      errors++;
      if (report) fail($sformatf("no expected packets loaded for CONFIG %h", config_value));
    end
    return errors;
  endfunction

  function automatic void judge_packet();
    packet_t packet;
    int errors;
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected packet, status word %h", packet_data[PACKET_WORDS - 1]));
      return;
    end
    packet = expect_queue.pop_front();
    errors = packet_errors(packet, packet.config_a, 1'b0);
    if (errors != 0 && packet.config_b != packet.config_a) begin
      if (packet_errors(packet, packet.config_b, 1'b0) == 0) errors = 0;
    end
    if (errors != 0) begin
      packet_mismatches++;
      void'(packet_errors(packet, packet.config_a, 1'b1));
    end
  endfunction

  function automatic int next_tready();
    if (tready_stop) return 0;
    if (tready_percent >= 100) return 1;
    if (tready_hold > 0) begin
      tready_hold--;
      return 0;
    end
    if (next_random(1000) == 0) tready_hold = 50 + int'(next_random(400));
    return int'(next_random(100) < tready_percent);
  endfunction

  always @(negedge clk) begin
    // a packet cut by a core reset has no out_tlast, so the packet processor discards its words
    if (!rst_n) begin
      if (word_index != 0) begin
        $display("packet %0d discarded at the core reset after %0d words", packets_done, word_index);
        discarded_words += word_index;
      end
      word_index = 0;
      out_waiting = 1'b0;
      out_tready = 1'b0;
    end else begin
      if (out_waiting && (!out_tvalid || {out_tlast, out_tdata} != out_waiting_word)) begin
        fail($sformatf("out_tvalid or out_tdata changed before the transfer (was %h, now valid %b %h)",
                       out_waiting_word, out_tvalid, {out_tlast, out_tdata}));
      end
      out_tready = 1'(next_tready());
      out_waiting = out_tvalid && !out_tready;
      out_waiting_word = {out_tlast, out_tdata};
      if (out_tvalid && out_tready) begin
        packet_data[word_index] = out_tdata;
        packet_last[word_index] = out_tlast;
        if (out_tlast && word_index != PACKET_WORDS - 1) begin
          fail($sformatf("out_tlast on word %0d of packet %0d", word_index, packets_done));
          word_index = 0;
          if (expect_queue.size() > 0) expect_queue.delete(0);
          packets_done++;
        end else if (word_index == PACKET_WORDS - 1) begin
          judge_packet();
          word_index = 0;
          packets_done++;
          core_packets++;
          if (out_tdata[20]) core_short++;
          core_last_status = out_tdata;
          packets_history.push_back({16'(core_short), 16'(core_packets)});
          status_history.push_back(out_tdata);
          if (last_end_cycle >= 0 && cycle - last_end_cycle > longest_interval) begin
            longest_interval = cycle - last_end_cycle;
          end
          last_end_cycle = cycle;
        end else begin
          word_index++;
        end
      end
    end
  end

  // APB master
  // the bus changes at the falling edge of apb_clk, a transfer ends at the rising edge after pready is seen
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output int waits);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    while (!apb_pready) begin
      @(negedge apb_clk);
      waits++;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0,
                           input bit allow_waits = 1'b0);
    logic [31:0] read_data;
    bit error;
    int waits;
    apb_transfer(1'b1, address, data, read_data, error, waits);
    if (error != expect_error) begin
      fail($sformatf("APB write %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
    end
    if (waits != 0 && !allow_waits) begin
      fail($sformatf("APB write to %h took %0d wait states", address, waits));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0,
                          input bit allow_waits = 1'b0);
    bit error;
    int waits;
    apb_transfer(1'b0, address, '0, data, error, waits);
    if (error != expect_error) begin
      fail($sformatf("APB read of %h: pslverr %b, expected %b", address, error, expect_error));
    end
    if (error && data != '0) begin
      fail($sformatf("APB read of %h with pslverr returned %h, expected 0", address, data));
    end
    if (waits != 0 && !allow_waits) begin
      fail($sformatf("APB read of %h took %0d wait states", address, waits));
    end
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data != expected) begin
      fail($sformatf("%s read %h, expected %h", name, data, expected));
    end
  endtask

  task automatic write_config(input logic [7:0] value);
    apb_write(ADDR_CONFIG, {24'h0, value});
  endtask

  // let a CONFIG write or a status update cross: 8 clk cycles to the core, about 12 clk and 3 apb_clk back
  task automatic settle();
    repeat (40) @(negedge clk);
    repeat (6) @(negedge apb_clk);
  endtask

  // case files
  string       case_name = "";
  logic [35:0] file_words [STIM_DEPTH];
  logic [17:0] stim_words [STIM_DEPTH];
  logic [31:0] desc_words [DESC_DEPTH];
  logic [31:0] count_words [3];
  int          stim_count = 0;
  int          desc_count = 0;
  int          burst_first [DESC_DEPTH];
  int          burst_length [DESC_DEPTH];
  int          case_bursts = 0;
  int          case_strays = 0;

  // reads a $readmemh file and returns the index of its sentinel, or -1
  function automatic int load_file(input string path, input logic [35:0] sentinel);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return -1;
    end
    $fclose(handle);
    for (int index = 0; index < STIM_DEPTH; index++) file_words[index] = '0;
    $readmemh(path, file_words);
    for (int index = 0; index < STIM_DEPTH; index++) begin
      if (file_words[index] == sentinel) return index;
    end
    fail($sformatf("%s has no sentinel", path));
    return -1;
  endfunction

  // burst framing of the stimulus: a burst ends at its 2112th sample, at smp_eob, or at the next smp_sob
  function automatic void frame_stimulus();
    bit in_burst;
    int length;
    in_burst = 1'b0;
    length = 0;
    case_bursts = 0;
    case_strays = 0;
    for (int index = 0; index < stim_count; index++) begin
      if (stim_words[index][16]) begin
        if (in_burst) burst_length[case_bursts - 1] = length;
        burst_first[case_bursts] = index;
        case_bursts++;
        in_burst = 1'b1;
        length = 1;
      end else if (in_burst) begin
        length++;
      end else begin
        case_strays++;
      end
      if (in_burst && (stim_words[index][17] || length == SAMPLES_PER_BURST)) begin
        burst_length[case_bursts - 1] = length;
        in_burst = 1'b0;
      end
    end
    if (in_burst) fail($sformatf("stimulus of %s ends inside burst %0d", case_name, case_bursts - 1));
  endfunction

  function automatic void load_case(input string name);
    int count;
    case_name = name;
    count = load_file({case_folder, "/", name, "/stim.txt"}, 36'h00000FFFFF);
    stim_count = count < 0 ? 0 : count;
    for (int index = 0; index < stim_count; index++) stim_words[index] = file_words[index][17:0];
    count = load_file({case_folder, "/", name, "/desc.txt"}, 36'hFFFFFFFFF);
    desc_count = count < 0 ? 0 : count;
    if (desc_count > DESC_DEPTH) begin
      fail($sformatf("%s has %0d descriptors", name, desc_count));
      desc_count = DESC_DEPTH;
    end
    for (int index = 0; index < desc_count; index++) desc_words[index] = file_words[index][31:0];
    frame_stimulus();
    if (case_bursts != desc_count) begin
      fail($sformatf("%s: %0d bursts in stim.txt but %0d descriptors", name, case_bursts, desc_count));
    end
    $display("case %s: %0d samples, %0d bursts, %0d stray samples", name, stim_count, case_bursts, case_strays);
  endfunction

  function automatic void load_expect(input logic [7:0] config_value);
    int count;
    string path;
    path = $sformatf("%s/%s/expect_%02X.txt", expect_folder, case_name, config_value);
    count = load_file(path, 36'hFFFFFFFFF);
    if (count < 0) return;
    if (count % PACKET_WORDS != 0 || count / PACKET_WORDS != case_bursts) begin
      fail($sformatf("%s holds %0d words for %0d bursts", path, count, case_bursts));
    end
    expect_config[expect_slots] = config_value;
    for (int index = 0; index < count && index < EXPECT_DEPTH; index++) begin
      expect_words[expect_slots][index] = file_words[index][32:0];
    end
    expect_slots++;
  endfunction

  function automatic void load_counts(input logic [7:0] config_value);
    int count;
    string path;
    path = $sformatf("%s/%s/counts_%02X.txt", case_folder, case_name, config_value);
    count = load_file(path, 36'h0FFFFFFFF);
    if (count < 0) return;
    if (count != 3) fail($sformatf("%s holds %0d values", path, count));
    for (int index = 0; index < 3; index++) count_words[index] = file_words[index][31:0];
  endfunction

  // traffic
  function automatic void send_burst(input int burst);
    for (int index = 0; index < burst_length[burst]; index++) begin
      sample_queue.push_back(stim_words[burst_first[burst] + index]);
    end
  endfunction

  function automatic void send_stimulus();
    for (int index = 0; index < stim_count; index++) sample_queue.push_back(stim_words[index]);
  endfunction

  // tag bits 15:8 of the preamble cases give the flag that the slot was made for
  function automatic logic [1:0] tag_flag(input logic [31:0] descriptor);
    if (!tag_rule) return 2'b00;
    case (descriptor[15:8])
      8'hF1:   return 2'b11;
      8'hF0:   return 2'b10;
      default: return 2'b00;
    endcase
  endfunction

  function automatic void expect_burst(input int burst, input logic [7:0] config_a, input logic [7:0] config_b);
    packet_t packet;
    packet.descriptor = desc_words[burst];
    packet.config_a = config_a;
    packet.config_b = config_b;
    packet.short_burst = burst_length[burst] < SAMPLES_PER_BURST;
    packet.words_known = 1'b1;
    packet.burst = 8'(burst);
    {packet.no_preamble_known, packet.no_preamble} = tag_flag(desc_words[burst]);
    expect_queue.push_back(packet);
  endfunction

  function automatic void queue_burst(input int burst, input logic [7:0] config_value);
    desc_queue.push_back(desc_words[burst]);
    send_burst(burst);
    expect_burst(burst, config_value, config_value);
  endfunction

  task automatic wait_samples(input int count);
    wait (samples_accepted >= count);
    @(negedge clk);
  endtask

  task automatic wait_packets(input int count);
    wait (packets_done >= count);
    @(negedge clk);
  endtask

  // waits for every expected packet and then for a quiet output
  task automatic drain();
    wait (expect_queue.size() == 0 && sample_queue.size() == 0);
    repeat (200) @(negedge clk);
  endtask

  task automatic check_counts(input logic [31:0] packets, input logic [31:0] dropped);
    settle();
    apb_check(ADDR_PACKETS, packets, "PACKETS");
    apb_check(ADDR_DROPPED, dropped, "DROPPED");
  endtask

  task automatic check_registers_follow();
    settle();
    apb_check(ADDR_PACKETS, {16'(core_short), 16'(core_packets)}, "PACKETS");
    apb_check(ADDR_LAST_STATUS, core_last_status, "LAST_STATUS");
  endtask

  // resets
  task automatic reset_both();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (12) @(posedge apb_clk);
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    repeat (4) @(negedge apb_clk);
  endtask

  // drops every transfer in flight, as the channelizer and the scheduler do with rst_n
  // rst_n falls between edges while the ready outputs (and out_tvalid if asked) are high, and they
  // must be low before the next edge
  task automatic core_reset_begin(input bit with_valid);
    bit found;
    logic [2:0] outputs_high;
    found = 1'b0;
    for (int tries = 0; tries < 64 && !found; tries++) begin
      @(posedge clk);
      #1;
      found = smp_ready && desc_ready && (out_tvalid || !with_valid);
    end
    if (!found) fail($sformatf("no cycle with smp_ready, desc_ready%s high before the core reset",
                               with_valid ? " and out_tvalid" : ""));
    outputs_high = {smp_ready, desc_ready, out_tvalid};
    rst_n = 1'b0;
    #1;
    if (smp_ready || desc_ready || out_tvalid) begin
      fail($sformatf("smp_ready %b desc_ready %b out_tvalid %b 1 ns after rst_n fell (before %b %b %b)",
                     smp_ready, desc_ready, out_tvalid, outputs_high[2], outputs_high[1], outputs_high[0]));
    end
    sample_queue.delete();
    desc_queue.delete();
    expect_queue.delete();
    core_packets = 0;
    core_short = 0;
    core_last_status = '0;
    packets_history.delete();
    status_history.delete();
    packets_history.push_back('0);
    status_history.push_back('0);
  endtask

  task automatic core_reset_end();
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    desc_first_cycle = -1;
  endtask

  // tests
  task automatic start_stream(input string name, input logic [7:0] config_value);
    load_case(name);
    load_expect(config_value);
    if (config_value != CONFIG_RESET) begin
      write_config(config_value);
      apb_check(ADDR_CONFIG, {24'h0, config_value}, "CONFIG");
      settle();
    end
    for (int burst = 0; burst < case_bursts; burst++) queue_burst(burst, config_value);
  endtask

  task automatic run_stream(input string name, input logic [7:0] config_value);
    start_stream(name, config_value);
    drain();
  endtask

  task automatic test_workload();
    watchdog_cycles = 80000;
    run_stream("workload", 8'h38);
    check_registers_follow();
    $display("FIGURE burst_cycles %0d", longest_interval);
  endtask

  task automatic test_backpressure();
    watchdog_cycles = 120000;
    smp_gap_percent = 30;
    desc_gap_percent = 60;
    tready_percent = 60;
    start_stream("iterations", 8'h38);

    // one stop longer than the decoding of burst 1, from word 8 of packet 0, so its last
    // code half has to wait for the output
    wait (packets_done == 0 && word_index == 8);
    tready_stop = 1'b1;
    wait (samples_accepted >= burst_length[0] + burst_length[1]);
    repeat (3000) @(negedge clk);
    if (packets_done != 0 || word_index != 8) begin
      fail($sformatf("out_tready stop missed: packet %0d word %0d", packets_done, word_index));
    end
    tready_stop = 1'b0;

    drain();
    tready_percent = 100;
    check_registers_follow();
  endtask

  // bursts 0 and 1 run one and two iterations, so burst 1 is decoded early in the hold and only
  // its last code half has to wait for packet 0
  task automatic test_output_hold();
    int hold_start;
    int hold_end;
    int filled;
    int filled_count;
    int packet_end;
    int resume;
    int input_resume;
    watchdog_cycles = 100000;
    start_stream("iterations", 8'h38);
    filled_count = burst_length[0] + burst_length[1] + burst_length[2];

    // hold after word 4 of packet 0 while bursts 1 and 2 arrive
    wait (packets_done == 0 && word_index == 5);
    tready_stop = 1'b1;
    hold_start = cycle;
    longest_sample_wait = 0;
    filled = -1;
    while (cycle < hold_start + OUTPUT_HOLD) begin
      @(negedge clk);
      if (filled < 0 && samples_accepted >= filled_count) filled = cycle;
    end
    hold_end = cycle;
    if (packets_done != 0 || word_index != 5) begin
      fail($sformatf("out_tready hold missed: packet %0d word %0d", packets_done, word_index));
    end

    // both sample buffers are taken, so the first sample of burst 3 must wait for the output
    if (filled < 0) begin
      fail($sformatf("bursts 1 and 2 not in during the hold: %0d of %0d samples", samples_accepted, filled_count));
    end else if (samples_accepted != filled_count || longest_sample_wait < hold_end - filled - 2) begin
      fail($sformatf("burst 3 not held back: %0d samples, %0d of %0d cycles with smp_ready low",
                     samples_accepted, longest_sample_wait, hold_end - filled));
    end
    $display("out_tready held %0d cycles from word 5 of packet 0, bursts 1 and 2 in %0d cycles into the hold",
             hold_end - hold_start, filled - hold_start);
    $display("smp_ready low for %0d cycles with burst 3 waiting", longest_sample_wait);
    tready_stop = 1'b0;

    // decoding resumes with the last code half of burst 1 once packet 0 has ended
    wait (packets_done == 1);
    packet_end = cycle;
    resume = -1;
    input_resume = -1;
    while (resume < 0 || input_resume < 0) begin
      @(negedge clk);
      if (resume < 0 && out_tvalid) resume = cycle;
      if (input_resume < 0 && samples_accepted > filled_count) input_resume = cycle;
    end
    $display("packet 1 valid %0d cycles and the first sample of burst 3 taken %0d cycles after packet 0 ended",
             resume - packet_end, input_resume - packet_end);

    drain();
    if (samples_accepted != stim_count || descriptors_accepted != desc_count) begin
      fail($sformatf("%0d of %0d samples and %0d of %0d descriptors taken", samples_accepted, stim_count,
                     descriptors_accepted, desc_count));
    end
    check_registers_follow();
  endtask

  task automatic test_iterations();
    watchdog_cycles = 60000;
    sample_hold_at = 0;
    start_stream("iterations", 8'h34);

    // no burst starts while the samples wait, so the queue takes exactly four of the six descriptors
    repeat (40) @(negedge clk);
    if (descriptors_accepted != 4) begin
      fail($sformatf("descriptor queue took %0d descriptors, expected 4", descriptors_accepted));
    end
    sample_hold_at = -1;
    drain();
    check_registers_follow();
  endtask

  task automatic test_noisy();
    watchdog_cycles = 40000;
    run_stream("noisy", 8'h38);
    check_registers_follow();
  endtask

  task automatic test_malformed();
    watchdog_cycles = 120000;
    load_case("malformed");
    load_expect(8'h38);
    load_counts(8'h38);
    for (int burst = 0; burst < case_bursts; burst++) begin
      desc_queue.push_back(desc_words[burst]);
      expect_burst(burst, 8'h38, 8'h38);
    end

    // the last sample of burst 1 comes late, so its partial word is flushed long after the previous write
    sample_hold_at = burst_first[1] + burst_length[1] - 1;
    send_stimulus();
    wait (samples_accepted == sample_hold_at);
    repeat (24) @(negedge clk);
    sample_hold_at = -1;
    drain();
    settle();
    if (count_words[0][15:0] != 16'(core_packets) || count_words[1][15:0] != 16'(core_short)
        || count_words[2] != case_strays) begin
      fail($sformatf("counts_38 (%0d, %0d, %0d) disagree with the bench's framing (%0d, %0d, %0d)",
                     count_words[0], count_words[1], count_words[2], core_packets, core_short, case_strays));
    end
    check_counts({count_words[1][15:0], count_words[0][15:0]}, count_words[2]);
    apb_check(ADDR_LAST_STATUS, core_last_status, "LAST_STATUS");
  endtask

  // the first three bursts of the iterations case run with descriptor iter 1, 2 and 0, so only
  // the third depends on CONFIG.iter; it is sent again after the reset to show the configuration
  task automatic test_core_reset(input bit odd);
    logic [31:0] data;
    logic [31:0] packets_before;
    logic [31:0] status_before;
    int writes;
    int strays;
    int burst_start;
    watchdog_cycles = 60000;
    load_case("iterations");
    load_expect(8'h34);
    load_expect(8'h38);
    writes = 0;

    // configuration before the traffic
    write_config(odd ? 8'h34 : 8'h31);
    writes++;
    settle();

    // the stray sample of the even run changes DROPPED once, and this one status update more than in
    // the odd run gives the status toggle the other parity at the reset
    strays = odd ? 0 : 1;
    if (!odd) sample_queue.push_back({2'b00, 16'h5A5A});

    // mid-traffic reset: burst 1 decoded, burst 2 arriving
    // The last sample of burst 2 waits for the reset, because two workers reach the reset point only
    // after the rest of burst 2 is in. Four workers reach it long before that sample is due.
    burst_start = strays + burst_length[0] + burst_length[1];
    sample_hold_at = burst_start + burst_length[2] - 1;
    for (int burst = 0; burst < 3; burst++) queue_burst(burst, 8'h34);
    if (odd) begin
      wait (packets_done == 1 && word_index == 6);
      tready_stop = 1'b1;
      write_config(8'h31);
      writes++;
    end else begin
      wait_samples(burst_start + 100);
    end
    if (packets_done != 1) begin
      fail($sformatf("reset point missed: %0d packets done, expected 1", packets_done));
    end

    // the odd run resets after six words of packet 1, the even run while its first word waits on out_tready
    if (!odd) begin
      tready_stop = 1'b1;
      wait (out_tvalid);
    end
    packets_before = {16'(core_short), 16'(core_packets)};
    status_before = core_last_status;
    core_reset_begin(!odd);
    tready_stop = 1'b0;
    sample_hold_at = -1;
    $display("rst_n fell at cycle %0d, %0d samples into burst 2", cycle, samples_accepted - burst_start);
    if (packets_done != 1 || samples_accepted <= burst_start || samples_accepted >= burst_start + burst_length[2]) begin
      fail($sformatf("reset point missed: %0d packets done, %0d samples", packets_done, samples_accepted));
    end

    // writes while rst_n is low complete normally
    repeat (4) @(negedge apb_clk);
    write_config(8'h34);
    writes++;
    repeat (20) @(negedge clk);
    $display("core reset after %0d CONFIG writes and %0d stray samples", writes, strays);
    if (discarded_words != (odd ? 6 : 0)) begin
      fail($sformatf("%0d words discarded at the core reset, expected %0d", discarded_words, odd ? 6 : 0));
    end

    // the APB side keeps the last status until the core resends it
    apb_check(ADDR_PACKETS, packets_before, "PACKETS while rst_n is low");
    apb_check(ADDR_DROPPED, 32'(strays), "DROPPED while rst_n is low");
    apb_check(ADDR_LAST_STATUS, status_before, "LAST_STATUS while rst_n is low");

    // accesses from the first cycle after release
    core_reset_end();
    desc_queue.push_back(desc_words[2]);
    sample_queue.push_back({2'b00, stim_words[burst_first[2]][15:0]});
    apb_read(ADDR_CONFIG, data);
    if (data != 32'h34) fail($sformatf("CONFIG read %h after the core reset, expected 00000034", data));
    wait (sample_queue.size() == 0 && !smp_valid);
    if (desc_first_cycle < 0 || desc_first_cycle - core_release_cycle > 4) begin
      fail($sformatf("first descriptor after the core reset taken %0d cycles after release",
                     desc_first_cycle - core_release_cycle));
    end
    $display("first descriptor taken %0d cycles after rst_n rose", desc_first_cycle - core_release_cycle);

    // counters cleared, one stray sample
    check_counts(32'h0, 32'h1);
    apb_check(ADDR_LAST_STATUS, 32'h0, "LAST_STATUS");

    // burst 2 again, with the configuration written before the reset
    send_burst(2);
    expect_burst(2, 8'h34, 8'h34);
    drain();
    check_counts(32'h1, 32'h1);
    apb_check(ADDR_LAST_STATUS, core_last_status, "LAST_STATUS");
    apb_check(ADDR_CONFIG, 32'h34, "CONFIG");
  endtask

  task automatic test_apb_reset(input bit odd);
    logic [31:0] data;
    int writes;
    int repeat_first;
    int repeat_start;
    int reset_cycle;
    int release_cycle;
    watchdog_cycles = 80000;
    load_case("iterations");
    load_expect(8'h34);
    load_expect(8'h38);
    writes = 0;

    // the extra write of the even run gives the CONFIG toggle the other parity at the reset
    if (!odd) begin
      write_config(8'h31);
      writes++;
    end
    write_config(8'h34);
    writes++;
    settle();
    $display("APB reset after %0d CONFIG writes", writes);

    // bursts 0 to 2 start before the reset and the first repeat of burst 2 during it, so all keep CONFIG 34
    // the second repeat waits until the reset value has crossed
    for (int burst = 0; burst < 3; burst++) queue_burst(burst, 8'h34);
    queue_burst(2, 8'h34);
    queue_burst(2, 8'h38);
    repeat_first = burst_length[0] + burst_length[1] + burst_length[2];
    sample_hold_at = repeat_first + burst_length[2];

    // reset with burst 1 decoding and burst 2 arriving, held until the first repeat is in
    wait_samples(burst_length[0] + burst_length[1] + 100);
    if (packets_done != 1) begin
      fail($sformatf("reset point missed: %0d packets done, expected 1", packets_done));
    end
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b0;
    reset_cycle = cycle;
    repeat_start = -1;
    while (samples_accepted < sample_hold_at) begin
      @(negedge clk);
      if (repeat_start < 0 && samples_accepted > repeat_first) repeat_start = cycle;
    end

    // output held from before the release, so that the counters stand still while the status is resent
    tready_stop = 1'b1;
    repeat (4) @(negedge clk);
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
    release_cycle = cycle;
    $display("apb_rst_n low for %0d cycles, %0d packets done, burst 2 repeated %0d cycles after it fell",
             release_cycle - reset_cycle, packets_done, repeat_start - reset_cycle);
    $display("apb_rst_n released at %0t, CONFIG read from the next apb_clk cycle", $realtime);

    // access from the first cycle after release
    apb_read(ADDR_CONFIG, data, 1'b0, 1'b1);
    if (data != 32'h38) fail($sformatf("CONFIG read %h after the APB reset, expected 00000038", data));

    // status resent by the core
    settle();
    apb_check(ADDR_PACKETS, {16'(core_short), 16'(core_packets)}, "PACKETS");
    apb_check(ADDR_LAST_STATUS, core_last_status, "LAST_STATUS");
    tready_stop = 1'b0;

    // second repeat of burst 2 well after the reset value has landed
    sample_hold_at = -1;
    wait (samples_accepted > repeat_first + burst_length[2]);
    $display("second repeat of burst 2 started %0d cycles after apb_rst_n rose", cycle - release_cycle);

    drain();
    check_registers_follow();
    apb_check(ADDR_CONFIG, 32'h38, "CONFIG");
  endtask

  task automatic test_config_change();
    watchdog_cycles = 100000;
    load_case("config");
    load_expect(8'h38);
    load_expect(8'h28);
    load_expect(8'h18);
    load_expect(8'h08);

    // each write lands once the next burst has started and while the one before it decodes
    queue_burst(0, 8'h38);
    queue_burst(1, 8'h38);
    queue_burst(2, 8'h18);
    desc_queue.push_back(desc_words[3]);
    send_burst(3);
    expect_burst(3, 8'h28, 8'h08);
    queue_burst(0, 8'h08);
    sample_hold_at = burst_length[0] + burst_length[1] + burst_length[2];
    wait_samples(burst_length[0] + 100);
    write_config(8'h18);
    $display("CONFIG 18 written at cycle %0d, %0d packets done", cycle, packets_done);
    wait_samples(burst_length[0] + burst_length[1] + 100);
    write_config(8'h28);
    $display("CONFIG 28 written at cycle %0d, %0d packets done", cycle, packets_done);

    // burst 3 starts two cycles after the next write ends, inside the crossing time, so it may take either
    wait (samples_accepted == sample_hold_at && smp_ready);
    write_config(8'h08);
    repeat (2) @(negedge clk);
    sample_hold_at = -1;
    $display("CONFIG 08 written at cycle %0d, %0d packets done", cycle, packets_done);
    drain();
    check_registers_follow();
    apb_check(ADDR_CONFIG, 32'h08, "CONFIG");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] tag_descriptor;
    packet_t packet;
    int last_packets_index;
    int last_status_index;
    int found;
    int reads;
    int shorts;
    watchdog_cycles = 120000;
    load_case("iterations");
    load_expect(8'h38);

    // identification and reset values
    apb_check(ADDR_ID, ID_VALUE, "ID");
    apb_check(12'h003, ID_VALUE, "ID at 003");
    apb_check(ADDR_CONFIG, 32'h38, "CONFIG");
    apb_check(ADDR_PACKETS, 32'h0, "PACKETS");
    apb_check(ADDR_DROPPED, 32'h0, "DROPPED");
    apb_check(ADDR_LAST_STATUS, 32'h0, "LAST_STATUS");

    // CONFIG keeps bits 5 to 0
    apb_write(ADDR_CONFIG, 32'hFFFFFFC5);
    apb_check(ADDR_CONFIG, 32'h05, "CONFIG");
    apb_write(12'h007, 32'hA5A5A5FA);
    apb_check(ADDR_CONFIG, 32'h3A, "CONFIG");
    apb_write(12'h005, 32'h00000038);
    apb_check(12'h006, 32'h38, "CONFIG at 006");

    // errors
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_write(ADDR_PACKETS, 32'hFFFFFFFF, 1'b1);
    apb_write(ADDR_DROPPED, 32'hFFFFFFFF, 1'b1);
    apb_write(ADDR_LAST_STATUS, 32'hFFFFFFFF, 1'b1);
    apb_write(12'h014, 32'h00000034, 1'b1);
    apb_write(12'hFFC, 32'h00000034, 1'b1);
    apb_read(12'h014, data, 1'b1);
    apb_read(12'h020, data, 1'b1);
    apb_read(12'h404, data, 1'b1);
    apb_read(12'hFFF, data, 1'b1);
    apb_check(ADDR_ID, ID_VALUE, "ID after writes");
    apb_check(ADDR_CONFIG, 32'h38, "CONFIG after writes elsewhere");
    apb_check(ADDR_PACKETS, 32'h0, "PACKETS after write");
    apb_check(ADDR_DROPPED, 32'h0, "DROPPED after write");
    apb_check(ADDR_LAST_STATUS, 32'h0, "LAST_STATUS after write");

    // five stray samples, a one-sample burst and two bursts of the case
    // bits 31 to 20 of the descriptor are ignored
    tag_descriptor = 32'hABC1A5C3;
    desc_queue.push_back(tag_descriptor);
    for (int index = 0; index < 5; index++) sample_queue.push_back({2'b00, 16'(index * 16'h1111)});
    wait_samples(5);
    sample_queue.push_back({2'b11, 16'h7F81});
    packet.descriptor = tag_descriptor;
    packet.config_a = 8'h38;
    packet.config_b = 8'h38;
    packet.short_burst = 1'b1;
    packet.words_known = 1'b0;
    packet.burst = 8'hFF;

    // a single sample gives at most about 2,100 in the CORDIC's x, so the burst is always flagged
    packet.no_preamble_known = 1'b1;
    packet.no_preamble = 1'b1;
    expect_queue.push_back(packet);
    queue_burst(0, 8'h38);
    queue_burst(1, 8'h38);

    // reads while the status changes return an old or a new value
    last_packets_index = 0;
    last_status_index = 0;
    reads = 0;
    while (expect_queue.size() != 0) begin
      apb_read(ADDR_PACKETS, data);
      found = -1;
      for (int index = last_packets_index; index < packets_history.size(); index++) begin
        if (packets_history[index] == data) found = index;
      end
      if (found < 0) fail($sformatf("PACKETS read %h during updates", data));
      else last_packets_index = found;
      apb_read(ADDR_LAST_STATUS, data);
      found = -1;
      for (int index = last_status_index; index < status_history.size(); index++) begin
        if (status_history[index] == data) found = index;
      end
      if (found < 0) fail($sformatf("LAST_STATUS read %h during updates", data));
      else last_status_index = found;
      reads++;
    end
    $display("%0d read pairs during traffic", reads);
    drain();
    shorts = 1;
    for (int burst = 0; burst < 2; burst++) shorts += int'(burst_length[burst] < SAMPLES_PER_BURST);
    check_counts({16'(shorts), 16'd3}, 32'h5);
    apb_check(ADDR_LAST_STATUS, expect_words[0][PACKET_WORDS * 2 - 1][31:0], "LAST_STATUS");

    // each CONFIG write must reach the core before the next burst, whatever the clock ratio
    load_expect(8'h34);
    for (int round = 0; round < 6; round++) begin
      logic [7:0] value;
      value = round[0] ? 8'h38 : 8'h34;
      write_config(value);
      settle();
      queue_burst(2, value);
      drain();
    end
    check_registers_follow();
  endtask

  // status words alone, for a CONFIG without expected packets
  function automatic void queue_status_only(input int burst, input logic [7:0] config_value);
    packet_t packet;
    desc_queue.push_back(desc_words[burst]);
    send_burst(burst);
    packet.descriptor = desc_words[burst];
    packet.config_a = config_value;
    packet.config_b = config_value;
    packet.short_burst = burst_length[burst] < SAMPLES_PER_BURST;
    packet.words_known = 1'b0;
    packet.burst = 8'(burst);
    {packet.no_preamble_known, packet.no_preamble} = tag_flag(desc_words[burst]);
    expect_queue.push_back(packet);
  endfunction

  // every slot carries its flag in the tag, so bit 23 is checked against the model and the tag
  task automatic test_preamble();
    int flagged[$];
    int clear[$];
    int rounds;
    int last_flagged;
    watchdog_cycles = 400000;
    tag_rule = 1'b1;
    start_stream("preamble", 8'h38);
    for (int burst = 0; burst < case_bursts; burst++) begin
      case (tag_flag(desc_words[burst]))
        2'b11:   flagged.push_back(burst);
        2'b10:   clear.push_back(burst);
        default: fail($sformatf("preamble burst %0d has tag %h, neither F1xx nor F0xx", burst, desc_words[burst][15:0]));
      endcase
    end
    if (flagged.size() == 0 || clear.size() == 0) begin
      fail($sformatf("preamble case has %0d flagged and %0d clear slots", flagged.size(), clear.size()));
      return;
    end
    $display("preamble: %0d flagged and %0d clear slots", flagged.size(), clear.size());
    drain();
    check_registers_follow();

    // Flagged and clear slots alternate, so the two bursts in flight differ in bit 23. The
    // other CONFIG values have no expected packets, so only the status word is checked.
    rounds = flagged.size() > clear.size() ? flagged.size() : clear.size();
    write_config(8'h08);
    settle();
    for (int index = 0; index < rounds; index++) begin
      queue_status_only(flagged[index % flagged.size()], 8'h08);
      queue_status_only(clear[index % clear.size()], 8'h08);
    end
    drain();
    check_registers_follow();
    write_config(8'h18);
    settle();
    queue_status_only(clear[0], 8'h18);
    queue_status_only(flagged[0], 8'h18);
    drain();
    write_config(8'h28);
    settle();
    queue_status_only(flagged[flagged.size() - 1], 8'h28);
    queue_status_only(clear[clear.size() - 1], 8'h28);
    drain();
    write_config(8'h38);
    settle();

    // LAST_STATUS with bit 23 set
    queue_burst(flagged[0], 8'h38);
    drain();
    check_registers_follow();
    if (!core_last_status[23]) fail($sformatf("last status word %h has bit 23 low", core_last_status));

    // core reset halfway through a flagged burst, then a clear one
    last_flagged = flagged[flagged.size() - 1];
    queue_burst(last_flagged, 8'h38);
    wait_samples(samples_accepted + burst_length[last_flagged] / 2);
    core_reset_begin(1'b0);
    repeat (20) @(negedge clk);
    core_reset_end();
    check_counts(32'h0, 32'h0);
    apb_check(ADDR_LAST_STATUS, 32'h0, "LAST_STATUS after the core reset");
    queue_burst(clear[0], 8'h38);
    drain();
    check_registers_follow();
  endtask

  task automatic test_preamble_lengths();
    watchdog_cycles = 300000;
    run_stream("preamble_lengths", 8'h38);
    check_registers_follow();
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload":         test_workload();
      "backpressure":     test_backpressure();
      "output_hold":      test_output_hold();
      "iterations":       test_iterations();
      "malformed":        test_malformed();
      "core_reset_odd":   test_core_reset(1'b1);
      "core_reset_even":  test_core_reset(1'b0);
      "apb_reset_odd":    test_apb_reset(1'b1);
      "apb_reset_even":   test_apb_reset(1'b0);
      "config_change":    test_config_change();
      "registers":        test_registers();
      "noisy":            test_noisy();
      "preamble":         test_preamble();
      "preamble_lengths": test_preamble_lengths();
      default:            fail($sformatf("unknown test '%s'", name));
    endcase
  endtask

  // main
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E3779B9 ^ 32'(seed);
    $timeformat(-9, 1, " ns", 0);
    packets_history.push_back('0);
    status_history.push_back('0);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // the case folder also holds the expected packets
    if ($value$plusargs("case_folder=%s", case_folder)) begin
      $display("cases from %s", case_folder);
    end
    expect_folder = {case_folder, EXPECT_SUBFOLDER};
    if (EXPECT_SUBFOLDER != "") $display("expected packets from %s", expect_folder);

    reset_both();
    tready_percent = 100;

    // A comma-separated list runs its tests one after the other on the same reset, each with its
    // own watchdog from its start and its own expected packets. Only tests that count samples and
    // packets from their own start may follow another.
    begin
      string name;
      int first;
      first = 0;
      for (int index = 0; index <= test_name.len(); index++) begin
        if (index == test_name.len() || test_name.getc(index) == ",") begin
          name = test_name.substr(first, index - 1);
          if (first > 0) begin
            if (!(name inside {"preamble", "preamble_lengths"})) begin
              fail($sformatf("test %s cannot follow another test", name));
              break;
            end
            $display("test %s from cycle %0d", name, cycle);
            watchdog_base = cycle;
            expect_slots = 0;
            tag_rule = 1'b0;
          end
          run_test(name);
          first = index + 1;
        end
      end
    end

    $display("%0d packets, %0d with errors", packets_done, packet_mismatches);
    finish_run();
  end

endmodule
