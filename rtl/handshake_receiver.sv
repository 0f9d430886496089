module handshake_receiver #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit               GATED = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             link_rst_n,
  input  logic             request_rst_n,
  input  logic             toggle,
  input  logic [WIDTH-1:0] held,
  output logic [WIDTH-1:0] data_out,
  output logic             ack
);

  logic toggle_sync;
  logic seen;
  logic copy;
  logic load;

  sync_2ff u_toggle_sync (
    .clk      (clk),
    .rst_n    (link_rst_n),
    .data_in  (toggle),
    .data_out (toggle_sync)
  );

  // link_rst_n changes only on an edge of clk, so copy and the gate enable do too
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      seen <= 1'b0;
      copy <= 1'b0;
      ack <= 1'b0;
    end else begin
      seen <= toggle_sync;
      copy <= toggle_sync != seen;
      ack <= seen;
    end
  end

  // no copy once this end's reset is requested, since the other side's reset may have torn held
  assign load = copy & request_rst_n;

  // the copy keeps its value through the other side's reset until the resend lands
  logic copy_clk;

  if (GATED) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || load),
      .test_enable (test_enable),
      .gated_clk   (copy_clk)
    );
  end else begin : g_free
    assign copy_clk = clk;
  end

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_out <= RESET_VALUE;
    end else if (load) begin
      data_out <= held;
    end
  end

endmodule
