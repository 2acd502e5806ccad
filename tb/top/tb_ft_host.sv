// ============================================================================
// tb_ft_host.sv : USB FIFO bridge in 245 synchronous mode, acting as host
// ============================================================================

`timescale 1ns / 1ps

module tb_ft_host #(
  parameter real PERIOD = 10.0,
  parameter real T_CO   = 3.0         // clock to output of the bridge chip
) (
  output logic        ft_clk,
  inout  wire  [31:0] ft_data,
  inout  wire  [3:0]  ft_be,
  output logic        ft_txe_n,
  output logic        ft_rxf_n,
  input  logic        ft_wr_n,
  input  logic        ft_rd_n,
  input  logic        ft_oe_n
);

  localparam logic [23:0] SYNC_PREFIX   = 24'h06A5_C3;
  localparam logic [31:0] STREAM_MARKER = 32'hF35A_C3A5;
  localparam int          MARKER_RUN    = 128;
  localparam logic [15:0] R_RING_CONSUMER = 16'h0007;
  localparam logic [15:0] R_DESC_STAGE0   = 16'h0010;
  localparam logic [15:0] R_DESC_COMMIT   = 16'h0014;
  localparam logic [15:0] R_INVALIDATE    = 16'h0015;
  localparam logic [7:0]  EV_DESC_REFUSED = 8'h02;
  localparam logic [7:0]  EV_CORE_RESET   = 8'h05;
  localparam logic [7:0]  EV_BRIDGE_RESET = 8'h07;

  // ==========================================================================
  // Controls and results
  // ==========================================================================
  bit          accept = 1'b1;       // host reads from the card
  bit          clock_run = 1'b1;    // CLK stops low when clear
  int          read_on = 0;         // with read_off, reads in bursts of read_on cycles
  int          read_off = 0;
  bit          quiet = 1'b0;        // records go to the queues below, not to files
  bit          order_log = 1'b0;    // with quiet, records are still logged in upstream.txt
  string       folder = ".";
  int          errors = 0;

  // Words below h2c_gate are in the bridge chip. Words pushed while the host
  // recovers from a bridge reset wait in hold_words until it has sent again
  // what the reset lost.
  logic [31:0] h2c [65536];
  int          h2c_head = 0;
  int          h2c_tail = 0;
  int          h2c_gate = 0;
  realtime     h2c_due [65536];     // a word is offered from this time on
  int          host_delay = 0;      // bridge cycles added to every word

  int          completions [4];
  int          completions_all = 0;
  int          acks = 0;
  int          reads = 0;
  int          events = 0;
  int          drain_words = 0;
  int          upstream_words = 0;

  int          f_cpl, f_ack, f_event, f_read, f_drain, f_lat, f_stream, f_order;

  // ==========================================================================
  // Record and drain queues for long runs
  // ==========================================================================
  localparam int QUEUE = 1 << 16;

  logic [255:0] record_queue [QUEUE];
  realtime      record_time  [QUEUE];
  int           record_head = 0;
  int           record_tail = 0;

  logic [26:0]  drain_pa    [QUEUE];
  logic [31:0]  drain_value [QUEUE];
  int           drain_head = 0;
  int           drain_tail = 0;

  // completions and events by sequence number, as the ring should hold them
  logic [255:0] ring_copy [QUEUE];
  bit           ring_seen [QUEUE];
  int           records_upstream = 0;
  int           last_sequence = -1;
  longint       drain_bytes = 0;
  int           queue_overflows = 0;

  // stream recovery
  int           marker_runs = 0;
  int           voided = 0;
  int           bridge_resets = 0;
  int           core_resets = 0;
  int           resent = 0;
  int           stale_notices = 0;
  int           lost_clears = 0;
  bit           recovering = 1'b0;
  bit           opened = 1'b0;         // sync commands sent after the power-up run
  logic [7:0]   bridge_number = '0;    // from the filler after the last marker run

  initial begin
    for (int i = 0; i < 4; i++) completions[i] = 0;
  end

  task automatic open_files(input string dir);
    folder   = dir;
    f_cpl    = $fopen({dir, "/cpl.txt"}, "w");
    f_ack    = $fopen({dir, "/acks.txt"}, "w");
    f_event  = $fopen({dir, "/events.txt"}, "w");
    f_read   = $fopen({dir, "/reads.txt"}, "w");
    f_drain  = $fopen({dir, "/drain.txt"}, "w");
    f_lat    = $fopen({dir, "/cpl_time.txt"}, "w");
    f_stream = $fopen({dir, "/stream.txt"}, "w");
    f_order  = $fopen({dir, "/upstream.txt"}, "w");
  endtask

  task automatic close_files();
    $fwrite(f_stream, "summary marker_runs %0d voided %0d bridge_resets %0d core_resets %0d resent %0d stale %0d lost_clears %0d\n",
            marker_runs, voided, bridge_resets, core_resets, resent, stale_notices, lost_clears);
    $fclose(f_cpl);
    $fclose(f_ack);
    $fclose(f_event);
    $fclose(f_read);
    $fclose(f_drain);
    $fclose(f_lat);
    $fclose(f_stream);
    $fclose(f_order);
  endtask

  function automatic void host_error(input string what);
    errors++;
    $display("%0t FT: %s", $time, what);
    if (f_stream != 0) $fwrite(f_stream, "%0.1f error %s\n", $realtime, what);
  endfunction

  // ==========================================================================
  // Command log
  // ==========================================================================
  // Every command is logged by its ordinal with its words, the number the
  // card counts it under and the answer it waits for. The numbers restart at
  // each executed sync command and leave out R_RING_CONSUMER writes.
  localparam int LOG = 1 << 14;
  localparam int K_NONE = 0, K_READ = 1, K_BARRIER = 2, K_ACKED = 3, K_DRAIN = 4, K_SYNC = 5;

  logic [31:0] log_word [3][LOG];
  int          log_len      [LOG];
  int          log_number   [LOG];
  int          log_kind     [LOG];
  bit          log_answered [LOG];
  bit          log_resent   [LOG];
  logic [26:0] log_pa_next  [LOG];
  int          log_left     [LOG];
  int          number_ordinal [65536];

  int          ordinals = 0;         // commands logged
  int          numbers = 0;          // next number the card counts a command under
  int          parse_left = 0;       // words still to come of the command being pushed
  int          oldest_open = 0;      // no command below it waits for an answer

  logic [31:0] hold_words [65536];
  int          hold_count = 0;

  function automatic int words_of(input logic [31:0] w0);
    case (w0[31:24])
      8'h01, 8'h04: return 2;
      8'h03:        return 3;
      default:      return 1;
    endcase
  endfunction

  // The card counts every command it takes except R_RING_CONSUMER writes,
  // and an executed sync command starts the count again.
  task automatic log_command(input int k);
    logic [31:0] w0;
    logic [31:0] w1;
    w0 = log_word[0][k % LOG];
    w1 = log_word[1][k % LOG];
    log_kind[k % LOG]     = K_NONE;
    log_answered[k % LOG] = 1'b1;
    log_resent[k % LOG]   = 1'b0;
    log_number[k % LOG]   = -1;
    if (w0[31:8] == SYNC_PREFIX) begin
      log_kind[k % LOG] = K_SYNC;
      if (!recovering) numbers = 0;
      return;
    end
    if (!(w0[31:24] == 8'h01 && w0[15:0] == R_RING_CONSUMER)) begin
      log_number[k % LOG] = numbers;
      number_ordinal[numbers % 65536] = k;
      numbers++;
    end
    case (w0[31:24])
      8'h02: log_kind[k % LOG] = K_READ;
      8'h05: log_kind[k % LOG] = K_BARRIER;
      8'h01: if (w0[15:0] == R_DESC_COMMIT || w0[15:0] == R_INVALIDATE) log_kind[k % LOG] = K_ACKED;
      8'h04: begin
        log_kind[k % LOG]    = K_DRAIN;
        log_pa_next[k % LOG] = {w0[23:0], 3'b000};
        log_left[k % LOG]    = int'(({w0[23:0], 3'b000} + 27'(w1) - 27'd1) >> 8) - int'(w0[23:5]) + 1;
      end
      default: ;
    endcase
    if (log_kind[k % LOG] != K_NONE) log_answered[k % LOG] = 1'b0;
  endtask

  task automatic push_now(input logic [31:0] word);
    h2c[h2c_tail[15:0]] = word;
    h2c_due[h2c_tail[15:0]] = $realtime + real'(host_delay) * PERIOD;
    h2c_tail++;
    h2c_gate = h2c_tail;
    if (parse_left == 0) begin
      parse_left = words_of(word);
      log_len[ordinals % LOG] = parse_left;
    end
    log_word[log_len[ordinals % LOG] - parse_left][ordinals % LOG] = word;
    parse_left--;
    if (parse_left == 0) begin
      log_command(ordinals);
      ordinals++;
    end
  endtask

  task automatic push(input logic [31:0] word);
    if (hold_count == $size(hold_words)) host_error("host words held beyond the hold buffer");
    if (recovering || !opened) hold_words[hold_count++] = word;
    else                       push_now(word);
  endtask

  // The host stops after the first kept words of its last command, so the
  // rest stays in the bridge chip. The result is the count the card must
  // report once it has executed every earlier command.
  function automatic int hold_last(input int kept);
    int k;
    k = ordinals - 1;
    if (kept >= log_len[k % LOG] || log_number[k % LOG] < 0) return numbers;
    h2c_gate = h2c_tail - log_len[k % LOG] + kept;
    return log_number[k % LOG];
  endfunction

  // after a core reset, executed by the card, and at open, where the
  // power-up hunt takes them
  task automatic send_sync();
    repeat (3) push_now({SYNC_PREFIX, bridge_number});
  endtask

  // ==========================================================================
  // Answers matched to the commands that wait for them
  // ==========================================================================
  task automatic answer(input int kind, input logic [31:0] key, input logic [31:0] key_mask);
    for (int k = oldest_open; k < ordinals; k++) begin
      if (log_kind[k % LOG] == kind && !log_answered[k % LOG] && !log_resent[k % LOG]) begin
        logic [31:0] have;
        case (kind)
          K_READ:    have = {16'b0, log_word[0][k % LOG][15:0]};
          K_BARRIER: have = {16'b0, log_word[0][k % LOG][15:0]};
          default:   have = {log_word[0][k % LOG][15:0], log_word[1][k % LOG][31:16]};
        endcase
        if ((have & key_mask) == (key & key_mask)) begin
          log_answered[k % LOG] = 1'b1;
          break;
        end
      end
    end
    while (oldest_open < ordinals && (log_answered[oldest_open % LOG] || log_resent[oldest_open % LOG]))
      oldest_open++;
  endtask

  // Drains run one at a time in order, with one record per stripe. A record
  // that does not continue the oldest open drain ends it, and the drain then
  // waits to be sent again.
  task automatic drain_answer(input logic [26:0] pa);
    for (int k = oldest_open; k < ordinals; k++) begin
      if (log_kind[k % LOG] == K_DRAIN && !log_answered[k % LOG] && !log_resent[k % LOG]
          && log_left[k % LOG] > 0) begin
        if (log_pa_next[k % LOG] == pa) begin
          log_pa_next[k % LOG] = {pa[26:8] + 19'd1, 8'h00};
          log_left[k % LOG]--;
          if (log_left[k % LOG] == 0) log_answered[k % LOG] = 1'b1;
          break;
        end
        log_left[k % LOG] = -1;
      end
    end
  endtask

  // ==========================================================================
  // Recovery after a bridge reset
  // ==========================================================================
  // The card reports in EV_BRIDGE_RESET how many commands it executed. Every
  // command from that number on is sent again, and every earlier one whose
  // answer is missing, a descriptor commit with its four staging writes.
  bit resend_mark [LOG];

  // An executed read-and-clear is not sent again, because a second one would
  // clear the counters again. The host reads the holding registers instead.
  function automatic bit executed_clear(input int k);
    logic [15:0] addr;
    addr = log_word[0][k % LOG][15:0];
    return log_kind[k % LOG] == K_READ && addr >= 16'h0400 && addr < 16'h0600 && addr[0];
  endfunction

  task automatic resend(input logic [15:0] count);
    int first;
    int done;
    int last;
    done  = numbers - int'(16'(numbers) - count);
    first = (done == numbers) ? ordinals : number_ordinal[done % 65536];
    last  = ordinals;
    for (int k = (last > LOG ? last - LOG : 0); k < last; k++) begin
      resend_mark[k % LOG] = 1'b0;
      if (log_resent[k % LOG] || log_kind[k % LOG] == K_SYNC) continue;
      if (k < first && !log_answered[k % LOG] && executed_clear(k)) begin
        log_answered[k % LOG] = 1'b1;
        lost_clears++;
        $fwrite(f_stream, "%0.1f lost_clear %04x\n", $realtime, log_word[0][k % LOG][15:0]);
        continue;
      end
      if (k >= first || !log_answered[k % LOG]) resend_mark[k % LOG] = 1'b1;
    end
    for (int k = (last > LOG ? last - LOG : 0); k < last; k++) begin
      if (resend_mark[k % LOG] && log_kind[k % LOG] == K_ACKED && log_word[0][k % LOG][15:0] == R_DESC_COMMIT)
        for (int j = k - 4; j < k; j++)
          if (j >= 0 && !log_resent[j % LOG] && log_word[0][j % LOG][31:24] == 8'h01
              && log_word[0][j % LOG][15:0] >= R_DESC_STAGE0 && log_word[0][j % LOG][15:0] < R_DESC_STAGE0 + 16'd4)
            resend_mark[j % LOG] = 1'b1;
    end
    $fwrite(f_stream, "%0.1f bridge_reset count %0d executed %0d of %0d\n", $realtime, count, done, numbers);
    recovering = 1'b0;
    numbers    = done;
    for (int k = (last > LOG ? last - LOG : 0); k < last; k++) begin
      if (!resend_mark[k % LOG]) continue;
      log_resent[k % LOG] = 1'b1;
      resent++;
      $fwrite(f_stream, "%0.1f resend %08x\n", $realtime, log_word[0][k % LOG]);
      for (int w = 0; w < log_len[k % LOG]; w++) push_now(log_word[w][k % LOG]);
    end
    for (int i = 0; i < hold_count; i++) push_now(hold_words[i]);
    hold_count = 0;
  endtask

  // ==========================================================================
  // Clock
  // ==========================================================================
  initial begin
    ft_clk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      if (clock_run || ft_clk) ft_clk = ~ft_clk;
    end
  end

  // ==========================================================================
  // Bus, host to card while OE_N is low
  // ==========================================================================
  logic [31:0] data_drive = '0;
  assign ft_data = !ft_oe_n ? data_drive : 'z;
  assign ft_be   = !ft_oe_n ? 4'hF : 'z;

  initial begin
    ft_rxf_n = 1'b1;
    ft_txe_n = 1'b1;
  end

  // ==========================================================================
  // Upstream record parser
  // ==========================================================================
  // Markers at record boundaries are skipped. A record whose last word has
  // the marker value is held for one word and is void if a marker follows.
  logic [31:0] record [80];
  logic [31:0] held [80];
  int          record_len = 0;
  int          record_need = 0;
  int          held_len = 0;
  bit          holding = 1'b0;
  int          marker_count = 0;
  int          absorbed = 0;

  function automatic logic [255:0] record_bits();
    logic [255:0] bits;
    for (int i = 0; i < 8; i++) bits[32*i +: 32] = record[i];
    return bits;
  endfunction

  task automatic queue_record();
    if (record_tail - record_head >= QUEUE) begin
      queue_overflows++;
      return;
    end
    record_queue[record_tail % QUEUE] = record_bits();
    record_time[record_tail % QUEUE]  = $realtime;
    record_tail++;
  endtask

  task automatic keep_ring_copy();
    ring_copy[record[1] % QUEUE] = record_bits();
    ring_seen[record[1] % QUEUE] = 1'b1;
    records_upstream++;
    last_sequence = int'(record[1]);
  endtask

  // A run follows every bridge reset, and the filler behind it names the
  // reset. The first is the power-up run, which needs only the sync
  // commands, and every later one starts the procedure.
  task automatic run_ended();
    marker_runs++;
    $fwrite(f_stream, "%0.1f marker_run %0d absorbed %0d\n", $realtime, marker_count, absorbed);
    if (marker_count + absorbed != MARKER_RUN)
      host_error($sformatf("marker run of %0d words after %0d absorbed, expected %0d in all",
                           marker_count, absorbed, MARKER_RUN));
    if (marker_runs == 1) begin
      send_sync();
      opened = 1'b1;
      for (int i = 0; i < hold_count; i++) push_now(hold_words[i]);
      hold_count = 0;
    end else begin
      bridge_resets++;
      recovering = 1'b1;
      repeat (3) begin
        h2c[h2c_tail[15:0]] = {SYNC_PREFIX, bridge_number};
        h2c_tail++;
      end
      h2c_gate = h2c_tail;
    end
    marker_count = 0;
    absorbed     = 0;
  endtask

  task automatic take_record();
    if (record[0][31:28] != 4'h4 && (!quiet || order_log))
      for (int i = 0; i < record_len; i++)
        $fwrite(f_order, "%08x%s", record[i], i == record_len - 1 ? "\n" : " ");
    case (record[0][31:28])
      4'h1: if (quiet) begin
        queue_record();
        keep_ring_copy();
        completions[record[0][27:26]]++;
        completions_all++;
      end else begin
        keep_ring_copy();
        $fwrite(f_cpl, "%08x %08x %08x %08x %08x %08x %08x %08x\n", record[0], record[1], record[2],
                record[3], record[4], record[5], record[6], record[7]);
        $fwrite(f_lat, "%0d %04x %0t\n", record[0][27:26], record[0][15:0], $realtime);
        completions[record[0][27:26]]++;
        completions_all++;
      end
      4'h2: begin
        if (quiet) queue_record();
        keep_ring_copy();
        $fwrite(f_event, "%08x %08x %08x %08x %08x %08x %08x %08x\n", record[0], record[1], record[2],
                record[3], record[4], record[5], record[6], record[7]);
        events++;
        if (record[0][27:24] == 4'h6 && record[0][23:16] == EV_DESC_REFUSED)
          answer(K_ACKED, {R_DESC_COMMIT, record[2][15:0]}, 32'hFFFF_FFFF);
        if (record[0][23:16] == EV_CORE_RESET && record[0][27:24] == 4'h0) begin
          core_resets++;
          $fwrite(f_stream, "%0.1f core_reset\n", $realtime);
          send_sync();
        end
        // A notice of an earlier reset can follow the run of a later one,
        // and is ignored.
        if (record[0][27:24] == 4'h6 && record[0][23:16] == EV_BRIDGE_RESET) begin
          if (record[2] != {24'b0, bridge_number}) begin
            stale_notices++;
            $fwrite(f_stream, "%0.1f stale_notice %0d\n", $realtime, record[2]);
          end else if (!recovering) begin
            host_error("EV_BRIDGE_RESET without a marker run before it");
          end else begin
            resend(record[0][15:0]);
          end
        end
      end
      4'h3: begin
        $fwrite(f_read, "%04x %08x\n", record[0][15:0], record[1]);
        reads++;
        answer(K_READ, {16'b0, record[0][15:0]}, 32'h0000_FFFF);
      end
      4'h5: begin
        $fwrite(f_ack, "%02x %08x\n", record[0][23:16], record[1]);
        acks++;
        if (record[0][23:16] == 8'h05) answer(K_BARRIER, record[1], 32'h0000_FFFF);
        else                           answer(K_ACKED, record[1], 32'hFFFF_FFFF);
      end
      4'h4: begin
        drain_answer(record[1][26:0]);
        for (int i = 2; i < record_len; i++) begin
          if (!quiet)
            $fwrite(f_drain, "%07x %08x\n", record[1][26:0] + 27'(4 * (i - 2)), record[i]);
          else if (drain_tail - drain_head >= QUEUE)
            queue_overflows++;
          else begin
            drain_pa[drain_tail % QUEUE]    = record[1][26:0] + 27'(4 * (i - 2));
            drain_value[drain_tail % QUEUE] = record[i];
            drain_tail++;
          end
          drain_words++;
          drain_bytes += 4;
        end
      end
      default: ;
    endcase
  endtask

  task automatic take_word(input logic [31:0] word);
    bit after_hold;
    after_hold = 1'b0;
    upstream_words++;
    if (holding) begin
      holding = 1'b0;
      if (word == STREAM_MARKER) begin
        voided++;
        absorbed = 0;
        for (int i = held_len - 1; i >= 0 && held[i] == STREAM_MARKER; i--) absorbed++;
        $fwrite(f_stream, "%0.1f void %08x\n", $realtime, held[0]);
      end else begin
        if (word[31:28] != 4'hE) host_error($sformatf("record ending in the marker value followed by %08x", word));
        after_hold = 1'b1;
        for (int i = 0; i < held_len; i++) record[i] = held[i];
        record_len = held_len;
        take_record();
        record_len = 0;
      end
    end
    if (record_len == 0) begin
      if (word == STREAM_MARKER) begin
        marker_count++;
        return;
      end
      if (word[31:28] == 4'hE) begin
        if (marker_count != 0) begin
          bridge_number = word[7:0];
          run_ended();
        end else if (!after_hold) begin
          host_error($sformatf("filler %08x after an ordinary record", word));
        end
        return;
      end
      if (marker_count != 0) host_error($sformatf("marker run ended by %08x, not a filler", word));
      if (marker_count != 0) run_ended();
      case (word[31:28])
        4'h1, 4'h2: record_need = 8;
        4'h3, 4'h5: record_need = 2;
        4'h4:       record_need = 2 + int'(word[23:16]);
        default: begin
          host_error($sformatf("unknown upstream record word %08x", word));
          return;
        end
      endcase
    end
    record[record_len++] = word;
    if (record_len == record_need) begin
      if (word == STREAM_MARKER) begin
        for (int i = 0; i < record_len; i++) held[i] = record[i];
        held_len = record_len;
        holding  = 1'b1;
      end else begin
        take_record();
      end
      record_len = 0;
    end
  endtask

  // ==========================================================================
  // Transfers on the rising edge
  // ==========================================================================
  always @(posedge ft_clk) begin
    // host to card: a word moves on an edge with RD_N and RXF_N low
    if (!ft_rd_n && !ft_rxf_n) h2c_head++;
    // card to host: a word moves on an edge with WR_N and TXE_N low
    if (!ft_wr_n && !ft_txe_n) begin
      if (ft_be != 4'hF) begin
        errors++;
        $display("%0t FT: partial word from the card, BE %b", $time, ft_be);
      end
      take_word(ft_data);
    end
    ft_rxf_n   <= #(T_CO) (h2c_head == h2c_gate) || h2c_due[h2c_head[15:0]] > $realtime;
    data_drive <= #(T_CO) h2c[h2c_head[15:0]];
    ft_txe_n   <= #(T_CO) !(accept && read_phase());
  end

  // ==========================================================================
  // Read pattern, bursts of read_on cycles every read_on + read_off
  // ==========================================================================
  longint cycle = 0;

  function automatic bit read_phase();
    if (read_on == 0 || read_off == 0) return 1'b1;
    return (cycle % longint'(read_on + read_off)) < longint'(read_on);
  endfunction

  always @(posedge ft_clk) cycle++;

endmodule
