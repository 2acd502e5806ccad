// ============================================================================
// port_tx.sv : ACK, NAK and RNR frame transmitter
// ============================================================================

module port_tx
  import atb_pkg::*;
  import port_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,         // level from any domain

  input  logic        reply_valid,
  input  reply_t      reply,
  output logic        reply_pop,

  output logic        gmii_tx_en,
  output logic        gmii_tx_er,
  output logic [7:0]  gmii_txd
);

  localparam int FRAME_BYTES = 74;    // Ethernet, IPv4, UDP, transport header
  localparam int LAST_COUNT  = 8 + FRAME_BYTES + 4 - 1;
  localparam int IFG_CYCLES  = 12;
  localparam logic [15:0] IP_LENGTH  = 16'd60;
  localparam logic [15:0] UDP_LENGTH = 16'd40;
  localparam logic [15:0] IP_FLAGS   = 16'h4000;       // DF
  localparam logic [7:0]  IP_TTL     = 8'd64;
  localparam logic [16:0] IP_CONST   = 17'h04500 + {1'b0, IP_LENGTH} + {1'b0, IP_FLAGS} + {1'b0, IP_TTL, 8'd17};

  typedef enum logic [1:0] {K_NONE, K_PREAMBLE, K_DATA, K_FCS} kind_t;

  logic enabled;

  cdc_sync u_enable (.clk(clk), .d(enable), .q(enabled));

  // ==========================================================================
  // Frame sequencer
  // ==========================================================================
  reply_t      frame;
  logic        busy;
  logic [6:0]  count;
  logic [3:0]  gap;
  logic [15:0] ip_checksum;
  logic [18:0] sum;
  logic [16:0] fold;

  assign reply_pop = reply_valid && !busy && (gap == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy  <= 1'b0;
      count <= '0;
      gap   <= '0;
    end else if (busy) begin
      count <= count + 1'b1;
      if (count == 7'(LAST_COUNT)) begin
        busy <= 1'b0;
        gap  <= 4'(IFG_CYCLES + 2);
      end
    end else begin
      count <= '0;
      if (gap != '0) gap <= gap - 1'b1;
      if (reply_pop && enabled) busy <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reply_pop) frame <= reply;
  end

  // IPv4 header checksum, ready during the preamble
  always_ff @(posedge clk) begin
    sum         <= {2'd0, IP_CONST} + {3'd0, frame.own_ip[31:16]} + {3'd0, frame.own_ip[15:0]}
                 + {3'd0, frame.peer_ip[31:16]} + {3'd0, frame.peer_ip[15:0]};
    fold        <= {1'b0, sum[15:0]} + {14'd0, sum[18:16]};
    ip_checksum <= ~(fold[15:0] + {15'd0, fold[16]});
  end

  // ==========================================================================
  // Byte selection
  // ==========================================================================
  // The header is laid out as ten 64-bit groups. A group is selected first
  // and a byte of it one cycle later, to keep the 74-way select off one cycle.
  logic [639:0] header;

  assign header = {frame.peer_mac, frame.own_mac, 16'h0800,
                   8'h45, 8'h00, IP_LENGTH, 16'h0000, IP_FLAGS, IP_TTL, 8'd17, ip_checksum,
                   frame.own_ip, frame.peer_ip,
                   TRANSPORT_UDP_PORT, frame.peer_port, UDP_LENGTH, 16'h0000,
                   frame.opcode, 8'h00, 16'h0000, 8'h00, frame.psn, 192'd0,
                   48'd0};

  kind_t       kind_early;
  kind_t       kind;
  logic [63:0] group;
  logic [2:0]  lane;
  logic [7:0]  data;
  logic [3:0]  group_index;

  assign group_index = count[6:3] - 4'd1;

  always_ff @(posedge clk) begin
    if (rst || !busy)                        kind_early <= K_NONE;
    else if (count < 7'd8)                   kind_early <= K_PREAMBLE;
    else if (count < 7'd8 + 7'(FRAME_BYTES)) kind_early <= K_DATA;
    else                                     kind_early <= K_FCS;
    if (rst) kind <= K_NONE;
    else     kind <= kind_early;

    lane  <= count[2:0];
    group <= (count < 7'd8) ? {{7{8'h55}}, 8'hD5} : header[639 - 64 * int'(group_index) -: 64];
    data  <= group[63 - 8 * lane -: 8];
  end

  // ==========================================================================
  // FCS and output
  // ==========================================================================
  logic [31:0] crc;

  always_ff @(posedge clk) begin
    case (kind)
      K_DATA:  crc <= crc32_byte(crc, data);
      K_FCS:   crc <= crc >> 8;
      default: crc <= '1;
    endcase

    if (rst) begin
      gmii_tx_en <= 1'b0;
      gmii_tx_er <= 1'b0;
      gmii_txd   <= '0;
    end else begin
      gmii_tx_en <= kind != K_NONE;
      gmii_tx_er <= 1'b0;
      gmii_txd   <= (kind == K_FCS) ? ~crc[7:0] : (kind == K_NONE) ? 8'h00 : data;
    end
  end

endmodule
