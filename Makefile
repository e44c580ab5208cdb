# ===========================================================================
# Makefile : ctcdec build from RTL to the placed database
# ===========================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

PROJECT   := $(abspath .)
NUM_CORES := 12
BUILD     ?= $(PROJECT)/build/flow/ctcdec
ORFS_WORK ?= $(PROJECT)/build/flow/orfs
LOGS       = $(BUILD)/logs

export FLOW_BUILD    = $(BUILD)
export NUM_CORES

# Sources
RTL_PACKAGES   = $(sort $(wildcard rtl/*_pkg.sv))
RTL_MODULES    = $(sort $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv)))
VERILOG_FILES ?= $(RTL_PACKAGES) $(RTL_MODULES)
SDC_FILES      = $(sort $(wildcard constraints/*.sdc))
MODES          = func shift capture bist

# Stage settings
export NETLIST        = $(BUILD)/1_synth.v
export SCAN_EXCLUDE  ?= u_core.u_tap.* u_core.u_bsr.*
export PLACE_DENSITY ?= 0.60

OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)

# ---------------------------------------------------------------------------
# Stage runner
# ---------------------------------------------------------------------------
# A stage reruns when the hash of its inputs differs from the one stored
# with its result. Dates are not used, because the checkout is laid anew
# in every session. The previous stage's hash is one of the inputs.
# $(1) stage, $(2) input files, $(3) settings, $(4) command, $(5) result
define run_stage
	@mkdir -p $(BUILD) $(LOGS)
	@hash=$$( { cat $(2); echo '$(3)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(5) ] && [ "$$hash" = "$$(cat $(BUILD)/$(1).hash 2>/dev/null)" ]; then \
	  echo "stage $(1): up to date"; \
	else \
	  echo "stage $(1): running"; rm -f $(BUILD)/$(1).hash; start=$$(date +%s); \
	  if ! ( $(4) ) > $(LOGS)/$(1).log 2>&1; then \
	    tail -30 $(LOGS)/$(1).log; echo "stage $(1): FAILED"; exit 1; \
	  fi; \
	  echo $$hash > $(BUILD)/$(1).hash; \
	  echo "stage $(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

STAGE_SETTINGS = NUM_CORES=$(NUM_CORES) SCAN_EXCLUDE=$(SCAN_EXCLUDE) PLACE_DENSITY=$(PLACE_DENSITY)

.PHONY: all synth floorplan place cts grt route eco fill gds handoff signoff own-checks check-bsdl check-bsdl-cases pinout check-pinout four-state-final check-final-chains power-decoding check-ports scan-shift netlist-bist check-hold-buffers check-scan-enable check-top-layer check-final-ports check-current-density density timing image image-final image-floorplan check ci-flow early check-floorplan check-chains four-state bench test clean

all: place

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth:
	$(call run_stage,1_synth,$(VERILOG_FILES) flow/config.mk flow/synth_keep.tcl,$(VERILOG_FILES) $(NUM_CORES),\
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	    VERILOG_FILES="$(abspath $(VERILOG_FILES))" NUM_CORES=$(NUM_CORES) \
	    do-yosys-canonicalize do-yosys && \
	  cp $(ORFS_WORK)/results/ihp-sg13g2/ctcdec/base/1_2_yosys.v $(NETLIST) && \
	  cp $(ORFS_WORK)/reports/ihp-sg13g2/ctcdec/base/synth_stat.txt $(BUILD)/1_synth_stat.txt,\
	  $(NETLIST))

# ---------------------------------------------------------------------------
# Floorplan, pads, macros, scan and power grid
# ---------------------------------------------------------------------------

floorplan: synth
	$(call run_stage,2_1_floorplan,$(BUILD)/1_synth.hash flow/setup.tcl flow/floorplan.tcl,$(STAGE_SETTINGS),\
	  $(OPENROAD) flow/floorplan.tcl,$(BUILD)/2_1_floorplan.odb)
	$(call run_stage,2_2_pads,$(BUILD)/2_1_floorplan.hash flow/setup.tcl flow/pads.tcl,$(STAGE_SETTINGS),\
	  $(OPENROAD) flow/pads.tcl,$(BUILD)/2_2_pads.odb)
	$(call run_stage,2_3_macros,$(BUILD)/2_2_pads.hash flow/setup.tcl flow/macros.tcl,$(STAGE_SETTINGS),\
	  $(OPENROAD) flow/macros.tcl,$(BUILD)/2_3_macros.odb)
	$(call run_stage,2_4_scan,$(BUILD)/2_3_macros.hash flow/setup.tcl flow/scan.tcl,$(STAGE_SETTINGS),\
	  $(OPENROAD) flow/scan.tcl,$(BUILD)/2_4_scan.odb)
	$(call run_stage,2_5_pdn,$(BUILD)/2_4_scan.hash flow/setup.tcl flow/pdn.tcl,$(STAGE_SETTINGS),\
	  $(OPENROAD) flow/pdn.tcl,$(BUILD)/2_5_pdn.odb)

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

place: floorplan
	$(call run_stage,3_1_global_place,$(BUILD)/2_5_pdn.hash flow/setup.tcl flow/place.tcl flow/port_registers.tcl flow/port_trace.tcl constraints/func.sdc constraints/common.sdc,$(STAGE_SETTINGS),\
	  $(OPENROAD) flow/place.tcl,$(BUILD)/3_1_global_place.odb)
	$(call run_stage,3_1_stitch,$(BUILD)/3_1_global_place.hash flow/setup.tcl flow/stitch.tcl,$(STAGE_SETTINGS),\
	  $(OPENROAD) flow/stitch.tcl,$(BUILD)/3_1_stitch.odb)
	$(call run_stage,3_2_detail_place,$(BUILD)/3_1_stitch.hash flow/setup.tcl flow/detail_place.tcl constraints/func.sdc constraints/common.sdc,$(STAGE_SETTINGS),\
	  $(OPENROAD) flow/detail_place.tcl,$(BUILD)/3_2_detail_place.odb)

# ---------------------------------------------------------------------------
# Clock trees, routing and finishing
# ---------------------------------------------------------------------------

FUNC_SDC = constraints/func.sdc constraints/common.sdc
MODE_HOLD_INPUTS = flow/setup.tcl flow/corners.tcl flow/mode_hold.tcl \
                   constraints/shift.sdc constraints/capture.sdc constraints/common.sdc

cts: place
	$(call run_stage,4_1_cts,$(BUILD)/3_2_detail_place.hash flow/setup.tcl flow/corners.tcl flow/cts.tcl $(FUNC_SDC),$(STAGE_SETTINGS),\
	  $(OPENROAD) flow/cts.tcl,$(BUILD)/4_1_cts.odb)
	$(call run_stage,4_2_cts_repair,$(BUILD)/4_1_cts.hash flow/setup.tcl flow/corners.tcl flow/cts_repair.tcl $(FUNC_SDC),$(STAGE_SETTINGS),\
	  $(OPENROAD) flow/cts_repair.tcl,$(BUILD)/4_2_cts_repair.odb)
	$(call run_stage,4_3_hold,$(BUILD)/4_2_cts_repair.hash flow/setup.tcl flow/corners.tcl flow/hold.tcl $(FUNC_SDC),$(STAGE_SETTINGS),\
	  $(OPENROAD) flow/hold.tcl,$(BUILD)/4_3_hold.odb)
	$(call run_stage,4_4_shift_slow,$(BUILD)/4_3_hold.hash $(MODE_HOLD_INPUTS),$(STAGE_SETTINGS),\
	  HOLD_MODE=shift HOLD_CORNER=slow HOLD_FROM=4_3_hold HOLD_TO=4_4_shift_slow \
	  $(OPENROAD) flow/mode_hold.tcl,$(BUILD)/4_4_shift_slow.odb)
	$(call run_stage,4_5_capture_slow,$(BUILD)/4_4_shift_slow.hash $(MODE_HOLD_INPUTS),$(STAGE_SETTINGS),\
	  HOLD_MODE=capture HOLD_CORNER=slow HOLD_FROM=4_4_shift_slow HOLD_TO=4_5_capture_slow \
	  $(OPENROAD) flow/mode_hold.tcl,$(BUILD)/4_5_capture_slow.odb)
	$(call run_stage,4_6_shift_fast,$(BUILD)/4_5_capture_slow.hash $(MODE_HOLD_INPUTS),$(STAGE_SETTINGS),\
	  HOLD_MODE=shift HOLD_CORNER=fast HOLD_FROM=4_5_capture_slow HOLD_TO=4_6_shift_fast \
	  $(OPENROAD) flow/mode_hold.tcl,$(BUILD)/4_6_shift_fast.odb)
	$(call run_stage,4_7_capture_fast,$(BUILD)/4_6_shift_fast.hash $(MODE_HOLD_INPUTS),$(STAGE_SETTINGS),\
	  HOLD_MODE=capture HOLD_CORNER=fast HOLD_FROM=4_6_shift_fast HOLD_TO=4_7_capture_fast \
	  $(OPENROAD) flow/mode_hold.tcl,$(BUILD)/4_7_capture_fast.odb)

grt: cts
	$(call run_stage,5_1_grt,$(BUILD)/4_7_capture_fast.hash flow/setup.tcl flow/corners.tcl flow/grt.tcl $(FUNC_SDC),$(STAGE_SETTINGS),\
	  $(OPENROAD) flow/grt.tcl,$(BUILD)/5_1_grt.odb)

route: grt
	$(call run_stage,5_2_route,$(BUILD)/5_1_grt.hash flow/setup.tcl flow/drt.tcl,$(STAGE_SETTINGS),\
	  $(OPENROAD) flow/drt.tcl,$(BUILD)/5_2_route.odb)

# Each ECO session reads the parasitics of its input database, extracted in
# a session of their own at the ECO's corner.
ECO_INPUTS = flow/setup.tcl flow/corners.tcl flow/eco.tcl

eco: route
	$(call run_stage,5_3_extract,$(BUILD)/5_2_route.hash flow/setup.tcl flow/extract.tcl,$(STAGE_SETTINGS),\
	  STAGE=5_2_route CORNER=slow $(OPENROAD) flow/extract.tcl,$(BUILD)/5_2_route_slow.spef)
	$(call run_stage,5_3_eco_slow,$(BUILD)/5_3_extract.hash $(ECO_INPUTS) $(FUNC_SDC),$(STAGE_SETTINGS),\
	  ECO_CORNER=slow ECO_MODE=func ECO_SETUP=1 ECO_FROM=5_2_route ECO_TO=5_3_eco_slow $(OPENROAD) flow/eco.tcl,$(BUILD)/5_3_eco_slow.odb)
	$(call run_stage,5_4_extract,$(BUILD)/5_3_eco_slow.hash flow/setup.tcl flow/extract.tcl,$(STAGE_SETTINGS),\
	  STAGE=5_3_eco_slow CORNER=fast $(OPENROAD) flow/extract.tcl,$(BUILD)/5_3_eco_slow_fast.spef)
	$(call run_stage,5_4_eco_fast,$(BUILD)/5_4_extract.hash $(ECO_INPUTS) $(FUNC_SDC),$(STAGE_SETTINGS),\
	  ECO_CORNER=fast ECO_MODE=func ECO_FROM=5_3_eco_slow ECO_TO=5_4_eco_fast $(OPENROAD) flow/eco.tcl,$(BUILD)/5_4_eco_fast.odb)
	$(call run_stage,5_5_extract,$(BUILD)/5_4_eco_fast.hash flow/setup.tcl flow/extract.tcl,$(STAGE_SETTINGS),\
	  STAGE=5_4_eco_fast CORNER=slow $(OPENROAD) flow/extract.tcl,$(BUILD)/5_4_eco_fast_slow.spef)
	$(call run_stage,5_5_eco_shift,$(BUILD)/5_5_extract.hash $(ECO_INPUTS) constraints/shift.sdc constraints/common.sdc,$(STAGE_SETTINGS),\
	  ECO_CORNER=slow ECO_MODE=shift ECO_FROM=5_4_eco_fast ECO_TO=5_5_eco_shift $(OPENROAD) flow/eco.tcl,$(BUILD)/5_5_eco_shift.odb)
	$(call run_stage,5_6_extract,$(BUILD)/5_5_eco_shift.hash flow/setup.tcl flow/extract.tcl,$(STAGE_SETTINGS),\
	  STAGE=5_5_eco_shift CORNER=fast $(OPENROAD) flow/extract.tcl,$(BUILD)/5_5_eco_shift_fast.spef)
	$(call run_stage,5_6_eco_shift_fast,$(BUILD)/5_6_extract.hash $(ECO_INPUTS) constraints/shift.sdc constraints/common.sdc,$(STAGE_SETTINGS),\
	  ECO_CORNER=fast ECO_MODE=shift ECO_FROM=5_5_eco_shift ECO_TO=5_6_eco_shift_fast $(OPENROAD) flow/eco.tcl,$(BUILD)/5_6_eco_shift_fast.odb)
	$(call run_stage,5_7_extract,$(BUILD)/5_6_eco_shift_fast.hash flow/setup.tcl flow/extract.tcl,$(STAGE_SETTINGS),\
	  STAGE=5_6_eco_shift_fast CORNER=fast $(OPENROAD) flow/extract.tcl,$(BUILD)/5_6_eco_shift_fast_fast.spef)
	$(call run_stage,5_7_eco_capture_fast,$(BUILD)/5_7_extract.hash $(ECO_INPUTS) constraints/capture.sdc constraints/common.sdc,$(STAGE_SETTINGS),\
	  ECO_CORNER=fast ECO_MODE=capture ECO_FROM=5_6_eco_shift_fast ECO_TO=5_7_eco_capture_fast $(OPENROAD) flow/eco.tcl,$(BUILD)/5_7_eco_capture_fast.odb)
	$(call run_stage,5_8_extract,$(BUILD)/5_7_eco_capture_fast.hash flow/setup.tcl flow/extract.tcl,$(STAGE_SETTINGS),\
	  STAGE=5_7_eco_capture_fast CORNER=slow $(OPENROAD) flow/extract.tcl,$(BUILD)/5_7_eco_capture_fast_slow.spef)
	$(call run_stage,5_8_eco_sizing,$(BUILD)/5_8_extract.hash $(ECO_INPUTS) flow/eco_sizing.tcl $(FUNC_SDC),$(STAGE_SETTINGS),\
	  ECO_CORNER=slow ECO_MODE=func ECO_SETUP=1 ECO_FROM=5_7_eco_capture_fast ECO_TO=5_8_eco_sizing $(OPENROAD) flow/eco_sizing.tcl,$(BUILD)/5_8_eco_sizing.odb)
	$(call run_stage,5_9_clock_gates,$(BUILD)/5_8_eco_sizing.hash flow/setup.tcl flow/corners.tcl flow/eco_clock_gates.tcl $(FUNC_SDC),$(STAGE_SETTINGS),\
	  $(OPENROAD) flow/eco_clock_gates.tcl,$(BUILD)/5_9_clock_gates.odb)
	$(call run_stage,5_10_extract,$(BUILD)/5_9_clock_gates.hash flow/setup.tcl flow/extract.tcl,$(STAGE_SETTINGS),\
	  STAGE=5_9_clock_gates CORNER=slow $(OPENROAD) flow/extract.tcl,$(BUILD)/5_9_clock_gates_slow.spef)
	$(call run_stage,5_10_eco_final,$(BUILD)/5_10_extract.hash $(ECO_INPUTS) flow/eco_sizing.tcl flow/eco_final.tcl $(FUNC_SDC),$(STAGE_SETTINGS),\
	  ECO_CORNER=slow ECO_MODE=func ECO_SETUP=1 ECO_FROM=5_9_clock_gates ECO_TO=5_10_eco_final $(OPENROAD) flow/eco_final.tcl,$(BUILD)/5_10_eco_final.odb)
	$(call run_stage,5_11_clock_input,$(BUILD)/5_10_eco_final.hash flow/setup.tcl flow/corners.tcl flow/eco_clock_input.tcl $(FUNC_SDC),$(STAGE_SETTINGS),\
	  $(OPENROAD) flow/eco_clock_input.tcl,$(BUILD)/5_11_clock_input.odb)

fill: eco
	$(call run_stage,6_1_fill,$(BUILD)/5_11_clock_input.hash flow/setup.tcl flow/fill.tcl,$(STAGE_SETTINGS),\
	  $(OPENROAD) flow/fill.tcl,$(BUILD)/6_final.odb)

gds: fill
	$(call run_stage,6_2_gds,$(BUILD)/6_1_fill.hash flow/stream.sh flow/gds.tcl flow/finish.py,$(STAGE_SETTINGS),\
	  flow/stream.sh $(BUILD)/6_final.odb $(BUILD)/6_final.gds,$(BUILD)/6_final.gds)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# GDS, abstract LEF, netlists, SPEF and a timing model at the slow and fast
# corners, and each mode's constraints, in $(HANDOFF).

HANDOFF = $(BUILD)/handoff
HANDOFF_INPUTS = flow/setup.tcl flow/corners.tcl flow/handoff.tcl

handoff: gds
	$(call run_stage,7_1_extract_slow,$(BUILD)/6_2_gds.hash flow/setup.tcl flow/extract.tcl,$(STAGE_SETTINGS),\
	  STAGE=6_final CORNER=slow $(OPENROAD) flow/extract.tcl,$(BUILD)/6_final_slow.spef)
	$(call run_stage,7_1_extract_fast,$(BUILD)/6_2_gds.hash flow/setup.tcl flow/extract.tcl,$(STAGE_SETTINGS),\
	  STAGE=6_final CORNER=fast $(OPENROAD) flow/extract.tcl,$(BUILD)/6_final_fast.spef)
	$(call run_stage,7_2_layout,$(BUILD)/6_2_gds.hash $(HANDOFF_INPUTS),$(STAGE_SETTINGS),\
	  VIEW=layout HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff.tcl,$(HANDOFF)/ctcdec.lef)
	$(call run_stage,7_3_timing_slow,$(BUILD)/7_1_extract_slow.hash $(HANDOFF_INPUTS) $(FUNC_SDC),$(STAGE_SETTINGS),\
	  VIEW=timing CORNER=slow HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff.tcl,$(HANDOFF)/ctcdec_slow.lib)
	$(call run_stage,7_3_timing_fast,$(BUILD)/7_1_extract_fast.hash $(HANDOFF_INPUTS) $(FUNC_SDC),$(STAGE_SETTINGS),\
	  VIEW=timing CORNER=fast HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff.tcl,$(HANDOFF)/ctcdec_fast.lib)
	$(call run_stage,7_4_sdc_func,$(BUILD)/6_2_gds.hash $(HANDOFF_INPUTS) constraints/func.sdc constraints/common.sdc,$(STAGE_SETTINGS),\
	  VIEW=sdc MODE=func HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff.tcl,$(HANDOFF)/ctcdec_func.sdc)
	$(call run_stage,7_4_sdc_shift,$(BUILD)/6_2_gds.hash $(HANDOFF_INPUTS) constraints/shift.sdc constraints/common.sdc,$(STAGE_SETTINGS),\
	  VIEW=sdc MODE=shift HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff.tcl,$(HANDOFF)/ctcdec_shift.sdc)
	$(call run_stage,7_4_sdc_capture,$(BUILD)/6_2_gds.hash $(HANDOFF_INPUTS) constraints/capture.sdc constraints/common.sdc,$(STAGE_SETTINGS),\
	  VIEW=sdc MODE=capture HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff.tcl,$(HANDOFF)/ctcdec_capture.sdc)
	$(call run_stage,7_4_sdc_bist,$(BUILD)/6_2_gds.hash $(HANDOFF_INPUTS) constraints/bist.sdc constraints/common.sdc,$(STAGE_SETTINGS),\
	  VIEW=sdc MODE=bist HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff.tcl,$(HANDOFF)/ctcdec_bist.sdc)
	$(call run_stage,7_5_chains,$(BUILD)/6_2_gds.hash flow/setup.tcl scripts/chain_lists.tcl,$(STAGE_SETTINGS),\
	  STAGE=6_final CHAIN_DIR=$(HANDOFF)/chains $(OPENROAD) scripts/chain_lists.tcl,$(HANDOFF)/chains/summary.txt)
	@grep -E '^chain' $(LOGS)/7_5_chains.log
	cp $(BUILD)/6_final.gds $(HANDOFF)/ctcdec.gds
	cp $(BUILD)/6_final_slow.spef $(HANDOFF)/ctcdec_slow.spef
	cp $(BUILD)/6_final_fast.spef $(HANDOFF)/ctcdec_fast.spef
	@ls -l $(HANDOFF)

# Density rules of the kit's deck on the finished GDS
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

density: gds
	@mkdir -p $(LOGS); rm -rf $(BUILD)/density
	@python3 $(KIT_DRC) --path=$(BUILD)/6_final.gds --topcell=ctcdec --density_only \
	  --density_thr=$(NUM_CORES) --run_dir=$(BUILD)/density > $(LOGS)/density.log 2>&1; \
	status=$$?; \
	grep -E 'Density %' $(LOGS)/density.log | sed 's/.*: //'; \
	if [ $$status -ne 0 ] || ! grep -q 'Check Passed' $(LOGS)/density.log; then \
	  grep -E 'Violated rules' $(LOGS)/density.log; echo "density: FAILED"; exit 1; \
	fi

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# The whole sign-off with BIST of all ten macros as the power workload,
# its figures written to runs/signoff.csv. make power-decoding runs power
# and IR drop with decoding as the workload.
signoff: gds
	@status=0; \
	signoff run signoff/ctcdec.toml --record --out build/signoff/ctcdec || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The project's own checks of the same database, each with its log
OWN_CHECKS = pinout power-decoding check-current-density scan-shift netlist-bist check-bsdl check-final-chains \
  check-hold-buffers check-final-ports check-top-layer check-scan-enable four-state-final

own-checks:
	@mkdir -p $(LOGS); failed=""; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > $(LOGS)/own_$$check.log 2>&1; then \
	    echo "PASS  $$check  $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "FAIL  $$check  $$(( $$(date +%s) - start )) s, log $(LOGS)/own_$$check.log"; failed="$$failed $$check"; \
	  fi; \
	  grep -v '^make' $(LOGS)/own_$$check.log | tail -4 | sed 's/^/      /'; \
	done; \
	[ -z "$$failed" ] || { echo "own checks failed:$$failed"; exit 1; }

power-decoding: gds
	signoff run signoff/ctcdec.toml --only power,ir -D load=power -D from=sustained_start_ns -D to=sustained_end_ns \
	  --out build/signoff/power_decoding

SIGNOFF_IR ?= build/signoff/ctcdec/ir
check-current-density: fill
	python3 scripts/check_current_density.py $(SIGNOFF_IR)/VDD.current.csv $(SIGNOFF_IR)/VSS.current.csv \
	  --db $(BUILD)/6_final.odb

# Timing of every mode at the slow corner, after placement
# A name in the constraints that matches nothing is only a warning of the
# timer (STA-0349 and the like), so the logs are searched for them.
timing: $(addprefix timing-,$(MODES))

timing-%: place
	@STAGE=3_2_detail_place MODE=$* $(OPENROAD) flow/check_timing.tcl > $(LOGS)/timing_$*.log 2>&1 \
	  || { tail -30 $(LOGS)/timing_$*.log; echo "timing: mode $* FAILED"; exit 1; }
	@if grep -E 'WARNING STA-[0-9]+\] .* not found' $(LOGS)/timing_$*.log; then \
	  echo "timing: mode $* has constraints that match nothing"; exit 1; \
	fi
	@grep -E '^(TIMING|CHECK)' $(LOGS)/timing_$*.log

# Layout picture of the placed design
image: place
	STAGE=3_2_detail_place IMAGE=$(PROJECT)/runs/ctcdec_placed.png $(OPENROAD) flow/image.tcl \
	  > $(LOGS)/image.log 2>&1 || { tail -20 $(LOGS)/image.log; exit 1; }

# Layout picture of the finished database
image-final: fill
	STAGE=6_final IMAGE=$(PROJECT)/runs/ctcdec_final.png $(OPENROAD) flow/image.tcl \
	  > $(LOGS)/image_final.log 2>&1 || { tail -20 $(LOGS)/image_final.log; exit 1; }

# Floorplan picture of the finished database: pads, macros with their
# orientation, rows and the power grid, without the signal wiring
image-floorplan: fill
	STAGE=6_final IMAGE=$(PROJECT)/runs/ctcdec_floorplan.png $(OPENROAD) flow/floorplan_image.tcl \
	  > $(LOGS)/image_floorplan.log 2>&1 || { tail -20 $(LOGS)/image_floorplan.log; exit 1; }

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check: place
	STAGE=3_2_detail_place $(OPENROAD) flow/check_design.tcl > $(LOGS)/check_design.log 2>&1 \
	  || { grep -E '^FAIL|^CHECK' $(LOGS)/check_design.log | head -40; exit 1; }
	@grep -E '^CHECK' $(LOGS)/check_design.log

early: place
	signoff run signoff/ctcdec.toml --early $(BUILD)/3_2_detail_place.odb --out build/signoff/early

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 \
	  || { grep -E '^FAIL|check_floorplan' $(LOGS)/check_floorplan.log; exit 1; }
	@grep -E 'check_floorplan' $(LOGS)/check_floorplan.log

# Pinout document from the final database, checked against the pad
# allocation; the placed database holds the same pads, so CI runs the
# check there on the allocation and on a copy with two pads swapped.
pinout: fill
	STAGE=6_final $(OPENROAD) scripts/pinout.tcl > $(LOGS)/pinout.log 2>&1 \
	  || { grep -E '^(FAIL|pinout)' $(LOGS)/pinout.log; exit 1; }
	@grep -E '^pinout' $(LOGS)/pinout.log

check-pinout: place
	STAGE=3_2_detail_place PINOUT=$(BUILD)/pinout_placed.rst $(OPENROAD) scripts/pinout.tcl > $(LOGS)/pinout_placed.log 2>&1 \
	  || { grep -E '^(FAIL|pinout)' $(LOGS)/pinout_placed.log; exit 1; }
	@if STAGE=3_2_detail_place PINOUT=$(BUILD)/pinout_swapped.rst PINOUT_ALLOCATION=tests/cases/pinout/swapped.txt \
	  $(OPENROAD) scripts/pinout.tcl > $(LOGS)/pinout_swapped.log 2>&1; then \
	  echo "check-pinout: the swapped allocation passed"; exit 1; fi
	@grep -E '^FAIL' $(LOGS)/pinout_swapped.log
	@echo "check-pinout: allocation passes, swapped allocation fails"

# BSDL against the final netlist through the TAP
check-bsdl: fill
	scripts/check_bsdl.sh $(BUILD)/6_final.v

# BSDL on the synthesized netlist, and the copy with two cells swapped,
# which must fail in the simulation itself
check-bsdl-cases: synth
	CHECK_BSDL_BUILD=build/check_bsdl scripts/check_bsdl.sh $(NETLIST)
	CHECK_BSDL_BUILD=build/check_bsdl_swapped scripts/check_bsdl.sh $(NETLIST) tests/cases/bsdl/ctcdec_swapped.bsd \
	  > build/check_bsdl_swapped.log 2>&1; status=$$?; tail -1 build/check_bsdl_swapped.log; \
	  [ $$status -eq 1 ] && grep -qE '^check_bsdl: FAIL: [0-9]+ errors' build/check_bsdl_swapped.log \
	  && grep -q '^BSDL ERROR EXTEST pattern 0: cell 23 (tx_data(4))' build/check_bsdl_swapped.log

check-final-chains: fill
	STAGE=6_final $(OPENROAD) scripts/check_chains.tcl > $(LOGS)/check_final_chains.log 2>&1 \
	  || { grep -E '^(chain|balance|FAIL|check_chains)' $(LOGS)/check_final_chains.log; exit 1; }
	@grep -E '^(chain|balance|check_chains)' $(LOGS)/check_final_chains.log

check-chains: place
	$(OPENROAD) scripts/check_chains.tcl > $(LOGS)/check_chains.log 2>&1 \
	  || { grep -E '^(chain|balance|FAIL|check_chains)' $(LOGS)/check_chains.log; exit 1; }
	@grep -E '^(chain|balance|check_chains)' $(LOGS)/check_chains.log

# Own checks of the final netlist and database
scan-shift: fill
	scripts/scan_shift.sh $(BUILD)/6_final.v

netlist-bist: fill
	scripts/netlist_bist.sh $(BUILD)/6_final.v

# The scan enable's constant at every scan flop in each sign-off mode, on
# which the scan-pin exceptions of the constraints rest
check-scan-enable: fill
	scripts/check_scan_enable.sh

check-hold-buffers: fill
	STAGE=6_final $(OPENROAD) scripts/check_hold_buffers.tcl > $(LOGS)/check_hold_buffers.log 2>&1 \
	  || { tail -20 $(LOGS)/check_hold_buffers.log; exit 1; }
	@grep -E '^(hold|cell area|share|check_hold)' $(LOGS)/check_hold_buffers.log

# Signal wires at or below Metal5; the sign-off routing check also counts
# the bond pads' TopMetal2 port shapes
check-top-layer: fill
	python3 scripts/check_top_layer.py $(BUILD)/6_final.def --top Metal5

check-final-ports: fill
	STAGE=6_final $(OPENROAD) scripts/check_port_registers.tcl > $(LOGS)/check_final_ports.log 2>&1 \
	  || { grep -E '^(worst|utilization|FAIL|check_port)' $(LOGS)/check_final_ports.log; exit 1; }
	@grep -E '^(worst|utilization|check_port)' $(LOGS)/check_final_ports.log

check-ports: place
	$(OPENROAD) scripts/check_port_registers.tcl > $(LOGS)/check_port_registers.log 2>&1 \
	  || { grep -E '^(worst|utilization|FAIL|check_port)' $(LOGS)/check_port_registers.log; exit 1; }
	@grep -E '^(worst|utilization|check_port)' $(LOGS)/check_port_registers.log

# The checks of the placed design run side by side once placement is done.
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory place && \
	$(MAKE) --no-print-directory -j 6 --output-sync=target timing check early check-floorplan check-chains check-ports check-pinout && \
	echo "ci-flow: passed in $$(( $$(date +%s) - start )) s"

# Four-state reset simulation of the synthesized netlist
four-state: synth
	scripts/four_state.sh $(NETLIST)

four-state-final: fill
	FOUR_STATE_BUILD=build/four_state_final scripts/four_state.sh $(BUILD)/6_final.v

# Specification, design and testbench checks of the sign-off tool
bench:
	signoff run signoff/ctcdec.toml --only lock,design,bench --out build/signoff/bench

# Everything that CI runs on a landing
test:
	scripts/run_tests.sh

clean:
	rm -rf $(BUILD) $(ORFS_WORK)
