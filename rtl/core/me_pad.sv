// Top picture padding

module me_pad
  import me_pkg::*;
#(
  parameter int TOP_W = 1920,
  parameter int TOP_H = 1080
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        in_eof,
  input  logic        in_abort,

  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        out_sof,
  output logic        out_eol,
  output logic        out_eof,
  output logic        out_abort,

  output logic        overrun
);

  localparam int PAIRS      = TOP_W / 2;
  localparam int TOP_HP     = (TOP_H + 15) / 16 * 16;
  localparam int PAD_LINES  = TOP_HP - TOP_H;
  localparam int XW         = $clog2(PAIRS);
  localparam int LW         = $clog2(PAD_LINES + 2);

  (* no_rw_check *) logic [15:0] line_buffer [PAIRS];
  logic [XW-1:0] write_x, pad_x;
  logic [LW-1:0] pad_line;
  logic          padding, pad_phase, pad_done, dropping;
  logic          accept, pixel_beat;
  logic [XW-1:0] line_x;
  logic          read_pending, read_last_pair, read_last_line;
  logic [15:0]   read_data;

  // Input beats are dropped while padding runs, because the padded frame owns the output until its end.
  assign accept     = in_valid && !padding && (!dropping || in_sof);
  assign pixel_beat = accept && !in_abort;

  // store the last active line
  assign line_x = in_sof ? '0 : write_x;

  always_ff @(posedge clk) begin
    if (pixel_beat) line_buffer[line_x] <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_x <= '0;
    end else if (accept && in_abort) begin
      write_x <= '0;
    end else if (pixel_beat) begin
      if (in_eol || line_x == XW'(PAIRS - 1)) write_x <= '0;
      else write_x <= line_x + 1'b1;
    end
  end

  // drop a frame that starts inside the padding
  always_ff @(posedge clk) begin
    if (rst) begin
      dropping <= 1'b0;
      overrun  <= 1'b0;
    end else begin
      overrun <= in_valid && !in_abort && padding && !dropping;
      if (in_valid && !in_abort && padding) dropping <= 1'b1;
      else if (accept && in_sof) dropping <= 1'b0;
    end
  end

  // repeat the buffered line at one pair every other cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      padding      <= 1'b0;
      pad_phase    <= 1'b0;
      pad_done     <= 1'b0;
      pad_x        <= '0;
      pad_line     <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= 1'b0;
      if (!padding) begin
        if (PAD_LINES > 0 && pixel_beat && in_eof) begin
          padding   <= 1'b1;
          pad_phase <= 1'b0;
          pad_x     <= '0;
          pad_line  <= '0;
        end
      end else if (pad_done) begin
        padding  <= 1'b0;
        pad_done <= 1'b0;
      end else begin
        pad_phase <= !pad_phase;
        if (!pad_phase) begin
          read_pending   <= 1'b1;
          read_last_pair <= pad_x == XW'(PAIRS - 1);
          read_last_line <= pad_line == LW'(PAD_LINES - 1);
          if (pad_x == XW'(PAIRS - 1)) begin
            pad_x <= '0;
            if (pad_line == LW'(PAD_LINES - 1)) pad_done <= 1'b1;
            else pad_line <= pad_line + 1'b1;
          end else begin
            pad_x <= pad_x + 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_data <= line_buffer[pad_x];
  end

  // register the output
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_abort <= 1'b0;
      out_sof   <= 1'b0;
      out_eol   <= 1'b0;
      out_eof   <= 1'b0;
    end else if (read_pending) begin
      out_valid <= 1'b1;
      out_abort <= 1'b0;
      out_sof   <= 1'b0;
      out_eol   <= read_last_pair;
      out_eof   <= read_last_pair && read_last_line;
    end else begin
      out_valid <= accept;
      out_abort <= accept && in_abort;
      out_sof   <= pixel_beat && in_sof;
      out_eol   <= pixel_beat && in_eol;
      out_eof   <= pixel_beat && in_eof && PAD_LINES == 0;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= read_pending ? read_data : in_data;
  end

endmodule
