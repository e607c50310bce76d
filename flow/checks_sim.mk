# gate-level simulation of the final netlists

SIM_DIR := build/sim
SIM_COMMA := ,
SIM_THREADS ?= 3

SIM_PART_NETLIST ?= $(PART_DIR)/final.v
SIM_PART_ODB ?= $(PART_DIR)/final.odb
SIM_PART_SPEF ?= $(PART_DIR)/final.spef
SIM_TOP_NETLIST ?= $(TOP_DIR)/final.v
SIM_TOP_ODB ?= $(TOP_DIR)/final.odb
SIM_TOP_SPEF ?= $(TOP_DIR)/final.spef
SIM_TOP_PART_LIB ?= $(PART_VIEWS)/$(PART)_typical.lib

SIM_MACRO_MODELS := $(foreach macro,$(PART_MACROS),rtl/models/$(macro).sv)

# every threshold that a final netlist may hold, since a late swap can
# bring in cells of a flavour that synthesis did not use
SIM_VT := LVT RVT SLVT
sim_libs = $(foreach vt,$(SIM_VT),$(PART_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(foreach group,$(PART_LIB_GROUPS),$(firstword $(sort $(wildcard $(PART_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib.gz)))))
SIM_CELL_LIBS := $(call sim_libs,SS)

.PHONY: check-scan-shift check-mbist-gates mbist-power
.PHONY: check-scan-shift-planted check-mbist-gates-planted mbist-power-planted

# the netlists and databases are stamp inputs, never prerequisites, so that
# no target here starts a stage of either level's flow
$(SIM_DIR)/stamps/%.stamp: FORCE
	@scripts/stage_stamp.sh $@ $(SIM_INPUTS)

# cell models
# Yosys writes every cell that has a function in the kit's Liberty; the
# clock gates and the physical cells are added for the netlists given
$(SIM_DIR)/stamps/part_cells.stamp: SIM_INPUTS = scripts/scan_shift.py $(SIM_CELL_LIBS) $(SIM_PART_NETLIST)
$(SIM_DIR)/stamps/top_cells.stamp: SIM_INPUTS = scripts/scan_shift.py $(SIM_CELL_LIBS) $(SIM_PART_NETLIST) \
  $(SIM_TOP_NETLIST)

$(SIM_DIR)/part/cells.v: $(SIM_DIR)/stamps/part_cells.stamp
	@mkdir -p $(@D)
	python3 scripts/scan_shift.py models --out $@ --liberty $(SIM_CELL_LIBS) --netlist $(SIM_PART_NETLIST)

$(SIM_DIR)/top/cells.v: $(SIM_DIR)/stamps/top_cells.stamp
	@mkdir -p $(@D)
	python3 scripts/scan_shift.py models --out $@ --liberty $(SIM_CELL_LIBS) \
	  --netlist $(SIM_PART_NETLIST) $(SIM_TOP_NETLIST)

# scan shift
SIM_SCAN = python3 scripts/scan_shift.py run --threads $(SIM_THREADS) --macro-model $(SIM_MACRO_MODELS)

.PHONY: check-scan-shift-part check-scan-shift-top
check-scan-shift: check-scan-shift-part check-scan-shift-top

check-scan-shift-part: $(SIM_DIR)/part/cells.v
	$(SIM_SCAN) --top $(PART) --netlist $(SIM_PART_NETLIST) --cells $< --out $(SIM_DIR)/part/scan

check-scan-shift-top: $(SIM_DIR)/top/cells.v
	$(SIM_SCAN) --top $(TOP) --netlist $(SIM_TOP_NETLIST) --part-netlist $(SIM_PART_NETLIST) --cells $< \
	  --out $(SIM_DIR)/top/scan

# MBIST
# the partition through bist_start and the top through its TAP; each run
# keeps the activity of its test window for the power figures
SIM_MBIST = python3 scripts/mbist_gates.py --macro-model $(SIM_MACRO_MODELS)

$(SIM_DIR)/stamps/part_mbist.stamp: SIM_INPUTS = scripts/mbist_gates.py scripts/mbist_gates.sv scripts/scan_shift.py \
  $(SIM_MACRO_MODELS) $(SIM_PART_NETLIST)
$(SIM_DIR)/stamps/top_mbist.stamp: SIM_INPUTS = scripts/mbist_gates.py scripts/mbist_gates.sv scripts/scan_shift.py \
  $(SIM_MACRO_MODELS) $(SIM_PART_NETLIST) $(SIM_TOP_NETLIST)

$(SIM_DIR)/part/mbist.vcd: $(SIM_DIR)/stamps/part_mbist.stamp $(SIM_DIR)/part/cells.v
	$(SIM_MBIST) --level part --netlist $(SIM_PART_NETLIST) --cells $(SIM_DIR)/part/cells.v \
	  --out $(SIM_DIR)/part/mbist --vcd $@

$(SIM_DIR)/top/mbist.vcd: $(SIM_DIR)/stamps/top_mbist.stamp $(SIM_DIR)/top/cells.v
	$(SIM_MBIST) --level top --netlist $(SIM_PART_NETLIST) $(SIM_TOP_NETLIST) --cells $(SIM_DIR)/top/cells.v \
	  --out $(SIM_DIR)/top/mbist --vcd $@

check-mbist-gates: $(SIM_DIR)/part/mbist.vcd $(SIM_DIR)/top/mbist.vcd
	@grep -h "^MBIST PASS" $(SIM_DIR)/part/mbist/run.log $(SIM_DIR)/top/mbist/run.log

# power during MBIST
# at the power check's corner (TT), with its port drivers and loads and
# each level's own SPEF; macros and partitions are left out, so that each
# figure is the level's own logic
SIM_POWER = POWER_DRIVER=BUFx2_ASAP7_75t_R POWER_LOAD_PF=0.010 \
  $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/mbist_power.tcl

# the macros' and the partition's views with their clocked output arcs
# taken as combinational, as in the power check's own copies of macro
# views; with rising_edge or falling_edge arcs, the activity set on the
# nets that they drive does not hold
SIM_POWER_MACRO_LIBS := $(foreach macro,$(PART_MACROS),$(SIM_DIR)/power/$(macro).lib)
SIM_POWER_LIBS := $(call sim_libs,TT) $(SIM_POWER_MACRO_LIBS)
SIM_POWER_ARCS := sed -E 's/timing_type : (rising|falling)_edge;/timing_type : combinational;/'

$(SIM_DIR)/power/%.lib: $(PART_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	$(SIM_POWER_ARCS) $< >$@

$(SIM_DIR)/power/$(PART).lib: $(SIM_DIR)/stamps/top_power.stamp
	@mkdir -p $(@D)
	$(SIM_POWER_ARCS) $(SIM_TOP_PART_LIB) >$@

$(SIM_DIR)/stamps/part_power.stamp: SIM_INPUTS = scripts/mbist_power.tcl $(SIM_PART_ODB) $(SIM_PART_SPEF)
$(SIM_DIR)/stamps/top_power.stamp: SIM_INPUTS = scripts/mbist_power.tcl $(SIM_TOP_ODB) $(SIM_TOP_SPEF) \
  $(SIM_TOP_PART_LIB)

$(SIM_DIR)/part/power.txt: $(SIM_DIR)/stamps/part_power.stamp $(SIM_DIR)/part/mbist.vcd $(SIM_POWER_MACRO_LIBS)
	POWER_DESIGN=$(PART) POWER_ODB=$(SIM_PART_ODB) POWER_SPEF=$(SIM_PART_SPEF) \
	  POWER_LIBS="$(SIM_POWER_LIBS)" POWER_VCD=$(SIM_DIR)/part/mbist.vcd POWER_SCOPE=mbist_part_tb/dut \
	  POWER_EXCLUDE="fake*" POWER_OUT=$@ $(SIM_POWER) >$(SIM_DIR)/part/power.log 2>&1 || \
	  { grep -v STA-1212 $(SIM_DIR)/part/power.log | tail -n 20; exit 1; }
	@grep "^$(PART):" $(SIM_DIR)/part/power.log

$(SIM_DIR)/top/power.txt: $(SIM_DIR)/stamps/top_power.stamp $(SIM_DIR)/top/mbist.vcd $(SIM_POWER_MACRO_LIBS) \
    $(SIM_DIR)/power/$(PART).lib
	POWER_DESIGN=$(TOP) POWER_ODB=$(SIM_TOP_ODB) POWER_SPEF=$(SIM_TOP_SPEF) \
	  POWER_LIBS="$(SIM_POWER_LIBS) $(SIM_DIR)/power/$(PART).lib" POWER_VCD=$(SIM_DIR)/top/mbist.vcd \
	  POWER_SCOPE=mbist_top_tb/dut POWER_EXCLUDE="fake* $(PART)" POWER_OUT=$@ $(SIM_POWER) \
	  >$(SIM_DIR)/top/power.log 2>&1 || { grep -v STA-1212 $(SIM_DIR)/top/power.log | tail -n 20; exit 1; }
	@grep "^$(TOP):" $(SIM_DIR)/top/power.log

$(SIM_DIR)/mbist_power.txt: $(SIM_DIR)/part/power.txt $(SIM_DIR)/top/power.txt
	cat $^ >$@

mbist-power: $(SIM_DIR)/mbist_power.txt
	@cat $<

# planted faults
# each check must fail on its fault with the line given, or the target fails
SIM_PLANTED := $(SIM_DIR)/planted

# expect LOG LINE: the check before it must have failed and printed LINE
define sim_expect
grep -qF '$(2)' $(1) || { echo "planted fault not reported: $(2)"; cat $(1); exit 1; }; \
echo "planted fault reported: $(2)"
endef

# an open SI and an open clock are found by the trace, a flop whose SE
# sits on a low input only by the shift itself
SIM_PLANT_CHAIN = python3 tests/cases/sim_chain_cut.py --netlist $(SIM_PART_NETLIST) --cells $(SIM_DIR)/part/cells.v \
  --macro-model $(SIM_MACRO_MODELS)

check-scan-shift-planted: $(SIM_DIR)/part/cells.v
	@mkdir -p $(SIM_PLANTED)
	$(SIM_PLANT_CHAIN) --chain 1 --fault cut --out $(SIM_PLANTED)/chain_cut.v
	! $(SIM_SCAN) --top $(PART) --netlist $(SIM_PLANTED)/chain_cut.v --cells $(SIM_DIR)/part/cells.v \
	  --out $(SIM_PLANTED)/chain_cut >$(SIM_PLANTED)/chain_cut.log 2>&1
	@$(call sim_expect,$(SIM_PLANTED)/chain_cut.log,pni_part chain 1: net sim_cut_open has no driver)
	$(SIM_PLANT_CHAIN) --chain 3 --fault clock --out $(SIM_PLANTED)/chain_clock.v
	! $(SIM_SCAN) --top $(PART) --netlist $(SIM_PLANTED)/chain_clock.v --cells $(SIM_DIR)/part/cells.v \
	  --out $(SIM_PLANTED)/chain_clock >$(SIM_PLANTED)/chain_clock.log 2>&1
	@$(call sim_expect,$(SIM_PLANTED)/chain_clock.log,(sim_clock_open) has no driver)
	$(SIM_PLANT_CHAIN) --chain 2 --fault enable --out $(SIM_PLANTED)/chain_enable.v
	! $(SIM_SCAN) --top $(PART) --netlist $(SIM_PLANTED)/chain_enable.v --cells $(SIM_DIR)/part/cells.v \
	  --out $(SIM_PLANTED)/chain_enable >$(SIM_PLANTED)/chain_enable.log 2>&1
	@$(call sim_expect,$(SIM_PLANTED)/chain_enable.log,pni_part chain 2: does not flush)
	@$(call sim_expect,$(SIM_PLANTED)/chain_enable.log,SCAN SHIFT FAIL pni_part: 1 of 4 chains do not flush)

# macro 11 is the single-port memory of partition 5
check-mbist-gates-planted: $(SIM_DIR)/top/cells.v
	@mkdir -p $(SIM_PLANTED)/stuck
	python3 tests/cases/sim_stuck_macro.py --model rtl/models/fakeram7_64x21.sv --macro fakeram7_64x21 \
	  --part-netlist $(SIM_PART_NETLIST) --top-netlist $(SIM_TOP_NETLIST) --instance 'g_part[5].u_part' \
	  --out $(SIM_PLANTED)/stuck
	! $(SIM_MBIST) --level top --netlist $(SIM_PART_NETLIST) $(SIM_PLANTED)/stuck/$(PART)_stuck.v \
	  $(SIM_PLANTED)/stuck/top.v $(SIM_PLANTED)/stuck/fakeram7_64x21_stuck.sv --cells $(SIM_DIR)/top/cells.v \
	  --out $(SIM_PLANTED)/stuck/run >$(SIM_PLANTED)/stuck.log 2>&1
	@$(call sim_expect,$(SIM_PLANTED)/stuck.log,MBIST FAIL pni_top: macro 11 (partition 5$(SIM_COMMA) single-port fakeram7_64x21) reports a failure)
	@if grep "^MBIST FAIL pni_top: macro" $(SIM_PLANTED)/stuck.log | grep -v "macro 11 "; then \
	  echo "planted fault: other macros report a failure too"; exit 1; fi

# a run whose activity leaves out one net (bist_done) must not give a figure
mbist-power-planted: $(SIM_DIR)/part/mbist.vcd $(SIM_POWER_MACRO_LIBS)
	@mkdir -p $(SIM_PLANTED)
	sed '/ bist_done \$$end$$/d' $< >$(SIM_PLANTED)/no_bist_done.vcd
	! POWER_DESIGN=$(PART) POWER_ODB=$(SIM_PART_ODB) POWER_SPEF=$(SIM_PART_SPEF) \
	  POWER_LIBS="$(SIM_POWER_LIBS)" POWER_VCD=$(SIM_PLANTED)/no_bist_done.vcd POWER_SCOPE=mbist_part_tb/dut \
	  POWER_EXCLUDE="fake*" POWER_OUT=$(SIM_PLANTED)/no_bist_done.txt $(SIM_POWER) >$(SIM_PLANTED)/no_bist_done.log 2>&1
	@$(call sim_expect,$(SIM_PLANTED)/no_bist_done.log,pins have no activity from the run)
