module handshake_receiver #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             partner_alive,
  input  logic             toggle,
  input  logic [WIDTH-1:0] held,
  output logic [WIDTH-1:0] data_out,
  output logic             ack
);

  logic toggle_sync;
  logic seen;
  logic copy;

  sync_2ff u_toggle_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (toggle),
    .data_out (toggle_sync)
  );

  // the copy waits one cycle after the toggle and is dropped while the sender
  // is in reset, because its reset can move the toggle a cycle before its
  // level is seen here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 1'b0;
      copy <= 1'b0;
      ack <= 1'b0;
      data_out <= RESET_VALUE;
    end else begin
      seen <= toggle_sync;
      copy <= toggle_sync != seen;
      ack <= seen;
      if (copy & partner_alive) begin
        data_out <= held;
      end
    end
  end

endmodule
