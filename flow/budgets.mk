# Partition budgets against the flat unit of the sign-off runs: each crossing's share on either
# side of every partition pin, and what the outside asks of the pin, setup at SS and hold at SS and
# FF, in modes func and shift. The budgets are read from the partitions' constraints for the mode;
# other constraints can be named by BUDGETS_phu_slice and BUDGETS_phu_endpoint.
.PHONY: crossing-budgets
crossing-budgets:
	@mkdir -p $(FLAT_DIR) && rm -f $(FLAT_DIR)/crossing_budgets.failed
	@$(call flat_run,crossing_budgets,SS,func)
	@$(call flat_run,crossing_budgets,FF,func)
	@$(call flat_run,crossing_budgets,SS,shift)
	@$(call flat_run,crossing_budgets,FF,shift)
	@test ! -e $(FLAT_DIR)/crossing_budgets.failed
