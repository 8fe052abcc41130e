# Flow settings for naartjie_ifu, by stage

DESIGN := naartjie_ifu
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Libraries
# Flops and clock cells come from RVT, logic from LVT. SLVT is loaded for
# the later repair steps only and stays dont_use until a path needs it, or
# until it lies on the arbiter loop.
SEQ_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
LOGIC_LIBS := $(foreach group,AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 \
  SIMPLE_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz)
RVT_LIBS := $(foreach group,AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 \
  SIMPLE_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz)
SLVT_LIBS := $(foreach group,AO_SLVT_SS_nldm_211120 OA_SLVT_SS_nldm_211120 \
  SIMPLE_SLVT_SS_nldm_211120 INVBUF_SLVT_SS_nldm_220122,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
MACRO_NAMES := fakeram_256x128 fakeram_32x46 fakeregfile_64x64
MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(LEF_DIR)/$(macro).lef)
# The flow reads the platform's technology LEF with the kit's V1 corner
# spacing added (flow/v1_spacing.lef). Without it the router put a via 18 nm
# corner to corner from a clock gate pin's own V1 cut, which the kit's deck
# flags as V1.S.2 (run 12). The copy is written to the build folder.
PLATFORM_TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
TECH_LEF = $(BUILD)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Synthesis
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*
ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_speed.script
CLOCK_PERIOD_PS := 1250
TIE_CELLS := TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L
BUFFER_CELL := BUFx2_ASAP7_75t_L A Y

# Floorplan
# The die is a 2:1 rectangle whose core holds the placed design (cells
# after scan swap, repair and timing repair, taps, and the 7,763 um2 of
# macros) at 52%, before the clock tree. Placed cell area A gives the core
# (A + 7,763) / 0.52 = (2h - 2.16)(h - 2.16) for die height h, taken to the
# nearest two rows (0.54 um). Run 09's A = 6,200.9 um2 gives h = 117.72,
# and the outline is fixed there at RTL freeze.
MACRO_AREA_UM2 := 7764
TARGET_UTILIZATION := 0.52
CORE_MARGIN_UM := 1.08
DIE_WIDTH_UM ?= 235.44
DIE_HEIGHT_UM ?= 117.72
SITE := asap7sc7p5t

# Macros
# Data channels hold the way-read flops and the fill buffer, and their
# mouths only the fill beat register (a fence in placement). The buffer
# pairs face across a channel for the op registers, under a band at the
# north edge for the request stations and the feedthrough's second stage.
# Back-to-back macros stand one halo apart.
# Each channel holds its half of both line buffers (1,024 flops) beside
# the write pins (RT-1, run 03). The field stands 5.6 um east of the
# centre, its east edge 56.6 um from the core's, which widens the west
# region for the arbiter and PC table by 8 um (RT-2).
MACRO_HALO_UM := 2
DATA_CHANNEL_UM := 20
DATA_FIELD_EAST_UM := 56.6
MOUTH_DEPTH_UM := 12
BUFFER_CHANNEL_UM := 9
BUFFER_PAIR_GAP_UM := 2
NORTH_BAND_UM := 8

# Taps and power grid
# A row piece narrower than the M5 strap pitch plus a strap pair may miss
# the grid, so it is dropped. The pitch lets the 5 um of rows in each
# buffer channel keep one pair.
TAP_CELL := TAPCELL_ASAP7_75t_R
TAP_DISTANCE_UM := 25
ROW_MIN_WIDTH_UM := 4.7
M5_STRAP_PITCH_UM := 4.32

# Pins
PIN_LAYER_HORIZONTAL := M4
PIN_LAYER_VERTICAL := M5
PIN_PITCH_UM := 0.144
FEEDTHROUGH_PIN_PITCH_UM := 0.096

# Routing layers
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
MIN_CLOCK_ROUTING_LAYER := M4

# Placement
# Fences guide global placement. Each holds its cells, padded as the placer
# pads them, at GUIDE_DENSITY, and the placer inflates cells by their pins
# by about 15% more. Run 03 overflowed in global routing where the fences
# packed cells near the placer's old target of 0.70, with the core at 52%,
# so the target is now 0.62 and the fences are sized at 0.50.
PLACE_DENSITY := 0.62
GUIDE_DENSITY := 0.50
CELL_PAD_SITES := 1
SCAN_CHAINS := 8
SCAN_ENABLE_PORT := scan_en
SCAN_ENABLE_BUFFER := BUFx4_ASAP7_75t_L
SCAN_ENABLE_LEAF_LOADS := 96

# Repair
# Scan flops may be resized after synthesis (SDFH of any drive). Slew and
# capacitance are repaired to 80% and 90% of the library limits, since
# sign-off's slew bar at SS (320 ps) is the library's, and routed wires
# only add to the estimates (run 09: 168 pins over it).
REPAIR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*
SLVT_LIMIT := 0.25
SLEW_MARGIN_PCT := 20
CAP_MARGIN_PCT := 10
# After placement, the arbiter loop's cells go to SLVT where a loop path
# has less than this slack, in the clock tree and ECO stages.
LOOP_MARGIN_PS := 80

# Flow SDC: mode func with scan_en left free
FLOW_SDC := constraints/flow.sdc
FLOW_SDC_FILES := constraints/flow.sdc constraints/naartjie_ifu.sdc
