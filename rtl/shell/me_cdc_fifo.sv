// Clock-crossing FIFO

module me_cdc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  wclk,
  input  logic                  wrst,
  input  logic                  w_valid,
  output logic                  w_ready,
  input  logic [WIDTH-1:0]      w_data,
  output logic [DEPTH_LOG2:0]   w_free,

  input  logic                  rclk,
  input  logic                  rrst,
  output logic                  r_valid,
  input  logic                  r_ready,
  output logic [WIDTH-1:0]      r_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW = DEPTH_LOG2 + 1;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] gray);
    logic [PW-1:0] value;
    value[PW-1] = gray[PW-1];
    for (int i = PW - 2; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  logic [WIDTH-1:0] mem [DEPTH];
  logic [PW-1:0]    wgray;
  logic [PW-1:0]    rgray;
  logic             write_held;
  logic             read_held;

  // A reset of the write side must reach the read side before the write
  // pointer drops to 0, or the read side would take the drop for new entries
  // and replay stale ones. The write side therefore holds its pointer and
  // raises write_held until the read side answers with read_held, and the
  // read side empties itself while write_held is up. Both sides must still be
  // reset for the FIFO to restart empty.

  // write side, with space registered for timing
  logic [PW-1:0] wbin;
  logic [PW-1:0] rgray_meta;
  logic [PW-1:0] rgray_sync;
  logic [PW-1:0] rbin_sync;
  logic [PW-1:0] used;
  logic [PW-1:0] free;
  logic          full;
  logic          push;
  logic          answer_meta;
  logic          answer;
  logic          answer_fresh;
  logic          clearing;
  logic          write_open;

  assign used    = wbin - rbin_sync;
  assign w_ready = write_open && !wrst && !full;
  assign w_free  = (write_open && !wrst) ? free : '0;
  assign push    = w_valid && w_ready;

  always_ff @(posedge wclk)
    if (push)
      mem[wbin[DEPTH_LOG2-1:0]] <= w_data;

  initial begin
    answer_meta  = 1'b0;
    answer       = 1'b0;
    answer_fresh = 1'b0;
    clearing     = 1'b0;
    write_open   = 1'b0;
    write_held   = 1'b1;
  end

  // bring the answer over
  always_ff @(posedge wclk) begin
    answer_meta <= read_held;
    answer      <= answer_meta;
  end

  always_ff @(posedge wclk) begin
    if (wrst || clearing) begin
      write_open <= 1'b0;
      write_held <= 1'b1;
      free       <= '0;
      full       <= 1'b1;

      // An answer counts only once it has dropped since the last reset ended.
      if (!answer)
        answer_fresh <= 1'b1;
      if (answer && answer_fresh) begin
        wbin       <= '0;
        wgray      <= '0;
        rgray_meta <= '0;
        rgray_sync <= '0;
        rbin_sync  <= '0;
        clearing   <= 1'b0;
      end else begin
        clearing   <= 1'b1;
      end
    end else begin
      write_open   <= 1'b1;
      write_held   <= 1'b0;
      answer_fresh <= 1'b0;
      if (push) begin
        wbin  <= wbin + 1'b1;
        wgray <= to_gray(wbin + 1'b1);
        free  <= PW'(DEPTH) - used - 1'b1;
        full  <= used == PW'(DEPTH - 1);
      end else begin
        free  <= PW'(DEPTH) - used;
        full  <= used == PW'(DEPTH);
      end
      rgray_meta <= rgray;
      rgray_sync <= rgray_meta;
      rbin_sync  <= from_gray(rgray_sync);
    end
  end

  // read side, one output register ahead of the memory
  logic [PW-1:0] rbin;
  logic [PW-1:0] wgray_meta;
  logic [PW-1:0] wgray_sync;
  logic [PW-1:0] wbin_sync;
  logic          held_meta;
  logic          write_seen;
  logic          emptied;
  logic          held;
  logic          load;

  assign emptied = rrst || write_seen;
  assign r_valid = held && !emptied;
  assign load    = rbin != wbin_sync && (!held || r_ready);

  always_ff @(posedge rclk)
    if (load)
      r_data <= mem[rbin[DEPTH_LOG2-1:0]];

  initial begin
    held_meta  = 1'b0;
    write_seen = 1'b0;
    read_held  = 1'b0;
  end

  always_ff @(posedge rclk) begin
    held_meta  <= write_held;
    write_seen <= held_meta;
    read_held  <= write_seen;
  end

  always_ff @(posedge rclk) begin
    if (emptied) begin
      rbin       <= '0;
      rgray      <= '0;
      wgray_meta <= '0;
      wgray_sync <= '0;
      wbin_sync  <= '0;
      held       <= 1'b0;
    end else begin
      if (load) begin
        rbin  <= rbin + 1'b1;
        rgray <= to_gray(rbin + 1'b1);
        held  <= 1'b1;
      end else if (r_ready) begin
        held <= 1'b0;
      end
      wgray_meta <= wgray;
      wgray_sync <= wgray_meta;
      wbin_sync  <= from_gray(wgray_sync);
    end
  end

endmodule
