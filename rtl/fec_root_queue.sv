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
  input  logic [15:0][7:0]                next_live_evaluator,  // live_evaluator of the next clock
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

  // Roots in the lanes below each lane, as a thermometer saturating at three,
  // which covers the three picks from each end that six units make. Bit k is
  // set when at least k + 1 roots lie below. The counts are formed by a
  // parallel prefix, so every lane's count is a few levels deep.
  function automatic logic [2:0] saturating_add(input logic [2:0] a, input logic [2:0] b);
    logic [2:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    return sum;
  endfunction

  function automatic logic [16:0][2:0] count_below(input logic [16:0] roots);
    logic [16:0][2:0] level;
    logic [16:0][2:0] combined;
    level[0] = 3'd0;
    for (int l = 1; l < 17; l++) begin
      level[l] = {2'b00, roots[l-1]};
    end
    for (int distance = 1; distance < 17; distance = distance * 2) begin
      combined = level;
      for (int l = distance; l < 17; l++) begin
        combined[l] = saturating_add(level[l], level[l-distance]);
      end
      level = combined;
    end
    return level;
  endfunction

  function automatic logic count_is(input logic [2:0] count, input int value);
    case (value)
      0: count_is = !count[0];
      1: count_is = count[0] && !count[1];
      2: count_is = count[1] && !count[2];
      default: count_is = count[2];
    endcase
  endfunction

  function automatic logic count_below_limit(input logic [2:0] count, input int limit);
    case (limit)
      0: count_below_limit = 1'b0;
      1: count_below_limit = !count[0];
      2: count_below_limit = !count[1];
      3: count_below_limit = !count[2];
      default: count_below_limit = 1'b1;
    endcase
  endfunction

  function automatic logic [16:0] reversed(input logic [16:0] value);
    logic [16:0] result;
    for (int l = 0; l < 17; l++) begin
      result[l] = value[16-l];
    end
    return result;
  endfunction

  // HELD WINDOWS, oldest in entry 0
  logic [HELD-1:0]                  held_valid;
  logic [HELD-1:0][16:0]            held_roots;
  logic [HELD-1:0][3:0]             held_owed;       // clocks to serve the roots left
  logic [HELD-1:0][16:0][7:0]       held_odd;
  logic [HELD-1:0][15:0][7:0]       held_evaluator;
  logic [HELD-1:0][15:0][7:0]       next_held_evaluator;
  logic [HELD-1:0][3:0]             held_age;

  // HEAD SELECTION
  logic             from_held;
  logic [16:0]      head_roots;
  logic [16:0][7:0] head_odd;
  logic [15:0][7:0] head_evaluator;
  logic [3:0]       head_age;

  assign from_held = held_valid[0];
  assign head_roots = from_held ? held_roots[0] : (live_valid ? live_roots : 17'd0);
  assign head_odd = from_held ? held_odd[0] : live_odd;
  assign head_age = from_held ? held_age[0] : 4'd0;
  assign issue_slot = head_age + 4'd2;

  // ROOT PICKS
  // Even units take the lowest roots and odd units the highest, so unit 2m
  // takes the root with m roots below it and unit 2a + 1 the root with a roots
  // above it. A root that both ends reach goes to the lower-numbered unit, so
  // the higher one issues nothing. Every grant is decoded from the root's own
  // counts rather than from the picks before it.
  localparam int LOW_UNITS = (EVAL_UNITS + 1) / 2;
  localparam int HIGH_UNITS = EVAL_UNITS / 2;

  logic [EVAL_UNITS-1:0][16:0] grant;
  logic [16:0]                 remaining;
  logic [16:0][2:0]            below;
  logic [16:0][2:0]            above;
  logic [16:0][2:0]            above_reversed;

  assign below = count_below(head_roots);
  assign above_reversed = count_below(reversed(head_roots));

  for (genvar l = 0; l < 17; l++) begin : g_above
    assign above[l] = above_reversed[16-l];
  end

  always_comb begin
    for (int u = 0; u < EVAL_UNITS; u++) begin
      for (int l = 0; l < 17; l++) begin
        if (u % 2 == 0) begin
          grant[u][l] = head_roots[l] && count_is(below[l], u / 2) && !count_below_limit(above[l], u / 2);
        end else begin
          grant[u][l] = head_roots[l] && count_is(above[l], u / 2) && !count_below_limit(below[l], u / 2 + 1);
        end
      end
    end
    for (int l = 0; l < 17; l++) begin
      remaining[l] = head_roots[l] && !count_below_limit(below[l], LOW_UNITS) && !count_below_limit(above[l], HIGH_UNITS);
    end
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

    always_comb begin
      if (live_any && free_next[k]) begin
        next_held_evaluator[k] = live_evaluator;
      end else if (pop && k + 1 < HELD) begin
        next_held_evaluator[k] = held_evaluator[(k + 1) % HELD];
      end else begin
        next_held_evaluator[k] = held_evaluator[k];
      end
    end

    always_ff @(posedge clk) begin
      if (live_any && free_next[k]) begin
        held_odd[k] <= live_odd;
      end else if (pop && k + 1 < HELD) begin
        held_odd[k] <= held_odd[(k + 1) % HELD];
      end
      held_evaluator[k] <= next_held_evaluator[k];
    end
  end

  // HEAD EVALUATOR TERMS
  // The head window's evaluator terms are registered from next-clock values,
  // so that the per-lane numerator trees start at flops rather than behind
  // a select with 128 loads. The live window is the head in the next clock
  // when no window is held then, and after a reset.
  logic next_from_live;

  assign next_from_live = !rst_n || !(kept_valid[0] || (push && free_next[0]));

  always_ff @(posedge clk) begin
    head_evaluator <= next_from_live ? next_live_evaluator : next_held_evaluator[0];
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
