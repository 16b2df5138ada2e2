# Power by unit and by kind, from the sign-off's instance file

POWER_RUN ?= build/signoff/$(SIGNOFF_NAME)
POWER_NETLIST ?= $(FINAL_NETLIST)

power-breakdown:
	@mkdir -p $(REPORTS_DIR)
	@set -o pipefail; python3 scripts/power_breakdown.py $(POWER_RUN)/power/instances.tsv $(POWER_NETLIST) \
	  | tee $(REPORTS_DIR)/power_breakdown.rpt

# Show the check failing on an instance file without its power column
power-breakdown-bad:
	@mkdir -p $(CHECKS_DIR)/power_bad
	@cut -f 1-5 $(POWER_RUN)/power/instances.tsv > $(CHECKS_DIR)/power_bad/instances.tsv
	$(call expect_failure,power-breakdown-bad,python3 scripts/power_breakdown.py $(CHECKS_DIR)/power_bad/instances.tsv \
	  $(POWER_NETLIST),$(CHECKS_DIR)/power_bad/check.log,^FAIL  power breakdown,an instance file without its power column)

.PHONY: power-breakdown power-breakdown-bad
