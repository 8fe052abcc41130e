# naartjie_ifu: RTL to placed database, ASAP7 at SS

THREADS ?= 8
DESIGN_JSON ?= design.json
BUILD := build/flow
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs

include flow/settings.mk

DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
ifeq ($(strip $(DESIGN_FILES)),)
$(error no RTL files in $(DESIGN_JSON))
endif

export DESIGN DESIGN_FILES PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_NAMES
export SEQ_LIB LOGIC_LIBS RVT_LIBS SLVT_LIBS MACRO_LIBS DONT_USE ABC_SCRIPT CLOCK_PERIOD_PS TIE_CELLS BUFFER_CELL
export MACRO_AREA_UM2 TARGET_UTILIZATION CORE_MARGIN_UM DIE_WIDTH_UM DIE_HEIGHT_UM SITE TAP_CELL TAP_DISTANCE_UM ROW_MIN_WIDTH_UM M5_STRAP_PITCH_UM
export MACRO_HALO_UM DATA_CHANNEL_UM DATA_FIELD_EAST_UM MOUTH_DEPTH_UM BUFFER_CHANNEL_UM BUFFER_PAIR_GAP_UM NORTH_BAND_UM
export PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PIN_PITCH_UM FEEDTHROUGH_PIN_PITCH_UM
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER PLACE_DENSITY GUIDE_DENSITY CELL_PAD_SITES SCAN_CHAINS SCAN_ENABLE_PORT
export SCAN_ENABLE_BUFFER SCAN_ENABLE_LEAF_LOADS REPAIR_DONT_USE FLOW_SDC SLEW_MARGIN_PCT CAP_MARGIN_PCT
export OUT_DIR := $(BUILD)
export REPORT_DIR := $(REPORTS)
export SYNTH_NETLIST := $(BUILD)/1_synth.v
export SCAN_REPORT := $(REPORTS)/scan_chains.txt

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
OPENDB := openroad -python -no_init -no_splash -exit -threads $(THREADS)

# A stage reruns only when the content of its inputs changes (scripts,
# settings, RTL, the previous database): its stamp holds their hash and is
# rewritten only when that differs.
STAMP := python3 flow/stamp.py
# The last placement stage is also copied to 3_place.odb, the name that
# checks and later stages read.
REPAIRED := $(BUILD)/3_4_repair_timing.odb
PLACED := $(BUILD)/3_place.odb

.PHONY: all synth floorplan place report early check-floorplan check-floorplan-bad vt-share vt-share-bad clean-flow model test bench one-set-32 bench-faults bench-faults-bad FORCE
all: place

# Protocol models, reference model and bench
# The Murphi models run outside CI: they need the rumur package and a few minutes.
model:
	bash formal/run.sh

test:
	python3 -m pytest -q tests

bench:
	signoff run signoff/naartjie_ifu.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench

# The one-set phases of line_wait with the design at NUM_WARPS 32, set by a define of the bench, as
# sign-off builds the RTL's own 31. The bench's test process compiles to one function of several MB,
# which takes minutes with optimization, so its C++ is built at -O0. The run takes about a second.
ONE_SET_BUILD ?= build/one_set_32
BENCH_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))

one-set-32:
	rm -rf $(ONE_SET_BUILD)
	mkdir -p $(ONE_SET_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  -j $(THREADS) -MAKEFLAGS "OPT_FAST=-O0 OBJCACHE=" --Mdir $(ONE_SET_BUILD) -o bench --top-module naartjie_ifu_tb \
	  +define+DUT_NUM_WARPS=32 formal/arb_pc/icg_model.sv sim/*.sv $(DESIGN_FILES) $(BENCH_FILES) \
	  > $(ONE_SET_BUILD)/build.log 2>&1 || { tail -20 $(ONE_SET_BUILD)/build.log; exit 1; }
	$(ONE_SET_BUILD)/bench +test=one_set > $(ONE_SET_BUILD)/one_set.log 2>&1 || true
	grep -E '^(CASE|INFO one set|BENCH)|%Error' $(ONE_SET_BUILD)/one_set.log
	grep -qx 'BENCH PASS' $(ONE_SET_BUILD)/one_set.log && ! grep -qE 'BENCH FAIL|%Error' $(ONE_SET_BUILD)/one_set.log

# The port testbench on the faults in tests/cases/bench_fault_*.patch, each of which its named bench run must
# catch (scripts/bench_fault.sh: 0 caught, 1 not caught, 2 did not run). bench-faults-bad runs a patch that
# changes a comment only, which the script must report as not caught.
BENCH_FAULTS := $(sort $(wildcard tests/cases/bench_fault_*.patch))

bench-faults:
	@test -n "$(BENCH_FAULTS)" || { echo "no bench faults in tests/cases"; exit 2; }
	@for fault in $(BENCH_FAULTS); do THREADS=$(THREADS) bash scripts/bench_fault.sh $$fault || exit 1; done

bench-faults-bad:
	THREADS=$(THREADS) bash scripts/bench_fault.sh tests/cases/bench_nofault_comment.patch; test $$? -eq 1

# Scan shift through every chain of the placed netlist, and four-state RTL from reset
# Each must fail its bad cases with exit status 1; 2 means the check did not run.
.PHONY: scan-sim scan-sim-bad xprop xprop-bad
scan-sim: $(REPAIRED)
	python3 scripts/scan_shift_sim.py $(BUILD)/3_4_repair_timing.v

scan-sim-bad:
	python3 scripts/scan_shift_sim.py tests/cases/scan_chain_broken.v --work build/dft/scan_bad; test $$? -eq 1
	python3 scripts/scan_shift_sim.py tests/cases/scan_gate_blocked.v --work build/dft/scan_bad; test $$? -eq 1

xprop:
	bash scripts/xprop_sim.sh

xprop-bad:
	bash scripts/xprop_sim.sh --patch tests/cases/xprop_credit_no_reset.patch; test $$? -eq 1

# Synthesis
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.stamp: FORCE
	@mkdir -p $(REPORTS) $(LOGS)
	@$(STAMP) $@ flow/synth.tcl flow/cell_count.py $(DESIGN_FILES) -- \
	  $(SEQ_LIB) $(LOGIC_LIBS) $(MACRO_LIBS) $(DONT_USE) $(ABC_SCRIPT) $(CLOCK_PERIOD_PS) $(TIE_CELLS) $(BUFFER_CELL)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	python3 flow/cell_count.py $(REPORTS)/synth_stat.json $(REPORTS)/synth_cells.txt

# Floorplan, macros, pins, power grid and scan flops
floorplan: $(BUILD)/2_5_scan_swap.odb

$(TECH_LEF): $(PLATFORM_TECH_LEF) flow/v1_spacing.lef
	@mkdir -p $(@D)
	awk 'FNR == NR {rule = rule $$0 "\n"; next} /^END V1$$/ {printf "%s", rule; added = 1} {print} END {exit !added}' \
	  flow/v1_spacing.lef $(PLATFORM_TECH_LEF) > $@

$(BUILD)/2_1_floorplan.stamp: $(BUILD)/1_synth.v $(TECH_LEF) FORCE
	@$(STAMP) $@ flow/floorplan.tcl flow/load.tcl $(TECH_LEF) $(FLOW_SDC_FILES) $< -- \
	  $(DIE_WIDTH_UM) $(DIE_HEIGHT_UM) $(CORE_MARGIN_UM) $(TARGET_UTILIZATION) $(MACRO_AREA_UM2) $(SITE)

$(BUILD)/2_1_floorplan.odb: $(BUILD)/2_1_floorplan.stamp
	OUTPUT_DB=$@ $(OPENROAD) -log $(LOGS)/2_1_floorplan.log flow/floorplan.tcl

$(BUILD)/2_2_macros.stamp: $(BUILD)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ flow/macros.py $< -- $(MACRO_HALO_UM) $(DATA_CHANNEL_UM) $(DATA_FIELD_EAST_UM) \
	  $(BUFFER_CHANNEL_UM) $(BUFFER_PAIR_GAP_UM) $(NORTH_BAND_UM)

$(BUILD)/2_2_macros.odb: $(BUILD)/2_2_macros.stamp
	INPUT_DB=$(BUILD)/2_1_floorplan.odb OUTPUT_DB=$@ $(OPENDB) flow/macros.py > $(LOGS)/2_2_macros.log
	@cat $(LOGS)/2_2_macros.log

$(BUILD)/2_3_pins.stamp: $(BUILD)/2_2_macros.odb FORCE
	@$(STAMP) $@ flow/pins.py $< -- $(PIN_LAYER_HORIZONTAL) $(PIN_LAYER_VERTICAL) $(PIN_PITCH_UM) $(FEEDTHROUGH_PIN_PITCH_UM)

$(BUILD)/2_3_pins.odb: $(BUILD)/2_3_pins.stamp
	INPUT_DB=$(BUILD)/2_2_macros.odb OUTPUT_DB=$@ $(OPENDB) flow/pins.py > $(LOGS)/2_3_pins.log

$(BUILD)/2_4_pdn.stamp: $(BUILD)/2_3_pins.odb FORCE
	@$(STAMP) $@ flow/pdn.tcl flow/load.tcl $(FLOW_SDC_FILES) $< -- $(TAP_CELL) $(TAP_DISTANCE_UM) $(ROW_MIN_WIDTH_UM) $(M5_STRAP_PITCH_UM) $(MACRO_NAMES)

$(BUILD)/2_4_pdn.odb: $(BUILD)/2_4_pdn.stamp
	INPUT_DB=$(BUILD)/2_3_pins.odb OUTPUT_DB=$@ $(OPENROAD) -log $(LOGS)/2_4_pdn.log flow/pdn.tcl

$(BUILD)/2_5_scan_swap.stamp: $(BUILD)/2_4_pdn.odb FORCE
	@$(STAMP) $@ flow/scan_swap.py $< -- $(SCAN_ENABLE_PORT)

$(BUILD)/2_5_scan_swap.odb: $(BUILD)/2_5_scan_swap.stamp
	INPUT_DB=$(BUILD)/2_4_pdn.odb OUTPUT_DB=$@ $(OPENDB) flow/scan_swap.py > $(LOGS)/2_5_scan_swap.log
	@tail -4 $(LOGS)/2_5_scan_swap.log

# Placement guides, global placement, scan chains, repair and detailed placement
place: $(PLACED) $(REPORTS)/3_4_repair_timing_timing.txt vt-share

$(BUILD)/2_6_guides.stamp: $(BUILD)/2_5_scan_swap.odb FORCE
	@$(STAMP) $@ flow/place_guides.py $< -- $(PLACE_DENSITY) $(GUIDE_DENSITY) $(CELL_PAD_SITES) $(MACRO_HALO_UM) $(MOUTH_DEPTH_UM)

$(BUILD)/2_6_guides.odb: $(BUILD)/2_6_guides.stamp
	INPUT_DB=$(BUILD)/2_5_scan_swap.odb OUTPUT_DB=$@ $(OPENDB) flow/place_guides.py > $(LOGS)/2_6_guides.log
	@cat $(LOGS)/2_6_guides.log

$(BUILD)/3_1_global_place.stamp: $(BUILD)/2_6_guides.odb FORCE
	@$(STAMP) $@ flow/global_place.tcl flow/load.tcl flow/rc.tcl $(FLOW_SDC_FILES) $< -- \
	  $(PLACE_DENSITY) $(CELL_PAD_SITES) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER) $(REPAIR_DONT_USE)

$(BUILD)/3_1_global_place.odb: $(BUILD)/3_1_global_place.stamp
	INPUT_DB=$(BUILD)/2_6_guides.odb OUTPUT_DB=$@ $(OPENROAD) -log $(LOGS)/3_1_global_place.log flow/global_place.tcl

$(BUILD)/3_2_scan_stitch.stamp: $(BUILD)/3_1_global_place.odb FORCE
	@$(STAMP) $@ flow/scan_stitch.py $< -- $(SCAN_CHAINS) $(SCAN_ENABLE_PORT) $(SCAN_ENABLE_BUFFER) $(SCAN_ENABLE_LEAF_LOADS)

$(BUILD)/3_2_scan_stitch.odb: $(BUILD)/3_2_scan_stitch.stamp
	INPUT_DB=$(BUILD)/3_1_global_place.odb OUTPUT_DB=$@ $(OPENDB) flow/scan_stitch.py > $(LOGS)/3_2_scan_stitch.log
	@cat $(LOGS)/3_2_scan_stitch.log

$(BUILD)/3_3_detail_place.stamp: $(BUILD)/3_2_scan_stitch.odb FORCE
	@$(STAMP) $@ flow/detail_place.tcl flow/load.tcl flow/rc.tcl $(FLOW_SDC_FILES) $< -- \
	  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER) $(REPAIR_DONT_USE) $(SLEW_MARGIN_PCT) $(CAP_MARGIN_PCT) $(SLVT_LIBS)

$(BUILD)/3_3_detail_place.odb: $(BUILD)/3_3_detail_place.stamp
	INPUT_DB=$(BUILD)/3_2_scan_stitch.odb OUTPUT_DB=$@ $(OPENROAD) -log $(LOGS)/3_3_detail_place.log flow/detail_place.tcl

# Setup repair at SS
$(BUILD)/3_4_repair_timing.stamp: $(BUILD)/3_3_detail_place.odb FORCE
	@$(STAMP) $@ flow/repair_timing.tcl flow/loop_vt.tcl flow/load.tcl flow/rc.tcl $(FLOW_SDC_FILES) $< -- \
	  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER) $(REPAIR_DONT_USE) $(SLEW_MARGIN_PCT) $(CAP_MARGIN_PCT) $(SLVT_LIBS)

$(REPAIRED): $(BUILD)/3_4_repair_timing.stamp
	INPUT_DB=$(BUILD)/3_3_detail_place.odb OUTPUT_DB=$@ $(OPENROAD) -log $(LOGS)/3_4_repair_timing.log flow/repair_timing.tcl

$(PLACED): $(REPAIRED)
	cp $< $@

# Timing at SS after placement
report: $(REPORTS)/3_4_repair_timing_timing.txt

$(BUILD)/3_4_report.stamp: $(REPAIRED) FORCE
	@$(STAMP) $@ flow/report.tcl flow/arbiter_loop.tcl flow/load.tcl flow/rc.tcl $(FLOW_SDC_FILES) $< --

$(REPORTS)/3_4_repair_timing_timing.txt: $(BUILD)/3_4_report.stamp
	INPUT_DB=$(REPAIRED) STAGE=3_4_repair_timing $(OPENROAD) -log $(LOGS)/3_4_report.log flow/report.tcl

# SLVT share of the placed netlist against the specification's limit
vt-share: $(REPAIRED)
	python3 scripts/vt_share.py $(BUILD)/3_4_repair_timing.v --limit $(SLVT_LIMIT) --report $(REPORTS)/vt_share.txt

# Clock tree and routing stages follow the same pattern from $(PLACED)

# Checks
early: $(PLACED)
	signoff run signoff/naartjie_ifu.toml --early $(PLACED) --out build/signoff/naartjie_ifu.early

check-floorplan: $(PLACED)
	$(OPENDB) scripts/check_floorplan.py $(PLACED)

# The check must fail on its bad case
check-floorplan-bad:
	! $(OPENDB) scripts/check_floorplan.py --def tests/cases/check_floorplan_bad.def

# The SLVT count must fail on its bad case
vt-share-bad:
	! python3 scripts/vt_share.py tests/cases/vt_share_bad.v --limit $(SLVT_LIMIT)

clean-flow:
	rm -rf $(BUILD)

FORCE:

# Clock tree, routing and GDS
include flow/backend.mk

# Hand-off views: LEF abstract, pin order and a timing model at each corner
include flow/views.mk

# IR feed points: the core's bumps over the block's M9 straps
.PHONY: arb-equiv arb-equiv-bad
# The arbiter and PC table against the commit before the PC table's own
# select (a few minutes), and the same with a wrong grade, which must fail
arb-equiv:
	bash formal/arb_pc/run.sh

arb-equiv-bad:
	bash formal/arb_pc/run.sh bad

.PHONY: power-sources power-sources-bad
power-sources: $(BUILD)/2_4_pdn.odb scripts/power_sources.py
	INPUT_DB=$(BUILD)/2_4_pdn.odb $(OPENDB) scripts/power_sources.py --out signoff/naartjie_ifu.power.toml

# The feed points must fail on their bad case
power-sources-bad: $(BUILD)/2_4_pdn.odb
	INPUT_DB=$(BUILD)/2_4_pdn.odb $(OPENDB) scripts/power_sources.py --bumps tests/cases/power_bumps_sparse.toml \
	  --out $(BUILD)/power_sources_bad.toml; test $$? -eq 1
