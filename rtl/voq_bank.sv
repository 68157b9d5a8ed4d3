// ---------------------------------------------------------------------------
// voq_bank.sv  VOQ state and credit return of one input
// ---------------------------------------------------------------------------

module voq_bank #(
  parameter int unsigned INPUT = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  phase,
  input  logic [5:0]  cfg_age_limit,

  input  logic        alloc_req,
  input  logic [3:0]  alloc_voq,
  output logic        alloc_ok,
  output logic [1:0]  alloc_slot,

  input  logic        commit_valid,
  input  logic [3:0]  commit_voq,
  input  logic [11:0] commit_depth,

  input  logic        drop_credit_valid,
  input  logic [3:0]  drop_credit_voq,

  input  logic [3:0]  lookup_voq,
  output logic [1:0]  lookup_slot,

  input  logic        deq_valid,
  input  logic [3:0]  deq_voq,

  input  logic        free_valid,
  input  logic [3:0]  free_voq,

  output logic        crd_valid,
  output logic [3:0]  crd_voq,

  output logic [12:0] scan_backlog,

  output logic [15:0] snap_ge1,
  output logic [15:0] snap_ge2,
  output logic [15:0] snap_starved
);

  // ---------------------------------------------------------------------------
  // VOQ state
  // ---------------------------------------------------------------------------

  // occupied counts a slot from its reservation at the header until its last
  // word is read, so the tail is rd_slot + occupied. The reservation is needed
  // because the next header can arrive before the previous cell commits. A
  // framing drop releases it.
  logic [2:0]  count      [16];
  logic [2:0]  occupied   [16];
  logic [1:0]  head       [16];
  logic [1:0]  rd_slot    [16];
  logic [11:0] depth      [16];
  logic [5:0]  wait_count [16];
  logic        served     [16];
  logic [5:0]  wait_next  [16];

  logic        snapshot;

  assign snapshot = (phase == 4'd14);

  // slot lookups
  assign alloc_ok    = ~occupied[alloc_voq][2];
  assign alloc_slot  = rd_slot[alloc_voq] + occupied[alloc_voq][1:0];
  assign lookup_slot = head[lookup_voq];

  for (genvar j = 0; j < 16; j++) begin : g_voq
    logic reserve;
    logic commit;
    logic dequeue_request;
    logic dequeue;
    logic free;
    logic drop;
    logic row_clk;
    logic depth_clk;

    logic [2:0]  row_count;
    logic [2:0]  row_occupied;
    logic [1:0]  row_head;
    logic [1:0]  row_rd_slot;
    logic [11:0] row_depth;
    logic        row_served;

    assign reserve         = alloc_req & (alloc_voq == 4'(j)) & ~occupied[j][2];
    assign commit          = commit_valid & (commit_voq == 4'(j));
    assign dequeue_request = deq_valid & (deq_voq == 4'(j));
    assign dequeue         = dequeue_request & (count[j] != 3'd0);
    assign free            = free_valid & (free_voq == 4'(j));
    assign drop            = drop_credit_valid & (drop_credit_voq == 4'(j));

    // wait for service
    always_comb begin
      if ((count[j] == 3'd0) | served[j] | dequeue) begin
        wait_next[j] = 6'd0;
      end else if (wait_count[j] == 6'd63) begin
        wait_next[j] = 6'd63;
      end else begin
        wait_next[j] = wait_count[j] + 6'd1;
      end
    end

    clk_gate u_row_gate (
      .clk       (clk),
      .enable    (reserve | commit | dequeue_request | free | drop | snapshot | rst),
      .test_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (rst) begin
        row_count    <= 3'd0;
        row_occupied <= 3'd0;
        row_head     <= 2'd0;
        row_rd_slot  <= 2'd0;
        row_served   <= 1'b0;
      end else begin
        row_count    <= row_count + 3'(commit) - 3'(dequeue);
        row_occupied <= row_occupied + 3'(reserve) - 3'(free) - 3'(drop);
        row_head     <= row_head + 2'(dequeue);
        row_rd_slot  <= row_rd_slot + 2'(free);
        row_served   <= ~snapshot & (row_served | dequeue);
      end
    end

    clk_gate u_depth_gate (
      .clk       (clk),
      .enable    (commit | rst),
      .test_en   (scan_en),
      .gated_clk (depth_clk)
    );

    always_ff @(posedge depth_clk) begin
      if (rst) begin
        row_depth <= 12'd0;
      end else begin
        row_depth <= commit_depth;
      end
    end

    assign count[j]    = row_count;
    assign occupied[j] = row_occupied;
    assign head[j]     = row_head;
    assign rd_slot[j]  = row_rd_slot;
    assign depth[j]    = row_depth;
    assign served[j]   = row_served;
  end

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------

  // A slot credit leaves in the cycle after its free. Framing credits wait
  // in a count per VOQ and leave one per cycle without a slot credit, taken
  // in rotation from the VOQ after the last one returned. A VOQ owes at most
  // four credits, because the upstream holds no more, so no credit is lost.
  logic [2:0]  owed [16];
  logic [15:0] owed_any;
  logic [31:0] owed_rotated;
  logic [3:0]  owed_offset;
  logic [3:0]  owed_voq;
  logic [3:0]  rotation_start;
  logic        owed_return;

  for (genvar j = 0; j < 16; j++) begin : g_owed
    assign owed_any[j] = (owed[j] != 3'd0);
  end

  // first owing VOQ from the rotation start
  assign owed_rotated = {owed_any, owed_any} >> rotation_start;

  always_comb begin
    owed_offset = 4'd0;

    for (int k = 15; k >= 0; k--) begin
      if (owed_rotated[k]) begin
        owed_offset = 4'(k);
      end
    end
  end

  assign owed_voq    = rotation_start + owed_offset;
  assign owed_return = ~free_valid & (owed_any != 16'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      crd_valid      <= 1'b0;
      crd_voq        <= 4'd0;
      rotation_start <= 4'd0;
    end else begin
      crd_valid <= free_valid | owed_return;
      crd_voq   <= free_valid ? free_voq : owed_voq;

      if (owed_return) begin
        rotation_start <= owed_voq + 4'd1;
      end
    end
  end

  logic owed_clk;

  clk_gate u_owed_gate (
    .clk       (clk),
    .enable    (drop_credit_valid | owed_return | rst),
    .test_en   (scan_en),
    .gated_clk (owed_clk)
  );

  always_ff @(posedge owed_clk) begin
    if (rst) begin
      for (int j = 0; j < 16; j++) begin
        owed[j] <= 3'd0;
      end
    end else begin
      for (int j = 0; j < 16; j++) begin
        owed[j] <= owed[j] + 3'(drop_credit_valid && drop_credit_voq == 4'(j))
                           - 3'(owed_return && owed_voq == 4'(j));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // A dequeue of an empty VOQ is ignored by the row logic above
  always @(posedge clk) begin
    if (!rst && deq_valid) begin
      assert (count[deq_voq] != 3'd0);
    end

    if (!rst && free_valid) begin
      assert (occupied[free_voq] != 3'd0);
    end

    for (int j = 0; j < 16; j++) begin
      if (!rst) begin
        assert (owed[j] <= 3'd4);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Backlog scan
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_backlog <= 13'd0;
    end else begin
      scan_backlog <= {1'b0, depth[phase]} + {10'd0, count[phase]};
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot and wait counters
  // ---------------------------------------------------------------------------

  logic snapshot_clk;

  clk_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot | rst),
    .test_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (rst) begin
      snap_ge1     <= 16'd0;
      snap_ge2     <= 16'd0;
      snap_starved <= 16'd0;

      for (int j = 0; j < 16; j++) begin
        wait_count[j] <= 6'd0;
      end
    end else begin
      // starved uses the wait count after this snapshot's increment
      for (int j = 0; j < 16; j++) begin
        snap_ge1[j]     <= (count[j] != 3'd0);
        snap_ge2[j]     <= (count[j] >= 3'd2);
        snap_starved[j] <= (wait_next[j] >= cfg_age_limit);
        wait_count[j]   <= wait_next[j];
      end
    end
  end

endmodule
