# RPC link board: lint, tests, synthesis and place and route

VARIANT ?= A
SEED ?= 1
SEEDS ?= 1 2 3 4
PYTHON ?= python3
BUILD := build
STAGE := $(PYTHON) scripts/stage.py
RTL := $(shell grep -v '^\s*\#' rtl/files.f | grep -v '^\s*$$')
LPF := constraints/rpc_link.lpf

.PHONY: ci tools lint test-python pinout sim sim-unit sim-top sim-top-release sim-release10 cases-check \
        synth synth-shell synth-core pack shell-place pnr seeds crossings model mutants release clean \
        coverage netlist-smoke

# test command of the README and CI
# The stages run side by side, longest first, with one job a core up to 16. A sub-make sets the job
# count, so that a plain `make ci` runs them side by side too.
JOBS ?= $(shell n=$$(nproc 2>/dev/null || echo 4); echo $$((n < 16 ? n : 16)))
.PHONY: ci-stages
ci:
	@echo "ci: $(JOBS) jobs"
	$(MAKE) -j$(JOBS) ci-stages
	@echo "ci: every stage passed"
ci-stages: sim-top tools lint mutants pack sim-unit-ci test-python

tools:
	bash scripts/check_tools.sh

# lint of the whole top level in both variants
lint:
	mkdir -p $(BUILD)
	for v in 0 1; do \
	  verilator --lint-only -Wall -Wno-fatal --top-module rpc_link_top -GVARIANT=$$v \
	    rtl/lint.vlt $$(yosys-config --datdir)/ecp5/cells_bb.v $(RTL) > $(BUILD)/lint_$$v.log 2>&1; \
	  status=$$?; cat $(BUILD)/lint_$$v.log; \
	  if [ $$status -ne 0 ] || grep -q '^%' $(BUILD)/lint_$$v.log; then echo "lint: variant $$v has findings or did not run"; exit 1; fi; \
	  echo "lint: variant $$v clean"; \
	done

# model, pin, planted-fault and crossing-check tests, one process a file
PYTHON_TESTS := $(shell find tests -name 'test_*.py' -o -name '*_test.py' | sort)
PYTEST_FILES := $(PYTHON_TESTS:%=pytest-%)
.PHONY: $(PYTEST_FILES)
test-python: $(PYTEST_FILES)
	@[ -n "$(PYTEST_FILES)" ] || { echo "test-python: no test files under tests"; exit 1; }
$(PYTEST_FILES): pytest-%:
	mkdir -p $(BUILD)/pytest
	$(PYTHON) -m pytest -q -p no:cacheprovider --basetemp=$(BUILD)/pytest/$(notdir $(basename $*)) $*

# unit testbenches, side by side
UNIT_BENCHES := core rx cal host models spy supervisor
bench_rx := bash tb/unit/rx/run.sh verilator
bench_cal := bash tb/unit/cal/run.sh
bench_core := bash tb/unit/core/run.sh
bench_models := bash tb/models/run.sh
bench_host := bash tb/unit/host/run.sh
bench_spy := bash tb/unit/spy/run.sh
bench_supervisor := bash tb/unit/supervisor/run.sh
.PHONY: $(UNIT_BENCHES:%=sim-unit-%)
sim-unit: $(UNIT_BENCHES:%=sim-unit-%)
$(UNIT_BENCHES:%=sim-unit-%): sim-unit-%:
	$(bench_$*)

# register block of the release 1.0 core, exported from its commit, so it needs the checkout's history
sim-release10:
	bash tb/unit/core/release10.sh

# The mutants stage runs the benches that its rows name on a clean copy of the tree, and stops
# unless each passes. In CI such a bench is run again only if the stage's log lacks that pass.
SHARED_BENCHES := core rx cal host spy supervisor
.PHONY: sim-unit-ci $(SHARED_BENCHES:%=sim-unit-ci-%)
sim-unit-ci: $(filter-out $(SHARED_BENCHES:%=sim-unit-%),$(UNIT_BENCHES:%=sim-unit-%)) $(SHARED_BENCHES:%=sim-unit-ci-%)
$(SHARED_BENCHES:%=sim-unit-ci-%): sim-unit-ci-%: mutants
	@if grep -qF "run: clean tree passes '$(bench_$*)' in " $(BUILD)/mutants.log; then \
	  echo "sim-unit: $* bench passed on the clean tree of the mutants stage, not run again," \
	    "log in $$(grep -lxF '$$ $(bench_$*)' $(BUILD)/mutants/clean-*.log 2>/dev/null | head -1)"; \
	else \
	  echo "sim-unit: the mutants stage did not pass '$(bench_$*)', running it"; \
	  $(bench_$*); \
	fi

# top-level cases against the model, the CI set
# Check the cases in the recipe, not as a prerequisite, so that the longest stage holds a job from
# the start.
sim-top:
	$(MAKE) cases-check
	JOBS=$(JOBS) bash tb/top/run_all.sh ci

# every top-level case, the release set
sim-top-release: cases-check
	bash tb/top/run_all.sh release

# the committed cases must be what the model writes now
cases-check:
	rm -rf $(BUILD)/cases && $(PYTHON) -m model.cases --out $(BUILD)/cases
	for c in $(BUILD)/cases/*/; do diff -r $$c tests/cases/top/$$(basename $$c) || exit 1; done
	for c in tests/cases/top/*/; do n=$$(basename $$c); [ $$n = smoke_idle ] || [ -d $(BUILD)/cases/$$n ] || { echo "cases: $$n is no longer generated"; exit 1; }; done

# Shell once, with the core as a black box, and each variant core alone
SHELL_RTL := $(filter-out rtl/core/%,$(RTL))
CORE_RTL := $(filter rtl/common/% rtl/core/%,$(RTL))
SHELL_NETLIST := $(BUILD)/synth/shell/shell.json
SHELL_MAP := constraints/shell_map.json
SHELL_SEED ?= 1
# The larger variant places the shell, so that the other core fits in what the shell leaves
SHELL_VARIANT ?= A
PNR_DIR = $(BUILD)/pnr/$(VARIANT)/seed$(SEED)

synth-shell:
	mkdir -p $(BUILD)/synth/shell
	$(PYTHON) flow/core_stub.py rtl/core/core_top.sv $(BUILD)/synth/shell/core_stub.sv
	$(STAGE) --name synth_shell --inputs $(SHELL_RTL) $(BUILD)/synth/shell/core_stub.sv flow/synth_shell.sh \
	  --outputs $(SHELL_NETLIST) -- bash flow/synth_shell.sh $(BUILD)/synth/shell $(BUILD)/synth/shell/core_stub.sv $(SHELL_RTL)

synth-core:
	$(STAGE) --name synth_core_$(VARIANT) --inputs $(CORE_RTL) flow/synth_core.sh \
	  --outputs $(BUILD)/synth/core_$(VARIANT)/core_top.json -- \
	  bash flow/synth_core.sh $(VARIANT) $(BUILD)/synth/core_$(VARIANT) $(CORE_RTL)

# The core of one variant joined to the shell
synth: synth-shell synth-core
	$(STAGE) --name combine_$(VARIANT) --inputs $(SHELL_NETLIST) $(BUILD)/synth/core_$(VARIANT)/core_top.json flow/combine.sh \
	  --outputs $(BUILD)/synth/$(VARIANT)/rpc_link_top.json -- \
	  bash flow/combine.sh $(SHELL_NETLIST) $(BUILD)/synth/core_$(VARIANT)/core_top.json $(BUILD)/synth/$(VARIANT)/rpc_link_top.json

# Both variants, the shell and the two cores side by side
pack:
	$(MAKE) -j3 synth-shell synth-core-A synth-core-B
	$(MAKE) -j2 pack-A pack-B
synth-core-%:
	$(MAKE) synth-core VARIANT=$*
pack-%:
	$(MAKE) synth VARIANT=$*
	bash flow/pack.sh $(BUILD)/synth/$*/rpc_link_top.json $(BUILD)/pack/$*

# Place the shell once in its regions, on one variant, and write its map
shell-place:
	$(MAKE) synth VARIANT=$(SHELL_VARIANT)
	bash flow/pnr.sh $(SHELL_VARIANT) $(SHELL_SEED) $(BUILD)/synth/$(SHELL_VARIANT)/rpc_link_top.json $(BUILD)/pnr/shell $(SHELL_NETLIST) || \
	  echo "shell-place: the run failed timing or a check, its placement is still mapped"
	$(PYTHON) scripts/shell_map.py --routed $(BUILD)/pnr/shell/routed.json --shell $(SHELL_NETLIST) --out $(SHELL_MAP)

# One variant on one seed with the shell locked to its map, then the routed checks
pnr: synth
	$(STAGE) --name pnr_$(VARIANT)_$(SEED) \
	  --inputs $(BUILD)/synth/$(VARIANT)/rpc_link_top.json $(SHELL_NETLIST) $(SHELL_MAP) $(LPF) constraints/clocks.lpf \
	  constraints/regions.txt flow/pnr.sh flow/preplace.py flow/restore_shell.py scripts/regions.py scripts/shell_map.py scripts/check_shell.py \
	  --outputs $(PNR_DIR)/report.json -- \
	  bash flow/pnr.sh $(VARIANT) $(SEED) $(BUILD)/synth/$(VARIANT)/rpc_link_top.json $(PNR_DIR) $(SHELL_NETLIST) $(SHELL_MAP)
	# hold, global clock and crossing checks of the routed run
	bash flow/checks.sh $(PNR_DIR) $(BUILD)/synth/$(VARIANT)/rpc_link_top.json

# four seeds side by side, since nextpnr uses one core
seeds: synth
	$(MAKE) -j4 $(addprefix pnr-seed-,$(SEEDS))
pnr-seed-%:
	$(MAKE) pnr SEED=$*

# four seeds of both variants side by side, after both are synthesized one at a time
PNR_RUNS := $(foreach v,A B,$(foreach s,$(SEEDS),pnr-$(v)-$(s)))
.PHONY: pnr-all $(PNR_RUNS)
pnr-all:
	$(MAKE) synth VARIANT=A
	$(MAKE) synth VARIANT=B
	$(MAKE) -k -j8 $(PNR_RUNS)
$(PNR_RUNS): pnr-%:
	$(MAKE) pnr VARIANT=$(word 1,$(subst -, ,$*)) SEED=$(word 2,$(subst -, ,$*))

model:
	$(PYTHON) -m model.figures --out runs/model/

mutants: SHELL := /bin/bash
mutants:
	mkdir -p $(BUILD)
	$(PYTHON) scripts/mutants.py run --jobs $(JOBS) 2>&1 | tee $(BUILD)/mutants.log; exit $${PIPESTATUS[0]}

# clock crossings of one routed seed
crossings:
	$(PYTHON) scripts/check_crossings.py --netlist $(BUILD)/pnr/$(VARIANT)/seed$(SEED)/routed.json \
	  --report $(BUILD)/pnr/$(VARIANT)/seed$(SEED)/report.json --sdf $(BUILD)/pnr/$(VARIANT)/seed$(SEED)/routed.sdf \
	  --synth $(BUILD)/synth/$(VARIANT)/rpc_link_top.json --crossings constraints/crossings.txt \
	  --out $(BUILD)/pnr/$(VARIANT)/seed$(SEED)/crossings.md

# line coverage of rtl/ over the release set and the unit benches, and the smoke test on the synthesized netlist
coverage:
	bash scripts/coverage.sh $(BUILD)/coverage
netlist-smoke:
	bash scripts/netlist_smoke.sh $(VARIANT) $(BUILD)/netlist/$(VARIANT)

# full-size runs, outside CI, with the sign-off rule; the record goes to build/release/record.md
release:
	bash scripts/release.sh

clean:
	rm -rf $(BUILD)/*

FORCE:
