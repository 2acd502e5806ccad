// ============================================================================
// port_pkg.sv : port-local types and constants
// ============================================================================

package port_pkg;

  // reply request, receive domain to transmit domain
  typedef struct packed {
    logic [7:0]  opcode;
    logic [23:0] psn;
    logic [47:0] peer_mac;
    logic [31:0] peer_ip;
    logic [15:0] peer_port;
    logic [47:0] own_mac;
    logic [31:0] own_ip;
  } reply_t;                  // 208 bits

  // RGMII in-band status, RXD during inter-frame
  localparam logic [1:0] SPEED_10   = 2'b00;
  localparam logic [1:0] SPEED_100  = 2'b01;
  localparam logic [1:0] SPEED_1000 = 2'b10;

  // port counters, index equals the port register offset
  localparam int COUNTERS        = 9;
  localparam int CNT_FRAMES_OK   = 0;
  localparam int CNT_FCS_ERRORS  = 1;
  localparam int CNT_HDR_ERRORS  = 2;
  localparam int CNT_DUPLICATES  = 3;
  localparam int CNT_SEQ_GAPS    = 4;
  localparam int CNT_RNR_NAKS    = 5;
  localparam int CNT_BYTES       = 6;
  localparam int CNT_SYNC_DROPS  = 7;
  localparam int CNT_REPLY_DROPS = 8;

  // CRC-32, reflected, one byte per call
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) c = c[0] ? (c >> 1) ^ 32'hEDB88320 : (c >> 1);
    return c;
  endfunction

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

endpackage
