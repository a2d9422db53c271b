module sf_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,
  input  logic        test_mode,

  // apb
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core domain
  output logic        access_req,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic reset;
  logic core_reset;
  logic core_reset_held;
  logic ack_sync;
  logic transfer;
  logic issue;
  logic refuse;
  logic abandon;
  logic finish;

  // resets
  sf_reset_sync u_reset_sync (
    .clk(pclk),
    .reset_n(presetn),
    .test_mode(test_mode),
    .reset(reset)
  );

  // asserts with rst_n and releases after the core domain does
  sf_reset_sync u_core_reset_sync (
    .clk(pclk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  // The bridge's decisions take the core reset from pclk edges only, on
  // assertion too: core_reset asserts at once with rst_n, and every response
  // flop must see one value of it.
  sf_sync u_core_reset_hold (
    .clk(pclk),
    .data_in(core_reset),
    .data_out(core_reset_held)
  );

  sf_sync u_ack_sync (
    .clk(pclk),
    .data_in(access_ack),
    .data_out(ack_sync)
  );

  // access outcome
  assign transfer = apb_psel & apb_penable & !apb_pready;
  assign refuse = transfer & !access_req & core_reset_held;
  assign abandon = access_req & core_reset_held;
  assign finish = access_req & ack_sync & !core_reset_held;

  // a request is raised only once the previous acknowledge has fallen; this
  // also covers a handshake cut short by presetn, whose acknowledge can still
  // be up in the core domain
  assign issue = transfer & !access_req & !ack_sync & !core_reset_held;

  // request
  always_ff @(posedge pclk) begin
    if (reset) begin
      access_req <= 1'b0;
    end else if (issue) begin
      access_req <= 1'b1;
    end else if (finish | abandon) begin
      access_req <= 1'b0;
    end
  end

  // held while the request is up
  always_ff @(posedge pclk) begin
    if (issue) begin
      access_write <= apb_pwrite;
      access_addr <= apb_paddr;
      access_wdata <= apb_pwdata;
    end
  end

  // response
  always_ff @(posedge pclk) begin
    if (reset) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= refuse | abandon | finish;
      apb_pslverr <= refuse | abandon | (finish & access_error);
      apb_prdata <= finish ? access_rdata : '0;
    end
  end

endmodule
