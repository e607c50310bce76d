.PHONY: check-flat-timing check-clocks check-vt clock-branches
.PHONY: check-flat-timing-fault check-clocks-fault check-vt-fault clock-branches-fault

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

# clk tree by branch on the top's final database, one corner a session
# the sessions run one after another, since each holds the top's database
# (4.3 GB at its peak on run top-final-12); the tables follow from all three,
# and the skew at SS over the top's clk registers and the partitions' pins
# must stay within the limit
CLOCK_BRANCH_DIR ?= $(CHECKS_TIMING_DIR)/branches
CLOCK_BRANCH_ODB ?= $(TOP_DIR)/final.odb
CLOCK_BRANCH_SPEF ?= $(TOP_DIR)/final.spef
CLOCK_BRANCH_SDC ?= flow/sdc/$(TOP)_func.sdc
CLOCK_BRANCH_PART ?= $(PART)
CLOCK_BRANCH_SKEW_LIMIT_PS ?= 50
CLOCK_BRANCH_CORNERS := slow typical fast
CLOCK_BRANCH_LIBS_slow ?= $(call top_view_libs,SS)
CLOCK_BRANCH_LIBS_typical ?= $(call top_view_libs,TT)
CLOCK_BRANCH_LIBS_fast ?= $(call top_view_libs,FF)
CLOCK_BRANCH_PART_LIB_slow ?= $(TOP_PART_LIB)
CLOCK_BRANCH_PART_LIB_typical ?= $(TOP_PART_TYPICAL_LIB)
CLOCK_BRANCH_PART_LIB_fast ?= $(TOP_PART_FAST_LIB)

# CORNER: one session, its result lines kept beside its log. A session that
# stops before its count, or fails without a FAIL line, counts as failed.
define clock_branch_session
status=0; $(TIMING_RUN) env CLOCK_BRANCH_CORNER=$(1) CLOCK_BRANCH_PART=$(CLOCK_BRANCH_PART) \
  CLOCK_BRANCH_LIBS="$(CLOCK_BRANCH_LIBS_$(1))" CLOCK_BRANCH_PART_LIB="$(CLOCK_BRANCH_PART_LIB_$(1))" \
  CLOCK_BRANCH_ODB=$(CLOCK_BRANCH_ODB) CLOCK_BRANCH_SPEF=$(CLOCK_BRANCH_SPEF) CLOCK_BRANCH_SDC=$(CLOCK_BRANCH_SDC) \
  CLOCK_BRANCH_HALO_UM=$(TOP_PART_HALO_UM) CLOCK_BRANCH_BAND_UM=$(TOP_BAND_UM) \
  CLOCK_BRANCH_DATA=$(CLOCK_BRANCH_DIR)/$(1).tsv \
  $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/clock_branches.tcl \
  >$(CLOCK_BRANCH_DIR)/$(1).log 2>&1 || status=$$?; \
grep -E '^(PASS|FAIL|note:)' $(CLOCK_BRANCH_DIR)/$(1).log >$(CLOCK_BRANCH_DIR)/$(1).txt || true; \
if ! grep -qE ' [0-9]+ passed, [0-9]+ failed$$' $(CLOCK_BRANCH_DIR)/$(1).log || \
  { [ $$status -ne 0 ] && ! grep -q '^FAIL' $(CLOCK_BRANCH_DIR)/$(1).txt; }; then \
  echo "FAIL session/$(1): ended with status $$status, see $(CLOCK_BRANCH_DIR)/$(1).log" >>$(CLOCK_BRANCH_DIR)/$(1).txt; \
fi;
endef

clock-branches:
	@mkdir -p $(CLOCK_BRANCH_DIR)
	@rm -f $(foreach corner,$(CLOCK_BRANCH_CORNERS),$(CLOCK_BRANCH_DIR)/$(corner).tsv $(CLOCK_BRANCH_DIR)/$(corner).txt)
	@$(foreach corner,$(CLOCK_BRANCH_CORNERS),$(call clock_branch_session,$(corner)))
	@status=0; python3 scripts/clock_branches.py --dir $(CLOCK_BRANCH_DIR) --corners $(CLOCK_BRANCH_CORNERS) \
	  --limit-ps $(CLOCK_BRANCH_SKEW_LIMIT_PS) >$(CLOCK_BRANCH_DIR)/report.txt 2>&1 || status=$$?; \
	  grep -vE '^(PASS|FAIL)' $(CLOCK_BRANCH_DIR)/report.txt || true; \
	  grep -E '^(PASS|FAIL)' $(CLOCK_BRANCH_DIR)/report.txt >$(CLOCK_BRANCH_DIR)/tables.txt || true; \
	  if ! grep -qE '^(PASS|FAIL) skew/slow' $(CLOCK_BRANCH_DIR)/tables.txt || \
	    { [ $$status -ne 0 ] && ! grep -q '^FAIL' $(CLOCK_BRANCH_DIR)/tables.txt; }; then \
	    echo "FAIL tables: ended with status $$status before the skew, see $(CLOCK_BRANCH_DIR)/report.txt" \
	      >>$(CLOCK_BRANCH_DIR)/tables.txt; \
	  fi
	$(call timing_summary,$(foreach corner,$(CLOCK_BRANCH_CORNERS),$(CLOCK_BRANCH_DIR)/$(corner).txt) \
	  $(CLOCK_BRANCH_DIR)/tables.txt,$@)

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

# a small top built from tests/cases, clean, with its west strip's registers
# behind three more buffers, and with a strip's root net unrouted; the same
# report runs on each, with the case's partition view at every corner
CLOCK_BRANCH_CASES := $(TIMING_FAULTS)/branches
CLOCK_BRANCH_CASE_BUILDS := clean late unrouted

# CASE DATABASE: the report's settings for one case
clock_branch_case = CLOCK_BRANCH_DIR=$(CLOCK_BRANCH_CASES)/$(1) CLOCK_BRANCH_ODB=$(CLOCK_BRANCH_CASES)/$(2).odb \
  CLOCK_BRANCH_SPEF=$(CLOCK_BRANCH_CASES)/$(2).spef CLOCK_BRANCH_SDC=tests/cases/clock_branches.sdc \
  CLOCK_BRANCH_PART=branch_case_part \
  $(foreach corner,$(CLOCK_BRANCH_CORNERS),CLOCK_BRANCH_PART_LIB_$(corner)=tests/cases/clock_branches_part.lib)
CLOCK_BRANCH_REPORT = $(MAKE) --no-print-directory -s -f $(firstword $(MAKEFILE_LIST)) clock-branches

clock-branches-fault:
	@mkdir -p $(CLOCK_BRANCH_CASES)
	@for case in $(CLOCK_BRANCH_CASE_BUILDS); do \
	  fault=; [ $$case = clean ] || fault=tests/cases/clock_branches_$$case.tcl; \
	  CASE_NAME=$$case CASE_FAULT=$$fault CASE_OUT=$(CLOCK_BRANCH_CASES) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OPENROAD) -no_init -no_splash -threads 1 -exit tests/cases/clock_branches_top.tcl \
	    >$(CLOCK_BRANCH_CASES)/$$case.log 2>&1 || { tail -n 20 $(CLOCK_BRANCH_CASES)/$$case.log; exit 1; }; \
	done
	@{ $(call timing_case,branches_clean,,$(CLOCK_BRANCH_REPORT) $(call clock_branch_case,clean,clean)); \
	  $(call timing_case,branches_skew,FAIL skew/slow,$(CLOCK_BRANCH_REPORT) $(call clock_branch_case,late,late)); \
	  $(call timing_case,branches_unrouted,FAIL wire/slow,\
	    $(CLOCK_BRANCH_REPORT) $(call clock_branch_case,unrouted,unrouted)); \
	  $(call timing_case,branches_missing,FAIL inputs/slow,\
	    $(CLOCK_BRANCH_REPORT) $(call clock_branch_case,missing,clean) CLOCK_BRANCH_SPEF=$(CLOCK_BRANCH_CASES)/absent.spef); \
	} >$(TIMING_FAULTS)/branches.txt
	$(call timing_summary,$(TIMING_FAULTS)/branches.txt,$@)

check-vt-fault:
	@mkdir -p $(TIMING_FAULTS)
	@{ $(call timing_case,vt_slvt,FAIL slvt_share,python3 scripts/vt_share.py --top vt_slvt_top \
	    --part vt_slvt_part --top-netlist tests/cases/vt_slvt_top.v --part-netlist tests/cases/vt_slvt_part.v \
	    --macros $(PART_MACROS) --slvt-max-pct $(TIMING_SLVT_MAX_PCT)); \
	} >$(TIMING_FAULTS)/vt.txt
	$(call timing_summary,$(TIMING_FAULTS)/vt.txt,$@)
