module permutation_switch #(
  parameter  int PORTS       = 4,
  parameter  int WIDTH       = 8,
  localparam int TARGET_BITS = $clog2(PORTS)
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               stall,
  input  logic [PORTS-1:0]                   in_valid,
  input  logic [PORTS-1:0][TARGET_BITS-1:0]  in_target,
  input  logic [PORTS-1:0][WIDTH-1:0]        in_data,
  output logic [PORTS-1:0]                   out_valid,
  output logic [PORTS-1:0][WIDTH-1:0]        out_data
);

  // every output takes the one input that targets it
  logic [PORTS-1:0][PORTS-1:0] select;
  logic [PORTS-1:0]            valid_next;
  logic [PORTS-1:0][WIDTH-1:0] data_next;

  always_comb begin
    for (int target = 0; target < PORTS; target++) begin
      valid_next[target] = 1'b0;
      data_next[target]  = '0;
      for (int source = 0; source < PORTS; source++) begin
        select[target][source] = in_valid[source] && in_target[source] == TARGET_BITS'(target);
        valid_next[target]     = valid_next[target] | select[target][source];
        data_next[target]      = data_next[target] | (select[target][source] ? in_data[source] : '0);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_data  <= '0;
    end else if (!stall) begin
      out_valid <= valid_next;
      out_data  <= data_next;
    end
  end

  // the interleaver keeps every step free of contention
  for (genvar target = 0; target < PORTS; target++) begin : g_check
    a_one_source: assert property (@(posedge clk) disable iff (!rst_n)
      (select[target] & (select[target] - 1'b1)) == '0);
  end

endmodule
