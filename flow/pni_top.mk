TOP := pni_top
TOP_DIR := build/$(TOP)
TOP_DESIGN := design.json

# threads of every top stage, pinned as the partition's
TOP_THREADS := 8
$(TOP_DIR)/%: override NUM_THREADS = $(TOP_THREADS)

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

# the top is built on committed copies of these views, so it need not wait
# for the partition's route; sign-off holds them equal to the views built from
# the partition's final database, and part-views-release renews them
PART_RELEASE := views/$(PART)
TOP_PART_LEF ?= $(PART_RELEASE)/$(PART).lef
TOP_PART_LIB ?= $(PART_RELEASE)/$(PART)_slow.lib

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
# at 0.60 the phase logic packed the middle channel to half its area
# between x = 120 and 320 um and to 80% where it meets the central column
# channel; at 0.45, with the channel shares below, the channel holds about
# 40% and the crossing 6 to 24% (run top-final-3)
TOP_PLACE_DENSITY := 0.45
# shares of cells in percent while the rest is placed: the column channels,
# and the middle channel within the reach of the central column channel
TOP_COLUMN_SHARE_PCT := 10
TOP_CROSSING_SHARE_PCT := 20
TOP_CROSSING_REACH_UM := 13
TOP_BAND_UM := 2.16
TOP_TIE_GROUP := 16
TOP_PLACE_SDC := flow/sdc/$(TOP)_func.sdc
TOP_SDC := $(wildcard flow/sdc/$(TOP)_*.sdc)
TOP_MODES := func shift capture mbist

PYTHON_EXE ?= python3
TOP_LOAD := flow/top_load.tcl flow/rc_$(TOP).tcl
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
part-views: $(PART_VIEWS)/$(PART).lef $(foreach corner,$(PART_VIEW_CORNERS),$(PART_VIEWS)/$(PART)_$(corner).lib)

part-views-release: part-views
	@mkdir -p $(PART_RELEASE)
	cp $(PART_VIEWS)/$(PART).lef $(foreach corner,$(PART_VIEW_CORNERS),$(PART_VIEWS)/$(PART)_$(corner).lib) $(PART_RELEASE)/

.PHONY: part-views part-views-release top-clean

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
$(TOP_DIR)/stamps/1_synth.stamp: STAGE_INPUTS = flow/top_synth.tcl $(TOP_RTL)
$(TOP_DIR)/stamps/1_synth.stamp: STAGE_SETTINGS = "TOP_RTL=$(TOP_RTL)" TOP_SYNTH_PERIOD_PS=$(TOP_SYNTH_PERIOD_PS) \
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
  TOP_COLUMN_SHARE_PCT=$(TOP_COLUMN_SHARE_PCT) TOP_CROSSING_SHARE_PCT=$(TOP_CROSSING_SHARE_PCT) \
  TOP_CROSSING_REACH_UM=$(TOP_CROSSING_REACH_UM) \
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

# back end of the top

# partition views and layout beside the slow view
TOP_PART_FAST_LIB ?= $(PART_RELEASE)/$(PART)_fast.lib
TOP_PART_TYPICAL_LIB ?= $(PART_RELEASE)/$(PART)_typical.lib
TOP_PART_GDS ?= $(PART_DIR)/final.gds
TOP_FAST_LIBS := $(subst _SS_,_FF_,$(TOP_SEQ_LIBS) $(TOP_LIBS))
TOP_CORNERS = TOP_FAST_LIBS="$(TOP_FAST_LIBS)" TOP_PART_FAST_LIB=$(TOP_PART_FAST_LIB)
TOP_CORNER_INPUTS = flow/top_corners.tcl $(TOP_PART_LIB) $(TOP_PART_FAST_LIB)

.PHONY: top-stitch top-cts top-route top-final top-views

# scan chains, in placement order
TOP_STITCH_CHAINS := 4
TOP_STITCH_SDC := $(TOP_PLACE_SDC)

top-stitch: $(TOP_DIR)/4_1_stitch.odb

$(TOP_DIR)/stamps/4_1_stitch.stamp: $(TOP_DIR)/3_place.odb
$(TOP_DIR)/stamps/4_1_stitch.stamp: STAGE_INPUTS = flow/top_stitch.tcl $(TOP_LOAD) $(TOP_SDC) $(TOP_DIR)/3_place.odb
TOP_STITCH_SETTINGS = TOP_STITCH_CHAINS=$(TOP_STITCH_CHAINS) TOP_STITCH_SDC=$(TOP_STITCH_SDC) \
  TOP_PART_HALO_UM=$(TOP_PART_HALO_UM)
$(TOP_DIR)/stamps/4_1_stitch.stamp: STAGE_SETTINGS = $(TOP_STITCH_SETTINGS)

$(TOP_DIR)/4_1_stitch.odb: $(TOP_DIR)/stamps/4_1_stitch.stamp
	$(call top_openroad,flow/top_stitch.tcl,4_1_stitch,$(TOP_STITCH_SETTINGS))
	@grep -E "^(chain_[0-3] |lockup|length)" $(TOP_DIR)/reports/4_1_stitch.txt

# clock trees
# a tree for each strip's clk registers from the tree builder, fed from the
# port by buffer chains, and the partitions on an H-tree of their own; the
# clk groups, aclk, tck and the partitions' registers are brought together
# at the slow corner within the balance tolerance
TOP_CTS_BUFFERS := $(foreach size,4 8 12,BUFx$(size)_ASAP7_75t_$(firstword $(TOP_VT_TAG)))
# segments of 60 um: at 120 the tree's nets came out at global route up to
# 1.7 times their placement estimate, 100 to 200 ps a stage
TOP_CTS_OPTIONS := -distance_between_buffers 60
TOP_CTS_DELAY_BUFFER := BUFx4_ASAP7_75t_$(firstword $(TOP_VT_TAG))
# buffer spacing on the feed chains from the clk port to each strip's tree
TOP_CTS_FEED_UM := 60
TOP_CTS_BALANCE_PS := 12
# sign-off bounds clock slew at 60 ps at the typical corner, which the slow
# corner's figure bounds from above
TOP_CTS_SLEW_PS := 60
# slow registers of a leaf within this reach share a buffer, up to a group;
# a feed net takes at most so many of these buffers
TOP_CTS_SLEW_REACH_UM := 20
TOP_CTS_SLEW_GROUP := 12
TOP_CTS_SLEW_FEEDS := 16
TOP_HOLD_MARGIN_PS := 5
# the partition's timing view gives each output its late delay alone, so hold
# repair takes those arcs this much early: at FF in top-final-8 the view's
# clock-to-output arc for cfg_rsp_valid is 171.5 ps before derating, where
# flat timing brings the value to the top register 25.7 ps sooner
TOP_PART_EARLY_DERATE := 0.80
# setup is repaired to a margin from the tree on, since an estimate's slack
# fell by 6 to 69 ps once routed and extracted (ECO sessions of top-final-8,
# 11 and 12)
TOP_SETUP_MARGIN_PS := 10
TOP_HOLD = TOP_HOLD_MARGIN_PS=$(TOP_HOLD_MARGIN_PS) TOP_PART_EARLY_DERATE=$(TOP_PART_EARLY_DERATE) \
  TOP_SETUP_MARGIN_PS=$(TOP_SETUP_MARGIN_PS)
TOP_CTS_SDC := $(TOP_PLACE_SDC)
TOP_CTS_SETTINGS = TOP_CTS_BUFFERS="$(TOP_CTS_BUFFERS)" TOP_CTS_OPTIONS="$(TOP_CTS_OPTIONS)" \
  TOP_CTS_DELAY_BUFFER=$(TOP_CTS_DELAY_BUFFER) TOP_CTS_FEED_UM=$(TOP_CTS_FEED_UM) \
  TOP_CTS_BALANCE_PS=$(TOP_CTS_BALANCE_PS) TOP_CTS_SLEW_PS=$(TOP_CTS_SLEW_PS) \
  TOP_CTS_SLEW_REACH_UM=$(TOP_CTS_SLEW_REACH_UM) TOP_CTS_SLEW_GROUP=$(TOP_CTS_SLEW_GROUP) \
  TOP_CTS_SLEW_FEEDS=$(TOP_CTS_SLEW_FEEDS) $(TOP_HOLD) TOP_CTS_SDC=$(TOP_CTS_SDC)

top-cts: $(TOP_DIR)/4_3_capture.odb

$(TOP_DIR)/stamps/4_cts.stamp: $(TOP_DIR)/4_1_stitch.odb
$(TOP_DIR)/stamps/4_cts.stamp: STAGE_INPUTS = flow/top_cts.tcl $(TOP_CORNER_INPUTS) $(TOP_LOAD) $(TOP_SDC) \
  $(TOP_DIR)/4_1_stitch.odb
$(TOP_DIR)/stamps/4_cts.stamp: STAGE_SETTINGS = $(TOP_CTS_SETTINGS) $(TOP_CORNERS)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/stamps/4_cts.stamp
	$(call top_openroad,flow/top_cts.tcl,4_cts,$(TOP_CTS_SETTINGS) $(TOP_CORNERS))
	@grep -E "^(setup|hold|latency|part_minus|clock_slew)" $(TOP_DIR)/reports/4_cts_summary.txt

# hold in the test modes, one session a mode
$(TOP_DIR)/stamps/4_2_shift.stamp: $(TOP_DIR)/4_cts.odb
$(TOP_DIR)/stamps/4_2_shift.stamp: STAGE_INPUTS = flow/top_mode_hold.tcl $(TOP_CORNER_INPUTS) $(TOP_LOAD) \
  $(TOP_SDC) $(TOP_DIR)/4_cts.odb
$(TOP_DIR)/stamps/4_2_shift.stamp: STAGE_SETTINGS = $(TOP_HOLD) $(TOP_CORNERS)

$(TOP_DIR)/stamps/4_3_capture.stamp: $(TOP_DIR)/4_2_shift.odb
$(TOP_DIR)/stamps/4_3_capture.stamp: STAGE_INPUTS = flow/top_mode_hold.tcl $(TOP_CORNER_INPUTS) $(TOP_LOAD) \
  $(TOP_SDC) $(TOP_DIR)/4_2_shift.odb
$(TOP_DIR)/stamps/4_3_capture.stamp: STAGE_SETTINGS = $(TOP_HOLD) $(TOP_CORNERS)

$(TOP_DIR)/4_2_shift.odb: $(TOP_DIR)/stamps/4_2_shift.stamp
	$(call top_openroad,flow/top_mode_hold.tcl,4_2_shift,MODE=shift TOP_HOLD_FROM=4_cts TOP_HOLD_TO=4_2_shift \
	  $(TOP_HOLD) $(TOP_CORNERS))
	@grep -E "^hold" $(TOP_DIR)/reports/4_2_shift_summary.txt

$(TOP_DIR)/4_3_capture.odb: $(TOP_DIR)/stamps/4_3_capture.stamp
	$(call top_openroad,flow/top_mode_hold.tcl,4_3_capture,MODE=capture TOP_HOLD_FROM=4_2_shift \
	  TOP_HOLD_TO=4_3_capture $(TOP_HOLD) $(TOP_CORNERS))
	@grep -E "^hold" $(TOP_DIR)/reports/4_3_capture_summary.txt

# routing
# track reserve by layer: with none (run top-final-1) global routing promised
# the channel every track, and detailed routing left 16,562 violations there,
# mostly on M2 to M4 where the cells' pins are reached. With the smaller
# phase logic, 40% on M2, 20% on M3 and 10% above left 69 overflows where
# the middle channel meets the central column channel, and 30%, 15% and 5%
# left 4 there. At 25%, 10% and 5% the route was clean, but the repair's
# incremental reroute stopped on GRT-0229 (an edge's usage read as 65535);
# 20% on M2, 10% on M3 and none above routed and repaired cleanly
TOP_ROUTE_ADJUSTMENT := M2 0.2 M3 0.1 M4-M7 0
# a round of rip-up and reroute takes about 30 s at the top, so the
# router's 50 rounds are cut to 15
TOP_ROUTE_ITERATIONS := 15
TOP_ROUTE_SDC := $(TOP_PLACE_SDC)
TOP_ROUTE_CLOCK_LAYERS := M4-M7
# worst setup at SS after global routing that lets the detailed route start:
# 5% of the period; a run that routes past it to see its layout says so in
# its record
TOP_GRT_SETUP_GATE_PS ?= 50
# ports whose case analysis the slew repair lifts from global route on, so
# that it sees the nets that they hold constant
TOP_SLEW_FREE_PORTS := scan_en test_mode
TOP_ROUTE_SETTINGS = TOP_ROUTE_ADJUSTMENT="$(TOP_ROUTE_ADJUSTMENT)" TOP_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
  TOP_ROUTE_CLOCK_LAYERS=$(TOP_ROUTE_CLOCK_LAYERS) TOP_ROUTE_SDC=$(TOP_ROUTE_SDC) \
  TOP_SLEW_FREE_PORTS="$(TOP_SLEW_FREE_PORTS)" $(TOP_HOLD)

top-route: $(TOP_DIR)/5_2_route.odb

$(TOP_DIR)/stamps/5_1_grt.stamp: $(TOP_DIR)/4_3_capture.odb
$(TOP_DIR)/stamps/5_1_grt.stamp: STAGE_INPUTS = flow/top_global_route.tcl flow/top_case.tcl $(TOP_CORNER_INPUTS) $(TOP_LOAD) \
  $(TOP_SDC) $(TOP_DIR)/4_3_capture.odb
$(TOP_DIR)/stamps/5_1_grt.stamp: STAGE_SETTINGS = $(TOP_ROUTE_SETTINGS) TOP_GRT_SETUP_GATE_PS=$(TOP_GRT_SETUP_GATE_PS) \
  $(TOP_CORNERS)

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/stamps/5_1_grt.stamp
	$(call top_openroad,flow/top_global_route.tcl,5_1_grt,TOP_GRT_FROM=4_3_capture $(TOP_ROUTE_SETTINGS) \
	  TOP_GRT_SETUP_GATE_PS=$(TOP_GRT_SETUP_GATE_PS) $(TOP_CORNERS))
	@grep -E "^(overflow|setup|hold)" $(TOP_DIR)/reports/5_1_grt_summary.txt

$(TOP_DIR)/stamps/5_2_route.stamp: $(TOP_DIR)/5_1_grt.odb
$(TOP_DIR)/stamps/5_2_route.stamp: STAGE_INPUTS = flow/top_route.tcl $(TOP_CORNER_INPUTS) $(TOP_LOAD) \
  $(TOP_SDC) $(TOP_DIR)/5_1_grt.odb
$(TOP_DIR)/stamps/5_2_route.stamp: STAGE_SETTINGS = $(TOP_ROUTE_SETTINGS) TOP_ROUTE_END_ITER=$(TOP_ROUTE_END_ITER) \
  TOP_ROUTE_RETRY_MAX=$(TOP_ROUTE_RETRY_MAX) $(TOP_CORNERS)

# a cap on the router's passes for a first look at a routed top; empty
# leaves the router its own count. A capped run that ends with violations
# stops the stage as any other, with its database kept as 5_2_route_failed
TOP_ROUTE_END_ITER ?=
# at most this many violations left by the router's passes are routed again,
# their nets' wires taken out first
TOP_ROUTE_RETRY_MAX := 20

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/stamps/5_2_route.stamp
	$(call top_openroad,flow/top_route.tcl,5_2_route,$(TOP_ROUTE_SETTINGS) TOP_ROUTE_END_ITER=$(TOP_ROUTE_END_ITER) \
	  TOP_ROUTE_RETRY_MAX=$(TOP_ROUTE_RETRY_MAX) $(TOP_CORNERS))
	@grep -E "^(router|antenna|unrouted|wire_length_um|route_retries)" $(TOP_DIR)/reports/5_2_route_summary.txt

# on the extracted layout: long clock branches split, the clk groups
# balanced again, then repair, one mode a session (setup and hold in the
# functional mode, hold in the others), then one session routes the nets of
# every cell that they added or resized
TOP_ECO_PADDING_SITES := 1
# a tree cell's input slew at the slow corner above which its branch is split
# (top-final-6: 483, 436 and 220 ps on one misplaced branch, 161 ps at most
# elsewhere)
TOP_ECO_TREE_SLEW_PS := 200
# SLVT from the ECO stages on, for the setup repair, as in the partition
TOP_REPAIR_VIEWS = TOP_REPAIR_LIBS="$(PART_REPAIR_LIBS)" TOP_REPAIR_FAST_LIBS="$(subst _SS_,_FF_,$(PART_REPAIR_LIBS))" \
  TOP_REPAIR_LEFS="$(PART_REPAIR_LEFS)"
# setup is repaired to this margin, since a net that the repair adds is
# timed from placement until it is routed (top-final-7: +0.6 ps in the
# session, -97.9 ps once routed; top-final-8: +0.4 and -65.1 ps)
TOP_ECO_SETUP_MARGIN_PS := 20
# the signal nets of unchanged cells within this distance of a changed cell
# are routed again with the changed nets
TOP_ECO_NEIGHBOUR_UM := 0.27
TOP_ECO_SETTINGS = $(TOP_HOLD) TOP_ROUTE_CLOCK_LAYERS=$(TOP_ROUTE_CLOCK_LAYERS) TOP_ROUTE_RETRY_MAX=$(TOP_ROUTE_RETRY_MAX) \
  TOP_ECO_SETUP_MARGIN_PS=$(TOP_ECO_SETUP_MARGIN_PS) TOP_ECO_NEIGHBOUR_UM=$(TOP_ECO_NEIGHBOUR_UM) \
  TOP_CTS_DELAY_BUFFER=$(TOP_CTS_DELAY_BUFFER) TOP_CTS_BALANCE_PS=$(TOP_CTS_BALANCE_PS) \
  TOP_CTS_BUFFERS="$(TOP_CTS_BUFFERS)" TOP_CTS_SLEW_PS=$(TOP_CTS_SLEW_PS) \
  TOP_ECO_PADDING_SITES=$(TOP_ECO_PADDING_SITES) TOP_ECO_TREE_SLEW_PS=$(TOP_ECO_TREE_SLEW_PS) \
  TOP_ECO_NO_ACCESS=$(TOP_ECO_NO_ACCESS) TOP_ECO_HOLD_WIRE_SCALE=$(TOP_ECO_HOLD_WIRE_SCALE) \
  TOP_ECO_REPEATER=$(TOP_ECO_REPEATER) $(TOP_REPAIR_VIEWS)

# Two rounds: the second repairs the first round's route as extracted, since
# a net that the first adds is timed from placement until it is routed
# (top-final-8: +0.4 ps in the session, -65.1 ps once routed).
TOP_ECO_FROM_5_3_eco_tree := 5_2_route
TOP_ECO_FROM_5_4_eco_clock := 5_3_eco_tree
TOP_ECO_FROM_5_5_eco_func := 5_4_eco_clock
TOP_ECO_FROM_5_6_eco_shift := 5_5_eco_func
TOP_ECO_FROM_5_7_eco_capture := 5_6_eco_shift
TOP_ECO_FROM_5_8_eco_mbist := 5_7_eco_capture
TOP_ECO_FROM_5_9_eco_route := 5_8_eco_mbist
TOP_ECO_FROM_5_10_eco2_func := 5_9_eco_route
TOP_ECO_FROM_5_11_eco2_shift := 5_10_eco2_func
TOP_ECO_FROM_5_12_eco2_capture := 5_11_eco2_shift
TOP_ECO_FROM_5_13_eco2_mbist := 5_12_eco2_capture
TOP_ECO_FROM_5_14_eco2_route := 5_13_eco2_mbist
# A third round repairs the second's route as extracted, with new nets
# estimated long: the second round of top-final-11 read +21.6 ps in its
# session and -47.6 ps once routed.
TOP_ECO_FROM_5_15_eco3_func := 5_14_eco2_route
TOP_ECO_FROM_5_16_eco3_shift := 5_15_eco3_func
TOP_ECO_FROM_5_17_eco3_capture := 5_16_eco3_shift
TOP_ECO_FROM_5_18_eco3_mbist := 5_17_eco3_capture
TOP_ECO_FROM_5_19_eco3_route := 5_18_eco3_mbist
TOP_ECO_STAGES := 5_3_eco_tree 5_4_eco_clock 5_5_eco_func 5_6_eco_shift 5_7_eco_capture 5_8_eco_mbist \
  5_9_eco_route 5_10_eco2_func 5_11_eco2_shift 5_12_eco2_capture 5_13_eco2_mbist 5_14_eco2_route \
  5_15_eco3_func 5_16_eco3_shift 5_17_eco3_capture 5_18_eco3_mbist 5_19_eco3_route
TOP_ECO_ROUTES := 5_9_eco_route 5_14_eco2_route 5_19_eco3_route
# ports whose case analysis a round's slew repair lifts, so that it sees the
# nets that they hold constant
TOP_ECO_SLEW_FREE_PORTS_5_5_eco_func := $(TOP_SLEW_FREE_PORTS)
TOP_ECO_SLEW_FREE_PORTS_5_10_eco2_func := $(TOP_SLEW_FREE_PORTS)
TOP_ECO_SLEW_FREE_PORTS_5_15_eco3_func := $(TOP_SLEW_FREE_PORTS)
# the factor on the fitted resistance and capacitance per micron for the nets
# that a functional session's slew and setup repairs add or change: the 90th
# percentile of extracted over fitted estimate for the top's nets of 100 to
# 150 um (top-final-12)
TOP_ECO_WIRE_SCALE_5_5_eco_func := 1.3
TOP_ECO_WIRE_SCALE_5_10_eco2_func := 1.3
TOP_ECO_WIRE_SCALE_5_15_eco3_func := 1.3
# the factor for every session's hold repair, since a longer estimate hides
# hold misses: the 10th percentile of the wire fit's capacitance residuals
# (-32.8%, wire-rc-1)
TOP_ECO_HOLD_WIRE_SCALE := 0.67
# the repeater that a functional session puts halfway on a net whose input
# pin is over the slew limit as extracted
TOP_ECO_REPEATER := BUFx12f_ASAP7_75t_R
TOP_FINISH_FROM := 5_19_eco3_route
# a cap on the routing sessions' passes, as for the detailed route; empty
# leaves the router its own count. A capped session that ends with
# violations leaves STAGE_failed, which TOP_ECO_FROM_STAGE=STAGE_failed takes
# up again as it stands
TOP_ECO_ROUTE_END_ITER ?=
# a routing session that stops on a pin without an access point (DRT-1231)
# is run again with that pin's net unrouted as well, this many times in all
TOP_ECO_ROUTE_ATTEMPTS := 3
# pins known to stop a routing session so, whose nets every session unroutes
TOP_ECO_NO_ACCESS := flow/top_no_access.txt

top-eco: $(TOP_DIR)/$(TOP_FINISH_FROM).odb
.PHONY: top-eco

top_eco_step = $(strip $(if $(filter $(TOP_ECO_ROUTES),$(1)),route,$(if $(filter 5_3_eco_tree,$(1)),tree,\
  $(if $(filter 5_4_eco_clock,$(1)),clock,repair))))

# openroad STAGE SETTINGS: a routing session, attempted again while each
# attempt names a new pin without an access point
define top_eco_route
rm -f $(TOP_DIR)/reports/$(1)_no_access.txt; \
for attempt in $$(seq $(TOP_ECO_ROUTE_ATTEMPTS)); do \
  $(TOP_ENV) $(2) $(TOP_OPENROAD) flow/top_eco.tcl >$(TOP_DIR)/logs/$(1).log 2>&1 && exit 0; \
  cp $(TOP_DIR)/logs/$(1).log $(TOP_DIR)/logs/$(1)_attempt$$attempt.log; \
  pins=$$(grep -o 'DRT-1231\] Pin [^ ]*' $(TOP_DIR)/logs/$(1).log | cut -d' ' -f3); \
  if [ -z "$$pins" ]; then tail -n 30 $(TOP_DIR)/logs/$(1).log; exit 1; fi; \
  echo "$(1): attempt $$attempt stopped on DRT-1231 at $$pins"; \
  echo "$$pins" >>$(TOP_DIR)/reports/$(1)_no_access.txt; \
done; \
tail -n 30 $(TOP_DIR)/logs/$(1).log; exit 1
endef

# stage: its stamp, from the stage before it, and its database
define top_eco_stage
$(TOP_DIR)/stamps/$(1).stamp: $(TOP_DIR)/$(TOP_ECO_FROM_$(1)).odb
$(TOP_DIR)/stamps/$(1).stamp: STAGE_INPUTS = flow/top_eco.tcl flow/top_guides.tcl flow/top_case.tcl $(TOP_CORNER_INPUTS) $(TOP_LOAD) $(TOP_SDC) \
  $(TOP_ECO_NO_ACCESS) $(TOP_DIR)/$(TOP_ECO_FROM_$(1)).odb
$(TOP_DIR)/stamps/$(1).stamp: STAGE_SETTINGS = $(TOP_ECO_SETTINGS) $(TOP_CORNERS) \
  TOP_ECO_SLEW_FREE_PORTS="$(TOP_ECO_SLEW_FREE_PORTS_$(1))" TOP_ECO_WIRE_SCALE="$(TOP_ECO_WIRE_SCALE_$(1))" \
  $(if $(filter 5_3_eco_tree $(TOP_ECO_ROUTES),$(1)),TOP_ROUTE_END_ITER=$(TOP_ECO_ROUTE_END_ITER))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/stamps/$(1).stamp
ifneq ($(filter $(TOP_ECO_ROUTES),$(1)),)
	@$$(call top_eco_route,$(1),TOP_ECO_STEP=route TOP_ECO_FROM=$(TOP_ECO_FROM_$(1)) TOP_ECO_TO=$(1) \
	  $(TOP_ECO_SETTINGS) $(TOP_CORNERS) TOP_ROUTE_END_ITER=$(TOP_ECO_ROUTE_END_ITER))
else
	$$(call top_openroad,flow/top_eco.tcl,$(1)_extract,\
	  MODE=$(lastword $(subst _, ,$(1))) TOP_ECO_STEP=extract TOP_ECO_FROM=$(TOP_ECO_FROM_$(1)) \
	  TOP_ECO_TO=$(1) $(TOP_ECO_SETTINGS) $(TOP_CORNERS))
	$$(call top_openroad,flow/top_eco.tcl,$(1),MODE=$(lastword $(subst _, ,$(1))) \
	  TOP_ECO_STEP=$(call top_eco_step,$(1)) TOP_ECO_FROM=$(TOP_ECO_FROM_$(1)) \
	  TOP_ECO_SLEW_FREE_PORTS="$(TOP_ECO_SLEW_FREE_PORTS_$(1))" TOP_ECO_WIRE_SCALE="$(TOP_ECO_WIRE_SCALE_$(1))" \
	  TOP_ECO_TO=$(1) $(TOP_ECO_SETTINGS) $(TOP_CORNERS) TOP_ROUTE_END_ITER=$(TOP_ECO_ROUTE_END_ITER))
endif
	@cat $(TOP_DIR)/reports/$(1)_summary.txt
endef
$(foreach stage,$(TOP_ECO_STAGES),$(eval $(call top_eco_stage,$(stage))))

# finish: fill, final database, netlist, parasitics and GDS
# every threshold that the ECO may bring in, since the filler beside a cell
# must be of its threshold
TOP_ALL_VT_TAG := $(TOP_VT_TAG) $(patsubst %VT,%,$(PART_REPAIR_VT))
TOP_FILL_CELLS := $(foreach tag,$(TOP_ALL_VT_TAG),\
  $(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(tag)))
TOP_CELL_GDS := $(foreach tag,$(TOP_ALL_VT_TAG),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
TOP_FINISH_SETTINGS = TOP_FILL_CELLS="$(TOP_FILL_CELLS)" TOP_ROUTE_SDC=$(TOP_ROUTE_SDC) \
  TOP_KEEPOUT_UM=$(TOP_KEEPOUT_UM) TOP_FINISH_FROM=$(TOP_FINISH_FROM) $(TOP_REPAIR_VIEWS)

top-final: $(TOP_DIR)/final.gds $(TOP_DIR)/reports/6_final.png $(TOP_DIR)/reports/6_keepout.txt \
           $(TOP_DIR)/reports/6_timing_summary.txt $(TOP_DIR)/reports/6_placement.png \
           $(TOP_DIR)/reports/5_1_congestion.png

$(TOP_DIR)/stamps/6_final.stamp: $(TOP_DIR)/$(TOP_FINISH_FROM).odb
$(TOP_DIR)/stamps/6_final.stamp: STAGE_INPUTS = flow/top_finish.tcl flow/top_guides.tcl $(TOP_CORNER_INPUTS) $(TOP_LOAD) \
  $(TOP_SDC) $(TOP_PART_LEF) $(TOP_DIR)/$(TOP_FINISH_FROM).odb
$(TOP_DIR)/stamps/6_final.stamp: STAGE_SETTINGS = $(TOP_FINISH_SETTINGS) $(TOP_CORNERS)

$(TOP_DIR)/final.odb: $(TOP_DIR)/stamps/6_final.stamp
	$(call top_openroad,flow/top_finish.tcl,6_final,TOP_FINISH_FROM=$(TOP_FINISH_FROM) $(TOP_FINISH_SETTINGS) $(TOP_CORNERS))
	@grep -E "^(setup|hold|cells|utilization)" $(TOP_DIR)/reports/6_final_summary.txt

$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb

# timing of each mode on the extracted database, one session a mode
TOP_TIMING_STAMPS := $(foreach mode,$(TOP_MODES),$(TOP_DIR)/stamps/6_timing_$(mode).stamp)
.SECONDARY: $(TOP_TIMING_STAMPS)
$(TOP_TIMING_STAMPS): $(TOP_DIR)/final.odb
$(TOP_TIMING_STAMPS): STAGE_INPUTS = flow/top_mode_timing.tcl $(TOP_CORNER_INPUTS) $(TOP_LOAD) $(TOP_SDC) \
  $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef
$(TOP_TIMING_STAMPS): STAGE_SETTINGS = $(TOP_CORNERS) $(TOP_REPAIR_VIEWS)

$(TOP_DIR)/reports/6_timing_%.txt: $(TOP_DIR)/stamps/6_timing_%.stamp
	$(call top_openroad,flow/top_mode_timing.tcl,6_timing_$*,MODE=$* TOP_TIMING_STAGE=final $(TOP_CORNERS) \
	  $(TOP_REPAIR_VIEWS))

$(TOP_DIR)/reports/6_timing_summary.txt: $(foreach mode,$(TOP_MODES),$(TOP_DIR)/reports/6_timing_$(mode).txt)
	@for mode in $(TOP_MODES); do sed -n '1,9p' $(TOP_DIR)/reports/6_timing_$$mode.txt; done >$@
	@cat $@

# the layout tool finds the LEFs from the DEF's folder, so the technology
# file is written there with paths relative to it; the partition comes in
# with the abstract built beside its GDS. The reader would also take every
# LEF that lies in that folder, where the floorplan stage leaves its copy of
# the partition's abstract, and stop on the second pni_part, so it reads
# the listed files alone.
$(TOP_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(PART_VIEWS)/$(PART).lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(PART_REPAIR_LEFS) $(PART_VIEWS)/$(PART).lef --reference-dir $(TOP_DIR)
	sed -i 's|<lefdef>|<lefdef><read-lef-with-def>false</read-lef-with-def>|' $@
	@grep -q '<read-lef-with-def>false' $@

$(TOP_DIR)/stamps/6_gds.stamp: $(TOP_DIR)/final.def $(TOP_DIR)/klayout.lyt
$(TOP_DIR)/stamps/6_gds.stamp: STAGE_INPUTS = $(TOP_DIR)/final.def $(TOP_DIR)/klayout.lyt \
  $(FLOW_HOME)/util/def2stream.py $(TOP_CELL_GDS) $(TOP_PART_GDS)

# the partition's GDS holds its macros as empty cells, which the stream tool
# allows by name; the kit's cells come first and the partition's GDS adds its
# own layout; the tool scales the DEF's units to its own and drops the
# keep-out's routing blockages (no stream layer) with a warning each, and
# any other warning stops the stage
$(TOP_DIR)/final.gds: $(TOP_DIR)/stamps/6_gds.stamp
	GDS_ALLOW_EMPTY='fake.*' $(TOP_RUN) $(KLAYOUT) -zz -rd design_name=$(TOP) \
	  -rd in_def=$(TOP_DIR)/final.def -rd in_files="$(TOP_CELL_GDS) $(TOP_PART_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(TOP_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >$(TOP_DIR)/logs/6_gds.log 2>&1 || \
	  { tail -n 30 $(TOP_DIR)/logs/6_gds.log; exit 1; }
	@if grep -i warn $(TOP_DIR)/logs/6_gds.log | grep -v "Matches GDS_ALLOW_EMPTY" | \
	  grep -v "purpose 'BLK' - layer is ignored" | \
	  grep -qv "DEF UNITS does not match reader DBU"; then grep -i warn $(TOP_DIR)/logs/6_gds.log; exit 1; fi

$(TOP_DIR)/stamps/6_keepout.stamp: $(TOP_DIR)/final.gds
$(TOP_DIR)/stamps/6_keepout.stamp: STAGE_INPUTS = flow/top_keepout.py $(TOP_DIR)/final.gds
$(TOP_DIR)/stamps/6_keepout.stamp: STAGE_SETTINGS = TOP_KEEPOUT_UM=$(TOP_KEEPOUT_UM)

$(TOP_DIR)/reports/6_keepout.txt: $(TOP_DIR)/stamps/6_keepout.stamp
	$(TOP_RUN) $(KLAYOUT) -zz -r flow/top_keepout.py -rd gds=$(TOP_DIR)/final.gds -rd top=$(TOP) \
	  -rd keepout_um=$(TOP_KEEPOUT_UM) -rd report=$@ >$(TOP_DIR)/logs/6_keepout.log 2>&1 || \
	  { cat $(TOP_DIR)/logs/6_keepout.log; exit 1; }
	@cat $@

$(TOP_DIR)/stamps/6_image.stamp: $(TOP_DIR)/final.gds
$(TOP_DIR)/stamps/6_image.stamp: STAGE_INPUTS = flow/top_route_image.py $(TOP_DIR)/final.gds

$(TOP_DIR)/reports/6_final.png: $(TOP_DIR)/stamps/6_image.stamp
	$(TOP_RUN) $(KLAYOUT) -zz -r flow/top_route_image.py -rd gds=$(TOP_DIR)/final.gds -rd png=$@ \
	  >$(TOP_DIR)/logs/6_image.log 2>&1 || { cat $(TOP_DIR)/logs/6_image.log; exit 1; }

# placement picture: cells by group from the database's netlist, the
# partitions outlined and the keep-out marked
TOP_PICTURE_ODB ?= $(TOP_DIR)/final.odb

$(TOP_DIR)/stamps/6_placement.stamp: $(TOP_PICTURE_ODB)
$(TOP_DIR)/stamps/6_placement.stamp: STAGE_INPUTS = flow/layout_picture.py flow/picture_groups.py \
  flow/draw_picture.py $(TOP_PICTURE_ODB)
$(TOP_DIR)/stamps/6_placement.stamp: STAGE_SETTINGS = TOP_KEEPOUT_UM=$(TOP_KEEPOUT_UM)

$(TOP_DIR)/reports/6_placement.png: $(TOP_DIR)/stamps/6_placement.stamp
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(TOP_RUN) $(OPENROAD) -no_init -no_splash -python flow/layout_picture.py placement $(TOP_PICTURE_ODB) \
	  $(TOP_DIR)/reports/6_placement.txt --keepout-um $(TOP_KEEPOUT_UM) >$(TOP_DIR)/logs/6_placement.log 2>&1 || \
	  { tail -n 30 $(TOP_DIR)/logs/6_placement.log; exit 1; }
	$(TOP_RUN) $(PYTHON_EXE) flow/draw_picture.py $(TOP_DIR)/reports/6_placement.txt $@ \
	  >>$(TOP_DIR)/logs/6_placement.log 2>&1 || { tail -n 30 $(TOP_DIR)/logs/6_placement.log; exit 1; }

# congestion map of the global route; the overflow that it counts in the
# GCell grid must match the route's own summary
TOP_GRT_PICTURE_ODB ?= $(TOP_DIR)/5_1_grt.odb
TOP_GRT_PICTURE_SUMMARY ?= $(dir $(TOP_GRT_PICTURE_ODB))reports/5_1_grt_summary.txt
top_congestion_map = $(OPENROAD) -no_init -no_splash -python flow/layout_picture.py congestion \
  $(TOP_GRT_PICTURE_ODB) $(1) --keepout-um $(TOP_KEEPOUT_UM) --summary $(2)

$(TOP_DIR)/stamps/5_1_congestion.stamp: $(TOP_GRT_PICTURE_ODB)
$(TOP_DIR)/stamps/5_1_congestion.stamp: STAGE_INPUTS = flow/layout_picture.py flow/picture_groups.py \
  flow/draw_picture.py $(TOP_GRT_PICTURE_ODB) $(TOP_GRT_PICTURE_SUMMARY)
$(TOP_DIR)/stamps/5_1_congestion.stamp: STAGE_SETTINGS = TOP_KEEPOUT_UM=$(TOP_KEEPOUT_UM)

$(TOP_DIR)/reports/5_1_congestion.png: $(TOP_DIR)/stamps/5_1_congestion.stamp
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(TOP_RUN) $(call top_congestion_map,$(TOP_DIR)/reports/5_1_congestion.txt,$(TOP_GRT_PICTURE_SUMMARY)) \
	  >$(TOP_DIR)/logs/5_1_congestion.log 2>&1 || { tail -n 30 $(TOP_DIR)/logs/5_1_congestion.log; exit 1; }
	$(TOP_RUN) $(PYTHON_EXE) flow/draw_picture.py $(TOP_DIR)/reports/5_1_congestion.txt $@ \
	  >>$(TOP_DIR)/logs/5_1_congestion.log 2>&1 || { tail -n 30 $(TOP_DIR)/logs/5_1_congestion.log; exit 1; }

# the same map against a summary that gives 7 overflows must stop
.PHONY: top-congestion-fault
top-congestion-fault: $(TOP_GRT_PICTURE_ODB)
	@mkdir -p $(CHECKS_DIR)
	@$(call expect_failure,congestion_fault,congestion_fault.txt gives 7,\
	  $(call top_congestion_map,$(CHECKS_DIR)/congestion_fault.txt,tests/cases/congestion_fault.txt))

# hand-off views: an abstract, a Liberty model a corner, each from a session
# of its own, and copies of the netlist, parasitics and constraints
TOP_VIEWS := $(TOP_DIR)/views
TOP_VIEW_CORNERS := slow typical fast
TOP_VIEW_SDC := $(TOP_PLACE_SDC)
top_view_libs = $(subst _SS_,_$(1)_,$(TOP_SEQ_LIBS) $(TOP_LIBS) $(PART_REPAIR_LIBS))
TOP_VIEW_LIBS_slow = $(call top_view_libs,SS) $(TOP_PART_LIB)
TOP_VIEW_LIBS_typical = $(call top_view_libs,TT) $(TOP_PART_TYPICAL_LIB)
TOP_VIEW_LIBS_fast = $(call top_view_libs,FF) $(TOP_PART_FAST_LIB)
TOP_VIEW_STAMPS := $(foreach view,lef $(TOP_VIEW_CORNERS),$(TOP_VIEWS)/stamps/$(view).stamp)

top-views: $(TOP_VIEWS)/$(TOP).lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).lib) \
           $(TOP_VIEWS)/$(TOP).v $(TOP_VIEWS)/$(TOP).spef $(foreach sdc,$(TOP_SDC),$(TOP_VIEWS)/$(notdir $(sdc)))

$(TOP_VIEWS)/stamps/%.stamp: FORCE
	@$(TOP_STAMP) $@ $(STAGE_INPUTS) -- $(STAGE_SETTINGS)

.SECONDARY: $(TOP_VIEW_STAMPS)
$(TOP_VIEW_STAMPS): $(TOP_DIR)/final.odb
$(TOP_VIEW_STAMPS): STAGE_INPUTS = flow/top_views.tcl $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(TOP_SDC)
$(TOP_VIEWS)/stamps/lef.stamp: STAGE_SETTINGS =
$(TOP_VIEWS)/stamps/%.stamp: STAGE_SETTINGS = "TOP_VIEW_LIBS=$(TOP_VIEW_LIBS_$*)"

# openroad VIEW CORNER: the top's final database, one view a session
define top_view
@mkdir -p $(TOP_VIEWS)/logs
VIEW=$(1) TOP=$(TOP) TOP_DIR=$(TOP_DIR) TOP_VIEWS=$(TOP_VIEWS) TOP_VIEW_SDC=$(TOP_VIEW_SDC) \
  PLATFORM_DIR=$(PLATFORM_DIR) TOP_VIEW_LIBS="$(TOP_VIEW_LIBS_$(2))" \
  $(TOP_RUN) $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit flow/top_views.tcl \
  >$(TOP_VIEWS)/logs/$(1).log 2>&1 || { tail -n 30 $(TOP_VIEWS)/logs/$(1).log; exit 1; }
endef

$(TOP_VIEWS)/$(TOP).lef: $(TOP_VIEWS)/stamps/lef.stamp
	$(call top_view,lef,slow)

$(TOP_VIEWS)/$(TOP)_%.lib: $(TOP_VIEWS)/stamps/%.stamp
	$(call top_view,$*,$*)

$(TOP_VIEWS)/$(TOP).v: $(TOP_DIR)/final.v
	@mkdir -p $(TOP_VIEWS)
	cp $< $@

$(TOP_VIEWS)/$(TOP).spef: $(TOP_DIR)/final.spef
	@mkdir -p $(TOP_VIEWS)
	cp $< $@

$(TOP_VIEWS)/%.sdc: flow/sdc/%.sdc
	@mkdir -p $(TOP_VIEWS)
	cp $< $@
