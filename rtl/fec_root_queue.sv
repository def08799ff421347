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
  output logic [EVAL_UNITS-1:0][7:0]      issue_odd,
  output logic [15:0][7:0]                issue_evaluator,
  output logic [3:0]                      issue_slot
);

  // HELD WINDOWS, oldest in entry 0
  logic [HELD-1:0]                  held_valid;
  logic [HELD-1:0][16:0]            held_roots;
  logic [HELD-1:0][16:0][7:0]       held_odd;
  logic [HELD-1:0][15:0][7:0]       held_evaluator;
  logic [HELD-1:0][3:0]             held_age;

  // HEAD SELECTION
  logic             from_held;
  logic [16:0]      head_roots;
  logic [16:0][7:0] head_odd;
  logic [3:0]       head_age;

  assign from_held = held_valid[0];
  assign head_roots = from_held ? held_roots[0] : (live_valid ? live_roots : 17'd0);
  assign head_odd = from_held ? held_odd[0] : live_odd;
  assign head_age = from_held ? held_age[0] : 4'd0;
  assign issue_evaluator = from_held ? held_evaluator[0] : live_evaluator;
  assign issue_slot = head_age + 4'd2;

  // LOWEST ROOTS FIRST
  logic [16:0] remaining;

  always_comb begin
    logic [16:0] left;
    left = head_roots;
    for (int u = 0; u < EVAL_UNITS; u++) begin
      issue[u] = 1'b0;
      issue_lane[u] = 5'd0;
      for (int l = 16; l >= 0; l--) begin
        if (left[l]) begin
          issue[u] = 1'b1;
          issue_lane[u] = 5'(l);
        end
      end
      if (issue[u]) begin
        left[issue_lane[u]] = 1'b0;
      end
    end
    remaining = left;
  end

  for (genvar u = 0; u < EVAL_UNITS; u++) begin : g_odd
    assign issue_odd[u] = head_odd[issue_lane[u]];
  end

  // QUEUE UPDATE
  logic             pop;
  logic             push;
  logic [16:0]      push_roots;

  assign pop = from_held && remaining == 17'd0;
  assign push = live_valid && (from_held ? live_roots != 17'd0 : remaining != 17'd0);
  assign push_roots = from_held ? live_roots : remaining;

  logic [HELD-1:0]  kept_valid;
  logic [HELD-1:0]  write_here;

  for (genvar k = 0; k < HELD; k++) begin : g_entry
    logic [16:0] own_roots;

    assign own_roots = (k == 0 && from_held) ? remaining : held_roots[k];

    if (k + 1 < HELD) begin : g_shift
      assign kept_valid[k] = pop ? held_valid[k+1] : held_valid[k];
    end else begin : g_last
      assign kept_valid[k] = pop ? 1'b0 : held_valid[k];
    end

    if (k == 0) begin : g_first
      assign write_here[k] = push && !kept_valid[k];
    end else begin : g_other
      assign write_here[k] = push && kept_valid[k-1] && !kept_valid[k];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid[k] <= 1'b0;
      end else begin
        held_valid[k] <= kept_valid[k] || write_here[k];
      end
    end

    always_ff @(posedge clk) begin
      if (write_here[k]) begin
        held_roots[k] <= push_roots;
        held_odd[k] <= live_odd;
        held_evaluator[k] <= live_evaluator;
        held_age[k] <= 4'd1;
      end else if (pop && k + 1 < HELD) begin
        held_roots[k] <= held_roots[(k + 1) % HELD];
        held_odd[k] <= held_odd[(k + 1) % HELD];
        held_evaluator[k] <= held_evaluator[(k + 1) % HELD];
        held_age[k] <= held_age[(k + 1) % HELD] + 4'd1;
      end else begin
        held_roots[k] <= own_roots;
        held_age[k] <= held_age[k] + 4'd1;
      end
    end
  end

  // BACKLOG OF OLDER WINDOWS
  always_comb begin
    carry = 4'd0;
    for (int k = 0; k < HELD; k++) begin
      logic [4:0] roots;
      roots = 5'd0;
      for (int l = 0; l < 17; l++) begin
        roots = roots + 5'(held_roots[k][l]);
      end
      if (held_valid[k]) begin
        carry = carry + 4'((roots + 5'(EVAL_UNITS - 1)) / 5'(EVAL_UNITS));
      end
    end
  end

  assign pending = |held_valid;

endmodule
