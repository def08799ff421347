// Queue of Chien windows with roots at data positions, served by the evaluation units.
module fec_root_queue #(
  parameter int EVAL_UNITS = 4,
  parameter int HELD = 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            live_valid,
  input  logic [16:0]                     live_roots,
  input  logic [16:0][7:0]                live_odd,
  input  logic [15:0][7:0]                live_evaluator,
  output logic [3:0]                      carry,        // clocks owed to held windows
  output logic                            pending,
  output logic [EVAL_UNITS-1:0]           issue,
  output logic [EVAL_UNITS-1:0][4:0]      issue_lane,
  output logic [EVAL_UNITS-1:0][7:0]      issue_numerator,
  output logic [EVAL_UNITS-1:0][7:0]      issue_odd,
  output logic [3:0]                      issue_slot
);

  import gf_pkg::*;

  function automatic logic [3:0] clocks_for(input logic [16:0] roots);
    logic [4:0] total;
    total = 5'd0;
    for (int l = 0; l < 17; l++) begin
      total = total + 5'(roots[l]);
    end
    return 4'((total + 5'(EVAL_UNITS - 1)) / 5'(EVAL_UNITS));
  endfunction

  function automatic logic [16:0] lowest_root(input logic [16:0] roots);
    logic [16:0] below;
    below[0] = 1'b0;
    for (int l = 1; l < 17; l++) begin
      below[l] = below[l-1] | roots[l-1];
    end
    return roots & ~below;
  endfunction

  function automatic logic [16:0] highest_root(input logic [16:0] roots);
    logic [16:0] above;
    above[16] = 1'b0;
    for (int l = 15; l >= 0; l--) begin
      above[l] = above[l+1] | roots[l+1];
    end
    return roots & ~above;
  endfunction

  // HELD WINDOWS, oldest in entry 0
  logic [HELD-1:0]                  held_valid;
  logic [HELD-1:0][16:0]            held_roots;
  logic [HELD-1:0][3:0]             held_owed;       // clocks to serve the roots left
  logic [HELD-1:0][16:0][7:0]       held_odd;
  logic [HELD-1:0][15:0][7:0]       held_evaluator;
  logic [HELD-1:0][3:0]             held_age;

  // HEAD SELECTION
  logic             from_held;
  logic [16:0]      head_roots;
  logic [16:0][7:0] head_odd;
  logic [15:0][7:0] head_evaluator;
  logic [3:0]       head_age;

  // The evaluator terms take their select from a second copy of the head flag,
  // stored inverted so that synthesis keeps it, to halve the select's fanout.
  logic from_live;

  assign from_held = held_valid[0];
  assign head_roots = from_held ? held_roots[0] : (live_valid ? live_roots : 17'd0);
  assign head_odd = from_held ? held_odd[0] : live_odd;
  assign head_evaluator = from_live ? live_evaluator : held_evaluator[0];
  assign head_age = from_held ? held_age[0] : 4'd0;
  assign issue_slot = head_age + 4'd2;

  // ROOT PICKS
  // Even units take the lowest roots and odd units the highest, so the pick
  // depth is half the unit count. A unit whose pick was already taken from the
  // other end issues nothing, because the window then has no roots left.
  logic [EVAL_UNITS-1:0][16:0] grant;
  logic [16:0]                 remaining;

  always_comb begin
    logic [16:0] low_pool;
    logic [16:0] high_pool;
    logic [16:0] taken;
    logic [16:0] pick;
    low_pool = head_roots;
    high_pool = head_roots;
    taken = 17'd0;
    for (int u = 0; u < EVAL_UNITS; u++) begin
      if (u % 2 == 0) begin
        pick = lowest_root(low_pool);
        low_pool = low_pool & ~pick;
      end else begin
        pick = highest_root(high_pool);
        high_pool = high_pool & ~pick;
      end
      grant[u] = pick & ~taken;
      taken = taken | pick;
    end
    remaining = head_roots & ~taken;
  end

  // EVALUATOR AT EVERY LANE
  logic [16:0][7:0] lane_numerator;

  always_comb begin
    for (int l = 0; l < 17; l++) begin
      lane_numerator[l] = 8'h00;
      for (int i = 0; i < 16; i++) begin
        lane_numerator[l] = lane_numerator[l] ^ constant_multiply(head_evaluator[i], (i + 32) * l);
      end
    end
  end

  // ISSUE
  always_comb begin
    for (int u = 0; u < EVAL_UNITS; u++) begin
      issue[u] = |grant[u];
      issue_lane[u] = 5'd0;
      issue_numerator[u] = 8'h00;
      issue_odd[u] = 8'h00;
      for (int l = 0; l < 17; l++) begin
        issue_lane[u] = issue_lane[u] | (5'(l) & {5{grant[u][l]}});
        issue_numerator[u] = issue_numerator[u] | (lane_numerator[l] & {8{grant[u][l]}});
        issue_odd[u] = issue_odd[u] | (head_odd[l] & {8{grant[u][l]}});
      end
    end
  end

  // QUEUE UPDATE
  // The window contents are written whenever the live window has roots, and
  // only the valid bit waits for the picks. That keeps the late picks off the
  // enables of the wide registers. A held window pops on its owed count alone.
  logic       pop;
  logic       push;
  logic       live_any;
  logic [3:0] live_owed;
  logic [3:0] push_owed;
  logic [16:0] push_roots;

  assign live_any = live_valid && live_roots != 17'd0;
  assign live_owed = clocks_for(live_roots);
  assign pop = from_held && held_owed[0] == 4'd1;
  assign push = live_valid && (from_held ? live_owed != 4'd0 : live_owed > 4'd1);
  assign push_owed = from_held ? live_owed : live_owed - 4'd1;
  assign push_roots = from_held ? live_roots : remaining;

  logic [HELD-1:0] kept_valid;
  logic [HELD-1:0] free_next;      // first entry that is free after this clock

  for (genvar k = 0; k < HELD; k++) begin : g_entry
    if (k + 1 < HELD) begin : g_shift
      assign kept_valid[k] = pop ? held_valid[k+1] : held_valid[k];
    end else begin : g_last
      assign kept_valid[k] = pop ? 1'b0 : held_valid[k];
    end

    if (k == 0) begin : g_first
      assign free_next[k] = !kept_valid[k];
    end else begin : g_other
      assign free_next[k] = kept_valid[k-1] && !kept_valid[k];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid[k] <= 1'b0;
      end else begin
        held_valid[k] <= kept_valid[k] || (push && free_next[k]);
      end
    end

    if (k == 0) begin : g_copy
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          from_live <= 1'b1;
        end else begin
          from_live <= !(kept_valid[k] || (push && free_next[k]));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push && free_next[k]) begin
        held_roots[k] <= push_roots;
        held_owed[k] <= push_owed;
        held_age[k] <= 4'd1;
      end else if (pop && k + 1 < HELD) begin
        held_roots[k] <= held_roots[(k + 1) % HELD];
        held_owed[k] <= held_owed[(k + 1) % HELD];
        held_age[k] <= held_age[(k + 1) % HELD] + 4'd1;
      end else if (k == 0 && from_held) begin
        held_roots[k] <= remaining;
        held_owed[k] <= held_owed[k] - 4'd1;
        held_age[k] <= held_age[k] + 4'd1;
      end else begin
        held_age[k] <= held_age[k] + 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (live_any && free_next[k]) begin
        held_odd[k] <= live_odd;
        held_evaluator[k] <= live_evaluator;
      end else if (pop && k + 1 < HELD) begin
        held_odd[k] <= held_odd[(k + 1) % HELD];
        held_evaluator[k] <= held_evaluator[(k + 1) % HELD];
      end
    end
  end

  // BACKLOG OF OLDER WINDOWS
  always_comb begin
    carry = 4'd0;
    for (int k = 0; k < HELD; k++) begin
      if (held_valid[k]) begin
        carry = carry + held_owed[k];
      end
    end
  end

  assign pending = |held_valid;

endmodule
