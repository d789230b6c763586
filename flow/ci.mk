# =============================================================================
# ci.mk
# Continuous integration targets
# =============================================================================

CI_OUT := build/ci

.PHONY: ci ci-bench ci-model ci-lane ci-top
ci: ci-bench ci-model ci-lane ci-top

# RTL, testbench, coverage, mutants and the locked limits, then the
# partition's coverage on its instance in the top's testbench
ci-bench:
	signoff run signoff/fdi_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/bench
	signoff run signoff/$(LANE).toml --only lock,design,coverage -j 8 --out $(CI_OUT)/bench_lane

# Reference model, the merge of the partition's timing views, the four-state
# reset simulation and the request hold of the register slave
ci-model:
	python3 -m pytest -q tests/test_model.py tests/test_view_merge.py
	python3 scripts/reset_sim.py
	python3 scripts/request_hold.py

# Partition through global placement with its CI checks, then legalized for
# its floorplan rules and early sign-off, since globally placed cells may
# still overhang the core
ci-lane:
	$(MAKE) --no-print-directory lane-place ci-flow
	CHECK_ODB=$(CURDIR)/$(LANE_RESULTS)/3_place.odb $(LANE_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=ci_check_floorplan
	signoff run signoff/$(LANE).toml --early $(LANE_RESULTS)/3_place.odb -j 4 --out $(CI_OUT)/lane_early

# Top on its synthesized netlist, against a stand-in partition view
ci-top:
	python3 flow/fdi_top/lane_standin.py build/fdi_lane_standin
	LANE_ABSTRACT=$(CURDIR)/build/fdi_lane_standin $(MAKE) --no-print-directory top-synth
	signoff run signoff/$(TOP).toml --early $(TOP_RESULTS)/1_2_yosys.v -j 4 --out $(CI_OUT)/top_early
