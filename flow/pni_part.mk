PART := pni_part
PART_DIR := build/$(PART)
PART_DESIGN := designs/$(PART).json

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# threads of every partition stage; placement and routing differ with the
# thread count, so it is pinned here and a NUM_THREADS given to make does not
# reach these stages
PART_THREADS := 8
$(PART_DIR)/%: override NUM_THREADS = $(PART_THREADS)
PART_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
PART_LEF_DIR := $(PLATFORM_DIR)/lef

# kit views
# the first threshold named gives the flops, ties and clock buffers
PART_VT := LVT RVT
PART_VT_TAG := $(patsubst %VT,%,$(PART_VT))
PART_LIB_GROUPS := AO INVBUF OA SIMPLE
PART_LIBS := $(foreach vt,$(PART_VT),$(wildcard $(addprefix $(PART_LIB_DIR)/asap7sc7p5t_,$(addsuffix _$(vt)_SS_nldm_2*.lib.gz,$(PART_LIB_GROUPS)))))
PART_SEQ_LIBS := $(foreach vt,$(PART_VT),$(PART_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
# SLVT is loaded for the timing repair after the clock tree only, which
# swaps a cell to it where a path needs it; synthesis and placement never use it
PART_REPAIR_VT := SLVT
PART_REPAIR_LIBS := $(wildcard $(addprefix $(PART_LIB_DIR)/asap7sc7p5t_,$(addsuffix _$(PART_REPAIR_VT)_SS_nldm_2*.lib.gz,$(PART_LIB_GROUPS))))
PART_REPAIR_LEFS := $(PART_LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(PART_REPAIR_VT))_1x_220121a.lef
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
PDN_STRAP_PITCH_UM := 4.32
PDN_MACRO_HALO_UM := 0

# placement
PLACE_DENSITY := 0.62
PLACE_TIE_GROUP := 16
PLACE_SDC := flow/sdc/$(PART)_flow.sdc
PLACE_MODES := func shift capture mbist

# scan chains, in placement order
STITCH_CHAINS := 4

$(PART_DIR)/stamps/4_1_stitch.stamp: $(PART_DIR)/3_place.odb
$(PART_DIR)/stamps/4_1_stitch.stamp: STAGE_INPUTS = flow/scan_stitch.tcl $(PART_LOAD) $(PLACE_SDC) \
  $(PART_DIR)/3_place.odb
$(PART_DIR)/stamps/4_1_stitch.stamp: STAGE_SETTINGS = STITCH_CHAINS=$(STITCH_CHAINS)

$(PART_DIR)/4_1_stitch.odb: $(PART_DIR)/stamps/4_1_stitch.stamp
	STITCH_CHAINS=$(STITCH_CHAINS) PLACE_SDC=$(PLACE_SDC) $(call part_openroad,flow/scan_stitch.tcl,4_1_stitch)
	@grep -E "^(chain_|length)" $(PART_DIR)/reports/4_1_stitch.txt

# clock tree
# the fast corner's views and the first threshold's buffers for the tree;
# hold is repaired to 15 ps, since the placed copies need 10 at the top and
# extraction took another 5 from the global-route estimate
PART_FAST_LIBS := $(subst _SS_,_FF_,$(PART_SEQ_LIBS) $(PART_LIBS) $(PART_REPAIR_LIBS))
CTS_BUFFERS := $(foreach size,4 8 12,BUFx$(size)_ASAP7_75t_$(firstword $(PART_VT_TAG)))
CTS_HOLD_MARGIN_PS := 15
CTS_SDC := $(PLACE_SDC)
PART_CORNERS = PART_FAST_LIBS="$(PART_FAST_LIBS)"

$(PART_DIR)/stamps/4_cts.stamp: $(PART_DIR)/4_1_stitch.odb
$(PART_DIR)/stamps/4_cts.stamp: STAGE_INPUTS = flow/cts.tcl flow/corners.tcl $(PART_LOAD) $(PART_SDC) \
  $(PART_DIR)/4_1_stitch.odb
$(PART_DIR)/stamps/4_cts.stamp: STAGE_SETTINGS = "CTS_BUFFERS=$(CTS_BUFFERS)" \
  CTS_HOLD_MARGIN_PS=$(CTS_HOLD_MARGIN_PS) CTS_SDC=$(CTS_SDC) $(PART_CORNERS)

$(PART_DIR)/4_cts.odb: $(PART_DIR)/stamps/4_cts.stamp
	$(PART_CORNERS) CTS_BUFFERS="$(CTS_BUFFERS)" CTS_HOLD_MARGIN_PS=$(CTS_HOLD_MARGIN_PS) CTS_SDC=$(CTS_SDC) \
	  $(call part_openroad,flow/cts.tcl,4_cts)
	@grep -E "^(setup|hold|register|clock_slew)" $(PART_DIR)/reports/4_cts_summary.txt

# routing
# signals and clocks stay on M2 to M6, with the platform's 25% track reserve
ROUTE_SIGNAL_LAYERS := M2-M6
ROUTE_CLOCK_LAYERS := M4-M6
ROUTE_ADJUSTMENT := 0.25
ROUTE_SDC := $(PLACE_SDC)
ROUTE_SETTINGS = ROUTE_SIGNAL_LAYERS=$(ROUTE_SIGNAL_LAYERS) ROUTE_CLOCK_LAYERS=$(ROUTE_CLOCK_LAYERS) \
  ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) ROUTE_SDC=$(ROUTE_SDC) CTS_HOLD_MARGIN_PS=$(CTS_HOLD_MARGIN_PS)

$(PART_DIR)/stamps/5_1_grt.stamp: $(PART_DIR)/4_cts.odb
$(PART_DIR)/stamps/5_1_grt.stamp: STAGE_INPUTS = flow/global_route.tcl flow/corners.tcl $(PART_LOAD) \
  $(PART_SDC) $(PART_DIR)/4_cts.odb
$(PART_DIR)/stamps/5_1_grt.stamp: STAGE_SETTINGS = $(ROUTE_SETTINGS) $(PART_CORNERS)

$(PART_DIR)/stamps/5_2_route.stamp: $(PART_DIR)/5_1_grt.odb
$(PART_DIR)/stamps/5_2_route.stamp: STAGE_INPUTS = flow/route.tcl flow/corners.tcl $(PART_LOAD) \
  $(PART_SDC) $(PART_DIR)/5_1_grt.odb
$(PART_DIR)/stamps/5_2_route.stamp: STAGE_SETTINGS = $(ROUTE_SETTINGS) $(PART_CORNERS)

$(PART_DIR)/5_1_grt.odb: $(PART_DIR)/stamps/5_1_grt.stamp
	$(PART_CORNERS) $(ROUTE_SETTINGS) $(call part_openroad,flow/global_route.tcl,5_1_grt)
	@grep -E "^(overflow|setup|hold)" $(PART_DIR)/reports/5_1_grt_summary.txt

$(PART_DIR)/5_2_route.odb: $(PART_DIR)/stamps/5_2_route.stamp
	$(PART_CORNERS) $(ROUTE_SETTINGS) $(call part_openroad,flow/route.tcl,5_2_route)
	@grep -E "^(router|antenna|wire_length_um)" $(PART_DIR)/reports/5_2_route_summary.txt

# finish: fill, final database, netlist and GDS
# fill of each threshold, since the placer matches a gap's fill to the
# implant of the cells beside it
PART_ALL_VT_TAG := $(PART_VT_TAG) $(patsubst %VT,%,$(PART_REPAIR_VT))
FINISH_FILL_CELLS := $(foreach tag,$(PART_ALL_VT_TAG),\
  $(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(tag)))
PART_CELL_GDS := $(foreach tag,$(PART_ALL_VT_TAG),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(PART_DIR)/stamps/6_final.stamp: $(PART_DIR)/5_2_route.odb
$(PART_DIR)/stamps/6_final.stamp: STAGE_INPUTS = flow/finish.tcl flow/corners.tcl $(PART_LOAD) \
  $(PART_SDC) $(PART_DIR)/5_2_route.odb
$(PART_DIR)/stamps/6_final.stamp: STAGE_SETTINGS = "FINISH_FILL_CELLS=$(FINISH_FILL_CELLS)" \
  ROUTE_SDC=$(ROUTE_SDC) $(PART_CORNERS)

$(PART_DIR)/final.odb: $(PART_DIR)/stamps/6_final.stamp
	$(PART_CORNERS) FINISH_FILL_CELLS="$(FINISH_FILL_CELLS)" ROUTE_SDC=$(ROUTE_SDC) \
	  $(call part_openroad,flow/finish.tcl,6_final)
	@grep -E "^(setup|hold)" $(PART_DIR)/reports/6_final_summary.txt

$(PART_DIR)/final.def $(PART_DIR)/final.v: $(PART_DIR)/final.odb

# the layout tool finds the LEFs from the DEF's folder, so the technology
# file is written there with paths relative to it
PART_GDS_LEFS := $(PART_TECH_LEF) $(PART_CELL_LEFS) $(PART_REPAIR_LEFS) $(PART_MACRO_LEFS)

$(PART_DIR)/stamps/lyt.stamp: STAGE_INPUTS = $(PLATFORM_DIR)/KLayout/asap7.lyt
$(PART_DIR)/stamps/lyt.stamp: STAGE_SETTINGS = "PART_GDS_LEFS=$(PART_GDS_LEFS)"

$(PART_DIR)/klayout.lyt: $(PART_DIR)/stamps/lyt.stamp
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(PART_GDS_LEFS) --reference-dir $(PART_DIR)

$(PART_DIR)/stamps/6_gds.stamp: $(PART_DIR)/final.def $(PART_DIR)/klayout.lyt
$(PART_DIR)/stamps/6_gds.stamp: STAGE_INPUTS = $(PART_DIR)/final.def $(PART_DIR)/klayout.lyt \
  $(FLOW_HOME)/util/def2stream.py $(PART_CELL_GDS)

# the macros have no layout of their own and stay empty cells; the stream
# tool scales the DEF's units to its own with a warning, and any other
# warning, such as a LEF or via it could not find, stops the stage
$(PART_DIR)/final.gds: $(PART_DIR)/stamps/6_gds.stamp
	GDS_ALLOW_EMPTY='fake.*' $(PART_RUN) $(KLAYOUT) -zz -rd design_name=$(PART) \
	  -rd in_def=$(PART_DIR)/final.def -rd in_files="$(PART_CELL_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(PART_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >$(PART_DIR)/logs/6_gds.log 2>&1 || \
	  { tail -n 30 $(PART_DIR)/logs/6_gds.log; exit 1; }
	@if grep -i warn $(PART_DIR)/logs/6_gds.log | grep -v "Matches GDS_ALLOW_EMPTY" | \
	  grep -qv "DEF UNITS does not match reader DBU"; then grep -i warn $(PART_DIR)/logs/6_gds.log; exit 1; fi

$(PART_DIR)/stamps/6_image.stamp: $(PART_DIR)/final.gds
$(PART_DIR)/stamps/6_image.stamp: STAGE_INPUTS = flow/route_image.py $(PART_DIR)/final.gds

$(PART_DIR)/reports/6_final.png: $(PART_DIR)/stamps/6_image.stamp
	$(PART_RUN) $(KLAYOUT) -zz -r flow/route_image.py -rd gds=$(PART_DIR)/final.gds -rd png=$@ \
	  >$(PART_DIR)/logs/6_image.log 2>&1 || { cat $(PART_DIR)/logs/6_image.log; exit 1; }

# placement picture: cells by group from the database's netlist, macros outlined
PART_PICTURE_ODB ?= $(PART_DIR)/final.odb

$(PART_DIR)/stamps/6_placement.stamp: $(PART_PICTURE_ODB)
$(PART_DIR)/stamps/6_placement.stamp: STAGE_INPUTS = flow/layout_picture.py flow/picture_groups.py \
  flow/draw_picture.py $(PART_PICTURE_ODB)

$(PART_DIR)/reports/6_placement.png: $(PART_DIR)/stamps/6_placement.stamp
	$(PART_RUN) $(OPENROAD) -no_init -no_splash -python flow/layout_picture.py placement $(PART_PICTURE_ODB) \
	  $(PART_DIR)/reports/6_placement.txt >$(PART_DIR)/logs/6_placement.log 2>&1 || \
	  { tail -n 30 $(PART_DIR)/logs/6_placement.log; exit 1; }
	$(PART_RUN) $(PYTHON_EXE) flow/draw_picture.py $(PART_DIR)/reports/6_placement.txt $@ \
	  >>$(PART_DIR)/logs/6_placement.log 2>&1 || { tail -n 30 $(PART_DIR)/logs/6_placement.log; exit 1; }

# views for the top, from the final database
PART_VIEW_ODB := $(PART_DIR)/final.odb
$(foreach view,lef slow typical fast,$(PART_DIR)/views/stamps/$(view).stamp): $(PART_DIR)/final.odb
