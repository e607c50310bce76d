# hand-off sets for the chip team, one folder a level

HANDOFF_DIR := build/handoff
HANDOFF_MODES := func shift capture mbist

.PHONY: handoff handoff-part handoff-top

handoff: handoff-part handoff-top

# The view targets are made with both final databases taken as they stand.
# Without -o a final database that make finds out of date would start its
# level's whole flow again.
HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
  -o $(PART_DIR)/final.odb -o $(TOP_DIR)/final.odb

# source and name in the set
HANDOFF_PART = $(PART_DIR)/final.v:$(PART).v $(PART_DIR)/final.spef:$(PART).spef \
  $(PART_DIR)/final.def:$(PART).def $(PART_DIR)/final.gds:$(PART).gds $(PART_VIEWS)/$(PART).lef:$(PART).lef \
  $(foreach corner,$(PART_VIEW_CORNERS),$(PART_VIEWS)/$(PART)_$(corner).lib:$(PART)_$(corner).lib) \
  $(foreach sdc,$(HANDOFF_MODES) common,flow/sdc/$(PART)_$(sdc).sdc:$(PART)_$(sdc).sdc)

HANDOFF_TOP = $(TOP_VIEWS)/$(TOP).v:$(TOP).v $(TOP_VIEWS)/$(TOP).spef:$(TOP).spef \
  $(TOP_DIR)/final.def:$(TOP).def $(TOP_DIR)/final.gds:$(TOP).gds $(TOP_VIEWS)/$(TOP).lef:$(TOP).lef \
  $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).lib:$(TOP)_$(corner).lib) \
  $(foreach sdc,$(HANDOFF_MODES) common,$(TOP_VIEWS)/$(TOP)_$(sdc).sdc:$(TOP)_$(sdc).sdc)

# LEVEL FILES: every final file must be there before a view is made
define handoff_inputs
@for file in $(2); do \
  [ -s $$file ] || { echo "handoff $(1): missing $$file"; exit 1; }; \
done
endef

# LEVEL PAIRS: a fresh folder, the copies and their checksums
define handoff_copy
@rm -rf $(HANDOFF_DIR)/$(1)
@mkdir -p $(HANDOFF_DIR)/$(1)
@for pair in $(2); do \
  source=$${pair%%:*}; name=$${pair##*:}; \
  [ -s $$source ] || { echo "handoff $(1): missing $$source"; exit 1; }; \
  cp $$source $(HANDOFF_DIR)/$(1)/$$name; \
done
@cd $(HANDOFF_DIR)/$(1) && sha256sum $(sort $(foreach pair,$(2),$(lastword $(subst :, ,$(pair))))) >SHA256SUMS
@echo "handoff $(1): $(words $(2)) files and SHA256SUMS in $(HANDOFF_DIR)/$(1)"
endef

handoff-part:
	$(call handoff_inputs,$(PART),$(foreach file,odb v spef def gds,$(PART_DIR)/final.$(file)))
	@$(HANDOFF_MAKE) part-views
	$(call handoff_copy,$(PART),$(HANDOFF_PART))

# the top's timing views read the partition's
handoff-top:
	$(call handoff_inputs,$(TOP),$(foreach file,odb v spef def gds,$(TOP_DIR)/final.$(file)) \
	  $(PART_DIR)/final.odb)
	@$(HANDOFF_MAKE) part-views top-views
	$(call handoff_copy,$(TOP),$(HANDOFF_TOP))
