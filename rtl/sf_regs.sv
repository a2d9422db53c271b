module sf_regs #(
  parameter int VICTIM_DEPTH = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // access from the bridge
  input  logic        access_req,
  input  logic        access_write,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_ack,
  output logic [31:0] access_rdata,
  output logic        access_error,

  // counter events
  input  logic        count_lookup,
  input  logic        count_set_hit,
  input  logic        count_victim_hit,
  input  logic        count_park,
  input  logic        count_drain,
  input  logic        count_ecc_corrected,
  input  logic        count_ecc_uncorrectable,
  input  logic        count_ack_dropped,
  input  logic        count_ack_dirty,

  // status fields
  input  logic        status_init_done,
  input  logic [4:0]  status_free_entries,
  input  logic [4:0]  status_victim_entries,
  input  logic [4:0]  status_draining_entries,
  input  logic [4:0]  status_parked_for_space,
  input  logic [2:0]  status_snoop_credits,

  // error captures
  input  logic        ecc_log_valid,
  input  logic        ecc_log_uncorrectable,
  input  logic [9:0]  ecc_log_set,
  input  logic [2:0]  ecc_log_way,
  input  logic        ack_log_valid,
  input  logic [23:0] ack_log_data,

  // controls
  output logic [4:0]  watermark_level,
  output logic        inject_armed,
  output logic [7:0]  inject_way_select,
  output logic [63:0] inject_bit_select,
  input  logic        inject_done
);

  localparam logic [7:0] STEPPING = 8'h0A;
  localparam logic [31:0] ID_VALUE = {16'h5F51, 8'h01, STEPPING};
  localparam logic [4:0] WATERMARK_RESET = 5'(VICTIM_DEPTH * 3 / 4);
  localparam int COUNTERS = 9;

  // addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_WATERMARK = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERR_INJECT = 12'h00C;
  localparam logic [11:0] ADDR_ERR_LOG = 12'h010;
  localparam logic [11:0] ADDR_ACK_LOG = 12'h014;
  localparam logic [11:0] ADDR_COUNTERS = 12'h020;

  logic req_sync;
  logic req_seen;
  logic start;
  logic execute;
  logic command_write;
  logic [11:0] command_addr;
  logic [31:0] command_wdata;
  logic [COUNTERS-1:0] select_counter;
  logic mapped;
  logic read_only;
  logic denied;
  logic write_enable;
  logic write_watermark;
  logic write_inject;
  logic write_ecc_log;
  logic write_ack_log;
  logic [31:0] read_value;
  logic [31:0] status_value;
  logic ecc_logged;
  logic ecc_logged_uncorrectable;
  logic [9:0] ecc_logged_set;
  logic [2:0] ecc_logged_way;
  logic ecc_capture;
  logic ack_logged;
  logic [23:0] ack_logged_data;
  logic ack_capture;
  logic [COUNTERS-1:0] count_event;
  logic [31:0] counter_value [COUNTERS];
  logic inject_double;
  logic [2:0] inject_way;
  logic [5:0] inject_bit0;
  logic [5:0] inject_bit1;

  // request from the bridge
  sf_sync u_req_sync (
    .clk(clk),
    .data_in(access_req),
    .data_out(req_sync)
  );

  // starts high, so that a request left up across a core reset is not taken,
  // because the bridge has already answered it with an error
  always_ff @(posedge clk) begin
    if (reset) begin
      req_seen <= 1'b1;
    end else begin
      req_seen <= req_sync;
    end
  end

  assign start = req_sync & !req_seen;

  // command, held by the bridge while the request is up
  always_ff @(posedge clk) begin
    if (start) begin
      command_write <= access_write;
      command_addr <= access_addr;
      command_wdata <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      execute <= 1'b0;
    end else begin
      execute <= start;
    end
  end

  // decode
  for (genvar i = 0; i < COUNTERS; i++) begin : g_select
    assign select_counter[i] = command_addr == ADDR_COUNTERS + 12'(4 * i);
  end

  assign status_value = {
    7'b0,
    status_snoop_credits,
    status_parked_for_space,
    status_draining_entries,
    status_victim_entries,
    status_free_entries,
    ack_logged,
    status_init_done
  };

  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    read_only = 1'b0;
    case (command_addr)
      ADDR_ID: begin
        read_value = ID_VALUE;
        read_only = 1'b1;
      end
      ADDR_WATERMARK: begin
        read_value = {27'b0, watermark_level};
      end
      ADDR_STATUS: begin
        read_value = status_value;
        read_only = 1'b1;
      end
      ADDR_ERR_INJECT: begin
        read_value = {15'b0, inject_bit1, inject_bit0, inject_way, inject_double, inject_armed};
      end
      ADDR_ERR_LOG: begin
        read_value = {17'b0, ecc_logged_way, ecc_logged_set, ecc_logged_uncorrectable, ecc_logged};
      end
      ADDR_ACK_LOG: begin
        read_value = {7'b0, ack_logged_data, ack_logged};
      end
      default: begin
        mapped = |select_counter;
        for (int i = 0; i < COUNTERS; i++) begin
          if (select_counter[i]) begin
            read_value = counter_value[i];
          end
        end
      end
    endcase
  end

  assign denied = !mapped | (command_write & read_only);
  assign write_enable = execute & command_write & !denied;
  assign write_watermark = write_enable & (command_addr == ADDR_WATERMARK);
  assign write_inject = write_enable & (command_addr == ADDR_ERR_INJECT);
  assign write_ecc_log = write_enable & (command_addr == ADDR_ERR_LOG);
  assign write_ack_log = write_enable & (command_addr == ADDR_ACK_LOG);

  // no reset, so that the response stays stable while the acknowledge is up,
  // even when a core reset arrives
  always_ff @(posedge clk) begin
    if (execute) begin
      access_rdata <= command_write ? '0 : read_value;
      access_error <= denied;
    end
  end

  // acknowledge
  always_ff @(posedge clk) begin
    if (reset) begin
      access_ack <= 1'b0;
    end else if (execute) begin
      access_ack <= 1'b1;
    end else if (!req_sync) begin
      access_ack <= 1'b0;
    end
  end

  // watermark
  always_ff @(posedge clk) begin
    if (reset) begin
      watermark_level <= WATERMARK_RESET;
    end else if (write_watermark) begin
      watermark_level <= command_wdata[4:0];
    end
  end

  // error injection; a write beats inject_done, so that a new arm is kept
  always_ff @(posedge clk) begin
    if (reset) begin
      inject_armed <= 1'b0;
      inject_double <= 1'b0;
      inject_way <= '0;
      inject_bit0 <= '0;
      inject_bit1 <= '0;
    end else if (write_inject) begin
      inject_armed <= command_wdata[0];
      inject_double <= command_wdata[1];
      inject_way <= command_wdata[4:2];
      inject_bit0 <= command_wdata[10:5];
      inject_bit1 <= command_wdata[16:11];
    end else if (inject_done) begin
      inject_armed <= 1'b0;
    end
  end

  // The banks take the settings decoded, from registers loaded and cleared
  // with the ones above, so that a single gate stands between these
  // registers and the macro input registers across the strip.
  always_ff @(posedge clk) begin
    if (reset) begin
      inject_way_select <= '0;
      inject_bit_select <= 64'd1;
    end else if (write_inject) begin
      inject_way_select <= command_wdata[0] ? 8'd1 << command_wdata[4:2] : '0;
      for (int b = 0; b < 64; b++) begin
        inject_bit_select[b] <= (command_wdata[10:5] == 6'(b)) ^ (command_wdata[1] & (command_wdata[16:11] == 6'(b)));
      end
    end else if (inject_done) begin
      inject_way_select <= '0;
    end
  end

  // a log takes an error that arrives with its clearing write, so that the
  // error is not lost; STATUS.ack_error is the valid bit of ACK_LOG
  assign ecc_capture = ecc_log_valid & (!ecc_logged | write_ecc_log);
  assign ack_capture = ack_log_valid & (!ack_logged | write_ack_log);

  // ecc error log
  always_ff @(posedge clk) begin
    if (reset) begin
      ecc_logged <= 1'b0;
      ecc_logged_uncorrectable <= 1'b0;
      ecc_logged_set <= '0;
      ecc_logged_way <= '0;
    end else if (ecc_capture) begin
      ecc_logged <= 1'b1;
      ecc_logged_uncorrectable <= ecc_log_uncorrectable;
      ecc_logged_set <= ecc_log_set;
      ecc_logged_way <= ecc_log_way;
    end else if (write_ecc_log) begin
      ecc_logged <= 1'b0;
      ecc_logged_uncorrectable <= 1'b0;
      ecc_logged_set <= '0;
      ecc_logged_way <= '0;
    end
  end

  // dropped acknowledgment log
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_logged <= 1'b0;
      ack_logged_data <= '0;
    end else if (ack_capture) begin
      ack_logged <= 1'b1;
      ack_logged_data <= ack_log_data;
    end else if (write_ack_log) begin
      ack_logged <= 1'b0;
      ack_logged_data <= '0;
    end
  end

  // counters
  assign count_event = {
    count_ack_dirty,
    count_ack_dropped,
    count_ecc_uncorrectable,
    count_ecc_corrected,
    count_drain,
    count_park,
    count_victim_hit,
    count_set_hit,
    count_lookup
  };

  // The counter gates take their enables from registers beside them, so
  // that the events from the centre and the write decode do not reach a gate
  // that is clocked a subtree ahead of the registers. A count or a load lands
  // a cycle later. The reset is a local copy, kept apart from the other
  // units' copies.
  logic gate_reset;
  logic [COUNTERS-1:0] event_taken;
  logic [COUNTERS-1:0] load_taken;

  (* keep *)
  always_ff @(posedge clk) begin
    gate_reset <= reset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_taken <= '0;
      load_taken <= '0;
    end else begin
      event_taken <= count_event;
      load_taken <= {COUNTERS{write_enable}} & select_counter;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic gated_clk;
    logic [31:0] count;

    // the reset opens the gate, or a closed gate would keep the count through it
    sf_clock_gate u_gate (
      .clk(clk),
      .enable(gate_reset | load_taken[i] | event_taken[i]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (gate_reset) begin
        count <= '0;
      end else if (load_taken[i]) begin
        count <= command_wdata;
      end else if (count != '1) begin
        count <= count + 32'd1;
      end
    end

    assign counter_value[i] = count;
  end

endmodule
