SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
NUM_THREADS ?= 4
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout

# abc can hang when TMPDIR is long and TERM is unset, as it is in CI
export TMPDIR := /tmp

include flow/pni_part.mk

.PHONY: all part part-synth part-floorplan part-place part-clean
.PHONY: part-route part-final
.PHONY: top top-synth top-floorplan top-place
.PHONY: FORCE check
FORCE:

all: part

# partition

PART_RTL = $(shell scripts/design_files.sh $(PART_DESIGN))
ifeq ($(strip $(PART_RTL)),)
PART_RTL = missing-rtl-file-list
endif

PART_STAMP := scripts/stage_stamp.sh
PART_RUN = /usr/bin/time -f "$(notdir $@): elapsed %e s, peak %M KB" -a -o $(PART_DIR)/logs/times.txt
PART_OPENROAD = $(PART_RUN) $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit

# openroad SCRIPT LOG: the log keeps everything, its tail is shown on a failure
define part_openroad
$(PART_OPENROAD) $(1) >$(PART_DIR)/logs/$(2).log 2>&1 || { tail -n 30 $(PART_DIR)/logs/$(2).log; exit 1; }
endef

export FLOW_HOME PART PART_DIR NUM_THREADS PLATFORM_DIR
export PART_LIBS PART_SEQ_LIBS PART_MACROS PART_MACRO_LIBS PART_REPAIR_LIBS PART_REPAIR_LEFS
export PART_TECH_LEF PART_CELL_LEFS PART_MACRO_LEFS PART_VT_TAG
export SYNTH_PERIOD_PS SYNTH_CLOCK_GATE SYNTH_GATE_MIN_FLOPS SYNTH_DONT_USE
export FLOOR_UTILIZATION FLOOR_GROWTH FLOOR_MARGIN_UM FLOOR_TAP_DISTANCE_UM
export FLOOR_MACRO_HALO_UM FLOOR_BUFFER_STRIP_UM FLOOR_PIN_LAYER PDN_STRAP_PITCH_UM PDN_MACRO_HALO_UM
export PLACE_DENSITY PLACE_TIE_GROUP PLACE_SDC

PART_LOAD := flow/load.tcl flow/rc_$(PART).tcl
PART_SDC := $(wildcard flow/sdc/$(PART)_*.sdc)
PART_KIT = "PLATFORM_DIR=$(PLATFORM_DIR)" "PART_VT=$(PART_VT)" \
  $(if $(findstring 1_synth,$@),,"PART_REPAIR_VT=$(PART_REPAIR_VT)" NUM_THREADS=$(NUM_THREADS))

part: part-place
part-synth: $(PART_DIR)/1_synth.v
part-floorplan: $(PART_DIR)/2_4_pdn.odb
part-place: $(PART_DIR)/3_place.odb $(PART_DIR)/reports/3_place.png \
            $(foreach mode,$(PLACE_MODES),$(PART_DIR)/reports/3_check_$(mode).txt)
part-route: $(PART_DIR)/5_2_route.odb
part-final: $(PART_DIR)/final.gds $(PART_DIR)/reports/6_final.png $(PART_DIR)/reports/6_placement.png part-views

$(PART_DIR)/stamps/%.stamp: FORCE
	@mkdir -p $(PART_DIR)/logs $(PART_DIR)/reports
	@$(PART_STAMP) $@ $(STAGE_INPUTS) -- $(STAGE_SETTINGS) $(PART_KIT)

# synthesis
# the design file's bench settings do not touch synthesis, only its file list
$(PART_DIR)/stamps/1_synth.stamp: STAGE_INPUTS = flow/synth.tcl $(PART_RTL)
$(PART_DIR)/stamps/1_synth.stamp: STAGE_SETTINGS = "PART_RTL=$(PART_RTL)" SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) \
  SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_GATE_MIN_FLOPS=$(SYNTH_GATE_MIN_FLOPS) \
  "SYNTH_DONT_USE=$(SYNTH_DONT_USE)"

$(PART_DIR)/1_synth.v: $(PART_DIR)/stamps/1_synth.stamp
	PART_RTL="$(PART_RTL)" $(PART_RUN) $(YOSYS) -c flow/synth.tcl >$(PART_DIR)/logs/1_synth.log 2>&1 || \
	  { tail -n 30 $(PART_DIR)/logs/1_synth.log; exit 1; }
	@grep -E "^(cells|cell_area)" $(PART_DIR)/reports/1_synth_area.txt

# floorplan: outline, macros, pins and grid
$(PART_DIR)/stamps/2_1_floorplan.stamp: $(PART_DIR)/1_synth.v
$(PART_DIR)/stamps/2_1_floorplan.stamp: STAGE_INPUTS = flow/floorplan.tcl $(PART_LOAD) \
  $(PART_DIR)/1_synth.v $(PART_DIR)/reports/1_synth_area.txt
$(PART_DIR)/stamps/2_1_floorplan.stamp: STAGE_SETTINGS = FLOOR_UTILIZATION=$(FLOOR_UTILIZATION) \
  FLOOR_GROWTH=$(FLOOR_GROWTH) FLOOR_MARGIN_UM=$(FLOOR_MARGIN_UM)

$(PART_DIR)/stamps/2_2_macros.stamp: $(PART_DIR)/2_1_floorplan.odb
$(PART_DIR)/stamps/2_2_macros.stamp: STAGE_INPUTS = flow/macros.tcl $(PART_LOAD) $(PART_DIR)/2_1_floorplan.odb
$(PART_DIR)/stamps/2_2_macros.stamp: STAGE_SETTINGS = FLOOR_MACRO_HALO_UM=$(FLOOR_MACRO_HALO_UM) \
  FLOOR_BUFFER_STRIP_UM=$(FLOOR_BUFFER_STRIP_UM) FLOOR_TAP_DISTANCE_UM=$(FLOOR_TAP_DISTANCE_UM)

$(PART_DIR)/stamps/2_3_pins.stamp: $(PART_DIR)/2_2_macros.odb
$(PART_DIR)/stamps/2_3_pins.stamp: STAGE_INPUTS = flow/pins.tcl $(PART_LOAD) $(PART_DIR)/2_2_macros.odb
$(PART_DIR)/stamps/2_3_pins.stamp: STAGE_SETTINGS = FLOOR_PIN_LAYER=$(FLOOR_PIN_LAYER)

$(PART_DIR)/stamps/2_4_pdn.stamp: $(PART_DIR)/2_3_pins.odb
$(PART_DIR)/stamps/2_4_pdn.stamp: STAGE_INPUTS = flow/pdn.tcl $(PART_LOAD) $(PART_DIR)/2_3_pins.odb
$(PART_DIR)/stamps/2_4_pdn.stamp: STAGE_SETTINGS = PDN_STRAP_PITCH_UM=$(PDN_STRAP_PITCH_UM) \
  PDN_MACRO_HALO_UM=$(PDN_MACRO_HALO_UM)

$(PART_DIR)/2_1_floorplan.odb: $(PART_DIR)/stamps/2_1_floorplan.stamp
$(PART_DIR)/2_2_macros.odb: $(PART_DIR)/stamps/2_2_macros.stamp
$(PART_DIR)/2_3_pins.odb: $(PART_DIR)/stamps/2_3_pins.stamp
$(PART_DIR)/2_4_pdn.odb: $(PART_DIR)/stamps/2_4_pdn.stamp

$(PART_DIR)/2_1_floorplan.odb $(PART_DIR)/2_2_macros.odb $(PART_DIR)/2_3_pins.odb $(PART_DIR)/2_4_pdn.odb:
	$(call part_openroad,flow/$(word 3,$(subst _, ,$(basename $(notdir $@)))).tcl,$(basename $(notdir $@)))

# placement
$(PART_DIR)/stamps/3_1_scan.stamp: $(PART_DIR)/2_4_pdn.odb
$(PART_DIR)/stamps/3_1_scan.stamp: STAGE_INPUTS = flow/scan_swap.tcl $(PART_LOAD) $(PART_DIR)/2_4_pdn.odb
$(PART_DIR)/stamps/3_1_scan.stamp: STAGE_SETTINGS = PLACE_TIE_GROUP=$(PLACE_TIE_GROUP)

$(PART_DIR)/stamps/3_place.stamp: $(PART_DIR)/3_1_scan.odb
$(PART_DIR)/stamps/3_place.stamp: STAGE_INPUTS = flow/place.tcl $(PART_LOAD) $(PART_SDC) \
  $(PART_DIR)/3_1_scan.odb
$(PART_DIR)/stamps/3_place.stamp: STAGE_SETTINGS = PLACE_DENSITY=$(PLACE_DENSITY) PLACE_SDC=$(PLACE_SDC)

$(PART_DIR)/3_1_scan.odb: $(PART_DIR)/stamps/3_1_scan.stamp
	$(call part_openroad,flow/scan_swap.tcl,3_1_scan)

$(PART_DIR)/3_place.odb: $(PART_DIR)/stamps/3_place.stamp
	$(call part_openroad,flow/place.tcl,3_place)
	@grep -E "^(wns|tns|utilization)" $(PART_DIR)/reports/3_place_summary.txt

PART_CHECK_STAMPS := $(foreach mode,$(PLACE_MODES),$(PART_DIR)/stamps/3_check_$(mode).stamp)
$(PART_CHECK_STAMPS): $(PART_DIR)/3_place.odb
$(PART_CHECK_STAMPS): STAGE_INPUTS = flow/check_mode.tcl $(PART_LOAD) $(PART_SDC) $(PART_DIR)/3_place.odb

$(PART_DIR)/reports/3_check_%.txt: $(PART_DIR)/stamps/3_check_%.stamp
	MODE=$* $(call part_openroad,flow/check_mode.tcl,3_check_$*)

$(PART_DIR)/stamps/3_image.stamp: $(PART_DIR)/3_place.odb
$(PART_DIR)/stamps/3_image.stamp: STAGE_INPUTS = flow/image.py $(PART_DIR)/reports/3_place_boxes.txt

$(PART_DIR)/reports/3_place.png: $(PART_DIR)/stamps/3_image.stamp
	$(PART_RUN) $(KLAYOUT) -zz -r flow/image.py -rd boxes=$(PART_DIR)/reports/3_place_boxes.txt -rd png=$@ \
	  >$(PART_DIR)/logs/3_image.log 2>&1 || { cat $(PART_DIR)/logs/3_image.log; exit 1; }

part-clean:
	rm -rf $(PART_DIR)

# top level

include flow/pni_top.mk

# the project's own checks of the final databases
include flow/checks_layout.mk
include flow/checks_sim.mk
include flow/checks_timing.mk
include flow/checks_status.mk

# hand-off sets of both levels, from their final databases
include flow/handoff.mk

# wire resistance and capacitance fitted to extraction, one file a level
include flow/wire_rc.mk

# bump feed points for the top's drop analysis, from its power grid
TOP_BUMPS := signoff/pni_top.power.toml
.PHONY: top-bumps signoff
top-bumps: $(TOP_DIR)/2_4_pdn.odb
	BUMP_ODB=$(TOP_DIR)/2_4_pdn.odb BUMP_OUT=$(TOP_BUMPS) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/gen_bumps.tcl

# both levels to GDS, the sign-off command on each, then the project's checks
signoff:
	scripts/signoff_all.sh

# the test command of CI
check:
	scripts/check_all.sh
