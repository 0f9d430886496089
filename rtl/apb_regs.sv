module apb_regs (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic [3:0]  cfg_iter,
  output logic        cfg_freq_en,
  output logic        cfg_phase_en,
  input  logic [15:0] packet_count,
  input  logic [15:0] short_count,
  input  logic [15:0] dropped_count,
  input  logic [31:0] last_status
);

  localparam logic [31:0] BLOCK_ID = 32'h50444D01;
  localparam logic [5:0]  CONFIG_RESET = 6'h38;

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONFIG = 10'h001;
  localparam logic [9:0] ADDRESS_PACKETS = 10'h002;
  localparam logic [9:0] ADDRESS_DROPPED = 10'h003;
  localparam logic [9:0] ADDRESS_LAST_STATUS = 10'h004;

  logic        either_rst_n;
  logic        link_apb_rst_n;
  logic        link_core_rst_n;
  logic        link_ask_n;
  logic        link_answer_n;
  logic        request_apb_rst_n;
  logic        request_core_rst_n;

  logic [9:0]  word_address;
  logic        setup;
  logic        mapped;
  logic        error;
  logic        write_config;
  logic [31:0] read_value;
  logic [5:0]  config_value;
  logic [5:0]  config_next;

  logic [5:0]  config_held;
  logic        config_toggle;
  logic        config_ack;
  logic [5:0]  core_config;

  logic [79:0] status_held;
  logic        status_toggle;
  logic        status_ack;
  logic [79:0] status_copy;

  // handshake resets: either reset puts both ends of both handshakes into reset, each end in
  // its own clock, and the core end leaves it only while the APB end is still in it. a sender
  // that resets alone would otherwise meet a stale acknowledge, and the other side could miss
  // its resend.
  assign either_rst_n = rst_n & apb_rst_n;

  link_reset_leader u_link_core (
    .clk           (clk),
    .rst_n         (rst_n),
    .either_rst_n  (either_rst_n),
    .test_mode     (test_mode),
    .answer_n      (link_answer_n),
    .ask_n         (link_ask_n),
    .request_rst_n (request_core_rst_n),
    .link_rst_n    (link_core_rst_n)
  );

  link_reset_follower u_link_apb (
    .clk           (apb_clk),
    .rst_n         (apb_rst_n),
    .either_rst_n  (either_rst_n),
    .test_mode     (test_mode),
    .ask_n         (link_ask_n),
    .answer_n      (link_answer_n),
    .request_rst_n (request_apb_rst_n),
    .link_rst_n    (link_apb_rst_n)
  );

  // address decode
  assign word_address = apb_paddr[11:2];
  // a setup phase lost in the reset window still gets its access phase
  assign setup = apb_psel & !apb_pready;
  assign mapped = word_address <= ADDRESS_LAST_STATUS;
  assign error = !mapped | (apb_pwrite & (word_address != ADDRESS_CONFIG));
  assign write_config = apb_psel & apb_penable & apb_pready & apb_pwrite & (word_address == ADDRESS_CONFIG);

  always_comb begin
    case (word_address)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_CONFIG: read_value = {26'd0, config_value};
      ADDRESS_PACKETS: read_value = status_copy[31:0];
      ADDRESS_DROPPED: read_value = {16'd0, status_copy[47:32]};
      ADDRESS_LAST_STATUS: read_value = status_copy[79:48];
      default: read_value = 32'd0;
    endcase
  end

  // transfers complete in the access phase
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= setup;
      apb_pslverr <= setup & error;
      apb_prdata <= (setup & !apb_pwrite & !error) ? read_value : 32'd0;
    end
  end

  assign config_next = write_config ? apb_pwdata[5:0] : config_value;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      config_value <= CONFIG_RESET;
    end else begin
      config_value <= config_next;
    end
  end

  // configuration to the core
  handshake_sender #(
    .WIDTH (6)
  ) u_config_sender (
    .clk         (apb_clk),
    .rst_n       (link_apb_rst_n),
    .test_enable (scan_en),
    .data_in (config_next),
    .held    (config_held),
    .toggle  (config_toggle),
    .ack     (config_ack)
  );

  handshake_receiver #(
    .WIDTH       (6),
    .RESET_VALUE (CONFIG_RESET)
  ) u_config_receiver (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .link_rst_n    (link_core_rst_n),
    .request_rst_n (request_core_rst_n),
    .toggle        (config_toggle),
    .held          (config_held),
    .data_out      (core_config),
    .ack           (config_ack)
  );

  assign cfg_iter = core_config[3:0];
  assign cfg_freq_en = core_config[4];
  assign cfg_phase_en = core_config[5];

  // status to the register side
  handshake_sender #(
    .WIDTH (80),
    .GATED (1)
  ) u_status_sender (
    .clk         (clk),
    .rst_n       (link_core_rst_n),
    .test_enable (scan_en),
    .data_in ({last_status, dropped_count, short_count, packet_count}),
    .held    (status_held),
    .toggle  (status_toggle),
    .ack     (status_ack)
  );

  handshake_receiver #(
    .WIDTH (80),
    .GATED (1)
  ) u_status_receiver (
    .clk           (apb_clk),
    .rst_n         (apb_rst_n),
    .test_enable   (scan_en),
    .link_rst_n    (link_apb_rst_n),
    .request_rst_n (request_apb_rst_n),
    .toggle        (status_toggle),
    .held          (status_held),
    .data_out      (status_copy),
    .ack           (status_ack)
  );

endmodule
