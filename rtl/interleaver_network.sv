module interleaver_network #(
  parameter  int WORKERS      = 4,
  localparam int STEPS        = 1024 / WORKERS,
  localparam int LOCAL_BITS   = $clog2(STEPS),
  localparam int PORT_BITS    = $clog2(WORKERS),
  localparam int REQUEST_BITS = 1 + LOCAL_BITS + 8 + PORT_BITS
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                stall,

  input  logic [WORKERS-1:0]                  request_valid,
  input  logic [WORKERS-1:0]                  request_write,
  input  logic [WORKERS-1:0]                  request_interleaved,
  input  logic [WORKERS-1:0][LOCAL_BITS-1:0]  request_index,
  input  logic [WORKERS-1:0][7:0]             request_llr,

  output logic [WORKERS-1:0][7:0]             apriori,
  output logic [WORKERS-1:0]                  apriori_valid
);

  // stage 0: address generators, placed with their workers
  logic [WORKERS-1:0]                   address_valid;
  logic [WORKERS-1:0]                   address_write;
  logic [WORKERS-1:0][PORT_BITS-1:0]    address_bank;
  logic [WORKERS-1:0][LOCAL_BITS-1:0]   address_word;
  logic [WORKERS-1:0][7:0]              address_llr;
  logic [WORKERS-1:0][REQUEST_BITS-1:0] address_request;

  for (genvar w = 0; w < WORKERS; w++) begin : g_generator
    address_generator #(
      .WORKERS (WORKERS),
      .INDEX   (w)
    ) u_generator (
      .clk                 (clk),
      .rst_n               (rst_n),
      .stall               (stall),
      .request_valid       (request_valid[w]),
      .request_write       (request_write[w]),
      .request_interleaved (request_interleaved[w]),
      .request_index       (request_index[w]),
      .request_llr         (request_llr[w]),
      .valid               (address_valid[w]),
      .write               (address_write[w]),
      .bank                (address_bank[w]),
      .address             (address_word[w]),
      .llr                 (address_llr[w])
    );

    assign address_request[w] = {address_write[w], address_word[w], address_llr[w], PORT_BITS'(w)};
  end

  // stage 1: switch address register of every bank
  logic [WORKERS-1:0]                   bank_valid;
  logic [WORKERS-1:0][REQUEST_BITS-1:0] bank_request;

  permutation_switch #(
    .PORTS (WORKERS),
    .WIDTH (REQUEST_BITS)
  ) u_request_switch (
    .clk       (clk),
    .rst_n     (rst_n),
    .stall     (stall),
    .in_valid  (address_valid),
    .in_target (address_bank),
    .in_data   (address_request),
    .out_valid (bank_valid),
    .out_data  (bank_request)
  );

  // stages 2 and 3: bank access and the read register at the bank pins
  logic [WORKERS-1:0]                  bank_write;
  logic [WORKERS-1:0][LOCAL_BITS-1:0]  bank_word;
  logic [WORKERS-1:0][7:0]             bank_llr;
  logic [WORKERS-1:0][PORT_BITS-1:0]   bank_source;
  logic [WORKERS-1:0]                  pending_valid;
  logic [WORKERS-1:0][PORT_BITS-1:0]   pending_source;
  logic [WORKERS-1:0]                  read_valid;
  logic [WORKERS-1:0][PORT_BITS-1:0]   read_source;
  logic [WORKERS-1:0][7:0]             read_llr;

  for (genvar b = 0; b < WORKERS; b++) begin : g_bank
    logic        access;
    logic        bank_clk;
    logic [15:0] read_data;

    assign {bank_write[b], bank_word[b], bank_llr[b], bank_source[b]} = bank_request[b];
    assign access = bank_valid[b] && !stall;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (access),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    // both arms are named alike, so the macro has one path at either worker count
    if (WORKERS == 2) begin : g_memory
      sram_512x16 u_bank (
        .clk        (bank_clk),
        .enable     (access),
        .write      (bank_write[b]),
        .read       (!bank_write[b]),
        .address    (bank_word[b]),
        .write_data ({8'd0, bank_llr[b]}),
        .read_data  (read_data)
      );
    end else begin : g_memory
      sram_256x16 u_bank (
        .clk        (bank_clk),
        .enable     (access),
        .write      (bank_write[b]),
        .read       (!bank_write[b]),
        .address    (bank_word[b]),
        .write_data ({8'd0, bank_llr[b]}),
        .read_data  (read_data)
      );
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_valid[b]  <= 1'b0;
        pending_source[b] <= '0;
        read_valid[b]     <= 1'b0;
        read_source[b]    <= '0;
        read_llr[b]       <= '0;
      end else if (!stall) begin
        pending_valid[b]  <= bank_valid[b] && !bank_write[b];
        pending_source[b] <= bank_source[b];
        read_valid[b]     <= pending_valid[b];
        read_source[b]    <= pending_source[b];
        read_llr[b]       <= read_data[7:0];
      end
    end
  end

  // stage 4: switch data register of every worker
  logic [WORKERS-1:0]      return_valid;
  logic [WORKERS-1:0][7:0] return_llr;

  permutation_switch #(
    .PORTS (WORKERS),
    .WIDTH (8)
  ) u_return_switch (
    .clk       (clk),
    .rst_n     (rst_n),
    .stall     (stall),
    .in_valid  (read_valid),
    .in_target (read_source),
    .in_data   (read_llr),
    .out_valid (return_valid),
    .out_data  (return_llr)
  );

  // stage 5: a-priori register of every worker, zero where nothing was read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apriori       <= '0;
      apriori_valid <= '0;
    end else if (!stall) begin
      for (int w = 0; w < WORKERS; w++) begin
        apriori[w] <= return_valid[w] ? return_llr[w] : 8'd0;
      end
      apriori_valid <= return_valid;
    end
  end

  // stalls come at least eight cycles apart
  a_stall_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    !(stall && ($past(stall, 1) || $past(stall, 2) || $past(stall, 3) || $past(stall, 4)
                || $past(stall, 5) || $past(stall, 6) || $past(stall, 7))));

  // every read reaches its a-priori register within six cycles of entering stage 0, so
  // the reads still in stages 0 to 4 all entered in the last six cycles
  logic [WORKERS-1:0] read_accepted;

  for (genvar w = 0; w < WORKERS; w++) begin : g_read_bound
    logic [2:0] in_flight;

    assign read_accepted[w] = request_valid[w] && !request_write[w] && !stall;

    always_comb begin
      in_flight = 3'(address_valid[w] && !address_write[w]) + 3'(return_valid[w]);
      for (int b = 0; b < WORKERS; b++) begin
        in_flight = in_flight
          + 3'(bank_valid[b] && !bank_write[b] && bank_source[b] == PORT_BITS'(w))
          + 3'(pending_valid[b] && pending_source[b] == PORT_BITS'(w))
          + 3'(read_valid[b] && read_source[b] == PORT_BITS'(w));
      end
    end

    a_read_bound: assert property (@(posedge clk) disable iff (!rst_n)
      in_flight <= 3'($past(read_accepted[w], 1)) + 3'($past(read_accepted[w], 2)) + 3'($past(read_accepted[w], 3))
                 + 3'($past(read_accepted[w], 4)) + 3'($past(read_accepted[w], 5)) + 3'($past(read_accepted[w], 6)));
  end

endmodule
