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

  // ==========================================================================
  // Controls and results
  // ==========================================================================
  bit          accept = 1'b1;       // host reads from the card
  bit          clock_run = 1'b1;    // CLK stops low when clear
  int          read_on = 0;         // with read_off, reads in bursts of read_on cycles
  int          read_off = 0;
  bit          quiet = 1'b0;        // records go to the queues below, not to files
  string       folder = ".";
  int          errors = 0;

  logic [31:0] h2c [65536];
  int          h2c_head = 0;
  int          h2c_tail = 0;

  int          completions [4];
  int          completions_all = 0;
  int          acks = 0;
  int          reads = 0;
  int          events = 0;
  int          drain_words = 0;
  int          upstream_words = 0;

  int          f_cpl, f_ack, f_event, f_read, f_drain, f_lat;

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

  initial begin
    for (int i = 0; i < 4; i++) completions[i] = 0;
  end

  task automatic open_files(input string dir);
    folder  = dir;
    f_cpl   = $fopen({dir, "/cpl.txt"}, "w");
    f_ack   = $fopen({dir, "/acks.txt"}, "w");
    f_event = $fopen({dir, "/events.txt"}, "w");
    f_read  = $fopen({dir, "/reads.txt"}, "w");
    f_drain = $fopen({dir, "/drain.txt"}, "w");
    f_lat   = $fopen({dir, "/cpl_time.txt"}, "w");
  endtask

  task automatic close_files();
    $fclose(f_cpl);
    $fclose(f_ack);
    $fclose(f_event);
    $fclose(f_read);
    $fclose(f_drain);
    $fclose(f_lat);
  endtask

  task automatic push(input logic [31:0] word);
    h2c[h2c_tail[15:0]] = word;
    h2c_tail++;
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
  logic [31:0] record [80];
  int          record_len = 0;
  int          record_need = 0;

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

  task automatic take_word(input logic [31:0] word);
    upstream_words++;
    if (record_len == 0) begin
      case (word[31:28])
        4'h1, 4'h2: record_need = 8;
        4'h3, 4'h5: record_need = 2;
        4'h4:       record_need = 2 + int'(word[23:16]);
        default: begin
          errors++;
          $display("%0t FT: unknown upstream record word %08x", $time, word);
          return;
        end
      endcase
    end
    record[record_len++] = word;
    if (record_len == record_need) begin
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
        end
        4'h3: begin
          $fwrite(f_read, "%04x %08x\n", record[0][15:0], record[1]);
          reads++;
        end
        4'h5: begin
          $fwrite(f_ack, "%02x %08x\n", record[0][23:16], record[1]);
          acks++;
        end
        4'h4: begin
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
    ft_rxf_n   <= #(T_CO) (h2c_head == h2c_tail);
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
