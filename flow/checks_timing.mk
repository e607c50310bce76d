.PHONY: check-flat-timing check-clocks check-vt
.PHONY: check-flat-timing-fault check-clocks-fault check-vt-fault

STA ?= sta
CHECKS_TIMING_DIR := build/checks_timing
CHECKS_TIMING_JOBS ?= 2
TIMING_STA = $(STA) -no_init -no_splash -threads 1 -exit
TIMING_RUN = /usr/bin/time -f "$(notdir $@): elapsed %e s, peak %M KB" -a -o $(CHECKS_TIMING_DIR)/times.txt

# kit views by corner with the repair threshold, and the macros' typical view
# at both
TIMING_CORNERS := slow fast
TIMING_LIBS_slow = $(PART_SEQ_LIBS) $(PART_LIBS) $(PART_REPAIR_LIBS)
TIMING_LIBS_fast = $(PART_FAST_LIBS)
TIMING_SLVT_MAX_PCT := 35

# final views of both levels
TIMING_PART_NETLIST ?= $(PART_DIR)/final.v
TIMING_PART_SPEF ?= $(PART_DIR)/final.spef

# TIMING_TOP_STAGE=placed takes the placed top before it is routed, with
# parasitics estimated from placement. Its results are no sign-off.
TIMING_TOP_STAGE ?= final
TIMING_PLACED := $(CHECKS_TIMING_DIR)/placed
TIMING_PLACED_ODB ?= $(TOP_DIR)/3_place.odb
ifeq ($(TIMING_TOP_STAGE),placed)
TIMING_TOP_NETLIST ?= $(TIMING_PLACED)/$(TOP).v
TIMING_TOP_SPEF ?= $(TIMING_PLACED)/$(TOP).spef
TIMING_ESTIMATED := 1
check-flat-timing check-clocks check-vt: $(TIMING_PLACED)/$(TOP).spef
else
TIMING_TOP_NETLIST ?= $(TOP_DIR)/final.v
TIMING_TOP_SPEF ?= $(TOP_DIR)/final.spef
TIMING_ESTIMATED := 0
endif

$(TIMING_PLACED)/$(TOP).spef: FORCE
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) TOP_SEQ_LIBS="$(TOP_SEQ_LIBS)" TOP_LIBS="$(TOP_LIBS)" \
	  PLACED_ODB=$(TIMING_PLACED_ODB) PLACED_NETLIST=$(@D)/$(TOP).v PLACED_SPEF=$@ \
	  $(TIMING_RUN) $(OPENROAD) -no_init -no_splash -threads $(CHECKS_TIMING_JOBS) -exit \
	  tests/cases/timing_placed_top.tcl >$(@D)/write.log 2>&1 || { tail -n 20 $(@D)/write.log; exit 1; }

# MODE CORNER: the environment of one timing session
timing_env = TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_TOP=$(TOP) TIMING_PART=$(PART) \
  TIMING_LIBS="$(TIMING_LIBS_$(2))" TIMING_MACRO_LIBS="$(PART_MACRO_LIBS)" TIMING_MACROS="$(PART_MACROS)" \
  TIMING_TOP_NETLIST=$(TIMING_TOP_NETLIST) TIMING_TOP_SPEF=$(TIMING_TOP_SPEF) \
  TIMING_PART_NETLIST=$(TIMING_PART_NETLIST) TIMING_PART_SPEF=$(TIMING_PART_SPEF) \
  TIMING_ESTIMATED=$(TIMING_ESTIMATED) TIMING_REPORTS=$(@D)

# COMMAND: one session, with its result lines kept in the target. A session
# that stops before its summary line, or fails without a FAIL line, counts as
# failed.
define timing_session
@mkdir -p $(@D)
@status=0; $(TIMING_RUN) env $(1) >$(@:.txt=.log) 2>&1 || status=$$?; \
  grep -E '^(PASS|FAIL|note:|insertion)' $(@:.txt=.log) >$@ || true; \
  if ! grep -qE ' [0-9]+ passed, [0-9]+ failed$$' $(@:.txt=.log) || \
    { [ $$status -ne 0 ] && ! grep -q '^FAIL' $@; }; then \
    echo "FAIL session/$*: ended with status $$status, see $(@:.txt=.log)" >>$@; \
  fi
endef

# FILES NAME: every result line, then the count, where no pass at all fails
define timing_summary
@cat $(1)
@passed=$$(cat $(1) | grep -c '^PASS' || true); failed=$$(cat $(1) | grep -c '^FAIL' || true); \
  echo "$(2): $$passed passed, $$failed failed"; [ "$$failed" -eq 0 ] && [ "$$passed" -gt 0 ]
endef

# TARGETS: the sessions, a few at a time
define timing_sessions
@rm -f $(1)
@$(MAKE) --no-print-directory -s -f $(firstword $(MAKEFILE_LIST)) -j$(CHECKS_TIMING_JOBS) $(1)
endef

# flat timing: one session for each mode and corner
FLAT_RESULTS := $(foreach mode,$(TOP_MODES),$(foreach corner,$(TIMING_CORNERS),\
  $(CHECKS_TIMING_DIR)/flat/$(mode)_$(corner).txt))

$(CHECKS_TIMING_DIR)/flat/%.txt: FORCE
	$(call timing_session,$(call timing_env,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
	  TIMING_SDC=flow/sdc/$(TOP)_$(word 1,$(subst _, ,$*)).sdc $(TIMING_STA) scripts/flat_timing.tcl)

check-flat-timing:
	$(call timing_sessions,$(FLAT_RESULTS))
	$(call timing_summary,$(FLAT_RESULTS),$@)

# clock trees: each level in each mode and corner, the top flat
CLOCK_RESULTS := $(foreach mode,$(PLACE_MODES),$(foreach corner,$(TIMING_CORNERS),\
    $(CHECKS_TIMING_DIR)/clocks/part_$(mode)_$(corner).txt)) \
  $(foreach mode,$(TOP_MODES),$(foreach corner,$(TIMING_CORNERS),\
    $(CHECKS_TIMING_DIR)/clocks/top_$(mode)_$(corner).txt))

$(CHECKS_TIMING_DIR)/clocks/%.txt: FORCE
	$(call timing_session,$(call timing_env,$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*))) \
	  CLOCKS_LEVEL=$(word 1,$(subst _, ,$*)) \
	  TIMING_SDC=flow/sdc/$(if $(filter top_%,$*),$(TOP),$(PART))_$(word 2,$(subst _, ,$*)).sdc \
	  $(TIMING_STA) scripts/clock_report.tcl)

check-clocks:
	$(call timing_sessions,$(CLOCK_RESULTS))
	$(call timing_summary,$(CLOCK_RESULTS),$@)

# threshold mix of the top's own cells and every copy of the partition
check-vt:
	@mkdir -p $(CHECKS_TIMING_DIR)
	@python3 scripts/vt_share.py --top $(TOP) --part $(PART) --top-netlist $(TIMING_TOP_NETLIST) \
	  --part-netlist $(TIMING_PART_NETLIST) --macros $(PART_MACROS) --slvt-max-pct $(TIMING_SLVT_MAX_PCT) \
	  | tee $(CHECKS_TIMING_DIR)/vt_share.txt

# planted faults
# a small top with two copies of a small partition. Its clean case must pass,
# and each planted case must fail with its own line.
TIMING_FAULTS := $(CHECKS_TIMING_DIR)/faults
TIMING_CASE = TIMING_MODE=func TIMING_CORNER=slow TIMING_TOP=timing_top TIMING_PART=timing_part \
  TIMING_LIBS="$(TIMING_LIBS_slow)" TIMING_MACRO_LIBS= TIMING_MACROS= TIMING_ESTIMATED=0 \
  TIMING_TOP_NETLIST=tests/cases/timing_top.v TIMING_PART_NETLIST=tests/cases/timing_part.v \
  TIMING_TOP_SPEF=tests/cases/timing_top.spef TIMING_PART_SPEF=tests/cases/timing_part.spef \
  TIMING_SDC=tests/cases/timing_met.sdc TIMING_REPORTS=$(TIMING_FAULTS)

# NAME EXPECTED COMMAND: a line for the case, where an empty EXPECTED means
# that the command must pass
define timing_case
if $(3) >$(TIMING_FAULTS)/$(1).log 2>&1; then \
  if [ -z "$(2)" ]; then echo "PASS $(1): the clean case passed"; \
  else echo "FAIL $(1): the check passed on its planted fault"; fi; \
elif [ -z "$(2)" ]; then echo "FAIL $(1): the clean case failed, see $(TIMING_FAULTS)/$(1).log"; \
elif grep -q "^$(2)" $(TIMING_FAULTS)/$(1).log; then echo "PASS $(1): failed with '$(2)'"; \
else echo "FAIL $(1): failed without '$(2)', see $(TIMING_FAULTS)/$(1).log"; fi
endef

check-flat-timing-fault:
	@mkdir -p $(TIMING_FAULTS)
	@{ $(call timing_case,flat_clean,,$(TIMING_CASE) $(TIMING_STA) scripts/flat_timing.tcl); \
	  $(call timing_case,flat_setup,FAIL setup/func/slow,\
	    $(TIMING_CASE) TIMING_SDC=tests/cases/timing_setup.sdc $(TIMING_STA) scripts/flat_timing.tcl); \
	  $(call timing_case,flat_annotation,FAIL annotation/func/slow,\
	    $(TIMING_CASE) TIMING_PART_SPEF=tests/cases/timing_part_unannotated.spef $(TIMING_STA) scripts/flat_timing.tcl); \
	  $(call timing_case,flat_missing,FAIL inputs/func/slow,\
	    $(TIMING_CASE) TIMING_TOP_SPEF=$(TIMING_FAULTS)/absent.spef $(TIMING_STA) scripts/flat_timing.tcl); \
	  $(call timing_case,flat_unlinked,FAIL link/func/slow,\
	    $(TIMING_CASE) TIMING_LIBS="$(PART_SEQ_LIBS)" $(TIMING_STA) scripts/flat_timing.tcl); \
	  $(call timing_case,flat_gated,FAIL clocked/func/slow,\
	    $(TIMING_CASE) TIMING_TOP=timing_gated_top TIMING_TOP_NETLIST=tests/cases/timing_gated_top.v \
	    TIMING_TOP_SPEF=tests/cases/timing_gated_top.spef $(TIMING_STA) scripts/flat_timing.tcl); \
	} >$(TIMING_FAULTS)/flat.txt
	$(call timing_summary,$(TIMING_FAULTS)/flat.txt,$@)

check-clocks-fault:
	@mkdir -p $(TIMING_FAULTS)
	@{ $(call timing_case,clocks_clean,,$(TIMING_CASE) CLOCKS_LEVEL=top $(TIMING_STA) scripts/clock_report.tcl); \
	  $(call timing_case,clocks_slew,FAIL slew/clk/top/func/slow,\
	    $(TIMING_CASE) CLOCKS_LEVEL=top TIMING_SDC=tests/cases/clocks_slew_limit.sdc \
	    $(TIMING_STA) scripts/clock_report.tcl); \
	  $(call timing_case,clocks_unlinked,FAIL link/top/func/slow,\
	    $(TIMING_CASE) CLOCKS_LEVEL=top TIMING_LIBS="$(PART_SEQ_LIBS)" $(TIMING_STA) scripts/clock_report.tcl); \
	} >$(TIMING_FAULTS)/clocks.txt
	$(call timing_summary,$(TIMING_FAULTS)/clocks.txt,$@)

check-vt-fault:
	@mkdir -p $(TIMING_FAULTS)
	@{ $(call timing_case,vt_slvt,FAIL slvt_share,python3 scripts/vt_share.py --top vt_slvt_top \
	    --part vt_slvt_part --top-netlist tests/cases/vt_slvt_top.v --part-netlist tests/cases/vt_slvt_part.v \
	    --macros $(PART_MACROS) --slvt-max-pct $(TIMING_SLVT_MAX_PCT)); \
	} >$(TIMING_FAULTS)/vt.txt
	$(call timing_summary,$(TIMING_FAULTS)/vt.txt,$@)
