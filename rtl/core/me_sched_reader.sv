// Scheduler read requester

module me_sched_reader
  import me_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [2:0]  epoch,

  input  logic        req_valid,
  output logic        req_ready,
  input  window_req_t req,

  // next burst, rows in order, at most 16 words
  output logic        head_valid,
  output logic [1:0]  head_bank,
  output logic        head_buffer,
  output logic [2:0]  head_picture,
  output logic [10:0] head_y,
  output logic [8:0]  head_x,
  output logic [4:0]  head_len,
  output logic [4:0]  head_row,
  output logic [2:0]  head_burst,
  output logic [2:0]  head_epoch,

  input  logic        grant,
  input  logic        burst_done
);

  logic        buffer;
  logic [2:0]  picture, accepted_epoch;
  logic [8:0]  first_x, words;
  logic [4:0]  rows;
  logic        busy, issued;
  logic [4:0]  row;
  logic [2:0]  burst;
  logic [10:0] y;
  logic [1:0]  bank;
  logic [4:0]  x_high, left_high;
  logic [5:0]  outstanding;
  logic        row_end, last_row, words_short;
  logic        request_short, left_short;

  // Bursts move in steps of 16 words, so only the upper five bits of the column and of the
  // words left change, and the lower four stay those of the request.
  assign request_short = req.words[8:5] == '0 && (!req.words[4] || req.words[3:0] == '0);
  assign left_short    = left_high[4:2] == '0 && (!left_high[1] || !left_high[0] && words[3:0] == '0);

  assign req_ready    = !busy;
  assign head_valid   = busy && !issued;
  assign head_bank    = bank;
  assign head_buffer  = buffer;
  assign head_picture = picture;
  assign head_y       = y;
  assign head_x       = {x_high, first_x[3:0]};
  assign head_len     = row_end ? {left_high[0], words[3:0]} : 5'd16;
  assign head_row     = row;
  assign head_burst   = burst;
  assign head_epoch   = accepted_epoch;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy        <= 1'b0;
      issued      <= 1'b0;
      outstanding <= '0;
    end else begin
      // accept a request
      if (req_valid && !busy) begin
        busy           <= 1'b1;
        issued         <= req.rows == '0 || req.words == '0;
        buffer         <= req.buffer;
        accepted_epoch <= epoch;
        picture        <= req.picture;
        first_x        <= req.win_x_word;
        words          <= req.words;
        rows           <= req.rows;
        row            <= '0;
        burst          <= '0;
        y              <= req.win_y;
        bank           <= line_bank(req.win_y);
        x_high         <= req.win_x_word[8:4];
        left_high      <= req.words[8:4];
        row_end        <= request_short;
        words_short    <= request_short;
        last_row       <= req.rows[4:1] == '0;
      end

      // advance after a grant
      if (grant) begin
        if (!row_end) begin
          burst     <= burst + 3'd1;
          x_high    <= x_high + 5'd1;
          left_high <= left_high - 5'd1;
          row_end   <= left_short;
        end else if (last_row) begin
          issued <= 1'b1;
        end else begin
          row       <= row + 5'd1;
          burst     <= '0;
          y         <= y + 11'd1;
          bank      <= bank == 2'd2 ? 2'd0 : bank + 2'd1;
          x_high    <= first_x[8:4];
          left_high <= words[8:4];
          row_end   <= words_short;
          last_row  <= row + 5'd2 == rows;
        end
      end

      // count bursts in flight
      outstanding <= outstanding + {{5{burst_done && !grant}}, grant ^ burst_done};
      if (busy && issued && outstanding == '0 && !grant) busy <= 1'b0;
    end
  end

endmodule
