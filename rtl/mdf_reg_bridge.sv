module mdf_reg_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_rst_async_n,
  input  logic        request,
  input  logic [12:2] request_addr,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_rdata,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access,
  output logic [12:2] access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        req;
  logic        launched;
  logic        ack;
  logic        armed;
  logic        req_seen;
  logic        ack_seen;
  logic        core_ready_seen;
  logic        core_armed_seen;
  logic        core_rst_seen_n;
  logic        reset_echo;
  logic        reset_echo_synced;
  logic        reset_echo_seen;
  logic [2:0]  settle;

  logic [12:2] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic [31:0] hold_rdata;

  logic        launch;
  logic        busy;
  logic        start;

  // fabric side
  mdf_sync u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_seen)
  );

  mdf_sync u_ready_sync (
    .clk (hclk),
    .d   (armed),
    .q   (core_armed_seen)
  );

  // the fabric side watches the core reset pin itself as well, so that it
  // refuses accesses even while core_clk is stopped during the reset
  mdf_reset_sync u_core_reset_sync (
    .clk         (hclk),
    .rst_async_n (core_rst_async_n),
    .rst_sync_n  (core_rst_seen_n)
  );

  assign core_ready_seen = core_armed_seen && core_rst_seen_n;

  assign launch = hresetn && request && !req && core_ready_seen && !ack_seen;

  // Tells the core side that req has been dropped for its reset. req falls at
  // the same edge, from the same view, so an echo that is high means req is
  // low. hresetn leaves it alone: the core side arms while the fabric side is
  // held in reset, and the release is seen whatever hresetn does.
  always_ff @(posedge hclk) begin
    reset_echo <= !core_ready_seen;
  end

  // req is left alone by a fabric reset, so a request in flight finishes its
  // handshake and no new one can be taken for its acknowledge. The core reset
  // clears it through core ready.
  always_ff @(posedge hclk) begin
    if (launch) begin
      req <= 1'b1;
    end else if (!core_ready_seen || ack_seen) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      launched <= 1'b0;
    end else if (launch) begin
      launched <= 1'b1;
    end else if (response_valid) begin
      launched <= 1'b0;
    end
  end

  // not reset: after a fabric reset the core side may still be copying the
  // request that was in flight, and it must see the whole of it
  always_ff @(posedge hclk) begin
    if (launch) begin
      hold_addr <= request_addr;
      hold_write <= request_write;
      hold_wdata <= request_wdata;
    end
  end

  // response
  assign response_valid = request && (!core_ready_seen || (launched && ack_seen));
  assign response_error = !core_ready_seen;
  assign response_rdata = hold_rdata;

  // core side
  mdf_sync u_req_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_seen)
  );

  mdf_sync u_echo_sync (
    .clk (core_clk),
    .d   (reset_echo),
    .q   (reset_echo_synced)
  );

  // A request launched just as the core reset came is answered ERROR, so it
  // must never be performed. The core side arms only after the fabric side
  // has echoed the reset and req is seen low. The echo leaves at least one
  // hclk cycle after such a request and crosses through one register more,
  // so the request reaches this side first, while it is not yet armed.
  assign start = armed && req_seen && !busy && !ack;

  // With both clocks running from power-up, the fabric side's view of the
  // core domain, and so the echo, holds power-up values until the third hclk
  // edge, at most 7.5 ns after the clocks start, while the core side can leave
  // its first reset at its seventh core_clk edge (four edges of core_rst_n low
  // and two synchronizer stages). The core side therefore arms at the sixth
  // edge after its reset ends at the earliest. The echo that it then sees was
  // taken by u_echo_sync at the third edge after the reset ended, at least
  // nine core_clk periods (8.5 ns) after the clocks started, so it is never a
  // power-up value. After a later core reset this adds at most six core_clk
  // cycles to the release, and only when the echo is already high as the
  // reset ends.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settle <= 3'd0;
    end else if (settle != 3'd6) begin
      settle <= settle + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_echo_seen <= 1'b0;
      armed <= 1'b0;
      busy <= 1'b0;
      ack <= 1'b0;
      access <= 1'b0;
      access_addr <= '0;
      access_write <= 1'b0;
      access_wdata <= '0;
    end else begin
      access <= start;
      reset_echo_seen <= reset_echo_synced;
      if (settle == 3'd6 && reset_echo_seen && !req_seen) begin
        armed <= 1'b1;
      end
      if (start) begin
        busy <= 1'b1;
        access_addr <= hold_addr;
        access_write <= hold_write;
        access_wdata <= hold_wdata;
      end else if (access_done) begin
        busy <= 1'b0;
      end
      if (busy && access_done) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // not reset: the fabric side may take it while the acknowledge of an access
  // completed just before a core reset is still in its synchronizer
  always_ff @(posedge core_clk) begin
    if (busy && access_done) begin
      hold_rdata <= access_rdata;
    end
  end

endmodule
