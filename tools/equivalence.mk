# Equivalence of each level's layout netlist with its RTL
#
#   make equivalence-phu_endpoint                 the routed netlist, else the placed level's
#   make equivalence-phu_endpoint NETLIST=FILE    any netlist of that level
#   make equivalence                            every level

EQCHECK_THREADS := 4
EQCHECK_WALL    := 600
EQUIVALENCE_DIR ?= $(BUILD)/equivalence

# The routed netlist, if there is one. Without it the job writes one from the placed database.
eqcheck_netlist = $(or $(NETLIST),$(wildcard $(BUILD)/$(1)/final.v))

.PHONY: equivalence equivalence-bad
equivalence:
	@failed=0; for level in $(LEVELS); do $(MAKE) --no-print-directory equivalence-$$level || failed=1; done; exit $$failed

equivalence-bad:
	@tests/cases/equivalence_bad.sh phu_endpoint

equivalence-%:
	@$(if $(filter $*,$(LEVELS)),,echo "FAIL equivalence: $* is none of $(LEVELS)"; exit 1;) \
	  VERILOG_FILES="$(RTL_$*)" BLACKBOXES="$(BLACKBOXES_$*)" NETLIST="$(call eqcheck_netlist,$*)" \
	  SYNTH_NETLIST=$(or $(SYNTH_NETLIST),$(BUILD)/$*/synth.v) PLACED_DB=$(BUILD)/$*/placed.odb \
	  EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_WALL=$(EQCHECK_WALL) \
	  tools/eqcheck_job.sh $* $(EQUIVALENCE_DIR)/$*
