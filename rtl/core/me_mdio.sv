// MDIO master, clause 22

module me_mdio #(
  parameter int HALF_PERIOD = 20
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy,
  input  logic [4:0]  register,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic        done,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_o,
  output logic        mdio_oe,
  input  logic        mdio_i
);

  localparam int TIMER_WIDTH = $clog2(HALF_PERIOD);

  logic [TIMER_WIDTH-1:0] timer;
  logic [5:0]             bit_index;
  logic [63:0]            shift;
  logic                   reading;
  logic [1:0]             mdio_sync;

  always_ff @(posedge clk)
    mdio_sync <= {mdio_sync[0], mdio_i};

  always_ff @(posedge clk) begin
    done <= 1'b0;

    if (!busy) begin
      mdc     <= 1'b0;
      mdio_oe <= 1'b0;
      if (start) begin
        busy      <= 1'b1;
        reading   <= read;
        bit_index <= '0;
        timer     <= '0;
        shift     <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy, register,
                      read ? 2'b11 : 2'b10, read ? 16'hFFFF : write_data};
        mdio_oe   <= 1'b1;
      end
    end else if (timer != TIMER_WIDTH'(HALF_PERIOD - 1))
      timer <= timer + 1'b1;
    else begin
      timer <= '0;
      mdc   <= !mdc;

      // Sample read data as MDC rises, two half periods after the PHY's previous edge
      if (!mdc && reading && bit_index >= 6'd48)
        read_data <= {read_data[14:0], mdio_sync[1]};

      // Change the line as MDC falls, and release it from the turnaround of a read
      if (mdc) begin
        bit_index <= bit_index + 1'b1;
        shift     <= {shift[62:0], 1'b0};
        mdio_oe   <= !(reading && bit_index >= 6'd45);
        if (bit_index == 6'd63) begin
          busy    <= 1'b0;
          done    <= 1'b1;
          mdio_oe <= 1'b0;
        end
      end
    end

    if (rst) begin
      busy    <= 1'b0;
      done    <= 1'b0;
      mdc     <= 1'b0;
      mdio_oe <= 1'b0;
      shift   <= '1;
    end
  end

  assign mdio_o = shift[63];

endmodule
