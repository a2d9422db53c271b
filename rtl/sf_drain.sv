module sf_drain
  import sf_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                             clk,
  input  logic                             reset,

  // controls
  input  logic [4:0]                       watermark_level,
  input  logic [COUNT_BITS-1:0]            parked_for_space,
  input  logic [COUNT_BITS-1:0]            free_count,
  input  logic [COUNT_BITS-1:0]            reserved_count,

  // victim buffer
  input  logic [DEPTH-1:0][LINE_BITS-1:0]  entry_line,
  input  logic [DEPTH-1:0][1:0]            entry_state,
  input  logic [DEPTH-1:0][CLUSTERS-1:0]   entry_presence,
  input  logic [DEPTH-1:0][2:0]            entry_generation,
  input  logic [DEPTH-1:0]                 entry_draining,
  input  logic [DEPTH-1:0]                 oldest_victim,
  input  logic [DEPTH-1:0]                 entry_sent,
  input  logic [DEPTH-1:0]                 oldest_unsent,
  input  logic [COUNT_BITS-1:0]            victim_count,
  input  logic [DEPTH-1:0]                 resolve_target,
  output logic [DEPTH-1:0]                 drain_start,
  output logic [DEPTH-1:0]                 drain_free,
  output logic [DEPTH-1:0]                 drain_sent,
  output logic [DEPTH-1:0]                 ack_clear,
  output logic [DEPTH-1:0]                 ack_free,
  output logic [CLUSTERS-1:0]              ack_cluster,

  // snoop channels
  output logic                             snp_req_valid,
  output logic [SNOOP_BITS-1:0]            snp_req_data,
  input  logic                             snp_req_crd,
  input  logic                             snp_ack_valid,
  input  logic [ACK_BITS-1:0]              snp_ack_data,
  output logic                             snp_ack_crd,

  // status and events
  output logic [2:0]                       snoop_credits,
  output logic                             count_drain,
  output logic                             count_ack_dropped,
  output logic                             count_ack_dirty,
  output logic                             ack_log_valid,
  output logic [ACK_BITS-1:0]              ack_log_data
);

  // ack buffer
  // The buffer shifts toward entry 0, so the acknowledgment taken in a
  // cycle comes straight from a register.
  logic [ACK_CREDITS-1:0][ACK_BITS-1:0] ack_buffer;
  logic [2:0] ack_count;
  logic ack_take;
  logic [ACK_BITS-1:0] ack;
  logic [2:0] ack_write_slot;

  assign ack_take = ack_count != 3'd0;
  assign ack = ack_buffer[0];
  assign ack_write_slot = ack_count - 3'(ack_take);

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_count <= '0;
    end else begin
      ack_count <= ack_count + 3'(snp_ack_valid) - 3'(ack_take);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ACK_CREDITS; k++) begin
      if (snp_ack_valid & (ack_write_slot == 3'(k))) begin
        ack_buffer[k] <= snp_ack_data;
      end else if (ack_take & (k < ACK_CREDITS - 1)) begin
        ack_buffer[k] <= ack_buffer[(k + 1) % ACK_CREDITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      snp_ack_crd <= 1'b0;
    end else begin
      snp_ack_crd <= ack_take;
    end
  end

  // pending check
  logic [ENTRY_BITS-1:0] ack_tag;
  logic [2:0] ack_generation;
  logic [3:0] ack_cluster_index;
  logic ack_dirty;
  logic [ACK_CHECK_BITS-1:0] ack_check;
  logic ack_dropped;

  assign ack_tag = ack[4:0];
  assign ack_generation = ack[7:5];
  assign ack_cluster_index = ack[11:8];
  assign ack_dirty = ack[12];
  assign ack_check = ack[23:13];
  assign ack_cluster = CLUSTERS'(1) << ack_cluster_index;

  for (genvar i = 0; i < DEPTH; i++) begin : g_pending
    assign ack_clear[i] = ack_take & (ack_tag == ENTRY_BITS'(i)) & entry_draining[i] & (entry_generation[i] == ack_generation) & (entry_line[i][ACK_CHECK_BITS-1:0] == ack_check) & |(entry_presence[i] & ack_cluster);
    assign ack_free[i] = ack_clear[i] & ((entry_presence[i] & ~ack_cluster) == '0);
  end

  assign ack_dropped = ack_take & ~|ack_clear;

  // drain start
  logic start_wanted;
  logic [DEPTH-1:0] start_entry;
  logic [DEPTH-1:0] entry_empty;
  logic start;

  // A free entry that no reservation holds yet will go to a lookup parked
  // for space in the next cycle, so it counts as space on its way, as does a
  // draining entry. Free and draining entries together are the depth less
  // the victims, so that space falls short of the parked lookups exactly
  // when victims, reservations and parked lookups add up to more than the
  // depth. The sum keeps the free count's subtractions off the gate enables.
  logic [COUNT_BITS+1:0] space_wanted;

  assign space_wanted = (COUNT_BITS+2)'(victim_count) + (COUNT_BITS+2)'(reserved_count) + (COUNT_BITS+2)'(parked_for_space);
  assign start_wanted = (victim_count >= COUNT_BITS'(watermark_level)) | (space_wanted > (COUNT_BITS+2)'(DEPTH));

  // The oldest victim is one entry at most, so each entry's start is decided
  // from its own match and presence. The enable of the entry's generation
  // gate then does not wait for an OR over all entries.
  for (genvar i = 0; i < DEPTH; i++) begin : g_start
    assign entry_empty[i] = entry_presence[i] == '0;
  end

  assign start_entry = {DEPTH{start_wanted}} & oldest_victim & ~resolve_target;
  assign start = |start_entry;
  assign drain_start = start_entry & ~entry_empty;
  assign drain_free = start_entry & entry_empty;

  // back-invalidation
  logic send;
  logic [LINE_BITS-1:0] send_line;
  logic [CLUSTERS-1:0] send_mask;
  logic [ENTRY_BITS-1:0] send_tag;
  logic [2:0] send_generation;
  logic [1:0] send_state;

  // Any draining entry without its message has an oldest one, so the send
  // decision does not wait for the age choice.
  assign send = |(entry_draining & ~entry_sent) & (snoop_credits != 3'd0);
  assign drain_sent = send ? oldest_unsent : '0;

  always_comb begin
    send_line = '0;
    send_mask = '0;
    send_tag = '0;
    send_generation = '0;
    send_state = '0;
    for (int i = 0; i < DEPTH; i++) begin
      send_line = send_line | ({LINE_BITS{oldest_unsent[i]}} & entry_line[i]);
      send_mask = send_mask | ({CLUSTERS{oldest_unsent[i]}} & entry_presence[i]);
      send_tag = send_tag | ({ENTRY_BITS{oldest_unsent[i]}} & ENTRY_BITS'(i));
      send_generation = send_generation | ({3{oldest_unsent[i]}} & entry_generation[i]);
      send_state = send_state | ({2{oldest_unsent[i]}} & entry_state[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      snp_req_valid <= 1'b0;
      snp_req_data <= '0;
    end else begin
      snp_req_valid <= send;
      if (send) begin
        snp_req_data <= {send_state, send_generation, send_tag, send_mask, send_line};
      end
    end
  end

  // snoop credits
  // A credit beyond the mesh stop's buffer count is ignored.
  always_ff @(posedge clk) begin
    if (reset) begin
      snoop_credits <= 3'(SNOOP_CREDITS);
    end else if (snp_req_crd & ~send) begin
      if (snoop_credits != 3'(SNOOP_CREDITS)) begin
        snoop_credits <= snoop_credits + 3'd1;
      end
    end else if (send & ~snp_req_crd) begin
      snoop_credits <= snoop_credits - 3'd1;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (reset) begin
      count_drain <= 1'b0;
      count_ack_dropped <= 1'b0;
      count_ack_dirty <= 1'b0;
      ack_log_valid <= 1'b0;
      ack_log_data <= '0;
    end else begin
      count_drain <= start;
      count_ack_dropped <= ack_dropped;
      count_ack_dirty <= ack_take & ack_dirty;
      ack_log_valid <= ack_dropped;
      ack_log_data <= ack;
    end
  end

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
      assert (free_count >= reserved_count) else $error("more reservations than free entries");
      assert (!(snp_ack_valid && ack_count == 3'(ACK_CREDITS) && !ack_take))
        else $error("acknowledgment without an ack credit");
      assert ((ack_clear & (ack_clear - 1'b1)) == '0) else $error("acknowledgment matches two entries");
      assert ((oldest_victim & (oldest_victim - 1'b1)) == '0) else $error("two oldest victims");
    end
  end

endmodule
