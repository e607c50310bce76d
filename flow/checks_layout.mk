CHECKS_DIR := build/checks_layout
CHECKS_THREADS ?= 2
CHECKS_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) -exit

# final databases, read in place and never built from here
CHECKS_PART_ODB ?= $(PART_DIR)/final.odb
CHECKS_TOP_ODB ?= $(TOP_DIR)/final.odb
CHECKS_PART_NETLIST ?= $(PART_DIR)/final.v
CHECKS_TOP_NETLIST ?= $(TOP_DIR)/final.v

# sign-off reports and the simulated MBIST power
IR_PART_REPORT ?= build/signoff/$(PART)/report.json
IR_TOP_REPORT ?= build/signoff/$(TOP)/report.json
IR_MBIST_POWER ?= build/sim/mbist_power.txt

.PHONY: check-floorplan-final check-floorplan-final-fault
.PHONY: check-chains check-chains-fault check-ir-load check-ir-load-fault

# NAME EXPECTED COMMAND: passes only when the command fails and prints the expected line
define expect_failure
if $(3) >$(CHECKS_DIR)/$(1).log 2>&1; then \
  echo "FAIL $(1): the check passed on its planted fault"; exit 1; \
elif grep -q -- '$(2)' $(CHECKS_DIR)/$(1).log; then \
  echo "PASS $(1): the check failed with '$(2)'"; \
else \
  echo "FAIL $(1): the check failed without '$(2)'"; tail -n 15 $(CHECKS_DIR)/$(1).log; exit 1; \
fi
endef

# floorplan
floorplan_check = CHECK_ODB=$(1) CHECK_LEVEL=$(2) CHECK_MK=flow/pni_$(2).mk CHECK_STAGE=final \
  $(CHECKS_OPENROAD) scripts/check_floorplan.tcl

check-floorplan-final:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(call floorplan_check,$(CHECKS_PART_ODB),part) 2>&1 | tee $(CHECKS_DIR)/floorplan_part.txt || status=1; \
	$(call floorplan_check,$(CHECKS_TOP_ODB),top) 2>&1 | tee $(CHECKS_DIR)/floorplan_top.txt || status=1; \
	exit $$status

check-floorplan-final-fault:
	@mkdir -p $(CHECKS_DIR)
	FAULT_ODB_IN=$(CHECKS_PART_ODB) FAULT_ODB_OUT=$(CHECKS_DIR)/floorplan_layer_fault.odb \
	  $(CHECKS_OPENROAD) tests/cases/floorplan_layer_fault.tcl >$(CHECKS_DIR)/floorplan_layer_fault_write.log 2>&1
	FAULT_ODB_IN=$(CHECKS_TOP_ODB) FAULT_ODB_OUT=$(CHECKS_DIR)/floorplan_keepout_fault.odb \
	  $(CHECKS_OPENROAD) tests/cases/floorplan_keepout_fault.tcl >$(CHECKS_DIR)/floorplan_keepout_fault_write.log 2>&1
	@$(call expect_failure,floorplan_layer_fault,FAIL routing_layers: 1 signal nets,\
	  $(call floorplan_check,$(CHECKS_DIR)/floorplan_layer_fault.odb,part))
	@$(call expect_failure,floorplan_keepout_fault,FAIL keepout_shapes: 1 shapes,\
	  $(call floorplan_check,$(CHECKS_DIR)/floorplan_keepout_fault.odb,top))

# scan chains; the top follows its chains through the partition's database
# a partition chain's exit flop stands within this reach of the exit pin
CHAIN_EXIT_REACH_UM := 20
chains_check = CHAIN_ODB=$(1) CHAIN_LEVEL=$(2) CHAIN_PART_ODB=$(3) CHAIN_EXIT_REACH_UM=$(CHAIN_EXIT_REACH_UM) \
  $(CHECKS_OPENROAD) scripts/check_chains.tcl

check-chains:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(call chains_check,$(CHECKS_PART_ODB),part,) 2>&1 | tee $(CHECKS_DIR)/chains_part.txt || status=1; \
	$(call chains_check,$(CHECKS_TOP_ODB),top,$(CHECKS_PART_ODB)) 2>&1 | tee $(CHECKS_DIR)/chains_top.txt || status=1; \
	exit $$status

# the top's own chains are tried on a stitched copy of the placed top, which
# must pass, and on one without its first lockup, which must fail
CHECKS_TOP_PLACED_ODB ?= $(TOP_DIR)/3_place.odb

check-chains-fault:
	@mkdir -p $(CHECKS_DIR)
	FAULT_ODB_IN=$(CHECKS_PART_ODB) FAULT_ODB_OUT=$(CHECKS_DIR)/chains_fault.odb \
	  $(CHECKS_OPENROAD) tests/cases/chains_fault.tcl >$(CHECKS_DIR)/chains_fault_write.log 2>&1
	FAULT_ODB_IN=$(CHECKS_PART_ODB) FAULT_ODB_OUT=$(CHECKS_DIR)/chains_domain_fault.odb \
	  $(CHECKS_OPENROAD) tests/cases/chains_domain_fault.tcl >$(CHECKS_DIR)/chains_domain_fault_write.log 2>&1
	FAULT_ODB_IN=$(CHECKS_TOP_PLACED_ODB) FAULT_ODB_OUT=$(CHECKS_DIR)/chains_top_stitched.odb \
	  $(CHECKS_OPENROAD) tests/cases/chains_top_stitch.tcl >$(CHECKS_DIR)/chains_top_stitched_write.log 2>&1
	FAULT_DROP_LOCKUP=1 FAULT_ODB_IN=$(CHECKS_TOP_PLACED_ODB) FAULT_ODB_OUT=$(CHECKS_DIR)/chains_top_fault.odb \
	  $(CHECKS_OPENROAD) tests/cases/chains_top_stitch.tcl >$(CHECKS_DIR)/chains_top_fault_write.log 2>&1
	FAULT_FAR_EXIT=1 FAULT_ODB_IN=$(CHECKS_TOP_PLACED_ODB) FAULT_ODB_OUT=$(CHECKS_DIR)/chains_exit_fault.odb \
	  $(CHECKS_OPENROAD) tests/cases/chains_top_stitch.tcl >$(CHECKS_DIR)/chains_exit_fault_write.log 2>&1
	@$(call expect_failure,chains_fault,FAIL chain_2: .*no DLLx1 lockup between the last flop,\
	  $(call chains_check,$(CHECKS_DIR)/chains_fault.odb,part,))
	@$(call expect_failure,chains_domain_fault,FAIL chain_.*no DLLx1 lockup from .* fault_clock,\
	  $(call chains_check,$(CHECKS_DIR)/chains_domain_fault.odb,part,))
	@$(call chains_check,$(CHECKS_DIR)/chains_top_stitched.odb,top,$(CHECKS_PART_ODB)) \
	  >$(CHECKS_DIR)/chains_top_stitched.log 2>&1 || \
	  { echo "FAIL chains_top_stitched: the check failed on the stitched top"; \
	    grep FAIL $(CHECKS_DIR)/chains_top_stitched.log | cut -c1-300; exit 1; }
	@echo "PASS chains_top_stitched: the check passed on the stitched top"
	@$(call expect_failure,chains_top_fault,FAIL chain_0: .*no DLLx1 lockup from .* to ,\
	  $(call chains_check,$(CHECKS_DIR)/chains_top_fault.odb,top,$(CHECKS_PART_ODB)))
	@$(call expect_failure,chains_exit_fault,FAIL chain_4: .*not a rising-edge scan flop within,\
	  $(call chains_check,$(CHECKS_DIR)/chains_exit_fault.odb,top,$(CHECKS_PART_ODB)))

# static drop at the load of the specification
ir_check = python3 scripts/ir_load.py --part-report $(1) --top-report $(2) --mbist-power $(3) \
  --part-netlist $(4) --top-netlist $(5)

check-ir-load:
	@mkdir -p $(CHECKS_DIR)
	@$(call ir_check,$(IR_PART_REPORT),$(IR_TOP_REPORT),$(IR_MBIST_POWER),$(CHECKS_PART_NETLIST),$(CHECKS_TOP_NETLIST)) \
	  --part-odb $(CHECKS_PART_ODB) --top-odb $(CHECKS_TOP_ODB) 2>&1 | tee $(CHECKS_DIR)/ir_load.txt

# the same reports pass with a light MBIST load and fail with a heavy one
IR_CASE = tests/cases/ir_part_report.json tests/cases/ir_top_report.json
IR_CASE_NETLISTS = tests/cases/ir_part.v tests/cases/ir_top.v

check-ir-load-fault:
	@mkdir -p $(CHECKS_DIR)
	@$(call ir_check,$(word 1,$(IR_CASE)),$(word 2,$(IR_CASE)),tests/cases/ir_mbist_light.txt,\
	  $(word 1,$(IR_CASE_NETLISTS)),$(word 2,$(IR_CASE_NETLISTS))) >$(CHECKS_DIR)/ir_light.log 2>&1 || \
	  { echo "FAIL ir_light: the check failed on its passing case"; cat $(CHECKS_DIR)/ir_light.log; exit 1; }
	@echo "PASS ir_light: the check passed on its passing case"
	@$(call expect_failure,ir_heavy,FAIL drop/VDD: .* = 4.5,\
	  $(call ir_check,$(word 1,$(IR_CASE)),$(word 2,$(IR_CASE)),tests/cases/ir_mbist_heavy.txt,\
	  $(word 1,$(IR_CASE_NETLISTS)),$(word 2,$(IR_CASE_NETLISTS))))
	@$(call expect_failure,ir_missing,FAIL mbist_power: .* cannot be read,\
	  $(call ir_check,$(word 1,$(IR_CASE)),$(word 2,$(IR_CASE)),$(CHECKS_DIR)/no_mbist_power.txt,\
	  $(word 1,$(IR_CASE_NETLISTS)),$(word 2,$(IR_CASE_NETLISTS))))
