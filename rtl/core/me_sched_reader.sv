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
  output logic [2:0]  head_epoch,
  output logic [10:0] head_y,
  output logic [4:0]  head_row,
  output logic [2:0]  head_burst,
  output logic [4:0]  head_x_high,
  output logic [4:0]  head_left_high,
  output logic        head_row_end,
  output logic        head_last_row,
  output logic [8:0]  head_first_x,
  output logic [8:0]  head_words,
  output logic [4:0]  head_rows,

  // position after the burst granted a cycle earlier, worked out once for all requesters
  input  logic        grant,
  input  logic        advance,
  input  logic [10:0] next_y,
  input  logic [4:0]  next_row,
  input  logic [2:0]  next_burst,
  input  logic [4:0]  next_x_high,
  input  logic [4:0]  next_left_high,
  input  logic        next_row_end,
  input  logic        next_last_row,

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
  logic        row_end, last_row;
  logic        request_short;

  assign request_short = req.words[8:5] == '0 && (!req.words[4] || req.words[3:0] == '0);

  assign req_ready        = !busy;
  assign head_valid       = busy && !issued;
  assign head_bank        = bank;
  assign head_buffer      = buffer;
  assign head_picture     = picture;
  assign head_epoch       = accepted_epoch;
  assign head_y           = y;
  assign head_row         = row;
  assign head_burst       = burst;
  assign head_x_high      = x_high;
  assign head_left_high   = left_high;
  assign head_row_end     = row_end;
  assign head_last_row    = last_row;
  assign head_first_x     = first_x;
  assign head_words       = words;
  assign head_rows        = rows;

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
        last_row       <= req.rows[4:1] == '0;
      end

      // The grant only closes the request or moves the bank, because the arbiter sees both in
      // the next cycle. The rest of the position follows a cycle later, before the requester
      // can be granted again.
      if (grant && row_end) begin
        if (last_row) issued <= 1'b1;
        else bank <= bank == 2'd2 ? 2'd0 : bank + 2'd1;
      end

      if (advance) begin
        row       <= next_row;
        burst     <= next_burst;
        y         <= next_y;
        x_high    <= next_x_high;
        left_high <= next_left_high;
        row_end   <= next_row_end;
        last_row  <= next_last_row;
      end

      // count bursts in flight
      outstanding <= outstanding + {{5{burst_done && !grant}}, grant ^ burst_done};
      if (busy && issued && outstanding == '0 && !grant) busy <= 1'b0;
    end
  end

endmodule
