// Grant intake and the two grant slots of each LLID.
module grant_queue (
  input  logic         clk,
  input  logic         rst_n,

  // DBA GRANTS
  input  logic         dba_grant_valid,
  output logic         dba_grant_ready,
  input  logic [15:0]  dba_grant_llid,
  input  logic [31:0]  dba_grant_start,
  input  logic [15:0]  dba_grant_length,
  input  logic [7:0]   dba_grant_flags,

  // GATE BUILDER
  output logic [256:0] grant_pending,        // entry holds at least one grant, 256 is the broadcast LLID
  input  logic         grant_read_start,     // one-cycle request
  input  logic [8:0]   grant_read_llid,      // held until the second slot is out
  output logic [1:0]   grant_read_count,
  output logic         grant_read_first,
  output logic         grant_read_second,
  output logic [49:0]  grant_read_data,      // flags[1:0], length, start

  // EVENTS
  output logic         event_grant,
  output logic         event_grant_dropped
);

  localparam logic [15:0] BROADCAST_LLID = 16'h7FFE;

  // INTAKE REGISTERS
  logic        intake_valid;
  logic        intake_in_range;    // LLID 0 to 255
  logic        intake_broadcast;
  logic [31:0] intake_start;
  logic [15:0] intake_length;
  logic [1:0]  intake_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
    end else begin
      intake_valid <= dba_grant_valid & dba_grant_ready;
    end
  end

  always_ff @(posedge clk) begin
    intake_in_range <= dba_grant_llid[15:8] == 8'h00;
    intake_broadcast <= dba_grant_llid == BROADCAST_LLID;
    intake_start <= dba_grant_start;
    intake_length <= dba_grant_length;
    intake_flags <= dba_grant_flags[1:0];
  end

  // READ SEQUENCE
  // Step 1 leaves room for the write of a grant taken in the cycle of the
  // request, and steps 2 and 3 read slots 0 and 1. Ready is low from step 1
  // to step 3, so no write meets a read.
  logic [1:0] read_step;
  logic       read_now;
  logic       read_clear;
  logic       read_broadcast;

  assign read_now = read_step[1];
  assign read_clear = read_step == 2'd2;
  assign read_broadcast = grant_read_llid[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_step <= 2'd0;
      dba_grant_ready <= 1'b0;
    end else begin
      if (grant_read_start) begin
        read_step <= 2'd1;
      end else if (read_step != 2'd0) begin
        read_step <= read_step + 2'd1;
      end
      dba_grant_ready <= ~grant_read_start & (read_step == 2'd0 || read_step == 2'd3);
    end
  end

  // SLOT STATE
  // Every read empties the LLID, so the older grant is always in slot 0. A
  // store never falls in a read cycle, so both share one registered LLID and
  // one lookup.
  logic [255:0] first_valid;
  logic [255:0] second_valid;
  logic [7:0]   update_entry;
  logic         entry_first;
  logic         entry_second;

  always_ff @(posedge clk) begin
    if (read_step == 2'd1 || read_step == 2'd2) begin
      update_entry <= grant_read_llid;
    end else begin
      update_entry <= dba_grant_llid[7:0];
    end
  end

  assign entry_first = first_valid[update_entry];
  assign entry_second = second_valid[update_entry];

  // BROADCAST ENTRY
  // Grants for LLID 7FFEh keep both slots in flip-flops, read out on the same
  // steps as a macro entry.
  logic        broadcast_first_valid;
  logic        broadcast_second_valid;
  logic [49:0] broadcast_slot [0:1];    // flags[1:0], length, start

  assign grant_pending = {broadcast_first_valid, first_valid};

  // STORE OR DROP
  logic store;
  logic broadcast_store;
  logic drop;

  assign store = intake_valid & intake_in_range & ~entry_second;
  assign broadcast_store = intake_valid & intake_broadcast & ~broadcast_second_valid;
  assign drop = intake_valid & ~store & ~broadcast_store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_grant <= 1'b0;
      event_grant_dropped <= 1'b0;
    end else begin
      event_grant <= store | broadcast_store;
      event_grant_dropped <= drop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_first_valid <= 1'b0;
      broadcast_second_valid <= 1'b0;
    end else if (read_clear & read_broadcast) begin
      broadcast_first_valid <= 1'b0;
      broadcast_second_valid <= 1'b0;
    end else if (broadcast_store) begin
      broadcast_first_valid <= 1'b1;
      broadcast_second_valid <= broadcast_first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (broadcast_store) begin
      broadcast_slot[broadcast_first_valid] <= {intake_flags, intake_length, intake_start};
    end
  end

  // SLOT UPDATE
  logic [15:0] group_store;
  logic [15:0] group_clear;
  logic [15:0] index_hit;

  for (genvar g = 0; g < 16; g++) begin : g_decode
    assign group_store[g] = store & (update_entry[7:4] == 4'(g));
    assign group_clear[g] = read_clear & ~read_broadcast & (update_entry[7:4] == 4'(g));
    assign index_hit[g] = update_entry[3:0] == 4'(g);
  end

  for (genvar i = 0; i < 256; i++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_valid[i] <= 1'b0;
        second_valid[i] <= 1'b0;
      end else if (group_clear[i / 16] & index_hit[i % 16]) begin
        first_valid[i] <= 1'b0;
        second_valid[i] <= 1'b0;
      end else if (group_store[i / 16] & index_hit[i % 16]) begin
        first_valid[i] <= 1'b1;
        second_valid[i] <= first_valid[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_read_count <= 2'd0;
    end else if (read_clear & read_broadcast) begin
      grant_read_count <= {broadcast_second_valid, broadcast_first_valid & ~broadcast_second_valid};
    end else if (read_clear) begin
      grant_read_count <= {entry_second, entry_first & ~entry_second};
    end
  end

  // MACROS
  logic [8:0]  port_address;
  logic [31:0] start_read_data;
  logic [31:0] length_read_data;

  assign port_address = {update_entry, read_now ? read_step[0] : entry_first};

  sram_512x32 grant_queue_0 (
    .clk           (clk),
    .p0_enable     (store | (read_now & ~read_broadcast)),
    .p0_write      (store),
    .p0_byte_mask  (4'b1111),
    .p0_address    (port_address),
    .p0_write_data (intake_start),
    .p0_read_data  (start_read_data),
    .p1_enable     (1'b0),
    .p1_address    (9'h000),
    .p1_read_data  ()
  );

  sram_512x32 grant_queue_1 (
    .clk           (clk),
    .p0_enable     (store | (read_now & ~read_broadcast)),
    .p0_write      (store),
    .p0_byte_mask  (4'b1111),
    .p0_address    (port_address),
    .p0_write_data ({14'h0000, intake_flags, intake_length}),
    .p0_read_data  (length_read_data),
    .p1_enable     (1'b0),
    .p1_address    (9'h000),
    .p1_read_data  ()
  );

  // READ DATA
  logic [1:0]  access_slot;    // SRAM read started, slot 0 or slot 1
  logic [49:0] broadcast_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_slot <= 2'b00;
      grant_read_first <= 1'b0;
      grant_read_second <= 1'b0;
    end else begin
      access_slot <= {read_step == 2'd3, read_clear};
      grant_read_first <= access_slot[0];
      grant_read_second <= access_slot[1];
    end
  end

  // The broadcast slots are read when the macros would start their read, so
  // that the data arrives on the same cycle.
  always_ff @(posedge clk) begin
    broadcast_read <= broadcast_slot[read_step[0]];
  end

  always_ff @(posedge clk) begin
    if (read_broadcast) begin
      grant_read_data <= broadcast_read;
    end else begin
      grant_read_data <= {length_read_data[17:0], start_read_data};
    end
  end

endmodule
