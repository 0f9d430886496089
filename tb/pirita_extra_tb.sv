`timescale 1ns / 1ps

module pirita_extra_tb;

  localparam int SAMPLES_PER_BURST = 2112;
  localparam int PREAMBLE_SAMPLES = 64;
  localparam int PACKET_WORDS = 17;
  localparam int STIM_DEPTH = 32768;
  localparam int DESC_DEPTH = 64;
  localparam int EXPECT_DEPTH = PACKET_WORDS * DESC_DEPTH;
  localparam int MAX_REPORTS = 10;
  localparam int LATE_SAMPLE_CYCLES = 24;
  localparam int STRAY_ROUNDS = 48;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_PACKETS = 12'h008;
  localparam logic [11:0] ADDR_DROPPED = 12'h00C;
  localparam logic [11:0] ADDR_LAST_STATUS = 12'h010;

  // status crossing bound, from a sample transfer to the setup phase of a read that must see it
  localparam int FOLLOW_CLK = 18;
  localparam int FOLLOW_APB = 4;

  // the same bound from the crossing's steps, which also holds with a slow apb_clk
  localparam int FOLLOW_STEPS_CLK = 5;
  localparam int FOLLOW_STEPS_APB = 8;

  localparam logic [31:0] ID_VALUE = 32'h50444D01;
  localparam logic [5:0]  CONFIG_RESET = 6'h38;
  localparam logic [31:0] STRAY_DESCRIPTOR = 32'h0001_7E00;

  // resend bounds after the synchronized release, in cycles of each clock
  localparam int CORE_CONFIG_APB = 8;
  localparam int CORE_CONFIG_CLK = 11;
  localparam int CORE_STATUS_APB = 11;
  localparam int CORE_STATUS_CLK = 7;
  localparam int APB_CONFIG_APB = 6;
  localparam int APB_CONFIG_CLK = 8;
  localparam int APB_STATUS_APB = 9;
  localparam int APB_STATUS_CLK = 4;

  localparam int LINK_ROUNDS = 200;
  localparam int LEAD_APB = 12;
  localparam int MAX_STRAYS = 3;

`ifdef PIRITA_W2
  localparam string EXPECT_SUBFOLDER = "/workers2";
  localparam int WATCHDOG_SCALE = 2;
`else
  localparam string EXPECT_SUBFOLDER = "";
  localparam int WATCHDOG_SCALE = 1;
`endif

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
  real   apb_period_ns = 20.07;
  string test_name = "";
  int    seed = 1;
  int    watchdog_cycles = 100000;
  string case_folder = "tests/cases";
  int    error_count = 0;
  int    report_count = 0;

  initial begin
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
  end

  // clocks
  // clk_stopped holds clk low from its next falling edge, with the edges kept on their grid
  bit clk_stopped = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    void'($value$plusargs("core_period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!clk_stopped || clk) clk = ~clk;
    end
  end

  initial begin
    void'($value$plusargs("apb_period_ns=%f", apb_period_ns));
    #3.71;
    forever #(apb_period_ns / 2.0) apb_clk = ~apb_clk;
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

  // cycle count and watchdog
  int cycle = 0;

  always @(negedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_SCALE * watchdog_cycles) begin
      $display("watchdog: %0d cycles, %0d samples, %0d descriptors, %0d packets, %0d packets pending",
               cycle, samples_accepted, descriptors_accepted, packets_done, expect_queue.size());
      $display("BENCH FAIL");
      $finish;
    end
  end

  // sample driver
  // inputs change at the falling edge, and a transfer is taken when valid and ready are both high there
  logic [17:0] sample_queue[$];
  int  samples_accepted = 0;
  int  sample_hold_at = -1;
  real sample_taken_at = 0.0;
  bit  smp_taken = 1'b0;

  // the core's DROPPED count, confirmed one edge after the transfer unless a core reset came first
  int dropped_model = 0;
  bit stray_pending = 1'b0;

  always @(negedge clk) begin
    if (stray_pending && rst_n) dropped_model++;
    stray_pending = 1'b0;
    if (smp_taken || !rst_n) begin
      smp_valid = 1'b0;
    end
    smp_taken = 1'b0;
    if (rst_n && !smp_valid && sample_queue.size() > 0 && samples_accepted != sample_hold_at) begin
      {smp_eob, smp_sob, smp_data} = sample_queue.pop_front();
      smp_valid = 1'b1;
    end
    if (rst_n && smp_valid && smp_ready) begin
      smp_taken = 1'b1;
      samples_accepted++;
      sample_taken_at = $realtime;
      stray_pending = !smp_sob;
    end
  end

  // descriptor driver
  logic [31:0] desc_queue[$];
  int  descriptors_accepted = 0;
  bit  desc_taken = 1'b0;

  always @(negedge clk) begin
    if (desc_taken || !rst_n) begin
      desc_valid = 1'b0;
    end
    desc_taken = 1'b0;
    if (rst_n && !desc_valid && desc_queue.size() > 0) begin
      desc_data = desc_queue.pop_front();
      desc_valid = 1'b1;
    end
    if (rst_n && desc_valid && desc_ready) begin
      desc_taken = 1'b1;
      descriptors_accepted++;
    end
  end

  // packet monitor
  // each expected packet is the index of its burst in the case's expect file
  int          expect_queue[$];
  logic [32:0] expect_words [EXPECT_DEPTH];
  int          expect_count = 0;
  logic [31:0] packet_data [PACKET_WORDS];
  logic        packet_last [PACKET_WORDS];
  int          word_index = 0;
  bit          out_waiting = 1'b0;
  logic [32:0] out_waiting_word;
  int          packets_done = 0;
  int          packet_mismatches = 0;
  int          core_packets = 0;
  int          core_short = 0;
  logic [31:0] core_last_status = '0;

  function automatic void judge_packet();
    int burst;
    int errors;
    logic [32:0] got;
    logic [32:0] expected;
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected packet, status word %h", packet_data[PACKET_WORDS - 1]));
      return;
    end
    burst = expect_queue.pop_front();
    errors = 0;
    for (int index = 0; index < PACKET_WORDS; index++) begin
      got = {packet_last[index], packet_data[index]};
      expected = expect_words[PACKET_WORDS * burst + index];
      if (got != expected) begin
        errors++;
        fail($sformatf("mismatch packet %0d burst %0d word %0d got %h expected %h",
                       packets_done, burst, index, got, expected));
      end
    end
    if (errors != 0) packet_mismatches++;
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      word_index = 0;
      out_waiting = 1'b0;
      out_tready = 1'b0;
    end else begin
      if (out_waiting && (!out_tvalid || {out_tlast, out_tdata} != out_waiting_word)) begin
        fail($sformatf("out_tvalid or out_tdata changed before the transfer (was %h, now valid %b %h)",
                       out_waiting_word, out_tvalid, {out_tlast, out_tdata}));
      end
      out_tready = 1'b1;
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
        end else begin
          word_index++;
        end
      end
    end
  end

  // APB master
  // the bus changes at the falling edge of apb_clk, a transfer ends at the rising edge after pready is seen
  real setup_at = 0.0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error);
    @(negedge apb_clk);
    setup_at = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (!apb_pready) @(negedge apb_clk);
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    apb_transfer(1'b1, address, data, read_data, error);
    if (error) fail($sformatf("APB write %h to %h ended with pslverr", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, '0, data, error);
    if (error) fail($sformatf("APB read of %h ended with pslverr", address));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data != expected) fail($sformatf("%s read %h, expected %h", name, data, expected));
  endtask

  // CONFIG as the APB side holds it
  logic [5:0] config_model = CONFIG_RESET;

  always @(posedge apb_clk) begin
    if (apb_psel && apb_penable && apb_pready && apb_pwrite && apb_paddr[11:2] == ADDR_CONFIG[11:2])
      config_model = apb_pwdata[5:0];
  end

  task automatic write_config(input logic [7:0] value);
    apb_write(ADDR_CONFIG, {24'h0, value});
    apb_check(ADDR_CONFIG, {24'h0, value}, "CONFIG");
  endtask

  task automatic settle();
    repeat (40) @(negedge clk);
    repeat (6) @(negedge apb_clk);
  endtask

  // case files
  string       case_name = "";
  logic [35:0] file_words [STIM_DEPTH];
  logic [17:0] stim_words [STIM_DEPTH];
  logic [31:0] desc_words [DESC_DEPTH];
  int          stim_count = 0;
  int          desc_count = 0;
  int          burst_first [DESC_DEPTH];
  int          burst_length [DESC_DEPTH];
  int          case_bursts = 0;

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

  // a burst ends at its 2112th sample, at smp_eob, or at the next smp_sob
  function automatic void frame_stimulus();
    bit in_burst;
    int length;
    in_burst = 1'b0;
    length = 0;
    case_bursts = 0;
    for (int index = 0; index < stim_count; index++) begin
      if (stim_words[index][16]) begin
        if (in_burst) burst_length[case_bursts - 1] = length;
        burst_first[case_bursts] = index;
        case_bursts++;
        in_burst = 1'b1;
        length = 1;
      end else if (in_burst) begin
        length++;
      end
      if (in_burst && (stim_words[index][17] || length == SAMPLES_PER_BURST)) begin
        burst_length[case_bursts - 1] = length;
        in_burst = 1'b0;
      end
    end
    if (in_burst) burst_length[case_bursts - 1] = length;
  endfunction

  // the stimulus, the descriptors and the packets at CONFIG 38
  function automatic void load_case(input string name);
    int count;
    string path;
    case_name = name;
    count = load_file({case_folder, "/", name, "/stim.txt"}, 36'h00000FFFFF);
    stim_count = count < 0 ? 0 : count;
    for (int index = 0; index < stim_count; index++) stim_words[index] = file_words[index][17:0];
    count = load_file({case_folder, "/", name, "/desc.txt"}, 36'hFFFFFFFFF);
    desc_count = count < 0 ? 0 : (count > DESC_DEPTH ? DESC_DEPTH : count);
    for (int index = 0; index < desc_count; index++) desc_words[index] = file_words[index][31:0];
    frame_stimulus();
    if (case_bursts != desc_count) begin
      fail($sformatf("%s: %0d bursts in stim.txt but %0d descriptors", name, case_bursts, desc_count));
    end

    path = {case_folder, EXPECT_SUBFOLDER, "/", name, "/expect_38.txt"};
    count = load_file(path, 36'hFFFFFFFFF);
    expect_count = count < 0 ? 0 : count;
    if (expect_count != PACKET_WORDS * case_bursts) begin
      fail($sformatf("%s holds %0d words for %0d bursts", path, expect_count, case_bursts));
    end
    for (int index = 0; index < expect_count && index < EXPECT_DEPTH; index++) begin
      expect_words[index] = file_words[index][32:0];
    end
    $display("case %s: %0d samples, %0d bursts, packets from %s", name, stim_count, case_bursts, path);
  endfunction

  // traffic
  function automatic void queue_burst(input int burst);
    desc_queue.push_back(desc_words[burst]);
    for (int index = 0; index < burst_length[burst]; index++) begin
      sample_queue.push_back(stim_words[burst_first[burst] + index]);
    end
    expect_queue.push_back(burst);
  endfunction

  task automatic drain();
    wait (expect_queue.size() == 0 && sample_queue.size() == 0);
    repeat (200) @(negedge clk);
  endtask

  task automatic check_registers_follow();
    settle();
    apb_check(ADDR_PACKETS, {16'(core_short), 16'(core_packets)}, "PACKETS");
    apb_check(ADDR_LAST_STATUS, core_last_status, "LAST_STATUS");
  endtask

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

  // tests
  // the config bursts ask for CONFIG.iter, and 0 or a value over 8 must run eight iterations as at 0x38
  task automatic test_config_iter();
    watchdog_cycles = 80000;
    load_case("config");
    write_config(8'h30);
    settle();
    queue_burst(0);
    queue_burst(1);
    drain();
    write_config(8'h3B);
    settle();
    queue_burst(2);
    drain();
    check_registers_follow();
  endtask

  // Both short bursts fill more than 256 words of their sample buffer, one in each buffer. The
  // second sample of each burst's last word comes late, so the partial word waits alone for the
  // burst end well beyond eight cycles after the previous write.
  task automatic test_short_tail();
    int late_samples[$];
    int data_samples;
    watchdog_cycles = 60000;
    load_case("short_tail");
    for (int burst = 0; burst < case_bursts; burst++) begin
      data_samples = burst_length[burst] - PREAMBLE_SAMPLES;
      if (burst_length[burst] == SAMPLES_PER_BURST || data_samples % 4 < 2) begin
        fail($sformatf("burst %0d of %s has %0d samples, not a partial last word of two or three",
                       burst, case_name, burst_length[burst]));
      end
      late_samples.push_back(burst_first[burst] + PREAMBLE_SAMPLES + data_samples / 4 * 4 + 1);
      queue_burst(burst);
    end
    foreach (late_samples[index]) begin
      sample_hold_at = late_samples[index];
      wait (samples_accepted == sample_hold_at);
      repeat (LATE_SAMPLE_CYCLES) @(negedge clk);
    end
    sample_hold_at = -1;
    drain();
    check_registers_follow();
    if (core_short != case_bursts) fail($sformatf("%0d of %0d packets flagged short", core_short, case_bursts));
  endtask

  // Each stray sample adds one to DROPPED. Reads run back to back, every read returns the old or
  // the new count, and a read set up later than the bound after the transfer returns the new one.
  task automatic test_status_follow();
    logic [31:0] data;
    real sent;
    real bound_ns;
    real latest;
    bit late_reported;
    watchdog_cycles = 200000;
    bound_ns = FOLLOW_CLK * period_ns + FOLLOW_APB * apb_period_ns;
    latest = 0.0;
    $display("status bound %0.1f ns after each transfer", bound_ns);
    desc_queue.push_back(32'h0001_7E00);
    for (int round = 0; round < STRAY_ROUNDS; round++) begin
      repeat (next_random(200)) @(negedge clk);
      sample_queue.push_back({2'b00, 16'(round * 16'h0101)});
      wait (samples_accepted == round + 1);
      sent = sample_taken_at;
      data = 32'(round);
      late_reported = 1'b0;
      while (data != 32'(round + 1)) begin
        apb_read(ADDR_DROPPED, data);
        if (data != 32'(round) && data != 32'(round + 1)) begin
          fail($sformatf("DROPPED read %h, expected %h or %h", data, round, round + 1));
          break;
        end
        if (data != 32'(round + 1) && setup_at - sent > bound_ns && !late_reported) begin
          fail($sformatf("DROPPED still %0d in a read set up %0.1f ns after stray sample %0d",
                         data, setup_at - sent, round + 1));
          late_reported = 1'b1;
        end
      end
      if (setup_at - sent > latest) latest = setup_at - sent;
    end
    $display("%0d stray samples, DROPPED followed in reads set up up to %0.1f ns after the transfer",
             STRAY_ROUNDS, latest);
    apb_check(ADDR_PACKETS, 32'h0, "PACKETS");
  endtask

  // In test mode rst_n reaches the core without its synchronizer, so it acts with clk stopped. A
  // descriptor taken at the last edge before the reset must be gone, so the queue takes four more.
  task automatic test_test_mode_reset();
    watchdog_cycles = 60000;
    load_case("iterations");
    sample_hold_at = 0;
    desc_queue.push_back(32'h0001_7A01);
    wait (descriptors_accepted == 1);
    @(posedge clk);
    #1;
    clk_stopped = 1'b1;
    @(negedge clk);
    #(period_ns);
    rst_n = 1'b0;
    #(3.0 * period_ns);
    rst_n = 1'b1;
    #(period_ns);
    clk_stopped = 1'b0;
    $display("rst_n pulsed at %0t with clk stopped", $realtime);

    for (int burst = 0; burst < 5; burst++) desc_queue.push_back(desc_words[burst]);
    repeat (40) @(negedge clk);
    if (descriptors_accepted != 5) begin
      fail($sformatf("queue took %0d descriptors after the reset, expected 4", descriptors_accepted - 1));
    end
    for (int index = 0; index < burst_length[0]; index++) begin
      sample_queue.push_back(stim_words[burst_first[0] + index]);
    end
    expect_queue.push_back(0);
    sample_hold_at = -1;
    drain();
    check_registers_follow();
  endtask

  // Each round resets one side at the pins while CONFIG writes, stray samples and reads go on,
  // then waits the resend bounds of that reset and compares both sides with what they must hold.
  // A reset is placed between edges of its own clock and released between them too, so the
  // bounds can be taken from the release at the pin with two cycles added for its synchronizer.
  int      link_monitors = 0;
  int      gate_monitors = 0;
  bit      link_checks_on = 1'b0;
  logic [5:0] core_config_copy = CONFIG_RESET;
  bit      descriptor_held = 1'b0;
  bit      reset_asserted = 1'b0;
  bit      reset_released = 1'b0;
  realtime reset_release_at = 0.0;
  int      core_resets = 0;
  int      apb_resets = 0;
  int      config_writes = 0;
  int      strays_sent = 0;
  int      late_strays_sent = 0;
  int      resets_at_load = 0;
  event    status_load;

  task automatic pulse_reset(input bit core_side, input int extra, input real fall, input real rise);
    real own_period = core_side ? period_ns : apb_period_ns;
    if (core_side) @(posedge clk);
    else @(posedge apb_clk);
    #(own_period * fall);
    if (core_side) begin
      rst_n = 1'b0;
      dropped_model = 0;
      stray_pending = 1'b0;
      sample_queue.delete();
      descriptor_held = 1'b0;
      core_resets++;
    end else begin
      apb_rst_n = 1'b0;
      config_model = CONFIG_RESET;
      apb_resets++;
    end
    reset_asserted = 1'b1;
    repeat (2 + extra) begin
      if (core_side) @(posedge clk);
      else @(posedge apb_clk);
    end
    #(own_period * rise);
    if (core_side) rst_n = 1'b1;
    else apb_rst_n = 1'b1;
    reset_release_at = $realtime;
    reset_released = 1'b1;
  endtask

  // a core reset in the cycle in which the APB end loads a status word, or after the limit
  task automatic wait_status_load(input real limit_ns);
    fork
      begin
        fork
          begin
            @(status_load);
            resets_at_load++;
          end
          #(limit_ns);
        join_any
        disable fork;
      end
    join
  endtask

  task automatic bus_traffic();
    logic [31:0] data;
    int unsigned choice;
    while (!reset_released) begin
      choice = next_random(9);
      case (choice)
        0, 1, 2: begin
          apb_write(ADDR_CONFIG, 32'(next_random(32'hFFFF_FFFF)));
          config_writes++;
        end
        3: begin
          apb_read(ADDR_ID, data);
          if (data != ID_VALUE) fail($sformatf("ID read %h, expected %h", data, ID_VALUE));
        end
        4: begin
          apb_read(ADDR_PACKETS, data);
          if (data != 32'h0) fail($sformatf("PACKETS read %h with no packet sent", data));
        end
        5: begin
          apb_read(ADDR_LAST_STATUS, data);
          if (data != 32'h0) fail($sformatf("LAST_STATUS read %h with no packet sent", data));
        end
        6, 7: apb_read(ADDR_DROPPED, data);
        default: apb_read(ADDR_CONFIG, data);
      endcase
      repeat (next_random(3)) @(negedge apb_clk);
    end
  endtask

  task automatic link_reset_round();
    bit      core_side = next_random(2) == 0;
    real     own_period = core_side ? period_ns : apb_period_ns;
    real     lead_ns = real'(next_random(1000)) / 1000.0 * LEAD_APB * apb_period_ns;
    int      extra = next_random(4);
    real     fall = 0.02 + 0.96 * real'(next_random(1000)) / 1000.0;
    real     rise = 0.02 + 0.96 * real'(next_random(1000)) / 1000.0;
    int      strays = next_random(MAX_STRAYS + 1);
    int      late_strays = core_side ? next_random(3) : 0;
    bit      at_load = core_side && strays > 0 && next_random(3) == 0;
    int      gaps[MAX_STRAYS];
    int      late_gaps[2];
    real     follow_ns;
    realtime start;
    realtime config_due;
    realtime status_due;

    // the shortest reset is two cycles of its own clock
    if (extra == 0 && rise < fall) rise = fall;
    foreach (gaps[index]) gaps[index] = next_random(40);
    foreach (late_gaps[index]) late_gaps[index] = next_random(16);

    if (!descriptor_held) begin
      desc_queue.push_back(STRAY_DESCRIPTOR);
      wait (desc_queue.size() == 0 && !desc_valid);
      repeat (8) @(negedge clk);
      descriptor_held = 1'b1;
    end

    reset_asserted = 1'b0;
    reset_released = 1'b0;
    fork
      begin
        if (at_load) begin
          wait_status_load(LEAD_APB * apb_period_ns);
        end else begin
          #(lead_ns);
        end
        pulse_reset(core_side, extra, fall, rise);
      end

      bus_traffic();

      // stray samples until the core reset falls or the APB reset ends
      begin
        for (int index = 0; index < strays; index++) begin
          repeat (gaps[index]) @(negedge clk);
          if (core_side ? reset_asserted : reset_released) break;
          sample_queue.push_back({2'b00, 16'(strays_sent * 16'h0101)});
          strays_sent++;
        end
      end

      // A core reset empties the descriptor queue. Two in three core resets queue a descriptor
      // as soon as rst_n rises and send strays while the handshakes leave their reset, when a
      // stale acknowledge would lose them.
      if (late_strays > 0) begin
        wait (reset_released);
        desc_queue.push_back(STRAY_DESCRIPTOR);
        for (int index = 0; index < late_strays; index++) begin
          repeat (late_gaps[index]) @(negedge clk);
          sample_queue.push_back({2'b00, 16'(strays_sent * 16'h0101)});
          strays_sent++;
        end
        wait (sample_queue.size() == 0 && !smp_valid && desc_queue.size() == 0 && !desc_valid);
        descriptor_held = 1'b1;
        late_strays_sent += late_strays;
      end
    join

    // the bounds run from the synchronized release
    start = reset_release_at + 2.0 * own_period;
    if (core_side) begin
      config_due = start + CORE_CONFIG_CLK * period_ns + CORE_CONFIG_APB * apb_period_ns;
      status_due = start + CORE_STATUS_CLK * period_ns + CORE_STATUS_APB * apb_period_ns;
    end else begin
      config_due = start + APB_CONFIG_CLK * period_ns + APB_CONFIG_APB * apb_period_ns;
      status_due = start + APB_STATUS_CLK * period_ns + APB_STATUS_APB * apb_period_ns;
    end

    // a change after the release may wait behind the resend, and then takes one status bound more
    follow_ns = FOLLOW_CLK * period_ns + FOLLOW_APB * apb_period_ns;
    if (FOLLOW_STEPS_CLK * period_ns + FOLLOW_STEPS_APB * apb_period_ns > follow_ns)
      follow_ns = FOLLOW_STEPS_CLK * period_ns + FOLLOW_STEPS_APB * apb_period_ns;
    if (late_strays > 0) status_due = (sample_taken_at > status_due ? sample_taken_at : status_due) + follow_ns;

    fork
      begin
        if (config_due > $realtime) #(config_due - $realtime);
        if (link_monitors != 0 && core_config_copy != config_model)
          fail($sformatf("core copy of CONFIG %h after the %s reset's resend bound, expected %h",
                         core_config_copy, core_side ? "core" : "APB", config_model));
      end
      begin
        if (status_due > $realtime) #(status_due - $realtime);
        apb_check(ADDR_DROPPED, 32'(dropped_model), "DROPPED after the resend bound");
        apb_check(ADDR_PACKETS, 32'h0, "PACKETS after the resend bound");
        apb_check(ADDR_CONFIG, {26'h0, config_model}, "CONFIG after the reset");
      end
    join
    repeat (next_random(20)) @(negedge clk);
  endtask

  task automatic test_link_resets();
    watchdog_cycles = LINK_ROUNDS * int'(80.0 * apb_period_ns / period_ns) + 20000;
    $display("apb_clk period %0.3f ns, link checks bound into %0d apb_regs and %0d status receiver gate",
             apb_period_ns, link_monitors, gate_monitors);
    for (int round = 0; round < LINK_ROUNDS; round++) link_reset_round();
    $display("%0d core resets (%0d at a status load), %0d APB resets, %0d CONFIG writes, %0d stray samples (%0d after a core reset)",
             core_resets, resets_at_load, apb_resets, config_writes, strays_sent, late_strays_sent);
  endtask

  // main
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E3779B9 ^ 32'(seed);
    $timeformat(-9, 1, " ns", 0);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    if (test_name == "test_mode_reset") test_mode = 1'b1;

    reset_both();
    link_checks_on = !test_mode;
    case (test_name)
      "config_iter":     test_config_iter();
      "short_tail":      test_short_tail();
      "status_follow":   test_status_follow();
      "test_mode_reset": test_test_mode_reset();
      "link_resets":     test_link_resets();
      default:           fail($sformatf("unknown test '%s'", test_name));
    endcase

    $display("%0d packets, %0d with errors", packets_done, packet_mismatches);
    if (expect_queue.size() != 0) fail($sformatf("%0d packets missing", expect_queue.size()));
    finish_run();
  end

endmodule

// The handshake ends are watched from a module bound into apb_regs, not through a path below
// dut, so the bench also builds around a flattened top, where these checks drop out.
bind apb_regs link_reset_monitor u_link_monitor (
  .clk            (clk),
  .rst_n          (rst_n),
  .apb_clk        (apb_clk),
  .apb_rst_n      (apb_rst_n),
  .core_copy      (u_config_receiver.copy),
  .core_load      (u_config_receiver.load),
  .core_request_n (request_core_rst_n),
  .core_link_n    (link_core_rst_n),
  .apb_copy       (u_status_receiver.copy),
  .apb_load       (u_status_receiver.load),
  .apb_request_n  (request_apb_rst_n),
  .apb_link_n     (link_apb_rst_n),
  .core_config    (core_config)
);

module link_reset_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       apb_clk,
  input logic       apb_rst_n,
  input logic       core_copy,
  input logic       core_load,
  input logic       core_request_n,
  input logic       core_link_n,
  input logic       apb_copy,
  input logic       apb_load,
  input logic       apb_request_n,
  input logic       apb_link_n,
  input logic [5:0] core_config
);

  realtime clk_rise = 0.0;
  realtime apb_rise = 0.0;
  realtime core_first = 0.0;
  realtime core_last = 0.0;
  realtime apb_first = 0.0;
  realtime apb_last = 0.0;
  bit      core_changed = 1'b0;
  bit      apb_changed = 1'b0;

  initial pirita_extra_tb.link_monitors++;

  always @(core_config) pirita_extra_tb.core_config_copy = core_config;

  always @(posedge clk) clk_rise = $realtime;
  always @(posedge apb_clk) apb_rise = $realtime;

  // Each end's copy and load enables, reset request and link reset change only at a rising edge
  // of its own clock, unless its own side's reset is low. The changes are compared with the last
  // rising edge at the next falling edge, once every change of the time step has been seen.
  always @(core_copy or core_load or core_request_n or core_link_n) begin
    if (rst_n === 1'b1) begin
      if (!core_changed) core_first = $realtime;
      core_last = $realtime;
      core_changed = 1'b1;
    end
  end

  always @(apb_copy or apb_load or apb_request_n or apb_link_n) begin
    if (apb_rst_n === 1'b1) begin
      if (!apb_changed) apb_first = $realtime;
      apb_last = $realtime;
      apb_changed = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (pirita_extra_tb.link_checks_on && core_changed && (core_first != clk_rise || core_last != clk_rise))
      pirita_extra_tb.fail($sformatf("core end of the handshakes changed at %0.3f ns, between clk edges (last at %0.3f ns)",
                                     core_first != clk_rise ? core_first : core_last, clk_rise));
    core_changed = 1'b0;
  end

  always @(negedge apb_clk) begin
    if (pirita_extra_tb.link_checks_on && apb_changed && (apb_first != apb_rise || apb_last != apb_rise))
      pirita_extra_tb.fail($sformatf("APB end of the handshakes changed at %0.3f ns, between apb_clk edges (last at %0.3f ns)",
                                     apb_first != apb_rise ? apb_first : apb_last, apb_rise));
    apb_changed = 1'b0;
  end

  // each end is in reset before the other leaves it
  always @(posedge core_link_n) begin
    if (pirita_extra_tb.link_checks_on && apb_link_n !== 1'b0)
      pirita_extra_tb.fail("core end of the handshakes left its reset while the APB end was out of reset");
  end

endmodule

// The status receiver's clock gate is a library cell, which stays an instance when the top is
// flattened. Its enable is the APB end's load enable outside an APB reset, so this check also
// runs where the one above cannot.
bind sg13g2_slgcp_1 status_gate_monitor u_status_gate_monitor (
  .CLK  (CLK),
  .GATE (GATE)
);

module status_gate_monitor (
  input logic CLK,
  input logic GATE
);

  bit      watched = 1'b0;
  realtime rise = 0.0;
  realtime first = 0.0;
  realtime last = 0.0;
  bit      changed = 1'b0;

  function automatic bit contains(input string path, input string part);
    for (int index = 0; index + part.len() <= path.len(); index++)
      if (path.substr(index, index + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    watched = contains($sformatf("%m"), ".u_status_receiver.g_gate.");
    if (watched) pirita_extra_tb.gate_monitors++;
  end

  always @(posedge CLK) rise = $realtime;

  always @(posedge GATE) if (watched && pirita_extra_tb.apb_rst_n === 1'b1) -> pirita_extra_tb.status_load;

  always @(GATE) begin
    if (watched && pirita_extra_tb.apb_rst_n === 1'b1) begin
      if (!changed) first = $realtime;
      last = $realtime;
      changed = 1'b1;
    end
  end

  always @(negedge CLK) begin
    if (pirita_extra_tb.link_checks_on && changed && (first != rise || last != rise))
      pirita_extra_tb.fail($sformatf("status receiver's gate enable changed at %0.3f ns, between apb_clk edges (last at %0.3f ns)",
                                     first != rise ? first : last, rise));
    changed = 1'b0;
  end

endmodule
