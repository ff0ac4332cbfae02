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

  // next burst: the request, the row and the bursts already sent in that row
  output logic        head_valid,
  output logic [1:0]  head_bank,
  output logic        head_buffer,
  output logic [2:0]  head_picture,
  output logic [2:0]  head_epoch,
  output logic [10:0] head_first_y,
  output logic [8:0]  head_first_x,
  output logic [8:0]  head_words,
  output logic [4:0]  head_rows,
  output logic [4:0]  head_row,
  output logic [4:0]  head_sent,
  output logic        head_row_end,
  output logic        head_last_row,

  // position after the burst granted a cycle earlier, worked out once for all requesters
  input  logic        grant,
  input  logic        advance,
  input  logic [4:0]  next_row,
  input  logic [4:0]  next_sent,
  input  logic        next_row_end,
  input  logic        next_last_row,

  input  logic        burst_done
);

  logic        buffer;
  logic [2:0]  picture, accepted_epoch;
  logic [10:0] first_y;
  logic [8:0]  first_x, words;
  logic [4:0]  rows, row, sent;
  logic        busy, issued;
  logic [1:0]  bank;
  logic [5:0]  outstanding;
  logic        row_end, last_row;
  logic        drained;

  assign req_ready     = !busy;
  assign head_valid    = busy && !issued;
  assign head_bank     = bank;
  assign head_buffer   = buffer;
  assign head_picture  = picture;
  assign head_epoch    = accepted_epoch;
  assign head_first_y  = first_y;
  assign head_first_x  = first_x;
  assign head_words    = words;
  assign head_rows     = rows;
  assign head_row      = row;
  assign head_sent     = sent;
  assign head_row_end  = row_end;
  assign head_last_row = last_row;

  // hold the request
  always_ff @(posedge clk) begin
    if (req_valid && !busy) begin
      buffer         <= req.buffer;
      accepted_epoch <= epoch;
      picture        <= req.picture;
      first_y        <= req.win_y;
      first_x        <= req.win_x_word;
      words          <= req.words;
      rows           <= req.rows;
    end
  end

  // start at the first row, else follow the position handed back
  always_ff @(posedge clk) begin
    if (req_valid && !busy) begin
      row  <= '0;
      sent <= '0;
    end else if (advance) begin
      row  <= next_row;
      sent <= next_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy        <= 1'b0;
      issued      <= 1'b0;
      outstanding <= '0;
      drained     <= 1'b0;
    end else begin
      // accept a request
      if (req_valid && !busy) begin
        busy     <= 1'b1;
        issued   <= req.rows == '0 || req.words == '0;
        bank     <= line_bank(req.win_y);
        row_end  <= fits_burst(req.words);
        last_row <= req.rows[4:1] == '0;
      end

      // The grant only closes the request or moves the bank, because the arbiter sees both in
      // the next cycle. The rest of the position follows a cycle later, before the requester
      // can be granted again.
      if (grant && row_end) begin
        if (last_row) issued <= 1'b1;
        else bank <= bank == 2'd2 ? 2'd0 : bank + 2'd1;
      end

      if (advance) begin
        row_end  <= next_row_end;
        last_row <= next_last_row;
      end

      // count bursts in flight
      outstanding <= outstanding + {{5{burst_done && !grant}}, grant ^ burst_done};

      // Close the request a cycle after its last burst has returned. The test is registered,
      // because the grant and the returns come from the far side of the device and the flag
      // feeds the requester's ready beside the lane. Nothing changes in that cycle, since an
      // issued request is never granted again.
      drained <= busy && issued && outstanding == '0 && !grant;
      if (busy && drained) busy <= 1'b0;
    end
  end

endmodule
