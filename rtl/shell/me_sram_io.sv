// SRAM bank pins

module me_sram_io (
  input  logic        sram_clk,
  input  logic        capture_clk,

  input  logic [19:0] a,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        oe_n,
  input  logic [35:0] dq_out,
  input  logic [35:0] dq_hiz,
  output logic [35:0] dq_in,

  output logic        pad_clk,
  output logic [19:0] pad_a,
  output logic        pad_ce_n,
  output logic        pad_we_n,
  output logic        pad_oe_n,
  output logic        pad_adv_n,
  output logic        pad_cen_n,
  output logic [3:0]  pad_bw_n,
  inout  wire  [35:0] pad_dq
);

  // forward the clock
  me_mac_oddr clock_out (.clk(sram_clk), .d0(1'b1), .d1(1'b0), .q(pad_clk));

  // Address and control leave from I/O registers. OE# only changes with the
  // reset, so a fabric register will do, and synthesis may share it between
  // the banks.
  (* syn_useioff *) logic [19:0] a_q;
  (* syn_useioff *) logic        ce_n_q;
  (* syn_useioff *) logic        we_n_q;
  logic                          oe_n_q;

  // Start deselected, because these registers have no reset and follow the
  // controller a cycle late.
  initial begin
    ce_n_q = 1'b1;
    we_n_q = 1'b1;
    oe_n_q = 1'b1;
  end

  always_ff @(posedge sram_clk) begin
    a_q    <= a;
    ce_n_q <= ce_n;
    we_n_q <= we_n;
    oe_n_q <= oe_n;
  end

  assign pad_a     = a_q;
  assign pad_ce_n  = ce_n_q;
  assign pad_we_n  = we_n_q;
  assign pad_oe_n  = oe_n_q;
  assign pad_adv_n = 1'b0;
  assign pad_cen_n = 1'b0;
  assign pad_bw_n  = 4'b0000;

  // Write data and its enable leave from fabric registers, because the I/O
  // logic of a data pin holds the capture register on the other clock. The
  // floorplan places each pin's two registers in the tiles next to its pad.
  logic [35:0] out_q;
  logic [35:0] hiz_q;

  initial hiz_q = '1;

  always_ff @(posedge sram_clk)
    out_q <= dq_out;

  // Keep one enable register per pin. The controller drives every bit of
  // dq_hiz from one register, and synthesis would otherwise merge the 36
  // copies into one flip-flop far from most of its pads.
  for (genvar i = 0; i < 36; i++) begin : g_hiz
    (* keep *)
    always_ff @(posedge sram_clk)
      hiz_q[i] <= dq_hiz[i];
  end

  // capture read data in the I/O registers
  logic [35:0] pad_in;
  (* syn_useioff *) logic [35:0] in_q;

  for (genvar i = 0; i < 36; i++) begin : g_dq
    me_io_bidir bidir (.out(out_q[i]), .hiz(hiz_q[i]), .in(pad_in[i]), .pad(pad_dq[i]));
  end

  always_ff @(posedge capture_clk)
    in_q <= pad_in;

  assign dq_in = in_q;

endmodule
