module address_generator #(
  parameter  int WORKERS    = 4,
  parameter  int INDEX      = 0,
  localparam int STEPS      = 1024 / WORKERS,
  localparam int LOCAL_BITS = $clog2(STEPS),
  localparam int BANK_BITS  = $clog2(WORKERS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  stall,
  input  logic                  request_valid,
  input  logic                  request_write,
  input  logic                  request_interleaved,
  input  logic [LOCAL_BITS-1:0] request_index,
  input  logic [7:0]            request_llr,
  output logic                  valid,
  output logic                  write,
  output logic [BANK_BITS-1:0]  bank,
  output logic [LOCAL_BITS-1:0] address,
  output logic [7:0]            llr
);

  // symbol or coded bit of the whole burst, then its coded bit
  logic [9:0] position;
  logic [9:0] coded_bit;

  assign position  = 10'(INDEX * STEPS) + 10'(request_index);
  assign coded_bit = request_interleaved ? demod_tables_pkg::deinterleave(position) : position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid   <= 1'b0;
      write   <= 1'b0;
      bank    <= '0;
      address <= '0;
      llr     <= '0;
    end else if (!stall) begin
      valid   <= request_valid;
      write   <= request_write;
      bank    <= coded_bit[9 -: BANK_BITS];
      address <= coded_bit[LOCAL_BITS-1:0];
      llr     <= request_llr;
    end
  end

endmodule
