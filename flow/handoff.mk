# Hand-off views of every level from its routed database, each read back once
#
#   make handoff RUN=r10                          views, read-backs and manifest.json in $(BUILD)/handoff
#   make handoff-check LEVEL=phu_slice CHECK=fast one read-back of views already written; CHECK is
#                                                 timing, physical, gds or a corner

HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
RUN             ?= $(notdir $(realpath $(BUILD)))
HANDOFF_COMMIT   = $(shell git rev-parse HEAD)$(shell git diff --quiet HEAD -- || echo -dirty)
HANDOFF_TIMEOUT := timeout 1800
GDS_READER      := QT_QPA_PLATFORM=offscreen timeout 600 klayout -b -r

# The routed level's own files. The views depend on a stamp of their size and
# date rather than on the files, so that a hand-off never starts the flow's
# earlier stages.
handoff_sources = $(BUILD)/$(1)/routed.odb $(BUILD)/$(1)/final.spef $(BUILD)/$(1)/final.gds $(BUILD)/outline.tcl

# Views of a level, and the partitions' views that it reads at a corner
handoff_views = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) \
  $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_physical.v $(HANDOFF)/$(1)/$(1).spef \
  $(HANDOFF)/$(1)/$(1).func.sdc $(HANDOFF)/$(1)/$(1).shift.sdc
handoff_blocks = $(foreach block,$(BLACKBOXES_$(1)),$(HANDOFF)/$(block)/$(block).lef $(HANDOFF)/$(block)/$(block)_$(2).lib)

# A level's session at a corner
handoff_env = DESIGN_NAME=$(1) HANDOFF_DIR=$(HANDOFF) CORNER=$(2) LIB_FILES="$(LIB_FILES_$(2))" \
  LEVEL_PARTITIONS="$(BLACKBOXES_$(1))" DATABASE=$(BUILD)/$(1)/routed.odb

# The partitions' abstract and timing come from the flow's own script. It
# opens their cover over the clock pin inside the outline, which the top,
# with its clock pin on the south edge, does not have.
handoff_view_script = $(if $(filter $(1),$(PARTITIONS)),flow/lib/views.tcl,flow/lib/handoff_top_views.tcl)

# The partitions' views are written from their view constraints, as in the
# flow, so that they keep the scan paths
handoff_view_sdc = $(if $(filter $(1),$(PARTITIONS)),$(call view_sdc,$(1)),constraints/$(1).func.sdc)

# One read-back: its name, the views it reads and its command. The session
# prints a PASS or FAIL line for each view. Where it stops early, every view
# still without a line fails, and the recipe goes on, so that the manifest
# can say so.
handoff_check = mkdir -p $(HANDOFF)/checks $(HANDOFF)/logs $(HANDOFF)/work; \
  $(3) > $(HANDOFF)/logs/$(1).log 2>&1; status=$$?; \
  grep -h -e '^PASS ' -e '^FAIL ' $(HANDOFF)/logs/$(1).log > $(HANDOFF)/checks/$(1).txt; \
  if [ $$status -ne 0 ]; then \
    for view in $(2); do \
      grep -q "^[A-Z]* $$view: " $(HANDOFF)/checks/$(1).txt \
        || echo "FAIL $$view: the read-back stopped with status $$status, see logs/$(1).log" >> $(HANDOFF)/checks/$(1).txt; \
    done; \
  fi; \
  cat $(HANDOFF)/checks/$(1).txt

# Netlist, parasitics and functional constraints in the timer at the slow corner
handoff_readback_timing = $(call handoff_check,$(1)_timing,$(1)/$(1).v $(1)/$(1).spef $(1)/$(1).func.sdc, \
  $(call handoff_env,$(1),slow) NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1).spef \
  SDC_FILE=$(HANDOFF)/$(1)/$(1).func.sdc PHYSICAL=0 $(HANDOFF_TIMEOUT) $(LAYOUT) scripts/handoff_timing.tcl)

# Netlist with the physical cells and shift constraints at the typical corner
handoff_readback_physical = $(call handoff_check,$(1)_physical,$(1)/$(1)_physical.v $(1)/$(1).shift.sdc, \
  $(call handoff_env,$(1),typical) NETLIST=$(HANDOFF)/$(1)/$(1)_physical.v SPEF= \
  SDC_FILE=$(HANDOFF)/$(1)/$(1).shift.sdc PHYSICAL=1 $(HANDOFF_TIMEOUT) $(LAYOUT) scripts/handoff_timing.tcl)

# Abstract and timing model at a corner, as a block under the level's own constraints
handoff_readback_model = $(call handoff_check,$(1)_$(2),$(1)/$(1).lef $(1)/$(1)_$(2).lib, \
  $(call handoff_env,$(1),$(2)) LEVEL_PARTITIONS= SDC_FILE=constraints/$(1).func.sdc \
  $(HANDOFF_TIMEOUT) $(LAYOUT) scripts/handoff_model.tcl)

handoff_readback_gds = $(call handoff_check,$(1)_gds,$(1)/$(1).gds, \
  $(GDS_READER) scripts/handoff_gds.py -rd gds=$(HANDOFF)/$(1)/$(1).gds -rd lef=$(HANDOFF)/$(1)/$(1).lef \
  -rd level=$(1) -rd view=$(1)/$(1).gds -rd blocks="$(BLACKBOXES_$(1))")

define handoff_rules
$(HANDOFF)/work/$(1).source: FORCE
	@mkdir -p $$(@D)
	@for file in $(call handoff_sources,$(1)); do \
	  [ -s $$$$file ] || { echo "hand-off of $(1): no $$$$file"; exit 1; }; \
	done
	@stat -L -c '%n %s %Y' $(call handoff_sources,$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF)/work/$(1).source
	@mkdir -p $$(@D)
	@cp $(BUILD)/$(1)/final.gds $$@

$(HANDOFF)/$(1)/$(1).spef: $(HANDOFF)/work/$(1).source
	@mkdir -p $$(@D)
	@cp $(BUILD)/$(1)/final.spef $$@

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/$(1)_slow.lib
	@cp $(HANDOFF)/work/slow/$(1)/$(1).lef $$@

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_physical.v &: $(HANDOFF)/work/$(1).source \
    $(call handoff_blocks,$(1),slow) flow/lib/handoff_load.tcl flow/lib/handoff_netlist.tcl
	@echo "hand-off netlists of $(1)"
	@mkdir -p $$(@D) $(HANDOFF)/logs
	@$(call handoff_env,$(1),slow) $$(call run_layout,$(HANDOFF)/logs/$(1)_netlist.log,flow/lib/handoff_netlist.tcl)

$(HANDOFF)/checks/$(1)_timing.txt: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef $(HANDOFF)/$(1)/$(1).func.sdc \
    $(call handoff_blocks,$(1),slow) scripts/handoff_timing.tcl scripts/handoff_readback.tcl flow/lib/handoff_load.tcl
	@$$(call handoff_readback_timing,$(1))

$(HANDOFF)/checks/$(1)_physical.txt: $(HANDOFF)/$(1)/$(1)_physical.v $(HANDOFF)/$(1)/$(1).shift.sdc \
    $(call handoff_blocks,$(1),typical) scripts/handoff_timing.tcl scripts/handoff_readback.tcl flow/lib/handoff_load.tcl
	@$$(call handoff_readback_physical,$(1))

$(HANDOFF)/checks/$(1)_gds.txt: $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef scripts/handoff_gds.py
	@$$(call handoff_readback_gds,$(1))
endef

# Abstract and timing at one corner, each in a session of its own: with
# several corners loaded, the fast view gets the slow delays. The flow's
# script reads the routed level and writes its views in RESULTS_DIR, so each
# corner has a folder of its own that links to the routed level.
define handoff_corner_rules
$(HANDOFF)/$(1)/$(1)_$(2).lib: $(HANDOFF)/work/$(1).source $(call handoff_blocks,$(1),$(2)) \
    $(sort $(call handoff_view_sdc,$(1)) constraints/$(1).func.sdc) constraints/phu_clock.sdc $(FLOW_COMMON) \
    flow/lib/pins.tcl flow/$(1)/setup.tcl \
    flow/lib/handoff_load.tcl $(call handoff_view_script,$(1))
	@echo "hand-off views of $(1) at the $(2) corner"
	@mkdir -p $(HANDOFF)/work/$(2)/$(1) $(HANDOFF)/logs $$(@D)
	@ln -sfn $(abspath $(BUILD))/outline.tcl $(HANDOFF)/work/$(2)/outline.tcl
	@ln -sfn $(abspath $(BUILD))/$(1)/routed.odb $(HANDOFF)/work/$(2)/$(1)/routed.odb
	@ln -sfn $(abspath $(BUILD))/$(1)/final.spef $(HANDOFF)/work/$(2)/$(1)/final.spef
	@$(call handoff_env,$(1),$(2)) RESULTS_DIR=$(HANDOFF)/work/$(2)/$(1) SDC_FILE=$(call handoff_view_sdc,$(1)) \
	  SPEF=$(BUILD)/$(1)/final.spef $$(call run_layout,$(HANDOFF)/logs/$(1)_views_$(2).log,$(call handoff_view_script,$(1)))
	@cp $(HANDOFF)/work/$(2)/$(1)/$(1)_$(2).lib $$@

$(HANDOFF)/checks/$(1)_$(2).txt: $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1)_$(2).lib constraints/$(1).func.sdc \
    scripts/handoff_model.tcl scripts/handoff_readback.tcl flow/lib/handoff_load.tcl
	@$$(call handoff_readback_model,$(1),$(2))
endef

# Constraints of a mode as the layout program writes them after reading
define handoff_mode_rules
$(HANDOFF)/$(1)/$(1).$(2).sdc: $(HANDOFF)/work/$(1).source constraints/$(1).$(2).sdc constraints/phu_clock.sdc \
    $(call handoff_blocks,$(1),slow) flow/lib/handoff_load.tcl flow/lib/handoff_sdc.tcl
	@mkdir -p $$(@D) $(HANDOFF)/logs
	@$(call handoff_env,$(1),slow) SDC_FILE=constraints/$(1).$(2).sdc SPEF=$(BUILD)/$(1)/final.spef SDC_OUT=$$@ \
	  $$(call run_layout,$(HANDOFF)/logs/$(1)_$(2)_sdc.log,flow/lib/handoff_sdc.tcl)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_rules,$(level),$(corner)))))
$(foreach level,$(LEVELS),$(foreach mode,func shift,$(eval $(call handoff_mode_rules,$(level),$(mode)))))

HANDOFF_CHECKS := $(foreach level,$(LEVELS),$(foreach check,timing physical gds $(HANDOFF_CORNERS), \
  $(HANDOFF)/checks/$(level)_$(check).txt))

# The manifest is written even where a view failed, and names it
.PHONY: handoff handoff-views handoff-check
handoff:
	@rm -f $(HANDOFF)/manifest.json $(HANDOFF)/views.failed
	@$(MAKE) --no-print-directory -k handoff-views || { mkdir -p $(HANDOFF) && touch $(HANDOFF)/views.failed; }
	@python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --build $(BUILD) --levels "$(LEVELS)" \
	  --corners "$(HANDOFF_CORNERS)" --extraction rcx_patterns --commit $(HANDOFF_COMMIT) --run "$(RUN)"
	@test ! -e $(HANDOFF)/views.failed

handoff-views: $(foreach level,$(LEVELS),$(call handoff_views,$(level))) $(HANDOFF_CHECKS)

handoff-check:
	@$(call handoff_readback_$(if $(filter $(CHECK),$(HANDOFF_CORNERS)),model,$(CHECK)),$(LEVEL),$(CHECK))
