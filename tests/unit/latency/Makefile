# ===========================================================================
# Makefile : candidate latency from trie fetch to sorter
# ===========================================================================

ROOT      := $(abspath ../../..)
BUILD_DIR ?= $(ROOT)/build/unit/latency
LANES     ?= 4
LIMIT     ?= 10
JOBS      ?= 2

RTL := $(ROOT)/rtl/decoder_pkg.sv \
       $(ROOT)/rtl/sync_bit.sv \
       $(ROOT)/rtl/clock_gate.sv \
       $(ROOT)/rtl/trie_xbar.sv \
       $(ROOT)/rtl/score_lane.sv \
       $(ROOT)/rtl/lm_unit.sv \
       $(ROOT)/rtl/epoch_prep.sv \
       $(ROOT)/rtl/topk_sorter.sv \
       $(ROOT)/rtl/working_beam.sv \
       $(ROOT)/rtl/history_unit.sv \
       $(ROOT)/rtl/beam_writeback.sv \
       $(ROOT)/rtl/frame_sched.sv \
       $(ROOT)/rtl/table_port.sv \
       $(ROOT)/rtl/decoder.sv

BENCH := $(ROOT)/tests/unit/decoder/tb_clock_gate_cell.sv tb_latency.sv

SIM  := $(BUILD_DIR)/lanes$(LANES)/tb_latency
WORK := $(BUILD_DIR)/runs$(LANES)
RUN  := python3 run_latency.py --sim $(SIM) --limit $(LIMIT)

.PHONY: all run lanes2 negative clean

all: run lanes2 negative

$(SIM): $(RTL) $(BENCH)
	rm -f $(SIM)
	mkdir -p $(BUILD_DIR)/lanes$(LANES)
	verilator --binary --timing -j $(JOBS) --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	    --top-module tb_latency -GLANES=$(LANES) -Mdir $(BUILD_DIR)/lanes$(LANES) -o tb_latency \
	    $(RTL) $(BENCH)

run: $(SIM)
	@fail=0; \
	for seed in 1 2 3; do \
	    $(RUN) channels --seed $$seed --work $(WORK) || fail=1; \
	done; \
	$(RUN) same_channel --seed 1 --work $(WORK) || fail=1; \
	$(RUN) hard --seed 7 --work $(WORK) || fail=1; \
	$(RUN) flat --seed 1 --work $(WORK) || fail=1; \
	test $$fail -eq 0

# the two-lane build has the same pipeline
lanes2:
	$(MAKE) $(BUILD_DIR)/lanes2/tb_latency LANES=2
	python3 run_latency.py channels --seed 1 --sim $(BUILD_DIR)/lanes2/tb_latency \
	    --work $(BUILD_DIR)/runs2 --limit $(LIMIT)

# Each run gives the bench a bad input and must fail: a limit one below the
# measured maximum and one of 5, a stream with no decoded frame, trie words
# corrupted after the fetch log, a threshold and an LM_SCALE that the model
# does not see, and a watchdog shorter than the run.
negative: $(SIM)
	@max=$$(sed -n 's/^candidate_latency_max: //p' $(WORK)/channels_1.log); \
	test -n "$$max" || { echo "FAIL negative: no maximum from run channels seed 1"; exit 1; }; \
	! $(RUN) channels --seed 1 --work $(BUILD_DIR)/negative --limit $$((max - 1))
	! $(RUN) channels --seed 1 --work $(BUILD_DIR)/negative --limit 5
	! $(RUN) closed --seed 1 --work $(BUILD_DIR)/negative
	! $(RUN) channels --seed 2 --work $(BUILD_DIR)/negative --plusargs "+start_flip=1000"
	! $(RUN) channels --seed 2 --work $(BUILD_DIR)/negative --plusargs "+threshold=100"
	! $(RUN) channels --seed 3 --work $(BUILD_DIR)/negative --plusargs "+scale=9"
	! $(RUN) channels --seed 3 --work $(BUILD_DIR)/negative --plusargs "+max_cycles=3000"
	@echo "PASS negative: every bad input was caught"

clean:
	rm -rf $(BUILD_DIR)
