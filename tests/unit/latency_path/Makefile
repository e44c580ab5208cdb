# ===========================================================================
# Makefile : latency run of the testbench split into segments
# ===========================================================================

ROOT      := $(abspath ../../..)
BUILD_DIR ?= $(ROOT)/build/unit/latency_path
JOBS      ?= 8

RTL   := $(addprefix $(ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))'))
CELLS := pads.sv $(ROOT)/tests/unit/decoder/tb_clock_gate_cell.sv
BENCH := $(ROOT)/tb/ctcdec_tb.sv probe.sv

# SRAM models, read from the kit at build time
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_FILES = RM_IHPSG13_1P_1024x16_c2_bm_bist.v \
             RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
             RM_IHPSG13_1P_512x64_c2_bm_bist.v \
             RM_IHPSG13_2P_256x32_c2_bm_bist.v \
             RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

SIM       := $(BUILD_DIR)/obj/bench
LOG       := $(BUILD_DIR)/latency.log
CHECK     := python3 $(CURDIR)/check_latency_path.py
NEGATIVE  := $(BUILD_DIR)/negative

.PHONY: all build run check negative clean

all: check negative

build: $(SIM)

$(SIM): $(CELLS) $(RTL) $(BENCH)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set, so the SRAM models cannot be read"; exit 1; }
	@for file in $(SRAM_FILES); do \
	    test -f $(SRAM_DIR)/$$file || { echo "kit file missing: $(SRAM_DIR)/$$file"; exit 1; }; \
	done
	rm -f $(SIM)
	mkdir -p $(BUILD_DIR)/obj
	verilator --binary --timing -j $(JOBS) --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
	    -Wno-ZERODLY -Wno-TIMESCALEMOD \
	    --Mdir $(BUILD_DIR)/obj -o bench -I$(ROOT)/tb -I$(ROOT)/rtl \
	    $(addprefix $(SRAM_DIR)/,$(SRAM_FILES)) $(CELLS) $(RTL) $(BENCH)

# the testbench reads its scenario files relative to the repository root
$(LOG): $(SIM) $(wildcard $(ROOT)/tests/cases/scenarios/latency.*.hex)
	cd $(ROOT) && $(SIM) +test=latency +period_ns=9.615 > $(LOG).part 2>&1
	mv $(LOG).part $(LOG)

run: $(LOG)

check: $(LOG)
	$(CHECK) $(LOG)

# The last measured frame's last fetch is moved one cycle later, which
# must break the fetch identity, and the log without its LATENCY lines must
# fail for want of a measured frame.
negative: $(LOG)
	mkdir -p $(NEGATIVE)
	awk '/^PATH [0-9.]+ [0-9]+ last_fetch$$/ { fetch = NR } /^LATENCY frame/ { last = fetch } \
	    { line[NR] = $$0 } \
	    END { for (n = 1; n <= NR; n++) { \
	        if (n == last) { split(line[n], field, " "); \
	            printf "PATH %.3f %d last_fetch\n", field[2] + 9.615, field[3] + 1 } \
	        else print line[n] } }' $(LOG) > $(NEGATIVE)/moved_fetch.log
	! $(CHECK) $(NEGATIVE)/moved_fetch.log > $(NEGATIVE)/moved_fetch.out
	grep -q '^FAIL frame .*last fetch' $(NEGATIVE)/moved_fetch.out
	grep -v '^LATENCY' $(LOG) > $(NEGATIVE)/unmeasured.log
	! $(CHECK) $(NEGATIVE)/unmeasured.log > $(NEGATIVE)/unmeasured.out
	grep -q '^FAIL no measured frame' $(NEGATIVE)/unmeasured.out
	@echo "PASS negative: the moved fetch and the unmeasured log both fail"

clean:
	rm -rf $(BUILD_DIR)
