// SDI receiver model: 20-bit 4:2:2 with TRS

`timescale 1ps/1ps

module video_source #(
  parameter int TOP_W = 192,
  parameter int TOP_H = 108,
  parameter int LINE_BLANK = 280,
  parameter int FRAME_BLANK = 60,
  parameter int PERIOD = 6734
) (
  output logic        pclk,
  output logic [19:0] d,
  output logic        lock
);

  logic [9:0] picture [TOP_W * TOP_H];
  int  frames_sent;
  int  period_ps = PERIOD;
  bit  clock_run = 1'b0;
  int  cut_line = -1;
  bit  cut_lock = 1'b0;
  int  frame_blank = FRAME_BLANK;
  bit  running = 1'b0;

  initial begin
    pclk = 1'b0;
    d = 20'h04200;
    lock = 1'b0;
    frames_sent = 0;
  end

  // clock, stopped while the receiver is out of lock
  always begin
    if (clock_run) begin
      #(period_ps / 2) pclk = 1'b1;
      #(period_ps - period_ps / 2) pclk = 1'b0;
    end else begin
      #(1000);
    end
  end

  function automatic logic [9:0] xyz(input bit f, input bit v, input bit h);
    return {1'b1, f, v, h, v ^ h, f ^ h, f ^ v, f ^ v ^ h, 2'b00};
  endfunction

  task automatic word(input logic [9:0] y, input logic [9:0] c);
    @(posedge pclk);
    d <= {y, c};
  endtask

  task automatic trs(input bit v, input bit h);
    word(10'h3FF, 10'h3FF);
    word(10'h000, 10'h000);
    word(10'h000, 10'h000);
    word(xyz(1'b0, v, h), xyz(1'b0, v, h));
  endtask

  task automatic line(input int number, input bit vertical_blank, input int row);
    trs(vertical_blank, 1'b1);
    word(10'h200 | number[6:0] << 2, 10'h200 | number[6:0] << 2);
    word(10'h200 | number[10:7] << 2, 10'h200 | number[10:7] << 2);
    word(10'h000, 10'h000);
    word(10'h000, 10'h000);
    for (int i = 0; i < LINE_BLANK - 12; i++) word(10'h040, 10'h200);
    trs(vertical_blank, 1'b0);
    for (int x = 0; x < TOP_W; x++) begin
      if (vertical_blank) word(10'h040, 10'h200);
      else word(picture[row * TOP_W + x], 10'h200);
    end
  endtask

  // start the clock and take lock
  task automatic start();
    clock_run = 1'b1;
    repeat (64) @(posedge pclk);
    lock = 1'b1;
    running = 1'b1;
  endtask

  task automatic load(input string file);
    $readmemh(file, picture);
  endtask

  // one frame: active lines, then vertical blanking; cut_line ends the active part early
  task automatic frame();
    int active = (cut_line >= 0) ? cut_line : TOP_H;
    for (int y = 0; y < active; y++) line(y + 42, 1'b0, y);
    if (cut_lock && cut_line >= 0) drop_lock(50);
    for (int y = 0; y < frame_blank + TOP_H - active; y++) line(TOP_H + 42 + y, 1'b1, 0);
    frames_sent++;
    cut_line = -1;
    cut_lock = 1'b0;
  endtask

  task automatic blank_lines(input int count);
    for (int y = 0; y < count; y++) line(1, 1'b1, 0);
  endtask

  // lose lock with the clock stopped, then recover
  task automatic drop_lock(input int microseconds);
    lock = 1'b0;
    clock_run = 1'b0;
    #(longint'(microseconds) * 1_000_000);
    clock_run = 1'b1;
    repeat (256) @(posedge pclk);
    lock = 1'b1;
  endtask

endmodule
