# eyre-phu: synthesis and layout of the three levels
#
#   make synth              every level's netlist
#   make floorplan          every level's floorplan
#   make place              every level placed (partitions first)
#   make place-phu_slice    one level; synth-, floorplan- and place- take any level
#   make grt-phu_slice      global route of the slice with its congestion map
#   make handoff RUN=r10    hand-off views of every routed level, read back, and their manifest

include tools/tools.mk
include tools/scan.mk
include tools/equivalence.mk

SHELL := /bin/bash
BUILD := build

LEVELS     := phu_slice phu_endpoint eyre_phu
PARTITIONS := phu_slice phu_endpoint
TOP        := eyre_phu

# Kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF   := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Libraries of a corner (SS, TT or FF) and Vt; LVT comes first, since the
# first Vt gives the registers
corner_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
LIB_FILES_slow    := $(foreach vt,LVT RVT SLVT,$(call corner_libs,$(vt),SS))
LIB_FILES_typical := $(foreach vt,LVT RVT SLVT,$(call corner_libs,$(vt),TT))
LIB_FILES_fast    := $(foreach vt,LVT RVT SLVT,$(call corner_libs,$(vt),FF))
export LIB_FILES := $(LIB_FILES_slow)
export FAST_LIB_FILES := $(LIB_FILES_fast)

MACROS := fakeram7_64x256 fakeram_256x64
export MACRO_LEF_FILES := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIB_FILES := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Registers are DFFHQN only, which have the scan twins SDFH. Registers of
# RVT and SLVT are kept out, so every register is of the first Vt.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* \
                         DFFASRHQN* DHL* DLL* ICGx*DC* \
                         DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# RTL of each level; the top sees the partitions as blocks
RTL_COMMON           := $(wildcard rtl/common/*.v)
RTL_phu_slice        := $(RTL_COMMON) $(wildcard rtl/slice/*.v)
RTL_phu_endpoint     := $(RTL_COMMON) $(wildcard rtl/endpoint/*.v)
RTL_eyre_phu         := $(RTL_COMMON) $(wildcard rtl/top/*.v) rtl/slice/phu_slice.v rtl/endpoint/phu_endpoint.v
BLACKBOXES_eyre_phu  := $(PARTITIONS)

# The level's functional constraints; a minimal clock until they exist
sdc_file = $(firstword $(wildcard constraints/$(1).func.sdc) $(BUILD)/$(1)/minimal.sdc)

# Every level's constraints source the clock's, so stages depend on both
sdc_deps = $(call sdc_file,$(1)) $(wildcard constraints/phu_clock.sdc)

# A stage runs again when the content of its inputs changes. The stamp
# holds their checksums and is rewritten only when these differ, so its
# date moves only then.
define stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON := flow/lib/load.tcl

# The top reads the partitions' views
FLOORPLAN_DEPS_eyre_phu := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).lef)
PLACE_DEPS_eyre_phu     := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level)_slow.lib)

# The endpoint pads its clock tree to the slice's insertion as its clock
# stage estimates it. The top pads its own to the routed slice's, and
# counts its die ports from the mean clock arrival over every level's
# registers: the partitions' views give both at each corner.
CLOCK_DEPS_phu_endpoint := $(BUILD)/phu_slice/clock_insertion.tcl
PARTITION_CLOCKS        := $(foreach level,$(PARTITIONS),$(foreach corner,slow fast,$(BUILD)/$(level)/$(level)_$(corner)_clock.tcl))
CLOCK_DEPS_eyre_phu     := $(PARTITION_CLOCKS)
ROUTE_DEPS_eyre_phu     := $(PARTITION_CLOCKS)

.PHONY: all synth floorplan place outline clean FORCE
all: place

synth:     $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place:     $(foreach level,$(LEVELS),place-$(level))
outline:   $(BUILD)/outline.tcl

# Environment of a level's steps
level_env = DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) SDC_FILE=$(call sdc_file,$(1))

define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1)
synth-$(1):     $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place-$(1):     $(BUILD)/$(1)/placed.odb

$(BUILD)/$(1)/minimal.sdc:
	@mkdir -p $$(@D)
	@printf '%s\n' \
	  'create_clock -name clk -period 714 [get_ports clk]' \
	  'set_clock_uncertainty -setup 21 [get_clocks clk]' \
	  'set_clock_uncertainty -hold 8 [get_clocks clk]' \
	  'set_input_delay 357 -clock clk [delete_from_list [all_inputs] [get_ports clk]]' \
	  'set_output_delay 357 -clock clk [all_outputs]' \
	  'set_case_analysis 0 [get_ports scan_en]' > $$@

# Synthesis
$(BUILD)/$(1)/synth.md5: $$(RTL_$(1)) $(call sdc_deps,$(1)) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$$(stamp)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.md5
	@echo "synthesis of $(1)"
	@$(call level_env,$(1)) VERILOG_FILES="$$(RTL_$(1))" BLACKBOXES="$$(BLACKBOXES_$(1))" \
	  SYNTH_THREADS=$(SYNTH_THREADS) $$(call run_synthesis,$(BUILD)/$(1)/synth.log)
	@tail -n 12 $(BUILD)/$(1)/synth_results.txt

# Floorplan: outline, macros, pins, taps, grid and the scan flops
$(BUILD)/$(1)/floorplan.md5: $(BUILD)/$(1)/synth.v $(BUILD)/outline.tcl $(call sdc_deps,$(1)) \
    $(FLOW_COMMON) flow/lib/floorplan.tcl flow/lib/pins.tcl flow/lib/scan_swap.tcl \
    flow/lib/partition_grid.tcl flow/lib/top_grid.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl \
    $$(FLOORPLAN_DEPS_$(1)) FORCE
	$$(stamp)

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.md5
	@echo "floorplan of $(1)"
	@$(call level_env,$(1)) $$(call run_layout,$(BUILD)/$(1)/floorplan.log,flow/lib/floorplan.tcl)
	@grep -h '^figure' $(BUILD)/$(1)/floorplan.log

# Placement: global and detailed, timing-driven, with repair of slew and load
$(BUILD)/$(1)/place.md5: $(BUILD)/$(1)/floorplan.def $(call sdc_deps,$(1)) \
    $(FLOW_COMMON) flow/lib/place.tcl flow/lib/scan_stitch.tcl flow/$(1)/setup.tcl \
    $$(wildcard flow/$(1)/place.tcl flow/$(1)/repair.tcl) $$(PLACE_DEPS_$(1)) FORCE
	$$(stamp)

$(BUILD)/$(1)/placed.odb: $(BUILD)/$(1)/place.md5
	@echo "placement of $(1)"
	@$(call level_env,$(1)) $$(call run_layout,$(BUILD)/$(1)/place.log,flow/lib/place.tcl)
	@grep -h '^figure' $(BUILD)/$(1)/place.log

$(BUILD)/$(1)/floorplan.def: $(BUILD)/$(1)/floorplan.odb
$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/placed.odb
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Outline of the die and the partitions, from the partitions' cell area
$(BUILD)/outline.md5: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v) \
    flow/lib/outline.tcl $(foreach level,$(LEVELS),flow/$(level)/setup.tcl) FORCE
	$(stamp)

$(BUILD)/outline.tcl: $(BUILD)/outline.md5
	@echo "outline"
	@RESULTS_DIR=$(BUILD) $(call run_layout,$(BUILD)/outline.log,flow/lib/outline.tcl)
	@grep -v '^\[\|^read\|generated-by' $(BUILD)/outline.log

# Views of a routed partition for the top: abstract and timing at each corner,
# written from the view constraints, which keep the scan paths
view_sdc = constraints/$(1).views.sdc
view_env = DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) SDC_FILE=$(call view_sdc,$(1))

define view_rules
$(BUILD)/$(1)/views.md5: $(BUILD)/$(1)/final.def $(call view_sdc,$(1)) $(call sdc_file,$(1)) \
    constraints/phu_clock.sdc $(FLOW_COMMON) flow/lib/views.tcl flow/lib/pins.tcl FORCE
	$$(stamp)

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/views.md5
	@echo "views of $(1)"
	@$(call view_env,$(1)) CORNER=slow $$(call run_layout,$(BUILD)/$(1)/views.log,flow/lib/views.tcl)
	@$(call view_env,$(1)) CORNER=typical LIB_FILES="$(LIB_FILES_typical)" \
	  $$(call run_layout,$(BUILD)/$(1)/views_typical.log,flow/lib/views.tcl)
	@$(call view_env,$(1)) CORNER=fast LIB_FILES="$(LIB_FILES_fast)" \
	  $$(call run_layout,$(BUILD)/$(1)/views_fast.log,flow/lib/views.tcl)

$(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/$(1)_typical.lib $(BUILD)/$(1)/$(1)_fast.lib: $(BUILD)/$(1)/$(1).lef
$(BUILD)/$(1)/$(1)_slow_clock.tcl $(BUILD)/$(1)/$(1)_fast_clock.tcl: $(BUILD)/$(1)/$(1).lef
endef

$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))

# Global route of the slice, with its congestion map and pictures
.PHONY: grt-phu_slice
grt-phu_slice: $(BUILD)/phu_slice/congestion.png

$(BUILD)/phu_slice/grt.md5: $(BUILD)/phu_slice/placed.def $(FLOW_COMMON) flow/lib/global_route.tcl \
    flow/phu_slice/setup.tcl FORCE
	$(stamp)

$(BUILD)/phu_slice/global_route.odb: $(BUILD)/phu_slice/grt.md5
	@echo "global route of phu_slice"
	@$(call level_env,phu_slice) $(call run_layout,$(BUILD)/phu_slice/global_route.log,flow/lib/global_route.tcl)
	@grep -h '^figure' $(BUILD)/phu_slice/global_route.log

$(BUILD)/phu_slice/congestion.png: $(BUILD)/phu_slice/global_route.odb flow/lib/picture.tcl
	@$(call level_env,phu_slice) $(call run_picture,$(BUILD)/phu_slice/picture.log,flow/lib/picture.tcl)

clean:
	rm -rf $(BUILD)/phu_slice $(BUILD)/phu_endpoint $(BUILD)/eyre_phu $(BUILD)/outline.*

# Scan: each level's stitched netlist and its shift test. Placement writes
# the chain report, since it stitches the chains.
.PHONY: scan scan-broken
scan: $(foreach level,$(LEVELS),scan-$(level))
scan-broken: $(BUILD)/phu_endpoint/scan_netlist.v $(BUILD)/phu_endpoint/scan_chains.rpt
	@SIMULATOR="$(SCAN_SIMULATOR)" tests/cases/scan_broken_chain.sh phu_endpoint

SCAN_PARTITIONS_phu_slice    :=
SCAN_PARTITIONS_phu_endpoint :=
SCAN_PARTITIONS_eyre_phu     := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/scan_netlist.v)

define scan_rules
.PHONY: scan-$(1)
scan-$(1): $(BUILD)/$(1)/scan_shift.txt

# Placement writes the chain report, and the clock stage writes it again
# once it has ordered the chains for the last time
$(BUILD)/$(1)/scan_chains.rpt: $(BUILD)/$(1)/cts.odb

$(BUILD)/$(1)/scan_netlist.v: $(BUILD)/$(1)/cts.odb scripts/scan_netlist.tcl
	@$(call level_env,$(1)) $$(call run_layout,$(BUILD)/$(1)/scan_netlist.log,scripts/scan_netlist.tcl)

$(BUILD)/$(1)/scan_shift.txt: $(BUILD)/$(1)/scan_netlist.v $(BUILD)/$(1)/scan_chains.rpt $$(SCAN_PARTITIONS_$(1)) \
    scripts/scan_shift_sim.sh tests/scan_shift_tb.sv tools/scan.mk
	@echo "scan shift of $(1)"
	@SIMULATOR="$(SCAN_SIMULATOR)" scripts/scan_shift_sim.sh $(1) $(BUILD)/$(1)/scan_netlist.v \
	  $(BUILD)/$(1)/scan_chains.rpt $(BUILD)/$(1)/scan_shift $$(SCAN_PARTITIONS_$(1)) > $$@.new; \
	  status=$$$$?; cat $$@.new; [ $$$$status -eq 0 ] && mv $$@.new $$@
endef

$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

# Floorplan and scan targets of a placed level: LEVEL and DEF from the caller
.PHONY: check-floorplan
check-floorplan:
	@BLOCK_LEFS="$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).lef)" \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# Threshold flavours and hold buffers of a placed level, or of the unit
# with LEVEL=all and the three DEFs
.PHONY: check-vt-share check-hold-buffers
check-vt-share:
	@BLOCK_LEFS="$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).lef)" \
	  openroad -no_init -exit -threads 1 scripts/check_vt_share.tcl

check-hold-buffers:
	@BLOCK_LEFS="$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).lef)" \
	  openroad -no_init -exit -threads 1 scripts/check_hold_buffers.tcl

# Clock tree, routing and GDS of a level. These stages are not part of CI
# yet: no level routes on its own layers so far (run r05).
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_BLOCKS_eyre_phu := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final.gds)
MERGE     := QT_QPA_PLATFORM=offscreen klayout -b -r
run_merge = $(MERGE) $(2) $(3) > $(1) 2>&1 || $(call show_tail,$(1))

# The top's route ends in an ECO, which reads the router's layout as
# route.odb, route.def and route.spef and writes the final files
ECO_eyre_phu := flow/eyre_phu/eco.tcl flow/eyre_phu/tap_arrivals.tcl flow/eyre_phu/grid_eco.tcl flow/eyre_phu/budget_eco.tcl \
                flow/eyre_phu/scan_eco.tcl tools/hooks/eco.tcl

define finish_rules
.PHONY: cts-$(1) route-$(1) gds-$(1) netlist-$(1)
cts-$(1):   $(BUILD)/$(1)/cts.odb
route-$(1): $(BUILD)/$(1)/final.def
gds-$(1):   $(BUILD)/$(1)/final.gds

$(BUILD)/$(1)/cts.md5: $(BUILD)/$(1)/placed.def $(call sdc_deps,$(1)) $(FLOW_COMMON) flow/lib/clock.tcl \
    flow/lib/htree.tcl flow/lib/scan_reorder.tcl flow/lib/scan_enable_tree.tcl flow/$(1)/setup.tcl $$(wildcard flow/$(1)/clock.tcl) \
    $$(CLOCK_DEPS_$(1)) FORCE
	$$(stamp)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.md5
	@echo "clock tree of $(1)"
	@$(call level_env,$(1)) $$(call run_layout,$(BUILD)/$(1)/clock.log,flow/lib/clock.tcl)
	@grep -h '^figure' $(BUILD)/$(1)/clock.log

$(BUILD)/$(1)/cts.def $(BUILD)/$(1)/clock_insertion.tcl: $(BUILD)/$(1)/cts.odb

$(BUILD)/$(1)/route.md5: $(BUILD)/$(1)/cts.def $(call sdc_deps,$(1)) $(FLOW_COMMON) flow/lib/route.tcl flow/lib/eco.tcl $(LAYOUT_HOOKS) \
    flow/$(1)/setup.tcl $$(wildcard flow/$(1)/route.tcl) $$(ROUTE_DEPS_$(1)) FORCE
	$$(stamp)

$(BUILD)/$(1)/$(if $(ECO_$(1)),route.def,final.def): $(BUILD)/$(1)/route.md5
	@echo "route of $(1)"
	@$(call level_env,$(1)) $$(call run_layout,$(BUILD)/$(1)/route.log,flow/lib/route.tcl)
	@grep -h '^figure' $(BUILD)/$(1)/route.log
	$(if $(ECO_$(1)),@cd $(BUILD)/$(1) && mv routed.odb route.odb && mv final.def route.def && mv final.spef route.spef)

$(BUILD)/$(1)/routed.odb $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final.def

# Netlist of the routed level
netlist-$(1): $(BUILD)/$(1)/final.v

$(BUILD)/$(1)/netlist.md5: $(BUILD)/$(1)/final.def $(FLOW_COMMON) flow/lib/netlist.tcl FORCE
	$$(stamp)

$(BUILD)/$(1)/final.v: $(BUILD)/$(1)/netlist.md5
	@$(call level_env,$(1)) $$(call run_layout,$(BUILD)/$(1)/netlist.log,flow/lib/netlist.tcl)

$(BUILD)/$(1)/gds.md5: $(BUILD)/$(1)/final.def scripts/gds_merge.py $$(GDS_BLOCKS_$(1)) FORCE
	$$(stamp)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.md5
	@echo "gds of $(1)"
	@$$(call run_merge,$(BUILD)/$(1)/gds.log,scripts/gds_merge.py,-rd def=$(BUILD)/$(1)/final.def -rd gds=$$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES) \
	  $$(foreach level,$$(BLACKBOXES_$(1)),$(abspath $(BUILD))/$$(level)/$$(level).lef)" \
	  -rd cells="$(CELL_GDS)" -rd blocks="$$(abspath $$(GDS_BLOCKS_$(1)))" -rd empty='fakeram.*')
	@grep -h '^figure' $(BUILD)/$(1)/gds.log
endef

$(foreach level,$(LEVELS),$(eval $(call finish_rules,$(level))))

# Tap ECO of the top: delay cells ahead of the H-tree's early taps until the
# six taps arrive together at SS and FF, measured on the open extractor's
# parasitics in a session of their own. The routing check reads the last
# routed figures of route.log, so the ECO's figures go there too.
TAP_MEASURE := openroad -no_init -no_splash -exit -threads 4

$(BUILD)/$(TOP)/eco.md5: $(BUILD)/$(TOP)/route.def $(call sdc_deps,$(TOP)) $(FLOW_COMMON) flow/lib/htree.tcl \
    flow/$(TOP)/setup.tcl flow/$(TOP)/route.tcl $(ECO_$(TOP)) \
    $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level)_fast.lib) $(PARTITION_CLOCKS) FORCE
	$(stamp)

$(BUILD)/$(TOP)/final.def: $(BUILD)/$(TOP)/eco.md5
	@echo "tap ECO of $(TOP)"
	@$(call level_env,$(TOP)) FAST_LIB_FILES="$(LIB_FILES_fast)" TAP_MEASURE="$(TAP_MEASURE)" \
	  $(call run_layout,$(BUILD)/$(TOP)/eco.log,flow/$(TOP)/eco.tcl)
	@grep -h '^figure' $(BUILD)/$(TOP)/eco.log | tee -a $(BUILD)/$(TOP)/route.log

# Routing of a level: unrouted nets, the router's DRC report and the routed slack
define route_check_rule
.PHONY: check-route-$(1)
check-route-$(1):
	@LEVEL=$(1) DIR=$(BUILD)/$(1) BLOCK_LEFS="$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).lef)" \
	  openroad -no_init -exit -threads 1 scripts/check_route.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call route_check_rule,$(level))))

# Line and branch coverage of the top testbench at each level
.PHONY: coverage
coverage:
	@scripts/coverage.sh

# Flat timing and clock checks of the unit, on the whole sign-off run of every level. Each check
# runs the timer once for each corner and mode, prints its figures and PASS and FAIL lines, keeps each
# run's log in FLAT_DIR and fails on any miss:
#
#   make flat-timing        setup at SS, hold at SS and FF, modes func and shift
#   make clock-targets      tap arrivals, skew at the flops and insertion, func at SS and FF
#   make clock-slew         clock tree slew against the constraints' limit, every corner and mode
#   make flat-check CHECK=flat_timing CORNER=FF MODE=func    one run
OUT_phu_slice    ?= $(BUILD)/signoff/phu_slice
OUT_phu_endpoint ?= $(BUILD)/signoff/phu_endpoint
OUT_eyre_phu     ?= $(BUILD)/signoff/eyre_phu
FLAT_DIR         ?= $(BUILD)/flat

flat_libs_SS = $(LIB_FILES_slow)
flat_libs_TT = $(LIB_FILES_typical)
flat_libs_FF = $(LIB_FILES_fast)
flat_env = OUT_phu_slice=$(OUT_phu_slice) OUT_phu_endpoint=$(OUT_phu_endpoint) OUT_eyre_phu=$(OUT_eyre_phu) \
  FLAT_DIR=$(FLAT_DIR) CORNER=$(1) MODE=$(2) LIB_FILES="$(flat_libs_$(1))"

# One run of a check at a corner and mode. A run that ends without its verdict line
# has crashed, and counts as a miss.
flat_run = $(call flat_env,$(2),$(3)) $(LAYOUT) scripts/$(1).tcl > $(FLAT_DIR)/$(1)_$(3)_$(2).log 2>&1 \
  || touch $(FLAT_DIR)/$(1).failed; \
  grep -h -e '^figure' -e '^PASS' -e '^FAIL' $(FLAT_DIR)/$(1)_$(3)_$(2).log; \
  grep -q -e ' PASS$$' -e ' FAIL [0-9]* items$$' $(FLAT_DIR)/$(1)_$(3)_$(2).log \
  || { touch $(FLAT_DIR)/$(1).failed; echo "FAIL $(1): the $(3) $(2) run ended early, see $(FLAT_DIR)/$(1)_$(3)_$(2).log"; }

.PHONY: flat-timing clock-targets clock-slew flat-check
flat-timing:
	@mkdir -p $(FLAT_DIR) && rm -f $(FLAT_DIR)/flat_timing.failed
	@$(call flat_run,flat_timing,SS,func)
	@$(call flat_run,flat_timing,FF,func)
	@$(call flat_run,flat_timing,SS,shift)
	@$(call flat_run,flat_timing,FF,shift)
	@test ! -e $(FLAT_DIR)/flat_timing.failed

clock-targets:
	@mkdir -p $(FLAT_DIR) && rm -f $(FLAT_DIR)/clock_targets.failed
	@$(call flat_run,clock_targets,SS,func)
	@$(call flat_run,clock_targets,FF,func)
	@test ! -e $(FLAT_DIR)/clock_targets.failed

clock-slew:
	@mkdir -p $(FLAT_DIR) && rm -f $(FLAT_DIR)/clock_slew.failed
	@$(call flat_run,clock_slew,SS,func)
	@$(call flat_run,clock_slew,TT,func)
	@$(call flat_run,clock_slew,FF,func)
	@$(call flat_run,clock_slew,SS,shift)
	@$(call flat_run,clock_slew,TT,shift)
	@$(call flat_run,clock_slew,FF,shift)
	@test ! -e $(FLAT_DIR)/clock_slew.failed

flat-check:
	@mkdir -p $(FLAT_DIR)
	@$(call flat_env,$(CORNER),$(MODE)) $(LAYOUT) scripts/$(CHECK).tcl

# Inputs for the checks' own tests, from the placed levels. They are written afresh each time, so
# that no test waits for the flow.
FLAT_TEST_INPUTS = $(FLAT_DIR)/test_inputs

.PHONY: flat-test-inputs
flat-test-inputs:
	@mkdir -p $(FLAT_TEST_INPUTS)
	@$(foreach level,$(LEVELS),$(call level_env,$(level)) OUT=$(FLAT_TEST_INPUTS)/$(level) \
	  $(call run_layout,$(FLAT_TEST_INPUTS)/$(level).log,tests/cases/flat_timing_bad_inputs.tcl) &&) true

include flow/budgets.mk

# Every level from a clean checkout to GDS, its whole sign-off run recorded in runs/signoff.csv, one level at a
# time, and the checks across the levels
SIGNOFF_JOBS := 4
.PHONY: signoff
signoff:
	@$(MAKE) --no-print-directory $(foreach level,$(LEVELS),gds-$(level) netlist-$(level))
	@status=0; \
	  for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml --out $(BUILD)/signoff/$$level -j $(SIGNOFF_JOBS) --record || status=1; \
	  done; \
	  $(MAKE) --no-print-directory -k flat-timing clock-targets clock-slew crossing-budgets || status=1; \
	  exit $$status

# Landing checks, as CI runs them
.PHONY: ci
ci:
	@scripts/ci.sh

# Any layout script on one level's settings, for reports by hand:
# make script LEVEL=eyre_phu SCRIPT=my_report.tcl
.PHONY: script
script:
	@$(call level_env,$(LEVEL)) $(LAYOUT) $(SCRIPT)

include flow/handoff.mk
