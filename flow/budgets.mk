# Partition budgets against the flat unit of the sign-off runs: each crossing's share on either
# side of every partition pin, setup at SS and hold at SS and FF, in mode func. Budget files other
# than signoff/NAME.toml can be named by BUDGETS_phu_slice and BUDGETS_phu_endpoint.
.PHONY: crossing-budgets
crossing-budgets:
	@mkdir -p $(FLAT_DIR) && rm -f $(FLAT_DIR)/crossing_budgets.failed
	@$(call flat_run,crossing_budgets,SS,func)
	@$(call flat_run,crossing_budgets,FF,func)
	@test ! -e $(FLAT_DIR)/crossing_budgets.failed
