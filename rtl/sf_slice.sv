module sf_slice
  import sf_pkg::*;
#(
  parameter int VICTIM_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // lookup channel
  input  logic        lk_req_valid,
  output logic        lk_req_ready,
  input  logic [63:0] lk_req_data,
  output logic        lk_rsp_valid,
  input  logic        lk_rsp_ready,
  output logic [39:0] lk_rsp_data,

  // snoop channels
  output logic        snp_req_valid,
  output logic [71:0] snp_req_data,
  input  logic        snp_req_crd,
  input  logic        snp_ack_valid,
  input  logic [23:0] snp_ack_data,
  output logic        snp_ack_crd,

  // apb
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = 8'b0;

  // core reset
  logic reset;

  sf_reset_sync u_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset(reset)
  );

  // intake and banks
  logic init_valid;
  logic [ROW_BITS-1:0] init_row;
  logic init_done;
  logic [BANKS-1:0] grant_valid;
  logic [ROW_BITS-1:0] grant_row;
  logic [TAG_BITS-1:0] grant_tag;
  logic [BANKS-1:0] write_next;
  logic request_ready;
  logic response_valid;

  logic lookup_valid;
  logic [LINE_BITS-1:0] lookup_line;
  logic [SET_BITS-1:0] lookup_set;
  logic [2:0] lookup_opcode;
  logic [3:0] lookup_cluster;
  logic [ID_BITS-1:0] lookup_id;
  logic lookup_reserved;
  logic lookup_drain_waited;
  logic lookup_space_waited;

  logic complete;
  logic park_drain;
  logic park_space;
  logic [ENTRY_BITS-1:0] park_entry;
  logic result_valid;
  logic [RESULT_BITS-1:0] result_data;
  logic [COUNT_BITS-1:0] reserved_count;
  logic [COUNT_BITS-1:0] parked_for_space;
  logic [RESULT_COUNT_BITS-1:0] results_ahead;
  logic result_leaves;

  // bank results
  logic [BANKS-1:0] bank_valid;
  logic [BANKS-1:0] bank_hit;
  logic [BANKS-1:0][2:0] bank_hit_way;
  logic [BANKS-1:0][1:0] bank_hit_state;
  logic [BANKS-1:0][CLUSTERS-1:0] bank_hit_presence;
  logic [BANKS-1:0] bank_hit_nru;
  logic [BANKS-1:0] bank_free;
  logic [BANKS-1:0][2:0] bank_free_way;
  logic [BANKS-1:0] bank_victim;
  logic [BANKS-1:0][2:0] bank_victim_way;
  logic [BANKS-1:0][TAG_BITS-1:0] bank_victim_tag;
  logic [BANKS-1:0][1:0] bank_victim_state;
  logic [BANKS-1:0][CLUSTERS-1:0] bank_victim_presence;
  logic [BANKS-1:0] bank_corrected;
  logic [BANKS-1:0] bank_uncorrectable;
  logic [BANKS-1:0][2:0] bank_error_way;
  logic [BANKS-1:0] bank_inject_done;

  // update toward the banks
  logic [BANKS-1:0] update_valid;
  logic [2:0] update_way;
  logic [TAG_BITS-1:0] update_tag;
  logic [1:0] update_state;
  logic [CLUSTERS-1:0] update_presence;
  logic update_touch;

  // victim buffer
  logic [VICTIM_DEPTH-1:0] match_victim;
  logic [VICTIM_DEPTH-1:0] match_draining;
  logic [VICTIM_DEPTH-1:0] ack_clear;
  logic [VICTIM_DEPTH-1:0] ack_free;
  logic [CLUSTERS-1:0] ack_cluster;
  logic [VICTIM_DEPTH-1:0] fill;
  logic [VICTIM_DEPTH-1:0] modify;
  logic modify_read;
  logic [VICTIM_DEPTH-1:0] vacate;
  logic [LINE_BITS-1:0] write_line;
  logic [1:0] write_state;
  logic [CLUSTERS-1:0] write_presence;
  logic [VICTIM_DEPTH-1:0] resolve_target;
  logic set_has_way;
  logic [VICTIM_DEPTH-1:0] drain_start;
  logic [VICTIM_DEPTH-1:0] drain_free;
  logic [VICTIM_DEPTH-1:0] drain_sent;
  logic [VICTIM_DEPTH-1:0][LINE_BITS-1:0] entry_line;
  logic [VICTIM_DEPTH-1:0][1:0] entry_state;
  logic [VICTIM_DEPTH-1:0][CLUSTERS-1:0] entry_presence;
  logic [VICTIM_DEPTH-1:0][2:0] entry_generation;
  logic [VICTIM_DEPTH-1:0] entry_draining;
  logic [VICTIM_DEPTH-1:0] entry_sent;
  logic [VICTIM_DEPTH-1:0] lowest_free;
  logic [VICTIM_DEPTH-1:0] oldest_victim;
  logic [VICTIM_DEPTH-1:0] oldest_unsent;
  logic [COUNT_BITS-1:0] free_count;
  logic [COUNT_BITS-1:0] victim_count;
  logic [COUNT_BITS-1:0] draining_count;

  // drain and snoop channels
  logic snoop_valid;
  logic ack_credit;
  logic [2:0] snoop_credits;

  // registers
  logic access_req;
  logic access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic access_ack;
  logic [31:0] access_rdata;
  logic access_error;
  logic count_lookup;
  logic count_set_hit;
  logic count_victim_hit;
  logic count_park;
  logic count_drain;
  logic count_ecc_corrected;
  logic count_ecc_uncorrectable;
  logic count_ack_dropped;
  logic count_ack_dirty;
  logic ecc_log_valid;
  logic ecc_log_uncorrectable;
  logic [SET_BITS-1:0] ecc_log_set;
  logic [2:0] ecc_log_way;
  logic ack_log_valid;
  logic [ACK_BITS-1:0] ack_log_data;
  logic [4:0] watermark_level;
  logic inject_armed;
  logic [WAYS-1:0] inject_way_select;
  logic [WORD_BITS-1:0] inject_bit_select;

  // The handshake outputs drop as soon as the core reset asserts, because
  // the synchronized reset rises with rst_n while the registers behind
  // them clear only at the next clock edge.
  assign lk_req_ready = request_ready & ~reset;
  assign lk_rsp_valid = response_valid & ~reset;
  assign snp_req_valid = snoop_valid & ~reset;
  assign snp_ack_crd = ack_credit & ~reset;

  sf_intake #(
    .VICTIM_DEPTH(VICTIM_DEPTH)
  ) u_intake (
    .clk(clk),
    .reset(reset),
    .lk_req_valid(lk_req_valid),
    .lk_req_ready(request_ready),
    .lk_req_data(lk_req_data),
    .lk_rsp_valid(response_valid),
    .lk_rsp_ready(lk_rsp_ready),
    .lk_rsp_data(lk_rsp_data),
    .init_valid(init_valid),
    .init_row(init_row),
    .init_done(init_done),
    .grant_valid(grant_valid),
    .grant_row(grant_row),
    .grant_tag(grant_tag),
    .write_next(write_next),
    .lookup_valid(lookup_valid),
    .lookup_line(lookup_line),
    .lookup_set(lookup_set),
    .lookup_opcode(lookup_opcode),
    .lookup_cluster(lookup_cluster),
    .lookup_id(lookup_id),
    .lookup_reserved(lookup_reserved),
    .lookup_drain_waited(lookup_drain_waited),
    .lookup_space_waited(lookup_space_waited),
    .complete(complete),
    .park_drain(park_drain),
    .park_space(park_space),
    .park_entry(park_entry),
    .result_valid(result_valid),
    .result_data(result_data),
    .entry_draining(entry_draining),
    .free_count(free_count),
    .reserved_count(reserved_count),
    .parked_for_space(parked_for_space),
    .results_ahead(results_ahead),
    .result_leaves(result_leaves)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sf_bank u_bank (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .init_valid(init_valid),
      .init_row(init_row),
      .grant_valid(grant_valid[b]),
      .grant_row(grant_row),
      .grant_tag(grant_tag),
      .result_valid(bank_valid[b]),
      .result_hit(bank_hit[b]),
      .result_hit_way(bank_hit_way[b]),
      .result_hit_state(bank_hit_state[b]),
      .result_hit_presence(bank_hit_presence[b]),
      .result_hit_nru(bank_hit_nru[b]),
      .result_free(bank_free[b]),
      .result_free_way(bank_free_way[b]),
      .result_victim(bank_victim[b]),
      .result_victim_way(bank_victim_way[b]),
      .result_victim_tag(bank_victim_tag[b]),
      .result_victim_state(bank_victim_state[b]),
      .result_victim_presence(bank_victim_presence[b]),
      .result_corrected(bank_corrected[b]),
      .result_uncorrectable(bank_uncorrectable[b]),
      .result_error_way(bank_error_way[b]),
      .update_valid(update_valid[b]),
      .update_way(update_way),
      .update_tag(update_tag),
      .update_state(update_state),
      .update_presence(update_presence),
      .update_touch(update_touch),
      .inject_armed(inject_armed),
      .inject_way_select(inject_way_select),
      .inject_bit_select(inject_bit_select),
      .inject_done(bank_inject_done[b]),
      .write_next(write_next[b])
    );
  end

  sf_victim_buffer #(
    .DEPTH(VICTIM_DEPTH)
  ) u_victim_buffer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .lookup_valid(lookup_valid),
    .lookup_opcode(lookup_opcode),
    .lookup_line(lookup_line),
    .match_victim(match_victim),
    .match_draining(match_draining),
    .ack_clear(ack_clear),
    .ack_free(ack_free),
    .ack_cluster(ack_cluster),
    .fill(fill),
    .modify(modify),
    .modify_read(modify_read),
    .vacate(vacate),
    .write_line(write_line),
    .set_has_way(set_has_way),
    .write_state(write_state),
    .write_presence(write_presence),
    .results_ahead(results_ahead),
    .result_leaves(result_leaves),
    .drain_start(drain_start),
    .drain_free(drain_free),
    .drain_sent(drain_sent),
    .entry_line(entry_line),
    .entry_state(entry_state),
    .entry_presence(entry_presence),
    .entry_generation(entry_generation),
    .entry_draining(entry_draining),
    .entry_sent(entry_sent),
    .lowest_free(lowest_free),
    .oldest_victim(oldest_victim),
    .oldest_unsent(oldest_unsent),
    .free_count(free_count),
    .victim_count(victim_count),
    .draining_count(draining_count)
  );

  sf_resolve #(
    .DEPTH(VICTIM_DEPTH)
  ) u_resolve (
    .clk(clk),
    .reset(reset),
    .lookup_valid(lookup_valid),
    .lookup_tag(lookup_line[LINE_BITS-1:SET_BITS]),
    .lookup_set(lookup_set),
    .lookup_opcode(lookup_opcode),
    .lookup_cluster(lookup_cluster),
    .lookup_id(lookup_id),
    .lookup_reserved(lookup_reserved),
    .lookup_drain_waited(lookup_drain_waited),
    .lookup_space_waited(lookup_space_waited),
    .bank_valid(bank_valid),
    .bank_hit(bank_hit),
    .bank_hit_way(bank_hit_way),
    .bank_hit_state(bank_hit_state),
    .bank_hit_presence(bank_hit_presence),
    .bank_hit_nru(bank_hit_nru),
    .bank_free(bank_free),
    .bank_free_way(bank_free_way),
    .bank_victim(bank_victim),
    .bank_victim_way(bank_victim_way),
    .bank_victim_tag(bank_victim_tag),
    .bank_victim_state(bank_victim_state),
    .bank_victim_presence(bank_victim_presence),
    .bank_corrected(bank_corrected),
    .bank_uncorrectable(bank_uncorrectable),
    .bank_error_way(bank_error_way),
    .match_victim(match_victim),
    .match_draining(match_draining),
    .entry_state(entry_state),
    .entry_presence(entry_presence),
    .lowest_free(lowest_free),
    .ack_free(ack_free),
    .free_count(free_count),
    .reserved_count(reserved_count),
    .parked_for_space(parked_for_space),
    .fill(fill),
    .modify(modify),
    .modify_read(modify_read),
    .vacate(vacate),
    .write_line(write_line),
    .set_has_way(set_has_way),
    .write_state(write_state),
    .write_presence(write_presence),
    .resolve_target(resolve_target),
    .complete(complete),
    .park_drain(park_drain),
    .park_space(park_space),
    .park_entry(park_entry),
    .result_valid(result_valid),
    .result_data(result_data),
    .update_valid(update_valid),
    .update_way(update_way),
    .update_tag(update_tag),
    .update_state(update_state),
    .update_presence(update_presence),
    .update_touch(update_touch),
    .count_lookup(count_lookup),
    .count_set_hit(count_set_hit),
    .count_victim_hit(count_victim_hit),
    .count_park(count_park),
    .count_ecc_corrected(count_ecc_corrected),
    .count_ecc_uncorrectable(count_ecc_uncorrectable),
    .ecc_log_valid(ecc_log_valid),
    .ecc_log_uncorrectable(ecc_log_uncorrectable),
    .ecc_log_set(ecc_log_set),
    .ecc_log_way(ecc_log_way)
  );

  sf_drain #(
    .DEPTH(VICTIM_DEPTH)
  ) u_drain (
    .clk(clk),
    .reset(reset),
    .watermark_level(watermark_level),
    .parked_for_space(parked_for_space),
    .free_count(free_count),
    .reserved_count(reserved_count),
    .entry_line(entry_line),
    .entry_state(entry_state),
    .entry_presence(entry_presence),
    .entry_generation(entry_generation),
    .entry_draining(entry_draining),
    .entry_sent(entry_sent),
    .oldest_victim(oldest_victim),
    .oldest_unsent(oldest_unsent),
    .victim_count(victim_count),
    .resolve_target(resolve_target),
    .drain_start(drain_start),
    .drain_free(drain_free),
    .drain_sent(drain_sent),
    .ack_clear(ack_clear),
    .ack_free(ack_free),
    .ack_cluster(ack_cluster),
    .snp_req_valid(snoop_valid),
    .snp_req_data(snp_req_data),
    .snp_req_crd(snp_req_crd),
    .snp_ack_valid(snp_ack_valid),
    .snp_ack_data(snp_ack_data),
    .snp_ack_crd(ack_credit),
    .snoop_credits(snoop_credits),
    .count_drain(count_drain),
    .count_ack_dropped(count_ack_dropped),
    .count_ack_dirty(count_ack_dirty),
    .ack_log_valid(ack_log_valid),
    .ack_log_data(ack_log_data)
  );

  // registers
  sf_apb_bridge u_apb_bridge (
    .pclk(pclk),
    .presetn(presetn),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .access_req(access_req),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_ack(access_ack),
    .access_rdata(access_rdata),
    .access_error(access_error)
  );

  sf_regs #(
    .VICTIM_DEPTH(VICTIM_DEPTH)
  ) u_regs (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .access_req(access_req),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_ack(access_ack),
    .access_rdata(access_rdata),
    .access_error(access_error),
    .count_lookup(count_lookup),
    .count_set_hit(count_set_hit),
    .count_victim_hit(count_victim_hit),
    .count_park(count_park),
    .count_drain(count_drain),
    .count_ecc_corrected(count_ecc_corrected),
    .count_ecc_uncorrectable(count_ecc_uncorrectable),
    .count_ack_dropped(count_ack_dropped),
    .count_ack_dirty(count_ack_dirty),
    .status_init_done(init_done),
    .status_free_entries(free_count),
    .status_victim_entries(victim_count),
    .status_draining_entries(draining_count),
    .status_parked_for_space(parked_for_space),
    .status_snoop_credits(snoop_credits),
    .ecc_log_valid(ecc_log_valid),
    .ecc_log_uncorrectable(ecc_log_uncorrectable),
    .ecc_log_set(ecc_log_set),
    .ecc_log_way(ecc_log_way),
    .ack_log_valid(ack_log_valid),
    .ack_log_data(ack_log_data),
    .watermark_level(watermark_level),
    .inject_armed(inject_armed),
    .inject_way_select(inject_way_select),
    .inject_bit_select(inject_bit_select),
    .inject_done(|bank_inject_done)
  );

endmodule
