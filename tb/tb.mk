# Testbench build and runs

TB_BUILD := $(BUILD)/tb
TB_TOP := gse_bench_top
TB_THREADS := 2
TB_BUILD_JOBS ?= 4
TB_OPT ?= -O0
TB_X_FLAGS ?=
TB_RUNS := workload basic errors hazards batches reset_core reset_lane clock_offset scan_write entries error_bit reset_tx

# Core clock periods of the runs: the 1.0 GHz grade, and 1.25 ns, where the monitor's late hand-off loads
# can occur. The random-start and four-state runs take the first.
TB_PERIODS := 1.00 1.25
TB_PERIOD_NS := $(firstword $(TB_PERIODS))

TB_FILES := tb/gse_tb_pkg.sv tb/gse_score_pkg.sv tb/gse_index_driver.sv tb/gse_tuple_sink.sv \
	tb/gse_reg_driver.sv tb/gse_passthrough_check.sv tb/gse_chiplet.sv tb/pianola_gse_tb.sv

# Alignment monitor and its top, for the project's own runs only
TB_MONITOR := tb/gse_alignment_monitor.sv

# Macro enable guard, for the project's own runs only because its binds reach inside the macros
TB_GUARD := tb/gse_macro_guard.sv

TB_DATA := $(wildcard tests/cases/*.hex)
# RTL of the build's design file in its order, and the macro models
TB_RTL := $(SYNTH_FILES) $(sort $(wildcard models/*.sv))

# Data macro kind of the build, which the scan-mode run requires a guard on
TB_DEFINES := +define+GSE_DATA_KIND_$(DATA_KIND)

# Kit cells that the clock mux and DDR output instantiate
TB_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

TB_BINARY := $(TB_BUILD)/verilator/V$(TB_TOP)
TB_FOURSTATE_LIST := $(TB_BUILD)/fourstate/files.f

.PHONY: bench bench-build bench-fourstate

# Split the generated functions and compile them at -O1, since the bench's large initial block took about
# half an hour to compile in one piece at the default level.
$(TB_BINARY): $(TB_FILES) $(TB_MONITOR) $(TB_GUARD) $(TB_RTL) $(DESIGN_FILE)
	@mkdir -p $(TB_BUILD)/verilator
	@echo "building the bench in $(TB_BUILD)/verilator"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--output-groups $(TB_BUILD_JOBS) --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=$(TB_OPT) OPT_GLOBAL=-O1" \
		-j $(TB_BUILD_JOBS) $(TB_X_FLAGS) $(TB_DEFINES) --top-module $(TB_TOP) -Mdir $(TB_BUILD)/verilator \
		$(TB_CELLS) $(TB_RTL) $(TB_FILES) $(TB_MONITOR) $(TB_GUARD) > $(TB_BUILD)/verilator/build.log 2>&1 \
		|| { tail -30 $(TB_BUILD)/verilator/build.log; exit 1; }

bench-build: $(TB_BINARY)

# Run every bench run at every period, print one line per run, fail if any run fails
bench: $(TB_BINARY)
	@failed=0; \
	for period in $(TB_PERIODS); do \
		for run in $(TB_RUNS); do \
			log=$(TB_BUILD)/$$run.$$period.log; \
			start=$$(date +%s.%N); \
			$(TB_BINARY) +test=$$run +period_ns=$$period > $$log 2>&1; \
			seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
			last=$$(grep -v '^- ' $$log | tail -1); \
			if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
				printf 'PASS  %-13s %s ns %5.1f s  %s\n' $$run $$period $$seconds "$$(grep FIGURE $$log | tr '\n' ' ')"; \
			else \
				printf 'FAIL  %-13s %s ns %5.1f s  see %s\n' $$run $$period $$seconds $$log; \
				grep -m 5 'BENCH FAIL' $$log | sed 's/^/      /'; \
				failed=1; \
			fi; \
		done; \
	done; \
	exit $$failed

# Run the same runs in the four-state simulator
bench-fourstate: $(TB_FILES) $(TB_MONITOR) $(TB_GUARD) $(TB_RTL)
	@mkdir -p $(TB_BUILD)/fourstate
	@printf '%s\n' $(TB_DEFINES) $(TB_CELLS) $(TB_RTL) $(TB_FILES) $(TB_MONITOR) $(TB_GUARD) > $(TB_FOURSTATE_LIST)
	@failed=0; \
	for run in $(TB_RUNS); do \
		log=$(TB_BUILD)/fourstate/$$run.log; \
		$(SIM_FOURSTATE) $(TB_FOURSTATE_LIST) --top $(TB_TOP) +test=$$run +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		last=$$(grep -v -e '^- ' -e ': warning: ' $$log | tail -1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			printf 'PASS  %-13s four-state\n' $$run; \
		else \
			printf 'FAIL  %-13s four-state, see %s\n' $$run $$log; \
			grep -m 5 -e 'BENCH FAIL' -e 'rror' $$log | sed 's/^/      /'; \
			failed=1; \
		fi; \
	done; \
	exit $$failed

# Run the bench from random register values, with the reset alone to set them
# A register whose reset waits for a clock edge, such as one behind a closed clock gate, keeps its random value.
TB_RANDOM_BUILD ?= $(BUILD)/tb_random
TB_RANDOM_SEEDS ?= 1 2 3 4
TB_RANDOM_RUNS ?= $(TB_RUNS)
TB_RANDOM_X = --x-initial unique --x-assign unique

bench-random:
	@$(MAKE) --no-print-directory bench-build TB_BUILD=$(TB_RANDOM_BUILD) TB_X_FLAGS="$(TB_RANDOM_X)" TB_RTL="$(TB_RTL)"
	@failed=0; \
	for run in $(TB_RANDOM_RUNS); do \
		for seed in $(TB_RANDOM_SEEDS); do \
			log=$(TB_RANDOM_BUILD)/$$run.$$seed.log; \
			$(TB_RANDOM_BUILD)/verilator/V$(TB_TOP) +test=$$run +period_ns=$(TB_PERIOD_NS) \
				+verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; \
			last=$$(grep -v '^- ' $$log | tail -1); \
			if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
				printf 'PASS  %-13s seed %s, random start\n' $$run $$seed; \
			else \
				printf 'FAIL  %-13s seed %s, random start, see %s\n' $$run $$seed $$log; \
				failed=1; \
			fi; \
		done; \
	done; \
	exit $$failed

# Show the random start failing when the batch counts' gate stays shut in reset
TB_RANDOM_BAD = $(BUILD)/tb_random_bad
bench-random-bad:
	@mkdir -p $(TB_RANDOM_BAD)/rtl
	@sed 's/ | ~core_reset_n),/),/' rtl/gse_egress.sv > $(TB_RANDOM_BAD)/rtl/gse_egress.sv
	@! cmp -s rtl/gse_egress.sv $(TB_RANDOM_BAD)/rtl/gse_egress.sv || \
	  { echo "bench-random-bad: the batch count gate no longer matches the mutation"; exit 1; }
	@if $(MAKE) --no-print-directory bench-random TB_RANDOM_BUILD=$(TB_RANDOM_BAD) TB_RANDOM_RUNS=batches \
	  TB_RANDOM_SEEDS="1 2 3 4 5 6 7 8" TB_RTL="$(subst rtl/gse_egress.sv,$(TB_RANDOM_BAD)/rtl/gse_egress.sv,$(TB_RTL))" \
	  > $(TB_RANDOM_BAD)/check.log 2>&1; then \
	  cat $(TB_RANDOM_BAD)/check.log; echo "bench-random-bad: the runs passed a batch count gate shut in reset"; exit 1; \
	elif ! grep -q '^FAIL  batches' $(TB_RANDOM_BAD)/check.log; then \
	  cat $(TB_RANDOM_BAD)/check.log; echo "bench-random-bad: the runs failed, but not in batches"; exit 1; \
	else grep -E '^(PASS|FAIL)' $(TB_RANDOM_BAD)/check.log; echo "bench-random-bad: the runs failed as they must"; fi

.PHONY: bench-random bench-random-bad


# Show the entries run failing when one miss-status entry never turns FILLED
TB_ENTRIES_BAD = $(BUILD)/tb_entries_bad
bench-entries-bad:
	@mkdir -p $(TB_ENTRIES_BAD)/rtl
	@sed 's/assign filling = fill_done &/assign filling = (entry != 14) \& fill_done \&/' rtl/gse_coalescer.sv \
	  > $(TB_ENTRIES_BAD)/rtl/gse_coalescer.sv
	@! cmp -s rtl/gse_coalescer.sv $(TB_ENTRIES_BAD)/rtl/gse_coalescer.sv || \
	  { echo "bench-entries-bad: the fill decode no longer matches the mutation"; exit 1; }
	@if $(MAKE) --no-print-directory bench TB_BUILD=$(TB_ENTRIES_BAD) TB_RUNS=entries \
	  TB_RTL="$(subst rtl/gse_coalescer.sv,$(TB_ENTRIES_BAD)/rtl/gse_coalescer.sv,$(TB_RTL))" \
	  > $(TB_ENTRIES_BAD)/check.log 2>&1; then \
	  cat $(TB_ENTRIES_BAD)/check.log; echo "bench-entries-bad: the run passed with entry 14 never FILLED"; exit 1; \
	elif ! grep -q 'a FILLED entry took an answer' $(TB_ENTRIES_BAD)/check.log; then \
	  cat $(TB_ENTRIES_BAD)/check.log; echo "bench-entries-bad: the run failed, but not on the second answers"; exit 1; \
	else grep -E '^(PASS|FAIL)|BENCH FAIL' $(TB_ENTRIES_BAD)/check.log; echo "bench-entries-bad: the run failed as it must"; fi

.PHONY: bench-entries-bad

# Show the error_bit run failing when a STATUS write wins over an error at the same edge
TB_ERROR_BAD = $(BUILD)/tb_error_bad
TB_ERROR_MUTATION = s/assign error_next = error_event | (error_seen \& ~status_clear);/assign error_next = ~status_clear \& (error_event | error_seen);/
bench-error-bad:
	@mkdir -p $(TB_ERROR_BAD)/rtl
	@sed '$(TB_ERROR_MUTATION)' rtl/gse_regs.sv > $(TB_ERROR_BAD)/rtl/gse_regs.sv
	@! cmp -s rtl/gse_regs.sv $(TB_ERROR_BAD)/rtl/gse_regs.sv || \
	  { echo "bench-error-bad: the ERROR update no longer matches the mutation"; exit 1; }
	@if $(MAKE) --no-print-directory bench TB_BUILD=$(TB_ERROR_BAD) TB_RUNS=error_bit \
	  TB_RTL="$(subst rtl/gse_regs.sv,$(TB_ERROR_BAD)/rtl/gse_regs.sv,$(TB_RTL))" > $(TB_ERROR_BAD)/check.log 2>&1; then \
	  cat $(TB_ERROR_BAD)/check.log; echo "bench-error-bad: the run passed with a STATUS write that clears an error at its edge"; exit 1; \
	elif ! grep -q 'ERROR 0 expected 1' $(TB_ERROR_BAD)/check.log; then \
	  cat $(TB_ERROR_BAD)/check.log; echo "bench-error-bad: the run failed, but not on ERROR"; exit 1; \
	else grep -E '^(PASS|FAIL)|BENCH FAIL' $(TB_ERROR_BAD)/check.log | head -5; echo "bench-error-bad: the run failed as it must"; fi

.PHONY: bench-error-bad

# Show the reset_core run failing at 1.00 ns when the sweep holds idx_tready and drops answers for
# only 256 cycles, as release 1.3 did, so that an answer sent at the chiplet's bound fills a new entry
TB_STALE_BAD = $(BUILD)/tb_stale_bad
bench-stale-bad:
	@mkdir -p $(TB_STALE_BAD)/rtl
	@sed "s/INIT_LAST = 9'd383;/INIT_LAST = 9'd255;/" rtl/gse_linebuf.sv > $(TB_STALE_BAD)/rtl/gse_linebuf.sv
	@! cmp -s rtl/gse_linebuf.sv $(TB_STALE_BAD)/rtl/gse_linebuf.sv || \
	  { echo "bench-stale-bad: the sweep length no longer matches the mutation"; exit 1; }
	@if $(MAKE) --no-print-directory bench TB_BUILD=$(TB_STALE_BAD) TB_RUNS=reset_core TB_PERIODS=1.00 \
	  TB_RTL="$(subst rtl/gse_linebuf.sv,$(TB_STALE_BAD)/rtl/gse_linebuf.sv,$(TB_RTL))" > $(TB_STALE_BAD)/check.log 2>&1; then \
	  cat $(TB_STALE_BAD)/check.log; echo "bench-stale-bad: the run passed with a sweep of 256 cycles"; exit 1; \
	elif ! grep -q 'was filled with the answer to line' $(TB_STALE_BAD)/check.log; then \
	  cat $(TB_STALE_BAD)/check.log; echo "bench-stale-bad: the run failed, but not on the stale answer"; exit 1; \
	else grep -E '^(PASS|FAIL)|BENCH FAIL' $(TB_STALE_BAD)/check.log | head -8; echo "bench-stale-bad: the run failed as it must"; fi

.PHONY: bench-stale-bad

# Show the reset_tx run failing when the high-phase gate of link transmit is left open, as before
# release 2.0.1, so that a half loaded before a core reset reaches tx_data in the reset's second cycle
TB_RESET_TX_BAD = $(BUILD)/tb_reset_tx_bad
bench-reset-tx-bad:
	@mkdir -p $(TB_RESET_TX_BAD)/rtl
	@sed 's/assign send_high_enable = send_enable & high_phase_open;/assign send_high_enable = send_enable;/' \
	  rtl/gse_link_tx.sv > $(TB_RESET_TX_BAD)/rtl/gse_link_tx.sv
	@! cmp -s rtl/gse_link_tx.sv $(TB_RESET_TX_BAD)/rtl/gse_link_tx.sv || \
	  { echo "bench-reset-tx-bad: the high-phase gate no longer matches the mutation"; exit 1; }
	@if $(MAKE) --no-print-directory bench TB_BUILD=$(TB_RESET_TX_BAD) TB_RUNS=reset_tx TB_PERIODS=1.00 \
	  TB_RTL="$(subst rtl/gse_link_tx.sv,$(TB_RESET_TX_BAD)/rtl/gse_link_tx.sv,$(TB_RTL))" > $(TB_RESET_TX_BAD)/check.log 2>&1; then \
	  cat $(TB_RESET_TX_BAD)/check.log; echo "bench-reset-tx-bad: the run passed with the high phase open during reset"; exit 1; \
	elif ! grep -q 'cycle 2 of the reset, high phase, tx_data [0-9a-f]*[1-9a-f]' $(TB_RESET_TX_BAD)/check.log; then \
	  cat $(TB_RESET_TX_BAD)/check.log; echo "bench-reset-tx-bad: the run failed, but not on tx_data in the reset"; exit 1; \
	else grep -E '^(PASS|FAIL)|BENCH FAIL' $(TB_RESET_TX_BAD)/check.log | head -5; echo "bench-reset-tx-bad: the run failed as it must"; fi

.PHONY: bench-reset-tx-bad

# Show every run failing at a core_clk period whose 16 cycles are no whole number of 4 ns packing
# cycles (1.1 ns), and at one too slow for the bench's fastest receive clock (1.5 ns)
TB_PERIOD_BAD = $(BUILD)/tb_period_bad
bench-period-bad: $(TB_BINARY)
	@mkdir -p $(TB_PERIOD_BAD)
	@if $(MAKE) --no-print-directory bench TB_BUILD=$(TB_PERIOD_BAD) TB_BINARY=$(TB_BINARY) \
	  TB_PERIODS="1.1 1.5" > $(TB_PERIOD_BAD)/check.log 2>&1; then \
	  cat $(TB_PERIOD_BAD)/check.log; echo "bench-period-bad: the runs passed at 1.1 ns and 1.5 ns"; exit 1; \
	elif grep -q '^PASS' $(TB_PERIOD_BAD)/check.log || \
	  [ $$(grep -c 'period 1.1000 ns: 16 cycles are 17.600 ns, not a whole number' $(TB_PERIOD_BAD)/check.log) -ne $(words $(TB_RUNS)) ] || \
	  [ $$(grep -c 'period 1.5000 ns: above 1.2507 ns' $(TB_PERIOD_BAD)/check.log) -ne $(words $(TB_RUNS)) ]; then \
	  cat $(TB_PERIOD_BAD)/check.log; echo "bench-period-bad: the runs failed, but not all on the period checks"; exit 1; \
	else grep -E '^(PASS|FAIL)|BENCH FAIL at' $(TB_PERIOD_BAD)/check.log | grep -A1 '^FAIL  workload'; \
	  echo "bench-period-bad: all $(words $(TB_RUNS)) runs failed at both periods as they must"; fi

.PHONY: bench-period-bad

# Show the scan_write run failing when the build's data wrapper no longer blocks its macros in scan mode
TB_SCAN_BAD = $(BUILD)/tb_scan_blocking_bad
TB_SCAN_BAD_GUARD = u_data.u_macro.u_guard_enable: macro enable 1 at a clock edge while scan_mode is 1
bench-scan-blocking-bad:
	@rm -rf $(TB_SCAN_BAD)/sources
	$(call unblocked_data_wrapper,bench-scan-blocking-bad,$(TB_SCAN_BAD)/sources/$(DATA_WRAPPER))
	@if $(MAKE) --no-print-directory bench TB_BUILD=$(TB_SCAN_BAD) TB_RUNS=scan_write TB_PERIODS=1.00 \
	  TB_RTL="$(patsubst $(DATA_WRAPPER),$(TB_SCAN_BAD)/sources/$(DATA_WRAPPER),$(TB_RTL))" > $(TB_SCAN_BAD)/check.log 2>&1; then \
	  cat $(TB_SCAN_BAD)/check.log; echo "bench-scan-blocking-bad: the run passed with the $(DATA_KIND) macros enabled in scan mode"; exit 1; \
	elif ! grep -q '^FAIL  scan_write' $(TB_SCAN_BAD)/check.log || \
	  ! grep -q 'BENCH FAIL at .*$(TB_SCAN_BAD_GUARD)' $(TB_SCAN_BAD)/scan_write.1.00.log; then \
	  cat $(TB_SCAN_BAD)/check.log; echo "bench-scan-blocking-bad: the run failed, but not on a data macro enable"; exit 1; \
	else grep -E '^(PASS|FAIL)|BENCH FAIL' $(TB_SCAN_BAD)/check.log | head -5; \
	  echo "bench-scan-blocking-bad: the run failed as it must"; fi

.PHONY: bench-scan-blocking-bad
