# naartjie_ifu: hand-off views from the final database

ifndef DESIGN
include flow/settings.mk
endif

THREADS ?= 8
BUILD ?= build/flow
LOGS ?= $(BUILD)/logs
STAMP ?= python3 flow/stamp.py
OPENROAD ?= openroad -no_init -no_splash -exit -threads $(THREADS)
VIEWS := $(BUILD)/views
FINAL_DB := $(BUILD)/6_final.odb
FINAL_SPEF := $(BUILD)/6_final.spef

# Timing models, one corner a session
VIEW_CORNERS := slow fast
VIEW_SDC := constraints/func.sdc
VIEW_STAGE_FILES := flow/views.tcl flow/corners.tcl $(VIEW_SDC) $(FLOW_SDC_FILES)
TIMING_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/timing_$(corner).stamp)

export DESIGN PLATFORM_DIR SEQ_LIB LOGIC_LIBS RVT_LIBS SLVT_LIBS MACRO_LIBS FLOW_SDC

.PHONY: views FORCE
.SECONDARY: $(TIMING_STAMPS)

views: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_pins.txt $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)

# LEF abstract and pin order
$(VIEWS)/abstract.stamp: $(FINAL_DB) FORCE
	@mkdir -p $(VIEWS) $(LOGS)
	@$(STAMP) $@ flow/views.tcl $(FINAL_DB) -- $(DESIGN)

$(VIEWS)/$(DESIGN).lef: $(VIEWS)/abstract.stamp
	INPUT_DB=$(FINAL_DB) VIEW=abstract VIEWS_DIR=$(VIEWS) $(OPENROAD) -log $(LOGS)/7_views_abstract.log flow/views.tcl

$(VIEWS)/$(DESIGN)_pins.txt: $(VIEWS)/$(DESIGN).lef

# Liberty at each corner from the extracted parasitics
$(VIEWS)/timing_%.stamp: $(FINAL_DB) $(FINAL_SPEF) FORCE
	@mkdir -p $(VIEWS) $(LOGS)
	@$(STAMP) $@ $(VIEW_STAGE_FILES) $(FINAL_DB) $(FINAL_SPEF) -- $* $(DESIGN)

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/timing_%.stamp
	INPUT_DB=$(FINAL_DB) SPEF=$(FINAL_SPEF) CORNERS=$* CLOCK_TREE_BUILT=1 FLOW_SDC=$(VIEW_SDC) VIEW=timing VIEWS_DIR=$(VIEWS) \
	  $(OPENROAD) -log $(LOGS)/7_views_$*.log flow/views.tcl

FORCE:
