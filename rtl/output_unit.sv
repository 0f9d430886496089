module output_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  dec_shift,
  input  logic [3:0]  dec_bit,
  input  logic        pkt_start,
  input  logic [31:0] pkt_status,
  output logic        busy,
  output logic [31:0] out_tdata,
  output logic        out_tvalid,
  output logic        out_tlast,
  input  logic        out_tready,
  output logic [15:0] packet_count,
  output logic [15:0] short_count,
  output logic [31:0] last_status
);

  localparam logic [4:0] STATUS_WORD = 5'd16;

  logic [127:0] lane [4];
  logic [31:0]  status;
  logic [4:0]   word_index;
  logic         sending;
  logic [31:0]  decision_word;
  logic [31:0]  next_word;
  logic         advance;
  logic         status_taken;

  // decision lanes, one per worker, each behind a gate that opens on its shift. every gate
  // is open in reset, because a reset held from power-up has no falling edge and a shut gate
  // would leave its registers unknown in a four-state simulation
  logic [3:0] lane_clk;

  for (genvar w = 0; w < 4; w++) begin : g_lane
    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || dec_shift[w]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[w])
    );

    always_ff @(posedge lane_clk[w] or negedge rst_n) begin
      if (!rst_n) begin
        lane[w] <= '0;
      end else if (dec_shift[w]) begin
        lane[w] <= {lane[w][126:0], dec_bit[w]};
      end
    end
  end

  // packet word select, tail bits 510 and 511 cleared
  always_comb begin
    decision_word = lane[word_index[3:2]][32 * word_index[1:0] +: 32];
    if (word_index[3:0] == 4'd15) begin
      decision_word[31:30] = 2'b00;
    end
  end

  assign next_word = word_index[4] ? status : decision_word;
  assign advance = !out_tvalid | out_tready;
  assign status_taken = out_tvalid & out_tready & out_tlast;

  // stream register; status loads on a packet's start, the data word while a packet is sent
  logic status_clk;
  logic word_clk;
  logic count_clk;

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (!rst_n || pkt_start),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else if (pkt_start) begin
      status <= pkt_status;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
      sending <= 1'b0;
      busy <= 1'b0;
      out_tvalid <= 1'b0;
      out_tlast <= 1'b0;
    end else begin
      if (pkt_start) begin
        word_index <= '0;
        sending <= 1'b1;
        busy <= 1'b1;
      end else if (status_taken) begin
        busy <= 1'b0;
      end
      if (advance) begin
        out_tvalid <= sending;
        if (sending) begin
          out_tlast <= word_index == STATUS_WORD;
          word_index <= word_index + 5'd1;
          sending <= word_index != STATUS_WORD;
        end
      end
    end
  end

  // out_tready takes no part in the gate, so a late ready only reaches the word's own enable
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (!rst_n || sending),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tdata <= '0;
    end else if (advance & sending) begin
      out_tdata <= next_word;
    end
  end

  // counters, open on the last word while it is offered
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (!rst_n || (out_tvalid & out_tlast)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_count <= '0;
      short_count <= '0;
      last_status <= '0;
    end else if (status_taken) begin
      packet_count <= packet_count + 16'd1;
      short_count <= short_count + {15'd0, out_tdata[20]};
      last_status <= out_tdata;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !pkt_start | !busy);

  // the decisions of the next burst wait until this packet has left
  a_decisions_wait: assert property (@(posedge clk) disable iff (!rst_n) busy |-> dec_shift == '0);

endmodule
