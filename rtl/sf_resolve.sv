module sf_resolve
  import sf_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                                 clk,
  input  logic                                 reset,

  // lookup in cycle 6
  input  logic                                 lookup_valid,
  input  logic [TAG_BITS-1:0]                  lookup_tag,
  input  logic [SET_BITS-1:0]                  lookup_set,
  input  logic [2:0]                           lookup_opcode,
  input  logic [3:0]                           lookup_cluster,
  input  logic [ID_BITS-1:0]                   lookup_id,
  input  logic                                 lookup_reserved,
  input  logic                                 lookup_drain_waited,
  input  logic                                 lookup_space_waited,

  // bank results
  input  logic [BANKS-1:0]                     bank_valid,
  input  logic [BANKS-1:0]                     bank_hit,
  input  logic [BANKS-1:0][2:0]                bank_hit_way,
  input  logic [BANKS-1:0][1:0]                bank_hit_state,
  input  logic [BANKS-1:0][CLUSTERS-1:0]       bank_hit_presence,
  input  logic [BANKS-1:0]                     bank_hit_nru,
  input  logic [BANKS-1:0]                     bank_free,
  input  logic [BANKS-1:0][2:0]                bank_free_way,
  input  logic [BANKS-1:0]                     bank_victim,
  input  logic [BANKS-1:0][2:0]                bank_victim_way,
  input  logic [BANKS-1:0][TAG_BITS-1:0]       bank_victim_tag,
  input  logic [BANKS-1:0][1:0]                bank_victim_state,
  input  logic [BANKS-1:0][CLUSTERS-1:0]       bank_victim_presence,
  input  logic [BANKS-1:0]                     bank_corrected,
  input  logic [BANKS-1:0]                     bank_uncorrectable,
  input  logic [BANKS-1:0][2:0]                bank_error_way,

  // victim buffer
  input  logic [DEPTH-1:0]                     match_victim,
  input  logic [DEPTH-1:0]                     match_draining,
  input  logic [DEPTH-1:0][1:0]                entry_state,
  input  logic [DEPTH-1:0][CLUSTERS-1:0]       entry_presence,
  input  logic [DEPTH-1:0]                     lowest_free,
  input  logic [DEPTH-1:0]                     ack_free,
  input  logic [COUNT_BITS-1:0]                free_count,
  input  logic [COUNT_BITS-1:0]                reserved_count,
  input  logic [COUNT_BITS-1:0]                parked_for_space,
  output logic [DEPTH-1:0]                     fill,
  output logic [DEPTH-1:0]                     modify,
  output logic                                 modify_read,
  output logic [DEPTH-1:0]                     vacate,
  output logic [LINE_BITS-1:0]                 write_line,
  output logic [1:0]                           write_state,
  output logic [CLUSTERS-1:0]                  write_presence,
  output logic [DEPTH-1:0]                     resolve_target,
  output logic                                 set_has_way,

  // outcome toward the intake
  output logic                                 complete,
  output logic                                 park_drain,
  output logic                                 park_space,
  output logic [ENTRY_BITS-1:0]                park_entry,
  output logic                                 result_valid,
  output logic [RESULT_BITS-1:0]               result_data,

  // update toward the banks, cycle 7
  output logic [BANKS-1:0]                     update_valid,
  output logic [2:0]                           update_way,
  output logic [TAG_BITS-1:0]                  update_tag,
  output logic [1:0]                           update_state,
  output logic [CLUSTERS-1:0]                  update_presence,
  output logic                                 update_touch,

  // events, cycle 7
  output logic                                 count_lookup,
  output logic                                 count_set_hit,
  output logic                                 count_victim_hit,
  output logic                                 count_park,
  output logic                                 count_ecc_corrected,
  output logic                                 count_ecc_uncorrectable,
  output logic                                 ecc_log_valid,
  output logic                                 ecc_log_uncorrectable,
  output logic [SET_BITS-1:0]                  ecc_log_set,
  output logic [2:0]                           ecc_log_way
);

  // index of a one-hot entry vector
  function automatic logic [ENTRY_BITS-1:0] entry_index(input logic [DEPTH-1:0] onehot);
    logic [ENTRY_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      index = index | ({ENTRY_BITS{onehot[i]}} & ENTRY_BITS'(i));
    end
    return index;
  endfunction

  // opcode
  logic read_shared;
  logic read_unique;
  logic evict;
  logic invalidate;
  logic read;
  logic [CLUSTERS-1:0] requester;

  assign read_shared = lookup_opcode == OP_READ_SHARED;
  assign read_unique = lookup_opcode == OP_READ_UNIQUE;
  assign evict = lookup_opcode == OP_EVICT;
  assign invalidate = lookup_opcode == OP_INVALIDATE;
  assign read = read_shared | read_unique;
  assign requester = CLUSTERS'(1) << lookup_cluster;

  // bank result of this lookup
  logic hit;
  logic [2:0] hit_way;
  logic [1:0] hit_state;
  logic [CLUSTERS-1:0] hit_presence;
  logic hit_nru;
  logic free;
  logic [2:0] free_way;
  logic victim;
  logic [2:0] victim_way;
  logic [TAG_BITS-1:0] victim_tag;
  logic [1:0] victim_state;
  logic [CLUSTERS-1:0] victim_presence;
  logic corrected;
  logic uncorrectable;
  logic [2:0] error_way;

  always_comb begin
    hit = 1'b0;
    hit_way = '0;
    hit_state = '0;
    hit_presence = '0;
    hit_nru = 1'b0;
    free = 1'b0;
    free_way = '0;
    victim = 1'b0;
    victim_way = '0;
    victim_tag = '0;
    victim_state = '0;
    victim_presence = '0;
    corrected = 1'b0;
    uncorrectable = 1'b0;
    error_way = '0;
    for (int b = 0; b < BANKS; b++) begin
      hit = hit | (bank_valid[b] & bank_hit[b]);
      hit_way = hit_way | ({3{bank_valid[b]}} & bank_hit_way[b]);
      hit_state = hit_state | ({2{bank_valid[b]}} & bank_hit_state[b]);
      hit_presence = hit_presence | ({CLUSTERS{bank_valid[b]}} & bank_hit_presence[b]);
      hit_nru = hit_nru | (bank_valid[b] & bank_hit_nru[b]);
      free = free | (bank_valid[b] & bank_free[b]);
      free_way = free_way | ({3{bank_valid[b]}} & bank_free_way[b]);
      victim = victim | (bank_valid[b] & bank_victim[b]);
      victim_way = victim_way | ({3{bank_valid[b]}} & bank_victim_way[b]);
      victim_tag = victim_tag | ({TAG_BITS{bank_valid[b]}} & bank_victim_tag[b]);
      victim_state = victim_state | ({2{bank_valid[b]}} & bank_victim_state[b]);
      victim_presence = victim_presence | ({CLUSTERS{bank_valid[b]}} & bank_victim_presence[b]);
      corrected = corrected | (bank_valid[b] & bank_corrected[b]);
      uncorrectable = uncorrectable | (bank_valid[b] & bank_uncorrectable[b]);
      error_way = error_way | ({3{bank_valid[b]}} & bank_error_way[b]);
    end
  end

  // victim-buffer match
  // The acknowledgment of this cycle is applied first, so an entry that it
  // frees no longer holds the line.
  logic [DEPTH-1:0] draining_hits;
  logic victim_found;
  logic draining_found;
  logic [DEPTH-1:0] evict_empties;
  logic [1:0] entry_hit_state;
  logic [CLUSTERS-1:0] entry_hit_presence;

  assign draining_hits = match_draining & ~ack_free;
  assign victim_found = |match_victim;
  assign draining_found = |draining_hits;

  always_comb begin
    entry_hit_state = '0;
    entry_hit_presence = '0;
    for (int i = 0; i < DEPTH; i++) begin
      evict_empties[i] = (entry_presence[i] & ~requester) == '0;
      entry_hit_state = entry_hit_state | ({2{match_victim[i]}} & entry_state[i]);
      entry_hit_presence = entry_hit_presence | ({CLUSTERS{match_victim[i]}} & entry_presence[i]);
    end
  end

  // outcome
  // A line is tracked in one place only, so the set hit is taken first and
  // the victim-buffer match is used only when the set misses.
  logic set_hit;
  logic victim_hit;
  logic drain_hit;
  logic miss;
  logic room;
  logic allocate;
  logic swap_free;
  logic swap_victim;
  logic swap_stays;
  logic allocate_free;
  logic allocate_move;
  logic set_write;

  assign set_hit = lookup_valid & hit;
  assign drain_hit = lookup_valid & ~hit & draining_found;
  assign victim_hit = lookup_valid & ~hit & ~draining_found & victim_found;
  assign miss = lookup_valid & ~hit & ~draining_found & ~victim_found;

  // Freed entries go to lookups parked for space first. Another lookup takes
  // one only when enough remain for every one of them.
  assign room = lookup_reserved | ({1'b0, free_count} > {1'b0, reserved_count} + {1'b0, parked_for_space});

  assign swap_free = victim_hit & read & free;
  assign swap_victim = victim_hit & read & ~free & victim;
  assign swap_stays = victim_hit & read & ~free & ~victim;
  assign allocate = miss & read;
  assign allocate_free = allocate & free;
  assign allocate_move = allocate & ~free & victim & room;

  assign park_drain = drain_hit;
  assign park_space = allocate & ~free & victim & ~room;
  assign park_entry = entry_index(draining_hits);
  assign complete = lookup_valid & ~park_drain & ~park_space;

  // new content of the line
  logic [1:0] line_state;
  logic [CLUSTERS-1:0] line_presence;
  logic [1:0] old_state;
  logic [CLUSTERS-1:0] old_presence;

  assign old_state = victim_hit ? entry_hit_state : hit_state;
  assign old_presence = victim_hit ? entry_hit_presence : hit_presence;

  always_comb begin
    line_state = old_state;
    line_presence = old_presence;
    if (read_unique) begin
      line_state = STATE_UNIQUE;
      line_presence = requester;
    end else if (read_shared) begin
      line_state = STATE_SHARED;
      if (miss) begin
        line_presence = uncorrectable ? '1 : requester;
      end else begin
        line_presence = old_presence | requester;
      end
    end else if (evict) begin
      line_presence = old_presence & ~requester;
      if (line_presence == '0) begin
        line_state = STATE_INVALID;
      end
    end else if (invalidate) begin
      line_state = STATE_INVALID;
      line_presence = '0;
    end
  end

  // set write
  // A read hit that changes neither state, presence nor the NRU bit leaves
  // the set as it is.
  logic set_hit_changes;

  assign set_hit_changes = (read_shared & ((hit_state != STATE_SHARED) | ~hit_presence[lookup_cluster] | ~hit_nru)) | (read_unique & ((hit_state != STATE_UNIQUE) | (hit_presence != requester) | ~hit_nru)) | (evict & hit_presence[lookup_cluster]) | invalidate;
  assign set_write = (set_hit & set_hit_changes) | swap_free | swap_victim | allocate_free | allocate_move;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        update_valid[b] <= set_write & (lookup_set[1:0] == 2'(b));
      end
    end
  end

  // The banks take these only with update_valid, so they load every cycle.
  always_ff @(posedge clk) begin
    update_way <= set_hit ? hit_way : (swap_free | allocate_free) ? free_way : victim_way;
    update_tag <= lookup_tag;
    update_state <= line_state;
    update_presence <= line_presence;
    update_touch <= read;
  end

  // victim-buffer writes
  assign fill = allocate_move ? lowest_free : swap_victim ? match_victim : '0;
  assign modify_read = swap_stays;
  assign modify = (swap_stays | (victim_hit & evict)) ? (match_victim & ~({DEPTH{evict}} & evict_empties)) : '0;
  assign vacate = (swap_free | (victim_hit & invalidate) | (victim_hit & evict)) ? (match_victim & ~({DEPTH{evict}} & ~evict_empties)) : '0;
  assign write_line = line_of(victim_tag, lookup_set);
  assign set_has_way = free | victim;
  assign write_state = (allocate_move | swap_victim) ? victim_state : line_state;
  assign write_presence = (allocate_move | swap_victim) ? victim_presence : line_presence;

  // A drain start waits when this lookup may write the same entry.
  assign resolve_target = (lookup_valid & (read | evict | invalidate)) ? match_victim : '0;

  // result
  logic [4:0] location;
  logic [1:0] result_state;
  logic [CLUSTERS-1:0] result_presence;
  logic result_uncorrectable;

  assign location = set_hit ? {2'b00, hit_way} : victim_hit ? entry_index(match_victim) : '0;
  assign result_state = set_hit ? hit_state : victim_hit ? entry_hit_state : STATE_INVALID;
  assign result_uncorrectable = miss & uncorrectable;
  assign result_presence = set_hit ? hit_presence : victim_hit ? entry_hit_presence : {CLUSTERS{result_uncorrectable}};
  assign result_valid = complete;
  assign result_data = {lookup_space_waited, lookup_drain_waited, result_uncorrectable, corrected, result_presence, result_state, location, victim_hit, set_hit | victim_hit, lookup_id};

  // events
  always_ff @(posedge clk) begin
    if (reset) begin
      count_lookup <= 1'b0;
      count_set_hit <= 1'b0;
      count_victim_hit <= 1'b0;
      count_park <= 1'b0;
      count_ecc_corrected <= 1'b0;
      count_ecc_uncorrectable <= 1'b0;
      ecc_log_valid <= 1'b0;
      ecc_log_uncorrectable <= 1'b0;
      ecc_log_set <= '0;
      ecc_log_way <= '0;
    end else begin
      count_lookup <= complete;
      count_set_hit <= complete & set_hit;
      count_victim_hit <= complete & victim_hit;
      count_park <= park_drain | park_space;
      count_ecc_corrected <= complete & corrected;
      count_ecc_uncorrectable <= complete & uncorrectable;
      ecc_log_valid <= complete & (corrected | uncorrectable);
      ecc_log_uncorrectable <= uncorrectable;
      ecc_log_set <= lookup_set;
      ecc_log_way <= error_way;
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
      assert ((bank_valid & (bank_valid - 1'b1)) == '0) else $error("two bank results in one cycle");
      assert (!lookup_valid || |bank_valid) else $error("lookup without a bank result");
      assert (!lookup_valid || !(hit && (victim_found || draining_found))) else $error("line tracked in the set and the victim buffer");
      assert (!lookup_valid || ((match_victim | match_draining) & ((match_victim | match_draining) - 1'b1)) == '0) else $error("line tracked in two victim entries");
      assert (!allocate_move || |lowest_free) else $error("allocation without a free entry");
    end
  end

endmodule
