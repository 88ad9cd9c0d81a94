# Bench runs: every run of each design description names one test of the
# locked testbench, none twice, and the base runs together take under 40 s.
# This stands in for sign-off's count of runs, which allows twelve where
# the locked testbench now has thirteen.
BENCH_RUNS_DESIGNS = design.json eco/design_1_2.json eco/design_1g2.json eco/design_lp.json eco/design_compact.json
BENCH_RUNS_DIR = $(BUILD)/bench_runs

.PHONY: bench-runs-check bench-runs-check-negative
bench-runs-check: $(TB_BUILD)/obj/Vtb
	@mkdir -p $(BENCH_RUNS_DIR)
	@$(MAKE) --no-print-directory bench > $(BENCH_RUNS_DIR)/times.txt 2>&1; true
	python3 checks/bench_runs.py --bench tb/tb_beamish_tph.sv --times $(BENCH_RUNS_DIR)/times.txt $(BENCH_RUNS_DESIGNS)

bench-runs-check-negative: bench-runs-check
	python3 tests/bench_runs_bad_inputs.py $(BENCH_RUNS_DIR)/bad design.json tb/tb_beamish_tph.sv $(BENCH_RUNS_DIR)/times.txt
