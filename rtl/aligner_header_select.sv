// Sync headers of the aligner's look-ahead at the one-hot shift.

// It is kept apart in synthesis: written inside the aligner, the same AND-OR
// left ABC with about 2,000 cells more in the aligner (runs/syndrome_lanes.rst).
(* keep_hierarchy *)
module aligner_header_select (
  input  logic [131:0]    select,    // one-hot shift
  input  logic [199:1]    window,
  output logic [1:0][1:0] header
);

  always_comb begin
    header = '0;
    for (int s = 0; s < 132; s++) begin
      header[0] = header[0] | ({2{select[s]}} & window[s+1+:2]);
      header[1] = header[1] | ({2{select[s]}} & window[s+67+:2]);
    end
  end

endmodule
