module descriptor_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [19:0] desc_data,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic        pop,
  output logic        available,
  output logic [15:0] head_tag,
  output logic [3:0]  head_iter
);

  logic [19:0] port_data;
  logic        port_taken;
  logic [19:0] entry [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  count_next;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
      port_taken <= 1'b0;
    end else begin
      port_data <= desc_data;
      port_taken <= desc_valid & desc_ready;
    end
  end

  assign count_next = count + {2'b00, port_taken} - {2'b00, pop};

  // storage, open on a descriptor taken
  logic entry_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n || port_taken),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        entry[i] <= '0;
      end
      write_pointer <= '0;
    end else if (port_taken) begin
      entry[write_pointer] <= port_data;
      write_pointer <= write_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
    end
  end

  // a descriptor taken now reaches the queue a cycle later, so ready leaves
  // room for it as well as for the one already in the port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= (count_next + {2'b00, desc_ready}) <= 3'd3;
    end
  end

  assign available = count != 3'd0;
  assign head_tag = entry[read_pointer][15:0];
  assign head_iter = entry[read_pointer][19:16];

  assert property (@(posedge clk) disable iff (!rst_n) !pop | available);
  assert property (@(posedge clk) disable iff (!rst_n) count <= 3'd4);

endmodule
