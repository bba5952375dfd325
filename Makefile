# RPC link board: lint, tests, synthesis and place and route

VARIANT ?= A
SEED ?= 1
SEEDS ?= 1 2 3 4
PYTHON ?= python3
BUILD := build
STAGE := $(PYTHON) scripts/stage.py
RTL := $(shell grep -v '^\s*\#' rtl/files.f | grep -v '^\s*$$')
LPF := constraints/rpc_link.lpf

.PHONY: ci tools lint test-python pinout sim sim-unit sim-top sim-top-release cases-check \
        synth synth-shell synth-core pack shell-place pnr seeds crossings model mutants release clean

# test command of the README and CI
ci: tools lint test-python sim-unit sim-top pack mutants
	@echo "ci: every stage passed"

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

# model, pin, planted-fault and crossing-check tests
test-python:
	$(PYTHON) -m pytest -q tests

# unit testbenches
sim-unit:
	bash tb/unit/rx/run.sh verilator
	bash tb/unit/cal/run.sh
	bash tb/unit/core/run.sh
	bash tb/models/run.sh
	bash tb/unit/host/run.sh
	bash tb/unit/spy/run.sh

# top-level cases against the model, the CI set
sim-top: cases-check
	bash tb/top/run_all.sh ci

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

model:
	$(PYTHON) -m model.figures --out runs/model/

mutants:
	$(PYTHON) scripts/mutants.py run --jobs 4

# clock crossings of one routed seed
crossings:
	$(PYTHON) scripts/check_crossings.py --netlist $(BUILD)/pnr/$(VARIANT)/seed$(SEED)/routed.json \
	  --report $(BUILD)/pnr/$(VARIANT)/seed$(SEED)/report.json --sdf $(BUILD)/pnr/$(VARIANT)/seed$(SEED)/routed.sdf \
	  --synth $(BUILD)/synth/$(VARIANT)/rpc_link_top.json --crossings constraints/crossings.txt \
	  --out $(BUILD)/pnr/$(VARIANT)/seed$(SEED)/crossings.md

# full-size runs, outside CI: every seed of both variants must route, meet timing and pass the crossing check
release: ci sim-top-release
	bash tb/unit/spy/run.sh full
	$(MAKE) -k seeds VARIANT=A; $(MAKE) -k seeds VARIANT=B; true
	$(PYTHON) scripts/pnr_report.py --require-met --out $(BUILD)/release_pnr.md \
	  $(foreach v,A B,$(foreach s,$(SEEDS),$(BUILD)/pnr/$(v)/seed$(s)))
	for v in A B; do for s in $(SEEDS); do $(MAKE) crossings VARIANT=$$v SEED=$$s || exit 1; done; done

clean:
	rm -rf $(BUILD)/*

FORCE:
