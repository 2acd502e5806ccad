# ============================================================================
# Makefile : build, test and sign-off targets
# ============================================================================

SHELL  := bash
PYTHON ?= python3
export TMPDIR := /tmp

RTL = $(shell scripts/rtl_files.sh)

.PHONY: ci lint lpf flow-check refmodel-test mutants-test unit unit-mutants top smoke short synth pack mutants \
        pnr ooc model icarus coverage netlist full jitter growth release clean

# ----------------------------------------------------------------------------
# Continuous integration, about 20 minutes
# ----------------------------------------------------------------------------
ci: lint lpf flow-check refmodel-test mutants-test unit smoke short synth pack mutants

# Waived lint classes: unused parameters and signals (package constants and
# status outputs left open at the top), pins left empty on purpose, loop
# variables hiding outer ones, file names that hold a package, and resets
# that clear crossing pointers asynchronously and other logic synchronously.
LINT_WAIVERS = -Wno-DECLFILENAME -Wno-MULTITOP -Wno-PINCONNECTEMPTY -Wno-UNUSEDPARAM \
               -Wno-UNUSEDSIGNAL -Wno-VARHIDDEN -Wno-SYNCASYNCNET

lint:
	verilator --lint-only -Wall $(LINT_WAIVERS) --timescale 1ns/1ps -Itb/prim \
	  --top-module atbara_top $(RTL) tb/prim/ecp5_prims.sv
	@echo "lint: passed"

lpf:
	$(PYTHON) scripts/check_lpf.py constraints/atbara.lpf
	bash scripts/test_check_lpf.sh

flow-check:
	$(PYTHON) scripts/check_flow.py

mutants-test:
	$(PYTHON) -m pytest -q tests/test_mutants.py tests/test_check_flow.py tests/test_pnr_report.py tests/test_check_cdc.py \
	  tests/test_release_record.py tests/test_check_hold_skew.py tests/test_growth_table.py

refmodel-test:
	cd refmodel && $(PYTHON) -m pytest -q tests

unit:
	bash scripts/unit_tests.sh

smoke:
	scripts/sim_top.sh -s verilator smoke tag_reuse walks_ahead

# resets of each domain, drifting and lost clocks, bit errors, a full buffer,
# the host stream across resets, a disabled port, the receive counters, the
# region counters, board and transmit resets, partial and replayed drains,
# barriers, admission at line rate, held writes and walks per page
SHORT_CASES = sdram_reset_replay reset_each_domain rx_clock_faults ecc_single_corrected \
              ecc_double_translation four_links_down core_reset_sync ring_recovery \
              pte_write_then_invalidate_then_miss quiesce_after_revoke full_buffer_miss \
              record_cut_core_reset drain_across_reset command_cut_bridge_reset \
              port_disabled_write_open receive_counters counters_all_statuses \
              counters_read_meets_update counters_index_reuse counters_bridge_reset_reread \
              counters_core_reset board_reset_records sdram_init_refreshes tx_reset_answers \
              stopped_rxc_cause drain_sdram_reset_sweep drain_partial_stripes \
              barrier_behind_drains line_rate_page_jumps open_writes_ring_full \
              walks_once_per_page

short:
	SIM_RUNS=build/short SIM_PARALLEL=4 scripts/sim_top.sh -s verilator $(SHORT_CASES)

synth:
	scripts/synth.sh

pack: synth
	scripts/pack.sh

mutants:
	$(PYTHON) scripts/mutants.py run --jobs 2

# ----------------------------------------------------------------------------
# Sign-off runs, outside CI
# ----------------------------------------------------------------------------
TOP_CASES = $(filter-out common,$(notdir $(basename $(wildcard tests/cases/top/*.py))))

TOP_PARALLEL ?= 6

top:
	SIM_PARALLEL=$(TOP_PARALLEL) scripts/sim_top.sh -s verilator $(TOP_CASES)

# the three fills of requirement 2 are the longest, so they start first
FULL_ALL   = $(filter-out stream,$(notdir $(basename $(wildcard tests/cases/full/*.py))))
FULL_CASES = $(filter req2_%,$(FULL_ALL)) $(filter-out req2_%,$(FULL_ALL))

full:
	scripts/sim_full.sh -j 4 $(FULL_CASES)

unit-mutants:
	$(PYTHON) tb/unit/placement/mutants.py

# synchronizers taking bit changes a cycle late: the short set and a link loss
JITTER_SEED ?= 1

jitter:
	SIM_RUNS=build/jitter SIM_PARALLEL=4 scripts/sim_top.sh -s verilator -j $(JITTER_SEED) \
	  smoke tag_reuse walks_ahead $(SHORT_CASES)
	FULL_RUNS=build/full/jitter scripts/sim_full.sh -s $(JITTER_SEED) link_loss

icarus:
	scripts/sim_top.sh -s icarus -x 300 smoke

coverage:
	scripts/coverage.sh

netlist: synth
	scripts/netlist_sim.sh smoke

pnr: synth
	scripts/pnr.sh

ooc:
	bash scripts/ooc_all.sh

# region table and host units against release 1.0, for the counters' budget
growth:
	bash scripts/ooc_growth.sh

model:
	$(MAKE) -C model model

# every sign-off stage from a clean checkout, with one record under runs/release
VERSION ?= 1.0

release:
	bash scripts/release.sh $(VERSION)

clean:
	rm -rf build/*
