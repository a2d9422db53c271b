module sf_victim_buffer
  import sf_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // lookup in cycle 6
  input  logic                                 lookup_valid,
  input  logic [2:0]                           lookup_opcode,
  input  logic [LINE_BITS-1:0]                 lookup_line,
  output logic [DEPTH-1:0]                     match_victim,
  output logic [DEPTH-1:0]                     match_draining,

  // acknowledgment
  input  logic [DEPTH-1:0]                     ack_clear,
  input  logic [DEPTH-1:0]                     ack_free,
  input  logic [CLUSTERS-1:0]                  ack_cluster,

  // resolution
  input  logic [DEPTH-1:0]                     fill,
  input  logic [DEPTH-1:0]                     modify,
  input  logic                                 modify_read,
  input  logic [DEPTH-1:0]                     vacate,
  input  logic [LINE_BITS-1:0]                 write_line,
  input  logic                                 set_has_way,
  input  logic [1:0]                           write_state,
  input  logic [CLUSTERS-1:0]                  write_presence,
  input  logic [RESULT_COUNT_BITS-1:0]         results_ahead,
  input  logic                                 result_leaves,

  // drain
  input  logic [DEPTH-1:0]                     drain_start,
  input  logic [DEPTH-1:0]                     drain_free,
  input  logic [DEPTH-1:0]                     drain_sent,

  // entries
  output logic [DEPTH-1:0][LINE_BITS-1:0]      entry_line,
  output logic [DEPTH-1:0][1:0]                entry_state,
  output logic [DEPTH-1:0][CLUSTERS-1:0]       entry_presence,
  output logic [DEPTH-1:0][2:0]                entry_generation,
  output logic [DEPTH-1:0]                     entry_draining,
  output logic [DEPTH-1:0]                     entry_sent,

  // choices and counts
  output logic [DEPTH-1:0]                     lowest_free,
  output logic [DEPTH-1:0]                     oldest_victim,
  output logic [DEPTH-1:0]                     oldest_unsent,
  output logic [COUNT_BITS-1:0]                free_count,
  output logic [COUNT_BITS-1:0]                victim_count,
  output logic [COUNT_BITS-1:0]                draining_count
);

  logic [DEPTH-1:0] entry_victim;
  logic [DEPTH-1:0][RESULT_COUNT_BITS-1:0] entry_ahead;
  logic [DEPTH-1:0] entry_free;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] unsent;
  logic [DEPTH-1:0] restamp;
  logic [DEPTH-1:0][DEPTH-1:0] older;

  // The entry gates open through the reset from a local copy of it, because
  // the synchronized reset crosses the strip and reaches the gates' enables a
  // subtree ahead of the registers. The copy lags by a cycle. keep stops
  // synthesis from merging it with the other units' copies.
  logic gate_reset;

  (* keep *)
  always_ff @(posedge clk) begin
    gate_reset <= reset;
  end

  // entries the lookup may write
  // The line and content gates open for the lowest free entry and the victim
  // entry that holds the line before the resolution has chosen, because the
  // gates are clocked a subtree ahead of the entries. An entry opened but not
  // written is free, where its fields are never read, or loads what it holds.
  logic lookup_read;
  logic [DEPTH-1:0] may_fill;
  logic [DEPTH-1:0] may_modify;

  assign lookup_read = (lookup_opcode == OP_READ_SHARED) | (lookup_opcode == OP_READ_UNIQUE);
  assign may_modify = {DEPTH{lookup_valid}} & (lowest_free | match_victim);
  assign may_fill = {DEPTH{lookup_valid & lookup_read}} & (lowest_free | (match_victim & {DEPTH{set_has_way}}));

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic line_clk;
    logic content_clk;
    logic generation_clk;
    logic [LINE_BITS-1:0] line;
    logic [1:0] state;
    logic [CLUSTERS-1:0] presence;
    logic [2:0] generation;

    // Each field group has its own gate, so the line and state load without
    // a hold multiplexer. Every enable includes the reset's copy.
    sf_clock_gate line_gate (
      .clk(clk),
      .enable(gate_reset | may_fill[i]),
      .test_enable(scan_en),
      .gated_clk(line_clk)
    );

    sf_clock_gate content_gate (
      .clk(clk),
      .enable(gate_reset | ack_clear[i] | may_modify[i]),
      .test_enable(scan_en),
      .gated_clk(content_clk)
    );

    sf_clock_gate generation_gate (
      .clk(clk),
      .enable(gate_reset | drain_start[i] | drain_free[i]),
      .test_enable(scan_en),
      .gated_clk(generation_clk)
    );

    // line address
    always_ff @(posedge line_clk) begin
      line <= write_line;
    end

    // state and presence, acknowledgment first
    always_ff @(posedge content_clk) begin
      if (ack_clear[i]) begin
        presence <= presence & ~ack_cluster;
      end else begin
        presence <= write_presence;
        state <= write_state;
      end
    end

    // generation
    always_ff @(posedge generation_clk) begin
      if (gate_reset) begin
        generation <= '0;
      end else begin
        generation <= generation + 3'd1;
      end
    end

    assign entry_line[i] = line;
    assign entry_state[i] = state;
    assign entry_presence[i] = presence;
    assign entry_generation[i] = generation;

    // status, acknowledgment first, then resolution, then drain
    always_ff @(posedge clk) begin
      if (reset) begin
        entry_victim[i] <= 1'b0;
        entry_draining[i] <= 1'b0;
      end else if (ack_free[i]) begin
        entry_draining[i] <= 1'b0;
      end else if (fill[i]) begin
        entry_victim[i] <= 1'b1;
      end else if (vacate[i]) begin
        entry_victim[i] <= 1'b0;
      end else if (drain_start[i]) begin
        entry_victim[i] <= 1'b0;
        entry_draining[i] <= 1'b1;
      end else if (drain_free[i]) begin
        entry_victim[i] <= 1'b0;
      end
    end

    // back-invalidation sent
    always_ff @(posedge clk) begin
      if (reset) begin
        entry_sent[i] <= 1'b0;
      end else if (drain_start[i]) begin
        entry_sent[i] <= 1'b0;
      end else if (drain_sent[i]) begin
        entry_sent[i] <= 1'b1;
      end
    end

    // results queued ahead of the victim
    always_ff @(posedge clk) begin
      if (reset) begin
        entry_ahead[i] <= '0;
      end else if (fill[i]) begin
        entry_ahead[i] <= results_ahead;
      end else if (modify[i] & modify_read) begin
        // a read that leaves its line in the entry gives a copy, so its own
        // result must leave before the drain too
        entry_ahead[i] <= results_ahead + 1'b1;
      end else if (result_leaves & (entry_ahead[i] != '0)) begin
        entry_ahead[i] <= entry_ahead[i] - 1'b1;
      end
    end

    assign entry_free[i] = ~entry_victim[i] & ~entry_draining[i];
    assign eligible[i] = entry_victim[i] & (entry_ahead[i] == '0);
    assign unsent[i] = entry_draining[i] & ~entry_sent[i];
    assign match_victim[i] = entry_victim[i] & (entry_line[i] == lookup_line);
    assign match_draining[i] = entry_draining[i] & (entry_line[i] == lookup_line);
  end

  // age order
  // older[i][j] is set when entry i is older than entry j. Only the upper
  // triangle is stored, the lower one is its complement. An entry becomes
  // the youngest when it is filled or starts draining. When both happen in
  // one cycle, the draining entry is taken as the older.
  assign restamp = fill | drain_start;

  for (genvar i = 0; i < DEPTH; i++) begin : g_age_row
    assign older[i][i] = 1'b0;
    for (genvar j = i + 1; j < DEPTH; j++) begin : g_age_column
      logic precedes;

      always_ff @(posedge clk) begin
        if (reset) begin
          precedes <= 1'b0;
        end else if (restamp[i] | restamp[j]) begin
          precedes <= restamp[j] & (~restamp[i] | drain_start[i]);
        end
      end

      assign older[i][j] = precedes;
      assign older[j][i] = ~precedes;
    end
  end

  // oldest eligible victim and oldest unsent drain
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic victim_ahead;
      logic unsent_ahead;
      victim_ahead = 1'b0;
      unsent_ahead = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        victim_ahead = victim_ahead | (eligible[j] & older[j][i]);
        unsent_ahead = unsent_ahead | (unsent[j] & older[j][i]);
      end
      oldest_victim[i] = eligible[i] & ~victim_ahead;
      oldest_unsent[i] = unsent[i] & ~unsent_ahead;
    end
  end

  // lowest free entry
  // Each bit looks at all the entries below it at once, rather than through
  // a chain, because the choice reaches the line and content gates' enables.
  for (genvar i = 0; i < DEPTH; i++) begin : g_lowest_free
    assign lowest_free[i] = entry_free[i] & ~|(entry_free & ((DEPTH'(1) << i) - DEPTH'(1)));
  end

  // counts
  // The counts are kept in registers, because a population count of the
  // status flags would sit in front of the drain start and the allocation
  // in cycle 6.
  logic fill_free;
  logic vacate_any;
  logic drain_any;
  logic start_any;
  logic free_any;

  assign fill_free = |(fill & entry_free);
  assign vacate_any = |vacate;
  assign drain_any = |(drain_start | drain_free);
  assign start_any = |drain_start;
  assign free_any = |ack_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      victim_count <= '0;
      draining_count <= '0;
    end else begin
      victim_count <= victim_count + COUNT_BITS'(fill_free) - COUNT_BITS'(vacate_any) - COUNT_BITS'(drain_any);
      draining_count <= draining_count + COUNT_BITS'(start_any) - COUNT_BITS'(free_any);
    end
  end

  assign free_count = COUNT_BITS'(DEPTH) - victim_count - draining_count;

  // writers of one entry never meet
  // The checks start with the first reset; before it the state is whatever
  // the simulator starts with.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      for (int i = 0; i < DEPTH; i++) begin
        assert ({ack_clear[i], fill[i] | modify[i] | vacate[i], drain_start[i] | drain_free[i]} inside {3'b000, 3'b001, 3'b010, 3'b100})
          else $error("victim entry %0d has two writers", i);
        assert (!(fill[i] | modify[i] | vacate[i]) || !entry_draining[i])
          else $error("resolution writes draining entry %0d", i);
        assert (!(drain_start[i] | drain_free[i]) || entry_victim[i])
          else $error("drain start on entry %0d, not a victim", i);
        assert (!ack_clear[i] || entry_draining[i])
          else $error("acknowledgment on entry %0d, not draining", i);
        assert (!(may_fill[i] & entry_victim[i] & ~fill[i] & ~vacate[i]) || (write_line == entry_line[i]))
          else $error("victim entry %0d opened and not filled takes another line", i);
        assert (!(may_modify[i] & entry_victim[i] & ~fill[i] & ~modify[i] & ~vacate[i]) || ((write_state == entry_state[i]) && (write_presence == entry_presence[i])))
          else $error("victim entry %0d opened and not written takes other content", i);
      end
      assert (((fill | modify | vacate) & ((fill | modify | vacate) - 1'b1)) == '0) else $error("resolution writes two entries");
      assert (((drain_start | drain_free) & ((drain_start | drain_free) - 1'b1)) == '0) else $error("two drains start");
      assert (free_count == COUNT_BITS'($countones(entry_free))) else $error("free count differs from the entries");
      assert (victim_count == COUNT_BITS'($countones(entry_victim))) else $error("victim count differs from the entries");
      assert (draining_count == COUNT_BITS'($countones(entry_draining))) else $error("draining count differs from the entries");
    end
  end

endmodule
