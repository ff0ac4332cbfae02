// Reset controller

module me_reset_ctrl #(
  parameter int PIX_STEADY_CYCLES = 4096,
  parameter int CLOCK_STEADY_CYCLES = 64
) (
  input  logic       ref_clk,
  input  logic       pin_rst_n,
  input  logic       pll1_locked,
  input  logic       pll2_locked,
  input  logic       vid_lock,

  input  logic       pix_clk,
  input  logic       sram_clk,
  input  logic       etx_clk,
  input  logic       erx_clk,
  input  logic       core_clk,

  input  logic [4:0] reset_request,

  output logic       pix_rst,
  output logic       pix_prst,
  output logic       sram_rst,
  output logic       sram_prst,
  output logic       etx_rst,
  output logic       etx_prst,
  output logic       erx_rst,
  output logic       erx_prst,
  output logic       core_rst,
  output logic [3:0] core_prst,

  output logic [4:0] clock_running,
  output logic       all_running
);

  localparam int PIX  = 0;
  localparam int SRAM = 1;
  localparam int ETX  = 2;
  localparam int ERX  = 3;
  localparam int CORE = 4;

  localparam int STALL_LIMIT = 16;

  localparam logic [2:0] HOLD    = 3'd0;
  localparam logic [2:0] RELEASE = 3'd1;
  localparam logic [2:0] OPEN    = 3'd2;
  localparam logic [2:0] RUN     = 3'd3;
  localparam logic [2:0] CLOSE   = 3'd4;

  logic [4:0] domain_clk;
  logic [4:0] domain_rst;

  assign domain_clk = {core_clk, erx_clk, etx_clk, sram_clk, pix_clk};
  assign {core_rst, erx_rst, etx_rst, sram_rst, pix_rst} = domain_rst;

  // synchronize pin and lock inputs
  logic pin_ok;
  logic pll1_ok;
  logic pll2_ok;
  logic lock_ok;

  me_sync #(.WIDTH(4)) input_sync (
    .clk(ref_clk),
    .d({pin_rst_n, pll1_locked, pll2_locked, vid_lock}),
    .q({pin_ok, pll1_ok, pll2_ok, lock_ok})
  );

  // bring register requests over from the core clock
  logic [4:0] pulse_request;

  for (genvar d = 0; d < 5; d++) begin : g_request
    me_sync_pulse request_sync (
      .src_clk(core_clk), .src_pulse(reset_request[d]),
      .dst_clk(ref_clk), .dst_pulse(pulse_request[d])
    );
  end

  // watch each clock through a divided toggle
  logic [4:0] running;

  for (genvar d = 0; d < 5; d++) begin : g_watch
    logic [4:0] divider;
    logic       toggle;
    logic       toggle_last;
    logic [4:0] stall;

    initial begin
      divider     = '0;
      toggle_last = 1'b0;
      stall       = 5'(STALL_LIMIT);
      running[d]  = 1'b0;
    end

    always_ff @(posedge domain_clk[d])
      divider <= divider + 1'b1;

    me_sync toggle_sync (.clk(ref_clk), .d(divider[4]), .q(toggle));

    always_ff @(posedge ref_clk) begin
      toggle_last <= toggle;
      if (toggle != toggle_last)
        stall <= '0;
      else if (stall != 5'(STALL_LIMIT))
        stall <= stall + 1'b1;
      running[d] <= stall != 5'(STALL_LIMIT);
    end
  end

  assign clock_running = running;

  // level requests
  logic [4:0] level_request;

  assign level_request[PIX]  = !pin_ok || !running[PIX]  || !lock_ok;
  assign level_request[SRAM] = !pin_ok || !running[SRAM] || !pll1_ok;
  assign level_request[ETX]  = !pin_ok || !running[ETX]  || !pll2_ok;
  assign level_request[ERX]  = !pin_ok || !running[ERX];
  assign level_request[CORE] = !pin_ok || !running[CORE] || !pll1_ok;

  // count steady clock time before a release
  logic [4:0] steady;

  for (genvar d = 0; d < 5; d++) begin : g_steady
    localparam int LIMIT = d == PIX ? PIX_STEADY_CYCLES : CLOCK_STEADY_CYCLES;
    localparam int CW = $clog2(LIMIT + 1);
    logic [CW-1:0] count;

    initial begin
      count     = '0;
      steady[d] = 1'b0;
    end

    always_ff @(posedge ref_clk) begin
      if (level_request[d])
        count <= '0;
      else if (count != CW'(LIMIT))
        count <= count + 1'b1;
      steady[d] <= !level_request[d] && count == CW'(LIMIT);
    end
  end

  // domain sequencers
  logic [2:0] state [5];
  logic [4:0] rst_req;
  logic [4:0] rst_ack;
  logic [4:0] port_req;
  logic [4:0] alive;
  logic [4:0] ports_closed;
  logic [4:0] ports_open;
  logic [4:0] incoming_settled;
  logic [4:0] pending;

  logic [3:0] to_core_ack;
  logic [3:0] from_core_ack;

  for (genvar d = 0; d < 5; d++) begin : g_alive
    assign alive[d] = state[d] != HOLD && running[d];
  end

  // Port resets toward a neighbour that is itself held in reset, or whose
  // clock has stopped, are not waited for. Its own release waits for them.
  for (genvar d = 0; d < 4; d++) begin : g_side
    assign ports_closed[d]     = to_core_ack[d] || !alive[CORE];
    assign ports_open[d]       = !to_core_ack[d] || !alive[CORE];
    assign incoming_settled[d] = from_core_ack[d] == port_req[CORE];
  end

  assign ports_closed[CORE]     = &(from_core_ack | ~alive[3:0]);
  assign ports_open[CORE]       = &(~from_core_ack | ~alive[3:0]);
  assign incoming_settled[CORE] = to_core_ack == port_req[3:0];

  for (genvar d = 0; d < 5; d++) begin : g_fsm
    logic       request;
    logic [2:0] next;

    assign request = level_request[d] || pending[d];

    always_comb begin
      next = state[d];
      case (state[d])
        HOLD:    if (!level_request[d] && steady[d] && rst_ack[d] && incoming_settled[d]) next = RELEASE;
        RELEASE: if (request) next = CLOSE; else if (!rst_ack[d]) next = OPEN;
        OPEN:    if (request) next = CLOSE; else if (ports_open[d]) next = RUN;
        RUN:     if (request) next = CLOSE;
        default: if (ports_closed[d]) next = HOLD;
      endcase
    end

    initial begin
      state[d]    = HOLD;
      rst_req[d]  = 1'b1;
      port_req[d] = 1'b1;
      pending[d]  = 1'b0;
    end

    always_ff @(posedge ref_clk) begin
      state[d]    <= next;
      rst_req[d]  <= next == HOLD;
      port_req[d] <= next != OPEN && next != RUN;
      pending[d]  <= (pending[d] || pulse_request[d]) && next != HOLD;
    end
  end

  // domain resets and their acknowledges
  for (genvar d = 0; d < 5; d++) begin : g_reset
    logic seen;

    initial seen = 1'b0;

    me_sync_reset reset_sync (.clk(domain_clk[d]), .request(rst_req[d]), .rst(domain_rst[d]));

    always_ff @(posedge domain_clk[d])
      seen <= domain_rst[d];

    me_sync ack_sync (.clk(ref_clk), .d(seen), .q(rst_ack[d]));
  end

  // Port resets on each side of every core crossing. Each is synchronized into its running
  // domain and asserts on that domain's clock, so that every load there takes its rise in the
  // same cycle. A domain whose clock has stopped is held in its own reset meanwhile.
  logic [3:0] neighbour_prst;

  assign {erx_prst, etx_prst, sram_prst, pix_prst} = neighbour_prst;

  for (genvar d = 0; d < 4; d++) begin : g_port
    logic into_core_seen;
    logic from_core_seen;

    initial begin
      into_core_seen = 1'b0;
      from_core_seen = 1'b0;
    end

    me_sync #(.INIT(1'b1)) into_core (.clk(core_clk), .d(port_req[d]), .q(core_prst[d]));

    always_ff @(posedge core_clk)
      into_core_seen <= core_prst[d];

    me_sync into_core_ack (.clk(ref_clk), .d(into_core_seen), .q(to_core_ack[d]));

    me_sync #(.INIT(1'b1)) from_core (.clk(domain_clk[d]), .d(port_req[CORE]), .q(neighbour_prst[d]));

    always_ff @(posedge domain_clk[d])
      from_core_seen <= neighbour_prst[d];

    me_sync from_core_ack_sync (.clk(ref_clk), .d(from_core_seen), .q(from_core_ack[d]));
  end

  // status
  initial all_running = 1'b0;

  always_ff @(posedge ref_clk) begin
    all_running <= 1'b1;
    for (int d = 0; d < 5; d++)
      if (state[d] != RUN)
        all_running <= 1'b0;
  end

endmodule
