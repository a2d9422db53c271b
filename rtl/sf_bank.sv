module sf_bank
  import sf_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // initialization
  input  logic                init_valid,
  input  logic [ROW_BITS-1:0] init_row,

  // grant
  input  logic                grant_valid,
  input  logic [ROW_BITS-1:0] grant_row,
  input  logic [TAG_BITS-1:0] grant_tag,

  // bank result
  output logic                result_valid,
  output logic                result_hit,
  output logic [2:0]          result_hit_way,
  output logic [1:0]          result_hit_state,
  output logic [CLUSTERS-1:0] result_hit_presence,
  output logic                result_hit_nru,
  output logic                result_free,
  output logic [2:0]          result_free_way,
  output logic                result_victim,
  output logic [2:0]          result_victim_way,
  output logic [TAG_BITS-1:0] result_victim_tag,
  output logic [1:0]          result_victim_state,
  output logic [CLUSTERS-1:0] result_victim_presence,
  output logic                result_corrected,
  output logic                result_uncorrectable,
  output logic [2:0]          result_error_way,

  // update
  input  logic                update_valid,
  input  logic [2:0]          update_way,
  input  logic [TAG_BITS-1:0] update_tag,
  input  logic [1:0]          update_state,
  input  logic [CLUSTERS-1:0] update_presence,
  input  logic                update_touch,

  // error injection
  input  logic                inject_armed,
  input  logic [WAYS-1:0]     inject_way_select,
  input  logic [WORD_BITS-1:0] inject_bit_select,
  output logic                inject_done,

  output logic                write_next
);

  // way fields
  localparam int STATE_LSB = TAG_BITS;
  localparam int PRESENCE_LSB = STATE_LSB + 2;
  localparam int NRU_BIT = PRESENCE_LSB + CLUSTERS;

  // lowest set bit, one-hot
  function automatic logic [WAYS-1:0] first_way(input logic [WAYS-1:0] ways);
    logic [WAYS-1:0] below;
    below = '0;
    for (int w = 1; w < WAYS; w++) begin
      below[w] = below[w-1] | ways[w-1];
    end
    return ways & ~below;
  endfunction

  // index of a one-hot way
  function automatic logic [2:0] way_index(input logic [WAYS-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int w = 0; w < WAYS; w++) begin
      index = index | ({3{onehot[w]}} & 3'(w));
    end
    return index;
  endfunction

  logic macro_enable;
  logic macro_write;
  logic [ROW_BITS-1:0] macro_row;
  logic [WAYS-1:0][WORD_BITS-1:0] macro_data;
  logic [WAYS-1:0][WORD_BITS-1:0] read_data;

  logic read_valid;
  logic [TAG_BITS-1:0] read_tag;

  logic capture_valid;
  logic [TAG_BITS-1:0] capture_tag;
  logic [ROW_BITS-1:0] capture_row;

  logic raw_valid;
  logic [WAYS-1:0][WORD_BITS-1:0] raw_word;
  logic [TAG_BITS-1:0] raw_tag;
  logic [ROW_BITS-1:0] raw_row;

  logic checked_valid;
  logic [WAYS-1:0][WORD_BITS-1:0] checked_word;
  logic [WAYS-1:0] checked_corrected;
  logic [WAYS-1:0] checked_uncorrectable;
  logic [TAG_BITS-1:0] checked_tag;
  logic [ROW_BITS-1:0] checked_row;

  logic [WAYS-1:0][WORD_BITS-1:0] pending_word;
  logic [WAYS-1:0] pending_uncorrectable;
  logic [ROW_BITS-1:0] pending_row;

  logic [WAYS-1:0][WORD_BITS-1:0] held_word;
  logic [WAYS-1:0] held_uncorrectable;
  logic [ROW_BITS-1:0] held_row;

  logic [WAYS-1:0][WORD_BITS-1:0] merged_word;
  logic [ROW_BITS-1:0] merged_row;

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      raw_valid <= 1'b0;
      checked_valid <= 1'b0;
      result_valid <= 1'b0;
      write_next <= 1'b0;
    end else begin
      macro_enable <= grant_valid | init_valid | write_next;
      macro_write <= init_valid | write_next;
      read_valid <= grant_valid;
      capture_valid <= read_valid;
      raw_valid <= capture_valid;
      checked_valid <= raw_valid;
      result_valid <= checked_valid;
      write_next <= update_valid;
    end
  end

  // arbiter rules seen from the bank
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
      assert (!(grant_valid && write_next));
      assert (!(grant_valid && init_valid));
      assert (!(init_valid && write_next));
    end
  end

  // clock gates
  logic capture_clk;
  logic raw_clk;
  logic checked_clk;
  logic result_clk;
  logic held_clk;
  logic merged_clk;
  logic data_clk;
  logic data_enable;

  assign data_enable = init_valid | write_next;

  // The gates open through the reset from a copy of it kept in each bank,
  // because the synchronized reset crosses the strip and reaches the gates'
  // enables a subtree ahead of the registers. The copy lags by a cycle, which
  // only opens the gates one cycle longer. keep stops synthesis from merging
  // the banks' copies.
  logic gate_reset;

  (* keep *)
  always_ff @(posedge clk) begin
    gate_reset <= reset;
  end

  sf_clock_gate capture_gate (
    .clk(clk),
    .enable(read_valid | gate_reset),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  sf_clock_gate raw_gate (
    .clk(clk),
    .enable(capture_valid | gate_reset),
    .test_enable(scan_en),
    .gated_clk(raw_clk)
  );

  sf_clock_gate checked_gate (
    .clk(clk),
    .enable(raw_valid | gate_reset),
    .test_enable(scan_en),
    .gated_clk(checked_clk)
  );

  sf_clock_gate result_gate (
    .clk(clk),
    .enable(checked_valid | gate_reset),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  sf_clock_gate held_gate (
    .clk(clk),
    .enable(result_valid | gate_reset),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  sf_clock_gate merged_gate (
    .clk(clk),
    .enable(update_valid | gate_reset),
    .test_enable(scan_en),
    .gated_clk(merged_clk)
  );

  sf_clock_gate data_gate (
    .clk(clk),
    .enable(data_enable | gate_reset),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  // macros, ways 2m and 2m+1 in macro m
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic macro_clk;

    sf_clock_gate gate (
      .clk(clk),
      .enable(macro_enable | gate_reset),
      .test_enable(scan_en),
      .gated_clk(macro_clk)
    );

    sf_sram sram (
      .clk(macro_clk),
      .chip_enable(macro_enable),
      .write_enable(macro_write),
      .address(macro_row),
      .write_data({macro_data[2*m+1], macro_data[2*m]}),
      .read_data({read_data[2*m+1], read_data[2*m]})
    );
  end

  // macro address for a read, a write or an initialization, and the grant's tag
  // The issue registers run on the free clock. The grant comes from the
  // intake's arbiter in the same cycle and would reach a gate's enable a
  // subtree ahead of the registers.
  always_ff @(posedge clk) begin
    if (write_next) begin
      macro_row <= merged_row;
    end else if (init_valid) begin
      macro_row <= init_row;
    end else begin
      macro_row <= grant_row;
    end
    read_tag <= grant_tag;
  end

  // cycle 2: lookup fields follow the read
  always_ff @(posedge capture_clk) begin
    capture_tag <= read_tag;
    capture_row <= macro_row;
  end

  // cycle 3: raw read capture
  always_ff @(posedge raw_clk) begin
    raw_word <= read_data;
    raw_tag <= capture_tag;
    raw_row <= capture_row;
  end

  // cycle 4: check and correction
  logic [WAYS-1:0][WORD_BITS-1:0] decoded_word;
  logic [WAYS-1:0] decoded_corrected;
  logic [WAYS-1:0] decoded_uncorrectable;

  for (genvar w = 0; w < WAYS; w++) begin : g_decode
    sf_secded_dec decoder (
      .word(raw_word[w]),
      .corrected_word(decoded_word[w]),
      .corrected(decoded_corrected[w]),
      .uncorrectable(decoded_uncorrectable[w])
    );
  end

  always_ff @(posedge checked_clk) begin
    checked_word <= decoded_word;
    checked_corrected <= decoded_corrected;
    checked_uncorrectable <= decoded_uncorrectable;
    checked_tag <= raw_tag;
    checked_row <= raw_row;
  end

  // cycle 5: compare and way choice
  logic [WAYS-1:0] way_live;
  logic [WAYS-1:0] way_free;
  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] way_unused;
  logic [WAYS-1:0] hit_pick;
  logic [WAYS-1:0] free_pick;
  logic [WAYS-1:0] victim_pick;
  logic [WAYS-1:0] error_pick;

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    logic [1:0] state;
    assign state = checked_word[w][STATE_LSB +: 2];
    assign way_live[w] = (state != STATE_INVALID) & ~checked_uncorrectable[w];
    assign way_free[w] = (state == STATE_INVALID) & ~checked_uncorrectable[w];
    assign way_match[w] = way_live[w] & (checked_word[w][TAG_BITS-1:0] == checked_tag);
    assign way_unused[w] = way_live[w] & ~checked_word[w][NRU_BIT];
  end

  assign hit_pick = first_way(way_match);
  assign free_pick = first_way(way_free);
  assign victim_pick = (|way_unused) ? first_way(way_unused) : first_way(way_live);
  // The reported way is the lowest uncorrectable one when the row has one,
  // else the lowest corrected one, so that the way and the uncorrectable flag
  // of the error log describe one error.
  assign error_pick = (|checked_uncorrectable) ? first_way(checked_uncorrectable) : first_way(checked_corrected);

  logic [1:0] hit_state;
  logic [CLUSTERS-1:0] hit_presence;
  logic hit_nru;
  logic [TAG_BITS-1:0] victim_tag;
  logic [1:0] victim_state;
  logic [CLUSTERS-1:0] victim_presence;

  always_comb begin
    hit_state = '0;
    hit_presence = '0;
    hit_nru = 1'b0;
    victim_tag = '0;
    victim_state = '0;
    victim_presence = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_state = hit_state | ({2{hit_pick[w]}} & checked_word[w][STATE_LSB +: 2]);
      hit_presence = hit_presence | ({CLUSTERS{hit_pick[w]}} & checked_word[w][PRESENCE_LSB +: CLUSTERS]);
      hit_nru = hit_nru | (hit_pick[w] & checked_word[w][NRU_BIT]);
      victim_tag = victim_tag | ({TAG_BITS{victim_pick[w]}} & checked_word[w][TAG_BITS-1:0]);
      victim_state = victim_state | ({2{victim_pick[w]}} & checked_word[w][STATE_LSB +: 2]);
      victim_presence = victim_presence | ({CLUSTERS{victim_pick[w]}} & checked_word[w][PRESENCE_LSB +: CLUSTERS]);
    end
  end

  always_ff @(posedge result_clk) begin
    result_hit <= |way_match;
    result_hit_way <= way_index(hit_pick);
    result_hit_state <= hit_state;
    result_hit_presence <= hit_presence;
    result_hit_nru <= hit_nru;
    result_free <= |way_free;
    result_free_way <= way_index(free_pick);
    result_victim <= |way_live;
    result_victim_way <= way_index(victim_pick);
    result_victim_tag <= victim_tag;
    result_victim_state <= victim_state;
    result_victim_presence <= victim_presence;
    result_corrected <= |checked_corrected;
    result_uncorrectable <= |checked_uncorrectable;
    result_error_way <= way_index(error_pick);
    pending_word <= checked_word;
    pending_uncorrectable <= checked_uncorrectable;
    pending_row <= checked_row;
  end

  // cycle 6: row held while the centre resolves
  always_ff @(posedge held_clk) begin
    held_word <= pending_word;
    held_uncorrectable <= pending_uncorrectable;
    held_row <= pending_row;
  end

  // cycle 7: merge, nru rule and encoding
  logic [WAYS-1:0] held_nru;
  logic [WAYS-1:0] held_settled;
  logic [WAYS-1:0] others_settled;
  logic [WAYS-1:0] update_select;
  logic clear_others;
  logic [WAYS-1:0] new_nru;
  logic [WAYS-1:0][DATA_BITS-1:0] new_data;
  logic [WAYS-1:0][WORD_BITS-1:0] encoded_word;

  // A way counts as settled for the NRU rule when its bit is set or when it
  // cannot be a victim (invalid or uncorrectable).
  for (genvar w = 0; w < WAYS; w++) begin : g_settled
    assign held_nru[w] = held_word[w][NRU_BIT];
    assign held_settled[w] = held_nru[w] | (held_word[w][STATE_LSB +: 2] == STATE_INVALID) | held_uncorrectable[w];
    assign others_settled[w] = &(held_settled | (WAYS'(1) << w));
    assign update_select[w] = (update_way == 3'(w));
  end

  assign clear_others = update_touch & |(others_settled & update_select);

  for (genvar w = 0; w < WAYS; w++) begin : g_merge
    assign new_nru[w] = update_select[w] ? (update_touch | held_nru[w]) : (held_nru[w] & ~clear_others);
    assign new_data[w] = update_select[w] ? {2'b00, new_nru[w], update_presence, update_state, update_tag} : {2'b00, new_nru[w], held_word[w][NRU_BIT-1:0]};

    sf_secded_enc encoder (
      .data(new_data[w]),
      .word(encoded_word[w])
    );
  end

  // An uncorrectable way is written back exactly as it was read, so that the
  // error stays visible and is never turned into good data.
  always_ff @(posedge merged_clk) begin
    for (int w = 0; w < WAYS; w++) begin
      merged_word[w] <= held_uncorrectable[w] ? held_word[w] : encoded_word[w];
    end
    merged_row <= held_row;
  end

  // cycle 8: error injection and macro input register
  logic [WAYS-1:0][WORD_BITS-1:0] inject_mask;

  for (genvar w = 0; w < WAYS; w++) begin : g_inject_way
    for (genvar b = 0; b < WORD_BITS; b++) begin : g_inject_bit
      assign inject_mask[w][b] = inject_way_select[w] & inject_bit_select[b];
    end
  end

  assign inject_done = write_next & inject_armed;

  // Initialization shares this register and loads zeros, the code word of an
  // Invalid way.
  always_ff @(posedge data_clk) begin
    macro_data <= write_next ? (merged_word ^ inject_mask) : '0;
  end

endmodule
