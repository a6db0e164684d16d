ECO_CHECKS := eco-model-test eco-rtl-top eco-rtl-slice eco-reset-x eco-latency \
	eco-bench-checks eco-meeting-count

.PHONY: eco-cases eco-function $(ECO_CHECKS)

# the copy's cases come with the copy (flow/eco.mk)
eco-cases: eco-src

# every check runs, and the target fails if any failed
eco-function: eco-cases
	@status=0; \
	for target in $(ECO_CHECKS); do \
		$(MAKE) --no-print-directory $$target || { echo "eco-function: $$target failed"; status=1; }; \
	done; \
	exit $$status

# the copy's tools write to its own build folder
eco-model-test: eco-cases
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q model/test_model.py

eco-rtl-top: eco-cases
	cd $(ECO_SRC) && signoff run signoff/tve_top.toml --only design,bench,coverage,mutants -j 6 \
		--out build/signoff/eco_tve_top

eco-rtl-slice: eco-cases
	cd $(ECO_SRC) && signoff run signoff/tve_slice.toml --only design,bench,coverage -j 6 \
		--out build/signoff/eco_tve_slice

eco-reset-x: eco-cases
	cd $(ECO_SRC) && BUILD=build tools/reset_x_check.sh

eco-latency: eco-cases
	cd $(ECO_SRC) && BUILD=build JOBS=6 tools/latency.sh

eco-bench-checks: eco-cases
	cd $(ECO_SRC) && BUILD=build JOBS=6 tools/bench_checks.sh

eco-meeting-count: eco-cases
	cd $(ECO_SRC) && BUILD=build JOBS=6 $(PYTHON) tools/meeting_count.py
