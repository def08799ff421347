// Chien search over 17 byte positions per clock, in transmission order.
module fec_chien (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,             // solver done for a codeword that is swept
  input  logic             first_window,     // solver done, window 0 is formed from its outputs
  input  logic [135:0]     locator,
  input  logic [127:0]     evaluator,
  input  logic [5:0]       locator_degree,
  input  logic [4:0]       data_blocks,
  input  logic [16:1][7:0][7:0] locator_columns,  // offset multipliers, registered before load
  output logic             active,
  output logic             record_valid,     // a window is live in this cycle
  output logic             record_first,
  output logic [16:0]      record_roots,     // roots at data positions
  output logic [16:0][7:0] record_odd,       // odd part of the locator at each lane
  output logic [15:0][7:0] record_evaluator, // evaluator terms scaled to this window
  output logic [15:0][7:0] next_evaluator,   // record_evaluator of the next clock
  output logic             sweep_end,
  output logic             sweep_failed,     // root count differs from L
  output logic [4:0]       sweep_degree
);

  import gf_pkg::*;

  // OFFSET TABLES
  // The first transmitted position of a codeword with m data blocks is
  // 254 - s, so lane l of window w evaluates at alpha^(s + 1 + 17w + l).
  // The locator and evaluator offsets are kept as eight shifted copies, so
  // the solver's outputs only pass the AND and XOR levels of the multiply.
  function automatic logic [31:0][15:0][7:0][7:0] build_evaluator_offsets();
    logic [31:0][15:0][7:0][7:0] table_value;
    table_value = '0;
    for (int blocks = 1; blocks < 28; blocks++) begin
      for (int i = 0; i < 16; i++) begin
        table_value[blocks][i] = multiplier_columns((i + 32) * (leading_zeros(blocks) + 1));
      end
    end
    return table_value;
  endfunction

  function automatic logic [7:0] column_product(input logic [7:0] value, input logic [7:0][7:0] columns);
    logic [7:0] product;
    product = 8'h00;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      product = product ^ (columns[bit_index] & {8{value[bit_index]}});
    end
    return product;
  endfunction

  function automatic logic [31:0][23:0] build_limits();
    logic [31:0][23:0] table_value;
    table_value = '0;
    for (int blocks = 1; blocks < 28; blocks++) begin
      table_value[blocks][7:0] = 8'(data_bytes(blocks));
      table_value[blocks][15:8] = 8'(223 - leading_zeros(blocks));
      table_value[blocks][23:16] = 8'(255 - leading_zeros(blocks));
    end
    return table_value;
  endfunction

  localparam logic [31:0][15:0][7:0][7:0] EVALUATOR_OFFSET = build_evaluator_offsets();
  localparam logic [31:0][23:0] LIMITS = build_limits();

  function automatic logic [31:0][3:0] build_shortfall();
    logic [31:0][3:0] table_value;
    table_value = '0;
    for (int blocks = 1; blocks < 28; blocks++) begin
      table_value[blocks] = 4'(window_count(27) - window_count(blocks));
    end
    return table_value;
  endfunction

  localparam logic [31:0][3:0] WINDOW_SHORTFALL = build_shortfall();

  // SWEEP CONTROL
  logic       running;
  logic [3:0] windows_left;
  logic [7:0] window_base;       // 17w of the window evaluated in this cycle
  logic [7:0] data_limit;        // first pad byte
  logic [7:0] parity_start;
  logic [7:0] byte_limit;        // first byte past position 0
  logic [4:0] degree;
  logic [4:0] root_count;
  logic       evaluating;

  assign evaluating = load || running;
  assign active = running || record_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      windows_left <= 4'd0;
    end else if (load) begin
      running <= LIMITS[data_blocks][23:16] > 8'd17;
      windows_left <= 4'(window_count(27) - 1) - WINDOW_SHORTFALL[data_blocks];
    end else if (running) begin
      running <= windows_left > 4'd1;
      windows_left <= windows_left - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      window_base <= 8'd17;
      data_limit <= LIMITS[data_blocks][7:0];
      parity_start <= LIMITS[data_blocks][15:8];
      byte_limit <= LIMITS[data_blocks][23:16];
      degree <= locator_degree[4:0];
    end else if (running) begin
      window_base <= window_base + 8'd17;
    end
  end

  // COEFFICIENTS
  logic [16:1][7:0] offset_product;
  logic [16:1][7:0] coefficient;        // c_j of the window evaluated in this cycle
  logic [16:1][7:0] next_coefficient;
  logic [7:0]       constant_term;

  for (genvar j = 1; j < 17; j++) begin : g_offset
    assign offset_product[j] = column_product(locator[8*j+:8], locator_columns[j]);

    assign coefficient[j] = first_window ? offset_product[j] : next_coefficient[j];

    always_ff @(posedge clk) begin
      if (evaluating) begin
        next_coefficient[j] <= constant_multiply(coefficient[j], 17 * j);
      end
    end
  end

  logic [7:0] held_constant;

  always_ff @(posedge clk) begin
    if (load) begin
      held_constant <= locator[7:0];
    end
  end

  assign constant_term = first_window ? locator[7:0] : held_constant;

  // LANES
  // The window 0 selects take the solver's done flag rather than load, which
  // waits for the degree checks. They differ only in clocks where nothing is
  // evaluated, because a sweep ends before the solver's next done.
  logic [16:0][7:0] odd_sum;
  logic [16:0]      root;
  logic [7:0]       first_byte;

  assign first_byte = first_window ? 8'd0 : window_base;

  for (genvar l = 0; l < 17; l++) begin : g_lane
    logic [7:0] even_sum;
    logic [7:0] position;
    logic [7:0] lane_data_limit;
    logic [7:0] lane_parity_start;
    logic [7:0] lane_byte_limit;

    always_comb begin
      odd_sum[l] = 8'h00;
      even_sum = constant_term;
      for (int j = 1; j < 17; j++) begin
        if (j % 2 == 1) begin
          odd_sum[l] = odd_sum[l] ^ constant_multiply(coefficient[j], j * l);
        end else begin
          even_sum = even_sum ^ constant_multiply(coefficient[j], j * l);
        end
      end
    end

    assign root[l] = (odd_sum[l] ^ even_sum) == 8'h00;
    assign position = first_byte + 8'(l);
    assign lane_data_limit = first_window ? LIMITS[data_blocks][7:0] : data_limit;
    assign lane_parity_start = first_window ? LIMITS[data_blocks][15:8] : parity_start;
    assign lane_byte_limit = first_window ? LIMITS[data_blocks][23:16] : byte_limit;

    always_ff @(posedge clk) begin
      if (evaluating) begin
        record_odd[l] <= odd_sum[l];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_roots[l] <= 1'b0;
        counted[l] <= 1'b0;
      end else begin
        record_roots[l] <= evaluating && root[l] && position < lane_data_limit;
        counted[l] <= evaluating && root[l] && (position < lane_data_limit || (position >= lane_parity_start && position < lane_byte_limit));
      end
    end
  end

  logic [16:0] counted;          // roots at transmitted positions in the live window

  // EVALUATOR TERMS
  logic [15:0][7:0] evaluator_product;

  for (genvar i = 0; i < 16; i++) begin : g_evaluator
    assign evaluator_product[i] = column_product(evaluator[8*i+:8], EVALUATOR_OFFSET[data_blocks][i]);

    always_comb begin
      if (load) begin
        next_evaluator[i] = evaluator_product[i];
      end else if (running) begin
        next_evaluator[i] = constant_multiply(record_evaluator[i], 17 * (i + 32));
      end else begin
        next_evaluator[i] = record_evaluator[i];
      end
    end

    always_ff @(posedge clk) begin
      record_evaluator[i] <= next_evaluator[i];
    end
  end

  // RECORD AND ROOT COUNT
  logic       last_window;
  logic [4:0] window_roots;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_first <= 1'b0;
      last_window <= 1'b0;
    end else begin
      record_valid <= evaluating;
      record_first <= load;
      last_window <= evaluating && !(running && windows_left > 4'd1) && !(load && LIMITS[data_blocks][23:16] > 8'd17);
    end
  end

  always_comb begin
    window_roots = 5'd0;
    for (int l = 0; l < 17; l++) begin
      window_roots = window_roots + 5'(counted[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      root_count <= (record_first ? 5'd0 : root_count) + window_roots;
    end
  end

  // ROOT CHECK
  // missing_roots holds degree less root_count, so the check compares the
  // live window's roots with a register and has no adder after the count. It
  // is formed from the next values of both rather than from itself, which
  // keeps it equal to their difference after every edge.
  logic [4:0] next_degree;
  logic [4:0] kept_roots;        // earlier windows' roots that stay in the count
  logic [4:0] missing_roots;
  logic [4:0] expected_roots;    // window roots that bring the count to L

  assign next_degree = load ? locator_degree[4:0] : degree;
  assign kept_roots = (record_valid && record_first) ? 5'd0 : root_count;

  always_ff @(posedge clk) begin
    missing_roots <= next_degree - kept_roots - (record_valid ? window_roots : 5'd0);
  end

  assign expected_roots = record_first ? degree : missing_roots;
  assign sweep_end = record_valid && last_window;
  assign sweep_failed = window_roots != expected_roots;
  assign sweep_degree = degree;

endmodule
