SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

# The build reads the flow scripts, the kits and a Python with the layout viewer's module
# from the environment, and stops here if one is missing, rather than deep in a run.
ENVIRONMENT := FLOW_HOME PDK_ROOT PYTHON_EXE
$(foreach variable,$(ENVIRONMENT),$(if $(value $(variable)),,$(error $(variable) is not set. \
  The build needs FLOW_HOME (OpenROAD-flow-scripts' flow folder), PDK_ROOT (the folder that \
  holds asap7 and ihp-sg13g2) and PYTHON_EXE (a Python with the klayout module); see the README)))

LEVELS := vex_asap7 vex_sg13g2 vex_asap7_1ghz
# one level of each multiplier slice count, for benches that do not depend on the period
CONFIG_BENCH_LEVELS := vex_asap7 vex_sg13g2
BUILD := build

# the kit of each level: vex_asap7_1ghz is the 1 GHz grade of vex_asap7, on the same kit,
# outline and settings
kit_vex_asap7 := asap7
kit_vex_sg13g2 := sg13g2
kit_vex_asap7_1ghz := asap7
level_kit = $(kit_$(1))
# the wrappers of kit cells, each kit's in its own folder, users last
kit_rtl = $(addprefix rtl/$(1)/,vex_clock_gate.sv vex_tie_pair.sv vex_spare_logic.sv vex_spare_register.sv vex_spares.sv)
# A stamp's date moves only when the content of its inputs changes, so that a fresh
# checkout over a kept build folder redoes only the stages whose inputs differ.
stamp = $(shell mkdir -p $(dir $(1)); \
	sum=$$(cat $(2) | sha1sum | cut -c1-40); \
	test -f $(1) && test "$$(cat $(1))" = "$$sum" || echo "$$sum" > $(1); \
	echo $(1))

# the multiplier slice count of a level, from the define in its design file
mul_slices = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["defines"]["VEX_MUL_SLICES"])' designs/$(1).json)

# Every build of a level is held to the pins and abstract of release 1.1, which the
# tables in release/ keep.
RELEASE := 1.1
RELEASE_COMMIT := 0792564
release_table = release/$(RELEASE)/$(1)_$(2).tsv

include tools/synth.mk
include tools/orfs.mk
include tools/equivalence.mk
include tools/sim.mk
include tools/views.mk
include tools/metal.mk
include tools/clock_trial.mk

.PHONY: help
help:
	@echo "make ci                 what CI runs on every landing"
	@echo "make bench              every run of the testbench in Verilator"
	@echo "make lint               Verilator lint of the RTL of every level, warnings printed"
	@echo "make synth              synthesis of every level"
	@echo "make config-gates       spare cells, configuration tie pairs and their AND gates in each synthesized netlist"
	@echo "make place              layout of every level through placement"
	@echo "make placed-units       placed cells of every level coloured by unit"
	@echo "make equivalence        equivalence of the placed netlists with the RTL"
	@echo "make check-floorplan    floorplan and scan targets on the placed layouts"
	@echo "make early              sign-off of constraints and taps on the placed layouts"
	@echo "make signoff-function   sign-off of the lock, design, bench and mutants"
	@echo "make own-checks         own scripts: reset X, scan shift, scan exit, gated flops, Vt mix"
	@echo "make signoff            every level to GDS, the sign-off command and the own scripts"
	@echo "make drc-windows        further draws of the ASAP7 deck's windows on the final GDS"
	@echo "make clock-trial-LEVEL  the tree step again without the spare clock gates, beside the level's own tree"
	@echo "make bench-4state       every run of the testbench in the four-state simulator"
	@echo "make config-bench       the configuration word bench at one and two slices, in both simulators"
	@echo "make config-bench-bad-input  the configuration word bench on a revision of 0x21, which must fail"
	@echo "make first-flag-proof   proof that lane 0's first flag stuck at 1 changes no operation field"
	@echo "make views              hand-off views of every level from the routed layouts"
	@echo "make metal-CHANGE-LEVEL metal-only change eco/CHANGE_LEVEL.txt on the level's released layout, with its views"
	@echo "make metal-synth-CHANGE-LEVEL  the RTL with eco/CHANGE_KIT.patch, synthesized for the change's sign-off"
	@echo "make release-pins-<level>, make release-abstract-<level>  tables of the released pins and abstract"
	@echo "make family-paths-placed-vex_asap7_1ghz  closure families of the 1 GHz grade, placed, propagated clocks"
	@echo "make family-paths-routed-vex_asap7_1ghz  the same on the routed layout with the sign-off extraction"

# first flag proof
# The mutant's operation fields run beside the design's in a copy of the RTL, with the
# clock gates turned into load enables, and must equal them in every cycle.

FIRST_FLAG_DIR := $(BUILD)/first_flag/proof

$(FIRST_FLAG_DIR)/rtl/vex_mul_unit.sv: rtl/*.sv rtl/sg13g2/*.sv formal/first_flag.sby tests/cases/first_flag_shadow.patch formal/ungate_clocks.py
	rm -rf $(FIRST_FLAG_DIR)
	mkdir -p $(FIRST_FLAG_DIR)/sim
	cp -r rtl $(FIRST_FLAG_DIR)/
	cp -r sim/cells $(FIRST_FLAG_DIR)/sim/
	patch -s -p1 -d $(FIRST_FLAG_DIR) < tests/cases/first_flag_shadow.patch
	python3 formal/ungate_clocks.py $(FIRST_FLAG_DIR)/rtl/*.sv
	cp formal/first_flag.sby $(FIRST_FLAG_DIR)/

.PHONY: first-flag-proof first-flag-proof-bad-input
first-flag-proof: $(FIRST_FLAG_DIR)/rtl/vex_mul_unit.sv
	cd $(FIRST_FLAG_DIR) && for task in one_slice two_slices; do \
	  sby -f first_flag.sby $$task > $$task.log 2>&1; \
	  grep -h "summary:.*engine_0\|DONE" $$task.log; \
	  grep -q "DONE (PASS, rc=0)" $$task.log || exit 1; \
	done

# With the flag stuck at 0 the operation fields stop at M1, and the proof must fail.
first-flag-proof-bad-input: $(FIRST_FLAG_DIR)/rtl/vex_mul_unit.sv
	cd $(FIRST_FLAG_DIR) && for task in one_slice_bad two_slices_bad; do \
	  sby -f first_flag.sby $$task > $$task.log 2>&1; \
	  grep -h "failed assertion\|DONE" $$task.log; \
	  grep -q "DONE (FAIL, rc=2)" $$task.log || { echo "the proof did not fail on $$task"; exit 1; }; \
	done
	@echo "the first flag proof failed with the flag stuck at 0, as it must"

# bench

BENCH_DIR := $(BUILD)/bench
BENCH_THREADS := 4
bench_sources = $(shell python3 -c 'import json; d = json.load(open("designs/$(1).json")); print(" ".join(d["files"] + d["bench"]["files"]))')
bench_runs = $(shell python3 -c 'import json; d = json.load(open("designs/$(1).json")); print("\n".join(a.replace(" ", "%20") for a in d["bench"]["plusargs"]))')
bench_period = $(shell python3 -c 'import json; d = json.load(open("designs/$(1).json")); print(d["clocks"][0]["period_ns"])')
# models of the kit cells that the RTL instantiates
bench_cell_models_vex_asap7 := $(sort $(wildcard sim/cells/*_ASAP7_75t_R.v))
bench_cell_models_vex_sg13g2 := $(sort $(wildcard sim/cells/sg13g2_*.v))
bench_cell_models_vex_asap7_1ghz := $(bench_cell_models_vex_asap7)

define bench_level
$(BENCH_DIR)/$(1)/Vvex_tb: $(call stamp,$(BENCH_DIR)/$(1)/inputs.sha,$(call bench_sources,$(1)) $(bench_cell_models_$(1)) designs/$(1).json)
	rm -rf $(BENCH_DIR)/$(1)/obj
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  +define+VEX_MUL_SLICES=$(call mul_slices,$(1)) \
	  --top-module vex_tb -Mdir $(BENCH_DIR)/$(1)/obj -o ../Vvex_tb \
	  $(call bench_sources,$(1)) $(bench_cell_models_$(1)) > $(BENCH_DIR)/$(1)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/$(1)/build.log; exit 1; }

.PHONY: bench-$(1)
bench-$(1): $(BENCH_DIR)/$(1)/Vvex_tb
	scripts/run_bench.sh $(1) $(BENCH_DIR)/$(1)/Vvex_tb $(BENCH_DIR)/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call bench_level,$(level))))

.PHONY: bench
bench: $(addprefix bench-,$(LEVELS))

lint_sources = $(filter-out tb/%,$(call bench_sources,$(1))) $(bench_cell_models_$(1))

.PHONY: lint illegal-slices
lint:
	$(foreach level,$(LEVELS),verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME --top-module trona_vex \
	  +define+VEX_MUL_SLICES=$(call mul_slices,$(level)) $(call lint_sources,$(level)) &&) true

# a slice count other than 1 or 2 must stop elaboration
illegal-slices:
	! verilator --lint-only -Wno-lint -Wno-style --top-module trona_vex +define+VEX_MUL_SLICES=3 \
	  $(call lint_sources,vex_asap7) > $(BUILD)/illegal_slices.log 2>&1
	grep 'only 1 or 2 slices are built' $(BUILD)/illegal_slices.log
	@echo "elaboration stopped at three slices, as it must"

# configuration word bench, with the runs that the level's sign-off configuration lists

CONFIG_BENCH_DIR := $(BUILD)/config_bench
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
config_bench_runs = $(shell python3 -c 'import sys, tomllib; config = tomllib.load(open(sys.argv[1], "rb")); \
	print("\n".join(run.replace(" ", "%20") for bench in config.get("extra_bench", []) if bench["top"] == "vex_config_tb" \
	for run in bench["plusargs"]))' signoff/$(1).toml)
config_bench_cells_vex_asap7 := $(sort $(wildcard sim/cells/*_ASAP7_75t_R.v))
config_bench_cells_vex_sg13g2 := $(sort $(wildcard sim/cells/sg13g2_*.v))

# Runs every configuration bench run of level $(1) with command $(2), logs in $(3). A run
# passes when its last line, the simulator's report and warnings aside, is BENCH PASS.
config_bench_check = mkdir -p $(3); \
	passed=0; failed=0; \
	for run in $(call config_bench_runs,$(1)); do \
	  args=$${run//%20/ }; \
	  log=$(3)/$$(echo "$$args" | tr -c 'a-zA-Z0-9=\n' '_').log; \
	  timeout 120 $(2) $$args +period_ns=$(call bench_period,$(1)) > $$log 2>&1; \
	  if [ "$$(grep -v '^- \|: warning:' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); echo "pass  $$args"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$args  $$log"; grep -m 3 '^ERROR' $$log; \
	  fi; \
	done; \
	echo "$(1) configuration bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

# Builds the configuration bench of level $(1) from the RTL files $(2) into folder $(3).
config_bench_build = rm -rf $(3)/obj; \
	mkdir -p $(3); \
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  +define+VEX_MUL_SLICES=$(call mul_slices,$(1)) \
	  --top-module vex_config_tb -Mdir $(3)/obj -o ../Vvex_config_tb \
	  $(2) tb/vex_config_tb.sv $(config_bench_cells_$(1)) > $(3)/build.log 2>&1 \
	  || { tail -30 $(3)/build.log; exit 1; }

define config_bench_level
$(CONFIG_BENCH_DIR)/$(1)/Vvex_config_tb: $(call stamp,$(CONFIG_BENCH_DIR)/$(1)/inputs.sha,$(call design_files,$(1)) tb/vex_config_tb.sv $(config_bench_cells_$(1)) designs/$(1).json)
	$$(call config_bench_build,$(1),$(call design_files,$(1)),$(CONFIG_BENCH_DIR)/$(1))

.PHONY: config-bench-verilator-$(1)
config-bench-verilator-$(1): $(CONFIG_BENCH_DIR)/$(1)/Vvex_config_tb
	@$$(call config_bench_check,$(1),$(CONFIG_BENCH_DIR)/$(1)/Vvex_config_tb,$(CONFIG_BENCH_DIR)/$(1)/runs)
endef

$(foreach level,$(CONFIG_BENCH_LEVELS),$(eval $(call config_bench_level,$(level))))

# A copy of the RTL whose revision reads 0x21 must fail every run on the revision.
CONFIG_BENCH_BAD_DIR := $(CONFIG_BENCH_DIR)/bad-input

.PHONY: config-bench config-bench-verilator config-bench-bad-input
config-bench: config-bench-verilator config-bench-4state
config-bench-verilator: $(addprefix config-bench-verilator-,$(CONFIG_BENCH_LEVELS))

config-bench-bad-input:
	rm -rf $(CONFIG_BENCH_BAD_DIR)
	mkdir -p $(CONFIG_BENCH_BAD_DIR)
	cp -r rtl $(CONFIG_BENCH_BAD_DIR)/
	patch -s -p1 -d $(CONFIG_BENCH_BAD_DIR) < tests/cases/config_revision_21.patch
	@$(call config_bench_build,vex_asap7,$(addprefix $(CONFIG_BENCH_BAD_DIR)/,$(call design_files,vex_asap7)),$(CONFIG_BENCH_BAD_DIR))
	@( $(call config_bench_check,vex_asap7,$(CONFIG_BENCH_BAD_DIR)/Vvex_config_tb,$(CONFIG_BENCH_BAD_DIR)/runs) ) \
	  > $(CONFIG_BENCH_BAD_DIR)/runs.log; \
	  cat $(CONFIG_BENCH_BAD_DIR)/runs.log; \
	  grep -q 'configuration bench: 0 passed' $(CONFIG_BENCH_BAD_DIR)/runs.log \
	  || { echo "the configuration bench passed a run on a revision of 0x21"; exit 1; }
	@for log in $(CONFIG_BENCH_BAD_DIR)/runs/*.log; do \
	  grep -q 'revision 21, expected 22' $$log || { echo "$$log does not fail on the revision"; exit 1; }; \
	done
	@echo "the configuration bench failed on a revision of 0x21, as it must"

# implementation

.PHONY: synth place equivalence
synth: $(addprefix synth-,$(LEVELS))

# every spare cell, both ties of every configuration pair and one AND gate with config_read_q
# for each configuration bit, in each synthesized netlist
CONFIG_GATES_DIR := $(BUILD)/config_gates
CONFIG_GATES_BAD_BIT := 13

.PHONY: config-gates config-gates-bad-input $(addprefix config-gates-,$(LEVELS))
config-gates: $(addprefix config-gates-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval config-gates-$(level): $(BUILD)/$(level)/synth/$(level).v))
$(addprefix config-gates-,$(LEVELS)): config-gates-%:
	python3 scripts/config_gates.py --kit $(call level_kit,$*) $(BUILD)/$*/synth/$*.v

# the ASAP7 netlist with one bit's gate removed and its tie on the gate's output must fail
config-gates-bad-input: $(BUILD)/vex_asap7/synth/vex_asap7.v
	mkdir -p $(CONFIG_GATES_DIR)
	python3 tests/cases/config_gate_removed.py $< $(CONFIG_GATES_DIR)/gate_removed.v $(CONFIG_GATES_BAD_BIT)
	@( python3 scripts/config_gates.py --kit asap7 $(CONFIG_GATES_DIR)/gate_removed.v > $(CONFIG_GATES_DIR)/gate_removed.log 2>&1 ) \
	  && { cat $(CONFIG_GATES_DIR)/gate_removed.log; echo "the configuration gate check passed a bit without its gate"; exit 1; } \
	  || grep '^FAIL bit $(CONFIG_GATES_BAD_BIT):' $(CONFIG_GATES_DIR)/gate_removed.log \
	  || { cat $(CONFIG_GATES_DIR)/gate_removed.log; echo "the configuration gate check did not fail on bit $(CONFIG_GATES_BAD_BIT)"; exit 1; }
	@echo "the configuration gate check failed on bit $(CONFIG_GATES_BAD_BIT) without its gate, as it must"
place: $(addprefix placed-def-,$(LEVELS)) $(addprefix placed-png-,$(LEVELS))
equivalence: $(addprefix equivalence-,$(LEVELS))

# bounded miter of the first-beat gate against release 2.0
# The equivalence checker finds no register relation between the two RTLs, so this stands
# in for that one link. It holds for MITER_CYCLES clock cycles from reset and proves nothing
# beyond them.
MITER_REFERENCE ?= e10dd45
MITER_CANDIDATE ?= da9f87b
MITER_SLICES ?= 1
MITER_CYCLES ?= 12
MITER_WALL_S ?= 1200
MITER_DIR = $(BUILD)/first_beat_miter$(if $(MITER_PATCH),_bad)

.PHONY: first-beat-miter first-beat-miter-bad-input
first-beat-miter:
	rm -rf $(MITER_DIR)
	mkdir -p $(MITER_DIR)/reference $(MITER_DIR)/candidate
	git archive $(MITER_REFERENCE) rtl | tar -x -C $(MITER_DIR)/reference
	git archive $(MITER_CANDIDATE) rtl | tar -x -C $(MITER_DIR)/candidate
	$(if $(MITER_PATCH),patch -s -p1 -d $(MITER_DIR)/candidate < $(MITER_PATCH))
	MITER_REFERENCE_RTL=$(MITER_DIR)/reference/rtl MITER_CANDIDATE_RTL=$(MITER_DIR)/candidate/rtl \
	  MITER_SLICES=$(MITER_SLICES) MITER_OUT=$(MITER_DIR) TMPDIR=/tmp \
	  yosys -q -l $(MITER_DIR)/model.log -c scripts/first_beat_miter.tcl > /dev/null
	TMPDIR=/tmp yosys-abc -c "read_aiger $(MITER_DIR)/miter.aig; print_stats; \
	  bmc3 -F $$(( 2 * $(MITER_CYCLES) )) -T $(MITER_WALL_S) -v" > $(MITER_DIR)/bmc.log 2>&1
	@if grep -q 'was asserted in frame' $(MITER_DIR)/bmc.log; then \
	  grep 'was asserted in frame' $(MITER_DIR)/bmc.log; \
	  echo "first-beat miter: $(MITER_CANDIDATE) differs from $(MITER_REFERENCE) within $(MITER_CYCLES) cycles"; exit 1; \
	elif grep -q 'No output asserted in $(shell echo $$(( 2 * $(MITER_CYCLES) ))) frames' $(MITER_DIR)/bmc.log; then \
	  echo "first-beat miter: $(MITER_CANDIDATE) equals $(MITER_REFERENCE) for $(MITER_CYCLES) cycles from reset, $(MITER_SLICES) slice(s), bounded"; \
	else \
	  tail -5 $(MITER_DIR)/bmc.log; echo "first-beat miter: not finished within $(MITER_CYCLES) cycles"; exit 1; \
	fi

# the same with the RD fields loaded at beat 1 must fail
first-beat-miter-bad-input:
	! $(MAKE) --no-print-directory first-beat-miter MITER_PATCH=tests/cases/first_beat_gate_at_beat_one.patch \
	  > $(BUILD)/first_beat_miter_bad.log 2>&1
	grep -q 'differs from' $(BUILD)/first_beat_miter_bad.log \
	  || { tail $(BUILD)/first_beat_miter_bad.log; echo "the miter did not find the difference"; exit 1; }
	@echo "the miter found the first-beat gate at beat 1, as it must"

# release tables, written again only from the release's own files
release_def_sha1_vex_asap7 := 9f59c2c7bb22d0d377b25551105fb34c7230e22d
release_def_sha1_vex_asap7_1ghz := d84e41b1f525cc01333e4799db8613897a47e74c
release_def_sha1_vex_sg13g2 := 68bd03aa09bd3d3b53195cde02712e73469a3673
release_lef_sha1_vex_asap7 := 1728e1243622017f0ec875c5a7e1f10f8624926d
release_lef_sha1_vex_asap7_1ghz := 1728e1243622017f0ec875c5a7e1f10f8624926d
release_lef_sha1_vex_sg13g2 := 8512d8acf384763e918bc9d4a0957d4f400a7403
release_def = $(or $(RELEASE_DEF),$(BUILD)/$(1)/final.def)
release_lef = $(or $(RELEASE_LEF),$(BUILD)/$(1)/views/$(1).lef)
same_digest = test "$$(sha1sum < $(1) | cut -c1-40)" = "$(2)" || { echo "$(1) is not $(3) of release $(RELEASE)"; exit 1; }

.PHONY: $(addprefix release-pins-,$(LEVELS)) $(addprefix release-abstract-,$(LEVELS))
$(addprefix release-pins-,$(LEVELS)): release-pins-%:
	$(call same_digest,$(call release_def,$*),$(release_def_sha1_$*),the final DEF of $*)
	DEF=$(call release_def,$*) LEF="$(clock_tree_lef_$*)" TABLE=$(call release_table,$*,pins) \
	  TABLE_COMMAND="make $@$(if $(RELEASE_DEF), RELEASE_DEF=$(RELEASE_DEF))" \
	  TABLE_SOURCE="the final DEF of release $(RELEASE) (commit $(RELEASE_COMMIT))" \
	  openroad -no_init -exit scripts/pin_table.tcl
$(addprefix release-abstract-,$(LEVELS)): release-abstract-%:
	$(call same_digest,$(call release_lef,$*),$(release_lef_sha1_$*),the abstract of $*)
	ABSTRACT=$(call release_lef,$*) TABLE=$(call release_table,$*,abstract) \
	  TABLE_COMMAND="make $@$(if $(RELEASE_LEF), RELEASE_LEF=$(RELEASE_LEF))" \
	  TABLE_SOURCE="the abstract that make views wrote from the routed layout of release $(RELEASE) (commit $(RELEASE_COMMIT))" \
	  tclsh scripts/abstract_table.tcl

# the 1 GHz grade is held equal to the outline, pins and keep-outs of vex_asap7
check_floorplan_reference_vex_asap7_1ghz := $(BUILD)/vex_asap7/placed.def
check_floorplan = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_CONFIG=flow/$(1)/config.mk \
	CHECK_COUNTS=$(BUILD)/$(1)/synth/counts.txt CHECK_NETLIST=$(BUILD)/$(1)/synth/$(1).v \
	CHECK_REFERENCE_DEF=$(check_floorplan_reference_$(1)) \
	CHECK_RELEASE_PINS=$(call release_table,$(1),pins) CHECK_RELEASE_ABSTRACT=$(call release_table,$(1),abstract) \
	openroad -no_init -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan $(addprefix check-floorplan-,$(LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))
check-floorplan-vex_asap7_1ghz: $(check_floorplan_reference_vex_asap7_1ghz)
$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%: $(BUILD)/%/placed.def
	$(call check_floorplan,$*,$(BUILD)/$*/placed.def)

# every broken copy must fail on its own item
.PHONY: check-floorplan-bad-input
check-floorplan-bad-input: $(addprefix $(BUILD)/,$(addsuffix /placed.def,$(LEVELS)))
	mkdir -p $(BUILD)/check_bad
	python3 tests/cases/pin_off_edge.py $(BUILD)/vex_sg13g2/placed.def $(BUILD)/check_bad/pin_off_edge.def
	! $(call check_floorplan,vex_sg13g2,$(BUILD)/check_bad/pin_off_edge.def) | tee $(BUILD)/check_bad/pin_off_edge.log
	grep '^FAIL pin_edges ' $(BUILD)/check_bad/pin_off_edge.log
	@echo "the floorplan check failed on a pin moved off its edge, as it must"
	python3 tests/cases/pin_along_edge.py $(BUILD)/vex_sg13g2/placed.def $(BUILD)/check_bad/pin_along_release.def
	! $(call check_floorplan,vex_sg13g2,$(BUILD)/check_bad/pin_along_release.def) | tee $(BUILD)/check_bad/pin_along_release.log
	grep '^PASS pin_edges ' $(BUILD)/check_bad/pin_along_release.log
	grep '^PASS release_order ' $(BUILD)/check_bad/pin_along_release.log
	grep '^FAIL release_shapes .*issue_valid ' $(BUILD)/check_bad/pin_along_release.log
	@echo "the floorplan check failed on a pin of vex_sg13g2 moved along its edge from its release 1.1 place, as it must"
	python3 tests/cases/pin_along_edge.py $(BUILD)/vex_asap7_1ghz/placed.def $(BUILD)/check_bad/pin_along_edge.def
	! $(call check_floorplan,vex_asap7_1ghz,$(BUILD)/check_bad/pin_along_edge.def) | tee $(BUILD)/check_bad/pin_along_edge.log
	grep '^PASS pin_edges ' $(BUILD)/check_bad/pin_along_edge.log
	grep '^FAIL same_pins ' $(BUILD)/check_bad/pin_along_edge.log
	@echo "the floorplan check failed on a pin of vex_asap7_1ghz moved along its edge, as it must"
	python3 tests/cases/notch_into_halo.py $(BUILD)/vex_asap7/placed.def $(BUILD)/check_bad/notch_into_halo.def
	! $(call check_floorplan,vex_asap7,$(BUILD)/check_bad/notch_into_halo.def) | tee $(BUILD)/check_bad/notch_into_halo.log
	grep '^FAIL notch_halo ' $(BUILD)/check_bad/notch_into_halo.log
	@echo "the floorplan check failed on rows grown into the spare around the TCM array, as it must"
	python3 tests/cases/spare_group_removed.py $(BUILD)/vex_asap7/placed.def $(BUILD)/check_bad/spare_group_removed.def
	! $(call check_floorplan,vex_asap7,$(BUILD)/check_bad/spare_group_removed.def) | tee $(BUILD)/check_bad/spare_group_removed.log
	grep '^FAIL spare_logic ' $(BUILD)/check_bad/spare_group_removed.log
	grep '^FAIL tie_pairs ' $(BUILD)/check_bad/spare_group_removed.log
	grep '^FAIL spare_groups ' $(BUILD)/check_bad/spare_group_removed.log
	@echo "the floorplan check failed on a placed layout without one spare logic group, as it must"
	python3 tests/cases/spare_group_in_notch.py $(BUILD)/vex_sg13g2/placed.def $(BUILD)/check_bad/spare_group_in_notch.def
	! $(call check_floorplan,vex_sg13g2,$(BUILD)/check_bad/spare_group_in_notch.def) | tee $(BUILD)/check_bad/spare_group_in_notch.log
	grep '^FAIL spare_notch ' $(BUILD)/check_bad/spare_group_in_notch.log
	@echo "the floorplan check failed on a spare logic group moved into the notch, as it must"

# placed cells coloured by unit
unit_picture_lef_vex_asap7 = $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
unit_picture_lef_vex_sg13g2 = $(SG13G2_PLATFORM)/lef/sg13g2_stdcell.lef
unit_picture_lef_vex_asap7_1ghz = $(unit_picture_lef_vex_asap7)

.PHONY: placed-units $(addprefix placed-units-,$(LEVELS))
placed-units: $(addprefix placed-units-,$(LEVELS))
$(addprefix placed-units-,$(LEVELS)): placed-units-%: $(BUILD)/%/placed.def
	$(PYTHON_EXE) flow/unit_picture.py $< $(BUILD)/$*/placed_units.png $(unit_picture_lef_$*)

# feed points of the drop check, from the final layout, for the [power] table of the
# sign-off configuration
feed_points_vex_asap7 := FEED_MODE=crossings FEED_LOWER=M8 FEED_UPPER=M9
feed_points_vex_sg13g2 := FEED_MODE=chip_straps FEED_UPPER=TopMetal1 FEED_PITCH=75.6 \
	FEED_OFFSET_VDD=37.8 FEED_OFFSET_VSS=75.6 FEED_END_GAP=1.1
feed_points_vex_asap7_1ghz := $(feed_points_vex_asap7)

.PHONY: $(addprefix feed-points-,$(LEVELS))
$(addprefix feed-points-,$(LEVELS)): feed-points-%: $(BUILD)/%/final.def
	$(feed_points_$*) DEF=$< LEF="$(clock_tree_lef_$*)" FEED_OUT=$(BUILD)/$*/feed_points.toml \
	  openroad -no_init -exit scripts/feed_points.tcl
	@cat $(BUILD)/$*/feed_points.toml | cut -c1-200

# sign-off

.PHONY: early $(addprefix early-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))
$(addprefix early-,$(LEVELS)): early-%: $(BUILD)/%/placed.def
	signoff run signoff/$*.toml --early $(BUILD)/$*/placed.def --out $(BUILD)/signoff/$*.early

.PHONY: signoff-function $(addprefix signoff-function-,$(LEVELS))
signoff-function: $(addprefix signoff-function-,$(LEVELS))
$(addprefix signoff-function-,$(LEVELS)): signoff-function-%:
	mkdir -p $(BUILD)/signoff
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/$*.function \
	  2>&1 | tee $(BUILD)/signoff/$*.function.log

# While signoff/pending holds a level's mutants:run row (a fault of the sign-off command's
# mutants check, at times failing to start a bench with "Text file busy"), a function run
# that the row left open has its mutants check run once more, alone, and CI fails unless it
# passes. One level at a time, after the function runs.
.PHONY: mutants-again mutants-again-bad-input $(addprefix mutants-again-,$(LEVELS))
mutants-again: $(addprefix mutants-again-,$(LEVELS))
$(addprefix mutants-again-,$(LEVELS)): mutants-again-%:
	bash scripts/mutants_again.sh $* $(BUILD)/signoff/$*.function.log $(BUILD)/signoff/$*.mutants

# each bad log must fail without starting a run
mutants-again-bad-input:
	mkdir -p $(BUILD)/check_bad
	rm -rf $(BUILD)/check_bad/no_verdict $(BUILD)/check_bad/other_open $(BUILD)/check_bad/other_level
	printf 'PASS  mutants      2 of 2 items passed, 335 s\n' > $(BUILD)/check_bad/no_verdict.log
	! bash scripts/mutants_again.sh vex_asap7 $(BUILD)/check_bad/no_verdict.log $(BUILD)/check_bad/no_verdict \
	  | tee $(BUILD)/check_bad/no_verdict.out
	grep -q 'no passing verdict line' $(BUILD)/check_bad/no_verdict.out
	printf 'SIGNOFF PARTIAL vex_asap7 (not signed off): 3 passed; open: bench, mutants; not run: size\n' \
	  > $(BUILD)/check_bad/other_open.log
	! bash scripts/mutants_again.sh vex_asap7 $(BUILD)/check_bad/other_open.log $(BUILD)/check_bad/other_open \
	  | tee $(BUILD)/check_bad/other_open.out
	grep -q 'checks open other than mutants' $(BUILD)/check_bad/other_open.out
	printf 'SIGNOFF PARTIAL vex_sg13g2 (not signed off): 5 passed; not run: size\n' > $(BUILD)/check_bad/other_level.log
	! bash scripts/mutants_again.sh vex_asap7 $(BUILD)/check_bad/other_level.log $(BUILD)/check_bad/other_level \
	  | tee $(BUILD)/check_bad/other_level.out
	grep -q 'no passing verdict line' $(BUILD)/check_bad/other_level.out
	test ! -e $(BUILD)/check_bad/no_verdict -a ! -e $(BUILD)/check_bad/other_open -a ! -e $(BUILD)/check_bad/other_level
	@echo "the mutants stand-in failed on a log with no verdict line, on one with another check open and on another level's log, as it must"

# scan_en must be timed for setup and hold at every corner of some mode, read from the slack
# lists of each level's sign-off run
.PHONY: scan-enable-paths scan-enable-paths-bad-input $(addprefix scan-enable-paths-,$(LEVELS))
scan-enable-paths: $(addprefix scan-enable-paths-,$(LEVELS))
$(addprefix scan-enable-paths-,$(LEVELS)): scan-enable-paths-%:
	$(PYTHON_EXE) scripts/port_paths.py scan_en $(or $(SIGNOFF_OUT),$(BUILD)/signoff/$*)

# the slack lists of vex_asap7's run without the endpoints from scan_en must fail
scan-enable-paths-bad-input:
	rm -rf $(BUILD)/scan_enable_bad
	cd $(or $(SIGNOFF_OUT),$(BUILD)/signoff/vex_asap7) && for session in timing/*/*/sta.tsv; do \
	  mkdir -p $(CURDIR)/$(BUILD)/scan_enable_bad/$$(dirname $$session); \
	  awk -F'\t' '!($$1 == "slack" && $$7 == "scan_en")' $$session > $(CURDIR)/$(BUILD)/scan_enable_bad/$$session; \
	done
	test -n "$$(ls $(BUILD)/scan_enable_bad/timing/shift/*/sta.tsv)"
	! $(PYTHON_EXE) scripts/port_paths.py scan_en $(BUILD)/scan_enable_bad > $(BUILD)/scan_enable_bad/check.log 2>&1
	grep '^port-paths: FAIL: no mode times scan_en' $(BUILD)/scan_enable_bad/check.log
	@echo "the scan_en paths check failed on slack lists without scan_en, as it must"

# own checks

.PHONY: own-checks gated-flops vt-mix
own-checks: reset-x scan-shift scan-exit gated-flops vt-mix
gated-flops: synth
	for level in $(LEVELS); do \
	  NETLIST=$(BUILD)/$$level/synth/$$level.v LIBERTY="$$(cat $(BUILD)/$$level/synth/liberty.txt)" \
	    sta -no_init -no_splash -exit scripts/gated_flops.tcl || exit 1; \
	done
vt-mix: synth-vex_asap7 synth-vex_asap7_1ghz
	$(foreach level,vex_asap7 vex_asap7_1ghz,\
	  NETLIST=$(BUILD)/$(level)/synth/$(level).v LIBERTY="$$(cat $(BUILD)/$(level)/synth/liberty.txt)" \
	    sta -no_init -no_splash -exit scripts/vt_mix.tcl &&) true

# clock tree on the routed layout, one corner a session, with the sign-off extraction

NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
SG13G2_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
clock_tree_corners_vex_asap7 := SS TT FF
clock_tree_corners_vex_sg13g2 := slow_1p08V_125C fast_1p32V_m40C
clock_tree_lef_vex_asap7 = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(wildcard $(ASAP7_LEF)/asap7sc7p5t_28_*_1x_220121a.lef)
clock_tree_lef_vex_sg13g2 = $(SG13G2_PLATFORM)/lef/sg13g2_tech.lef $(SG13G2_PLATFORM)/lef/sg13g2_stdcell.lef
clock_tree_liberty_vex_asap7 = $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,RVT LVT SLVT,$(NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib.gz))) \
	$(filter %_$(1)_nldm_220123.lib,$(asap7_gate_liberty))
clock_tree_liberty_vex_sg13g2 = $(SG13G2_PLATFORM)/lib/sg13g2_stdcell_$(1).lib
clock_tree_corners_vex_asap7_1ghz := $(clock_tree_corners_vex_asap7)
clock_tree_lef_vex_asap7_1ghz = $(clock_tree_lef_vex_asap7)
clock_tree_liberty_vex_asap7_1ghz = $(call clock_tree_liberty_vex_asap7,$(1))

.PHONY: clock-tree $(addprefix clock-tree-,$(LEVELS))
clock-tree: $(addprefix clock-tree-,$(LEVELS))
clock-tree-vex_asap7 clock-tree-vex_asap7_1ghz: asap7-gate-liberty
clock-trial-vex_asap7 clock-trial-vex_asap7_1ghz: asap7-gate-liberty
$(addprefix clock-tree-,$(LEVELS)): clock-tree-%:
	$(foreach corner,$(clock_tree_corners_$*),\
	  LEVEL=$* CORNER=$(corner) DEF=$(BUILD)/$*/final.def LEF="$(clock_tree_lef_$*)" \
	    LIBERTY="$(call clock_tree_liberty_$*,$(corner))" SDC=constraints/$*_func.sdc \
	    SPEF=$(BUILD)/signoff/$*/parasitics/$(corner).spef \
	    openroad -no_init -exit scripts/clock_tree.tcl &&) true

# pins, and leakage and setup slack of each cell at the slow corner, of the routed layout
# with the sign-off extraction, for the power analysis
POWER_ANALYSIS_DIR := $(BUILD)/power_analysis
.PHONY: $(addprefix power-netlist-,$(LEVELS))
power-netlist-vex_asap7 power-netlist-vex_asap7_1ghz: asap7-gate-liberty
$(addprefix power-netlist-,$(LEVELS)): power-netlist-%:
	mkdir -p $(POWER_ANALYSIS_DIR)/$*
	OUT_DIR=$(POWER_ANALYSIS_DIR)/$* DEF=$(BUILD)/$*/final.def LEF="$(clock_tree_lef_$*)" \
	  LIBERTY="$(call clock_tree_liberty_$*,$(firstword $(clock_tree_corners_$*)))" SDC=constraints/$*_func.sdc \
	  SPEF=$(or $(SIGNOFF_OUT),$(BUILD)/signoff/$*)/parasitics/$(firstword $(clock_tree_corners_$*)).spef \
	  openroad -no_init -exit scripts/power_netlist.tcl > $(POWER_ANALYSIS_DIR)/$*/netlist.log 2>&1 \
	  || { tail -n 5 $(POWER_ANALYSIS_DIR)/$*/netlist.log; exit 1; }
	grep '^power netlist' $(POWER_ANALYSIS_DIR)/$*/netlist.log

# power of the routed layout by group, unit and clock-tree level, from the sign-off command's
# instance table and the flow's own three windows, and the per-cycle trace of the workload
.PHONY: power-analysis $(addprefix power-analysis-,$(LEVELS))
power-analysis: $(addprefix power-analysis-,$(LEVELS))
$(addprefix power-analysis-,$(LEVELS)): power-analysis-%: power-netlist-% power-activity-%
	mkdir -p $(POWER_ANALYSIS_DIR)/$*/windows
	INSTANCE_DIR=$(POWER_ANALYSIS_DIR)/$*/windows $(call power_ratio_run,$*,$(POWER_DIR)/$*,$(POWER_ANALYSIS_DIR)/$*/windows.log)
	$(MAKE) --no-print-directory power-dump-$*
	python3 scripts/power_units.py $(POWER_ANALYSIS_DIR)/$*/pins.tsv $(or $(SIGNOFF_OUT),$(BUILD)/signoff/$*)/power/instances.tsv \
	  $(or $(SIGNOFF_OUT),$(BUILD)/signoff/$*)/report.json $(POWER_ANALYSIS_DIR)/$*/cells.tsv $(POWER_ANALYSIS_DIR)/$*/units.txt \
	  $(POWER_ANALYSIS_DIR)/$*/windows
	python3 scripts/power_trace.py $(POWER_ANALYSIS_DIR)/$*/pins.tsv $(or $(SIGNOFF_OUT),$(BUILD)/signoff/$*)/power/instances.tsv \
	  $(POWER_DIR)/$*/workload.dump.log $(POWER_DIR)/$*/workload.vcd $(POWER_ANALYSIS_DIR)/$*/trace.txt

# each script of the power analysis must stop on its own broken input
.PHONY: power-analysis-bad-input
power-analysis-bad-input: asap7-gate-liberty
	rm -rf $(POWER_ANALYSIS_DIR)/bad-input
	mkdir -p $(POWER_ANALYSIS_DIR)/bad-input
	head -n -1 $(BUILD)/signoff/vex_asap7/power/instances.tsv > $(POWER_ANALYSIS_DIR)/bad-input/instances.tsv
	! python3 scripts/power_units.py $(POWER_ANALYSIS_DIR)/vex_asap7/pins.tsv $(POWER_ANALYSIS_DIR)/bad-input/instances.tsv \
	  $(BUILD)/signoff/vex_asap7/report.json $(POWER_ANALYSIS_DIR)/vex_asap7/cells.tsv $(POWER_ANALYSIS_DIR)/bad-input/units.txt \
	  $(POWER_ANALYSIS_DIR)/vex_asap7/windows > $(POWER_ANALYSIS_DIR)/bad-input/units.log 2>&1
	grep 'instances differ between the netlist and the table' $(POWER_ANALYSIS_DIR)/bad-input/units.log
	@echo "the unit table stopped on an instance table without its last cell, as it must"
	awk '/^#/ && substr($$0, 2) + 0 >= 600000 { exit } { print }' $(POWER_DIR)/vex_asap7/workload.vcd \
	  > $(POWER_ANALYSIS_DIR)/bad-input/workload.vcd
	! python3 scripts/power_trace.py $(POWER_ANALYSIS_DIR)/vex_asap7/pins.tsv $(BUILD)/signoff/vex_asap7/power/instances.tsv \
	  $(POWER_DIR)/vex_asap7/workload.dump.log $(POWER_ANALYSIS_DIR)/bad-input/workload.vcd \
	  $(POWER_ANALYSIS_DIR)/bad-input/trace.txt > $(POWER_ANALYSIS_DIR)/bad-input/trace.log 2>&1
	grep 'the dump ends at .* before the window' $(POWER_ANALYSIS_DIR)/bad-input/trace.log
	@echo "the trace stopped on a dump that ends inside the window, as it must"
	! OUT_DIR=$(POWER_ANALYSIS_DIR)/bad-input DEF=$(BUILD)/vex_asap7/final.def LEF="$(clock_tree_lef_vex_asap7)" \
	  LIBERTY="$(call clock_tree_liberty_vex_asap7,SS)" SDC=constraints/vex_asap7_func.sdc \
	  SPEF=$(BUILD)/signoff/vex_asap7_1ghz/parasitics/SS.spef \
	  openroad -no_init -exit scripts/power_netlist.tcl > $(POWER_ANALYSIS_DIR)/bad-input/netlist.log 2>&1
	grep 'power netlist: FAIL' $(POWER_ANALYSIS_DIR)/bad-input/netlist.log
	@echo "the cell table stopped on the extraction of another layout, as it must"
	! KEEP_NS=0.1 DEF=$(BUILD)/vex_asap7/final.def LEF="$(clock_tree_lef_vex_asap7)" \
	  LIBERTY="$(call clock_tree_liberty_vex_asap7,SS)" SDC=constraints/vex_asap7_func.sdc \
	  SPEF=$(BUILD)/signoff/vex_asap7/parasitics/SS.spef \
	  openroad -no_init -exit scripts/vt_swap_trial.tcl > $(POWER_ANALYSIS_DIR)/bad-input/vt_swap.log 2>&1
	grep 'vt swap: FAIL the layout has only .* under the 0.1 ns to keep' $(POWER_ANALYSIS_DIR)/bad-input/vt_swap.log
	@echo "the Vt swap stopped on a margin that the layout does not have, as it must"
	grep -v '^flow windows' runs/power_analysis_vex_asap7.txt > $(POWER_ANALYSIS_DIR)/bad-input/analysis.txt
	! python3 scripts/power_compare.py runs/power_analysis_vex_asap7.txt $(POWER_ANALYSIS_DIR)/bad-input/analysis.txt \
	  > $(POWER_ANALYSIS_DIR)/bad-input/compare.log 2>&1
	grep 'no flow windows found' $(POWER_ANALYSIS_DIR)/bad-input/compare.log
	@echo "the comparison stopped on an analysis without its flow windows, as it must"
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["placed_cells"]; json.dump(report, open(sys.argv[2], "w"))' \
	  $(BUILD)/signoff/vex_asap7/report.json $(POWER_ANALYSIS_DIR)/bad-input/report.json
	! python3 scripts/release_figures.py $(BUILD)/signoff/vex_asap7/report.json $(POWER_ANALYSIS_DIR)/bad-input/report.json \
	  > $(POWER_ANALYSIS_DIR)/bad-input/figures.log 2>&1
	grep 'figure placed_cells is missing' $(POWER_ANALYSIS_DIR)/bad-input/figures.log
	@echo "the figure table stopped on a report without its placed cells, as it must"

# leakage at the slow corner after low and super-low Vt cells with setup slack to spare are
# swapped to regular Vt, on the routed layout with the sign-off extraction; a trial, which
# changes no file of the flow
VT_SWAP_KEEP_NS ?= 0.010
.PHONY: vt-swap-trial-vex_asap7 vt-swap-trial-vex_asap7_1ghz
vt-swap-trial-vex_asap7 vt-swap-trial-vex_asap7_1ghz: vt-swap-trial-%: asap7-gate-liberty
	mkdir -p $(POWER_ANALYSIS_DIR)/$*
	KEEP_NS=$(VT_SWAP_KEEP_NS) DEF=$(BUILD)/$*/final.def LEF="$(clock_tree_lef_$*)" \
	  LIBERTY="$(call clock_tree_liberty_$*,SS)" SDC=constraints/$*_func.sdc \
	  SPEF=$(or $(SIGNOFF_OUT),$(BUILD)/signoff/$*)/parasitics/SS.spef \
	  openroad -no_init -exit scripts/vt_swap_trial.tcl > $(POWER_ANALYSIS_DIR)/$*/vt_swap.log 2>&1 \
	  || { tail -n 5 $(POWER_ANALYSIS_DIR)/$*/vt_swap.log; exit 1; }
	grep '^vt swap' $(POWER_ANALYSIS_DIR)/$*/vt_swap.log

# gating, Vt mix and spare cells of the routed layout, the spares held to the netlist's
# cells and to the reach in the level's flow settings
spare_setting = $(shell sed -n 's/^export $(2) = //p' flow/$(if $(filter vex_asap7_1ghz,$(1)),vex_asap7,$(1))/config.mk)

.PHONY: final-mix $(addprefix final-mix-,$(LEVELS))
final-mix: $(addprefix final-mix-,$(LEVELS))
$(addprefix final-mix-,$(LEVELS)): final-mix-%:
	SPARE_LEVEL=$* SPARE_DEF=$(BUILD)/$*/final.def SPARE_NETLIST=$(BUILD)/$*/synth/$*.v \
	  SPARE_REACH=$(call spare_setting,$*,SPARE_REACH) SPARE_REGISTER_REACH=$(call spare_setting,$*,SPARE_REGISTER_REACH) \
	  openroad -no_init -exit scripts/spare_cells.tcl
	DEF=$(BUILD)/$*/final.def LEF="$(clock_tree_lef_$*)" LIBERTY="$$(cat $(BUILD)/$*/synth/liberty.txt)" \
	  openroad -no_init -exit scripts/gated_flops.tcl
	DEF=$(BUILD)/$*/final.def LEF="$(clock_tree_lef_$*)" LIBERTY="$$(cat $(BUILD)/$*/synth/liberty.txt)" \
	  openroad -no_init -exit scripts/vt_mix.tcl

# whole sign-off: every level from the RTL to GDS, the post-route repair included, the
# command on both levels side by side, then the own scripts. SIGNOFF_FLAGS passes --record
# or --release to the command. A failed verdict does not stop the own scripts, and the
# target fails at the end unless both levels gave SIGNOFF PASS.
SIGNOFF_FLAGS ?=

.PHONY: signoff $(addprefix signoff-run-,$(LEVELS))
signoff:
	$(MAKE) -j 3 synth
	$(MAKE) -j 3 $(addprefix final-,$(LEVELS))
	$(MAKE) -j 3 place
	-$(MAKE) -j 3 $(addprefix signoff-run-,$(LEVELS))
	$(MAKE) scan-enable-paths scan-enable-paths-bad-input
	$(MAKE) check-floorplan check-floorplan-bad-input reset-x scan-shift scan-exit clock-tree final-mix
	$(MAKE) $(addprefix named-paths-,$(LEVELS))
	$(MAKE) family-paths-placed-vex_asap7_1ghz family-paths-routed-vex_asap7_1ghz family-paths-bad-input
	$(MAKE) first-flag-proof first-flag-proof-bad-input first-beat-miter first-beat-miter-bad-input
	$(MAKE) power-ratio
	$(MAKE) config-gates config-gates-bad-input config-bench config-bench-bad-input
	$(MAKE) equivalence-config-zero equivalence-config-zero-bad-input
	$(MAKE) views check-views-bad-input
	$(foreach level,$(LEVELS),grep -H '^SIGNOFF' $(BUILD)/signoff_$(level).log &&) true
	$(foreach level,$(LEVELS),grep -q '^SIGNOFF PASS' $(BUILD)/signoff_$(level).log &&) true

$(addprefix signoff-run-,$(LEVELS)): signoff-run-%:
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) > $(BUILD)/signoff_$*.log 2>&1; \
	  status=$$?; tail -n 3 $(BUILD)/signoff_$*.log; exit $$status

# further draws of the ASAP7 deck's windows on the final GDS of each ASAP7 level, and the
# windows that all the draws together checked
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9
DRC_LEVELS := vex_asap7 vex_asap7_1ghz

.PHONY: drc-windows $(addprefix drc-windows-,$(DRC_LEVELS))
drc-windows: $(addprefix drc-windows-,$(DRC_LEVELS))
$(addprefix drc-windows-,$(DRC_LEVELS)): drc-windows-%:
	$(foreach seed,$(DRC_SEEDS),signoff run signoff/$*.toml --only drc --seed $(seed) -j 2 \
	  --out $(BUILD)/signoff/$*.drc$(seed) > $(BUILD)/signoff/$*.drc$(seed).log 2>&1 &) wait
	$(foreach seed,$(DRC_SEEDS),tail -n 4 $(BUILD)/signoff/$*.drc$(seed).log | grep -E 'drc|markers|windows' &&) true
	$(PYTHON_EXE) scripts/drc_windows.py $(BUILD)/$*/final.def 10 $(BUILD)/signoff/$* \
	  $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff/$*.drc$(seed))

# continuous integration

.PHONY: ci
ci:
	$(MAKE) -j 3 signoff-function
	$(MAKE) mutants-again mutants-again-bad-input
	$(MAKE) illegal-slices
	$(MAKE) -j 3 synth
	$(MAKE) -j 3 place
	$(MAKE) -j 3 equivalence
	$(MAKE) check-floorplan check-floorplan-bad-input
	$(MAKE) -j 3 early
	@echo "ci: 8 passed, 0 failed"

# setup endpoints of a routed level that a shorter period by MARGIN (ns) would fail, by family,
# at the slow corner with the sign-off extraction in SIGNOFF_OUT
FAMILIES_MARGIN ?= 0
FAMILIES_LIMIT ?= 0
.PHONY: $(addprefix setup-families-,$(LEVELS))
$(addprefix setup-families-,$(LEVELS)): setup-families-%: asap7-gate-liberty
	MARGIN=$(FAMILIES_MARGIN) LIMIT=$(FAMILIES_LIMIT) DEF=$(BUILD)/$*/final.def LEF="$(clock_tree_lef_$*)" \
	  LIBERTY="$(call clock_tree_liberty_$*,$(firstword $(clock_tree_corners_$*)))" SDC=constraints/$*_func.sdc \
	  SPEF=$(or $(SIGNOFF_OUT),$(BUILD)/signoff/$*)/parasitics/$(firstword $(clock_tree_corners_$*)).spef \
	  openroad -no_init -exit scripts/setup_families.tcl

# the named families of the closure plan at the level's period, with propagated clocks: on
# the placed layout with its tree (estimated wires), and on the routed one with the sign-off
# extraction
FAMILY_LEVELS := vex_asap7 vex_asap7_1ghz
family_paths = LEF="$(clock_tree_lef_$(1))" LIBERTY="$(call clock_tree_liberty_$(1),SS)" SDC=constraints/$(1)_func.sdc \
	openroad -no_init -exit scripts/family_paths.tcl | sed -n '/^family paths/,$$$$p'

define family_level
$(BUILD)/$(1)/cts.def: $(call orfs_results,$(1))/4_cts.odb
	ODB_FILE=$$< DEF_FILE=$$@ $(PNR_EXE) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl > $$@.log 2>&1 || { tail $$@.log; exit 1; }

.PHONY: family-paths-placed-$(1) family-paths-routed-$(1)
family-paths-placed-$(1): $(BUILD)/$(1)/cts.def asap7-gate-liberty
	STAGE=placed DEF=$(BUILD)/$(1)/cts.def RC=$(power_rc_$(1)) $(call family_paths,$(1))
family-paths-routed-$(1): asap7-gate-liberty
	STAGE=routed DEF=$(BUILD)/$(1)/final.def SPEF=$(or $(SIGNOFF_OUT),$(BUILD)/signoff/$(1))/parasitics/SS.spef \
	  $(call family_paths,$(1))
endef

$(foreach level,$(FAMILY_LEVELS),$(eval $(call family_level,$(level))))

# The family paths must fail on the routed layout timed at a period 70 ps short.
.PHONY: family-paths-bad-input
family-paths-bad-input: asap7-gate-liberty
	mkdir -p $(BUILD)/family_paths_bad
	sed -e 's/-period 1000 /-period 930 /' -e 's/^set period 1000$$/set period 930/' \
	  constraints/vex_asap7_1ghz_func.sdc > $(BUILD)/family_paths_bad/short_period.sdc
	grep -q 'period 930' $(BUILD)/family_paths_bad/short_period.sdc
	! STAGE=routed DEF=$(BUILD)/vex_asap7_1ghz/final.def LEF="$(clock_tree_lef_vex_asap7_1ghz)" \
	  LIBERTY="$(call clock_tree_liberty_vex_asap7_1ghz,SS)" SDC=$(BUILD)/family_paths_bad/short_period.sdc \
	  SPEF=$(or $(SIGNOFF_OUT),$(BUILD)/signoff/vex_asap7_1ghz)/parasitics/SS.spef \
	  openroad -no_init -exit scripts/family_paths.tcl > $(BUILD)/family_paths_bad/check.log 2>&1
	grep '^FAIL family paths: [0-9]* families with negative setup slack' $(BUILD)/family_paths_bad/check.log
	@echo "the family paths failed at a period 70 ps short, as they must"
