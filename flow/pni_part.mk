PART := pni_part
PART_DIR := build/$(PART)
PART_DESIGN := designs/$(PART).json

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PART_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
PART_LEF_DIR := $(PLATFORM_DIR)/lef

# kit views
# the first threshold named gives the flops, ties and clock buffers
PART_VT := LVT RVT
PART_VT_TAG := $(patsubst %VT,%,$(PART_VT))
PART_LIB_GROUPS := AO INVBUF OA SIMPLE
PART_LIBS := $(foreach vt,$(PART_VT),$(wildcard $(addprefix $(PART_LIB_DIR)/asap7sc7p5t_,$(addsuffix _$(vt)_SS_nldm_2*.lib.gz,$(PART_LIB_GROUPS)))))
PART_SEQ_LIBS := $(foreach vt,$(PART_VT),$(PART_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
PART_MACROS := fakeregfile_64x64 fakeram7_64x21
PART_MACRO_LIBS := $(foreach macro,$(PART_MACROS),$(PART_LIB_DIR)/$(macro).lib)
PART_TECH_LEF := $(PART_LEF_DIR)/asap7_tech_1x_201209.lef
PART_CELL_LEFS := $(foreach tag,$(PART_VT_TAG),$(PART_LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
PART_MACRO_LEFS := $(foreach macro,$(PART_MACROS),$(PART_LEF_DIR)/$(macro).lef)

# synthesis
SYNTH_PERIOD_PS := 1000
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_L
SYNTH_GATE_MIN_FLOPS := 4
# the kit's own bars, and the flops that have no scan twin, so that every
# flop maps to DFFHQNx1
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# floorplan
# sizes are whole multiples of 2.16 um, which holds the row, site and M4 and
# M5 track pitches
FLOOR_UTILIZATION := 0.52
FLOOR_GROWTH := 0.10
FLOOR_MARGIN_UM := 2.16
# taps alternate between rows, so no cell is more than about 12.5 um from one
FLOOR_TAP_DISTANCE_UM := 25
FLOOR_MACRO_HALO_UM := 2.16
FLOOR_BUFFER_STRIP_UM := 4.32
FLOOR_PIN_LAYER := M5
PDN_STRAP_PITCH_UM := 8.64

# placement
PLACE_DENSITY := 0.62
PLACE_TIE_GROUP := 16
PLACE_SDC := flow/sdc/$(PART)_flow.sdc
PLACE_MODES := func shift capture mbist
