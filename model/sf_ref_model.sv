package sf_ref_model_pkg;

  // sizes
  localparam int SETS = 1024;
  localparam int WAYS = 8;
  localparam int ENTRIES = 16;
  localparam int CLUSTERS = 16;
  localparam int SNOOP_CREDITS = 4;
  localparam int ACK_CREDITS = 4;
  localparam int INIT_CYCLES = 256;
  localparam int LATENCY = 7;

  // opcodes
  localparam bit [2:0] READ_SHARED = 3'd0;
  localparam bit [2:0] READ_UNIQUE = 3'd1;
  localparam bit [2:0] EVICT = 3'd2;
  localparam bit [2:0] INVALIDATE = 3'd3;
  localparam bit [2:0] QUERY = 3'd4;

  // line states
  localparam bit [1:0] INVALID = 2'd0;
  localparam bit [1:0] SHARED = 2'd1;
  localparam bit [1:0] UNIQUE = 2'd2;

  // stored code word condition
  localparam bit [1:0] NO_ERROR = 2'd0;
  localparam bit [1:0] SINGLE_ERROR = 2'd1;
  localparam bit [1:0] DOUBLE_ERROR = 2'd2;

  // registers
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_WATERMARK = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_ERR_INJECT = 12'h00C;
  localparam bit [11:0] REG_ERR_LOG = 12'h010;
  localparam bit [11:0] REG_ACK_LOG = 12'h014;
  localparam bit [11:0] REG_LOOKUPS = 12'h020;
  localparam bit [11:0] REG_SET_HITS = 12'h024;
  localparam bit [11:0] REG_VICTIM_HITS = 12'h028;
  localparam bit [11:0] REG_PARKS = 12'h02C;
  localparam bit [11:0] REG_DRAINS = 12'h030;
  localparam bit [11:0] REG_ECC_CORRECTED = 12'h034;
  localparam bit [11:0] REG_ECC_UNCORRECTABLE = 12'h038;
  localparam bit [11:0] REG_ACK_DROPPED = 12'h03C;
  localparam bit [11:0] REG_ACK_DIRTY = 12'h040;
  localparam bit [31:0] ID_VALUE = 32'h5F51_010A;
  localparam bit [4:0] WATERMARK_RESET = 5'(ENTRIES * 3 / 4);

  // counter numbers, in address order from 0x020
  localparam int LOOKUPS = 0;
  localparam int SET_HITS = 1;
  localparam int VICTIM_HITS = 2;
  localparam int PARKS = 3;
  localparam int DRAINS = 4;
  localparam int ECC_CORRECTED = 5;
  localparam int ECC_UNCORRECTABLE = 6;
  localparam int ACK_DROPPED = 7;
  localparam int ACK_DIRTY = 8;
  localparam int COUNTERS = 9;

  function automatic bit [9:0] hash_fold(bit [35:0] tag);
    return tag[9:0] ^ tag[19:10] ^ tag[29:20] ^ {4'b0, tag[35:30]};
  endfunction

  function automatic bit [9:0] set_index(bit [45:0] line);
    return line[9:0] ^ hash_fold(line[45:10]);
  endfunction

  function automatic bit [45:0] line_address(bit [35:0] tag, bit [9:0] set);
    return {tag, set ^ hash_fold(tag)};
  endfunction

  function automatic bit [2:0] effective_opcode(bit [2:0] code);
    return (code > QUERY) ? QUERY : code;
  endfunction

  function automatic bit [63:0] request_word(bit [10:0] id, bit [3:0] cluster, bit [2:0] opcode, bit [45:0] line);
    return {id, cluster, opcode, line};
  endfunction

  function automatic bit [23:0] ack_word(bit [4:0] tag, bit [2:0] generation, bit [3:0] cluster, bit dirty, bit [10:0] check);
    return {check, dirty, cluster, generation, tag};
  endfunction

  function automatic string opcode_name(bit [2:0] opcode);
    case (opcode)
      READ_SHARED: return "READ_SHARED";
      READ_UNIQUE: return "READ_UNIQUE";
      EVICT: return "EVICT";
      INVALIDATE: return "INVALIDATE";
      default: return "QUERY";
    endcase
  endfunction

  typedef struct {
    bit [45:0] line;
    bit [2:0] opcode;
    bit [3:0] cluster;
    bit [10:0] id;
    longint accepted;
    longint serial;
  } lookup_t;

  typedef struct {
    bit tracked;
    bit in_victim;
    bit [4:0] location;
    bit [1:0] state;
    bit [15:0] presence;
    bit corrected;
    bit uncorrectable;
    bit drain_wait;
    bit space_wait;
  } result_t;

  // outcome of one result, for the testbench and its cluster model
  typedef struct {
    lookup_t lookup;
    result_t result;
    longint latency;
    bit created_victim;
    bit set_written;
  } outcome_t;

  // a line in the victim buffer, with its entry once the ports have shown it
  typedef struct {
    bit [45:0] line;
    bit [1:0] state;
    bit [15:0] presence;
    int entry;
    bit draining;
    longint created;
    longint serial;
    longint older_results_left;
  } victim_t;

  // a back-invalidation not yet matched to a victim
  typedef struct {
    bit [45:0] line;
    bit [15:0] mask;
    bit [4:0] tag;
    bit [1:0] state;
    longint seen;
    bit freed;
    longint freed_at;
  } snoop_t;

  function automatic result_t decode_result(bit [39:0] data);
    result_t r;
    r.tracked = data[11];
    r.in_victim = data[12];
    r.location = data[17:13];
    r.state = data[19:18];
    r.presence = data[35:20];
    r.corrected = data[36];
    r.uncorrectable = data[37];
    r.drain_wait = data[38];
    r.space_wait = data[39];
    return r;
  endfunction

  class sf_cluster_model;
    bit [15:0] holders[bit [45:0]];
    bit [45:0] held[CLUSTERS][$];
    int position[bit [49:0]];
    int pending[bit [45:0]];
    bit [15:0] pending_clusters[bit [45:0]];

    function void clear();
      holders.delete();
      position.delete();
      pending.delete();
      pending_clusters.delete();
      for (int c = 0; c < CLUSTERS; c++) held[c].delete();
    endfunction

    function bit [15:0] holders_of(bit [45:0] line);
      return holders.exists(line) ? holders[line] : 16'h0;
    endfunction

    function bit holds(int cluster, bit [45:0] line);
      return holders_of(line)[cluster];
    endfunction

    function int count(int cluster);
      return held[cluster].size();
    endfunction

    function int lines_held();
      return holders.num();
    endfunction

    function void add(int cluster, bit [45:0] line);
      if (holds(cluster, line)) return;
      holders[line] = holders_of(line) | (16'h1 << cluster);
      position[{cluster[3:0], line}] = held[cluster].size();
      held[cluster].push_back(line);
    endfunction

    function void remove(int cluster, bit [45:0] line);
      int index;
      bit [45:0] last;
      if (!holds(cluster, line)) return;
      holders[line] = holders[line] & ~(16'h1 << cluster);
      if (holders[line] == 0) holders.delete(line);
      index = position[{cluster[3:0], line}];
      position.delete({cluster[3:0], line});
      last = held[cluster][held[cluster].size() - 1];
      void'(held[cluster].pop_back());
      if (last != line) begin
        held[cluster][index] = last;
        position[{cluster[3:0], last}] = index;
      end
    endfunction

    function void remove_all(bit [45:0] line);
      bit [15:0] mask = holders_of(line);
      for (int c = 0; c < CLUSTERS; c++)
        if (mask[c]) remove(c, line);
    endfunction

    function bit [45:0] pick(int cluster);
      return held[cluster][$urandom_range(0, held[cluster].size() - 1)];
    endfunction

    // home-node bookkeeping of lookups in flight
    function bit busy(bit [45:0] line);
      return pending.exists(line);
    endfunction

    function bit busy_for(int cluster, bit [45:0] line);
      return pending_clusters.exists(line) && pending_clusters[line][cluster];
    endfunction

    function void lookup_started(int cluster, bit [45:0] line);
      pending[line] = pending.exists(line) ? pending[line] + 1 : 1;
      pending_clusters[line] = (pending_clusters.exists(line) ? pending_clusters[line] : 16'h0) | (16'h1 << cluster);
    endfunction

    function void lookup_finished(int cluster, bit [45:0] line);
      if (!pending.exists(line)) return;
      pending[line] = pending[line] - 1;
      pending_clusters[line] = pending_clusters[line] & ~(16'h1 << cluster);
      if (pending[line] == 0) begin
        pending.delete(line);
        pending_clusters.delete(line);
      end
    endfunction

    // holdings change when a result reaches the home node
    function void apply_result(lookup_t lookup, result_t result);
      case (lookup.opcode)
        READ_SHARED: add(lookup.cluster, lookup.line);
        READ_UNIQUE: begin
          remove_all(lookup.line);
          add(lookup.cluster, lookup.line);
        end
        default: ;
      endcase
    endfunction
  endclass

  class sf_ref_model;
    sf_cluster_model clusters;

    int errors;
    int error_limit = 30;
    string context_name = "";
    bit trace;

    // main array
    bit way_valid[SETS][WAYS];
    bit [35:0] way_tag[SETS][WAYS];
    bit [1:0] way_state[SETS][WAYS];
    bit [15:0] way_presence[SETS][WAYS];
    bit way_nru[SETS][WAYS];
    bit [1:0] way_error[SETS][WAYS];

    // victim buffer as seen from the ports
    victim_t victims[$];
    snoop_t deferred[$];
    bit [45:0] conflict_line[$];
    int conflict_entry[$];

    // drains by tag, from the snoop channels
    bit drain_active[32];
    bit [45:0] drain_line[32];
    bit [2:0] drain_generation[32];
    bit [15:0] drain_remaining[32];
    bit [2:0] entry_generation[32];
    longint last_drain_free[bit [45:0]];
    snoop_t last_drain[bit [45:0]];
    bit [23:0] acks_in_buffer[$];

    // lookups in flight
    lookup_t flight[2048];
    bit in_flight[2048];
    int set_order[SETS][$];
    int outstanding;
    longint serial;
    longint last_result_cycle[SETS];
    longint last_stall_cycle;

    // registers
    bit [31:0] id_value = ID_VALUE;
    bit scrub_on_read;
    bit [4:0] watermark;
    bit [16:0] err_inject;
    bit [14:0] err_log;
    bit [24:0] ack_log;
    bit ack_error;
    bit [31:0] counter[COUNTERS];

    // statistics for the testbench
    longint results;
    longint back_invalidations;
    longint acks_taken;
    longint victim_hits_seen;
    longint drain_waits_seen;
    longint space_waits_seen;
    longint victims_created;

    function new();
      clusters = new();
      reset();
    endfunction

    function void error(string message);
      errors++;
      if (errors <= error_limit) $display("ERROR %s: %s", context_name, message);
    endfunction

    function void reset();
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          way_valid[s][w] = 0;
          way_tag[s][w] = 0;
          way_state[s][w] = INVALID;
          way_presence[s][w] = 0;
          way_nru[s][w] = 0;
          way_error[s][w] = NO_ERROR;
        end
        set_order[s].delete();
        last_result_cycle[s] = 0;
      end
      victims.delete();
      deferred.delete();
      conflict_line.delete();
      conflict_entry.delete();
      for (int e = 0; e < 32; e++) begin
        drain_active[e] = 0;
        drain_line[e] = 0;
        drain_generation[e] = 0;
        drain_remaining[e] = 0;
        entry_generation[e] = 0;
      end
      last_drain_free.delete();
      last_drain.delete();
      acks_in_buffer.delete();
      for (int i = 0; i < 2048; i++) in_flight[i] = 0;
      outstanding = 0;
      watermark = WATERMARK_RESET;
      err_inject = 0;
      err_log = 0;
      ack_log = 0;
      ack_error = 0;
      for (int i = 0; i < COUNTERS; i++) counter[i] = 0;
      clusters.clear();
    endfunction

    function void count(int which, int amount = 1);
      longint sum = longint'(counter[which]) + amount;
      counter[which] = (sum > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : sum[31:0];
    endfunction

    // array queries

    function int find_way(int set, bit [35:0] tag);
      for (int w = 0; w < WAYS; w++)
        if (way_valid[set][w] && way_error[set][w] != DOUBLE_ERROR && way_tag[set][w] == tag) return w;
      return -1;
    endfunction

    function int free_way(int set);
      for (int w = 0; w < WAYS; w++)
        if (!way_valid[set][w] && way_error[set][w] != DOUBLE_ERROR) return w;
      return -1;
    endfunction

    function int victim_way(int set);
      for (int w = 0; w < WAYS; w++)
        if (way_valid[set][w] && way_error[set][w] != DOUBLE_ERROR && !way_nru[set][w]) return w;
      for (int w = 0; w < WAYS; w++)
        if (way_valid[set][w] && way_error[set][w] != DOUBLE_ERROR) return w;
      return -1;
    endfunction

    function bit set_has_error(int set, bit [1:0] kind);
      for (int w = 0; w < WAYS; w++)
        if (way_error[set][w] == kind) return 1;
      return 0;
    endfunction

    // the way that ERR_LOG names: the lowest uncorrectable way, else the lowest corrected way
    function int error_way(int set);
      for (int w = 0; w < WAYS; w++)
        if (way_error[set][w] == DOUBLE_ERROR) return w;
      for (int w = 0; w < WAYS; w++)
        if (way_error[set][w] != NO_ERROR) return w;
      return -1;
    endfunction

    function int find_victim(bit [45:0] line);
      foreach (victims[i])
        if (victims[i].line == line) return i;
      return -1;
    endfunction

    function int set_busy(int set);
      return set_order[set].size();
    endfunction

    function int valid_ways(int set);
      int n = 0;
      for (int w = 0; w < WAYS; w++)
        if (way_valid[set][w] && way_error[set][w] != DOUBLE_ERROR) n++;
      return n;
    endfunction

    function int victim_count();
      int n = 0;
      foreach (victims[i])
        if (!victims[i].draining) n++;
      return n;
    endfunction

    function int draining_count();
      int n = 0;
      for (int e = 0; e < 32; e++)
        if (drain_active[e]) n++;
      return n;
    endfunction

    function int occupied();
      return victims.size();
    endfunction

    // the line that the next allocation in this set would push out, or all ones
    function bit [45:0] next_victim_line(int set);
      int v;
      if (free_way(set) >= 0) return '1;
      v = victim_way(set);
      if (v < 0) return '1;
      return line_address(way_tag[set][v], set[9:0]);
    endfunction

    // updates of the array

    function void touch(int set, int way);
      bit all_set = 1;
      way_nru[set][way] = 1;
      for (int w = 0; w < WAYS; w++)
        if (way_valid[set][w] && way_error[set][w] != DOUBLE_ERROR && !way_nru[set][w]) all_set = 0;
      if (all_set)
        for (int w = 0; w < WAYS; w++)
          if (w != way && way_error[set][w] != DOUBLE_ERROR) way_nru[set][w] = 0;
    endfunction

    function void write_set(int set);
      int w;
      for (int i = 0; i < WAYS; i++)
        if (way_error[set][i] == SINGLE_ERROR) way_error[set][i] = NO_ERROR;
      if (err_inject[0]) begin
        w = err_inject[4:2];
        if (way_error[set][w] == DOUBLE_ERROR)
          error($sformatf("injection into set %0d way %0d, which already holds an uncorrectable word", set, w));
        else if (err_inject[1] && err_inject[10:5] != err_inject[16:11])
          way_error[set][w] = DOUBLE_ERROR;
        else if (!err_inject[1])
          way_error[set][w] = SINGLE_ERROR;
        err_inject[0] = 0;
      end
    endfunction

    // places a line in its set; pushed is set when the NRU victim had to leave
    function bit place(int set, bit [35:0] tag, bit [1:0] state, bit [15:0] presence,
                       output bit pushed, output bit [45:0] old_line, output bit [1:0] old_state,
                       output bit [15:0] old_presence);
      int w = free_way(set);
      pushed = 0;
      old_line = 0;
      old_state = 0;
      old_presence = 0;
      if (w < 0) begin
        w = victim_way(set);
        if (w < 0) return 0;
        pushed = 1;
        old_line = line_address(way_tag[set][w], set[9:0]);
        old_state = way_state[set][w];
        old_presence = way_presence[set][w];
      end
      way_valid[set][w] = 1;
      way_tag[set][w] = tag;
      way_state[set][w] = state;
      way_presence[set][w] = presence;
      touch(set, w);
      return 1;
    endfunction

    // lookups

    function bit id_free(bit [10:0] id);
      return !in_flight[id];
    endfunction

    function void accept(longint now, bit [10:0] id, bit [45:0] line, bit [2:0] code, bit [3:0] cluster);
      lookup_t l;
      int set = set_index(line);
      if (in_flight[id]) error($sformatf("id %0d reused while in flight", id));
      l.line = line;
      l.opcode = effective_opcode(code);
      l.cluster = cluster;
      l.id = id;
      l.accepted = now;
      l.serial = serial++;
      flight[id] = l;
      if (trace) $display("%0d accept id %0d %s c%0d line %h set %0d", now, id, opcode_name(l.opcode), cluster, line, set);
      in_flight[id] = 1;
      set_order[set].push_back(id);
      outstanding++;
    endfunction

    function void result(longint now, bit [39:0] data, output outcome_t outcome, output bit known);
      bit [10:0] id = data[10:0];
      lookup_t l;
      result_t got;
      result_t want;
      int set;
      bit [35:0] tag;
      int hit;
      int vi;
      bit corrected_way;
      bit uncorrectable_way;
      bit location_known;
      bit late_drain = 0;
      bit needs_entry = 0;
      bit write = 0;
      bit pushed;
      bit [45:0] old_line;
      bit [1:0] old_state;
      bit [15:0] old_presence;
      bit [1:0] new_state;
      bit [15:0] new_presence;
      bit [15:0] holding;
      int index;
      victim_t v;

      known = 0;
      outcome = '{default: 0};
      if (!in_flight[id]) begin
        error($sformatf("result for id %0d, which is not in flight", id));
        return;
      end
      known = 1;
      l = flight[id];
      in_flight[id] = 0;
      outstanding--;
      set = set_index(l.line);
      tag = l.line[45:10];
      got = decode_result(data);
      outcome.lookup = l;
      outcome.result = got;
      if (trace)
        $display("%0d result id %0d %s c%0d line %h set %0d: %h", now, id, opcode_name(l.opcode), l.cluster, l.line, set,
                 data[39:11]);
      outcome.latency = now - l.accepted;
      results++;

      // same-set order
      if (set_order[set].size() == 0 || set_order[set][0] != id) begin
        error($sformatf("id %0d (%s line %h set %0d) answered ahead of an older lookup of its set",
                        id, opcode_name(l.opcode), l.line, set));
        index = -1;
        for (int i = 0; i < set_order[set].size(); i++)
          if (set_order[set][i] == id) index = i;
        if (index >= 0) set_order[set].delete(index);
      end else begin
        void'(set_order[set].pop_front());
      end

      retry_deferred(now);

      hit = find_way(set, tag);
      vi = (hit < 0) ? find_victim(l.line) : -1;
      corrected_way = set_has_error(set, SINGLE_ERROR);
      uncorrectable_way = set_has_error(set, DOUBLE_ERROR);

      // a lookup that changed nothing may have found the victim before a drain that started while its
      // result was held at the port
      if (hit < 0 && (vi < 0 || victims[vi].draining) && got.tracked && got.in_victim && !got.drain_wait &&
          last_drain.exists(l.line) && last_drain[l.line].seen > l.accepted &&
          (l.opcode == QUERY || (l.opcode == EVICT && !last_drain[l.line].mask[l.cluster])))
        late_drain = 1;

      // expected fields
      want = '{default: 0};
      location_known = 1;
      if (hit >= 0) begin
        want.tracked = 1;
        want.location = hit;
        want.state = way_state[set][hit];
        want.presence = way_presence[set][hit];
      end else if (late_drain) begin
        want.tracked = 1;
        want.in_victim = 1;
        want.location = last_drain[l.line].tag;
        want.state = last_drain[l.line].state;
        want.presence = last_drain[l.line].mask;
      end else if (vi >= 0) begin
        if (victims[vi].draining)
          error($sformatf("id %0d line %h answered while its entry %0d is still draining", id, l.line, victims[vi].entry));
        want.tracked = 1;
        want.in_victim = 1;
        if (victims[vi].entry >= 0) want.location = victims[vi].entry;
        else location_known = 0;
        want.state = victims[vi].state;
        want.presence = victims[vi].presence;
      end else begin
        want.presence = uncorrectable_way ? 16'hFFFF : 16'h0;
        want.uncorrectable = uncorrectable_way;
      end
      want.corrected = corrected_way;

      if (got.tracked != want.tracked || got.in_victim != want.in_victim ||
          (location_known && got.location != want.location) || got.state != want.state ||
          got.presence != want.presence || got.corrected != want.corrected ||
          got.uncorrectable != want.uncorrectable) begin
        error($sformatf("id %0d %s cluster %0d line %h set %0d: got tracked %0d in_victim %0d location %0d state %0d presence %h corrected %0d uncorrectable %0d, expected %0d %0d %0d %0d %h %0d %0d",
                        id, opcode_name(l.opcode), l.cluster, l.line, set, got.tracked, got.in_victim, got.location,
                        got.state, got.presence, got.corrected, got.uncorrectable, want.tracked, want.in_victim,
                        want.location, want.state, want.presence, want.corrected, want.uncorrectable));
      end

      // a wait for a drain needs a drain of this line that ended while the lookup was in flight
      if (got.drain_wait) begin
        drain_waits_seen++;
        if (want.tracked)
          error($sformatf("id %0d line %h reports drain_wait but the line is still tracked", id, l.line));
        else if (!last_drain_free.exists(l.line) || last_drain_free[l.line] < l.accepted)
          error($sformatf("id %0d line %h reports drain_wait with no drain of the line ending after its acceptance",
                          id, l.line));
        // The wait clears in the cycle in which the entry is seen free, which is the cycle of the ack
        // credit, and the lookup is granted in the next, so its result is at least LATENCY later.
        else if (now < last_drain_free[l.line] + LATENCY)
          error($sformatf("id %0d line %h answered %0d cycles after its drain ended, before a new grant could",
                          id, l.line, now - last_drain_free[l.line]));
      end

      // safety: every real holder is reported
      holding = clusters.holders_of(l.line);
      if ((holding & ~got.presence) != 0 && !(got.uncorrectable && got.presence == 16'hFFFF))
        error($sformatf("id %0d line %h: clusters %h hold the line but the result reports presence %h",
                        id, l.line, holding, got.presence));

      // update
      if (hit >= 0) begin
        new_state = way_state[set][hit];
        new_presence = way_presence[set][hit];
        case (l.opcode)
          READ_SHARED: begin
            new_state = SHARED;
            new_presence = new_presence | (16'h1 << l.cluster);
          end
          READ_UNIQUE: begin
            new_state = UNIQUE;
            new_presence = 16'h1 << l.cluster;
          end
          EVICT: new_presence = new_presence & ~(16'h1 << l.cluster);
          default: ;
        endcase
        case (l.opcode)
          READ_SHARED, READ_UNIQUE: begin
            if (new_state != way_state[set][hit] || new_presence != way_presence[set][hit] || !way_nru[set][hit]) begin
              way_state[set][hit] = new_state;
              way_presence[set][hit] = new_presence;
              touch(set, hit);
              write = 1;
            end
          end
          EVICT: begin
            if (new_presence != way_presence[set][hit]) begin
              write = 1;
              way_presence[set][hit] = new_presence;
              if (new_presence == 0) begin
                way_valid[set][hit] = 0;
                way_state[set][hit] = INVALID;
              end
            end
          end
          INVALIDATE: begin
            way_valid[set][hit] = 0;
            way_state[set][hit] = INVALID;
            way_presence[set][hit] = 0;
            write = 1;
          end
          default: ;
        endcase
        count(SET_HITS);
      end else if (late_drain) begin
        victim_hits_seen++;
        count(VICTIM_HITS);
      end else if (vi >= 0) begin
        victim_hits_seen++;
        if (!location_known) bind_entry(vi, got.location);
        case (l.opcode)
          READ_SHARED, READ_UNIQUE: begin
            new_state = (l.opcode == READ_SHARED) ? SHARED : UNIQUE;
            new_presence = (l.opcode == READ_SHARED) ? (victims[vi].presence | (16'h1 << l.cluster)) : (16'h1 << l.cluster);
            if (!place(set, tag, new_state, new_presence, pushed, old_line, old_state, old_presence)) begin
              // No way of the set can take the line, so it stays in its entry and the drain now also
              // waits for this result. The entry keeps its age, only the wait restarts here.
              victims[vi].state = new_state;
              victims[vi].presence = new_presence;
              victims[vi].created = now;
              victims[vi].older_results_left = now;
            end else begin
              write = 1;
              if (pushed) begin
                victims[vi].line = old_line;
                victims[vi].state = old_state;
                victims[vi].presence = old_presence;
                victims[vi].draining = 0;
                victims[vi].created = now;
                victims[vi].serial = l.serial;
                victims[vi].older_results_left = last_result_cycle[set];
                victims_created++;
                outcome.created_victim = 1;
              end else begin
                victims.delete(vi);
              end
            end
          end
          EVICT: begin
            victims[vi].presence = victims[vi].presence & ~(16'h1 << l.cluster);
            if (victims[vi].presence == 0) victims.delete(vi);
          end
          INVALIDATE: victims.delete(vi);
          default: ;
        endcase
        count(VICTIM_HITS);
      end else begin
        if (l.opcode == READ_SHARED || l.opcode == READ_UNIQUE) begin
          new_state = (l.opcode == READ_SHARED) ? SHARED : UNIQUE;
          new_presence = (l.opcode == READ_SHARED && uncorrectable_way) ? 16'hFFFF : (16'h1 << l.cluster);
          if (place(set, tag, new_state, new_presence, pushed, old_line, old_state, old_presence)) begin
            write = 1;
            if (pushed) begin
              needs_entry = 1;
              v.line = old_line;
              v.state = old_state;
              v.presence = old_presence;
              v.entry = -1;
              v.draining = 0;
              v.created = now;
              v.serial = l.serial;
              v.older_results_left = last_result_cycle[set];
              victims.push_back(v);
              victims_created++;
              outcome.created_victim = 1;
            end
          end
        end
      end

      if (got.space_wait) begin
        space_waits_seen++;
        if (!needs_entry)
          error($sformatf("id %0d %s line %h reports space_wait but took no victim-buffer entry",
                          id, opcode_name(l.opcode), l.line));
      end
      if (occupied() > ENTRIES + outstanding)
        error($sformatf("%0d lines in the victim buffer after id %0d", occupied(), id));

      // error log and counters
      if ((corrected_way || uncorrectable_way) && !err_log[0]) begin
        index = error_way(set);
        err_log = {index[2:0], set[9:0], uncorrectable_way, 1'b1};
      end
      // stepping B writes back a corrected row that the lookup would not otherwise write
      if (corrected_way && scrub_on_read) write = 1;
      if (write) write_set(set);
      outcome.set_written = write;
      count(LOOKUPS);
      if (got.drain_wait) count(PARKS);
      if (got.space_wait) count(PARKS);
      if (corrected_way) count(ECC_CORRECTED);
      if (uncorrectable_way) count(ECC_UNCORRECTABLE);

      last_result_cycle[set] = now;
      clusters.lookup_finished(l.cluster, l.line);
      clusters.apply_result(l, got);

      retry_deferred(now);
      check_deferred(now);
      check_conflicts();
    endfunction

    // entry numbers learnt from the ports

    function void bind_entry(int vi, int entry);
      if (entry >= ENTRIES) begin
        error($sformatf("line %h reported in entry %0d", victims[vi].line, entry));
        return;
      end
      foreach (victims[i]) begin
        if (i != vi && victims[i].entry == entry) begin
          if (set_busy(set_index(victims[i].line)) > 0) begin
            conflict_line.push_back(victims[i].line);
            conflict_entry.push_back(entry);
          end else begin
            error($sformatf("entry %0d shown holding line %h while it still holds line %h",
                            entry, victims[vi].line, victims[i].line));
          end
        end
      end
      victims[vi].entry = entry;
    endfunction

    function void check_conflicts();
      int vi;
      for (int i = conflict_line.size() - 1; i >= 0; i--) begin
        vi = find_victim(conflict_line[i]);
        if (vi < 0 || victims[vi].entry != conflict_entry[i]) begin
          conflict_line.delete(i);
          conflict_entry.delete(i);
        end else if (set_busy(set_index(conflict_line[i])) == 0) begin
          error($sformatf("entry %0d reused while it still holds line %h", conflict_entry[i], conflict_line[i]));
          conflict_line.delete(i);
          conflict_entry.delete(i);
        end
      end
    endfunction

    // snoop channels

    function void back_invalidation(longint now, bit [71:0] data);
      snoop_t s;
      bit [2:0] generation = data[69:67];
      s.line = data[45:0];
      s.mask = data[61:46];
      s.tag = data[66:62];
      s.state = data[71:70];
      s.seen = now;
      s.freed = 0;
      s.freed_at = 0;
      back_invalidations++;
      count(DRAINS);
      if (trace) $display("%0d snoop line %h mask %h tag %0d generation %0d", now, s.line, s.mask, s.tag, generation);
      if (s.mask == 0) error($sformatf("back-invalidation of line %h with an empty mask", s.line));
      if (s.tag >= ENTRIES) error($sformatf("back-invalidation with tag %0d", s.tag));
      if (s.state != SHARED && s.state != UNIQUE) error($sformatf("back-invalidation with state %0d", s.state));
      if (drain_active[s.tag])
        error($sformatf("second back-invalidation from entry %0d (line %h) before the first was answered", s.tag, s.line));
      if (generation != entry_generation[s.tag] + 3'd1)
        error($sformatf("entry %0d generation %0d, expected %0d", s.tag, generation, entry_generation[s.tag] + 3'd1));
      entry_generation[s.tag] = generation;
      drain_active[s.tag] = 1;
      drain_line[s.tag] = s.line;
      drain_generation[s.tag] = generation;
      drain_remaining[s.tag] = s.mask;
      last_drain[s.line] = s;
      if (!match_snoop(s, 1)) deferred.push_back(s);
      check_deferred(now);
    endfunction

    function bit match_snoop(snoop_t s, bit at_once);
      int vi = find_victim(s.line);
      if (vi < 0 || victims[vi].draining) return 0;
      if (victims[vi].presence != s.mask || victims[vi].state != s.state) return 0;
      if (victims[vi].entry >= 0 && victims[vi].entry != s.tag) begin
        error($sformatf("line %h drained from entry %0d but was shown in entry %0d", s.line, s.tag, victims[vi].entry));
        return 0;
      end
      if (victims[vi].entry < 0) bind_entry(vi, s.tag);
      if (victims[vi].older_results_left > s.seen)
        error($sformatf("back-invalidation of line %h at cycle %0d overtook a result queued when it became a victim (left at %0d)",
                        s.line, s.seen, victims[vi].older_results_left));
      if (at_once) check_oldest(vi, s.seen);
      victims[vi].draining = 1;
      if (s.freed) begin
        last_drain_free[s.line] = s.freed_at;
        victims.delete(vi);
      end
      return 1;
    endfunction

    // the drain engine takes the oldest victim; skip any whose fate is still in flight
    function void check_oldest(int vi, longint now);
      foreach (victims[i]) begin
        if (i == vi || victims[i].draining) continue;
        if (victims[i].serial >= victims[vi].serial) continue;
        if (victims[i].created + 16 >= victims[vi].created) continue;
        if (victims[i].created <= last_stall_cycle) continue;
        if (set_busy(set_index(victims[i].line)) > 0) continue;
        error($sformatf("drain of line %h (victim since %0d) started ahead of older victim %h (since %0d)",
                        victims[vi].line, victims[vi].created, victims[i].line, victims[i].created));
        return;
      end
    endfunction

    function void retry_deferred(longint now);
      for (int i = 0; i < deferred.size(); i++) begin
        if (match_snoop(deferred[i], 0)) begin
          deferred.delete(i);
          i--;
        end
      end
    endfunction

    function void check_deferred(longint now);
      for (int i = 0; i < deferred.size(); i++) begin
        if (set_busy(set_index(deferred[i].line)) == 0) begin
          error($sformatf("back-invalidation of line %h mask %h from entry %0d at cycle %0d matches no victim",
                          deferred[i].line, deferred[i].mask, deferred[i].tag, deferred[i].seen));
          deferred.delete(i);
          i--;
        end
      end
    endfunction

    function void ack_sent(bit [23:0] data);
      acks_in_buffer.push_back(data);
    endfunction

    function void ack_taken(longint now);
      bit [23:0] a;
      bit [4:0] tag;
      bit [2:0] generation;
      bit [3:0] cluster;
      bit dirty;
      bit [10:0] check;
      if (acks_in_buffer.size() == 0) begin
        error("ack credit returned with no acknowledgment in the buffer");
        return;
      end
      a = acks_in_buffer.pop_front();
      acks_taken++;
      tag = a[4:0];
      generation = a[7:5];
      cluster = a[11:8];
      dirty = a[12];
      check = a[23:13];
      if (dirty) count(ACK_DIRTY);
      if (tag < 32 && drain_active[tag] && drain_generation[tag] == generation &&
          drain_line[tag][10:0] == check && drain_remaining[tag][cluster]) begin
        drain_remaining[tag][cluster] = 0;
        if (drain_remaining[tag] == 0) free_drain(now, tag);
      end else begin
        count(ACK_DROPPED);
        ack_error = 1;
        if (!ack_log[0]) ack_log = {a, 1'b1};
      end
    endfunction

    function void free_drain(longint now, bit [4:0] tag);
      int vi;
      drain_active[tag] = 0;
      last_drain_free[drain_line[tag]] = now;
      if (trace) $display("%0d freed entry %0d line %h", now, tag, drain_line[tag]);
      foreach (deferred[i]) begin
        if (deferred[i].tag == tag && !deferred[i].freed) begin
          deferred[i].freed = 1;
          deferred[i].freed_at = now;
          return;
        end
      end
      vi = find_victim(drain_line[tag]);
      if (vi >= 0 && victims[vi].draining) victims.delete(vi);
    endfunction

    // registers

    function bit [31:0] status_word(int credits, bit init_done);
      int n_victims = victim_count();
      int n_draining = draining_count();
      return {7'b0, credits[2:0], 5'd0, n_draining[4:0], n_victims[4:0], 5'(ENTRIES - n_victims - n_draining),
              ack_error, init_done};
    endfunction

    function bit mapped(bit [11:0] address);
      if (address[1:0] != 0) return 0;
      case (address)
        REG_ID, REG_WATERMARK, REG_STATUS, REG_ERR_INJECT, REG_ERR_LOG, REG_ACK_LOG: return 1;
        default: return address >= REG_LOOKUPS && address <= REG_ACK_DIRTY;
      endcase
    endfunction

    function bit writable(bit [11:0] address);
      return mapped(address) && address != REG_ID && address != REG_STATUS;
    endfunction

    function bit [31:0] read_value(bit [11:0] address, int credits);
      if (!mapped(address)) return 0;
      case (address)
        REG_ID: return id_value;
        REG_WATERMARK: return {27'b0, watermark};
        REG_STATUS: return status_word(credits, 1);
        REG_ERR_INJECT: return {15'b0, err_inject};
        REG_ERR_LOG: return {17'b0, err_log};
        REG_ACK_LOG: return {7'b0, ack_log};
        default: return counter[(address - REG_LOOKUPS) >> 2];
      endcase
    endfunction

    function void write_value(bit [11:0] address, bit [31:0] value);
      if (!writable(address)) return;
      case (address)
        REG_WATERMARK: watermark = value[4:0];
        REG_ERR_INJECT: err_inject = value[16:0];
        REG_ERR_LOG: err_log = 0;
        REG_ACK_LOG: begin
          ack_log = 0;
          ack_error = 0;
        end
        default: counter[(address - REG_LOOKUPS) >> 2] = value;
      endcase
    endfunction

    // every line that a cluster holds is tracked with that cluster present, or covered by an uncorrectable way
    function void check_holdings();
      int set;
      int w;
      int vi;
      bit [15:0] covered;
      foreach (clusters.holders[line]) begin
        set = set_index(line);
        if (set_busy(set) > 0) continue;
        covered = 0;
        w = find_way(set, line[45:10]);
        vi = find_victim(line);
        if (w >= 0) covered = way_presence[set][w];
        else if (vi >= 0) covered = victims[vi].presence;
        else if (set_has_error(set, DOUBLE_ERROR)) covered = 16'hFFFF;
        for (int e = 0; e < 32; e++)
          if (drain_active[e] && drain_line[e] == line) covered = covered | drain_remaining[e];
        if ((clusters.holders[line] & ~covered) != 0)
          error($sformatf("clusters %h hold line %h, which is tracked only for %h",
                          clusters.holders[line], line, covered));
      end
    endfunction
  endclass

endpackage
