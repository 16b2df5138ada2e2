# Hand-off views

VIEW_DIR = $(BUILD)/views
VIEW_WORK = $(VIEW_DIR)/work
VIEW_CORNERS = ss tt ff
view_libraries = $(if $(filter ff,$(1)),$(FAST_LIB_FILES),$(if $(filter tt,$(1)),$(subst _SS_,_TT_,$(LIB_FILES)),$(LIB_FILES)))
view_sdc = $(if $(filter shift,$(1)),$(SHIFT_SDC_FILE),$(SDC_FILE))
VIEW_SCRIPTS = flow/views.tcl flow/timing.tcl

# Drop the port drivers for the timing model
$(VIEW_WORK)/%_model.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@

# Write the timing model, parasitics and constraints for the top, each corner and mode in a session of its own
# With several corners loaded, the fast model would take the slow corner's clock-to-output. The shift
# session reads the functional session's extraction.
define view_rule
$$(VIEW_DIR)/$$(DESIGN)_$(1).lib $$(VIEW_DIR)/$$(DESIGN)_$(1).spef $$(VIEW_DIR)/$$(DESIGN)_func_$(1).sdc \
  $(if $(filter ss,$(1)),$$(VIEW_DIR)/$$(DESIGN).lef $$(VIEW_DIR)/$$(DESIGN).v $$(VIEW_DIR)/$$(DESIGN)_pg.v) &: \
  $$(FINAL_OUT).odb $$(VIEW_SCRIPTS) $$(SDC_FILE) $$(VIEW_WORK)/$$(DESIGN)_func_model.sdc
	@mkdir -p $$(VIEW_DIR) $$(FLOW_DIR)/logs
	$$(call run_stage,views_func_$(1),$$(DESIGN),VIEW_CORNER=$(1) VIEW_MODE=func VIEW_DIR=$$(VIEW_DIR) \
	  VIEW_LIB_FILES="$$(call view_libraries,$(1))" VIEW_SDC_SOURCE=$$(SDC_FILE) \
	  SDC_FILE=$$(VIEW_WORK)/$$(DESIGN)_func_model.sdc $$(PNR_RUN) flow/views.tcl)

$$(VIEW_DIR)/$$(DESIGN)_shift_$(1).sdc: $$(FINAL_OUT).odb $$(VIEW_DIR)/$$(DESIGN)_$(1).spef $$(VIEW_SCRIPTS) $$(SHIFT_SDC_FILE) \
  $$(VIEW_WORK)/$$(DESIGN)_shift_model.sdc
	$$(call run_stage,views_shift_$(1),$$(DESIGN),VIEW_CORNER=$(1) VIEW_MODE=shift VIEW_DIR=$$(VIEW_DIR) \
	  VIEW_LIB_FILES="$$(call view_libraries,$(1))" VIEW_SDC_SOURCE=$$(SHIFT_SDC_FILE) \
	  SDC_FILE=$$(VIEW_WORK)/$$(DESIGN)_shift_model.sdc $$(PNR_RUN) flow/views.tcl)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(corner))))

# Copy the layout as routed
$(VIEW_DIR)/$(DESIGN).odb: $(FINAL_OUT).odb
$(VIEW_DIR)/$(DESIGN).def: $(FINAL_OUT).def
$(VIEW_DIR)/$(DESIGN).gds: $(FINAL_OUT).gds
$(VIEW_DIR)/$(DESIGN).odb $(VIEW_DIR)/$(DESIGN).def $(VIEW_DIR)/$(DESIGN).gds:
	@mkdir -p $(@D)
	cp $< $@

# Take receive and transmit skew at SS and FF from the project's clock report, each corner with its own extraction
# Each report ends in one verdict over both corners.
$(VIEW_DIR)/receive_skew.rpt $(VIEW_DIR)/transmit_skew.rpt &: $(FINAL_OUT).def $(VIEW_DIR)/$(DESIGN)_ss.spef \
  $(VIEW_DIR)/$(DESIGN)_ff.spef scripts/clock_report.tcl $(SDC_FILE)
	$(MAKE) --no-print-directory clock-report CHECKS_DIR=$(VIEW_WORK) REPORTS_DIR=$(VIEW_WORK) CLOCK_DEF=$(FINAL_OUT).def \
	  CLOCK_SPEF_SS=$(VIEW_DIR)/$(DESIGN)_ss.spef CLOCK_SPEF_FF=$(VIEW_DIR)/$(DESIGN)_ff.spef CLOCK_SDC=$(SDC_FILE)
	awk '$$NF == "pass" || $$NF == "FAIL" {if ($$5 > widest) widest = $$5; if ($$NF == "FAIL") failed++} {print} \
	  END {printf "Verdict: %s at SS and FF, widest spread %.1f ps, limit 50 ps\n", failed ? "FAIL" : "pass", widest; \
	  exit failed ? 1 : 0}' $(VIEW_WORK)/receive_skew.rpt > $(VIEW_DIR)/receive_skew.rpt
	awk '/^skew from/ {worst = $$7; if ((worst < 0 ? -worst : worst) > largest) largest = (worst < 0 ? -worst : worst); \
	  if ($$NF != "pass") failed++} {print} \
	  END {printf "Verdict: %s at SS and FF, largest offset %.1f ps, limit +-40 ps\n", failed ? "FAIL" : "pass", largest; \
	  exit failed ? 1 : 0}' $(VIEW_WORK)/transmit_skew.rpt > $(VIEW_DIR)/transmit_skew.rpt
	@tail -n 1 $(VIEW_DIR)/receive_skew.rpt $(VIEW_DIR)/transmit_skew.rpt

VIEW_FILES = $(addprefix $(VIEW_DIR)/$(DESIGN),.odb .def .gds .lef .v _pg.v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef _func_$(corner).sdc _shift_$(corner).sdc)) \
  $(VIEW_DIR)/receive_skew.rpt $(VIEW_DIR)/transmit_skew.rpt $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/abstract_check_$(corner).rpt)

# Write the manifest afresh on every call, since it names the commit
views: $(VIEW_FILES)
	$(KLAYOUT_PYTHON) scripts/views_manifest.py $(VIEW_DIR) $(DESIGN) $(VIEW_DIR)/MANIFEST $(VIEW_FILES)

.PHONY: views

# Compare the timing abstract with flat timing of the same layout, each corner and side in a session of its own
# Both sides read the top's copy of the constraints.
ABSTRACT_ENV = ABSTRACT_WORK=$(VIEW_WORK) ABSTRACT_LAYOUT=$(FINAL_OUT).odb ABSTRACT_LEF=$(VIEW_DIR)/$(DESIGN).lef
abstract_env = $(ABSTRACT_ENV) ABSTRACT_CORNER=$(1) ABSTRACT_LIB_FILES="$(call view_libraries,$(1))" \
  ABSTRACT_SPEF=$(VIEW_DIR)/$(DESIGN)_$(1).spef ABSTRACT_SDC=$(VIEW_DIR)/$(DESIGN)_func_$(1).sdc

define abstract_rule
$$(VIEW_WORK)/flat_$(1).txt: $$(FINAL_OUT).odb $$(VIEW_DIR)/$$(DESIGN)_$(1).lib scripts/abstract_check.tcl
	@echo "abstract check: flat timing at $(1), log $$(VIEW_WORK)/abstract_flat_$(1).log"
	@$$(call abstract_env,$(1)) ABSTRACT_STEP=flat $$(PNR_RUN) scripts/abstract_check.tcl > $$(VIEW_WORK)/abstract_flat_$(1).log 2>&1 \
	  || { tail -n 20 $$(VIEW_WORK)/abstract_flat_$(1).log; exit 1; }

$$(VIEW_DIR)/abstract_check_$(1).rpt: $$(VIEW_WORK)/flat_$(1).txt
	@echo "abstract check: abstract at $(1), log $$(VIEW_WORK)/abstract_model_$(1).log"
	@$$(call abstract_env,$(1)) ABSTRACT_STEP=model ABSTRACT_LIBERTY=$$(VIEW_DIR)/$$(DESIGN)_$(1).lib ABSTRACT_REPORT=$$(VIEW_WORK)/abstract_check_$(1).rpt \
	  $$(PNR_RUN) scripts/abstract_check.tcl > $$(VIEW_WORK)/abstract_model_$(1).log 2>&1 \
	  || { grep -E 'abstract check|Error|FAIL' $$(VIEW_WORK)/abstract_model_$(1).log | tail -n 30; exit 1; }
	cp $$(VIEW_WORK)/abstract_check_$(1).rpt $$@
	@grep -E '^[a-z-]+ +[0-9]+ ' $$@; tail -n 1 $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call abstract_rule,$(corner))))

abstract-check: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/abstract_check_$(corner).rpt)

# Show the check failing on a model whose tup_tdata[0] is 25 ps slower from the clock than the layout
abstract-check-bad: $(VIEW_WORK)/flat_ss.txt $(VIEW_DIR)/$(DESIGN)_ss.lib
	@mkdir -p $(VIEW_WORK)/bad
	@awk '/^    pin\(/ {inside = /pin\("tup_tdata\[0\]"\)/} inside && /cell_(rise|fall)\(/ {table = 1} \
	  table && /"/ {line = ""; while (match($$0, /[0-9]+\.?[0-9]*/)) {line = line substr($$0, 1, RSTART - 1) \
	  (substr($$0, RSTART, RLENGTH) + 25); $$0 = substr($$0, RSTART + RLENGTH)} $$0 = line $$0} \
	  table && /}/ {table = 0} {print}' $(VIEW_DIR)/$(DESIGN)_ss.lib > $(VIEW_WORK)/bad/$(DESIGN)_ss.lib
	@! cmp -s $(VIEW_DIR)/$(DESIGN)_ss.lib $(VIEW_WORK)/bad/$(DESIGN)_ss.lib
	$(call expect_failure,abstract-check-bad,$(call abstract_env,ss) ABSTRACT_STEP=model \
	  ABSTRACT_LIBERTY=$(VIEW_WORK)/bad/$(DESIGN)_ss.lib ABSTRACT_REPORT=$(VIEW_WORK)/bad/abstract_check_ss.rpt \
	  $(PNR_RUN) scripts/abstract_check.tcl,$(VIEW_WORK)/bad/check.log,^tuple .*FAIL,a slower tup_tdata[0])
	@grep 'tup_tdata\[0\]' $(VIEW_WORK)/bad/abstract_check_ss.rpt

.PHONY: abstract-check abstract-check-bad
