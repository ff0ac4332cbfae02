// Primitive model check

`timescale 1ps/1ps

module tb_models;

  localparam int CYCLES = 20000;

  int failures = 0;

  task automatic expect_equal(input string what, input logic [127:0] want, input logic [127:0] got);
    // the RTL memories start unknown, the block RAMs at zero
    if (!$isunknown(want) && want !== got) begin
      failures++;
      if (failures <= 10) $display("models: FAIL %s at %0t: %h from the RTL, %h from the netlist", what, $time, want, got);
    end
  endtask

  // Block RAM shapes against yosys's own mapping

  logic clk = 1'b0;
  logic read_clk = 1'b0;

  always #5000 clk = !clk;
  always #7100 read_clk = !read_clk;

  logic         wide_write;
  logic [8:0]   wide_write_address, wide_read_address;
  logic [127:0] wide_write_data;
  wire  [127:0] wide_rtl, wide_netlist;

  check_wide wide (.clk, .write(wide_write), .write_address(wide_write_address), .write_data(wide_write_data),
                   .read_address(wide_read_address), .read_data(wide_rtl));
  check_wide_netlist wide_mapped (.clk, .write(wide_write), .write_address(wide_write_address),
                                  .write_data(wide_write_data), .read_address(wide_read_address),
                                  .read_data(wide_netlist));

  logic        narrow_write, narrow_read;
  logic [9:0]  narrow_write_address, narrow_read_address;
  logic [15:0] narrow_write_data;
  wire  [15:0] narrow_rtl, narrow_netlist;

  check_narrow narrow (.clk, .write(narrow_write), .write_address(narrow_write_address),
                       .write_data(narrow_write_data), .read(narrow_read), .read_address(narrow_read_address),
                       .read_data(narrow_rtl));
  check_narrow_netlist narrow_mapped (.clk, .write(narrow_write), .write_address(narrow_write_address),
                                      .write_data(narrow_write_data), .read(narrow_read),
                                      .read_address(narrow_read_address), .read_data(narrow_netlist));

  logic [3:0]  bytes_write;
  logic [8:0]  bytes_write_address, bytes_read_address;
  logic [31:0] bytes_write_data;
  wire  [31:0] bytes_rtl, bytes_netlist;

  check_bytes bytes (.clk, .write(bytes_write), .write_address(bytes_write_address), .write_data(bytes_write_data),
                     .read_address(bytes_read_address), .read_data(bytes_rtl));
  check_bytes_netlist bytes_mapped (.clk, .write(bytes_write), .write_address(bytes_write_address),
                                    .write_data(bytes_write_data), .read_address(bytes_read_address),
                                    .read_data(bytes_netlist));

  logic        two_write;
  logic [8:0]  two_write_address, two_read_address;
  logic [35:0] two_write_data;
  wire  [35:0] two_rtl, two_netlist;

  check_two_clocks two (.write_clk(clk), .read_clk, .write(two_write), .write_address(two_write_address),
                        .write_data(two_write_data), .read_address(two_read_address), .read_data(two_rtl));
  check_two_clocks_netlist two_mapped (.write_clk(clk), .read_clk, .write(two_write),
                                       .write_address(two_write_address), .write_data(two_write_data),
                                       .read_address(two_read_address), .read_data(two_netlist));

  // drive few addresses, so reads often meet the word written in the same cycle
  int cycle = 0;

  always @(negedge clk) begin
    cycle++;
    wide_write = $urandom;
    wide_write_address = $urandom % 16;
    wide_read_address = $urandom % 16;
    wide_write_data = {$urandom, $urandom, $urandom, $urandom};
    narrow_write = $urandom;
    narrow_read = $urandom;
    narrow_write_address = $urandom % 16;
    narrow_read_address = $urandom % 16;
    narrow_write_data = $urandom;
    bytes_write = $urandom;
    bytes_write_address = $urandom % 16;
    bytes_read_address = $urandom % 16;
    bytes_write_data = $urandom;
    two_write = $urandom;
    two_write_address = $urandom % 16;
    two_read_address = $urandom % 16;
    two_write_data = {$urandom, $urandom};
  end

  always @(posedge clk) begin
    #1000;
    expect_equal("36-bit wide memory", wide_rtl, wide_netlist);
    expect_equal("18-bit memory", narrow_rtl, narrow_netlist);
    expect_equal("byte lanes", bytes_rtl, bytes_netlist);
  end

  always @(posedge read_clk) begin
    #1000;
    expect_equal("two clocks", two_rtl, two_netlist);
  end

  // Multipliers

  logic [15:0]        a;
  logic [11:0]        b;
  logic signed [15:0] c;
  logic signed [9:0]  d;
  logic [10:0]        e;
  logic signed [8:0]  f;
  logic [7:0]         g;
  wire  [92:0]        products_rtl, products_netlist;

  check_multiply multiply (.a, .b, .c, .d, .e, .f, .g, .unsigned_product(products_rtl[27:0]),
                           .signed_product(products_rtl[53:28]), .constant_product(products_rtl[74:54]),
                           .mixed_product(products_rtl[92:75]));
  check_multiply_netlist multiply_mapped (.a, .b, .c, .d, .e, .f, .g, .unsigned_product(products_netlist[27:0]),
                                          .signed_product(products_netlist[53:28]),
                                          .constant_product(products_netlist[74:54]),
                                          .mixed_product(products_netlist[92:75]));

  always @(negedge clk) begin
    {a, b, c, d} = {$urandom, $urandom};
    {e, f, g} = $urandom;
    #1000;
    expect_equal("products", products_rtl, products_netlist);
  end

  // DDR registers against the RTL stand-ins

  logic ddr_d0, ddr_d1, ddr_d;
  wire  oddr_rtl, oddr_model;
  wire  [1:0] iddr_rtl, iddr_model;

  me_mac_oddr oddr_stand_in (.clk, .d0(ddr_d0), .d1(ddr_d1), .q(oddr_rtl));
  ODDRX1F oddr (.SCLK(clk), .RST(1'b0), .D0(ddr_d0), .D1(ddr_d1), .Q(oddr_model));
  me_mac_iddr iddr_stand_in (.clk, .d(ddr_d), .q0(iddr_rtl[0]), .q1(iddr_rtl[1]));
  IDDRX1F iddr (.SCLK(clk), .RST(1'b0), .D(ddr_d), .Q0(iddr_model[0]), .Q1(iddr_model[1]));

  always @(negedge clk) {ddr_d0, ddr_d1} = $urandom;
  always @(clk) ddr_d <= #2000 $urandom;

  always @(clk) begin
    #1500;
    if (cycle > 4) begin
      expect_equal("ODDRX1F output", oddr_rtl, oddr_model);
      expect_equal("IDDRX1F outputs", iddr_rtl, iddr_model);
    end
  end

  // PLL with the shell's PLL1 settings

  logic reference = 1'b0;
  wire  core, sram, capture, locked;

  always #20001 reference = !reference;

  EHXPLLL #(
    .CLKI_DIV(5), .CLKFB_DIV(18), .CLKOP_DIV(5), .CLKOS_DIV(3), .CLKOS2_DIV(3),
    .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"),
    .CLKOP_CPHASE(2), .CLKOS_CPHASE(2), .CLKOS2_CPHASE(3), .CLKOS2_FPHASE(4)
  ) pll (
    .CLKI(reference), .CLKFB(core), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(core), .CLKOS(sram), .CLKOS2(capture), .CLKOS3(), .LOCK(locked),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // edge times in ps after lock, checked against the divider arithmetic
  realtime reference_edge, core_edge, sram_edge, capture_edge;
  int core_edges = 0, aligned = 0;

  always @(posedge reference) reference_edge = $realtime;
  always @(posedge sram) sram_edge = $realtime;

  always @(posedge core) begin
    if (core_edges > 0) check_time("core clock period", $realtime - core_edge, 40002.0 * 5 / 18);
    core_edge = $realtime;
    core_edges++;
    if (core_edge - reference_edge < 1.0) aligned++;
  end

  always @(posedge capture) begin
    if (sram_edge > 0) begin
      check_time("SRAM clock period", $realtime - capture_edge, 40002.0 * 3 / 18);
      check_time("capture phase after the SRAM clock", $realtime - sram_edge, 40002.0 * 3 / 18 / 2);
    end
    capture_edge = $realtime;
  end

  task automatic check_time(input string what, input real got, input real want);
    if (capture_edge > 0 && (got < want - 1.0 || got > want + 1.0)) begin
      failures++;
      if (failures <= 10) $display("models: FAIL %s %0.1f ps, %0.1f ps expected", what, got, want);
    end
  endtask

  // Run

  initial begin
    $display("models: block RAM, multiplier, DDR and PLL models against their references");
    #(CYCLES * 10000);
    if (!locked) begin
      failures++;
      $display("models: FAIL PLL never locked");
    end
    if (aligned < 10) begin
      failures++;
      $display("models: FAIL core clock met the reference edge %0d times in %0d cycles", aligned, core_edges);
    end
    $display("models: %0d cycles, %0d core clock edges, %0d on a reference edge, %0d failures", cycle, core_edges,
             aligned, failures);
    if (failures != 0) $fatal(1, "models: failed");
    $display("models: passed");
    $finish;
  end

endmodule
