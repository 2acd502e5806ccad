#!/usr/bin/env python3
# ============================================================================
# mutants.py : planted faults that the placement testbench must catch
# ============================================================================
"""Each mutant copies the RTL, replaces one exact text (or each text of a
tuple), rebuilds the testbench and runs one case with seed 1 unless a seed
is given. A mutant passes when the case fails. A mutant whose text is not
found is an error, so the table cannot go stale silently."""

import os
import pathlib
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parents[3]
OUT = ROOT / "build" / "placement" / "mutants"

RTL = [
    "rtl/pkg/atb_pkg.sv",
    "rtl/common/sync_fifo.sv",
    "rtl/core/placement_reader.sv",
    "rtl/core/placement_stage.sv",
    "rtl/core/placement.sv",
    "rtl/core/write_path.sv",
]

# name, file, original text, replacement, case, optional seed
MUTANTS = [
    ("rotator_lane", "rtl/core/placement_reader.sv",
     "mix_data[8*l +: 8] = carry[4 - int'(shift) + l];",
     "mix_data[8*l +: 8] = carry[3 - int'(shift) + l];", "page"),
    ("mask_extra_byte", "rtl/core/placement_reader.sv",
     "src_mask[j] = 3'(j) < sk_nbytes;",
     "src_mask[j] = 3'(j) <= sk_nbytes;", "page"),
    ("page_end", "rtl/core/placement_stage.sv",
     "assign piece_end = dw_last || woff == 9'd511;",
     "assign piece_end = dw_last || woff == 9'd510;", "straddle"),
    ("stripe_128", "rtl/core/placement_stage.sv",
     "assign run_close = piece_end || woff[4:0] == 5'd31;",
     "assign run_close = piece_end || woff[3:0] == 4'd15;", "page"),
    ("channel_hash", "rtl/core/placement_stage.sv",
     "assign word_chan = pa_channel({rq_ppn, woff, 3'd0});",
     "assign word_chan = ^{woff[8:5], rq_ppn[3:0]};", "multi"),
    ("bounds_64bit", "rtl/core/placement.sv",
     "region_end <= {1'b0, region.base} + 65'(region.length);",
     "region_end <= {1'b0, 64'(region.base + 64'(region.length))};", "errors"),
    ("bounds_lower", "rtl/core/placement.sv",
     "lower_ok   <= wr_va >= region.base;",
     "lower_ok   <= 1'b1;", "errors"),
    ("tag_ignored", "rtl/core/placement.sv",
     "key_ok     <= region.valid && region.tag == wr_key[11:0];",
     "key_ok     <= region.valid;", "errors"),
    ("read_only_ignored", "rtl/core/placement.sv",
     "write_ok   <= region.writable;",
     "write_ok   <= 1'b1;", "errors"),
    ("ecc_ignored", "rtl/core/placement.sv",
     "if (region_ecc == 2'd2)          cpl_status <= ST_ECC;",
     "if (region_ecc == 2'd3)          cpl_status <= ST_ECC;", "errors"),
    ("next_inside", "rtl/core/placement.sv",
     "piece_next <= piece_rpn < last_rpn[17:0] || last_rpn[18];",
     "piece_next <= piece_rpn <= last_rpn[17:0] || last_rpn[18];", "errors"),
    ("no_discard", "rtl/core/placement.sv",
     "wr_discard <= has_pkt && !pkt_last;",
     "wr_discard <= 1'b0;", "errors"),
    ("one_ack_enough", "rtl/core/placement.sv",
     "assign head_done = list_used != '0 && acked0[list_head[LW-1:0]] && acked1[list_head[LW-1:0]];",
     "assign head_done = list_used != '0 && (acked0[list_head[LW-1:0]] || acked1[list_head[LW-1:0]]);",
     "fences"),
    ("no_fence_wait", "rtl/core/placement.sv",
     "acked0[list_tail[LW-1:0]] <= wr_placed == '0;",
     "acked0[list_tail[LW-1:0]] <= 1'b1;", "fences"),
    ("ack_any_port", "rtl/core/placement.sv",
     "assign take_ack0 = fence_ack[0] && fence_tag0[7:3] == {SOURCE, 2'd0}",
     "assign take_ack0 = fence_ack[0] && fence_tag0[4:3] == 2'd0", "fences"),
    ("ack_any_slot", "rtl/core/placement.sv",
     "&& ack_next0 != fence_tail && fence_tag0[LW-1:0] == fence_slot[ack_next0[LW-1:0]];",
     "&& ack_next0 != fence_tail;", "fences"),
    # Seed 2 of errors has a fenced write acknowledged in the cycle after
    # the write ahead of it, with a write without fences between them.
    ("fence_step", "rtl/core/placement.sv",
     ("&& ack_next0 != fence_tail && fence_tag0[LW-1:0] == fence_slot[ack_next0[LW-1:0]];",
      "&& ack_next1 != fence_tail && fence_tag1[LW-1:0] == fence_slot[ack_next1[LW-1:0]];",
      "      if (take_ack0) begin\n"
      "        acked0[fence_tag0[LW-1:0]] <= 1'b1;\n"
      "        ack_next0 <= ack_next0 + 1'b1;\n"
      "      end\n"
      "      if (take_ack1) begin\n"
      "        acked1[fence_tag1[LW-1:0]] <= 1'b1;\n"
      "        ack_next1 <= ack_next1 + 1'b1;\n"
      "      end\n"),
     ("&& ack_next0 != list_tail && fence_tag0[LW-1:0] == ack_next0[LW-1:0];",
      "&& ack_next1 != list_tail && fence_tag1[LW-1:0] == ack_next1[LW-1:0];",
      "      if (take_ack0) acked0[ack_next0[LW-1:0]] <= 1'b1;\n"
      "      if (take_ack1) acked1[ack_next1[LW-1:0]] <= 1'b1;\n"
      "      if (take_ack0 || (ack_next0 != list_tail && acked0[ack_next0[LW-1:0]]))\n"
      "        ack_next0 <= ack_next0 + 1'b1;\n"
      "      if (take_ack1 || (ack_next1 != list_tail && acked1[ack_next1[LW-1:0]]))\n"
      "        ack_next1 <= ack_next1 + 1'b1;\n"),
     "errors", "2"),
    ("sync_ignored", "rtl/core/placement.sv",
     "if (pkt.sync && wr_open) begin",
     "if (1'b0) begin", "errors"),
    ("closed_level", "rtl/core/placement.sv",
     "always_ff @(posedge clk) write_closed <= !rst && cpl_posted;",
     "always_ff @(posedge clk) write_closed <= !rst && cpl_valid;", "page"),
    ("no_miss_wait", "rtl/core/placement.sv",
     "          if (xl_valid) begin\n            xlate_status <= xl_status;",
     "          if (1'b1) begin\n            xlate_status <= xl_status;", "miss"),
    ("abort_no_record", "rtl/core/placement.sv",
     "            if (op_is_first(desc.opcode)) begin\n              wr_id      <= desc.write_id;",
     "            if (1'b0) begin\n              wr_id      <= desc.write_id;", "lost"),
    ("free_extra", "rtl/core/placement_reader.sv",
     "assign word_freed = tok2.word;",
     "assign word_freed = tok2.word || tok2.frame;", "errors"),
    ("frame_zero_len", "rtl/core/placement_reader.sv",
     "assign frame_done = tok2.frame;",
     "assign frame_done = tok2.frame && tok2.word;", "errors"),
    ("read_offset", "rtl/core/placement_reader.sv",
     "cur_addr  <= pq_start;",
     "cur_addr  <= pq_start + 12'd1;", "page"),
    ("no_credit", "rtl/core/placement_reader.sv",
     "< 6'd8;",
     "< 6'd0;", "page"),
    ("root_wrong", "rtl/core/placement.sv",
     "assign xl_root        = region.root;",
     "assign xl_root        = region.root ^ 16'd1;", "page"),
    ("pop_empty", "rtl/core/placement.sv",
     "S_IDLE:  desc_pop = !port_lost && desc_valid && !flush_busy;",
     "S_IDLE:  desc_pop = !port_lost && !flush_busy;", "page"),
    ("retry_as_ecc", "rtl/core/placement.sv",
     "          if (xlate_status == XL_RETRY) begin",
     "          if (1'b0) begin", "retry"),
    ("retry_no_lookup", "rtl/core/placement.sv",
     "            piece_retry <= 1'b1;\n            state       <= S_RGN_REQ;",
     "            piece_retry <= 1'b1;\n            state       <= S_XL_REQ;", "retry"),
    ("retry_restart", "rtl/core/placement.sv",
     "          if (piece_retry) begin\n            piece_rpn <= piece_page - region.base[29:12];",
     "          if (1'b0) begin\n            piece_rpn <= piece_page - region.base[29:12];", "retry"),
    ("retry_repush", "rtl/core/placement.sv",
     "else if (piece_retry)            state      <= S_PIECE;",
     "else if (1'b0)                   state      <= S_PIECE;", "retry"),
    ("quiesce_tied", "rtl/core/placement.sv",
     ": quiesce_ack || (quiesce_seen && !quiesce_wait",
     ": 1'b1 || (quiesce_seen && !quiesce_wait", "quiesce"),
    ("quiesce_no_drain", "rtl/core/placement.sv",
     "quiesce_left <= owed_now - 12'(word_taken);",
     "quiesce_left <= '0;", "quiesce"),
    ("quiesce_idle_busy", "rtl/core/placement.sv",
     "assign pieces_done = state == S_IDLE || state == S_ABORT",
     "assign pieces_done = state == S_ABORT", "quiesce"),
    ("quiesce_pulse", "rtl/core/placement.sv",
     "quiesce_ack <= quiesce_req && (port_lost ? flushed",
     "quiesce_ack <= quiesce_req && !quiesce_ack && (port_lost ? flushed", "quiesce"),
    ("quiesce_stuck", "rtl/core/placement.sv",
     "quiesce_ack <= quiesce_req && (port_lost ? flushed",
     "quiesce_ack <= quiesce_ack || (port_lost ? flushed", "quiesce"),
    ("quiesce_lost_waits", "rtl/core/placement.sv",
     "quiesce_ack <= quiesce_req && (port_lost ? flushed",
     "quiesce_ack <= quiesce_req && (port_lost ? 1'b0", "lost"),
    ("quiesce_lost_early", "rtl/core/placement.sv",
     "quiesce_ack <= quiesce_req && (port_lost ? flushed",
     "quiesce_ack <= quiesce_req && (port_lost ? 1'b1", "lost"),
    ("loss_sync_uncounted", "rtl/core/placement.sv",
     "aborted_early <= aborted_early + 8'(abort_listed) - 8'(abort_left);",
     "aborted_early <= '0;", "lost_sync"),
    ("loss_release_taken", "rtl/core/placement.sv",
     "if (abort_listed && !loss_valid) aborted_early <= aborted_early + 8'd1;",
     "if (!loss_valid) aborted_early <= aborted_early + 8'(abort_listed) - 8'(abort_left);", "lost_sync"),
    ("loss_first_missed", "rtl/core/placement.sv",
     "loss_count    <= aborted_early + 8'(firsts_waiting);",
     "loss_count    <= aborted_early;", "lost"),
    ("stall_every_lookup", "rtl/core/placement.sv",
     "32'(xl_wait_cycles) >= MISS_CYCLES",
     "32'(xl_wait_cycles) >= 0", "miss"),
    ("stall_level", "rtl/core/placement.sv",
     "miss_stall <= !rst && state == S_XL_WAIT && xl_valid &&",
     "miss_stall <= !rst && state == S_XL_WAIT &&", "miss"),
    ("path_regrant", "rtl/core/write_path.sv",
     "end else if (!busy || finish) begin",
     "end else begin", "random"),
    ("skid_lost", "rtl/core/write_path.sv",
     "main_cmd[c] <= skid_valid ? skid_cmd : take_cmd;",
     "main_cmd[c] <= take_cmd;", "random"),
    ("first_at_pop", "rtl/core/placement.sv",
     "assign first_done = first_open && ((state == S_PUSH && xlate_status == XL_OK)",
     "assign first_done = first_open && ((1'b1)", "page"),
    ("first_on_retry", "rtl/core/placement.sv",
     "assign first_done = first_open && ((state == S_PUSH && xlate_status == XL_OK)",
     "assign first_done = first_open && ((state == S_PUSH && xlate_status != XL_FAULT)", "retry"),
    ("first_flush_missed", "rtl/core/placement.sv",
     "first_resolved <= first_done || (state == S_ABORT && desc_pop);",
     "first_resolved <= first_done;", "lost"),
    ("closed_at_take", "rtl/core/placement.sv",
     "always_ff @(posedge clk) write_closed <= !rst && cpl_posted;",
     "always_ff @(posedge clk) write_closed <= !rst && cpl_valid && cpl_ready;", "page"),
    ("held_unlimited", "rtl/core/placement.sv",
     "list_room <= !list_used[LW] && held < 4'(HELD_WRITES);",
     "list_room <= !list_used[LW];", "held"),
    ("held_eleven", "rtl/core/placement.sv",
     "list_room <= !list_used[LW] && held < 4'(HELD_WRITES);",
     "list_room <= !list_used[LW] && held < 4'(HELD_WRITES + 1);", "held"),
]


def run(mutant):
    name, rel, old, new, case, *seed = mutant
    edits = list(zip(old, new)) if isinstance(old, tuple) else [(old, new)]
    work = OUT / name
    (work / "rtl").mkdir(parents=True, exist_ok=True)
    srcs = []
    for path in RTL:
        text = (ROOT / path).read_text()
        if path == rel:
            for before, after in edits:
                if text.count(before) != 1:
                    return name, case, "ERROR", f"text found {text.count(before)} times in {rel}"
                text = text.replace(before, after)
        dest = work / "rtl" / pathlib.Path(path).name
        dest.write_text(text)
        srcs.append(str(dest))
    env = dict(os.environ, OUT=str(work / "vl"), CASES=case, SEEDS=seed[0] if seed else "1", SRCS=" ".join(srcs),
               VL_JOBS="1", SKIP_RESET="1")
    result = subprocess.run([str(ROOT / "tb/unit/placement/run.sh")], env=env,
                            capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    detail = next((line.strip() for line in lines if "ERROR" in line), lines[-1] if lines else "")
    if result.returncode != 0 and any(line.startswith("FAIL") for line in lines):
        return name, case, "caught", detail
    return name, case, "MISSED", detail


def main():
    jobs = int(os.environ.get("JOBS", "2"))
    OUT.mkdir(parents=True, exist_ok=True)
    chosen = [m for m in MUTANTS if not sys.argv[1:] or m[0] in sys.argv[1:]]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(run, chosen))
    bad = 0
    for name, case, verdict, detail in results:
        print(f"{verdict:7} {name:18} {case:9} {detail[:150]}")
        bad += verdict != "caught"
    print(f"{len(results) - bad} of {len(results)} mutants caught")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
