module acs_unit (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cpm,
  input  logic                 backward,
  input  logic                 load,
  input  logic                 step,
  input  logic [23:0]          initial_metric,
  input  logic [3:0][1:0][5:0] branch,
  output logic [23:0]          metric
);

  // both trellises in both directions become one butterfly network when the states are
  // relabelled, so the loop has fixed wiring and the relabelling sits outside it. state s
  // is kept in slot position[s], and slot k takes its candidates from slots 2(k mod 2) and
  // 2(k mod 2) + 1.
  logic cpm_local;
  logic backward_local;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpm_local      <= 1'b0;
      backward_local <= 1'b0;
    end else begin
      cpm_local      <= cpm;
      backward_local <= backward;
    end
  end

  logic [1:0] position [4];

  always_comb begin
    case ({cpm_local, backward_local})
      2'b10:   position = '{2'd0, 2'd2, 2'd3, 2'd1};
      2'b11:   position = '{2'd0, 2'd1, 2'd3, 2'd2};
      2'b01:   position = '{2'd0, 2'd2, 2'd1, 2'd3};
      default: position = '{2'd0, 2'd1, 2'd2, 2'd3};
    endcase
  end

  // slots and their view in state order
  logic [23:0] slot;
  logic [23:0] loaded;

  // loaded is built from shifted fields, because a write at a variable index
  // becomes a read-modify-write loop through loaded in synthesis
  always_comb begin
    loaded = '0;
    for (int s = 0; s < 4; s++) begin
      metric[6 * s +: 6] = slot[6 * position[s] +: 6];
      loaded             = loaded | (24'(initial_metric[6 * s +: 6]) << (6 * position[s]));
    end
  end

  logic signed [5:0] state [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      state[k] = signed'(slot[6 * k +: 6]);
    end
  end

  // previous step's best metric, from all six comparisons at once
  logic [3:0]        winner;
  logic signed [5:0] best;

  always_comb begin
    best = '0;
    for (int k = 0; k < 4; k++) begin
      winner[k] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < k) begin
          winner[k] = winner[k] && state[k] > state[j];
        end else if (j > k) begin
          winner[k] = winner[k] && state[k] >= state[j];
        end
      end
      best = best | (winner[k] ? state[k] : 6'sd0);
    end
  end

  // add, compare, select, renormalize, saturate
  // both candidates are renormalized while they are compared
  logic signed [6:0] candidate [4][2];
  logic signed [7:0] renormalized [4][2];
  logic signed [7:0] survivor [4];
  logic [23:0]       slot_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 2; c++) begin
        candidate[k][c]    = 7'(state[2 * (k % 2) + c]) + 7'(signed'(branch[k][c]));
        renormalized[k][c] = 8'(state[2 * (k % 2) + c]) + 8'(signed'(branch[k][c])) - 8'(best);
      end
      survivor[k] = candidate[k][0] > candidate[k][1] ? renormalized[k][0] : renormalized[k][1];
      if (survivor[k] > 8'sd31) begin
        slot_next[6 * k +: 6] = 6'd31;
      end else if (survivor[k] < -8'sd32) begin
        slot_next[6 * k +: 6] = 6'(-32);
      end else begin
        slot_next[6 * k +: 6] = 6'(survivor[k]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (load) begin
      slot <= loaded;
    end else if (step) begin
      slot <= slot_next;
    end
  end

endmodule
