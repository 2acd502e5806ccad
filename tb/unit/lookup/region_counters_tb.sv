// ============================================================================
// region_counters_tb.sv : region counter block unit testbench
// ============================================================================

`timescale 1ns / 1ps

module region_counters_tb;

  import atb_pkg::*;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        req_valid = 1'b0;
  logic [2:0]  req_op = '0;
  logic [7:0]  req_index = '0;
  logic [11:0] req_tag = '0;
  logic [31:0] req_bytes = '0;
  logic        req_violation = 1'b0;
  logic        ans_valid;
  logic [47:0] ans_bytes;
  logic [31:0] ans_violations;

  always #5 clk = !clk;

  region_counters dut (.*);

  // ==========================================================================
  // Checking
  // ==========================================================================
  int    errors = 0;
  int    checks = 0;
  int    shown = 20;
  string plant = "";
  bit    planted = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= shown) $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Returns 1 once for the named check, which then sees a wrong expected value.
  function automatic bit spoil(input string name);
    if (plant == name && !planted) begin
      planted = 1;
      return 1;
    end
    return 0;
  endfunction

  task automatic finish();
    if (plant != "" && !planted) begin
      errors++;
      $display("FAIL plant %s matched no check", plant);
    end
    if (errors == 0) $display("PASS region_counters_tb: %0d checks", checks);
    else             $display("FAIL region_counters_tb: %0d of %0d checks", errors, checks);
    $finish;
  endtask

  // ==========================================================================
  // Counter model
  // ==========================================================================
  localparam int ROWS           = 256;
  localparam int LATENCY_LIMIT  = 6;     // round trip of 8 less the two link registers
  localparam int ANSWER_TIMEOUT = 4096;

  logic [47:0] model_bytes      [ROWS];
  logic [31:0] model_violations [ROWS];
  logic [11:0] model_tag        [ROWS];
  logic [31:0] model_stale;

  task automatic model_clear();
    for (int r = 0; r < ROWS; r++) begin
      model_bytes[r]      = '0;
      model_violations[r] = '0;
      model_tag[r]        = '0;
    end
    model_stale = '0;
  endtask

  function automatic string op_name(input logic [2:0] op);
    case (op)
      CNT_UPDATE:     return "UPDATE";
      CNT_READ:       return "READ";
      CNT_READ_CLEAR: return "READ_CLEAR";
      CNT_COMMIT:     return "COMMIT";
      CNT_STALE:      return "STALE";
      default:        return "unknown";
    endcase
  endfunction

  // Checks one answer against the model, then applies the request to it.
  task automatic expect_answer(input logic [2:0] op, input int index, input logic [11:0] tag,
                               input logic [31:0] bytes, input bit violation,
                               input logic [47:0] got_bytes, input logic [31:0] got_violations);
    logic [47:0] want_bytes;
    logic [31:0] want_violations;
    string       what;

    what = $sformatf("%s region %0d", op_name(op), index);
    want_violations = '0;
    case (op)
      CNT_UPDATE: begin
        if (tag == model_tag[index]) begin
          model_bytes[index]      = model_bytes[index] + {16'd0, bytes};
          model_violations[index] = model_violations[index] + {31'd0, violation};
        end else begin
          model_stale = model_stale + 1;
        end
        if (spoil("zero")) want_violations = 32'd1;
        check(got_violations === want_violations,
              $sformatf("%s answered violations %h", what, got_violations));
      end

      CNT_READ, CNT_READ_CLEAR: begin
        want_bytes      = model_bytes[index];
        want_violations = model_violations[index];
        if (spoil("data")) want_bytes[40] = !want_bytes[40];
        check(got_bytes === want_bytes && got_violations === want_violations,
              $sformatf("%s answered bytes %h violations %h, want %h %h", what, got_bytes,
                        got_violations, want_bytes, want_violations));
        if (op == CNT_READ_CLEAR) begin
          model_bytes[index]      = '0;
          model_violations[index] = '0;
        end
      end

      CNT_COMMIT: begin
        model_tag[index]        = tag;
        model_bytes[index]      = '0;
        model_violations[index] = '0;
        check(got_violations === 32'd0,
              $sformatf("%s answered violations %h", what, got_violations));
      end

      CNT_STALE: begin
        check(got_bytes === {16'd0, model_stale} && got_violations === 32'd0,
              $sformatf("STALE answered %h %h, want %h", got_bytes, got_violations,
                        model_stale));
      end

      default: ;
    endcase
  endtask

  // ==========================================================================
  // Answer monitor
  // ==========================================================================
  int cycle = 0;
  int issued = 0;
  int answered = 0;

  // Answers while rst is high are dropped, as the host unit is held in the
  // same reset. Any other answer must belong to a request.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ans_valid === 1'b1 && !rst) begin
      answered = answered + 1;
      check(answered <= issued && !spoil("stray"),
            $sformatf("answer %0d for %0d requests", answered, issued));
    end
  end

  // ==========================================================================
  // Requester
  // ==========================================================================
  int latency_min   [8];
  int latency_max   [8];
  int latency_count [8];
  bit sweep_pending = 0;
  int sweep_first_min = 1 << 30;
  int sweep_first_max = 0;
  int sweep_resets = 0;

  logic [47:0] last_bytes;
  logic [31:0] last_violations;

  initial for (int op = 0; op < 8; op++) begin
    latency_min[op]   = 1 << 30;
    latency_max[op]   = 0;
    latency_count[op] = 0;
  end

  task automatic drive(input logic [2:0] op, input int index, input logic [11:0] tag,
                       input logic [31:0] bytes, input bit violation);
    req_valid     = 1'b1;
    req_op        = op;
    req_index     = 8'(index);
    req_tag       = tag;
    req_bytes     = bytes;
    req_violation = violation;
    issued++;
  endtask

  // The fields are scrambled outside the valid cycle, so a block that
  // samples them late sees junk.
  task automatic scramble();
    req_valid     = 1'b0;
    req_op        = 3'($urandom);
    req_index     = 8'($urandom);
    req_tag       = 12'($urandom);
    req_bytes     = $urandom;
    req_violation = 1'($urandom);
  endtask

  // Sends one request after gap idle cycles (gap -1 sends in the current
  // cycle) and returns in the cycle of its answer.
  task automatic request(input logic [2:0] op, input int index, input logic [11:0] tag,
                         input logic [31:0] bytes, input bit violation, input int gap = 0);
    int start;
    int latency;
    bit first;

    repeat (gap + 1) @(negedge clk);
    first = sweep_pending;
    drive(op, index, tag, bytes, violation);
    start = cycle;
    @(negedge clk);
    scramble();
    while (ans_valid !== 1'b1) begin
      if (cycle - start >= (spoil("answer") ? 1 : ANSWER_TIMEOUT)) begin
        check(0, $sformatf("%s region %0d never answered", op_name(op), index));
        finish();
      end
      @(negedge clk);
    end
    latency = cycle - start;
    last_bytes      = ans_bytes;
    last_violations = ans_violations;
    expect_answer(op, index, tag, bytes, violation, ans_bytes, ans_violations);

    // latency, the first request after a reset waiting for the sweep
    if (first) begin
      sweep_pending = 0;
      if (gap == -1 && op == CNT_READ) begin
        sweep_resets++;
        if (latency < sweep_first_min) sweep_first_min = latency;
        if (latency > sweep_first_max) sweep_first_max = latency;
      end
    end else begin
      check(latency <= (spoil("latency") ? 0 : LATENCY_LIMIT),
            $sformatf("%s region %0d answered after %0d cycles", op_name(op), index, latency));
      if (latency < latency_min[op]) latency_min[op] = latency;
      if (latency > latency_max[op]) latency_max[op] = latency;
      latency_count[op]++;
    end
  endtask

  // short forms
  task automatic update(input int index, input logic [31:0] bytes, input bit violation,
                        input int gap = 0);
    request(CNT_UPDATE, index, model_tag[index], bytes, violation, gap);
  endtask

  task automatic update_stale(input int index, input int gap = 0);
    logic [11:0] tag;
    tag = model_tag[index] ^ 12'(1 + $urandom_range(4094));
    request(CNT_UPDATE, index, tag, $urandom, 1'($urandom), gap);
  endtask

  task automatic read(input int index, input int gap = 0);
    request(CNT_READ, index, 12'($urandom), $urandom, 1'($urandom), gap);
  endtask

  task automatic read_clear(input int index, input int gap = 0);
    request(CNT_READ_CLEAR, index, 12'($urandom), $urandom, 1'($urandom), gap);
  endtask

  task automatic commit(input int index, input logic [11:0] tag, input int gap = 0);
    request(CNT_COMMIT, index, tag, $urandom, 1'($urandom), gap);
  endtask

  task automatic read_stale(input int gap = 0);
    request(CNT_STALE, $urandom_range(255), 12'($urandom), $urandom, 1'($urandom), gap);
  endtask

  // One of six request kinds on a region: counted update, stale update,
  // READ, READ_CLEAR, COMMIT, STALE.
  task automatic any_request(input int kind, input int index, input int gap);
    case (kind)
      0:       update(index, $urandom_range(3) == 0 ? 32'd0 : $urandom, 1'($urandom), gap);
      1:       update_stale(index, gap);
      2:       read(index, gap);
      3:       read_clear(index, gap);
      4:       commit(index, 12'($urandom), gap);
      default: read_stale(gap);
    endcase
  endtask

  task automatic read_all();
    for (int r = 0; r < ROWS; r++) read(r, $urandom_range(3) == 0 ? 1 : 0);
    read_stale();
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================
  // Raises rst in the current cycle for length cycles and returns in the
  // first cycle with rst low. A request in flight is dropped.
  task automatic core_reset(input int length);
    rst = 1'b1;
    scramble();
    issued = answered;
    model_clear();
    repeat (length) @(negedge clk);
    rst = 1'b0;
    sweep_pending = 1;
  endtask

  // Sends one request and raises rst offset cycles later, unless its answer
  // has come by then.
  task automatic reset_in_flight(input logic [2:0] op, input int index, input int offset,
                                 input int length);
    logic [11:0] tag;
    logic [31:0] bytes;
    bit          violation;
    bit          waiting;

    tag       = op == CNT_COMMIT ? 12'($urandom) : model_tag[index];
    bytes     = $urandom;
    violation = 1'b1;
    @(negedge clk);
    drive(op, index, tag, bytes, violation);
    waiting = 1;
    for (int k = 0; k < offset; k++) begin
      @(negedge clk);
      if (k == 0) scramble();
      if (waiting && ans_valid === 1'b1) begin
        expect_answer(op, index, tag, bytes, violation, ans_bytes, ans_violations);
        waiting = 0;
      end
    end
    core_reset(length);
  endtask

  // Gives regions 0 to 3, 128 to 131, 252 to 255 and a spread of others a
  // counted tag, counts and stale updates, so that a reset has something to
  // clear. A count of ROWS fills every region.
  task automatic populate(input int count);
    int index;
    for (int n = 0; n < count; n++) begin
      index = n < 4 ? n : n < 8 ? 248 + n : n < 12 ? 120 + n : $urandom_range(255);
      if (count >= ROWS) index = n;
      commit(index, 12'(1 + $urandom_range(4094)));
      update(index, $urandom | 32'h8000_0000, 1'b1);
      update_stale(index);
    end
  endtask

  // Checks the first request after a reset against the cleared state.
  task automatic first_after_reset(input int kind, input int index, input int gap);
    case (kind)
      0: begin
        read(index, gap);
        check(last_bytes === '0 && last_violations === '0 && !spoil("sweep"),
              $sformatf("READ of region %0d after reset answered %h %h", index, last_bytes,
                        last_violations));
      end
      1: begin
        request(CNT_UPDATE, index, 12'd0, $urandom, 1'b1, gap);
        read(index);
      end
      2: begin
        commit(index, 12'(1 + $urandom_range(4094)), gap);
        update(index, $urandom, 1'b1);
        read(index);
      end
      3: begin
        read_clear(index, gap);
        check(last_bytes === '0 && last_violations === '0,
              $sformatf("READ_CLEAR of region %0d after reset answered %h %h", index,
                        last_bytes, last_violations));
      end
      default: begin
        read_stale(gap);
        check(last_bytes === '0, $sformatf("STALE after reset answered %h", last_bytes));
      end
    endcase
  endtask

  // Reads the populated regions, then checks the counted tag went to 0.
  task automatic check_cleared(input int index);
    for (int r = 0; r < 4; r++) read(r);
    for (int r = 252; r < 256; r++) read(r);
    for (int r = 124; r < 132; r++) read(r);
    read(index);
    read_stale();
    request(CNT_UPDATE, index, 12'd0, 32'd100, 1'b1);
    request(CNT_UPDATE, index, 12'h5a5, 32'd100, 1'b1);
    read(index);
    read_stale();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [11:0] tag;
    logic [31:0] bytes;
    logic [47:0] total_bytes;
    logic [31:0] total_violations;
    logic [47:0] taken_bytes;
    logic [31:0] taken_violations;
    int          index;
    int          other;
    int          kind;
    int          pairs;
    int          start;
    int          sweep_min;
    int          sweep_max;

    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("fails=%d", shown));
    model_clear();

    // reset and the first sweep
    scramble();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    sweep_pending = 1;
    first_after_reset(0, 255, -1);
    read_all();

    // counted tags
    for (int r = 0; r < ROWS; r++) commit(r, 12'($urandom), $urandom_range(1));
    read_all();
    $display("start: %0d requests", issued);

    // back-to-back updates to one region
    for (int r = 0; r < 4; r++) begin
      index = r == 0 ? 0 : r == 1 ? 255 : $urandom_range(255);
      for (int n = 0; n < 40; n++) update(index, $urandom, 1'($urandom));
      read(index);
      for (int n = 0; n < 40; n++) begin
        if ($urandom_range(3) == 0) update_stale(index);
        else                        update(index, $urandom, 1'($urandom));
      end
      read_clear(index);
      read(index);
    end

    // neighbouring regions, every adjacent pair of three blocks
    pairs = 0;
    for (int block = 0; block < 3; block++) begin
      for (int r = block * 120; r < block * 120 + 16; r++) begin
        other = (r + 1) % ROWS;
        update(r, $urandom, 1'b1);
        update(other, $urandom, 1'b1);
        update(r, $urandom, 1'b0);
        read_clear(other);
        update(r, $urandom, 1'b1);
        update(other, $urandom, 1'b1);
        update_stale(other);
        read(r);
        read(other);
        commit(other, 12'($urandom));
        update(r, $urandom, 1'b1);
        read(r);
        read(other);
        pairs++;
      end
    end

    // regions one address bit apart
    for (int n = 0; n < 8; n++) begin
      index = n == 0 ? 0 : n == 1 ? 8'h55 : n == 2 ? 8'haa : n == 3 ? 8'hff : $urandom_range(255);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        other = index ^ (1 << bit_index);
        update(index, $urandom, 1'b1);
        update(other, $urandom, 1'b1);
        update(index, $urandom, 1'b1);
        read_clear(index);
        update(other, $urandom, 1'b1);
        read(other);
        read(index);
        pairs++;
      end
    end
    $display("neighbours: %0d pairs", pairs);

    // every pair of request kinds on one region and on its neighbour, the
    // second sent 0 to 8 idle cycles after the first answer
    pairs = 0;
    for (int first = 0; first < 6; first++)
      for (int second = 0; second < 6; second++)
        for (int gap = 0; gap <= 8; gap++)
          for (int near = 0; near < 2; near++) begin
            index = $urandom_range(254);
            other = index + near;
            update(index, $urandom, 1'b1);
            update(other, $urandom, 1'b1);
            any_request(first, index, 0);
            any_request(second, other, gap);
            read(index);
            read(other);
            pairs++;
          end
    $display("kind pairs: %0d", pairs);

    // READ_CLEAR against an update at every offset, both orders. The
    // snapshots taken plus the count left must equal every byte added.
    for (int order = 0; order < 2; order++)
      for (int gap = 0; gap <= 12; gap++) begin
        index = order * 128 + gap;
        commit(index, 12'($urandom));
        total_bytes      = '0;
        total_violations = '0;
        taken_bytes      = '0;
        taken_violations = '0;
        for (int n = 0; n < 6; n++) begin
          if (order == 0) begin
            read_clear(index);
            taken_bytes      += last_bytes;
            taken_violations += last_violations;
          end
          bytes = $urandom;
          update(index, bytes, 1'b1, order == 0 ? gap : 0);
          total_bytes      += {16'd0, bytes};
          total_violations += 1;
          if (order == 1) begin
            read_clear(index, gap);
            taken_bytes      += last_bytes;
            taken_violations += last_violations;
          end
        end
        read(index);
        taken_bytes      += last_bytes;
        taken_violations += last_violations;
        if (spoil("conserve")) total_violations++;
        check(taken_bytes === total_bytes && taken_violations === total_violations,
              $sformatf("region %0d gap %0d order %0d: cleared plus left %0d/%0d, added %0d/%0d",
                        index, gap, order, taken_bytes, taken_violations, total_bytes,
                        total_violations));
      end

    // stale keys
    start = model_stale;
    for (int n = 0; n < 200; n++) begin
      index = $urandom_range(255);
      update_stale(index, $urandom_range(2));
      if (n % 16 == 0) read_stale();
      if (n % 8 == 0) read(index);
    end
    read_stale();
    check(last_bytes[31:0] == 32'(start + 200), $sformatf("stale went %0d to %0d after 200",
                                                         start, last_bytes));

    // commit retags and clears, the old tag goes stale
    for (int n = 0; n < 32; n++) begin
      index = $urandom_range(255);
      tag = model_tag[index];
      update(index, $urandom, 1'b1);
      commit(index, tag, $urandom_range(1));
      read(index);
      update(index, $urandom, 1'b1);
      commit(index, tag + 12'd1);
      request(CNT_UPDATE, index, tag, $urandom, 1'b1);
      read_stale();
      update(index, $urandom, 1'b1);
      read(index);
    end

    // violations of completions that placed no bytes
    for (int n = 0; n < 64; n++) begin
      index = n < 8 ? n : $urandom_range(255);
      update(index, n % 4 == 0 ? $urandom : 32'd0, 1'b1, n % 3);
      update(index, 32'd0, 1'b0);
      if (n % 4 == 3) read(index);
    end
    for (int n = 0; n < 8; n++) read(n);

    // bytes crossing bit 32
    index = 77;
    commit(index, 12'h123);
    update(index, 32'hffff_ffff, 1'b1);
    read(index);
    update(index, 32'h0000_0001, 1'b1);
    read(index);
    for (int n = 0; n < 40; n++) update(index, 32'hf000_0000 | $urandom, 1'b1);
    read(index);
    read(index - 1);
    read(index + 1);

    // 65538 updates of 2^32-1 carry through every bit of bytes[47:32] and
    // wrap at 2^48, and take violations past bit 16
    index = 200;
    commit(index, 12'hfed);
    for (int n = 1; n <= 65538; n++) begin
      update(index, 32'hffff_ffff, 1'b1);
      if (n < 4 || n % 4096 == 0 || n > 65534) read(index);
    end
    check(last_bytes === 48'h0001_fffe_fffe && last_violations === 32'd65538,
          $sformatf("after 65538 updates of 2^32-1 region %0d holds %h %0d", index, last_bytes,
                    last_violations));
    read(index - 1);
    read(index + 1);
    read_clear(index);
    read(index);

    // mixed traffic on a few hot regions and their neighbours
    for (int n = 0; n < 20000; n++) begin
      kind = $urandom_range(99);
      index = $urandom_range(3) == 0 ? $urandom_range(255) : 8'(64 + $urandom_range(5));
      kind = kind < 55 ? 0 : kind < 65 ? 1 : kind < 77 ? 2 : kind < 87 ? 3 : kind < 95 ? 4 : 5;
      any_request(kind, index, $urandom_range(4) == 0 ? $urandom_range(8) : 0);
    end
    read_all();
    $display("traffic: %0d requests, stale %0d", issued, model_stale);

    // reset with a request in flight at every offset, then a request in the
    // first cycle after the reset
    for (int op = 0; op < 4; op++)
      for (int offset = 0; offset <= 7; offset++) begin
        populate(16);
        index = 124 + offset;
        reset_in_flight(op == 0 ? CNT_UPDATE : op == 1 ? CNT_READ_CLEAR : op == 2 ? CNT_COMMIT
                        : CNT_READ, index, offset, 1 + (op + offset) % 4);
        first_after_reset((op + offset) % 5, offset % 2 ? 255 : index, -1);
        check_cleared(index);
      end

    // full table before a reset, read in the first cycle after it
    for (int n = 0; n < 6; n++) begin
      populate(ROWS);
      @(negedge clk);
      core_reset(n == 0 ? 1 : 3);
      first_after_reset(0, n == 0 ? 0 : n == 1 ? 255 : n == 2 ? 128 : $urandom_range(255), -1);
      read_all();
    end

    // requests during the sweep, and a reset inside the sweep
    for (int n = 0; n < 10; n++) begin
      populate(ROWS);
      @(negedge clk);
      core_reset(2);
      if (n >= 6) begin
        repeat (n == 6 ? 1 : n == 7 ? 60 : n == 8 ? 130 : 250) @(negedge clk);
        core_reset(1 + n % 3);
      end
      index = n % 2 ? 255 : 254;
      case (n % 6)
        0: request(CNT_UPDATE, index, 12'd0, 32'h1234_5678, 1'b1, n * 29);
        1: commit(index, 12'h777, n * 29);
        2: read(index, n * 29);
        3: read_clear(index, n * 29);
        4: request(CNT_UPDATE, 0, 12'd0, 32'h1234_5678, 1'b1, n * 29);
        default: read_stale(n * 29);
      endcase
      update(index, 32'h10, 1'b1);
      read_all();
    end

    // a request on either side of the end of the sweep
    start = sweep_first_min - latency_min[CNT_READ];
    for (int offset = start - 6; offset <= start + 6; offset++) begin
      populate(8);
      @(negedge clk);
      core_reset(1);
      index = offset % 2 ? 255 : 0;
      if (offset % 3 == 0) commit(index, 12'h3c3, offset - 1);
      else                 request(CNT_UPDATE, index, 12'd0, 32'h0001_0001, 1'b1, offset - 1);
      update(index ^ 1, 32'h20, 1'b1);
      read(index);
      read(index ^ 1);
      read(255 - index);
      read_stale();
    end

    // reports
    for (int op = 1; op <= 5; op++)
      $display("latency: %s min %0d max %0d cycles over %0d requests", op_name(3'(op)),
               latency_min[op], latency_max[op], latency_count[op]);
    sweep_min = sweep_first_min - latency_max[CNT_READ];
    sweep_max = sweep_first_max - latency_min[CNT_READ];
    $display("sweep: READ in the first cycle after reset answered after %0d to %0d cycles",
             sweep_first_min, sweep_first_max);
    $display("sweep: requests held %0d to %0d cycles over %0d resets", sweep_min, sweep_max,
             sweep_resets);
    finish();
  end

  initial begin
    #50ms;
    $display("FAIL region_counters_tb: timeout");
    $finish;
  end

endmodule
