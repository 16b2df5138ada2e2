# Lockstep runs against the reference RTL

# Reference: the 1.3 function with the 384-cycle start-up window, before any change for timing
LOCKSTEP_REF := 6ffb781
LOCKSTEP_BUILD := $(BUILD)/lockstep
LOCKSTEP_JOBS ?= 3
LOCKSTEP_CHECKER := tb/lockstep/pianola_gse_lockstep.sv

# Let the runs reach their verdict, because the simulator stops at the first $error by default
LOCKSTEP_PLUSARGS := +verilator+error+limit+1000000

# Rename the reference and build the bench with both designs
# Arguments: build folder, current RTL files.
define lockstep_build
	@python3 scripts/lockstep_rename.py --commit $(LOCKSTEP_REF) --suffix _ref --out $(1)/ref
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory bench-build TB_BUILD=$(1) TB_BUILD_JOBS=$(LOCKSTEP_JOBS) \
	  TB_RTL="$(2) $$(tr '\n' ' ' < $(1)/ref/files.f)" TB_GUARD="$(TB_GUARD) $(LOCKSTEP_CHECKER)" || exit 1; \
	echo "lockstep: build in $(1) up to date after $$(( $$(date +%s) - start )) s"
endef

.PHONY: lockstep lockstep-build lockstep-bad

lockstep-build:
	$(call lockstep_build,$(LOCKSTEP_BUILD),$(TB_RTL))

# Run every bench run at every period with both designs
lockstep: lockstep-build
	@scripts/lockstep_runs.sh $(LOCKSTEP_BUILD)/verilator/V$(TB_TOP) $(LOCKSTEP_BUILD) "$(TB_RUNS)" "$(TB_PERIODS)" \
	  $(LOCKSTEP_PLUSARGS)

# Show a run failing when reg_ack and reg_rdata of the current RTL leave one cycle late
LOCKSTEP_BAD := $(BUILD)/lockstep_bad
LOCKSTEP_BAD_PATCH := tb/lockstep/reg_ack_late.patch
LOCKSTEP_BAD_RUN := basic
LOCKSTEP_BAD_MISMATCH := lockstep mismatch in cycle [0-9]* at [0-9.]* ns: reg_ack current 0, reference 1

lockstep-bad:
	@mkdir -p $(LOCKSTEP_BAD)/rtl
	@patch -s -F 0 -r - --no-backup-if-mismatch -o - rtl/gse_regs.sv < $(LOCKSTEP_BAD_PATCH) \
	  > $(LOCKSTEP_BAD)/rtl/gse_regs.sv || { echo "lockstep-bad: the patch no longer applies to rtl/gse_regs.sv"; exit 1; }
	$(call lockstep_build,$(LOCKSTEP_BAD),$(subst rtl/gse_regs.sv,$(LOCKSTEP_BAD)/rtl/gse_regs.sv,$(TB_RTL)))
	@if scripts/lockstep_runs.sh $(LOCKSTEP_BAD)/verilator/V$(TB_TOP) $(LOCKSTEP_BAD) $(LOCKSTEP_BAD_RUN) 1.00 \
	  $(LOCKSTEP_PLUSARGS) > $(LOCKSTEP_BAD)/check.log 2>&1; then \
	  cat $(LOCKSTEP_BAD)/check.log; echo "lockstep-bad: the run passed with reg_ack one cycle late"; exit 1; \
	elif ! grep -q '$(LOCKSTEP_BAD_MISMATCH)' $(LOCKSTEP_BAD)/$(LOCKSTEP_BAD_RUN).1.00.log; then \
	  cat $(LOCKSTEP_BAD)/check.log; echo "lockstep-bad: the run failed, but not on a reg_ack mismatch"; exit 1; \
	else cat $(LOCKSTEP_BAD)/check.log; echo "lockstep-bad: the run failed as it must"; fi
