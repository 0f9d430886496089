`timescale 1ns / 1ps

module crossing_tb;

  localparam logic [5:0]  CONFIG_RESET = 6'h38;
  localparam logic [5:0]  CONFIG_PROGRAMMED = 6'h34;
  localparam logic [31:0] ID_VALUE = 32'h50444D01;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_PACKETS = 12'h008;
  localparam logic [11:0] ADDR_DROPPED = 12'h00C;
  localparam logic [11:0] ADDR_LAST_STATUS = 12'h010;

  // bounds in cycles of their clock
  localparam int CONFIG_LAND_CLK = 8;
  localparam int FOLLOW_CLK = 16;
  localparam int FOLLOW_APB = 4;
  // the resend bounds are times in cycles of each clock, counted from the reset pin, whose
  // release comes two cycles of its clock before the interface's synchronized release
  localparam int RESEND_APB = 8;
  localparam int RESEND_CLK = 13;
  localparam int CORE_STATUS_APB = 11;
  localparam int CORE_STATUS_CLK = 9;
  localparam int APB_CONFIG_APB = 8;
  localparam int APB_CONFIG_CLK = 8;
  localparam int STATUS_RESEND_APB = 11;
  localparam int STATUS_RESEND_CLK = 4;
  localparam int SETTLE_FOLLOWS = 3;

  localparam int START_RESET_CLK = 12;
  localparam int START_RESET_APB = 12;
  localparam int LONG_RESET_CLK = 300;
  localparam int LONG_RESET_APB = 125;
  localparam int APB_TIMEOUT = 200;
  localparam int WATCHDOG_CYCLES = 600000;
  localparam int MAX_REPORTS = 12;
  localparam int MAX_TIMELINES = 3;
  localparam int TIMELINE_LENGTH = 400;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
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
  logic [3:0]  cfg_iter;
  logic        cfg_freq_en;
  logic        cfg_phase_en;
  logic [15:0] packet_count = '0;
  logic [15:0] short_count = '0;
  logic [15:0] dropped_count = '0;
  logic [31:0] last_status = '0;

  apb_regs dut (
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .cfg_iter      (cfg_iter),
    .cfg_freq_en   (cfg_freq_en),
    .cfg_phase_en  (cfg_phase_en),
    .packet_count  (packet_count),
    .short_count   (short_count),
    .dropped_count (dropped_count),
    .last_status   (last_status)
  );

  // run settings
  real         clk_period = 8.333;
  real         apb_period = 20.07;
  real         apb_offset = 0.0;
  string       test_name = "all";
  int          seed = 1;
  int          short_iterations = 300;
  logic [31:0] random_state = 32'h1;

  function automatic int unsigned draw(input int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % range;
  endfunction

  // one draw per statement, so that every simulator takes them in the same order
  function automatic logic [31:0] draw_word();
    logic [31:0] word;
    word[31:16] = 16'(draw(65536));
    word[15:0] = 16'(draw(65536));
    return word;
  endfunction

  // errors and timelines
  int    error_count = 0;
  int    report_count = 0;
  int    phase_errors = 0;
  int    failed_phases = 0;
  int    timelines_shown = 0;
  string phase_name = "start";
  string timeline[$];

  function automatic void fail(input string message);
    error_count++;
    if (report_count < MAX_REPORTS) begin
      $display("ERROR %0.3f ns [%s]: %s", $realtime, phase_name, message);
      report_count++;
    end
  endfunction

  function automatic void note(input string text);
    if (timeline.size() < TIMELINE_LENGTH)
      timeline.push_back($sformatf("%12.3f ns  %s", $realtime, text));
  endfunction

  function automatic void start_phase(input string name);
    phase_name = name;
    phase_errors = error_count;
    timeline.delete();
  endfunction

  function automatic void end_phase();
    if (error_count == phase_errors) return;
    failed_phases++;
    if (timelines_shown < MAX_TIMELINES) begin
      timelines_shown++;
      $display("TIMELINE [%s]", phase_name);
      foreach (timeline[i]) $display("  %s", timeline[i]);
    end
  endfunction

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in %0d phases of test %s, seed %0d", error_count, failed_phases, test_name, seed);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // cycle counts and watchdog
  int clk_edges = 0;
  int apb_edges = 0;

  always @(posedge clk) begin
    clk_edges++;
    if (clk_edges > WATCHDOG_CYCLES) begin
      $display("ERROR %0.3f ns [%s]: watchdog after %0d clk cycles", $realtime, phase_name, clk_edges);
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(posedge apb_clk) apb_edges++;

  // what each sender has held
  // the sets are cleared whenever both sides have been seen equal, so that a torn word is
  // unlikely to match an entry by chance
  logic [5:0]  config_model = CONFIG_RESET;
  logic [31:0] status_model[1:3] = '{32'h0, 32'h0, 32'h0};
  bit          config_seen[logic [5:0]];
  bit          status_seen[logic [33:0]];
  bit          config_hold_on = 1'b0;
  logic [5:0]  config_hold = CONFIG_RESET;
  bit          status_hold_on = 1'b0;
  logic [31:0] status_hold[1:3] = '{32'h0, 32'h0, 32'h0};
  logic [31:0] status_shown[1:3] = '{32'h0, 32'h0, 32'h0};
  int          apb_resets = 0;
  realtime     core_release = 0.0;
  realtime     apb_release = 0.0;
  bit          core_released = 1'b1;

  function automatic string register_name(input int index);
    case (index)
      0: return "CONFIG";
      1: return "PACKETS";
      2: return "DROPPED";
      3: return "LAST_STATUS";
      default: return "ID";
    endcase
  endfunction

  function automatic logic [11:0] register_address(input int index);
    case (index)
      0: return ADDR_CONFIG;
      1: return ADDR_PACKETS;
      2: return ADDR_DROPPED;
      3: return ADDR_LAST_STATUS;
      default: return ADDR_ID;
    endcase
  endfunction

  function automatic logic [33:0] status_key(input int index, input logic [31:0] value);
    return {2'(index), value};
  endfunction

  function automatic string config_list();
    string text = "";
    foreach (config_seen[key]) text = {text, $sformatf(" %02h", key)};
    return text;
  endfunction

  function automatic string status_list(input int index);
    string text = "";
    foreach (status_seen[key])
      if (int'(key[33:32]) == index) text = {text, $sformatf(" %08h", key[31:0])};
    return text;
  endfunction

  // a value found stale at a comparison stays allowed, so that one fault is reported once
  bit          config_stale_on = 1'b0;
  logic [5:0]  config_stale;
  bit          status_stale_on[1:3] = '{1'b0, 1'b0, 1'b0};
  logic [31:0] status_stale[1:3];

  function automatic void new_epoch();
    config_seen.delete();
    config_seen[config_model] = 1'b1;
    if (config_stale_on) config_seen[config_stale] = 1'b1;
    config_stale_on = 1'b0;
    status_seen.delete();
    for (int i = 1; i <= 3; i++) begin
      status_seen[status_key(i, status_model[i])] = 1'b1;
      if (status_stale_on[i]) status_seen[status_key(i, status_stale[i])] = 1'b1;
      status_stale_on[i] = 1'b0;
    end
  endfunction

  function automatic logic [5:0] fresh_config(input logic [5:0] avoid);
    logic [5:0] value;
    do value = 6'(draw(64));
    while (value == config_model || value == CONFIG_RESET || value == avoid);
    return value;
  endfunction

  // core copy of CONFIG
  wire  [5:0] config_core = {cfg_phase_en, cfg_freq_en, cfg_iter};
  logic [5:0] config_core_last = CONFIG_RESET;
  bit         reset_copy_bad = 1'b0;
  bit         hold_copy_bad = 1'b0;

  always @(negedge clk) begin
    if (config_core !== config_core_last) begin
      note($sformatf("core copy %02h", config_core));
      if ($isunknown(config_core) || !config_seen.exists(config_core))
        fail($sformatf("core copy changed from 0x%02h to 0x%02h, which CONFIG did not hold (held:%s)",
                       config_core_last, config_core, config_list()));
      config_core_last = config_core;
    end

    if (rst_n === 1'b0 && config_core !== CONFIG_RESET) begin
      if (!reset_copy_bad)
        fail($sformatf("core copy 0x%02h while rst_n is low, expected the reset value 0x%02h", config_core, CONFIG_RESET));
      reset_copy_bad = 1'b1;
    end else begin
      reset_copy_bad = 1'b0;
    end

    if (config_hold_on && config_core !== config_hold) begin
      if (!hold_copy_bad)
        fail($sformatf("core copy 0x%02h while apb_rst_n is low, expected 0x%02h as last received", config_core, config_hold));
      hold_copy_bad = 1'b1;
    end else begin
      hold_copy_bad = 1'b0;
    end
  end

  // Each receiving end must change its copy and load enables, its reset request and its link
  // reset only on an edge of its own clock, unless its own side's reset changes them, because a
  // change between edges can fall in the setup window of the receiving register. A change is
  // compared with the last rising edge at the next falling edge, once both have settled in the
  // time step.
  realtime clk_rise = 0.0;
  realtime apb_rise = 0.0;
  realtime core_end_change = 0.0;
  realtime apb_end_change = 0.0;
  bit      core_end_changed = 1'b0;
  bit      apb_end_changed = 1'b0;
  bit      edge_checks_on = 1'b0;

  always @(posedge clk) clk_rise = $realtime;
  always @(posedge apb_clk) apb_rise = $realtime;

  always @(dut.u_config_receiver.copy or dut.u_config_receiver.load or dut.request_core_rst_n or
           dut.link_core_rst_n) begin
    if (rst_n === 1'b1) begin
      core_end_change = $realtime;
      core_end_changed = 1'b1;
    end
  end

  always @(dut.u_status_receiver.copy or dut.u_status_receiver.load or dut.request_apb_rst_n or
           dut.link_apb_rst_n) begin
    if (apb_rst_n === 1'b1) begin
      apb_end_change = $realtime;
      apb_end_changed = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (edge_checks_on && core_end_changed && core_end_change != clk_rise)
      fail($sformatf("core end of the handshakes changed at %0.3f ns, between clk edges (last at %0.3f ns)",
                     core_end_change, clk_rise));
    core_end_changed = 1'b0;
  end

  always @(negedge apb_clk) begin
    if (edge_checks_on && apb_end_changed && apb_end_change != apb_rise)
      fail($sformatf("APB end of the handshakes changed at %0.3f ns, between apb_clk edges (last at %0.3f ns)",
                     apb_end_change, apb_rise));
    apb_end_changed = 1'b0;
  end

  // the core end leaves its reset only while the APB end is in reset, so each end is in reset
  // before the other leaves it
  always @(posedge dut.link_core_rst_n) begin
    if (edge_checks_on && dut.link_apb_rst_n !== 1'b0)
      fail("core end of the handshakes left its reset while the APB end was out of reset");
  end

  // APB outputs
  bit apb_checks_on = 1'b0;

  always @(posedge apb_clk) begin
    if (apb_checks_on) begin
      if (apb_rst_n === 1'b0) begin
        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0)
          fail($sformatf("pready %b, pslverr %b, prdata 0x%08h while apb_rst_n is low", apb_pready, apb_pslverr, apb_prdata));
      end else if (apb_pready === 1'b1) begin
        if (!(apb_psel && apb_penable)) fail("pready outside an access phase");
      end else if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0) begin
        fail($sformatf("pready %b, pslverr %b, prdata 0x%08h outside a completed transfer", apb_pready, apb_pslverr, apb_prdata));
      end
    end
  end

  // APB master
  // every transfer runs in this one process and the tasks below only post a request, which
  // keeps the generated model small enough to compile in seconds
  bit          bus_request = 1'b0;
  bit          bus_write = 1'b0;
  int          bus_index = 0;
  logic [31:0] bus_data = '0;
  logic [31:0] bus_read_data = '0;
  realtime     transfer_end = 0.0;
  int          transfer_end_edges = 0;
  int          transfer_cycles = 0;
  logic [31:0] last_read[0:4] = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0};

  function automatic void check_read(input int index, input logic [31:0] value);
    if (value !== last_read[index]) note($sformatf("%s reads %08h", register_name(index), value));
    last_read[index] = value;
    if (index == 0) begin
      if (value !== {26'h0, config_model})
        fail($sformatf("CONFIG read 0x%08h, expected 0x%08h", value, {26'h0, config_model}));
    end else if (index <= 3) begin
      if ($isunknown(value) || !status_seen.exists(status_key(index, value)))
        fail($sformatf("%s read 0x%08h, which the core did not hold (held:%s)",
                       register_name(index), value, status_list(index)));
      else if (status_hold_on && value !== status_hold[index])
        fail($sformatf("%s read 0x%08h while rst_n is low, expected 0x%08h as last received",
                       register_name(index), value, status_hold[index]));
    end
  endfunction

  // inputs change at the falling edge, and the outputs are taken at the rising edge that ends the transfer
  initial forever begin
    logic [11:0] address;
    int          resets_before;
    bit          near_reset;

    wait (bus_request);
    address = register_address(bus_index);
    resets_before = apb_resets;
    @(negedge apb_clk);
    near_reset = apb_rst_n !== 1'b1 || $realtime < apb_release + 2.0 * apb_period;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = bus_write;
    apb_paddr = address;
    apb_pwdata = bus_write ? bus_data : 32'h0;
    if (bus_write) note($sformatf("setup of write 0x%08h to 0x%03h", bus_data, address));
    @(negedge apb_clk);
    apb_penable = 1'b1;
    transfer_cycles = 0;
    do begin
      @(posedge apb_clk);
      transfer_cycles++;
    end while (apb_pready !== 1'b1 && transfer_cycles < APB_TIMEOUT);
    bus_read_data = apb_prdata;
    transfer_end = $realtime;
    transfer_end_edges = clk_edges;

    if (apb_pready !== 1'b1) begin
      fail($sformatf("transfer to 0x%03h not done after %0d apb_clk cycles", address, transfer_cycles));
    end else begin
      if (!near_reset && apb_resets == resets_before && transfer_cycles != 1)
        fail($sformatf("transfer to 0x%03h took %0d cycles after its setup phase, expected 1", address, transfer_cycles));
      if (apb_pslverr !== 1'b0) begin
        fail($sformatf("%s %s ended with pslverr %b", register_name(bus_index), bus_write ? "write" : "read", apb_pslverr));
      end else if (bus_write) begin
        config_model = bus_data[5:0];
        config_seen[bus_data[5:0]] = 1'b1;
        note($sformatf("end of CONFIG write, APB side holds %02h", bus_data[5:0]));
      end else begin
        check_read(bus_index, bus_read_data);
      end
    end

    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    bus_request = 1'b0;
  end

  task automatic bus_transfer(input bit write, input int index, input logic [31:0] data,
                              output logic [31:0] read_data);
    wait (!bus_request);
    bus_write = write;
    bus_index = index;
    bus_data = data;
    bus_request = 1'b1;
    wait (!bus_request);
    read_data = bus_read_data;
  endtask

  task automatic write_config(input logic [5:0] value);
    logic [31:0] read_data;
    bus_transfer(1'b1, 0, (draw_word() & 32'hFFFF_FFC0) | {26'h0, value}, read_data);
  endtask

  task automatic read_register(input int index, output logic [31:0] value);
    bus_transfer(1'b0, index, 32'h0, value);
  endtask

  bit reads_stop = 1'b0;

  task automatic background_reads(input bit with_config);
    logic [31:0] value;
    while (!reads_stop) read_register(with_config ? int'(draw(4)) : 1 + int'(draw(3)), value);
  endtask

  // core side, one process as for the bus
  bit          drive_request = 1'b0;
  logic [79:0] drive_value = '0;

  initial forever begin
    wait (drive_request);
    @(negedge clk);
    {last_status, dropped_count, short_count, packet_count} = drive_value;
    status_model[1] = {short_count, packet_count};
    status_model[2] = {16'h0, dropped_count};
    status_model[3] = last_status;
    for (int i = 1; i <= 3; i++) status_seen[status_key(i, status_model[i])] = 1'b1;
    note($sformatf("core drives PACKETS %08h DROPPED %08h LAST_STATUS %08h",
                   status_model[1], status_model[2], status_model[3]));
    drive_request = 1'b0;
  end

  task automatic drive_status(input logic [15:0] packets, input logic [15:0] shorts,
                              input logic [15:0] dropped, input logic [31:0] status);
    wait (!drive_request);
    drive_value = {status, dropped, shorts, packets};
    drive_request = 1'b1;
    wait (!drive_request);
  endtask

  task automatic drive_random_status();
    logic [31:0] packets = draw_word();
    logic [15:0] dropped = 16'(draw(65536));
    logic [31:0] status = draw_word();
    drive_status(packets[15:0], packets[31:16], dropped, status);
  endtask

  // resets, asserted now and released 1 ns after a rising edge of their own clock
  task automatic pulse_core_reset(input int edges);
    core_released = 1'b0;
    rst_n = 1'b0;
    config_seen[CONFIG_RESET] = 1'b1;
    for (int i = 1; i <= 3; i++) status_seen[status_key(i, 32'h0)] = 1'b1;
    note("rst_n low");
    repeat (edges) @(posedge clk);
    #1;
    status_hold_on = 1'b0;
    rst_n = 1'b1;
    core_released = 1'b1;
    core_release = $realtime;
    note("rst_n high");
  endtask

  task automatic pulse_apb_reset(input int edges);
    apb_rst_n = 1'b0;
    apb_resets++;
    config_model = CONFIG_RESET;
    config_seen[CONFIG_RESET] = 1'b1;
    for (int i = 1; i <= 3; i++) status_seen[status_key(i, 32'h0)] = 1'b1;
    note("apb_rst_n low");
    repeat (edges) @(posedge apb_clk);
    #1;
    config_hold_on = 1'b0;
    apb_rst_n = 1'b1;
    apb_release = $realtime;
    note("apb_rst_n high");
  endtask

  task automatic random_delay(input real span_ns);
    #(real'(draw(int'(span_ns * 1000.0))) / 1000.0);
  endtask

  // waits and comparisons
  task automatic wait_follow();
    repeat (FOLLOW_CLK) @(posedge clk);
    repeat (FOLLOW_APB) @(posedge apb_clk);
    #0.1;
  endtask

  // a resend and a change queued behind it, each within the follow bound
  task automatic wait_settle();
    repeat (SETTLE_FOLLOWS) wait_follow();
  endtask

  function automatic void expect_core_config(input string when);
    if (config_core !== config_model) begin
      fail($sformatf("core copy 0x%02h %s, expected 0x%02h", config_core, when, config_model));
      config_seen[config_core] = 1'b1;
      config_stale = config_core;
      config_stale_on = 1'b1;
    end
  endfunction

  task automatic expect_status(input string when);
    logic [31:0] value;
    for (int i = 1; i <= 3; i++) begin
      read_register(i, value);
      status_shown[i] = value;
      if (value !== status_model[i]) begin
        fail($sformatf("%s read 0x%08h %s, expected 0x%08h", register_name(i), value, when, status_model[i]));
        status_seen[status_key(i, value)] = 1'b1;
        status_stale[i] = value;
        status_stale_on[i] = 1'b1;
      end
    end
  endtask

  task automatic expect_config_read();
    logic [31:0] value;
    read_register(0, value);
  endtask

  // a single write with the crossing idle, then time for the acknowledge
  task automatic write_and_land(input logic [5:0] value);
    write_config(value);
    wait (clk_edges >= transfer_end_edges + CONFIG_LAND_CLK);
    #0.1;
    if (config_core !== value)
      fail($sformatf("core copy 0x%02h %0d clk cycles after the CONFIG write ending at %0.3f ns, expected 0x%02h",
                     config_core, CONFIG_LAND_CLK, transfer_end, value));
    wait_follow();
  endtask

  task automatic update_and_land(input string when);
    drive_random_status();
    wait_follow();
    expect_status(when);
  endtask

  // start-up
  task automatic bring_up();
    logic [31:0] value;
    start_phase("start-up");
    config_seen[CONFIG_RESET] = 1'b1;
    for (int i = 1; i <= 3; i++) status_seen[status_key(i, 32'h0)] = 1'b1;
    fork
      begin
        repeat (START_RESET_CLK) @(posedge clk);
        #1 rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge apb_clk);
        apb_checks_on = 1'b1;
        repeat (START_RESET_APB - 2) @(posedge apb_clk);
        #1 apb_rst_n = 1'b1;
        apb_release = $realtime;
      end
    join
    wait_settle();
    read_register(4, value);
    if (value !== ID_VALUE) fail($sformatf("ID read 0x%08h, expected 0x%08h", value, ID_VALUE));
    expect_core_config("after start-up");
    expect_config_read();
    expect_status("after start-up");
    new_epoch();
    end_phase();
  endtask

  // ordinary operation
  task automatic run_ordinary(input int rounds);
    start_phase("single CONFIG writes");
    repeat (rounds) begin
      write_and_land(fresh_config(6'h00));
      expect_config_read();
      repeat (draw(20)) @(posedge clk);
    end
    new_epoch();
    end_phase();

    start_phase("single status updates");
    repeat (rounds) begin
      update_and_land("after the follow bound");
      repeat (draw(20)) @(posedge clk);
    end
    new_epoch();
    end_phase();

    start_phase("back-to-back CONFIG writes");
    repeat (rounds) begin
      repeat (2 + draw(4)) write_config(fresh_config(6'h00));
      wait_settle();
      expect_core_config("after back-to-back writes");
      expect_config_read();
      new_epoch();
    end
    end_phase();

    start_phase("status bursts under reads");
    repeat (rounds) begin
      reads_stop = 1'b0;
      fork
        begin
          repeat (2 + draw(6)) begin
            drive_random_status();
            repeat (draw(8)) @(posedge clk);
          end
          wait_settle();
          reads_stop = 1'b1;
        end
        background_reads(1'b1);
      join
      expect_status("after a burst of updates");
      new_epoch();
    end
    end_phase();

    start_phase("mixed traffic");
    repeat (rounds) begin
      int writes_left = 1 + int'(draw(4));
      reads_stop = 1'b0;
      fork
        begin
          repeat (2 + draw(6)) begin
            drive_random_status();
            repeat (draw(12)) @(posedge clk);
          end
          wait (writes_left == 0);
          wait_settle();
          reads_stop = 1'b1;
        end
        begin
          logic [31:0] value;
          while (!reads_stop) begin
            if (writes_left > 0 && draw(3) == 0) begin
              write_config(fresh_config(6'h00));
              writes_left--;
            end else begin
              read_register(int'(draw(4)), value);
            end
          end
        end
      join
      expect_core_config("after mixed traffic");
      expect_config_read();
      expect_status("after mixed traffic");
      new_epoch();
    end
    end_phase();
  endtask

  // long resets
  task automatic program_registers(input int config_writes, input int status_updates);
    for (int i = 1; i <= config_writes; i++)
      write_and_land(i == config_writes ? CONFIG_PROGRAMMED : fresh_config(CONFIG_PROGRAMMED));
    for (int i = 1; i <= status_updates; i++) update_and_land("after an update before the reset");
  endtask

  task automatic apb_reset_phase(input int config_writes, input int status_updates, input bit change_during);
    string during_text = "";
    if (change_during) during_text = ", status changed in reset";
    start_phase($sformatf("long APB reset after %0d CONFIG writes and %0d status updates%s",
                          config_writes, status_updates, during_text));
    program_registers(config_writes, status_updates);
    new_epoch();
    config_hold = config_core;
    config_hold_on = 1'b1;
    random_delay(apb_period);
    fork
      pulse_apb_reset(LONG_RESET_APB);
      if (change_during) begin
        repeat (20 + draw(200)) @(posedge clk);
        drive_random_status();
      end
    join
    fork
      begin
        #(STATUS_RESEND_APB * apb_period + STATUS_RESEND_CLK * clk_period);
        #0.1;
        expect_status($sformatf("from %0d apb_clk and %0d clk cycles after apb_rst_n rises",
                                STATUS_RESEND_APB, STATUS_RESEND_CLK));
      end
      begin
        #(APB_CONFIG_APB * apb_period + APB_CONFIG_CLK * clk_period);
        #0.1;
        expect_core_config($sformatf("%0d apb_clk and %0d clk cycles after apb_rst_n rises", APB_CONFIG_APB, APB_CONFIG_CLK));
      end
    join
    expect_config_read();
    write_and_land(fresh_config(CONFIG_PROGRAMMED));
    update_and_land("after an update following the APB reset");
    new_epoch();
    end_phase();
  endtask

  task automatic core_reset_phase(input int config_writes, input int status_updates, input bit write_during);
    bit zero_counters = (draw(2) == 0);
    string during_text = "";
    if (write_during) during_text = ", CONFIG written in reset";
    start_phase($sformatf("long core reset after %0d CONFIG writes and %0d status updates%s",
                          config_writes, status_updates, during_text));
    program_registers(config_writes, status_updates);
    new_epoch();
    status_hold = status_shown;
    status_hold_on = 1'b1;
    random_delay(clk_period);
    fork
      pulse_core_reset(LONG_RESET_CLK);

      // counters as the core holds them in reset, or new values
      begin
        repeat (10 + draw(100)) @(posedge clk);
        if (zero_counters) drive_status(16'h0, 16'h0, 16'h0, 32'h0);
        else drive_random_status();
      end

      begin
        logic [31:0] value;
        bit          written = !write_during;
        int          write_edge = clk_edges + 100 + int'(draw(100));
        while (!core_released) begin
          if (!written && clk_edges >= write_edge) begin
            write_config(fresh_config(CONFIG_PROGRAMMED));
            written = 1'b1;
          end else begin
            read_register(1 + int'(draw(3)), value);
          end
        end
      end

      // wait on the release through a flag, because Verilator 5.046 drops the reset's falling
      // edge at the flops when a process forked in the same time step waits on rst_n itself
      begin
        wait (core_released);
        #(RESEND_APB * apb_period + RESEND_CLK * clk_period);
        #0.1;
        expect_core_config($sformatf("%0d apb_clk and %0d clk cycles after rst_n rises", RESEND_APB, RESEND_CLK));
      end

      begin
        wait (core_released);
        #(CORE_STATUS_APB * apb_period + CORE_STATUS_CLK * clk_period);
        #0.1;
      end
    join
    expect_status($sformatf("from %0d apb_clk and %0d clk cycles after rst_n rises", CORE_STATUS_APB, CORE_STATUS_CLK));
    update_and_land("after an update following the core reset");
    write_and_land(fresh_config(CONFIG_PROGRAMMED));
    new_epoch();
    end_phase();
  endtask

  // writes, updates and a change during the reset for each phase; neighbouring phases differ
  // by exactly one CONFIG write or one status update
  localparam int LONG_PHASES = 7;
  localparam int PHASE_WRITES[LONG_PHASES] = '{1, 2, 2, 1, 1, 1, 2};
  localparam int PHASE_UPDATES[LONG_PHASES] = '{1, 1, 2, 2, 1, 1, 1};
  localparam bit PHASE_DURING[LONG_PHASES] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};

  task automatic run_long_resets();
    for (int i = 0; i < LONG_PHASES; i++) apb_reset_phase(PHASE_WRITES[i], PHASE_UPDATES[i], PHASE_DURING[i]);
    for (int i = 0; i < LONG_PHASES; i++) core_reset_phase(PHASE_WRITES[i], PHASE_UPDATES[i], PHASE_DURING[i]);
  endtask

  // the other side's reset asserted within the cycle before a receiver loads
  int edge_core = 0;
  int edge_apb = 0;
  int edge_missed = 0;

  task automatic wait_copy(input bit config_side, output bit seen);
    bit copied = 1'b0;
    // the inner fork keeps disable fork away from the clock processes
    fork
      begin
        fork
          begin
            if (config_side) @(posedge dut.u_config_receiver.copy);
            else @(posedge dut.u_status_receiver.copy);
            copied = 1'b1;
          end
          repeat (4 * FOLLOW_CLK) @(posedge apb_clk);
        join_any
        disable fork;
      end
    join
    seen = copied;
  endtask

  task automatic reset_edge_iteration();
    bit  config_side = (draw(2) == 0);
    bit  seen;
    real span = config_side ? clk_period : apb_period;
    start_phase(config_side ? "APB reset at the core's CONFIG load" : "core reset at the APB side's status load");
    if (config_side) begin
      edge_apb++;
      write_config(fresh_config(6'h00));
    end else begin
      edge_core++;
      drive_random_status();
    end
    wait_copy(config_side, seen);
    if (!seen) begin
      edge_missed++;
      fail("the receiver did not start a copy");
    end
    // the load follows at the next edge of the receiving clock
    #(span * real'(draw(1000)) / 1000.0);
    if (config_side) pulse_apb_reset(4 + int'(draw(4)));
    else pulse_core_reset(4 + int'(draw(4)));
    wait_settle();
    expect_core_config("after the reset settled");
    expect_config_read();
    expect_status("after the reset settled");
    new_epoch();
    end_phase();
  endtask

  task automatic run_reset_edges(input int iterations);
    for (int i = 0; i < iterations; i++) reset_edge_iteration();
    $display("reset edges: %0d APB resets at a CONFIG load, %0d core resets at a status load, %0d without a copy",
             edge_apb, edge_core, edge_missed);
  endtask

  // short resets with a prompt change
  int short_core = 0;
  int short_apb = 0;
  int short_failed = 0;

  task automatic short_reset_iteration(input int number);
    bit    core_side = (draw(2) == 0);
    int    edges = (draw(2) == 0) ? 4 : 4 + int'(draw(4));
    int    lead = draw(3);
    int    prompt = core_side ? int'(draw(8)) - 2 : int'(draw(6)) - 2;
    bit    both_sides = (draw(3) == 0);
    int    other_change = int'(draw(3 * edges + 8));
    int    other_write = int'(draw(3 * edges + 10));
    bit    released = 1'b0;
    bit    change_done = 1'b0;
    bit    write_done = 1'b0;
    bit    stimulus_done = 1'b0;
    int    errors_before = error_count;
    string side_text = "APB";
    string lead_text = "nothing";
    string other_text = "";

    if (core_side) side_text = "core";
    if (lead == 1) lead_text = "a landed change";
    if (lead == 2) lead_text = "a change in flight";
    if (both_sides) other_text = ", other side changed too";
    start_phase($sformatf("short %s reset %0d, %0d edges, change at edge %0d after release, %s before%s",
                          side_text, number, edges, prompt, lead_text, other_text));
    if (core_side) short_core++;
    else short_apb++;

    // before the reset
    if (core_side) begin
      if (lead == 1) update_and_land("after an update before the reset");
      if (lead == 2) begin
        drive_random_status();
        repeat (draw(12)) @(posedge clk);
      end else begin
        status_hold = status_shown;
        status_hold_on = 1'b1;
      end
    end else begin
      if (lead == 1) write_and_land(fresh_config(6'h00));
      if (lead == 2) begin
        write_config(fresh_config(6'h00));
        repeat (draw(12)) @(posedge clk);
      end else begin
        config_hold = config_core;
        config_hold_on = 1'b1;
      end
    end

    random_delay(apb_period);
    reads_stop = 1'b0;
    fork
      begin
        if (core_side) pulse_core_reset(edges);
        else pulse_apb_reset(edges);
        released = 1'b1;
      end

      // status change on the core side
      begin
        if (core_side) begin
          repeat (edges + prompt) @(posedge clk);
          drive_random_status();
        end else if (both_sides) begin
          repeat (other_change) @(posedge clk);
          drive_random_status();
        end
        change_done = 1'b1;
      end

      // bus: a CONFIG write and reads
      begin
        logic [31:0] value;
        if (core_side) begin
          int write_edge = clk_edges + other_write;
          write_done = !both_sides;
          while (!stimulus_done) begin
            if (!write_done && clk_edges >= write_edge) begin
              write_config(fresh_config(6'h00));
              write_done = 1'b1;
            end else begin
              read_register(int'(draw(4)), value);
            end
          end
        end else begin
          repeat (edges + prompt) @(posedge apb_clk);
          write_config(fresh_config(6'h00));
          // the slave first acts at the rising edge after the release, and ready is high in the cycle it starts
          if (prompt < 0 && transfer_cycles != 1 - prompt)
            fail($sformatf("CONFIG write set up in reset ended at the rising edge %0d after the release, expected 2",
                           transfer_cycles + prompt + 1));
          write_done = 1'b1;
          while (!stimulus_done) read_register(int'(draw(4)), value);
        end
      end

      begin
        wait (released && change_done && write_done);
        wait_settle();
        stimulus_done = 1'b1;
      end
    join

    expect_core_config("after the crossing settled");
    expect_config_read();
    expect_status("after the crossing settled");
    if (error_count > errors_before) short_failed++;
    new_epoch();
    end_phase();
  endtask

  task automatic run_short_resets(input int iterations);
    for (int i = 0; i < iterations; i++) short_reset_iteration(i);
    $display("short resets: %0d core, %0d APB, %0d failing", short_core, short_apb, short_failed);
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    // a slower core clock, as at a lower sample rate, takes precedence over the nominal period
    void'($value$plusargs("core_period_ns=%f", clk_period));
    // a slower register clock, down to a few MHz, as the interface allows
    void'($value$plusargs("apb_period_ns=%f", apb_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("iterations=%d", short_iterations));
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (random_state == 32'h0) random_state = 32'h1;
    apb_offset = 0.5 + real'(draw(19000)) / 1000.0;
    $display("test %s, seed %0d, clk %0.3f ns, apb_clk %0.3f ns from %0.3f ns",
             test_name, seed, clk_period, apb_period, apb_offset);

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(apb_offset);
        forever #(apb_period / 2.0) apb_clk = ~apb_clk;
      end
    join_none

    bring_up();
    edge_checks_on = 1'b1;
    if (test_name != "all" && test_name != "ordinary" && test_name != "long_resets" && test_name != "short_resets" &&
        test_name != "reset_edges")
      fail($sformatf("unknown test %s", test_name));
    if (test_name == "all" || test_name == "ordinary") run_ordinary(test_name == "all" ? 8 : 24);
    if (test_name == "all" || test_name == "long_resets") run_long_resets();
    if (test_name == "all" || test_name == "short_resets")
      run_short_resets(test_name == "all" ? short_iterations / 3 : short_iterations);
    if (test_name == "all" || test_name == "reset_edges") run_reset_edges(test_name == "all" ? 20 : 100);
    finish_run();
  end

endmodule
