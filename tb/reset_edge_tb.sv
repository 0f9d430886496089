`timescale 1ns/1ps

module reset_edge_tb;

  // clk at 8.333 ns as 4.167 high and 4.166 low, so the edges stay on the picosecond grid
  localparam realtime CLK_HIGH = 4.167;
  localparam realtime CLK_LOW = 4.166;
  localparam realtime CLK_PERIOD = CLK_HIGH + CLK_LOW;
  localparam realtime APB_HALF = 10.0;
  localparam realtime APB_PERIOD = 2 * APB_HALF;
  localparam realtime CLOCK_START = 50.0;
  localparam realtime APB_START = 53.71;
  localparam realtime INPUT_DELAY = 2.0;
  localparam realtime PAUSE_AFTER_DROP = 20.0;
  localparam realtime RESEND_TIMEOUT = 3000.0;
  localparam realtime POINT_LIMIT = 5000.0;
  localparam int SETTLE_EDGES = 4;

  localparam logic [5:0] CONFIG_RESET = 6'h38;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h004;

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
  logic        out_tready = 1'b1;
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

  `DUT_TOP dut (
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

  // netlist pins of both receivers
  logic [5:0]  config_word;
  logic        config_stage1;
  logic        config_copy_reset_n;
  logic        config_load_clk;
  logic [79:0] status_word;
  logic        status_stage1;
  logic        status_copy_reset_n;
  logic        status_load_clk;
  logic        config_copy;
  logic        status_copy;

  // netlist pins of both senders
  logic [5:0]  config_held;
  logic        config_held_clk;
  logic        config_toggle;
  logic [79:0] status_held;
  logic        status_held_clk;
  logic        status_toggle;

  `include "reset_edge_probes.svh"

  // clocks, each of which can be held low until a given time
  realtime clk_hold_until = 0;
  realtime apb_hold_until = 0;
  realtime clk_rise = 0;
  realtime apb_rise = 0;

  function automatic realtime low_time(realtime hold_until, realtime low);
    return ($realtime + low < hold_until) ? hold_until - $realtime : low;
  endfunction

  // Both clocks start once both resets have reached every flop, so that their first edges meet
  // no unknown left from time zero.
  initial begin
    #(CLOCK_START);
    forever begin
      #(low_time(clk_hold_until, CLK_LOW));
      clk = 1'b1;
      clk_rise = $realtime;
      #(CLK_HIGH);
      clk = 1'b0;
    end
  end

  initial begin
    #(APB_START);
    forever begin
      apb_clk = 1'b1;
      apb_rise = $realtime;
      #(APB_HALF);
      apb_clk = 1'b0;
      #(low_time(apb_hold_until, APB_HALF));
    end
  end

  // run settings
  string   scenario;
  string   direction;
  int      offset_first;
  int      offset_last;
  int      offset_step;
  string   offset_list;
  int      stretch_step;
  int      status_drops;
  int      offsets[$];
  int      stretches[$];
  int      errors = 0;
  int      points = 0;
  int      words = 0;
  int      new_words = 0;
  int      torn_points = 0;
  int      sender_edges = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // clock latency at each receiving register
  realtime config_latency = -1;
  realtime status_latency = -1;

  // The gated clock of the status copy may be unknown in the first cycles, so the latency is
  // taken after them.
  always @(posedge config_load_clk) begin
    if (config_latency < 0 && $realtime > 100 && $realtime - clk_rise < CLK_PERIOD) begin
      config_latency = $realtime - clk_rise;
    end
  end

  always @(posedge status_load_clk) begin
    if (status_latency < 0 && $realtime > 100 && $realtime - apb_rise < APB_PERIOD) begin
      status_latency = $realtime - apb_rise;
    end
  end

  // arrival of the reset at each copy flop
  realtime config_reset_fall = -1;
  realtime status_reset_fall = -1;

  always @(negedge config_copy_reset_n) if (config_reset_fall < 0) config_reset_fall = $realtime;
  always @(negedge status_copy_reset_n) if (status_reset_fall < 0) status_reset_fall = $realtime;

  // clock latency at each sender's held register, whose clock is gated on the status side
  realtime config_held_latency = -1;
  realtime status_held_latency = -1;

  always @(posedge config_held_clk) begin
    if (config_held_latency < 0 && $realtime > 100 && $realtime - apb_rise < APB_PERIOD) begin
      config_held_latency = $realtime - apb_rise;
    end
  end

  always @(posedge status_held_clk) begin
    if (status_held_latency < 0 && $realtime > 100 && $realtime - clk_rise < CLK_PERIOD) begin
      status_held_latency = $realtime - clk_rise;
    end
  end

  // The resend is the first toggle after the dropped reset's release, and the copy that follows
  // it. A copy of a toggle that the reset itself flipped can still come after the release.
  bit released = 1'b0;
  bit resend_sent = 1'b0;
  bit resent = 1'b0;

  always @(config_toggle) if (released && direction == "config") resend_sent = 1'b1;
  always @(status_toggle) if (released && direction == "status") resend_sent = 1'b1;
  always @(posedge config_copy) if (resend_sent && direction == "config") resent = 1'b1;
  always @(posedge status_copy) if (resend_sent && direction == "status") resent = 1'b1;

  // APB write, abandoned like a master in reset once apb_abort is set
  bit apb_abort = 1'b0;

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_clk);
    #(INPUT_DELAY);
    if (apb_abort) return;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pwrite = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge apb_clk);
    #(INPUT_DELAY);
    if (apb_abort) return;
    apb_penable = 1'b1;
    do begin
      @(posedge apb_clk);
    end while (!apb_pready && !apb_abort);
    #(INPUT_DELAY);
    if (apb_abort) return;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic queue_descriptor();
    @(posedge clk);
    #(INPUT_DELAY);
    desc_data = 32'h0000_0000;
    desc_valid = 1'b1;
    do begin
      @(posedge clk);
    end while (!desc_ready);
    #(INPUT_DELAY);
    desc_valid = 1'b0;
  endtask

  // samples without smp_sob outside a burst, each dropped and counted in DROPPED
  event sample_taken;

  task automatic drop_samples(input int count);
    int taken = 0;
    @(posedge clk);
    #(INPUT_DELAY);
    smp_valid = 1'b1;
    while (taken < count) begin
      @(posedge clk);
      if (smp_ready) begin
        taken++;
        -> sample_taken;
      end
    end
    #(INPUT_DELAY);
    smp_valid = 1'b0;
  endtask

  task automatic wait_word(input string name, input logic [79:0] expected, input realtime timeout);
    realtime start = $realtime;
    logic [79:0] value;
    forever begin
      value = (name == "config") ? {74'd0, config_word} : status_word;
      if (value === expected) break;
      if ($realtime - start > timeout) begin
        fail($sformatf("%s word %h, expected %h within %0.1f ns", name, value, expected, timeout));
        break;
      end
      #1;
    end
  endtask

  // One point of the receiver's sweep. The receiver loads three cycles of its own clock after
  // the first synchronizer stage takes the new toggle, so that edge is known in advance and the
  // other side's reset pin falls at an offset from it, as seen at the receiving register's clock
  // pin.
  task automatic sweep_point(input int offset_ps);
    bit is_config = direction == "config";
    realtime period = is_config ? CLK_PERIOD : APB_PERIOD;
    realtime first_edge;
    realtime load_edge;
    realtime drop;
    logic [79:0] old_word;
    logic [79:0] new_word;
    logic [79:0] value;
    logic [79:0] reset_word;
    string kept;
    realtime reached;

    if (is_config) begin
      old_word = {74'd0, config_word};
      new_word = {74'd0, ~config_word};
      reset_word = {74'd0, CONFIG_RESET};
      fork
        apb_write(CONFIG_ADDRESS, {26'd0, new_word[5:0]});
      join_none
      @(config_stage1);
      first_edge = clk_rise;
    end else begin
      old_word = status_word;
      new_word = 80'(status_drops) << 32;
      reset_word = '0;
      fork
        drop_samples(1);
      join_none
      @(status_stage1);
      first_edge = apb_rise;
    end

    load_edge = first_edge + 3 * period + (is_config ? config_latency : status_latency);
    drop = load_edge + offset_ps / 1000.0;
    // The dropped reset's own clock stands still from before the drop until the reset has
    // spread, so that the sweep moves the reset against the receiving clock alone.
    if (is_config) begin
      apb_hold_until = drop + PAUSE_AFTER_DROP;
    end else begin
      clk_hold_until = drop + PAUSE_AFTER_DROP;
    end
    if (drop <= $realtime) begin
      $fatal(1, "%s offset %0d ps falls before the toggle was seen", direction, offset_ps);
    end
    #(drop - $realtime);
    config_reset_fall = -1;
    status_reset_fall = -1;
    if (is_config) begin
      apb_rst_n = 1'b0;
    end else begin
      rst_n = 1'b0;
    end

    #(load_edge + period / 2 - $realtime);
    value = is_config ? {74'd0, config_word} : status_word;
    words++;
    if (value === new_word) begin
      new_words++;
      kept = "new";
    end else if (value === old_word) begin
      kept = "old";
    end else begin
      kept = "neither";
      fail($sformatf("%s offset %0d ps: word %h after the load edge, old %h, new %h", direction, offset_ps,
                     value, old_word, new_word));
    end

    // release in the middle of a cycle of the reset's own clock, after three of its edges
    if (is_config) begin
      repeat (3) @(posedge apb_clk);
      @(negedge apb_clk);
      apb_rst_n = 1'b1;
    end else begin
      repeat (3) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
    end

    wait_word(direction, reset_word, RESEND_TIMEOUT);
    words++;
    points++;

    reached = is_config ? config_reset_fall : status_reset_fall;
    $display("POINT receive %s offset %0d ps word %s copy reset %s", direction, offset_ps, kept,
             reached < 0 ? "none" : $sformatf("%0.3f ns", reached - load_edge));
  endtask

  task automatic status_ready();
    queue_descriptor();
    drop_samples(status_drops - 1);
    wait_word("status", 80'(status_drops - 1) << 32, RESEND_TIMEOUT);
    // the acknowledge returns to the sender before the last sample
    repeat (6) @(posedge apb_clk);
  endtask

  // The old CONFIG word is the reset value and the new one its complement, so that a mix of
  // the two differs from both. The status words differ in DROPPED, 31 against 32.
  function automatic logic [79:0] old_word_of(input bit is_config);
    return is_config ? {74'd0, CONFIG_RESET} : 80'(status_drops - 1) << 32;
  endfunction

  function automatic logic [79:0] new_word_of(input bit is_config);
    return is_config ? {74'd0, ~CONFIG_RESET} : 80'(status_drops) << 32;
  endfunction

  function automatic logic [79:0] reset_word_of(input bit is_config);
    return is_config ? {74'd0, CONFIG_RESET} : '0;
  endfunction

  function automatic string word_text(input bit is_config, input logic [79:0] value);
    if (value === old_word_of(is_config)) return "old";
    if (value === new_word_of(is_config)) return "new";
    if (value === reset_word_of(is_config)) return "reset";
    return is_config ? $sformatf("%h", value[5:0]) : $sformatf("%h", value);
  endfunction

  // Holding the sender's clock low for longer once, while both sides are idle, moves all its
  // later edges against the receiving clock, so that the drop meets the receiver at another phase.
  task automatic stretch_sender_clock(input int stretch_ps);
    if (stretch_ps == 0) return;
    if (direction == "config") begin
      @(posedge apb_clk);
      apb_hold_until = $realtime + APB_PERIOD + stretch_ps / 1000.0;
      @(posedge apb_clk);
    end else begin
      @(posedge clk);
      clk_hold_until = $realtime + CLK_PERIOD + stretch_ps / 1000.0;
      @(posedge clk);
    end
  endtask

  // Starts a change of the sender's word: a CONFIG write, or one more dropped sample. The
  // reference is the edge of the sender's clock that starts the write or takes the sample.
  task automatic start_change(input int stretch_ps, output realtime reference);
    if (direction == "config") begin
      wait_word("config", old_word_of(1), 0);
      stretch_sender_clock(stretch_ps);
      repeat (6) @(posedge apb_clk);
      reference = apb_rise;
      apb_abort = 1'b0;
      fork
        apb_write(CONFIG_ADDRESS, {26'd0, ~CONFIG_RESET});
      join_none
    end else begin
      status_ready();
      stretch_sender_clock(stretch_ps);
      fork
        drop_samples(1);
      join_none
      @(sample_taken);
      reference = clk_rise;
    end
  endtask

  task automatic drop_own_reset();
    released = 1'b0;
    resend_sent = 1'b0;
    resent = 1'b0;
    if (direction == "config") begin
      apb_rst_n = 1'b0;
      apb_abort = 1'b1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end else begin
      rst_n = 1'b0;
    end
  endtask

  // release in the middle of a cycle of the reset's own clock, after three of its edges
  task automatic release_own_reset();
    if (direction == "config") begin
      repeat (3) @(posedge apb_clk);
      @(negedge apb_clk);
      apb_rst_n = 1'b1;
    end else begin
      repeat (3) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
    end
    released = 1'b1;
  endtask

  // The edge at which the sender loads held is counted once, without a reset near it, from
  // the reference to the last edge of the sender's clock before held changes.
  task automatic calibrate_sender();
    bit is_config = direction == "config";
    realtime period = is_config ? APB_PERIOD : CLK_PERIOD;
    realtime reference;
    realtime limit;
    realtime rise;

    start_change(0, reference);
    limit = $realtime + 20 * period;
    while ((is_config ? {74'd0, config_held} : status_held) !== new_word_of(is_config)) begin
      if ($realtime > limit) begin
        $fatal(1, "%s sender did not load the new word within 20 cycles", direction);
      end
      #0.01;
    end
    rise = is_config ? apb_rise : clk_rise;
    sender_edges = $rtoi((rise - reference) / period + 0.5);
    if (sender_edges < 1) begin
      $fatal(1, "%s sender loaded held %0.3f ns after the reference", direction, rise - reference);
    end
    $display("LOAD %s sender loads held %0d edges after the reference, clock latency %0.3f ns", direction,
             sender_edges, is_config ? config_held_latency : status_held_latency);

    wait_word(direction, new_word_of(is_config), RESEND_TIMEOUT);
    if (is_config) begin
      @(negedge apb_clk);
    end else begin
      @(negedge clk);
    end
    drop_own_reset();
    release_own_reset();
    wait_word(direction, reset_word_of(is_config), RESEND_TIMEOUT);
  endtask

  // One point of the sender's sweep. The dropped reset's own clock keeps running, and the
  // other side's copy is checked in every cycle of its clock until the resend has landed.
  task automatic send_point(input int offset_ps, input int stretch_ps);
    bit is_config = direction == "config";
    realtime period = is_config ? APB_PERIOD : CLK_PERIOD;
    realtime receive_period = is_config ? CLK_PERIOD : APB_PERIOD;
    realtime receive_latency = is_config ? config_latency : status_latency;
    realtime reference;
    realtime load_edge;
    realtime drop;
    realtime phase;
    logic [79:0] value;
    logic [79:0] held_value;
    logic [79:0] last_value;
    string held_kept = "none";
    string seen = "";
    int edges = 0;
    int settled = 0;
    int torn = 0;

    start_change(stretch_ps, reference);
    load_edge = reference + sender_edges * period + (is_config ? config_held_latency : status_held_latency);
    drop = load_edge + offset_ps / 1000.0;
    if (drop <= $realtime) begin
      $fatal(1, "%s offset %0d ps falls before the change started", direction, offset_ps);
    end
    #(drop - $realtime);
    drop_own_reset();
    phase = $realtime - (is_config ? clk_rise : apb_rise);

    fork
      begin
        #(load_edge + period / 2 - $realtime);
        held_value = is_config ? {74'd0, config_held} : status_held;
        if (held_value === new_word_of(is_config)) begin
          held_kept = "new";
        end else if (held_value === old_word_of(is_config)) begin
          held_kept = "old";
        end else if (held_value === reset_word_of(is_config)) begin
          held_kept = "reset";
        end else begin
          held_kept = "torn";
        end
      end
      release_own_reset();
      begin
        last_value = 'x;
        while (settled < SETTLE_EDGES) begin
          if (is_config) begin
            @(posedge clk);
          end else begin
            @(posedge apb_clk);
          end
          #(receive_latency + receive_period / 2);
          value = is_config ? {74'd0, config_word} : status_word;
          edges++;
          if (value !== last_value) begin
            seen = {seen, " ", word_text(is_config, value)};
            last_value = value;
          end
          if (value !== old_word_of(is_config) && value !== new_word_of(is_config)
              && value !== reset_word_of(is_config)) begin
            torn++;
            if (torn == 1) begin
              fail($sformatf("send %s offset %0d ps: word %s in receiving cycle %0d after the drop", direction,
                             offset_ps, word_text(is_config, value), edges));
            end
          end
          settled = (resent && value === reset_word_of(is_config)) ? settled + 1 : 0;
          if ($realtime - drop > RESEND_TIMEOUT) begin
            fail($sformatf("send %s offset %0d ps: no resend of the reset word within %0.1f ns, word %s",
                           direction, offset_ps, RESEND_TIMEOUT, word_text(is_config, value)));
            break;
          end
        end
      end
    join

    points++;
    words += edges;
    if (torn) torn_points++;
    $display("POINT send %s offset %0d ps stretch %0d ps held %s phase %0.3f ns edges %0d torn %0d words%s",
             direction, offset_ps, stretch_ps, held_kept, phase, edges, torn, seen);
  endtask

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "receive";
    if (!$value$plusargs("direction=%s", direction)) direction = "config";
    if (!$value$plusargs("offset_first=%d", offset_first)) offset_first = -8400;
    if (!$value$plusargs("offset_last=%d", offset_last)) offset_last = 600;
    if (!$value$plusargs("offset_step=%d", offset_step)) offset_step = 20;
    if (!$value$plusargs("status_drops=%d", status_drops)) status_drops = 32;
    if (!$value$plusargs("stretch_step=%d", stretch_step)) stretch_step = 0;
    if (scenario != "receive" && scenario != "send") begin
      $fatal(1, "scenario is receive or send, not %s", scenario);
    end
    if (direction != "config" && direction != "status") begin
      $fatal(1, "direction is config or status, not %s", direction);
    end

    // offsets as a comma-separated list, or a range
    if ($value$plusargs("offsets=%s", offset_list)) begin
      int start = 0;
      int value;
      for (int index = 0; index <= offset_list.len(); index++) begin
        if (index == offset_list.len() || offset_list[index] == ",") begin
          if ($sscanf(offset_list.substr(start, index - 1), "%d", value) != 1) begin
            $fatal(1, "unreadable offset list %s", offset_list);
          end
          offsets.push_back(value);
          start = index + 1;
        end
      end
    end else begin
      if (offset_step <= 0 || offset_last < offset_first) begin
        $fatal(1, "empty sweep %0d to %0d by %0d ps", offset_first, offset_last, offset_step);
      end
      for (int offset = offset_first; offset <= offset_last; offset += offset_step) begin
        offsets.push_back(offset);
      end
    end

    // stretches of the sender's clock over one receiving period, or none
    stretches.push_back(0);
    if (stretch_step > 0) begin
      if (scenario != "send") begin
        $fatal(1, "the sender's clock is stretched in the send scenario only");
      end
      for (int stretch = stretch_step; stretch < int'((direction == "config" ? CLK_PERIOD : APB_PERIOD) * 1000);
           stretch += stretch_step) begin
        stretches.push_back(stretch);
      end
    end

    fork
      begin
        #((offsets.size() * stretches.size() + 10) * POINT_LIMIT);
        $fatal(1, "watchdog: the sweep has not ended after %0.0f ns", $realtime);
      end
    join_none

    // both resets, then the handshakes settle
    repeat (12) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (60) @(posedge apb_clk);
    if (config_latency < 0 || status_latency < 0 || config_held_latency < 0 || status_held_latency < 0) begin
      $fatal(1, "no clock seen at a copy (config %0.3f, status %0.3f ns) or held register (%0.3f, %0.3f ns)",
             config_latency, status_latency, config_held_latency, status_held_latency);
    end
    wait_word("config", {74'd0, CONFIG_RESET}, 0);
    wait_word("status", '0, 0);
    $display("LATENCY config %0.3f ns status %0.3f ns", config_latency, status_latency);

    if (scenario == "send") begin
      calibrate_sender();
    end
    foreach (offsets[index]) begin
      foreach (stretches[number]) begin
        if (scenario == "send") begin
          send_point(offsets[index], stretches[number]);
        end else begin
          if (direction == "status") begin
            status_ready();
          end
          sweep_point(offsets[index]);
        end
      end
    end

    $display("SWEEP %s %s points %0d offsets %0d from %0d to %0d stretches %0d words %0d new %0d torn %0d errors %0d",
             scenario, direction, points, offsets.size(), offsets[0], offsets[$], stretches.size(), words, new_words,
             torn_points, errors);
    if (errors == 0) begin
      $display("RESET EDGE BENCH PASS");
    end else begin
      $display("RESET EDGE BENCH FAIL");
    end
    $finish;
  end

endmodule
