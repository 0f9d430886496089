module sample_packer #(
  parameter  int WORKERS      = 4,
  localparam int PORT_BITS    = $clog2(WORKERS),
  localparam int ADDRESS_BITS = $clog2(2048 / WORKERS),
  localparam int WORD_BITS    = ADDRESS_BITS - 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic [15:0]             in_sample,
  input  logic                    in_data,
  input  logic [10:0]             in_index,
  input  logic                    in_buffer,
  input  logic                    in_end,
  output logic                    wr_valid,
  output logic [PORT_BITS-1:0]    wr_worker,
  output logic [ADDRESS_BITS-1:0] wr_address,
  output logic [63:0]             wr_data,
  input  logic                    wr_done,
  output logic [1:0]              written
);

  logic        data_sample;
  logic        complete_word;
  logic        flush;
  logic [47:0] partial;
  logic        partial_pending;
  logic [PORT_BITS-1:0] partial_worker;
  logic [WORD_BITS-1:0] partial_word;
  logic        partial_buffer;
  logic [1:0]  closing;
  logic [2:0]  gap;

  assign data_sample = in_valid & in_data;
  assign complete_word = data_sample & (in_index[1:0] == 2'd3);

  // the last word of a short burst can follow the previous write within a
  // few cycles, so it waits until eight cycles have passed since that write
  assign flush = partial_pending & closing[partial_buffer] & !wr_valid & (gap == 3'd7);

  // word assembly, open for data samples and the flush
  logic partial_clk;
  logic write_clk;

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (!rst_n || data_sample || flush),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
      partial_pending <= 1'b0;
      partial_worker <= '0;
      partial_word <= '0;
      partial_buffer <= 1'b0;
    end else begin
      if (data_sample) begin
        case (in_index[1:0])
          2'd0: partial <= {32'd0, in_sample};
          2'd1: partial[31:16] <= in_sample;
          2'd2: partial[47:32] <= in_sample;
          default: partial <= partial;
        endcase
      end
      if (data_sample & (in_index[1:0] == 2'd0)) begin
        partial_pending <= 1'b1;
        partial_worker <= in_index[10 -: PORT_BITS];
        partial_word <= in_index[WORD_BITS+1:2];
        partial_buffer <= in_buffer;
      end else if (complete_word | flush) begin
        partial_pending <= 1'b0;
      end
    end
  end

  // write register
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (!rst_n || complete_word || flush),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_worker <= '0;
      wr_address <= '0;
      wr_data <= '0;
    end else begin
      if (complete_word) begin
        wr_worker <= in_index[10 -: PORT_BITS];
        wr_address <= {1'b0, in_buffer, in_index[WORD_BITS+1:2]};
        wr_data <= {in_sample, partial};
      end else if (flush) begin
        wr_worker <= partial_worker;
        wr_address <= {1'b0, partial_buffer, partial_word};
        wr_data <= {16'd0, partial};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      gap <= 3'd7;
    end else begin
      if (complete_word | flush) begin
        wr_valid <= 1'b1;
        gap <= '0;
      end else begin
        if (wr_done) begin
          wr_valid <= 1'b0;
        end
        if (gap != 3'd7) begin
          gap <= gap + 3'd1;
        end
      end
    end
  end

  // a buffer is written once its end has passed and no word is left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= '0;
      written <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        written[b] <= closing[b] & !partial_pending & !wr_valid;
        if (in_end & (in_buffer == b[0])) begin
          closing[b] <= 1'b1;
        end else if (!partial_pending & !wr_valid) begin
          closing[b] <= 1'b0;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !complete_word | (!wr_valid & (gap == 3'd7)));
  assert property (@(posedge clk) disable iff (!rst_n) !wr_done | wr_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !data_sample | (closing == 2'b00));

endmodule
