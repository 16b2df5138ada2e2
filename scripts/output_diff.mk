# Output slack under the block's constraints and the top's copy

OUTPUT_DIFF_LAYOUT ?= $(FINAL_OUT).odb
OUTPUT_DIFF_VIEWS ?= $(VIEW_DIR)
OUTPUT_DIFF_SPEF_ss ?= $(OUTPUT_DIFF_VIEWS)/$(DESIGN)_ss.spef
OUTPUT_DIFF_SPEF_ff ?= $(OUTPUT_DIFF_VIEWS)/$(DESIGN)_ff.spef
OUTPUT_DIFF_DIR ?= $(BUILD)/output_diff
OUTPUT_DIFF_CORNERS = ss ff
output_diff_sdc = $(if $(filter own,$(3)),$(if $(filter shift,$(1)),$(SHIFT_SDC_FILE),$(SDC_FILE)),$(OUTPUT_DIFF_VIEWS)/$(DESIGN)_$(1)_$(2).sdc)

# Time the outputs of one mode at one corner under one SDC into a table: mode, corner, SDC, table
define output_diff_time
	@mkdir -p $(dir $(4))
	@echo "output diff: $(1) at $(2) under $(3), log $(basename $(4)).log"
	@start=$$(date +%s); \
	OUTPUT_DIFF_STEP=time OUTPUT_DIFF_MODE=$(1) OUTPUT_DIFF_CORNER=$(2) OUTPUT_DIFF_SDC=$(3) OUTPUT_DIFF_TABLE=$(4) \
	  OUTPUT_DIFF_LAYOUT=$(OUTPUT_DIFF_LAYOUT) OUTPUT_DIFF_SPEF=$(OUTPUT_DIFF_SPEF_$(2)) \
	  OUTPUT_DIFF_LIB_FILES="$(if $(filter ff,$(2)),$(FAST_LIB_FILES),$(LIB_FILES))" \
	  $(PNR_RUN) scripts/output_constraints_diff.tcl > $(basename $(4)).log 2>&1 \
	  || { tail -n 20 $(basename $(4)).log; rm -f $(4); exit 1; }; \
	echo "output diff: $(1) at $(2) done in $$(( $$(date +%s) - start )) s"
endef

# Check the inputs on every call, and time again
# The layout, extraction and copies are not prerequisites, because their own rules would rebuild the
# layout through the flow. The check only reads them.
OUTPUT_DIFF_INPUTS = $(OUTPUT_DIFF_LAYOUT) $(foreach corner,$(OUTPUT_DIFF_CORNERS),$(OUTPUT_DIFF_SPEF_$(corner)) \
  $(foreach mode,func shift,$(OUTPUT_DIFF_VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc))
output-diff-inputs:
	@for input in $(OUTPUT_DIFF_INPUTS); do test -f $$input || { echo "output diff: no $$input"; exit 1; }; done

# Give each mode, corner and set a session of its own, so that one corner is loaded at a time
define output_diff_rule
$$(OUTPUT_DIFF_DIR)/$(1)_$(2)_$(3).txt: output-diff-inputs scripts/output_constraints_diff.tcl
	$$(call output_diff_time,$(1),$(2),$(call output_diff_sdc,$(1),$(2),$(3)),$$@)
endef
$(foreach mode,func shift,$(foreach corner,$(OUTPUT_DIFF_CORNERS),$(foreach set,own copy, \
  $(eval $(call output_diff_rule,$(mode),$(corner),$(set))))))

OUTPUT_DIFF_TABLES = $(foreach mode,func shift,$(foreach corner,$(OUTPUT_DIFF_CORNERS),$(foreach set,own copy, \
  $(OUTPUT_DIFF_DIR)/$(mode)_$(corner)_$(set).txt)))
output_diff_compare = OUTPUT_DIFF_STEP=compare OUTPUT_DIFF_WORK=$(1) OUTPUT_DIFF_REPORT=$(1)/output_diff.rpt \
  OUTPUT_DIFF_CORNERS="$(OUTPUT_DIFF_CORNERS)" OUTPUT_DIFF_LAYOUT=$(OUTPUT_DIFF_LAYOUT) OUTPUT_DIFF_VIEWS=$(OUTPUT_DIFF_VIEWS) \
  $(PNR_RUN) scripts/output_constraints_diff.tcl

# Compare the tables
$(OUTPUT_DIFF_DIR)/output_diff.rpt: $(OUTPUT_DIFF_TABLES)
	@$(call output_diff_compare,$(OUTPUT_DIFF_DIR)) > $(OUTPUT_DIFF_DIR)/compare.log 2>&1 \
	  || { cat $(OUTPUT_DIFF_DIR)/compare.log; rm -f $@; exit 1; }
	@cat $@

output-constraints-diff: $(OUTPUT_DIFF_DIR)/output_diff.rpt

# Show the comparison failing on a copy at SS without the output delays of idx_tready
# The other tables are those of the last output-constraints-diff, so only the bad copy is timed.
OUTPUT_DIFF_BAD = $(OUTPUT_DIFF_DIR)/bad
output-constraints-diff-bad:
	@for table in $(OUTPUT_DIFF_TABLES); do test -f $$table || { echo "output diff: no $$table, run output-constraints-diff"; exit 1; }; done
	@mkdir -p $(OUTPUT_DIFF_BAD)
	@cp $(OUTPUT_DIFF_TABLES) $(OUTPUT_DIFF_BAD)/
	@sed 's/get_ports {idx_tready /get_ports {/' $(OUTPUT_DIFF_VIEWS)/$(DESIGN)_func_ss.sdc > $(OUTPUT_DIFF_BAD)/$(DESIGN)_func_ss.sdc
	@! cmp -s $(OUTPUT_DIFF_VIEWS)/$(DESIGN)_func_ss.sdc $(OUTPUT_DIFF_BAD)/$(DESIGN)_func_ss.sdc
	$(call output_diff_time,func,ss,$(OUTPUT_DIFF_BAD)/$(DESIGN)_func_ss.sdc,$(OUTPUT_DIFF_BAD)/func_ss_copy.txt)
	$(call expect_failure,output-constraints-diff-bad,$(call output_diff_compare,$(OUTPUT_DIFF_BAD)),$(OUTPUT_DIFF_BAD)/compare.log,no timed path,\
	  a copy without the output delays of idx_tready)
	@grep 'output diff:' $(OUTPUT_DIFF_BAD)/compare.log

.PHONY: output-diff-inputs output-constraints-diff output-constraints-diff-bad
