# Release 2.0 RTL against the release 1.3 RTL

RTL_PROOFS_DIR := build/rtl_proofs
RTL_PROOFS_BUDGET ?= 1200
# The checker runs its own certificate check beside the search, so one job took two to three cores here
RTL_PROOFS_JOBS ?= 1
RTL_PROOFS_BAD_DIR := build/rtl_proofs_bad
EGRESS_WITNESS_DIR := build/egress_witness

.PHONY: rtl-proofs prove-2.0 rtl-proofs-bad egress-witness

# Prove every changed unit from reset, one line per unit, and fail unless all are proved
rtl-proofs:
	@UNIT_EQUIV="$(UNIT_EQUIV)" python3 scripts/rtl_proofs.py --work $(RTL_PROOFS_DIR) \
	  --budget $(RTL_PROOFS_BUDGET) --jobs $(RTL_PROOFS_JOBS)

prove-2.0: rtl-proofs

# Prove the egress against a copy whose side fields load with tup_tuser[0] inverted, and pass only if the
# proof finds the difference
rtl-proofs-bad:
	@mkdir -p $(RTL_PROOFS_BAD_DIR)
	@sed 's/{tup_tlast, tup_tuser} <= next_side;/{tup_tlast, tup_tuser} <= next_side ^ 24'"'"'d1;/' \
	  rtl/gse_egress.sv > $(RTL_PROOFS_BAD_DIR)/gse_egress.sv
	@if cmp -s rtl/gse_egress.sv $(RTL_PROOFS_BAD_DIR)/gse_egress.sv; then \
	  echo "rtl-proofs-bad: the mutation no longer applies to rtl/gse_egress.sv"; exit 1; fi
	@echo "rtl-proofs-bad: egress with tup_tuser[0] inverted at load, in $(RTL_PROOFS_BAD_DIR)"
	@UNIT_EQUIV="$(UNIT_EQUIV)" python3 scripts/rtl_proofs.py egress --work $(RTL_PROOFS_BAD_DIR) \
	  --budget $(RTL_PROOFS_BUDGET) --jobs 1 --candidate-file $(RTL_PROOFS_BAD_DIR)/gse_egress.sv \
	  > $(RTL_PROOFS_BAD_DIR)/verdict.log 2>&1; \
	cat $(RTL_PROOFS_BAD_DIR)/verdict.log; \
	if grep -q '^VERDICT egress *NOT-EQUIVALENT' $(RTL_PROOFS_BAD_DIR)/verdict.log; then \
	  echo "rtl-proofs-bad: the proof failed on the mutated egress as it must"; \
	else echo "rtl-proofs-bad: the proof did not find the mutation"; exit 1; fi

# Re-create the egress witness of the release 2.0 check (reset release on the clock edge, gates as cells)
# and replay it on both RTL forms, first in the witness's order and then with the reset released after
# the edge, as the reset synchronizer releases it
egress-witness:
	@mkdir -p $(EGRESS_WITNESS_DIR)
	@git show 6ffb781:rtl/gse_egress.sv > $(EGRESS_WITNESS_DIR)/gse_egress_1.3.sv
	@$(UNIT_EQUIV_FIRST) --top gse_egress --work $(EGRESS_WITNESS_DIR)/check \
	  --golden rtl/gse_pkg.sv rtl/gse_clock_gate.sv $(EGRESS_WITNESS_DIR)/gse_egress_1.3.sv \
	  --candidate rtl/gse_pkg.sv rtl/gse_clock_gate.sv rtl/gse_egress.sv; \
	  test -f $(EGRESS_WITNESS_DIR)/check/trace.vcd || { echo "egress-witness: no witness written"; exit 1; }
	@for order in witness synchronized; do \
	  echo "egress-witness: replay with the reset released in the $$order order"; \
	  python3 scripts/witness_replay.py --vcd $(EGRESS_WITNESS_DIR)/check/trace.vcd --top gse_egress \
	    --common rtl/gse_pkg.sv rtl/gse_clock_gate.sv models/ICGx4_ASAP7_75t_L.sv \
	    --golden $(EGRESS_WITNESS_DIR)/gse_egress_1.3.sv --candidate rtl/gse_egress.sv \
	    --parameters BATCHES=64,BATCH_WIDTH=6,ROWTAG_WIDTH=16 --show tup_tvalid,tup_tuser,tup_tlast \
	    --order $$order --work $(EGRESS_WITNESS_DIR)/replay_$$order | tee $(EGRESS_WITNESS_DIR)/replay_$$order.log \
	    || exit 1; \
	done

# The units that the equivalence checker leaves undecided, with Yosys and SymbiYosys: PDR first, then a
# bounded check if PDR gives no answer. Data outputs count only under their valid flags, and the inputs
# keep the constraints listed in scripts/rtl_proof_sby.py.
RTL_OPEN_DIR := build/rtl_proofs_open
RTL_OPEN_UNITS := coalescer lookup ingress release frame_fill
RTL_OPEN_BUDGET ?= 900
RTL_OPEN_JOBS ?= 4
RTL_OPEN_BAD_DIR := build/rtl_proofs_open_bad

.PHONY: rtl-proofs-open rtl-proofs-open-bad

rtl-proofs-open:
	@mkdir -p $(RTL_OPEN_DIR)
	@echo "rtl-proofs-open: $(RTL_OPEN_UNITS), $(RTL_OPEN_BUDGET) s for each engine, logs in $(RTL_OPEN_DIR)"
	@printf '%s\n' $(RTL_OPEN_UNITS) | xargs -P $(RTL_OPEN_JOBS) -I UNIT sh -c \
	  'python3 scripts/rtl_proof_sby.py UNIT --work $(RTL_OPEN_DIR) --budget $(RTL_OPEN_BUDGET) > $(RTL_OPEN_DIR)/UNIT.log 2>&1'; \
	failed=0; \
	for unit in $(RTL_OPEN_UNITS); do \
	  line=$$(grep '^VERDICT' $(RTL_OPEN_DIR)/$$unit.log); \
	  if [ -z "$$line" ]; then echo "VERDICT $$unit ERROR, see $(RTL_OPEN_DIR)/$$unit.log"; failed=1; continue; fi; \
	  echo "$$line"; \
	  case "$$line" in *PROVED*) ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed

# Bound the release against a copy whose retire index has its low bit inverted, and pass only if the check
# finds the difference
rtl-proofs-open-bad:
	@mkdir -p $(RTL_OPEN_BAD_DIR)
	@sed 's/assign retire_index = next_index;/assign retire_index = next_index ^ 9'"'"'d1;/' \
	  rtl/gse_release.sv > $(RTL_OPEN_BAD_DIR)/gse_release.sv
	@if cmp -s rtl/gse_release.sv $(RTL_OPEN_BAD_DIR)/gse_release.sv; then \
	  echo "rtl-proofs-open-bad: the mutation no longer applies to rtl/gse_release.sv"; exit 1; fi
	@python3 scripts/rtl_proof_sby.py release --work $(RTL_OPEN_BAD_DIR) --budget $(RTL_OPEN_BUDGET) --bmc-only \
	  --candidate-file $(RTL_OPEN_BAD_DIR)/gse_release.sv > $(RTL_OPEN_BAD_DIR)/verdict.log 2>&1; \
	grep '^VERDICT' $(RTL_OPEN_BAD_DIR)/verdict.log; \
	if grep -q '^VERDICT release *NOT-EQUIVALENT' $(RTL_OPEN_BAD_DIR)/verdict.log; then \
	  echo "rtl-proofs-open-bad: the check failed on the mutated release as it must"; \
	else echo "rtl-proofs-open-bad: the check did not find the mutation"; exit 1; fi

# The five undecided units again, each with invariants that relate the registers of the two forms, proved
# by induction or PDR together with the outputs (scripts/proof_invariants). The frame and fill group is
# proved in three parts: the frame unit against its 1.3 form, its hand-off fields on their own, and the fill
# against 1.3 under the hand-off that those two give it.
RTL_INV_DIR := build/rtl_proofs_invariants
RTL_INV_UNITS := release ingress lookup coalescer frame_pair frame_handoff fill
RTL_INV_BUDGET ?= 900
RTL_INV_JOBS ?= 2
RTL_INV_BAD_DIR := build/rtl_proofs_invariants_bad

.PHONY: rtl-proofs-invariants rtl-proofs-invariants-bad

rtl-proofs-invariants:
	@mkdir -p $(RTL_INV_DIR)
	@echo "rtl-proofs-invariants: $(RTL_INV_UNITS), $(RTL_INV_JOBS) at a time, logs in $(RTL_INV_DIR)"
	@printf '%s\n' $(RTL_INV_UNITS) | xargs -P $(RTL_INV_JOBS) -I UNIT sh -c \
	  'python3 scripts/rtl_proof_sby.py UNIT --invariants --work $(RTL_INV_DIR) --budget $(RTL_INV_BUDGET) > $(RTL_INV_DIR)/UNIT.log 2>&1'; \
	failed=0; \
	for unit in $(RTL_INV_UNITS); do \
	  line=$$(grep '^VERDICT' $(RTL_INV_DIR)/$$unit.log); \
	  if [ -z "$$line" ]; then echo "VERDICT $$unit ERROR, see $(RTL_INV_DIR)/$$unit.log"; failed=1; continue; fi; \
	  echo "$$line"; \
	  case "$$line" in *PROVED*) ;; *) failed=1 ;; esac; \
	done; \
	parts=0; \
	for unit in frame_pair frame_handoff fill; do \
	  grep -qs '^VERDICT '"$$unit"' *PROVED' $(RTL_INV_DIR)/$$unit.log && \
	    case " $(RTL_INV_UNITS) " in *" $$unit "*) parts=$$((parts + 1)) ;; esac; \
	done; \
	if [ $$parts = 3 ]; then echo "VERDICT frame_fill  PROVED (from frame_pair, frame_handoff and fill)"; fi; \
	exit $$failed

# Prove the release against the copy with the low bit of retire_index inverted, and the frame unit's hand-off
# with the predecoded entry taken from the frame register alone, and pass only if both fail from reset with a
# trace. The hand-off uses PDR here, because its induction stops at a step that is not reached from reset.
rtl-proofs-invariants-bad:
	@mkdir -p $(RTL_INV_BAD_DIR)/mutated
	@sed 's/assign retire_index = next_index;/assign retire_index = next_index ^ 9'"'"'d1;/' \
	  rtl/gse_release.sv > $(RTL_INV_BAD_DIR)/mutated/gse_release.sv
	@sed 's/assign entry_next = deferred ? saved_entry : frame_entry;/assign entry_next = frame_entry;/' \
	  rtl/gse_rx_frame.sv > $(RTL_INV_BAD_DIR)/mutated/gse_rx_frame.sv
	@if cmp -s rtl/gse_release.sv $(RTL_INV_BAD_DIR)/mutated/gse_release.sv || \
	    cmp -s rtl/gse_rx_frame.sv $(RTL_INV_BAD_DIR)/mutated/gse_rx_frame.sv; then \
	  echo "rtl-proofs-invariants-bad: a mutation no longer applies"; exit 1; fi
	@python3 scripts/rtl_proof_sby.py release --invariants --work $(RTL_INV_BAD_DIR) --budget $(RTL_INV_BUDGET) \
	  --candidate-file $(RTL_INV_BAD_DIR)/mutated/gse_release.sv > $(RTL_INV_BAD_DIR)/release.log 2>&1; \
	python3 scripts/rtl_proof_sby.py frame_handoff --invariants --engine pdr --work $(RTL_INV_BAD_DIR) --budget $(RTL_INV_BUDGET) \
	  --candidate-file $(RTL_INV_BAD_DIR)/mutated/gse_rx_frame.sv > $(RTL_INV_BAD_DIR)/frame_handoff.log 2>&1; \
	grep -h '^VERDICT' $(RTL_INV_BAD_DIR)/release.log $(RTL_INV_BAD_DIR)/frame_handoff.log; \
	if grep -q '^VERDICT release *NOT-EQUIVALENT' $(RTL_INV_BAD_DIR)/release.log && \
	   grep -q '^VERDICT frame_handoff *INVARIANT FAILS.*trace /' $(RTL_INV_BAD_DIR)/frame_handoff.log; then \
	  echo "rtl-proofs-invariants-bad: both mutations failed from reset, as they must"; \
	else echo "rtl-proofs-invariants-bad: a mutation was not found from reset"; exit 1; fi
