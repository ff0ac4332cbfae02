// Ethernet CRC-32

package me_mac_crc;

  localparam logic [31:0] CRC_INIT    = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  // Advance the reflected CRC by one byte, bit 0 first
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next[0] ^ data[i]) ? (next >> 1) ^ 32'hEDB8_8320 : next >> 1;
    return next;
  endfunction

endpackage
