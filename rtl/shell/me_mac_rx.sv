// Ethernet receiver

module me_mac_rx
  import me_mac_crc::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [3:0]  rxd_rise,
  input  logic [3:0]  rxd_fall,
  input  logic        ctl_rise,
  input  logic        ctl_fall,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [15:0] out_data,
  output logic        out_last,
  output logic        out_odd,
  output logic        out_error
);

  typedef enum logic [1:0] {IDLE, PREAMBLE, FRAME, DISCARD} state_t;

  state_t      state;
  logic [7:0]  rx_byte;
  logic        rx_dv;
  logic        rx_er;
  logic [31:0] crc;
  logic        error_seen;
  logic [7:0]  tail [4];
  logic [2:0]  tail_count;
  logic [15:0] hold;
  logic        hold_valid;
  logic        hold_half;
  logic        flush;

  // Register the DDR pairs, low nibble first
  always_ff @(posedge clk) begin
    rx_byte <= {rxd_fall, rxd_rise};
    rx_dv   <= ctl_rise;
    rx_er   <= ctl_rise ^ ctl_fall;
  end

  // Data bytes leave the four-byte delay line, so the FCS is never delivered
  logic data_byte;
  logic frame_end;
  logic crc_bad;

  assign data_byte = state == FRAME && rx_dv && tail_count == 3'd4;
  assign frame_end = state == FRAME && !rx_dv;
  assign crc_bad   = crc != CRC_RESIDUE;

  // Push a finished word, or the error beat that closes an overflowed frame
  always_comb begin
    out_valid = 1'b0;
    out_data  = hold;
    out_last  = 1'b0;
    out_odd   = 1'b0;
    out_error = 1'b0;
    if (flush) begin
      out_valid = 1'b1;
      out_last  = 1'b1;
      out_error = 1'b1;
    end else if (data_byte && hold_valid && !hold_half)
      out_valid = 1'b1;
    else if (frame_end && hold_valid) begin
      out_valid = 1'b1;
      out_last  = 1'b1;
      out_odd   = hold_half;
      out_error = crc_bad || error_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (flush && out_ready)
      flush <= 1'b0;

    case (state)
      IDLE:
        if (rx_dv) begin
          if (flush)
            state <= DISCARD;
          else if (rx_byte == 8'h55)
            state <= PREAMBLE;
          else if (rx_byte == 8'hD5)
            state <= FRAME;
          else
            state <= DISCARD;
        end

      PREAMBLE:
        if (!rx_dv)
          state <= IDLE;
        else if (rx_byte == 8'hD5)
          state <= FRAME;
        else if (rx_byte != 8'h55)
          state <= DISCARD;

      FRAME:
        if (rx_dv) begin
          crc        <= crc_byte(crc, rx_byte);
          error_seen <= error_seen || rx_er;
          tail[0]    <= rx_byte;
          for (int i = 1; i < 4; i++)
            tail[i] <= tail[i-1];
          if (tail_count != 3'd4)
            tail_count <= tail_count + 1'b1;

          if (data_byte) begin
            if (!hold_valid || !hold_half) begin
              hold       <= {tail[3], 8'h00};
              hold_valid <= 1'b1;
              hold_half  <= 1'b1;
            end else begin
              hold[7:0] <= tail[3];
              hold_half <= 1'b0;
            end

            // Drop the rest of the frame on overflow and close it with an error beat
            if (hold_valid && !hold_half && !out_ready) begin
              flush      <= 1'b1;
              hold_valid <= 1'b0;
              state      <= DISCARD;
            end
          end
        end else begin
          if (hold_valid && !out_ready)
            flush <= 1'b1;
          hold_valid <= 1'b0;
          state      <= IDLE;
        end

      DISCARD:
        if (!rx_dv)
          state <= IDLE;

      default: state <= DISCARD;
    endcase

    // Start a frame after the SFD
    if (state != FRAME) begin
      crc        <= CRC_INIT;
      error_seen <= 1'b0;
      tail_count <= '0;
    end

    // Wait for an idle line after reset so a frame is never joined halfway
    if (rst) begin
      state      <= DISCARD;
      hold_valid <= 1'b0;
      flush      <= 1'b0;
    end
  end

endmodule
