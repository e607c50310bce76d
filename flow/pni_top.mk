TOP := pni_top
TOP_DIR := build/$(TOP)
TOP_DESIGN := design.json

TOP_RTL = $(shell scripts/design_files.sh $(TOP_DESIGN))
ifeq ($(strip $(TOP_RTL)),)
TOP_RTL = missing-rtl-file-list
endif

# kit views, the same as the partition's
TOP_VT_TAG := $(PART_VT_TAG)
TOP_LIBS := $(PART_LIBS)
TOP_SEQ_LIBS := $(PART_SEQ_LIBS)
TOP_TECH_LEF := $(PART_TECH_LEF)
TOP_CELL_LEFS := $(PART_CELL_LEFS)

# partition views for the top, one Liberty file a corner
PART_VIEWS := $(PART_DIR)/views
PART_VIEW_ODB ?= $(PART_DIR)/3_place.odb
PART_VIEW_SDC ?= flow/sdc/$(PART)_func.sdc
PART_VIEW_CORNERS := slow typical fast
view_libs = $(foreach vt,$(PART_VT) $(PART_REPAIR_VT),\
  $(foreach group,$(PART_LIB_GROUPS),$(firstword $(sort $(wildcard $(PART_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib.gz)))) \
  $(PART_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
PART_VIEW_LIBS_slow = $(call view_libs,SS)
PART_VIEW_LIBS_typical = $(call view_libs,TT)
PART_VIEW_LIBS_fast = $(call view_libs,FF)

TOP_PART_LEF ?= $(PART_VIEWS)/$(PART).lef
TOP_PART_LIB ?= $(PART_VIEWS)/$(PART)_slow.lib

# synthesis
TOP_SYNTH_PERIOD_PS := 1000

# floorplan, in um
TOP_COLUMN_CHANNEL_UM := 10
TOP_ROW_CHANNEL_UM := 12
TOP_WEST_UM := 10
TOP_EAST_UM := 48
TOP_NORTH_UM := 12
TOP_SOUTH_UM := 20
TOP_MARGIN_UM := 1.08
TOP_KEEPOUT_UM := 40
TOP_PART_HALO_UM := 1.08
TOP_TAP_DISTANCE_UM := 25
TOP_PIN_LAYER_H := M4
TOP_PIN_LAYER_V := M5

# power grid, in um; the pitches stand until the first placed partition's power is known
TOP_M7_PITCH_UM := 5.4
TOP_M8_PITCH_UM := 12.5
TOP_M9_PITCH_UM := 12.5

# placement
TOP_PLACE_DENSITY := 0.60
TOP_BAND_UM := 2.16
TOP_TIE_GROUP := 16
TOP_PLACE_SDC := flow/sdc/$(TOP)_func.sdc
TOP_SDC := $(wildcard flow/sdc/$(TOP)_*.sdc)
TOP_MODES := func shift capture mbist

PYTHON_EXE ?= python3
TOP_LOAD := flow/top_load.tcl
TOP_STAMP := scripts/stage_stamp.sh
TOP_RUN = /usr/bin/time -f "$(notdir $@): elapsed %e s, peak %M KB" -a -o $(TOP_DIR)/logs/times.txt
TOP_OPENROAD = $(TOP_RUN) $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit

TOP_ENV = TOP=$(TOP) TOP_DIR=$(TOP_DIR) PART=$(PART) PLATFORM_DIR=$(PLATFORM_DIR) \
  NUM_THREADS=$(NUM_THREADS) TOP_VT_TAG="$(TOP_VT_TAG)" \
  TOP_LIBS="$(TOP_LIBS)" TOP_SEQ_LIBS="$(TOP_SEQ_LIBS)" \
  TOP_TECH_LEF=$(TOP_TECH_LEF) TOP_CELL_LEFS="$(TOP_CELL_LEFS)" \
  TOP_PART_LEF=$(TOP_PART_LEF) TOP_PART_LIB=$(TOP_PART_LIB)

# openroad SCRIPT LOG: the log keeps everything, its tail is shown on a failure
define top_openroad
$(TOP_ENV) $(3) $(TOP_OPENROAD) $(1) >$(TOP_DIR)/logs/$(2).log 2>&1 || { tail -n 30 $(TOP_DIR)/logs/$(2).log; exit 1; }
endef

top: top-place
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_4_pdn.odb
top-place: $(TOP_DIR)/3_place.odb $(TOP_DIR)/reports/3_place.png \
           $(foreach mode,$(TOP_MODES),$(TOP_DIR)/reports/3_check_$(mode).txt)
part-views: $(TOP_PART_LEF) $(foreach corner,$(PART_VIEW_CORNERS),$(PART_VIEWS)/$(PART)_$(corner).lib)

.PHONY: part-views top-clean

$(TOP_DIR)/stamps/%.stamp: FORCE
	@$(TOP_STAMP) $@ $(STAGE_INPUTS) -- $(STAGE_SETTINGS)

# partition views
PART_VIEW_STAMPS := $(foreach view,lef $(PART_VIEW_CORNERS),$(PART_VIEWS)/stamps/$(view).stamp)

$(PART_VIEWS)/stamps/%.stamp: FORCE
	@$(TOP_STAMP) $@ $(STAGE_INPUTS) -- $(STAGE_SETTINGS)

.SECONDARY: $(PART_VIEW_STAMPS)
$(PART_VIEW_STAMPS): STAGE_INPUTS = flow/part_views.tcl $(PART_VIEW_ODB) $(PART_VIEW_SDC)
$(PART_VIEW_STAMPS): STAGE_SETTINGS = "PART_VIEW_LIBS=$(PART_VIEW_LIBS_slow) $(PART_VIEW_LIBS_typical) \
  $(PART_VIEW_LIBS_fast) $(PART_MACRO_LIBS)"

# openroad VIEW TARGET: the partition's database, one view a session
define part_view
@mkdir -p $(PART_VIEWS)/logs
VIEW=$(1) PART=$(PART) PART_VIEWS=$(PART_VIEWS) PART_VIEW_ODB=$(PART_VIEW_ODB) \
  PART_VIEW_SDC=$(PART_VIEW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
  PART_VIEW_LIBS="$(PART_VIEW_LIBS_$(2)) $(PART_MACRO_LIBS)" \
  $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit flow/part_views.tcl \
  >$(PART_VIEWS)/logs/$(1).log 2>&1 || { tail -n 30 $(PART_VIEWS)/logs/$(1).log; exit 1; }
endef

$(PART_VIEWS)/$(PART).lef: $(PART_VIEWS)/stamps/lef.stamp
	$(call part_view,lef,slow)

$(PART_VIEWS)/$(PART)_%.lib: $(PART_VIEWS)/stamps/%.stamp
	$(call part_view,$*,$*)

# synthesis
$(TOP_DIR)/stamps/1_synth.stamp: STAGE_INPUTS = flow/top_synth.tcl $(TOP_DESIGN) $(TOP_RTL)
$(TOP_DIR)/stamps/1_synth.stamp: STAGE_SETTINGS = TOP_SYNTH_PERIOD_PS=$(TOP_SYNTH_PERIOD_PS) \
  SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_GATE_MIN_FLOPS=$(SYNTH_GATE_MIN_FLOPS) \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)"

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/stamps/1_synth.stamp
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(TOP_ENV) TOP_RTL="$(TOP_RTL)" PART_MACRO_LIBS="$(PART_MACRO_LIBS)" \
	  SYNTH_PERIOD_PS=$(TOP_SYNTH_PERIOD_PS) SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	  SYNTH_GATE_MIN_FLOPS=$(SYNTH_GATE_MIN_FLOPS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  $(TOP_RUN) $(YOSYS) -c flow/top_synth.tcl 2>&1 | tee $(TOP_DIR)/logs/1_synth.log >/dev/null
	@grep -E "cells|area" $(TOP_DIR)/reports/1_synth_area.txt

# floorplan: outline, partitions, pins and grid
TOP_FLOOR_SETTINGS = TOP_COLUMN_CHANNEL_UM=$(TOP_COLUMN_CHANNEL_UM) TOP_ROW_CHANNEL_UM=$(TOP_ROW_CHANNEL_UM) \
  TOP_WEST_UM=$(TOP_WEST_UM) TOP_EAST_UM=$(TOP_EAST_UM) TOP_NORTH_UM=$(TOP_NORTH_UM) \
  TOP_SOUTH_UM=$(TOP_SOUTH_UM) TOP_MARGIN_UM=$(TOP_MARGIN_UM)
TOP_MACRO_SETTINGS = TOP_KEEPOUT_UM=$(TOP_KEEPOUT_UM) TOP_PART_HALO_UM=$(TOP_PART_HALO_UM) \
  TOP_TAP_DISTANCE_UM=$(TOP_TAP_DISTANCE_UM)
TOP_PIN_SETTINGS = TOP_PIN_LAYER_H=$(TOP_PIN_LAYER_H) TOP_PIN_LAYER_V=$(TOP_PIN_LAYER_V) \
  TOP_KEEPOUT_UM=$(TOP_KEEPOUT_UM) TOP_MARGIN_UM=$(TOP_MARGIN_UM)
TOP_PDN_SETTINGS = TOP_M7_PITCH_UM=$(TOP_M7_PITCH_UM) TOP_M8_PITCH_UM=$(TOP_M8_PITCH_UM) \
  TOP_M9_PITCH_UM=$(TOP_M9_PITCH_UM) TOP_KEEPOUT_UM=$(TOP_KEEPOUT_UM)

$(TOP_DIR)/stamps/2_1_floorplan.stamp: $(TOP_DIR)/1_synth.v $(TOP_PART_LEF) $(TOP_PART_LIB)
$(TOP_DIR)/stamps/2_1_floorplan.stamp: STAGE_INPUTS = flow/top_floorplan.tcl $(TOP_LOAD) \
  $(TOP_DIR)/1_synth.v $(TOP_PART_LEF) $(TOP_PART_LIB)
$(TOP_DIR)/stamps/2_1_floorplan.stamp: STAGE_SETTINGS = $(TOP_FLOOR_SETTINGS)

$(TOP_DIR)/stamps/2_2_macros.stamp: $(TOP_DIR)/2_1_floorplan.odb
$(TOP_DIR)/stamps/2_2_macros.stamp: STAGE_INPUTS = flow/top_macros.tcl $(TOP_LOAD) $(TOP_DIR)/2_1_floorplan.odb
$(TOP_DIR)/stamps/2_2_macros.stamp: STAGE_SETTINGS = $(TOP_MACRO_SETTINGS)

$(TOP_DIR)/stamps/2_3_pins.stamp: $(TOP_DIR)/2_2_macros.odb
$(TOP_DIR)/stamps/2_3_pins.stamp: STAGE_INPUTS = flow/top_pins.tcl $(TOP_LOAD) $(TOP_DIR)/2_2_macros.odb
$(TOP_DIR)/stamps/2_3_pins.stamp: STAGE_SETTINGS = $(TOP_PIN_SETTINGS)

$(TOP_DIR)/stamps/2_4_pdn.stamp: $(TOP_DIR)/2_3_pins.odb
$(TOP_DIR)/stamps/2_4_pdn.stamp: STAGE_INPUTS = flow/top_pdn.tcl $(TOP_LOAD) $(TOP_DIR)/2_3_pins.odb
$(TOP_DIR)/stamps/2_4_pdn.stamp: STAGE_SETTINGS = $(TOP_PDN_SETTINGS)

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/stamps/2_1_floorplan.stamp
	$(call top_openroad,flow/top_floorplan.tcl,2_1_floorplan,$(TOP_FLOOR_SETTINGS))
	@grep -E "^die" $(TOP_DIR)/reports/2_1_floorplan.txt

$(TOP_DIR)/2_2_macros.odb: $(TOP_DIR)/stamps/2_2_macros.stamp
	$(call top_openroad,flow/top_macros.tcl,2_2_macros,$(TOP_MACRO_SETTINGS))

$(TOP_DIR)/2_3_pins.odb: $(TOP_DIR)/stamps/2_3_pins.stamp
	$(call top_openroad,flow/top_pins.tcl,2_3_pins,$(TOP_PIN_SETTINGS))

$(TOP_DIR)/2_4_pdn.odb: $(TOP_DIR)/stamps/2_4_pdn.stamp
	$(call top_openroad,flow/top_pdn.tcl,2_4_pdn,$(TOP_PDN_SETTINGS))

# placement
TOP_PLACE_SETTINGS = TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) TOP_BAND_UM=$(TOP_BAND_UM) \
  TOP_PART_HALO_UM=$(TOP_PART_HALO_UM) TOP_KEEPOUT_UM=$(TOP_KEEPOUT_UM) TOP_PLACE_SDC=$(TOP_PLACE_SDC)

$(TOP_DIR)/stamps/3_1_scan.stamp: $(TOP_DIR)/2_4_pdn.odb
$(TOP_DIR)/stamps/3_1_scan.stamp: STAGE_INPUTS = flow/top_scan.tcl $(TOP_LOAD) $(TOP_DIR)/2_4_pdn.odb
$(TOP_DIR)/stamps/3_1_scan.stamp: STAGE_SETTINGS = TOP_TIE_GROUP=$(TOP_TIE_GROUP)

$(TOP_DIR)/stamps/3_place.stamp: $(TOP_DIR)/3_1_scan.odb
$(TOP_DIR)/stamps/3_place.stamp: STAGE_INPUTS = flow/top_place.tcl $(TOP_LOAD) $(TOP_SDC) \
  $(TOP_DIR)/3_1_scan.odb
$(TOP_DIR)/stamps/3_place.stamp: STAGE_SETTINGS = $(TOP_PLACE_SETTINGS)

$(TOP_DIR)/3_1_scan.odb: $(TOP_DIR)/stamps/3_1_scan.stamp
	$(call top_openroad,flow/top_scan.tcl,3_1_scan,TOP_TIE_GROUP=$(TOP_TIE_GROUP))

$(TOP_DIR)/3_place.def: $(TOP_DIR)/3_place.odb

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/stamps/3_place.stamp
	$(call top_openroad,flow/top_place.tcl,3_place,$(TOP_PLACE_SETTINGS))
	@grep -E "^(wns|tns|utilization)" $(TOP_DIR)/reports/3_place_summary.txt

TOP_CHECK_STAMPS := $(foreach mode,$(TOP_MODES),$(TOP_DIR)/stamps/3_check_$(mode).stamp)
.SECONDARY: $(TOP_CHECK_STAMPS)
$(TOP_CHECK_STAMPS): $(TOP_DIR)/3_place.odb
$(TOP_CHECK_STAMPS): STAGE_INPUTS = flow/top_check_mode.tcl $(TOP_LOAD) $(TOP_SDC) $(TOP_DIR)/3_place.odb

$(TOP_DIR)/reports/3_check_%.txt: $(TOP_DIR)/stamps/3_check_%.stamp
	$(call top_openroad,flow/top_check_mode.tcl,3_check_$*,MODE=$*)

$(TOP_DIR)/reports/3_place.png: $(TOP_DIR)/3_place.def flow/top_image.py
	$(TOP_RUN) $(PYTHON_EXE) flow/top_image.py $(TOP_DIR)/3_place.def $@ \
	  $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_PART_LEF) 2>&1 | tee $(TOP_DIR)/logs/3_image.log >/dev/null

top-clean:
	rm -rf $(TOP_DIR)
