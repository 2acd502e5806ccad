// ============================================================================
// mac_rx.sv : GMII receiver, FCS, IPv4 and UDP checks
// ============================================================================

module mac_rx
  import atb_pkg::*;
  import port_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        gmii_rx_dv,
  input  logic        gmii_rx_er,
  input  logic [7:0]  gmii_rxd,

  output logic        link_up,
  output logic [1:0]  link_speed,
  output logic        link_duplex,

  output logic        pkt_start,
  output logic        pkt_valid,
  output logic [7:0]  pkt_data,
  output logic        pkt_end,
  output logic        pkt_good,
  output logic [10:0] pkt_len,      // transport header and payload bytes

  output logic [47:0] dst_mac,
  output logic [47:0] src_mac,
  output logic [31:0] dst_ip,
  output logic [31:0] src_ip,
  output logic [15:0] src_port,

  output logic        fcs_error,
  output logic        hdr_error
);

  localparam logic [7:0] PREAMBLE = 8'h55;
  localparam logic [7:0] SFD      = 8'hD5;
  localparam int         UDP_DATA = 42;           // first transport byte

  typedef enum logic [1:0] {S_IDLE, S_PREAMBLE, S_DATA, S_DROP} state_t;

  // ==========================================================================
  // Input register
  // ==========================================================================
  logic       dv;
  logic       er;
  logic [7:0] rxd;

  always_ff @(posedge clk) begin
    dv  <= gmii_rx_dv;
    er  <= gmii_rx_er;
    rxd <= gmii_rxd;
  end

  // ==========================================================================
  // In-band status
  // ==========================================================================
  // These follow RXD on every idle cycle and are kept out of reset, so link
  // supervision still sees the PHY while the receive logic is held.
  /* verilator lint_off PROCASSINIT */
  logic       status_link   = 1'b0;
  logic [1:0] status_speed  = 2'b00;
  logic       status_duplex = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!dv && !er) begin
      status_link   <= rxd[0];
      status_speed  <= rxd[2:1];
      status_duplex <= rxd[3];
    end
  end

  assign link_up     = status_link;
  assign link_speed  = status_speed;
  assign link_duplex = status_duplex;

  // ==========================================================================
  // Frame state
  // ==========================================================================
  state_t      state;
  logic [10:0] index;           // byte number after SFD, saturating
  logic        error_seen;
  logic        header_ok;
  logic        started;
  logic [31:0] crc;
  logic [15:0] ip_len;
  logic [15:0] udp_len;
  logic [10:0] udp_last;        // index of the last UDP payload byte
  logic [10:0] frame_bytes;
  logic [15:0] udp_expect;
  logic        ip_len_ok;
  logic        window;
  logic [7:0]  high_byte;
  logic [19:0] sum;
  logic [16:0] fold;
  logic [15:0] folded;

  logic        byte_in;
  logic        frame_end;
  logic        in_payload;

  assign byte_in    = (state == S_DATA) && dv;
  assign frame_end  = (state == S_DATA) && !dv;
  assign in_payload = byte_in && header_ok && window;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
    end else begin
      case (state)
        S_IDLE:     if (dv && rxd == SFD) state <= S_DATA;
                    else if (dv && rxd == PREAMBLE) state <= S_PREAMBLE;
                    else if (dv) state <= S_DROP;
        S_PREAMBLE: if (!dv) state <= S_IDLE;
                    else if (rxd == SFD) state <= S_DATA;
                    else if (rxd != PREAMBLE) state <= S_DROP;
        S_DATA:     if (!dv) state <= S_IDLE;
        S_DROP:     if (!dv) state <= S_IDLE;
      endcase
    end
  end

  // byte counter and CRC
  always_ff @(posedge clk) begin
    if (state != S_DATA) begin
      index      <= '0;
      crc        <= '1;
      error_seen <= 1'b0;
    end else if (dv) begin
      if (index != '1) index <= index + 1'b1;
      crc <= crc32_byte(crc, rxd);
      if (er) error_seen <= 1'b1;
    end
  end

  // ==========================================================================
  // Header fields
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (byte_in) begin
      if (index < 11'd6)                       dst_mac  <= {dst_mac[39:0], rxd};
      else if (index < 11'd12)                 src_mac  <= {src_mac[39:0], rxd};
      if (index == 11'd16 || index == 11'd17)  ip_len   <= {ip_len[7:0], rxd};
      if (index >= 11'd26 && index < 11'd30)   src_ip   <= {src_ip[23:0], rxd};
      if (index >= 11'd30 && index < 11'd34)   dst_ip   <= {dst_ip[23:0], rxd};
      if (index == 11'd34 || index == 11'd35)  src_port <= {src_port[7:0], rxd};
      if (index == 11'd38 || index == 11'd39)  udp_len  <= {udp_len[7:0], rxd};
      if (index == 11'd18)                     udp_last <= ip_len[10:0] + 11'd13;
      if (index == 11'd18)                     pkt_len  <= ip_len[10:0] - 11'd28;
      if (index == 11'd18)                     frame_bytes <= ip_len[10:0] + 11'd18;
      if (index == 11'd19)                     udp_expect  <= ip_len - 16'd20;
      if (index == 11'd19)                     ip_len_ok   <= ip_len >= 16'd60 && ip_len <= 16'd1500;
    end
  end

  // transport bytes, from byte 42 to the end of the UDP payload
  always_ff @(posedge clk) begin
    if (state != S_DATA)                                   window <= 1'b0;
    else if (byte_in && index == 11'(UDP_DATA - 1))        window <= 1'b1;
    else if (byte_in && index == udp_last)                 window <= 1'b0;
  end

  // IPv4 header checksum over bytes 14 to 33
  always_ff @(posedge clk) begin
    if (state != S_DATA) begin
      sum <= '0;
    end else if (byte_in && index >= 11'd14 && index < 11'd34) begin
      if (!index[0]) high_byte <= rxd;
      else           sum       <= sum + {4'd0, high_byte, rxd};
    end
    fold   <= {1'b0, sum[15:0]} + {13'd0, sum[19:16]};
    folded <= fold[15:0] + {15'd0, fold[16]};
  end

  // header checks, all decided before the first transport byte
  // A one-hot byte marker and registered compares keep the index decode and
  // the 16-bit compares out of the header_ok enable.
  logic [41:0] at;
  logic        checksum_ok;
  logic        udp_len_ok;
  logic        header_bad;

  always_ff @(posedge clk) begin
    if (state != S_DATA) at <= 42'd1;
    else if (byte_in)    at <= at << 1;
    checksum_ok <= folded == 16'hFFFF;
    udp_len_ok  <= udp_len == udp_expect;
  end

  assign header_bad = (at[12] && rxd != 8'h08)
                   || (at[13] && rxd != 8'h00)
                   || (at[14] && rxd != 8'h45)
                   || (at[20] && (rxd[5] || rxd[4:0] != 5'd0))
                   || (at[21] && rxd != 8'h00)
                   || (at[23] && rxd != 8'd17)
                   || (at[24] && !ip_len_ok)
                   || (at[36] && rxd != TRANSPORT_UDP_PORT[15:8])
                   || (at[37] && rxd != TRANSPORT_UDP_PORT[7:0])
                   || (at[38] && !checksum_ok)
                   || (at[41] && !udp_len_ok);

  always_ff @(posedge clk) begin
    if (state != S_DATA)            header_ok <= 1'b1;
    else if (byte_in && header_bad) header_ok <= 1'b0;
  end

  // ==========================================================================
  // Transport stream
  // ==========================================================================
  logic crc_ok;
  logic length_ok;

  assign crc_ok    = (crc == CRC_RESIDUE) && !error_seen;
  assign length_ok = (index == frame_bytes);

  always_ff @(posedge clk) begin
    pkt_data <= rxd;
    if (rst) begin
      started   <= 1'b0;
      pkt_start <= 1'b0;
      pkt_valid <= 1'b0;
      pkt_end   <= 1'b0;
      pkt_good  <= 1'b0;
      fcs_error <= 1'b0;
      hdr_error <= 1'b0;
    end else begin
      pkt_start <= in_payload && index == 11'(UDP_DATA);
      pkt_valid <= in_payload;
      pkt_end   <= frame_end && started;
      pkt_good  <= crc_ok && header_ok && length_ok;
      fcs_error <= (frame_end && !crc_ok) || (state == S_DROP && !dv) || (state == S_PREAMBLE && !dv);
      hdr_error <= frame_end && crc_ok && !(header_ok && length_ok);
      if (in_payload && index == 11'(UDP_DATA)) started <= 1'b1;
      else if (frame_end)                     started <= 1'b0;
    end
  end

endmodule
