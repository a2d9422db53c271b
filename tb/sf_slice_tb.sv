module sf_slice_tb;
  import sf_ref_model_pkg::*;

  // ports
  logic clk = 0;
  logic rst_n = 0;
  logic lk_req_valid = 0;
  logic lk_req_ready;
  logic [63:0] lk_req_data = 0;
  logic lk_rsp_valid;
  logic lk_rsp_ready = 0;
  logic [39:0] lk_rsp_data;
  logic snp_req_valid;
  logic [71:0] snp_req_data;
  logic snp_req_crd = 0;
  logic snp_ack_valid = 0;
  logic [23:0] snp_ack_data = 0;
  logic snp_ack_crd;
  logic pclk = 0;
  logic presetn = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  sf_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .lk_req_valid(lk_req_valid),
    .lk_req_ready(lk_req_ready),
    .lk_req_data(lk_req_data),
    .lk_rsp_valid(lk_rsp_valid),
    .lk_rsp_ready(lk_rsp_ready),
    .lk_rsp_data(lk_rsp_data),
    .snp_req_valid(snp_req_valid),
    .snp_req_data(snp_req_data),
    .snp_req_crd(snp_req_crd),
    .snp_ack_valid(snp_ack_valid),
    .snp_ack_data(snp_ack_data),
    .snp_ack_crd(snp_ack_crd),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  sf_ref_model model;

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  real pclk_period_ns = 10.0;
  longint max_cycles = 200000;

  function automatic void read_options();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
  endfunction

  // clocks
  initial begin
    read_options();
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(0.37);
    forever begin
      #(pclk_period_ns / 2.0);
      pclk = ~pclk;
    end
  end

  typedef struct {
    bit [45:0] line;
    bit [2:0] code;
    bit [3:0] cluster;
  } request_t;

  typedef struct {
    bit [71:0] data;
    longint due;
  } message_t;

  typedef struct {
    bit [23:0] data;
    bit [45:0] line;
    longint due;
  } ack_t;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // engine state
  longint cycle = 0;
  request_t requests[$];
  bit presenting = 0;
  request_t presented;
  bit [10:0] presented_id = 0;
  bit [10:0] next_id = 0;
  bit rsp_stalled = 0;
  bit [39:0] stalled_data;
  message_t mesh[$];
  ack_t acks[$];
  int slice_credits = SNOOP_CREDITS;
  int ack_credits = ACK_CREDITS;
  int credits_to_return = 0;
  int extra_credits = 0;
  longint accepted_count = 0;
  longint ack_credits_back[$];
  longint ack_credits_due[$];
  int ack_credit_stalls = 0;
  int ack_credits_low = ACK_CREDITS;
  longint last_snoop_cycle = 0;
  longint last_result_cycle = 0;
  int core_reset_cycles = 0;
  bit init_pending = 1;
  int init_cycles = 0;
  longint ready_cycle = 0;
  longint core_resets = 0;

  // stimulus settings
  bit generating = 0;
  int offer_percent = 100;
  int rsp_ready_percent = 100;
  bit rsp_hold = 0;
  bit mesh_hold = 0;
  int mesh_delay_min = 2;
  int mesh_delay_max = 8;
  int ack_delay_min = 10;
  int ack_delay_max = 60;
  bit ack_hold = 0;
  int ack_credit_lag = 0;
  bit hold_all_acks = 0;
  bit hold_line_acks = 0;
  bit [45:0] held_ack_line;
  int dirty_percent = 30;

  // traffic shape
  bit hot_mode = 0;
  bit [45:0] hot_lines[$];
  int capacity = 384;
  int share_percent = 30;
  int weight_read_shared = 56;
  int weight_read_unique = 12;
  int weight_evict = 24;
  int weight_invalidate = 4;
  int weight_query = 4;
  bit [5:0] slice_bits = 6'h2A;
  bit [7:0] salt = 8'h00;
  int next_set = 0;

  // observations for directed checks
  bit logging = 0;
  outcome_t result_log[$];
  bit [71:0] snoop_log[$];
  longint results_seen = 0;
  longint window_results = 0;
  bit measuring = 0;
  int latency_max = 0;
  int latency_min = 1000;

  // errors outside the model are counted by it too
  function automatic void fail(string message);
    model.error($sformatf("cycle %0d: %s", cycle, message));
  endfunction

  function automatic void clear_traffic();
    requests.delete();
    presenting = 0;
    rsp_stalled = 0;
    mesh.delete();
    acks.delete();
    slice_credits = SNOOP_CREDITS;
    ack_credits = ACK_CREDITS;
    ack_credits_back.delete();
    ack_credits_due.delete();
    credits_to_return = 0;
    model.reset();
  endfunction

  // home node

  function automatic bit [45:0] fresh_line();
    bit [45:0] line = {$urandom, $urandom};
    line[5:0] = slice_bits;
    return line;
  endfunction

  function automatic bit [45:0] make_line(int set, int index);
    bit [35:0] tag = {4'h5, salt, set[9:0], index[13:0]};
    return line_address(tag, set[9:0]);
  endfunction

  function automatic int fresh_set();
    next_set = (next_set + 37) % SETS;
    return next_set;
  endfunction

  // a set of the bank with no line and no error
  function automatic int unused_set(int bank);
    int set;
    for (int i = 0; i < SETS; i++) begin
      set = (fresh_set() & ~3) | bank;
      if (model.valid_ways(set) == 0 && model.error_way(set) < 0 && model.set_busy(set) == 0) return set;
    end
    fail($sformatf("no unused set left in bank %0d", bank));
    return bank;
  endfunction

  function automatic void push_request(bit [45:0] line, bit [2:0] code, int cluster);
    request_t r;
    r.line = line;
    r.code = code;
    r.cluster = cluster[3:0];
    case (effective_opcode(code))
      EVICT: model.clusters.remove(cluster, line);
      INVALIDATE: model.clusters.remove_all(line);
      default: ;
    endcase
    model.clusters.lookup_started(cluster, line);
    requests.push_back(r);
  endfunction

  function automatic bit pick_held(output int cluster, output bit [45:0] line);
    for (int attempt = 0; attempt < 8; attempt++) begin
      cluster = $urandom_range(0, CLUSTERS - 1);
      if (model.clusters.count(cluster) > 0) begin
        line = model.clusters.pick(cluster);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit make_request();
    int total = weight_read_shared + weight_read_unique + weight_evict + weight_invalidate + weight_query;
    int pick = $urandom_range(0, total - 1);
    int cluster = $urandom_range(0, CLUSTERS - 1);
    int other;
    bit [45:0] line;
    bit [2:0] code;

    if (pick < weight_read_shared + weight_read_unique) begin
      code = (pick < weight_read_shared) ? READ_SHARED : READ_UNIQUE;
      if (!hot_mode && model.clusters.count(cluster) >= capacity) begin
        line = model.clusters.pick(cluster);
        if (model.clusters.busy_for(cluster, line)) return 0;
        push_request(line, EVICT, cluster);
        return 1;
      end
      if (hot_mode) line = hot_lines[$urandom_range(0, hot_lines.size() - 1)];
      else if ($urandom_range(0, 99) < share_percent && pick_held(other, line) && !model.clusters.holds(cluster, line)) ;
      else line = fresh_line();
      if (model.clusters.busy_for(cluster, line)) return 0;
      push_request(line, code, cluster);
      return 1;
    end
    pick -= weight_read_shared + weight_read_unique;

    if (pick < weight_evict) begin
      if (!pick_held(cluster, line)) return 0;
      if (model.clusters.busy_for(cluster, line)) return 0;
      push_request(line, EVICT, cluster);
      return 1;
    end
    pick -= weight_evict;

    if (pick < weight_invalidate) begin
      if (hot_mode) line = hot_lines[$urandom_range(0, hot_lines.size() - 1)];
      else if (!pick_held(other, line)) return 0;
      if (model.clusters.busy(line)) return 0;
      push_request(line, INVALIDATE, cluster);
      return 1;
    end

    if (hot_mode) line = hot_lines[$urandom_range(0, hot_lines.size() - 1)];
    else if ($urandom_range(0, 1) == 0 || !pick_held(other, line)) line = fresh_line();
    code = hot_mode ? 3'($urandom_range(4, 7)) : QUERY;
    if (model.clusters.busy_for(cluster, line)) return 0;
    push_request(line, code, cluster);
    return 1;
  endfunction

  function automatic bit [10:0] choose_id();
    while (!model.id_free(next_id)) next_id++;
    return next_id++;
  endfunction

  // mesh stop and clusters

  function automatic void deliver(bit [71:0] message);
    bit [45:0] line = message[45:0];
    bit [15:0] mask = message[61:46];
    ack_t a;
    bit held;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (!mask[c]) continue;
      held = model.clusters.holds(c, line);
      model.clusters.remove(c, line);
      a.data = ack_word(message[66:62], message[69:67], c[3:0], held && ($urandom_range(0, 99) < dirty_percent), line[10:0]);
      a.line = line;
      a.due = (hold_all_acks || (hold_line_acks && line == held_ack_line)) ? NEVER
                                                                            : cycle + $urandom_range(ack_delay_min, ack_delay_max);
      acks.push_back(a);
    end
    credits_to_return++;
  endfunction

  function automatic void queue_ack(bit [23:0] data, longint due);
    ack_t a;
    a.data = data;
    a.line = 0;
    a.due = due;
    acks.push_back(a);
  endfunction

  function automatic void release_acks(bit [45:0] line, longint due);
    foreach (acks[i])
      if (acks[i].line == line && acks[i].due == NEVER) acks[i].due = due;
  endfunction

  // engine

  always @(posedge clk) begin
    outcome_t o;
    bit known;
    bit found;
    int index;
    bit ready;
    bit credit;

    cycle++;
    if (!rst_n) begin
      core_reset_cycles++;
      if (core_reset_cycles == 1) begin
        clear_traffic();
        core_resets++;
      end
      // rst_n asserts asynchronously, so once the slice has run its outputs must be low at the first
      // edge of a reset; at power-up the synchronizer first needs a few edges
      if (core_reset_cycles > 2 || core_resets > 1) begin
        if (lk_req_ready !== 1'b0) fail("lk_req_ready high during rst_n");
        if (lk_rsp_valid !== 1'b0) fail("lk_rsp_valid high during rst_n");
        if (snp_req_valid !== 1'b0) fail("snp_req_valid high during rst_n");
        if (snp_ack_crd !== 1'b0) fail("snp_ack_crd high during rst_n");
      end
      init_pending = 1;
      init_cycles = 0;
      lk_req_valid <= 0;
      lk_rsp_ready <= 0;
      snp_req_crd <= 0;
      snp_ack_valid <= 0;
    end else begin
      core_reset_cycles = 0;

      // initialization after rst_n
      if (init_pending) begin
        init_cycles++;
        if (lk_rsp_valid || snp_req_valid || snp_ack_crd) fail("output activity before the array is initialized");
        if (lk_req_ready) begin
          init_pending = 0;
          ready_cycle = cycle;
          if (init_cycles < INIT_CYCLES || init_cycles > INIT_CYCLES + 12)
            fail($sformatf("lk_req_ready rose %0d cycles after rst_n, expected %0d to %0d", init_cycles, INIT_CYCLES,
                           INIT_CYCLES + 12));
        end
      end

      // credits the slice samples at this edge; one beyond four is ignored
      if (snp_req_crd && slice_credits < SNOOP_CREDITS) slice_credits++;

      // An acknowledgment is taken in the cycle after it arrives, or after the one ahead of it, and
      // its credit comes back in the next cycle. The mesh stop may count the credit later.
      if (snp_ack_crd != (ack_credits_due.size() > 0 && ack_credits_due[0] == cycle))
        fail(snp_ack_crd ? "ack credit returned with no acknowledgment due"
                         : "ack credit not returned in the cycle after its acknowledgment was taken");
      if (ack_credits_due.size() > 0 && ack_credits_due[0] <= cycle) void'(ack_credits_due.pop_front());
      if (snp_ack_crd) begin
        model.ack_taken(cycle);
        ack_credits_back.push_back(cycle + ack_credit_lag);
      end
      while (ack_credits_back.size() > 0 && ack_credits_back[0] <= cycle) begin
        void'(ack_credits_back.pop_front());
        ack_credits++;
      end
      if (ack_credits + ack_credits_back.size() > ACK_CREDITS) fail("more ack credits returned than acknowledgments sent");

      // lookup channel
      if (lk_req_valid && lk_req_ready) begin
        model.accept(cycle, presented_id, presented.line, presented.code, presented.cluster);
        accepted_count++;
        presenting = 0;
      end
      if (rsp_stalled && (!lk_rsp_valid || lk_rsp_data != stalled_data))
        fail("result withdrawn or changed while lk_rsp_ready was low");
      if (lk_rsp_valid && lk_rsp_ready) begin
        model.result(cycle, lk_rsp_data, o, known);
        if (known) begin
          results_seen++;
          last_result_cycle = cycle;
          if (measuring) window_results++;
          if (logging) result_log.push_back(o);
        end
      end
      rsp_stalled = lk_rsp_valid && !lk_rsp_ready;
      stalled_data = lk_rsp_data;

      // back-invalidations
      if (snp_req_valid) begin
        message_t m;
        if (slice_credits == 0) fail("back-invalidation sent with no snoop credit");
        else slice_credits--;
        model.back_invalidation(cycle, snp_req_data);
        m.data = snp_req_data;
        m.due = cycle + $urandom_range(mesh_delay_min, mesh_delay_max);
        mesh.push_back(m);
        snoop_log.push_back(snp_req_data);
        last_snoop_cycle = cycle;
      end

      // next lookup
      if (!presenting) begin
        if (requests.size() == 0 && generating && $urandom_range(0, 99) < offer_percent)
          for (int attempt = 0; attempt < 4 && requests.size() == 0; attempt++) void'(make_request());
        if (requests.size() > 0) begin
          presented = requests.pop_front();
          presented_id = choose_id();
          presenting = 1;
        end
      end
      lk_req_valid <= presenting;
      lk_req_data <= presenting ? request_word(presented_id, presented.cluster, presented.code, presented.line)
                                : {$urandom, $urandom};

      // result ready
      ready = !rsp_hold && ($urandom_range(0, 99) < rsp_ready_percent);
      if (!ready) model.last_stall_cycle = cycle + 1;
      lk_rsp_ready <= ready;

      // mesh stop consumes one message a cycle and returns its credit
      if (!mesh_hold && mesh.size() > 0 && mesh[0].due <= cycle) begin
        message_t m;
        m = mesh.pop_front();
        deliver(m.data);
      end
      credit = 0;
      if (credits_to_return > 0) begin
        credit = 1;
        credits_to_return--;
      end else if (extra_credits > 0) begin
        credit = 1;
        extra_credits--;
      end
      snp_req_crd <= credit;

      // acknowledgments against the mesh stop's ack credits
      found = 0;
      if (ack_credits == 0 && acks.size() > 0 && acks[0].due <= cycle) ack_credit_stalls++;
      if (ack_credits > 0 && !ack_hold) begin
        foreach (acks[i]) begin
          if (acks[i].due <= cycle) begin
            index = i;
            found = 1;
            break;
          end
        end
      end
      if (found) begin
        longint due;
        due = cycle + 3;
        if (ack_credits_due.size() > 0 && ack_credits_due[ack_credits_due.size() - 1] >= due)
          due = ack_credits_due[ack_credits_due.size() - 1] + 1;
        ack_credits_due.push_back(due);
        snp_ack_valid <= 1;
        snp_ack_data <= acks[index].data;
        model.ack_sent(acks[index].data);
        ack_credits--;
        if (ack_credits < ack_credits_low) ack_credits_low = ack_credits;
        acks.delete(index);
      end else begin
        snp_ack_valid <= 0;
        snp_ack_data <= $urandom;
      end

      // watchdogs
      if (model.outstanding > 0 && cycle - last_result_cycle > 30000) begin
        fail("no result for 30000 cycles with lookups in flight");
        finish_run();
      end
      if (cycle % 4096 == 0) model.check_holdings();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("run exceeded %0d cycles", max_cycles));
      finish_run();
    end
  end

  // apb

  int apb_reset_cycles = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_cycles++;
      if (apb_reset_cycles > 2 && (apb_pready || apb_pslverr || apb_prdata != 0))
        fail("APB port active during presetn");
    end else begin
      apb_reset_cycles = 0;
      if (!apb_pready && (apb_prdata != 0 || apb_pslverr)) fail("apb_prdata or apb_pslverr set without apb_pready");
      if (apb_pready && !(apb_psel && apb_penable)) fail("apb_pready outside an access phase");
    end
  end

  // inputs change 1 ns after the pclk edge and outputs are read at the falling edge, so that no
  // scheduling order between the bench and the design at the rising edge can matter
  task automatic apb_setup(input bit write, input bit [11:0] address, input bit [31:0] value);
    @(posedge pclk);
    #1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(posedge pclk);
    #1;
    apb_penable = 1;
  endtask

  task automatic apb_idle();
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = $urandom;
    apb_pwdata = $urandom;
  endtask

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] value,
                            output bit [31:0] data, output bit slverr);
    int waited = 0;
    apb_setup(write, address, value);
    do begin
      @(negedge pclk);
      waited++;
    end while (!apb_pready && waited < 100);
    if (!apb_pready) fail($sformatf("APB access to %h did not complete", address));
    data = apb_prdata;
    slverr = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_idle();
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    bit slverr;
    apb_access(0, address, 0, data, slverr);
    if (slverr) fail($sformatf("read of %h ended with apb_pslverr", address));
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] data;
    bit slverr;
    apb_access(1, address, value, data, slverr);
    if (slverr) fail($sformatf("write of %h ended with apb_pslverr", address));
    model.write_value(address, value);
  endtask

  task automatic reg_expect(input bit [11:0] address, input bit [31:0] expected);
    bit [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  task automatic reg_expect_error(input bit write, input bit [11:0] address, input bit [31:0] value = 32'hFFFF_FFFF);
    bit [31:0] data;
    bit slverr;
    apb_access(write, address, value, data, slverr);
    if (!slverr) fail($sformatf("%s of %h completed without apb_pslverr", write ? "write" : "read", address));
    if (data != 0) fail($sformatf("failed read of %h returned %h", address, data));
  endtask

  task automatic check_registers();
    bit [11:0] address;
    for (int i = 0; i <= 16; i++) begin
      address = 12'(i * 4);
      if (model.mapped(address)) reg_expect(address, model.read_value(address, slice_credits));
    end
  endtask

  // sequencing helpers

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_idle(int limit = 20000);
    int waited = 0;
    @(negedge clk);
    while ((requests.size() > 0 || presenting || model.outstanding > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) fail("lookups did not complete");
  endtask

  function automatic bit settled();
    return requests.size() == 0 && !presenting && model.outstanding == 0 && mesh.size() == 0 && acks.size() == 0 &&
           ack_credits == ACK_CREDITS && slice_credits == SNOOP_CREDITS && credits_to_return == 0 &&
           model.deferred.size() == 0 && model.draining_count() == 0 && !snp_req_crd && !snp_ack_valid &&
           extra_credits == 0;
  endfunction

  task automatic wait_quiet(int limit = 40000);
    int calm = 0;
    int waited = 0;
    while (calm < 40 && waited < limit) begin
      @(negedge clk);
      waited++;
      if (settled() && cycle - last_snoop_cycle > 40) calm++;
      else calm = 0;
    end
    if (calm < 40) begin
      fail($sformatf("slice not quiet: %0d requests, %0d in flight, %0d messages, %0d acks, credits %0d/%0d, %0d draining",
                     requests.size(), model.outstanding, mesh.size(), acks.size(), slice_credits, ack_credits,
                     model.draining_count()));
      return;
    end
    if (model.victim_count() != 0 && model.victim_count() >= model.watermark)
      fail($sformatf("%0d victims at watermark %0d and no drain started", model.victim_count(), model.watermark));
    model.check_holdings();
  endtask

  task automatic lookup(bit [45:0] line, bit [2:0] code, int cluster, output outcome_t o);
    int previous = result_log.size();
    logging = 1;
    @(negedge clk);
    push_request(line, code, cluster);
    wait_idle();
    if (result_log.size() == previous) begin
      fail($sformatf("no result for %s of line %h", opcode_name(code), line));
      o = '{default: 0};
    end else begin
      o = result_log[result_log.size() - 1];
    end
  endtask

  task automatic fill_set(int set, int first, int count, int cluster);
    outcome_t o;
    for (int i = first; i < first + count; i++) lookup(make_line(set, i), READ_SHARED, cluster, o);
  endtask

  task automatic wait_snoops(int count, int limit = 5000);
    int waited = 0;
    while (snoop_log.size() < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (snoop_log.size() < count) fail($sformatf("expected %0d back-invalidations, saw %0d", count, snoop_log.size()));
  endtask

  function automatic void verify(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // resets

  task automatic power_up();
    bit [31:0] id;
    rst_n = 0;
    presetn = 0;
    #(40.3);
    presetn = 1;
    #(3.1);
    rst_n = 1;
    wait_ready();

    // the stepping byte decides whether a corrected row is written back
    reg_read(REG_ID, id);
    if (id[31:8] != ID_VALUE[31:8] || (id[7:0] != 8'h0A && id[7:0] != 8'h0B))
      fail($sformatf("ID reads %h", id));
    model.id_value = id;
    model.scrub_on_read = id[7:0] == 8'h0B;
  endtask

  task automatic wait_ready(int limit = 400);
    int waited = 0;
    while (init_pending && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (init_pending) fail("lk_req_ready never rose after rst_n");
  endtask

  task automatic finish_run();
    model.check_holdings();
    $display("run %s seed %0d: %0d cycles, %0d results, %0d victims, %0d victim hits, %0d back-invalidations, %0d drain waits, %0d space waits, %0d core resets",
             test_name, seed, cycle, results_seen, model.victims_created, model.victim_hits_seen,
             model.back_invalidations, model.drain_waits_seen, model.space_waits_seen, core_resets);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, model.errors);
    $finish;
  endtask

  // runs

  task automatic traffic(int count_cycles);
    generating = 1;
    cycles(count_cycles);
    generating = 0;
  endtask

  function automatic void hot_pool(int sets, int lines_per_set);
    int set;
    hot_lines.delete();
    for (int s = 0; s < sets; s++) begin
      set = fresh_set();
      for (int i = 0; i < lines_per_set; i++) hot_lines.push_back(make_line(set, 1000 + i));
    end
    hot_mode = 1;
  endfunction

  task automatic run_latency();
    outcome_t o;
    int set;
    bit [45:0] line;
    int latencies[$];

    set = fresh_set();
    line = make_line(set, 0);
    lookup(line, READ_SHARED, 1, o);
    latencies.push_back(o.latency);
    lookup(line, READ_SHARED, 2, o);
    latencies.push_back(o.latency);
    lookup(line, READ_UNIQUE, 3, o);
    latencies.push_back(o.latency);
    lookup(line, QUERY, 4, o);
    latencies.push_back(o.latency);
    lookup(line, EVICT, 3, o);
    latencies.push_back(o.latency);

    // one per bank
    for (int b = 0; b < 4; b++) begin
      lookup(make_line(b * 5 + 64, 1), READ_UNIQUE, b, o);
      latencies.push_back(o.latency);
    end

    // a victim hit
    set = fresh_set();
    fill_set(set, 0, 9, 5);
    line = model.victims[model.victims.size() - 1].line;
    lookup(line, READ_SHARED, 6, o);
    verify(o.result.in_victim, "victim lookup did not hit the victim buffer");
    latencies.push_back(o.latency);
    wait_quiet();

    foreach (latencies[i]) begin
      if (latencies[i] > latency_max) latency_max = latencies[i];
      if (latencies[i] != LATENCY) fail($sformatf("lookup %0d gave its result after %0d cycles, expected %0d", i,
                                                   latencies[i], LATENCY));
    end
    $display("FIGURE lookup_latency_cycles %0d", latency_max);
    if (latency_max > 8) fail("lookup latency above 8 cycles");
  endtask

  task automatic run_workload();
    longint start;
    longint window = 6000;
    longint drains;
    int figure;

    hot_mode = 0;
    capacity = 448;
    offer_percent = 100;
    rsp_ready_percent = 100;
    ack_delay_min = 20;
    ack_delay_max = 60;
    mesh_delay_min = 2;
    mesh_delay_max = 6;

    // the clusters fill their share of the slice with reads of new lines
    share_percent = 0;
    weight_evict = 0;
    weight_invalidate = 0;
    weight_query = 0;
    generating = 1;
    start = cycle;
    while (model.clusters.lines_held() < 13 * capacity && cycle - start < 20000) cycles(100);

    // then the mixed traffic runs until victims drain steadily
    share_percent = 30;
    weight_evict = 24;
    weight_invalidate = 4;
    weight_query = 4;
    drains = model.back_invalidations;
    start = cycle;
    while ((model.back_invalidations - drains < 150 || cycle - start < 2000) && cycle - start < 20000) cycles(100);
    verify(model.back_invalidations - drains >= 150, "workload never reached a steady drain");

    window_results = 0;
    measuring = 1;
    start = cycle;
    cycles(window);
    measuring = 0;
    figure = (window_results * 1000) / (cycle - start);
    $display("FIGURE lookups_per_kcycle %0d", figure);
    $display("workload window: %0d results in %0d cycles, %0d back-invalidations, %0d lines held",
             window_results, cycle - start, model.back_invalidations - drains, model.clusters.lines_held());
    if (figure < 750) fail($sformatf("sustained rate %0d lookups per 1000 cycles, below 750", figure));
    generating = 0;
    wait_quiet();
    check_registers();
  endtask

  task automatic run_registers();
    bit [31:0] data;
    bit slverr;
    bit [11:0] unmapped[$] = '{12'h018, 12'h01C, 12'h044, 12'h048, 12'h080, 12'h100, 12'h800, 12'hFFC};
    bit [11:0] unaligned[$] = '{12'h001, 12'h002, 12'h005, 12'h007, 12'h023, 12'h03E};

    // reset values
    check_registers();

    // read-write fields and masks
    reg_write(REG_WATERMARK, 32'hFFFF_FFFF);
    reg_expect(REG_WATERMARK, 32'h1F);
    reg_write(REG_WATERMARK, 32'hFFFF_FFE0);
    reg_expect(REG_WATERMARK, 32'h0);
    reg_write(REG_WATERMARK, 32'h0000_0015);
    reg_expect(REG_WATERMARK, 32'h15);
    reg_write(REG_ERR_INJECT, 32'hFFFF_FFFE);
    reg_expect(REG_ERR_INJECT, 32'h0001_FFFE);
    reg_write(REG_ERR_INJECT, 32'h0000_AAAA);
    reg_expect(REG_ERR_INJECT, 32'h0000_AAAA);
    reg_write(REG_ERR_INJECT, 32'h0);
    for (int i = 0; i < COUNTERS; i++) begin
      reg_write(12'(REG_LOOKUPS + 4 * i), 32'hA5A5_A5A5);
      reg_expect(12'(REG_LOOKUPS + 4 * i), 32'hA5A5_A5A5);
      reg_write(12'(REG_LOOKUPS + 4 * i), 32'h5A5A_5A5A);
      reg_expect(12'(REG_LOOKUPS + 4 * i), 32'h5A5A_5A5A);
    end

    // read-only, unmapped and unaligned
    reg_expect_error(1, REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect_error(1, REG_STATUS, 32'hFFFF_FFFF);
    foreach (unmapped[i]) begin
      reg_expect_error(0, unmapped[i]);
      reg_expect_error(1, unmapped[i], 32'h1234_5678);
    end
    foreach (unaligned[i]) begin
      reg_expect_error(0, unaligned[i]);
      reg_expect_error(1, unaligned[i], 32'h0000_0003);
    end
    check_registers();

    // logs clear on any write
    queue_ack(ack_word(5'd31, 3'd2, 4'd7, 1'b0, 11'h155), cycle + 2);
    queue_ack(ack_word(5'd3, 3'd1, 4'd2, 1'b0, 11'h2AA), cycle + 3);
    wait_quiet();
    check_registers();
    reg_write(REG_ACK_LOG, 32'h0001_2345);
    check_registers();

    // counters load near the top and saturate
    reg_write(REG_LOOKUPS, 32'hFFFF_FFF0);
    reg_write(REG_SET_HITS, 32'hFFFF_FFFE);
    reg_write(REG_VICTIM_HITS, 32'hFFFF_FFFD);
    reg_write(REG_PARKS, 32'hFFFF_FFFF);
    reg_write(REG_DRAINS, 32'hFFFF_FFFE);
    reg_write(REG_ECC_CORRECTED, 32'h0000_0100);
    reg_write(REG_ECC_UNCORRECTABLE, 32'h7FFF_FFFF);
    reg_write(REG_ACK_DROPPED, 32'hFFFF_FFFE);
    reg_write(REG_ACK_DIRTY, 32'hFFFF_FFFC);
    reg_write(REG_WATERMARK, ENTRIES / 4);
    hot_pool(6, 14);
    rsp_ready_percent = 90;
    traffic(3000);
    for (int i = 0; i < 4; i++) queue_ack(ack_word(5'd30, 3'(i), 4'(i), 1'b0, 11'(i)), cycle + 2 + i);
    wait_quiet();
    check_registers();

    // small values count up exactly
    for (int i = 0; i < COUNTERS; i++) reg_write(12'(REG_LOOKUPS + 4 * i), 32'(i * 3));
    traffic(2000);
    wait_quiet();
    check_registers();

    // a write while a lookup completes in nearly every cycle; the bridge's timing is not seen at
    // the ports, so the count is checked against the lookups accepted after the write and those
    // answered since it began
    offer_percent = 100;
    rsp_ready_percent = 100;
    generating = 1;
    cycles(300);
    begin
      longint results_before = results_seen;
      longint accepted_after;
      bit [31:0] value;
      apb_access(1, REG_LOOKUPS, 32'h0100_0000, data, slverr);
      verify(!slverr, "counter write failed");
      accepted_after = accepted_count;
      cycles(200);
      generating = 0;
      wait_quiet();
      reg_read(REG_LOOKUPS, value);
      verify(value >= 32'h0100_0000 + (accepted_count - accepted_after) &&
             value <= 32'h0100_0000 + (results_seen - results_before),
             $sformatf("LOOKUPS reads %h after a write of 01000000 during traffic", value));
      model.counter[LOOKUPS] = value;
    end
    check_registers();
  endtask

  function automatic bit [31:0] inject_word(int way, int bit0, int bit1 = 0, bit double = 0);
    return {15'b0, 6'(bit1), 6'(bit0), 3'(way), double, 1'b1};
  endfunction

  // a shared read by a cluster new to the line writes its set and takes the armed injection
  task automatic inject_by_read(bit [45:0] line, int cluster, bit [31:0] inject);
    outcome_t o;

    reg_write(REG_ERR_INJECT, inject);
    lookup(line, READ_SHARED, cluster, o);
    verify(o.set_written, "injecting lookup did not write its row");
    reg_expect(REG_ERR_INJECT, inject & ~32'h1);
  endtask

  // Double-bit errors are injected first. Every row write re-encodes the corrected way that it reads,
  // so a set holds at most one corrected way, and it must come last. The line of way 0 takes the
  // writes, and a query of way 7 then finds every error at once.
  task automatic log_errors(int bank, bit [31:0] injects[$], int way, bit uncorrectable);
    outcome_t o;
    int set = unused_set(bank);

    fill_set(set, 0, 8, 1);
    foreach (injects[i]) inject_by_read(make_line(set, 0), 2 + i, injects[i]);
    reg_write(REG_ERR_LOG, 0);
    lookup(make_line(set, 7), QUERY, 0, o);
    verify(o.result.tracked && o.result.corrected && !o.result.uncorrectable,
           "query of a set with several errors reported wrongly");
    reg_expect(REG_ERR_LOG, {17'b0, 3'(way), set[9:0], uncorrectable, 1'b1});
  endtask

  task automatic run_ecc();
    outcome_t o;
    int set;
    int results_before;
    int previous;
    bit found;
    bit [45:0] line;
    bit [45:0] victim_line;
    bit [45:0] lines[8];
    bit [5:0] single_bits[$] = '{6'd0, 6'd17, 6'd35, 6'd36, 6'd45, 6'd54, 6'd56, 6'd57, 6'd63};
    bit [31:0] inject;

    set = fresh_set();
    for (int i = 0; i < 4; i++) begin
      lines[i] = make_line(set, i);
      lookup(lines[i], READ_SHARED, i, o);
    end
    wait_quiet();

    // single-bit errors in every field of way 1
    foreach (single_bits[k]) begin
      reg_write(REG_ERR_LOG, 0);
      inject = {15'b0, 6'd0, single_bits[k], 3'd1, 1'b0, 1'b1};
      reg_write(REG_ERR_INJECT, inject);
      reg_expect(REG_ERR_INJECT, inject);
      lookup(lines[0], READ_UNIQUE, 3 + (k % 2), o);
      verify(o.set_written, "injecting lookup did not write its row");
      reg_expect(REG_ERR_INJECT, inject & ~32'h1);
      lookup(lines[1], QUERY, 0, o);
      verify(o.result.corrected && o.result.tracked && o.result.location == 1, "single-bit error not corrected");
      reg_expect(REG_ERR_LOG, {17'b0, 3'd1, set[9:0], 1'b0, 1'b1});
      lookup(lines[2], READ_UNIQUE, 5 + (k % 2), o);
      lookup(lines[1], QUERY, 0, o);
      verify(!o.result.corrected, "corrected error not scrubbed by a row write");
    end
    check_registers();

    // double-bit error in way 1, then writes of the same row by other lines
    reg_write(REG_ERR_LOG, 0);
    reg_write(REG_ECC_UNCORRECTABLE, 32'hFFFF_FFFD);
    inject = {15'b0, 6'd50, 6'd5, 3'd1, 1'b1, 1'b1};
    reg_write(REG_ERR_INJECT, inject);
    lookup(lines[0], READ_SHARED, 14, o);
    lookup(lines[1], QUERY, 0, o);
    verify(o.result.uncorrectable && !o.result.tracked && o.result.presence == 16'hFFFF,
           "double-bit error not reported as uncorrectable");
    reg_expect(REG_ERR_LOG, {17'b0, 3'd1, set[9:0], 1'b1, 1'b1});
    lookup(lines[2], READ_UNIQUE, 3, o);
    lookup(lines[3], READ_SHARED, 6, o);
    lookup(lines[0], EVICT, 14, o);
    lookup(lines[1], QUERY, 2, o);
    verify(o.result.uncorrectable, "uncorrectable way cleaned by a row write");

    // a shared read allocating next to the bad way records every cluster
    lines[4] = make_line(set, 4);
    lookup(lines[4], READ_SHARED, 7, o);
    verify(o.result.uncorrectable && o.result.presence == 16'hFFFF, "allocating miss beside a bad way not flagged");
    lookup(lines[4], READ_UNIQUE, 8, o);
    verify(o.result.tracked && o.result.presence == 16'hFFFF && o.result.state == SHARED,
           "shared allocation beside a bad way did not record every cluster");

    // the damaged line is taken again as unique and then found
    lookup(lines[1], READ_UNIQUE, 5, o);
    verify(o.result.uncorrectable && o.result.presence == 16'hFFFF, "damaged line not reported to all clusters");
    lookup(lines[1], READ_SHARED, 9, o);
    verify(o.result.tracked && !o.result.uncorrectable && o.result.presence == 16'h0020,
           "line reallocated beside its damaged copy reported wrongly");

    // fill the set so that victims are chosen around the bad way
    for (int i = 5; i < 12; i++) lookup(make_line(set, i), READ_SHARED, i, o);
    lookup(lines[1], QUERY, 0, o);
    wait_quiet();
    check_registers();

    // double-bit error in an invalid way, which must never be used
    set = fresh_set();
    lookup(make_line(set, 0), READ_SHARED, 1, o);
    reg_write(REG_ERR_LOG, 0);
    inject = {15'b0, 6'd1, 6'd62, 3'd6, 1'b1, 1'b1};
    reg_write(REG_ERR_INJECT, inject);
    lookup(make_line(set, 0), READ_SHARED, 2, o);
    reg_expect(REG_ERR_LOG, 0);
    for (int i = 1; i < 10; i++) lookup(make_line(set, i), READ_UNIQUE, i, o);
    reg_expect(REG_ERR_LOG, {17'b0, 3'd6, set[9:0], 1'b1, 1'b1});
    for (int i = 1; i < 10; i++) lookup(make_line(set, i), QUERY, 0, o);
    wait_quiet();
    check_registers();

    // single-bit errors in every way of every bank
    for (int bank = 0; bank < 4; bank++) begin
      set = (fresh_set() & ~3) | bank;
      fill_set(set, 0, 8, 1);
      for (int w = 0; w < 8; w++) begin
        line = make_line(set, w);
        lookup(line, READ_SHARED, 1, o);
        reg_write(REG_ERR_LOG, 0);
        inject = {15'b0, 6'd0, 6'((bank * 8 + w) * 5 + 2), 3'(w), 1'b0, 1'b1};
        reg_write(REG_ERR_INJECT, inject);

        // a read hit that changes nothing must leave the injection armed
        lookup(line, READ_SHARED, 1, o);
        verify(!o.set_written, "read hit with nothing to change wrote its set");
        reg_expect(REG_ERR_INJECT, inject);

        lookup(line, READ_SHARED, 2, o);
        lookup(line, QUERY, 0, o);
        verify(o.result.corrected && o.result.location == w,
               $sformatf("single-bit error in bank %0d way %0d not corrected", bank, w));
        reg_expect(REG_ERR_LOG, {17'b0, 3'(w), set[9:0], 1'b0, 1'b1});

        // three more bits of the way, each row write also cleaning the error before it; every bit of
        // every way would take too long in the coverage runs
        for (int k = 1; k < 4; k++) begin
          reg_write(REG_ERR_INJECT, {15'b0, 6'd0, 6'((bank * 8 + w) * 5 + 2 + 16 * k), 3'(w), 1'b0, 1'b1});
          @(negedge clk);
          push_request(line, READ_UNIQUE, 3 + k % 2);
          push_request(line, QUERY, 0);
          wait_idle();
        end
        lookup(line, READ_SHARED, 1, o);
      end
    end
    wait_quiet();
    check_registers();

    // victim choice when every usable way has its NRU bit set, because the only clear one has
    // become uncorrectable
    for (int bank = 0; bank < 4; bank++) begin
      for (int bad = 1; bad < 7; bad++) begin
        set = (fresh_set() & ~3) | bank;
        fill_set(set, 0, 8, 1);
        for (int w = 0; w < 8; w++)
          if (w != bad) lookup(make_line(set, w), READ_SHARED, 2, o);
        reg_write(REG_ERR_INJECT, {15'b0, 6'd9, 6'd30, 3'(bad), 1'b1, 1'b1});
        lookup(make_line(set, 0), READ_SHARED, 3, o);
        victim_line = model.next_victim_line(set);
        verify(victim_line == make_line(set, 0), "set not prepared with every usable way recently used");
        lookup(make_line(set, 8), READ_SHARED, 4, o);
        lookup(victim_line, QUERY, 0, o);
        verify(o.result.in_victim, $sformatf("bank %0d with way %0d uncorrectable did not push out way 0", bank, bad));
      end
    end
    wait_quiet();
    check_registers();

    // a lookup parked on a draining line beside an uncorrectable way counts the error once; the
    // counter saturated earlier in the run, so it restarts from zero
    verify(model.find_victim(victim_line) >= 0, "last victim already drained");
    reg_write(REG_ECC_UNCORRECTABLE, 0);
    hold_line_acks = 1;
    held_ack_line = victim_line;
    reg_write(REG_WATERMARK, 0);
    for (int waited = 0; !model.last_drain.exists(victim_line) && waited < 3000; waited++) cycles(1);
    verify(model.last_drain.exists(victim_line), "last victim not drained at watermark zero");
    results_before = result_log.size();
    logging = 1;
    @(negedge clk);
    push_request(victim_line, QUERY, 0);
    cycles(60);
    release_acks(victim_line, cycle + 5);
    hold_line_acks = 0;
    wait_idle();
    verify(result_log.size() > results_before, "no result for the parked lookup");
    o = result_log[result_log.size() - 1];
    verify(o.result.drain_wait && o.result.uncorrectable, "parked lookup beside an uncorrectable way reported wrongly");
    reg_write(REG_WATERMARK, WATERMARK_RESET);
    wait_quiet();
    check_registers();

    // Reads that allocate in a set of each bank with every way bad find neither a free nor a victim
    // way. An entry taken anyway shows only in STATUS, because the bad way that the line would replace
    // is written back as it was read. The watermark is held high so that no drain frees such an entry.
    reg_write(REG_WATERMARK, 16);
    for (int bank = 0; bank < 4; bank++) begin
      set = unused_set(bank);
      for (int w = 0; w < 8; w++) begin
        reg_write(REG_ERR_INJECT, {15'b0, 6'(w * 5 + 33), 6'(w * 5 + 1), 3'(w), 1'b1, 1'b1});
        lookup(make_line(set, w), READ_SHARED, w, o);
        verify(o.set_written && model.way_error[set][w] == DOUBLE_ERROR, $sformatf("way %0d not made uncorrectable", w));
      end
      lookup(make_line(set, 8), READ_SHARED, 8, o);
      verify(o.result.uncorrectable && !o.result.tracked && o.result.presence == 16'hFFFF,
             $sformatf("shared read in bank %0d with every way bad reported wrongly", bank));
      lookup(make_line(set, 9), READ_UNIQUE, 9, o);
      verify(o.result.uncorrectable && !o.result.tracked && o.result.presence == 16'hFFFF,
             $sformatf("unique read in bank %0d with every way bad reported wrongly", bank));
      wait_quiet();
      reg_expect(REG_STATUS, model.read_value(REG_STATUS, slice_credits));
    end

    // a read of a victim whose set has no usable way leaves it in its entry; the victim is made first,
    // because an injection needs a row write and a set with every way bad is never written
    reg_write(REG_WATERMARK, 16);
    set = fresh_set();
    fill_set(set, 0, 8, 1);
    victim_line = model.next_victim_line(set);
    lookup(make_line(set, 8), READ_SHARED, 1, o);
    verify(model.find_victim(victim_line) >= 0, "no victim made in the set to be damaged");
    for (int w = 0; w < 8; w++) begin
      reg_write(REG_ERR_INJECT, {15'b0, 6'd9, 6'(w * 7 + 3), 3'(w), 1'b1, 1'b1});
      lookup(line_address(model.way_tag[set][w], set[9:0]), READ_UNIQUE, 2 + w % 2, o);
      verify(o.set_written && model.way_error[set][w] == DOUBLE_ERROR, $sformatf("way %0d not made uncorrectable", w));
    end
    for (int i = 0; i < 10; i++) begin
      line = make_line(set, i);
      if (line == victim_line) continue;
      lookup(line, QUERY, 0, o);
      verify(o.result.uncorrectable && !o.result.tracked && o.result.presence == 16'hFFFF,
             $sformatf("line %0d of a set with every way bad not reported as uncorrectable", i));
    end

    // the read's result is held while the watermark asks for a drain
    results_before = result_log.size();
    previous = snoop_log.size();
    logging = 1;
    rsp_hold = 1;
    @(negedge clk);
    push_request(victim_line, READ_SHARED, 9);
    cycles(30);
    reg_write(REG_WATERMARK, 1);
    cycles(300);
    for (int i = previous; i < snoop_log.size(); i++)
      verify(snoop_log[i][45:0] != victim_line, "back-invalidation of a victim left ahead of a read result of its line");
    verify(result_log.size() == results_before, "read result left while lk_rsp_ready was low");
    previous = snoop_log.size();
    rsp_hold = 0;
    wait_idle();
    o = result_log[result_log.size() - 1];
    verify(o.lookup.line == victim_line && o.result.in_victim && o.result.presence == 16'h0002,
           "read of a victim in a set with no usable way reported wrongly");
    verify(model.find_victim(victim_line) >= 0, "victim left its entry on a read with no usable way");
    wait_quiet();
    found = 0;
    for (int i = previous; i < snoop_log.size(); i++)
      if (snoop_log[i][45:0] == victim_line) begin
        found = 1;
        verify(snoop_log[i][61:46] == 16'h0202, $sformatf("victim drained with mask %h, expected 0202", snoop_log[i][61:46]));
      end
    verify(found, "victim kept in its entry was never drained");
    reg_write(REG_WATERMARK, WATERMARK_RESET);
    wait_quiet();
    check_registers();

    // ERR_LOG names the lowest uncorrectable way of the set, else the lowest corrected way
    log_errors(0, '{inject_word(5, 29, 38, 1), inject_word(4, 0)}, 5, 1);
    log_errors(1, '{inject_word(2, 7, 50, 1), inject_word(6, 21)}, 2, 1);
    log_errors(2, '{inject_word(6, 12, 44, 1), inject_word(3, 1, 63, 1), inject_word(1, 33)}, 3, 1);
    log_errors(3, '{inject_word(5, 45)}, 5, 0);
    wait_quiet();
    check_registers();
  endtask

  task automatic run_backpressure();
    outcome_t o;
    int set;
    int previous;
    int results_before;
    bit [45:0] victim_line;
    bit [45:0] other_line;

    // no back-invalidation overtakes a result queued when its line became a victim
    reg_write(REG_WATERMARK, 1);
    set = fresh_set();
    fill_set(set, 0, 8, 1);
    wait_quiet();
    previous = snoop_log.size();
    rsp_hold = 1;
    cycles(2);
    push_request(make_line(set, 0), READ_SHARED, 2);
    for (int i = 8; i < 16; i++) push_request(make_line(set, i), READ_SHARED, 3);
    cycles(400);
    verify(snoop_log.size() == previous, "back-invalidation left while results queued previous it were held");
    rsp_hold = 0;
    wait_quiet();
    verify(snoop_log.size() >= previous + 8, "victims did not drain after the results left");

    // a queued QUERY result does not hold back the drain of its line, only READ results do
    set = fresh_set();
    for (int i = 0; i < 8; i++) lookup(make_line(set, i), READ_SHARED, 0, o);
    wait_quiet();
    victim_line = model.next_victim_line(set);
    other_line = make_line(fresh_set(), 0);
    previous = snoop_log.size();
    results_before = result_log.size();
    logging = 1;
    rsp_hold = 1;
    @(negedge clk);
    push_request(other_line, QUERY, 4);
    push_request(make_line(set, 8), READ_SHARED, 0);
    push_request(victim_line, QUERY, 5);
    cycles(40);
    verify(snoop_log.size() == previous, "back-invalidation left while a result queued ahead of its victim was held");
    rsp_hold = 0;
    @(negedge clk);
    rsp_hold = 1;
    for (int waited = 0; snoop_log.size() == previous && waited < 200; waited++) cycles(1);
    verify(result_log.size() == results_before + 1 && result_log[results_before].lookup.line == other_line,
           "more than the first queued result left in one cycle of lk_rsp_ready");
    verify(snoop_log.size() > previous && snoop_log[previous][45:0] == victim_line && snoop_log[previous][61:46] == 16'h0001,
           "victim not drained once the result queued ahead of it had left");
    verify(model.outstanding == 2, "read and query results not both still queued during the drain");
    rsp_hold = 0;
    wait_idle();
    o = result_log[result_log.size() - 1];
    verify(o.lookup.line == victim_line && o.result.in_victim, "query of a victim reported wrongly");
    wait_quiet();
    reg_write(REG_WATERMARK, WATERMARK_RESET);

    // random stalls
    hot_pool(8, 16);
    for (int phase = 0; phase < 4; phase++) begin
      rsp_ready_percent = 30 + 20 * phase;
      traffic(1500);
      rsp_hold = 1;
      generating = 1;
      cycles(80);
      rsp_hold = 0;
    end
    generating = 0;
    rsp_ready_percent = 100;
    wait_quiet();
    check_registers();
  endtask

  task automatic run_credits();
    bit [31:0] status;
    int previous;

    // credits returned beyond four are ignored
    extra_credits = 3;
    cycles(20);
    reg_expect(REG_STATUS, model.read_value(REG_STATUS, slice_credits));

    hot_pool(12, 14);
    reg_write(REG_WATERMARK, ENTRIES / 3);
    traffic(1500);

    // the mesh stop withholds every credit
    mesh_hold = 1;
    previous = snoop_log.size();
    traffic(2500);
    generating = 1;
    verify(snoop_log.size() - previous <= SNOOP_CREDITS, "more back-invalidations than credits");
    reg_read(REG_STATUS, status);
    verify(status[24:22] == 0, $sformatf("STATUS shows %0d snoop credits while all are spent", status[24:22]));
    verify(status[16:12] > 0, "no entry draining while the snoop credits are spent");
    mesh_hold = 0;
    traffic(1500);

    // slow credit return
    mesh_delay_min = 20;
    mesh_delay_max = 50;
    traffic(2500);
    mesh_delay_min = 2;
    mesh_delay_max = 8;

    // ack burst against a mesh stop that counts returned credits late
    // At one acknowledgment a cycle the slice returns a credit before the fourth is spent, so only
    // a late count, as through registers in the mesh, runs the mesh stop out of ack credits.
    ack_hold = 1;
    traffic(1200);
    ack_credit_stalls = 0;
    ack_credits_low = ACK_CREDITS;
    ack_credit_lag = 150;
    ack_hold = 0;
    generating = 1;
    for (int waited = 0; ack_credit_stalls == 0 && waited < 100; waited++) @(negedge clk);
    verify(ack_credit_stalls > 0, "ack burst never left the mesh stop without an ack credit");

    // the drains wait while no acknowledgment can be sent
    reg_read(REG_STATUS, status);
    verify(ack_credits == 0 && ack_credits_back.size() == ACK_CREDITS, "ack credits not all spent during the wait");
    verify(status[16:12] > 0, "no entry draining while the acknowledgments wait for credits");

    // a second burst with a shorter lag runs out of credits every few cycles
    generating = 0;
    wait_quiet();
    ack_credit_lag = 5;
    ack_hold = 1;
    traffic(800);
    ack_credit_stalls = 0;
    ack_credits_low = ACK_CREDITS;
    ack_hold = 0;
    wait_quiet();
    $display("ack burst: %0d ack credits left at the lowest, %0d cycles waiting for one", ack_credits_low,
             ack_credit_stalls);
    verify(ack_credits_low == 0 && ack_credit_stalls > 0, "ack burst did not keep running out of ack credits");
    ack_credit_lag = 0;
    check_registers();
  endtask

  task automatic run_victim_full();
    outcome_t o;
    int sets[8];
    bit [45:0] expected_lines[$];
    bit [31:0] status;
    int base;
    int parked;
    int first;

    // a full buffer that drains only for parked lookups
    reg_write(REG_WATERMARK, 31);
    for (int s = 0; s < 8; s++) begin
      sets[s] = fresh_set();
      fill_set(sets[s], 0, 8, s);
    end
    for (int v = 0; v < ENTRIES; v++) lookup(make_line(sets[v / 8], 8 + v % 8), READ_SHARED, v / 8, o);
    wait_quiet();
    verify(model.victim_count() == ENTRIES, $sformatf("%0d victims, expected a full buffer", model.victim_count()));
    check_registers();
    foreach (model.victims[i]) expected_lines.push_back(model.victims[i].line);

    // oldest parked lookups take the freed entries in order
    ack_delay_min = 200;
    ack_delay_max = 260;
    base = snoop_log.size();
    parked = model.space_waits_seen;
    first = result_log.size();
    logging = 1;
    for (int k = 0; k < 5; k++) begin
      @(negedge clk);
      push_request(make_line(sets[3 + k], 20 + k), READ_SHARED, 9);
      cycles(3);
    end
    cycles(150);
    reg_read(REG_STATUS, status);
    verify(status[21:17] == 5, $sformatf("STATUS shows %0d lookups parked for space, expected 5", status[21:17]));
    verify(status[16:12] == 5, $sformatf("STATUS shows %0d draining entries, expected 5", status[16:12]));
    verify(status[6:2] == 0, "STATUS shows free entries while lookups wait for space");
    ack_delay_min = 10;
    ack_delay_max = 40;
    wait_idle();
    for (int i = first; i < result_log.size(); i++) begin
      verify(result_log[i].result.space_wait, "lookup needing an entry did not wait for space");
      if (i > first)
        verify(result_log[i].lookup.serial > result_log[i - 1].lookup.serial, "parked lookups completed out of age order");
    end
    wait_quiet();
    verify(model.space_waits_seen - parked == 5, "not every lookup parked for space");
    verify(snoop_log.size() - base == 5, $sformatf("%0d drains for 5 parked lookups", snoop_log.size() - base));
    for (int i = base; i < snoop_log.size() && i - base < expected_lines.size(); i++)
      verify(snoop_log[i][45:0] == expected_lines[i - base], "drain did not take the oldest victim");

    // a lookup parked for a drain that then needs space
    for (int k = 0; model.occupied() < ENTRIES && k < ENTRIES; k++)
      lookup(make_line(sets[3 + k % 5], 60 + k), READ_SHARED, 13, o);
    wait_quiet();
    base = snoop_log.size();
    ack_delay_min = 100;
    ack_delay_max = 120;
    push_request(make_line(sets[4], 40), READ_SHARED, 10);
    wait_snoops(base + 1);
    cycles(20);
    first = result_log.size();
    push_request(snoop_log[base][45:0], READ_SHARED, 11);
    cycles(30);
    push_request(make_line(sets[6], 41), READ_UNIQUE, 12);
    wait_idle();
    for (int i = first; i < result_log.size(); i++)
      if (result_log[i].lookup.cluster == 11)
        verify(result_log[i].result.drain_wait, "lookup of a draining line did not wait for the drain");
    ack_delay_min = 10;
    ack_delay_max = 60;
    wait_quiet();
    check_registers();

    // sustained misses against a full buffer
    reg_write(REG_WATERMARK, ENTRIES - 2);
    hot_pool(16, 12);
    traffic(3000);
    wait_quiet();
    check_registers();
  endtask

  // a victim in every entry, all draining with their acknowledgments held
  task automatic drain_full_buffer(output bit [45:0] lines[ENTRIES]);
    int sets[ENTRIES];
    bit drained[ENTRIES];
    bit [4:0] tag;
    int base;

    verify(model.occupied() == 0, "victim buffer not empty before it is filled");
    reg_write(REG_WATERMARK, 31);
    @(negedge clk);
    for (int v = 0; v < ENTRIES; v++) begin
      sets[v] = fresh_set();
      for (int i = 0; i < 8; i++) push_request(make_line(sets[v], i), READ_SHARED, v);
    end
    for (int v = 0; v < ENTRIES; v++) push_request(make_line(sets[v], 8), READ_SHARED, v);
    wait_idle();
    verify(model.victim_count() == ENTRIES, $sformatf("%0d victims, expected a full buffer", model.victim_count()));

    hold_all_acks = 1;
    base = snoop_log.size();
    reg_write(REG_WATERMARK, 0);
    wait_snoops(base + ENTRIES);
    drained = '{default: 0};
    for (int i = base; i < snoop_log.size(); i++) begin
      tag = snoop_log[i][66:62];
      if (tag < ENTRIES) begin
        drained[tag] = 1;
        lines[tag] = snoop_log[i][45:0];
      end
    end
    foreach (drained[e]) verify(drained[e], $sformatf("entry %0d not drained", e));
  endtask

  // A lookup parked on a draining entry is granted in the cycle after the ack credit of the
  // acknowledgment that frees the entry, so its result comes exactly LATENCY cycles after it.
  task automatic park_on_draining_entries(bit together);
    bit [45:0] lines[ENTRIES];
    bit [2:0] codes[5] = '{QUERY, INVALIDATE, 3'd5, 3'd6, 3'd7};
    outcome_t o;
    int start;
    int entry;
    longint freed;

    drain_full_buffer(lines);
    logging = 1;
    start = result_log.size();
    // sixteen at once, intake entry j on victim entry 15 - j, freed in a shuffled order
    if (together) begin
      @(negedge clk);
      for (int j = 0; j < ENTRIES; j++) push_request(lines[ENTRIES - 1 - j], codes[j % 5], j);
      cycles(40);
      verify(result_log.size() == start, "lookup of a draining line answered before any acknowledgment");
    end

    for (int k = 0; k < ENTRIES; k++) begin
      entry = together ? (7 * k + 3) % ENTRIES : k;
      // one at a time in intake entry 0, which its predecessor leaves a cycle after its result
      if (!together) begin
        cycles(4);
        push_request(lines[entry], codes[k % 5], k);
        cycles(12 + k % 7);
      end
      verify(result_log.size() == start, $sformatf("result while entry %0d still drains", entry));
      release_acks(lines[entry], cycle + 1);
      for (int waited = 0; result_log.size() == start && waited < 100; waited++) @(negedge clk);
      if (result_log.size() == start) begin
        fail($sformatf("lookup parked on entry %0d not answered after the entry was freed", entry));
        break;
      end
      o = result_log[start];
      start++;
      freed = model.last_drain_free.exists(lines[entry]) ? model.last_drain_free[lines[entry]] : 0;
      verify(o.lookup.line == lines[entry] && o.result.drain_wait && !o.result.tracked,
             $sformatf("freeing entry %0d answered line %h, expected the miss of line %h after a drain wait", entry,
                       o.lookup.line, lines[entry]));
      verify(o.lookup.accepted + o.latency == freed + LATENCY,
             $sformatf("lookup parked on entry %0d answered %0d cycles after the ack credit that freed it, expected %0d",
                       entry, o.lookup.accepted + o.latency - freed, LATENCY));
    end

    // each lookup parked exactly once, which PARKS shows
    hold_all_acks = 0;
    foreach (lines[e]) release_acks(lines[e], cycle + 1);
    wait_quiet();
    check_registers();
  endtask

  task automatic run_drain();
    outcome_t o;
    int sets[6];
    bit [45:0] victim_lines[6];
    bit [71:0] first;
    bit [4:0] tag;
    bit [2:0] generation;
    bit [3:0] cluster;
    int base;
    int start;
    int waits[2];
    bit [24:0] logged;
    bit [4:0] idle_tag;

    reg_write(REG_WATERMARK, 4);
    for (int s = 0; s < 6; s++) begin
      sets[s] = fresh_set();
      fill_set(sets[s], 0, 8, s + 1);
    end
    wait_quiet();
    base = snoop_log.size();

    // three victims stay below the watermark
    for (int s = 0; s < 3; s++) begin
      victim_lines[s] = model.next_victim_line(sets[s]);
      lookup(make_line(sets[s], 8), READ_SHARED, s + 1, o);
      cycles(100);
    end
    verify(snoop_log.size() == base, "drain started below the watermark");

    // the fourth crosses it and starts exactly one drain, of the oldest
    hold_line_acks = 1;
    held_ack_line = victim_lines[0];
    victim_lines[3] = model.next_victim_line(sets[3]);
    lookup(make_line(sets[3], 8), READ_SHARED, 4, o);
    cycles(300);
    verify(snoop_log.size() == base + 1, $sformatf("%0d drains after one watermark crossing", snoop_log.size() - base));
    if (snoop_log.size() > base) verify(snoop_log[base][45:0] == victim_lines[0], "first drain not on the oldest victim");
    first = snoop_log[base];
    reg_expect(REG_STATUS, {7'b0, 3'd4, 5'd0, 5'd1, 5'd3, 5'(ENTRIES - 4), 1'b0, 1'b1});

    // a recent victim still swaps back
    lookup(victim_lines[2], READ_SHARED, 9, o);
    verify(o.result.in_victim && !o.result.drain_wait, "victim not swapped back after a crossing");
    cycles(200);
    verify(snoop_log.size() == base + 1, "swap back started a drain");

    // the next crossing starts the next oldest
    lookup(make_line(sets[4], 8), READ_SHARED, 5, o);
    cycles(200);
    verify(snoop_log.size() == base + 2, "second crossing did not start exactly one drain");
    if (snoop_log.size() > base + 1)
      verify(snoop_log[base + 1][45:0] == victim_lines[1], "second drain not on the oldest victim");

    // acknowledgments that are not pending are dropped
    tag = first[66:62];
    generation = first[69:67];
    cluster = 0;
    while (first[46 + cluster]) cluster++;
    idle_tag = 0;
    while (model.drain_active[idle_tag]) idle_tag++;
    queue_ack(ack_word(idle_tag, generation, 4'd1, 1'b0, first[10:0]), cycle + 1);
    queue_ack(ack_word(tag, generation + 3'd1, 4'd1, 1'b0, first[10:0]), cycle + 2);
    queue_ack(ack_word(tag, generation, 4'd1, 1'b0, first[10:0] ^ 11'h400), cycle + 3);
    queue_ack(ack_word(tag, generation, cluster, 1'b0, first[10:0]), cycle + 4);
    // the last differs from a pending acknowledgment only in tag bit 4, which no entry has
    queue_ack(ack_word(tag | 5'd16, generation, 4'd1, 1'b0, first[10:0]), cycle + 5);
    cycles(60);
    logged = {ack_word(idle_tag, generation, 4'd1, 1'b0, first[10:0]), 1'b1};
    reg_expect(REG_ACK_LOG, {7'b0, logged});
    reg_expect(REG_ACK_DROPPED, 5);
    cycles(100);
    reg_expect(REG_STATUS, model.read_value(REG_STATUS, slice_credits));
    release_acks(victim_lines[0], cycle + 5);
    hold_line_acks = 0;
    wait_quiet();

    // the answered drain's acknowledgment again
    queue_ack(ack_word(tag, generation, 4'd1, 1'b0, first[10:0]), cycle + 1);
    wait_quiet();
    check_registers();
    reg_write(REG_ACK_LOG, 32'hFFFF_FFFF);
    check_registers();

    // a park and a free in one cycle, and an acknowledgment and a lookup on one entry in one cycle,
    // swept across the pipeline
    reg_write(REG_WATERMARK, 1);
    waits = '{0, 0};
    for (int offset = -10; offset <= 0; offset++) begin
      int set = fresh_set();
      bit [45:0] line = make_line(set, 0);
      fill_set(set, 0, 8, 1);
      hold_line_acks = 1;
      held_ack_line = line;
      base = snoop_log.size();
      lookup(make_line(set, 8), READ_SHARED, 1, o);
      wait_snoops(base + 1);
      cycles(20);
      @(negedge clk);
      release_acks(line, cycle + 10);
      cycles(9 + offset);
      logging = 1;
      start = result_log.size();
      push_request(line, READ_SHARED, 2);
      wait_idle();
      hold_line_acks = 0;
      if (result_log.size() > start) begin
        o = result_log[result_log.size() - 1];
        waits[o.result.drain_wait]++;
        if (o.result.drain_wait)
          verify(cycle - model.last_drain_free[line] < 40, "parked lookup not completed promptly after its entry was freed");
      end
      wait_quiet();
    end
    verify(waits[0] > 0 && waits[1] > 0, $sformatf("sweep did not straddle the free: %0d parked, %0d not", waits[1], waits[0]));

    // watermark zero drains every victim
    reg_write(REG_WATERMARK, 0);
    hot_pool(10, 12);
    traffic(2500);
    wait_quiet();
    verify(model.victim_count() == 0, "victims left with the watermark at zero");
    check_registers();

    // parked lookups released by their own entry's free, alone and sixteen at once
    park_on_draining_entries(0);
    park_on_draining_entries(1);
    reg_write(REG_WATERMARK, ENTRIES / 2);
    traffic(2000);
    wait_quiet();
    check_registers();
  endtask

  task automatic run_reset_core();
    bit [31:0] data;
    bit slverr;
    bit [45:0] line;
    outcome_t o;
    int member;
    int stale;
    longint done;

    for (int round = 0; round < 2; round++) begin
      reg_write(REG_WATERMARK, 5 + round);
      reg_write(REG_ERR_INJECT, 32'h0000_0C21);
      reg_write(REG_LOOKUPS, 32'h0000_1000);
      hot_pool(10, 14);
      rsp_ready_percent = round ? 50 : 100;
      ack_delay_min = 40;
      ack_delay_max = 120;
      traffic(1500 + 700 * round);
      if (round == 1) mesh_hold = 1;
      generating = 1;
      cycles(200);
      verify(model.outstanding > 0 && model.occupied() > 0, "no traffic in flight at the reset");

      // rst_n alone, in mid-traffic; the first round cuts an ack credit that is being returned
      if (round == 0) begin
        for (int waited = 0; !snp_ack_crd && waited < 500; waited++) @(negedge clk);
        verify(snp_ack_crd, "no ack credit returned in the cycle of the reset");
      end
      #(0.31);
      rst_n = 0;
      generating = 0;
      mesh_hold = 0;
      rsp_ready_percent = 100;
      cycles(30);
      apb_access(0, REG_WATERMARK, 0, data, slverr);
      verify(slverr && data == 0, "APB read during rst_n did not end with apb_pslverr");
      apb_access(1, REG_WATERMARK, 3, data, slverr);
      verify(slverr, "APB write during rst_n did not end with apb_pslverr");
      apb_access(0, REG_ID, 0, data, slverr);
      verify(slverr && data == 0, "ID read during rst_n did not end with apb_pslverr");
      cycles(20);
      #(0.43);
      rst_n = 1;

      // a lookup waits for the first cycle after initialization
      line = make_line(fresh_set(), 0);
      @(negedge clk);
      logging = 1;
      push_request(line, READ_UNIQUE, 3);

      // registers answer during the initialization
      repeat (5) @(posedge pclk);
      apb_access(0, REG_STATUS, 0, data, slverr);
      done = cycle;
      verify(!slverr, "STATUS read during the array initialization ended with apb_pslverr");
      if (init_pending || done + 4 < ready_cycle)
        verify(data == {7'b0, 3'd4, 5'd0, 5'd0, 5'd0, 5'(ENTRIES), 1'b0, 1'b0},
               $sformatf("STATUS reads %h during the initialization", data));

      wait_ready();
      wait_idle();
      o = result_log[result_log.size() - 1];
      verify(o.lookup.line == line && o.lookup.accepted == ready_cycle,
             "lookup not accepted in the first cycle after initialization");

      // registers and victim buffer start clean
      reg_expect(REG_STATUS, {7'b0, 3'd4, 5'd0, 5'd0, 5'd0, 5'(ENTRIES), 1'b0, 1'b1});
      check_registers();

      // drains and acknowledgments work after it, and acknowledgments of old drains are dropped
      ack_delay_min = 10;
      ack_delay_max = 60;
      ack_hold = 1;
      traffic(1500);
      generating = 1;
      stale = 0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (!model.drain_active[e]) continue;
        member = 0;
        while (!model.drain_remaining[e][member]) member++;
        queue_ack(ack_word(5'(e), model.drain_generation[e], 4'(member), 1'b0, model.drain_line[e][10:0] ^ 11'h2C5),
                  cycle + 1);
        queue_ack(ack_word(5'(e), model.drain_generation[e] - 3'd1, 4'(member), 1'b0, model.drain_line[e][10:0]),
                  cycle + 1);
        stale = 2;
        break;
      end
      verify(stale > 0, "no drain in progress to receive stale acknowledgments");
      ack_hold = 0;
      generating = 0;
      wait_quiet();
      verify(model.back_invalidations > 0, "no drain after rst_n");
      check_registers();
    end
  endtask

  task automatic run_reset_apb();
    bit [31:0] data;
    bit slverr;
    longint previous;

    reg_write(REG_WATERMARK, 7);
    hot_pool(8, 14);
    generating = 1;
    cycles(500);

    // presetn during the setup phase of a write, which never reaches the core
    @(posedge pclk);
    #1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = REG_WATERMARK;
    apb_pwdata = 32'(ENTRIES - 3);
    #(2.3);
    presetn = 0;
    apb_idle();

    // an access during presetn is not taken
    previous = results_seen;
    apb_setup(0, REG_ID, 0);
    repeat (6) begin
      @(negedge pclk);
      verify(!apb_pready, "APB access completed during presetn");
    end
    apb_idle();
    verify(results_seen > previous, "lookups stalled during presetn");
    @(negedge pclk);
    #(1.1);
    presetn = 1;

    // access in the first pclk cycle after release
    apb_access(0, REG_WATERMARK, 0, data, slverr);
    verify(!slverr && data == 7, $sformatf("WATERMARK reads %0d after presetn, expected 7", data));
    reg_write(REG_WATERMARK, 9);
    reg_expect(REG_WATERMARK, 9);

    // presetn in the access phase of a read
    apb_setup(0, REG_STATUS, 0);
    @(posedge pclk);
    #(3.7);
    presetn = 0;
    apb_idle();
    repeat (3) @(posedge pclk);
    #(4.9);
    presetn = 1;
    apb_access(1, REG_WATERMARK, 11, data, slverr);
    verify(!slverr, "write in the first cycle after presetn failed");
    model.write_value(REG_WATERMARK, 11);
    reg_expect(REG_WATERMARK, 11);

    // presetn in the access phase of a write, which may already have reached the core
    apb_setup(1, REG_WATERMARK, ENTRIES - 1);
    @(posedge pclk);
    #(3.7);
    presetn = 0;
    apb_idle();
    repeat (3) @(posedge pclk);
    #(4.9);
    presetn = 1;
    reg_read(REG_WATERMARK, data);
    verify(data == 11 || data == ENTRIES - 1, $sformatf("write cut short by presetn left WATERMARK at %0d", data));
    model.write_value(REG_WATERMARK, data);

    // presetn pulses while lookups run
    for (int i = 0; i < 6; i++) begin
      cycles($urandom_range(50, 300));
      #(0.7 * i);
      presetn = 0;
      cycles($urandom_range(25, 60));
      #(0.9);
      presetn = 1;
      reg_expect(REG_ID, model.id_value);
    end

    // accesses during rst_n
    generating = 0;
    wait_quiet();
    #(0.2);
    rst_n = 0;
    cycles(25);
    apb_access(0, REG_STATUS, 0, data, slverr);
    verify(slverr && data == 0, "STATUS read during rst_n did not end with apb_pslverr");
    apb_access(1, REG_WATERMARK, 2, data, slverr);
    verify(slverr, "write during rst_n did not end with apb_pslverr");
    #(0.6);
    rst_n = 1;
    wait_ready();
    check_registers();
    generating = 1;
    traffic(800);
    wait_quiet();
    check_registers();
  endtask

  task automatic run_random();
    hot_pool($urandom_range(4, 16), $urandom_range(10, 20));
    reg_write(REG_WATERMARK, $urandom_range(2, ENTRIES * 5 / 6));
    for (int phase = 0; phase < 10; phase++) begin
      offer_percent = $urandom_range(50, 100);
      rsp_ready_percent = $urandom_range(60, 100);
      ack_delay_min = $urandom_range(1, 30);
      ack_delay_max = ack_delay_min + $urandom_range(0, 80);
      mesh_delay_min = $urandom_range(1, 4);
      mesh_delay_max = mesh_delay_min + $urandom_range(0, 20);
      weight_invalidate = $urandom_range(0, 8);
      weight_query = $urandom_range(0, 8);
      if (phase == 5) hot_pool($urandom_range(20, 40), $urandom_range(9, 12));
      traffic(1200);
      if (phase % 3 == 2) begin
        wait_quiet();
        check_registers();
        reg_write(REG_WATERMARK, $urandom_range(0, ENTRIES));
      end
    end
    wait_quiet();
    check_registers();
  endtask

  task automatic run_scrub();
    outcome_t o;
    int bank;
    int sets[4];
    bit [45:0] lines[4];
    bit [31:0] inject;
    bit [5:0] bits[$] = '{6'd3, 6'd40, 6'd60};

    bank = $urandom_range(0, 3);
    for (int s = 0; s < 4; s++) begin
      sets[s] = (fresh_set() & ~3) | bank;
      fill_set(sets[s], 0, 3, s);
    end
    for (int i = 0; i < 4; i++) lines[i] = make_line(sets[0], i);
    wait_quiet();

    foreach (bits[k]) begin
      // a corrected error in way 1 of the first set
      reg_write(REG_ERR_LOG, 0);
      inject = {15'b0, 6'd0, bits[k], 3'd1, 1'b0, 1'b1};
      reg_write(REG_ERR_INJECT, inject);
      lookup(lines[0], READ_UNIQUE, 4 + k, o);
      verify(o.set_written, "injecting lookup did not write its row");

      // a lookup that would not write the set, then reads of the same bank in every following cycle
      @(negedge clk);
      logging = 1;
      push_request(lines[1], QUERY, 1);
      for (int i = 0; i < 12; i++)
        push_request(make_line(sets[1 + i % 3], i % 3), (i % 2) ? QUERY : READ_SHARED, 1 + i % 3);
      wait_idle();
      lookup(lines[1], QUERY, 0, o);
      verify(o.result.corrected == !model.scrub_on_read,
             model.scrub_on_read ? "corrected error not scrubbed" : "corrected error written back in stepping A");
      reg_expect(REG_ERR_LOG, {17'b0, 3'd1, sets[0][9:0], 1'b0, 1'b1});
      lookup(lines[2], READ_UNIQUE, 7 + k, o);
    end
    wait_quiet();
    check_registers();

    // random traffic confined to one bank
    hot_lines.delete();
    for (int s = 0; s < 12; s++) begin
      int set = (fresh_set() & ~3) | bank;
      for (int i = 0; i < 12; i++) hot_lines.push_back(make_line(set, 2000 + i));
    end
    hot_mode = 1;
    traffic(2000);
    wait_quiet();
    check_registers();

    // Double-bit errors over every code-word bit of way 7 and of way 0 in every bank, each in a set of
    // its own because a bad way is never cleaned. An injection select stuck at one in another way of
    // the bank adds a single-bit error there, which the next lookup reports as corrected. This sweep
    // runs here and not in the ecc run, which is already the longest of the coverage runs.
    for (int b = 0; b < 4; b++) begin
      for (int bad = 0; bad < 8; bad += 7) begin
        for (int k = 0; k < 32; k++) begin
          int set = unused_set(b);
          bit [45:0] line = make_line(set, 0);
          reg_write(REG_ERR_INJECT, {15'b0, 6'(k + 32), 6'(k), 3'(bad), 1'b1, 1'b1});
          lookup(line, READ_SHARED, k % 16, o);
          verify(o.set_written, "injecting lookup did not write its row");
          lookup(line, QUERY, 0, o);
          verify(!o.result.corrected, $sformatf("bits %0d and %0d of way %0d in bank %0d also corrupted another way",
                                                k, k + 32, bad, b));
        end
      end
    end
    wait_quiet();
    check_registers();
  endtask

  initial begin
    read_options();
    model = new();
    model.context_name = test_name;
    model.trace = $test$plusargs("trace");
    void'($urandom(seed));
    salt = $urandom;
    next_set = $urandom_range(0, SETS - 1);
    case (test_name)
      "latency": max_cycles = 20000;
      "workload": max_cycles = 80000;
      default: max_cycles = 60000;
    endcase
    power_up();
    case (test_name)
      "latency": run_latency();
      "workload": run_workload();
      "registers": run_registers();
      "ecc": run_ecc();
      "backpressure": run_backpressure();
      "credits": run_credits();
      "victim_full": run_victim_full();
      "drain": run_drain();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "random": run_random();
      "scrub": run_scrub();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
