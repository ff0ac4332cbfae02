// Ethernet transmitter

module me_mac_tx
  import me_mac_crc::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        frame_valid,
  output logic        frame_ready,

  input  logic        word_valid,
  output logic        word_ready,
  input  logic [15:0] word_data,
  input  logic        word_last,
  input  logic        word_odd,

  output logic [3:0]  txd_rise,
  output logic [3:0]  txd_fall,
  output logic        ctl_rise,
  output logic        ctl_fall
);

  localparam int MIN_BYTES = 60;
  localparam int GAP_BYTES = 12;

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP} state_t;

  state_t      state;
  logic [3:0]  count;
  logic [10:0] length;
  logic [31:0] crc;
  logic [7:0]  second;
  logic        second_valid;
  logic        second_last;

  logic [7:0]  tx_byte;
  logic        tx_en;
  logic        tx_er;

  // Stage each FIFO word in a register, to keep the block RAM output off the CRC path
  logic        staged_valid;
  logic [15:0] staged_data;
  logic        staged_last;
  logic        staged_odd;
  logic        staged_take;

  assign word_ready = !staged_valid || staged_take;

  always_ff @(posedge clk) begin
    if (word_valid && word_ready) begin
      staged_valid <= 1'b1;
      staged_data  <= word_data;
      staged_last  <= word_last;
      staged_odd   <= word_odd;
    end else if (staged_take)
      staged_valid <= 1'b0;
    if (rst)
      staged_valid <= 1'b0;
  end

  // Byte source of the current cycle
  logic [7:0]  data_byte;
  logic        data_end;

  always_comb begin
    data_byte   = second;
    data_end    = second_last;
    staged_take = 1'b0;
    if (state == DATA && !second_valid) begin
      staged_take = staged_valid;
      data_byte   = staged_data[15:8];
      data_end    = staged_last && staged_odd;
    end
  end

  assign frame_ready = state == IDLE;

  always_ff @(posedge clk) begin
    tx_er <= 1'b0;

    case (state)
      IDLE: begin
        tx_en <= 1'b0;
        if (frame_valid) begin
          state <= PREAMBLE;
          count <= 4'd7;
        end
      end

      PREAMBLE: begin
        tx_en   <= 1'b1;
        tx_byte <= count == 0 ? 8'hD5 : 8'h55;
        crc     <= CRC_INIT;
        length  <= '0;
        if (count == 0)
          state <= DATA;
        else
          count <= count - 1'b1;
      end

      DATA: begin
        // Send an error byte on underrun, which cannot happen while whole frames are queued
        if (!second_valid && !staged_valid) begin
          tx_byte <= 8'h00;
          tx_er   <= 1'b1;
        end else begin
          tx_byte <= data_byte;
          crc     <= crc_byte(crc, data_byte);
          length  <= length + 1'b1;
          if (staged_take) begin
            second       <= staged_data[7:0];
            second_valid <= !(staged_last && staged_odd);
            second_last  <= staged_last;
          end else
            second_valid <= 1'b0;
          if (data_end && length + 1'b1 < 11'(MIN_BYTES))
            state <= PAD;
          else if (data_end)
            state <= FCS;
          count <= '0;
        end
      end

      PAD: begin
        tx_byte <= 8'h00;
        crc     <= crc_byte(crc, 8'h00);
        length  <= length + 1'b1;
        if (length + 1'b1 == 11'(MIN_BYTES))
          state <= FCS;
      end

      FCS: begin
        tx_byte <= ~crc[8*count[1:0] +: 8];
        // Leave one gap byte to the IDLE cycle
        if (count == 3) begin
          state <= GAP;
          count <= 4'(GAP_BYTES - 2);
        end else
          count <= count + 1'b1;
      end

      GAP: begin
        tx_en <= 1'b0;
        if (count == 0)
          state <= IDLE;
        else
          count <= count - 1'b1;
      end

      default: state <= IDLE;
    endcase

    if (rst) begin
      state        <= IDLE;
      count        <= '0;
      tx_en        <= 1'b0;
      tx_er        <= 1'b0;
      second_valid <= 1'b0;
    end
  end

  // RGMII nibbles, low nibble and TX_EN on the rising edge
  always_comb begin
    txd_rise = tx_byte[3:0];
    txd_fall = tx_byte[7:4];
    ctl_rise = tx_en;
    ctl_fall = tx_en ^ tx_er;
  end

endmodule
