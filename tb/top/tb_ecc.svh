// ============================================================================
// tb_ecc.svh : stored bit errors, race monitor and pool record
// ============================================================================

// The card has no error-injection register. Bit errors are therefore deposited
// straight into the inferred arrays of region_table and xlate_cache, which
// stand for their EBRs in simulation. A deposit is made at a falling core
// clock edge so that it never meets a write of the RTL in one time step.

// ==========================================================================
// Stored words
// ==========================================================================
localparam int ECC_REGION_TABLE = 0;
localparam int ECC_CACHE        = 1;

task automatic ecc_flip_region(input int index, input int bit_index);
  case (index >> 11)
    0:       dut.u_regions.g_bank[0].table_ram[index & 2047][bit_index] ^= 1'b1;
    default: dut.u_regions.g_bank[1].table_ram[index & 2047][bit_index] ^= 1'b1;
  endcase
endtask

task automatic ecc_flip_cache(input int index, input int bit_index);
  case (index >> 11)
    0:       dut.u_cache.g_bank[0].cache_ram[index & 2047][bit_index] ^= 1'b1;
    1:       dut.u_cache.g_bank[1].cache_ram[index & 2047][bit_index] ^= 1'b1;
    2:       dut.u_cache.g_bank[2].cache_ram[index & 2047][bit_index] ^= 1'b1;
    default: dut.u_cache.g_bank[3].cache_ram[index & 2047][bit_index] ^= 1'b1;
  endcase
endtask

function automatic logic ecc_stored_bit(input int table_id, input int index, input int bit_index);
  if (table_id == ECC_REGION_TABLE)
    return (index >> 11) == 0 ? dut.u_regions.g_bank[0].table_ram[index & 2047][bit_index]
                              : dut.u_regions.g_bank[1].table_ram[index & 2047][bit_index];
  case (index >> 11)
    0:       return dut.u_cache.g_bank[0].cache_ram[index & 2047][bit_index];
    1:       return dut.u_cache.g_bank[1].cache_ram[index & 2047][bit_index];
    2:       return dut.u_cache.g_bank[2].cache_ram[index & 2047][bit_index];
    default: return dut.u_cache.g_bank[3].cache_ram[index & 2047][bit_index];
  endcase
endfunction

task automatic ecc_flip(input int table_id, input int index, input int bit_index);
  if (table_id == ECC_REGION_TABLE) ecc_flip_region(index, bit_index);
  else                              ecc_flip_cache(index, bit_index);
endtask

// ==========================================================================
// Stuck bit
// ==========================================================================
// One bit at a time reads as one whatever is written to it, applied before
// every rising edge so that every read of the word sees it.
bit stuck_on    = 1'b0;
int stuck_table = 0;
int stuck_index = 0;
int stuck_bit   = 0;
int ecc_flips   = 0;

always @(negedge dut.core_clk) begin
  if (stuck_on && !ecc_stored_bit(stuck_table, stuck_index, stuck_bit))
    ecc_flip(stuck_table, stuck_index, stuck_bit);
end

// ==========================================================================
// Scrub race monitor
// ==========================================================================
// Counts corrected lookups of the stuck cache entry whose read came after the
// sweep's read of that entry and before the sweep's invalidate landed, so
// that their scrub would write the old word back if it were not dropped.
// The sweep and a lookup reach the compare stage (7) five cycles after
// their read, and a write issued at a compare is seen by reads from three
// edges later. A hit read after the invalidate and before any fill landed
// can only come from a restored word, and is counted as stale.
longint core_cycles   = 0;
longint sweep_compare = -100;
longint fill_compare  = -200;       // first fill after the last sweep write
int     scrub_races   = 0;
int     stale_hits    = 0;

always @(posedge dut.core_clk) core_cycles++;

always @(negedge dut.core_clk) begin
  if (stuck_on && stuck_table == ECC_CACHE) begin
    if (dut.u_cache.fill_request && dut.u_cache.fill_grant && int'(dut.u_cache.fill_index) == stuck_index &&
        fill_compare < sweep_compare)
      fill_compare = core_cycles;
    if (dut.u_cache.act_valid && int'(dut.u_cache.stage_cidx[7]) == stuck_index) begin
      if (dut.u_cache.stage_sweep[7]) begin
        if (dut.u_cache.invalidate) sweep_compare = core_cycles;
      end else begin
        if (dut.u_cache.act_single && core_cycles - sweep_compare >= 1 && core_cycles - sweep_compare <= 5)
          scrub_races++;
        if (dut.u_cache.act_hit && sweep_compare >= 0 && core_cycles - 4 >= sweep_compare + 3 &&
            !(fill_compare > sweep_compare && fill_compare + 3 <= core_cycles - 4)) begin
          stale_hits++;
          if (stale_hits <= 10)
            $display("%0t tb_top: stale hit on cache entry %0d, PPN %0d", $time, stuck_index,
                     dut.u_cache.act_ppn);
        end
      end
    end
  end
end

// ==========================================================================
// Script operations 0x20 to 0x2F
// ==========================================================================
//   0x20 FLIP     {op, table[23:20], 7'b0, entry[12:0]}, then
//                 {15'b0, two, bit_b[7:0], bit_a[7:0]}
//   0x21 STUCK    operands as FLIP, bit_a held at one
//   0x22 UNSTUCK  no operand
task automatic ecc_script_op();
  int table_id;
  int index;
  int bit_a;
  int bit_b;
  bit two;
  table_id = int'(script[pc][23:20]);
  index    = int'(script[pc][12:0]);
  bit_a    = int'(script[pc+1][7:0]);
  bit_b    = int'(script[pc+1][15:8]);
  two      = script[pc+1][16];
  case (script[pc][31:24])
    8'h20: begin
      @(negedge dut.core_clk);
      ecc_flip(table_id, index, bit_a);
      if (two) ecc_flip(table_id, index, bit_b);
      ecc_flips++;
      if (table_id == ECC_REGION_TABLE)
        $display("%0t tb_top: bit flip in region table entry %0d, bits %0d %0d", $time, index, bit_a,
                 two ? bit_b : bit_a);
      else
        $display("%0t tb_top: bit flip in translation cache entry %0d, bits %0d %0d", $time, index,
                 bit_a, two ? bit_b : bit_a);
      pc += 2;
    end
    8'h21: begin
      @(negedge dut.core_clk);
      stuck_table = table_id;
      stuck_index = index;
      stuck_bit   = bit_a;
      stuck_on    = 1'b1;
      pc += 2;
    end
    8'h22: begin
      @(negedge dut.core_clk);
      stuck_on = 1'b0;
      pc += 1;
    end
    default: begin
      $display("tb_top: bad script word %08x at %0d", script[pc], pc);
      failures++;
      finish();
    end
  endcase
endtask

// ==========================================================================
// Records at the end of the run
// ==========================================================================
task automatic dump_pool();
  int f;
  f = $fopen({folder, "/pool.txt"}, "w");
  u_sdram0.dump_written(f);
  u_sdram1.dump_written(f);
  $fclose(f);
endtask

task automatic ecc_status(input int f);
  $fwrite(f, "bit_flips %0d\n", ecc_flips);
  $fwrite(f, "scrub_races %0d\n", scrub_races);
  $fwrite(f, "stale_hits %0d\n", stale_hits);
endtask
