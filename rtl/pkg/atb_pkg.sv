// ============================================================================
// atb_pkg.sv : card-wide formats, constants and register map
// ============================================================================

package atb_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int PORTS          = 4;
  localparam int REGIONS        = 4096;
  localparam int CACHE_ENTRIES  = 8192;
  localparam int POOL_PAGES     = 32768;        // 128 MB of 4 KB pages
  localparam int BUF_WORDS      = 4096;         // receive buffer, 32-bit words
  localparam int MAX_PAYLOAD    = 1440;
  localparam int MAX_PAY_WORDS  = 360;
  localparam int DESC_FIFO_SLOTS = 64;
  localparam int OPEN_WRITES    = 32;
  localparam int FENCE_LIST     = 8;            // writes awaiting both channels
  localparam int RING_RECORDS   = 65536;
  localparam logic [15:0] TRANSPORT_UDP_PORT = 16'hAB00;
  localparam logic [15:0] DEFAULT_BACKLOG    = 16'd2304;   // bytes
  localparam logic [3:0]  DEFAULT_WALK_LIMIT = 4'd2;       // pages ahead

  // ==========================================================================
  // Transport header, 32 bytes after UDP, big endian on the wire
  // ==========================================================================
  //   byte  0      opcode
  //   byte  1      flags (bit 7 SYNC, others zero)
  //   bytes 2-3    write id
  //   byte  4      zero
  //   bytes 5-7    PSN
  //   byte  8      zero
  //   bytes 9-11   key {index[11:0], tag[11:0]}
  //   bytes 12-19  VA of the packet's first payload byte
  //   bytes 20-23  total write length in bytes
  //   bytes 24-25  payload length in bytes
  //   bytes 26-31  zero
  localparam logic [7:0] OP_ONLY   = 8'h01;
  localparam logic [7:0] OP_FIRST  = 8'h02;
  localparam logic [7:0] OP_MIDDLE = 8'h03;
  localparam logic [7:0] OP_LAST   = 8'h04;
  localparam logic [7:0] OP_ACK    = 8'h11;
  localparam logic [7:0] OP_NAK    = 8'h12;   // sequence error, PSN = expected
  localparam logic [7:0] OP_RNR    = 8'h13;   // receiver not ready, PSN = refused

  localparam int HDR_BYTES = 32;

  // first/last flags of a data opcode
  function automatic logic op_is_first(input logic [7:0] op);
    return op == OP_ONLY || op == OP_FIRST;
  endfunction

  function automatic logic op_is_last(input logic [7:0] op);
    return op == OP_ONLY || op == OP_LAST;
  endfunction

  // ==========================================================================
  // Frame descriptor, receive domain to core, one per committed frame
  // ==========================================================================
  // The header is parsed in the receive domain, so only the payload is kept
  // in the buffer, starting on a word boundary.
  typedef struct packed {
    logic [7:0]  opcode;
    logic        sync;
    logic [15:0] write_id;
    logic [23:0] key;
    logic [63:0] va;
    logic [31:0] total_len;
    logic [10:0] pay_len;
    logic [11:0] start;       // buffer word address of the first payload word
  } frame_desc_t;             // 168 bits

  // receive buffer word: byte lanes [31:24] is the lowest address
  typedef struct packed {
    logic [3:0]  lanes;       // byte valid, bit 3 for [31:24]
    logic [31:0] data;
  } buf_word_t;

  // ==========================================================================
  // Region descriptor, 128 data bits kept as two SECDED words
  // ==========================================================================
  typedef struct packed {
    logic        valid;
    logic        writable;
    logic [11:0] tag;
    logic [15:0] root;        // PPN of the directory page
    logic [29:0] length;      // bytes
    logic [63:0] base;        // VA of the region's first byte
    logic [3:0]  zero;
  } region_t;                 // word 1 = [127:64], word 0 = [63:0]

  // ==========================================================================
  // Page-table entry in SDRAM, 64 bits
  // ==========================================================================
  //   bit 63       valid
  //   bits 62-16   zero
  //   bits 15-0    PPN
  // An entry with a nonzero reserved bit, or with PPN >= POOL_PAGES, is a
  // translation fault.

  // ==========================================================================
  // Translation cache entry, 64 data bits and one SECDED byte
  // ==========================================================================
  typedef struct packed {
    logic        valid;
    logic [11:0] index;       // region index
    logic [11:0] tag;         // region key tag
    logic [17:0] rpn;         // region page number
    logic [15:0] ppn;
    logic [4:0]  zero;
  } xlate_t;

  // cache index: region page number plus the region index times an odd
  // constant, so neighbouring regions' sequential pages do not collide
  localparam logic [12:0] HASH_MULT = 13'h0A5B;

  function automatic logic [12:0] cache_index(input logic [11:0] region,
                                               input logic [17:0] rpn);
    logic [24:0] product;
    product = region * HASH_MULT;
    return rpn[12:0] + product[12:0];
  endfunction

  // ==========================================================================
  // Physical address map
  // ==========================================================================
  // PA[26:12] = PPN, PA[11:0] = page offset. A page's 16 stripes of 256 bytes
  // are split between the channels by parity, eight each, so each channel
  // holds a 2 KB half of every page in one SDRAM row. Every PPN bit takes
  // part, so power-of-two page strides still alternate channels.
  //   channel = ^PA[26:8]
  //   bank    = PPN[1:0]
  //   row     = PPN[14:2]
  //   column  = {PA[11:9], PA[7:2]} in 32-bit columns, 512 per row
  function automatic logic pa_channel(input logic [26:0] pa);
    return ^pa[26:8];
  endfunction

  typedef struct packed {
    logic [1:0]  bank;
    logic [12:0] row;
    logic [7:0]  col;         // 64-bit word within the row
  } sd_addr_t;

  function automatic sd_addr_t pa_sdram(input logic [26:0] pa);
    sd_addr_t a;
    a.bank = pa[13:12];
    a.row  = pa[26:14];
    a.col  = {pa[11:9], pa[7:3]};
    return a;
  endfunction

  // ==========================================================================
  // Channel command, core to SDRAM, one 64-bit word each
  // ==========================================================================
  localparam logic [1:0] CMD_WRITE = 2'd0;
  localparam logic [1:0] CMD_READ  = 2'd1;   // walker read, priority lane
  localparam logic [1:0] CMD_FENCE = 2'd2;
  localparam logic [1:0] CMD_DRAIN = 2'd3;   // 256-byte stripe read

  typedef struct packed {
    logic [1:0]  kind;
    sd_addr_t    addr;
    logic [7:0]  mask;        // byte enables, bit 7 for [63:56]
    logic [63:0] data;
    logic [7:0]  tag;         // fence: {source, slot}; read: requester tag
  } chan_cmd_t;               // 105 bits

  typedef struct packed {
    logic [1:0]  kind;        // CMD_READ data or CMD_FENCE acknowledgement
    logic [7:0]  tag;
    logic [63:0] data;
  } chan_resp_t;

  // fence and read tag sources
  localparam logic [2:0] SRC_PORT0 = 3'd0;   // ports 0..3
  localparam logic [2:0] SRC_RING  = 3'd4;   // completion ring writes
  localparam logic [2:0] SRC_HOST  = 3'd5;   // host page-table writes
  localparam logic [2:0] SRC_WALK  = 3'd6;   // walker reads

  // ==========================================================================
  // Completion status
  // ==========================================================================
  localparam logic [3:0] ST_OK          = 4'h0;
  localparam logic [3:0] ST_BAD_KEY     = 4'h1;   // invalid region or tag
  localparam logic [3:0] ST_READ_ONLY   = 4'h2;
  localparam logic [3:0] ST_BOUNDS      = 4'h3;
  localparam logic [3:0] ST_XLATE_FAULT = 4'h4;
  localparam logic [3:0] ST_ECC         = 4'h5;   // double-bit error
  localparam logic [3:0] ST_ABORTED     = 4'h6;   // link or reset abort
  localparam logic [3:0] ST_PROTOCOL    = 4'h7;   // opcode out of sequence

  // placement engine to completion queue
  typedef struct packed {
    logic [1:0]  port;
    logic [3:0]  status;
    logic [15:0] write_id;
    logic [23:0] key;
    logic [63:0] va;
    logic [31:0] length;
    logic [31:0] placed;
  } completion_t;             // 174 bits

  // ==========================================================================
  // Upstream records, card to host, 32-bit words
  // ==========================================================================
  // Every record starts with {type[3:0], ...}.
  //   completion, 8 words
  //     w0 {4'h1, port[1:0], status[3:0], 6'b0, write_id[15:0]}
  //     w1 sequence number
  //     w2 {8'b0, key[23:0]}
  //     w3 VA[63:32]   w4 VA[31:0]
  //     w5 length      w6 bytes placed
  //     w7 timestamp, core cycles
  //   event, 8 words
  //     w0 {4'h2, source[3:0], code[7:0], info[15:0]}
  //     w1 sequence number, w2..w6 code dependent, w7 timestamp
  //   register read data, 2 words
  //     w0 {4'h3, 12'b0, addr[15:0]}  w1 data
  //   drain data, 2 + n words
  //     w0 {4'h4, 4'b0, nwords[7:0] (1..64), 16'b0}  w1 {5'b0, PA[26:0]}
  //   command acknowledgement, 2 words
  //     w0 {4'h5, 4'b0, opcode[7:0], 16'b0}  w1 command tag
  //   marker, 1 word, sent in a run after every bridge reset
  //   filler, 1 word {4'hE, 20'b0, bridge reset number[7:0]}
  localparam logic [3:0] REC_COMPLETION = 4'h1;
  localparam logic [3:0] REC_EVENT      = 4'h2;
  localparam logic [3:0] REC_READ_DATA  = 4'h3;
  localparam logic [3:0] REC_DRAIN      = 4'h4;
  localparam logic [3:0] REC_CMD_ACK    = 4'h5;
  localparam logic [3:0] REC_FILLER     = 4'hE;
  localparam logic [3:0] REC_MARKER     = 4'hF;

  // A run longer than the 66 words of a drain record, so a record cut by a
  // bridge reset is completed inside the run and markers follow at a
  // record boundary.
  localparam logic [31:0] STREAM_MARKER = 32'hF35A_C3A5;
  localparam int          MARKER_RUN    = 128;

  // event codes
  localparam logic [7:0] EV_ECC_DOUBLE    = 8'h01;
  localparam logic [7:0] EV_DESC_REFUSED  = 8'h02;
  localparam logic [7:0] EV_PORT_LOST     = 8'h03;
  localparam logic [7:0] EV_PORT_UP       = 8'h04;
  localparam logic [7:0] EV_CORE_RESET    = 8'h05;
  localparam logic [7:0] EV_BAD_COMMAND   = 8'h06;
  localparam logic [7:0] EV_BRIDGE_RESET  = 8'h07;

  // ==========================================================================
  // Host commands, host to card, 32-bit words
  // ==========================================================================
  //   register write   w0 {8'h01, 8'b0, addr[15:0]}  w1 data
  //   register read    w0 {8'h02, 8'b0, addr[15:0]}
  //   PTE write        w0 {8'h03, PA[26:3]}  w1 data[31:0]  w2 data[63:32]
  //   drain            w0 {8'h04, PA[26:3]}  w1 length in bytes
  //   barrier          w0 {8'h05, 8'b0, tag[15:0]}
  //   sync             w0 {8'h06, 16'hA5C3, bridge reset number[7:0]}
  // Descriptor commit and invalidate are register writes and are answered
  // by a command acknowledgement once no placement uses the old state.
  localparam logic [7:0] HC_REG_WRITE = 8'h01;
  localparam logic [7:0] HC_REG_READ  = 8'h02;
  localparam logic [7:0] HC_PTE_WRITE = 8'h03;
  localparam logic [7:0] HC_DRAIN     = 8'h04;
  localparam logic [7:0] HC_BARRIER   = 8'h05;
  localparam logic [7:0] HC_SYNC      = 8'h06;

  // After a bridge reset the bridge discards host words up to three sync
  // commands in a row that carry the number of that reset. Other words with
  // code 0x06 and bits [23:8] other than 0xA5C3 are unknown commands.
  localparam logic [23:0] SYNC_PREFIX  = 24'h06A5_C3;

  // No stripe read for this many core cycles after a core or bridge reset,
  // so every stripe read queued before the reset has reached the bridge.
  localparam int DRAIN_GUARD = 16384;

  // ==========================================================================
  // Register map, 32-bit registers, word addresses
  // ==========================================================================
  localparam logic [15:0] R_ID            = 16'h0000;  // 0x41544252
  localparam logic [15:0] R_VERSION       = 16'h0001;
  localparam logic [15:0] R_CONTROL       = 16'h0002;  // [3:0] port enable
  localparam logic [15:0] R_STATUS        = 16'h0003;  // [3:0] port up
  localparam logic [15:0] R_BACKLOG_LIMIT = 16'h0004;  // bytes
  localparam logic [15:0] R_WALK_LIMIT    = 16'h0005;  // pages ahead
  localparam logic [15:0] R_RING_BASE     = 16'h0006;  // PPN
  localparam logic [15:0] R_RING_CONSUMER = 16'h0007;  // bypasses ordering
  localparam logic [15:0] R_RING_PRODUCER = 16'h0008;
  localparam logic [15:0] R_TIMESTAMP     = 16'h0009;
  localparam logic [15:0] R_DESC_STAGE0   = 16'h0010;  // base[31:0]
  localparam logic [15:0] R_DESC_STAGE1   = 16'h0011;  // base[63:32]
  localparam logic [15:0] R_DESC_STAGE2   = 16'h0012;  // {2'b0, length[29:0]}
  localparam logic [15:0] R_DESC_STAGE3   = 16'h0013;  // {valid, writable, 2'b0, tag[11:0], root[15:0]}
  localparam logic [15:0] R_DESC_COMMIT   = 16'h0014;  // write: {tag[15:0] for ack, 4'b0, index[11:0]}
  localparam logic [15:0] R_INVALIDATE    = 16'h0015;  // write: {tag[15:0], 4'b0, index[11:0]}
  localparam logic [15:0] R_ECC_CORRECTED = 16'h0018;  // [15:0] region, [31:16] cache
  localparam logic [15:0] R_ECC_DOUBLE    = 16'h0019;
  localparam logic [15:0] R_WALKS         = 16'h001A;
  localparam logic [15:0] R_PHY_CONTROL   = 16'h0020;  // {address[4:0], status reg[4:0], reset[3:0]}
  localparam logic [15:0] R_MDIO_COMMAND  = 16'h0021;  // {write, busy, 4'b0, phy[1:0], 3'b0, reg[4:0], data[15:0]}
  localparam logic [15:0] R_MDIO_RESULT   = 16'h0024;  // PHY n at 0x0024 + n, host frames
  localparam logic [15:0] R_PHY_INT_STATUS = 16'h0028; // PHY n at 0x0028 + n, interrupt reads
  localparam logic [15:0] R_SNAP_BYTES_LO   = 16'h0030;  // last snapshot, bytes[31:0]
  localparam logic [15:0] R_SNAP_BYTES_HI   = 16'h0031;  // [15:0] bytes[47:32]
  localparam logic [15:0] R_SNAP_VIOLATIONS = 16'h0032;
  localparam logic [15:0] R_SNAP_SEQUENCE   = 16'h0033;  // next record's sequence number
  localparam logic [15:0] R_SNAP_STAMP      = 16'h0034;  // {taken, 6'b0, cleared, core resets[7:0], 8'b0, region[7:0]}
  localparam logic [15:0] R_STALE_KEYS      = 16'h0035;
  localparam logic [15:0] R_PORT_BASE     = 16'h0100;  // port n at 0x0100 + 0x20 n
  // port registers, offsets from the port base
  localparam logic [4:0]  RP_FRAMES_OK    = 5'h00;
  localparam logic [4:0]  RP_FCS_ERRORS   = 5'h01;
  localparam logic [4:0]  RP_HDR_ERRORS   = 5'h02;
  localparam logic [4:0]  RP_DUPLICATES   = 5'h03;
  localparam logic [4:0]  RP_SEQ_NAKS     = 5'h04;
  localparam logic [4:0]  RP_RNR_NAKS     = 5'h05;
  localparam logic [4:0]  RP_BYTES        = 5'h06;
  localparam logic [4:0]  RP_COMPLETIONS  = 5'h07;
  localparam logic [4:0]  RP_LOSSES       = 5'h08;
  localparam logic [4:0]  RP_MISS_STALLS  = 5'h09;
  localparam logic [4:0]  RP_SYNC_DROPS   = 5'h0A;
  localparam logic [4:0]  RP_REPLY_DROPS  = 5'h0B;
  localparam logic [4:0]  RP_LOSS_STATE   = 5'h0C;  // [19:16] causes, [15:0] writes aborted
  // region counters, region r at 0x0400 + 2r: snapshot, and snapshot with clear
  localparam logic [15:0] R_COUNT_BASE    = 16'h0400;
  localparam int          COUNTED_REGIONS = 256;

  // ==========================================================================
  // Counter requests, host unit to the region counters
  // ==========================================================================
  localparam logic [2:0] CNT_UPDATE     = 3'd1;
  localparam logic [2:0] CNT_READ       = 3'd2;
  localparam logic [2:0] CNT_READ_CLEAR = 3'd3;
  localparam logic [2:0] CNT_COMMIT     = 3'd4;
  localparam logic [2:0] CNT_STALE      = 3'd5;

  // ==========================================================================
  // Register bus, host unit to the register targets
  // ==========================================================================
  // One access at a time. Exactly one target answers each request, after
  // any number of cycles, with read data or zero for a write.
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [15:0] addr;
    logic [31:0] data;
  } reg_req_t;

  typedef struct packed {
    logic        valid;
    logic [31:0] data;
  } reg_resp_t;

endpackage
