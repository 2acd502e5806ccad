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
    forever #(PERIOD / 2.0) ft_clk = ~ft_clk;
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
        4'h1: begin
          $fwrite(f_cpl, "%08x %08x %08x %08x %08x %08x %08x %08x\n", record[0], record[1], record[2],
                  record[3], record[4], record[5], record[6], record[7]);
          $fwrite(f_lat, "%0d %04x %0t\n", record[0][27:26], record[0][15:0], $realtime);
          completions[record[0][27:26]]++;
          completions_all++;
        end
        4'h2: begin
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
            $fwrite(f_drain, "%07x %08x\n", record[1][26:0] + 27'(4 * (i - 2)), record[i]);
            drain_words++;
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
    ft_txe_n   <= #(T_CO) !accept;
  end

endmodule
