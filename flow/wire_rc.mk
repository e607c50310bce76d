.PHONY: wire-rc wire-rc-part wire-rc-top wire-rc-test wire-rc-test-fault

WIRE_RC_DIR := build/wire_rc
WIRE_RC_MIN_LENGTH_UM := 20
WIRE_RC_KIT_CLOCK_LAYER := M5
# the top's loader routes signals on these layers in every stage
WIRE_RC_TOP_SIGNAL_LAYERS := M2-M7

# routed databases and their extraction, read in place and never built from here
WIRE_RC_PART_ODB ?= $(PART_DIR)/final.odb
WIRE_RC_PART_SPEF ?= $(PART_DIR)/final.spef
WIRE_RC_TOP_ODB ?= $(TOP_DIR)/final.odb
WIRE_RC_TOP_SPEF ?= $(TOP_DIR)/final.spef
WIRE_RC_TOP_PART_LIB ?= $(TOP_PART_LIB)

# the generated files name the run that made each database, so it is given
# on the command line, for example WIRE_RC_TOP_RUN=top-final-12
WIRE_RC_PART_RUN ?=
WIRE_RC_TOP_RUN ?=

# LEVEL ODB SPEF RUN LIBS SDC SIGNAL_LAYERS CLOCK_LAYERS
# the file is copied into flow/ only once the whole session has passed
define wire_rc
@if [ -z "$(4)" ]; then echo "name the run that made $(2) (WIRE_RC_PART_RUN or WIRE_RC_TOP_RUN)"; exit 1; fi
@mkdir -p $(WIRE_RC_DIR)/$(1)
PLATFORM_DIR=$(PLATFORM_DIR) WIRE_RC_LEVEL=$(1) WIRE_RC_ODB=$(2) WIRE_RC_SPEF=$(3) WIRE_RC_RUN=$(4) \
  WIRE_RC_LIBS="$(strip $(5))" WIRE_RC_SDC=$(strip $(6)) \
  WIRE_RC_SIGNAL_LAYERS=$(strip $(7)) WIRE_RC_CLOCK_LAYERS=$(strip $(8)) \
  WIRE_RC_KIT_CLOCK_LAYER=$(WIRE_RC_KIT_CLOCK_LAYER) WIRE_RC_MIN_LENGTH_UM=$(WIRE_RC_MIN_LENGTH_UM) \
  WIRE_RC_WORK=$(WIRE_RC_DIR)/$(1) WIRE_RC_OUT=$(WIRE_RC_DIR)/$(1)/rc_$(1).tcl WIRE_RC_PYTHON=python3 \
  /usr/bin/time -f "$(1): elapsed %e s, peak %M KB" -o $(WIRE_RC_DIR)/$(1)/time.txt \
  $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit scripts/gen_wire_rc.tcl \
  >$(WIRE_RC_DIR)/$(1)/gen.log 2>&1 || { tail -n 30 $(WIRE_RC_DIR)/$(1)/gen.log; exit 1; }
cp $(WIRE_RC_DIR)/$(1)/rc_$(1).tcl flow/rc_$(1).tcl
@cat $(WIRE_RC_DIR)/$(1)/fit.txt $(WIRE_RC_DIR)/$(1)/compare.txt
endef

wire-rc: wire-rc-part wire-rc-top

wire-rc-part:
	$(call wire_rc,$(PART),$(WIRE_RC_PART_ODB),$(WIRE_RC_PART_SPEF),$(WIRE_RC_PART_RUN),\
	  $(PART_SEQ_LIBS) $(PART_LIBS) $(PART_REPAIR_LIBS) $(PART_MACRO_LIBS),$(PLACE_SDC),\
	  $(ROUTE_SIGNAL_LAYERS),$(ROUTE_CLOCK_LAYERS))

wire-rc-top:
	$(call wire_rc,$(TOP),$(WIRE_RC_TOP_ODB),$(WIRE_RC_TOP_SPEF),$(WIRE_RC_TOP_RUN),\
	  $(TOP_SEQ_LIBS) $(TOP_LIBS) $(PART_REPAIR_LIBS) $(WIRE_RC_TOP_PART_LIB),$(TOP_PLACE_SDC),\
	  $(WIRE_RC_TOP_SIGNAL_LAYERS),$(TOP_ROUTE_CLOCK_LAYERS))

# synthetic inputs with planted figures, which the fit must give back
WIRE_RC_CASE := $(WIRE_RC_DIR)/case
wire_rc_case_fit = python3 scripts/gen_wire_rc.py fit --nets $(1)/nets.tsv --extracted $(1)/extracted.spef \
  --place $(1)/place.spef --kit $(PLATFORM_DIR)/setRC.tcl --min-length $(WIRE_RC_MIN_LENGTH_UM) \
  --level case --run case --report $(1)/fit.txt --out $(1)/rc.tcl

wire-rc-test:
	python3 tests/cases/wire_rc_case.py write --out $(WIRE_RC_CASE) --kit $(PLATFORM_DIR)/setRC.tcl
	$(call wire_rc_case_fit,$(WIRE_RC_CASE)) >$(WIRE_RC_CASE)/fit.log
	python3 tests/cases/wire_rc_case.py verify --rc $(WIRE_RC_CASE)/rc.tcl

wire-rc-test-fault:
	@mkdir -p $(CHECKS_DIR)
	python3 tests/cases/wire_rc_case.py write --out $(WIRE_RC_CASE)_unparsed --kit $(PLATFORM_DIR)/setRC.tcl --fault unparsed
	python3 tests/cases/wire_rc_case.py write --out $(WIRE_RC_CASE)_missing --kit $(PLATFORM_DIR)/setRC.tcl --fault missing
	@$(call expect_failure,wire_rc_unparsed,unparsed line,$(call wire_rc_case_fit,$(WIRE_RC_CASE)_unparsed))
	@$(call expect_failure,wire_rc_missing,without extracted parasitics,$(call wire_rc_case_fit,$(WIRE_RC_CASE)_missing))
