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
  output logic [3:0]  head_beats,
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
  logic [8:0]  x, words_left;
  logic [5:0]  outstanding;
  logic        row_end, last_row, words_short;

  assign req_ready    = !busy;
  assign head_valid   = busy && !issued;
  assign head_bank    = bank;
  assign head_buffer  = buffer;
  assign head_picture = picture;
  assign head_y       = y;
  assign head_x       = x;
  assign head_len     = row_end ? words_left[4:0] : 5'd16;
  assign head_beats   = row_end ? 4'((words_left[4:0] + 5'd1) >> 1) : 4'd8;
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
        x              <= req.win_x_word;
        words_left     <= req.words;
        row_end        <= req.words <= 9'd16;
        words_short    <= req.words <= 9'd16;
        last_row       <= req.rows <= 5'd1;
      end

      // advance after a grant
      if (grant) begin
        if (!row_end) begin
          burst      <= burst + 3'd1;
          x          <= x + 9'd16;
          words_left <= words_left - 9'd16;
          row_end    <= words_left <= 9'd32;
        end else if (last_row) begin
          issued <= 1'b1;
        end else begin
          row        <= row + 5'd1;
          burst      <= '0;
          y          <= y + 11'd1;
          bank       <= bank == 2'd2 ? 2'd0 : bank + 2'd1;
          x          <= first_x;
          words_left <= words;
          row_end    <= words_short;
          last_row   <= row + 5'd2 == rows;
        end
      end

      outstanding <= outstanding + 6'(grant) - 6'(burst_done);
      if (busy && issued && outstanding == '0 && !grant) busy <= 1'b0;
    end
  end

endmodule
