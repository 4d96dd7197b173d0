SIM_TOOL ?= poppy
SIM_FLAGS := --threads 1
RESET_X_DIR := build/reset_x
RESET_X_LEVELS := vex_asap7 vex_sg13g2

# kit cell models as the kits ship them
asap7_cell_dir := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
asap7_cell_models := $(sort $(wildcard $(asap7_cell_dir)/asap7sc7p5t_*_RVT_*.v))
sg13g2_cell_dir := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

reset_x_cells_vex_asap7 := $(asap7_cell_models) $(RESET_X_DIR)/cells/asap7_L.v $(RESET_X_DIR)/cells/asap7_SL.v
reset_x_cells_vex_sg13g2 := $(sg13g2_cell_dir)/sg13g2_udp.v $(sg13g2_cell_dir)/sg13g2_stdcell.v
reset_x_gate_vex_asap7 := rtl/asap7/vex_clock_gate.sv sim/cells/ICGx1_ASAP7_75t_R.v
reset_x_gate_vex_sg13g2 := rtl/sg13g2/vex_clock_gate.sv sim/cells/sg13g2_slgcp_1.v
reset_x_latency_vex_asap7 := 1
reset_x_latency_vex_sg13g2 := 2

# RESET_X_NETLIST points the netlist runs at another synthesis output
reset_x_netlist = $(or $(RESET_X_NETLIST),build/$(1)/synth/$(1).v)

# Runs the bench on the sources in $(2) for level $(1), with the log in $(3), prints the
# head and the verdict of the log, and keeps the simulator's exit status.
reset_x_run = mkdir -p $(dir $(3)); \
	$(SIM_TOOL) sim $(SIM_FLAGS) $(2) --top vex_reset_x_tb +tcm_latency=$(reset_x_latency_$(1)) > $(3) 2>&1; \
	status=$$?; \
	grep -v ': warning:' $(3) | awk -v file=$(3) '{ line[NR] = $$0 } END { \
	  for (i = 1; i <= NR; i++) if (NR <= 30 || i <= 20 || i > NR - 5) print line[i]; else if (i == 21) print "... (" NR - 25 " lines more in " file ")" }'; \
	exit $$status

.PHONY: reset-x reset-x-lost-reset
.PHONY: $(addprefix reset-x-rtl-,$(RESET_X_LEVELS)) $(addprefix reset-x-netlist-,$(RESET_X_LEVELS))

reset-x: $(addprefix reset-x-rtl-,$(RESET_X_LEVELS)) $(addprefix reset-x-netlist-,$(RESET_X_LEVELS)) reset-x-lost-reset

# The ASAP7 models cover the regular Vt only. The low and super-low Vt cells share their
# function, so each gets a copy with its own cell names.
$(RESET_X_DIR)/cells/asap7_%.v: $(asap7_cell_models)
	@test -n "$(asap7_cell_models)" || { echo "no ASAP7 cell models in $(asap7_cell_dir)"; exit 1; }
	mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(asap7_cell_models) > $@

$(addprefix reset-x-rtl-,$(RESET_X_LEVELS)): reset-x-rtl-%:
	@$(call reset_x_run,$*,tb/vex_reset_x_tb.sv $(sort $(wildcard rtl/*.sv)) $(reset_x_gate_$*),$(RESET_X_DIR)/rtl-$*.log)

reset-x-netlist-vex_asap7: $(RESET_X_DIR)/cells/asap7_L.v $(RESET_X_DIR)/cells/asap7_SL.v

$(addprefix reset-x-netlist-,$(RESET_X_LEVELS)): reset-x-netlist-%:
	@test -f $(call reset_x_netlist,$*) || { echo "no netlist $(call reset_x_netlist,$*)"; exit 1; }
	@$(call reset_x_run,$*,-nospecify tb/vex_reset_x_tb.sv $(call reset_x_netlist,$*) $(reset_x_cells_$*),$(RESET_X_DIR)/netlist-$*.log)

# A copy of the RTL with one reset removed must fail the check with its own verdict.
reset-x-lost-reset:
	rm -rf $(RESET_X_DIR)/lost-reset
	mkdir -p $(RESET_X_DIR)/lost-reset
	cp -r rtl $(RESET_X_DIR)/lost-reset/
	patch -s -p1 -d $(RESET_X_DIR)/lost-reset < tests/cases/reset_x_lost_reset.patch
	@( $(call reset_x_run,vex_asap7,tb/vex_reset_x_tb.sv $(addprefix $(RESET_X_DIR)/lost-reset/,$(sort $(wildcard rtl/*.sv))) \
	  $(RESET_X_DIR)/lost-reset/rtl/asap7/vex_clock_gate.sv sim/cells/ICGx1_ASAP7_75t_R.v,$(RESET_X_DIR)/lost-reset.log) ) \
	  && { echo "the reset X check passed a design with a lost reset"; exit 1; } \
	  || grep -q 'RESET X FAIL' $(RESET_X_DIR)/lost-reset.log \
	  || { echo "the reset X check ended without its verdict"; exit 1; }
	@echo "the reset X check failed on the lost reset, as it must"

SCAN_SHIFT_DIR := build/scan_shift
SCAN_SHIFT_LEVELS := vex_asap7 vex_sg13g2
SCAN_SHIFT_PNR ?= /usr/local/bin/laypnr
SCAN_SHIFT_BROKEN_CHAIN := 3

scan_shift_platform_vex_asap7 := asap7
scan_shift_platform_vex_sg13g2 := ihp-sg13g2
scan_shift_results = build/$(1)/orfs/results/$(scan_shift_platform_$(1))/$(1)/base

# The chains are stitched in global placement, so only its database and later ones hold them.
scan_shift_databases = $(foreach stage,6_final 5_route 5_1_grt 4_cts 3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp,$(call scan_shift_results,$(1))/$(stage).odb)

# placed netlists also hold tap cells, which have no function
scan_shift_cells_vex_asap7 := $(reset_x_cells_vex_asap7) $(asap7_cell_dir)/empty.v
scan_shift_cells_vex_sg13g2 := $(reset_x_cells_vex_sg13g2)
scan_shift_scan_flop := ^ *(SDF[HL]x[0-9]+_ASAP7_75t_(R|L|SL)|sg13g2_sdf[a-z0-9_]+)[[:space:]]
scan_shift_plain_flop := ^ *(DFF[HL]Q[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)|sg13g2_df[a-z0-9_]+)[[:space:]]

# Writes the netlist of the newest stitched database of level $(1) to $(2). A database
# older than the synthesized netlist fails, since it no longer shows the RTL.
scan_shift_netlist = mkdir -p $(dir $(2)); \
	database=$$(ls -t $(call scan_shift_databases,$(1)) 2>/dev/null | head -n 1); \
	test -n "$$database" || { echo "scan shift: no stitched database of $(1)"; exit 1; }; \
	test "$$database" -nt build/$(1)/synth/$(1).v || { echo "scan shift: $$database is older than build/$(1)/synth/$(1).v"; exit 1; }; \
	echo "scan shift: netlist from $$database"; \
	EQCHECK_ODB=$$database EQCHECK_VERILOG=$(2) \
	  $(SCAN_SHIFT_PNR) -no_init -exit tools/eqcheck/netlist.tcl > $(2).log 2>&1 \
	  || { tail -n 10 $(2).log; exit 1; }

# Runs the bench for level $(1) on netlist $(2), with the log in $(3), prints the chain
# lines and the verdict, and keeps the simulator's exit status.
scan_shift_run = mkdir -p $(dir $(3)); \
	scan_flops=$$(grep -cE '$(scan_shift_scan_flop)' $(2)); \
	plain_flops=$$(grep -cE '$(scan_shift_plain_flop)' $(2)); \
	start=$$(date +%s); \
	$(SIM_TOOL) sim $(SIM_FLAGS) -nospecify tb/vex_scan_tb.sv $(2) $(scan_shift_cells_$(1)) --top vex_scan_tb \
	  +scan_flops=$$scan_flops +plain_flops=$$plain_flops > $(3) 2>&1; \
	status=$$?; \
	grep -v ': warning:' $(3) | tail -n 25; \
	echo "scan shift $(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

.PHONY: scan-shift scan-shift-bad-input $(addprefix scan-shift-,$(SCAN_SHIFT_LEVELS))

scan-shift: $(addprefix scan-shift-,$(SCAN_SHIFT_LEVELS)) scan-shift-bad-input

scan-shift-vex_asap7 scan-shift-bad-input: $(RESET_X_DIR)/cells/asap7_L.v $(RESET_X_DIR)/cells/asap7_SL.v

$(addprefix scan-shift-,$(SCAN_SHIFT_LEVELS)): scan-shift-%:
	@$(call scan_shift_netlist,$*,$(SCAN_SHIFT_DIR)/$*/placed.v)
	@$(call scan_shift_run,$*,$(SCAN_SHIFT_DIR)/$*/placed.v,$(SCAN_SHIFT_DIR)/$*/scan_shift.log)

# A copy of the ASAP7 netlist with one chain cut must fail on that chain alone.
scan-shift-bad-input:
	@$(call scan_shift_netlist,vex_asap7,$(SCAN_SHIFT_DIR)/bad-input/placed.v)
	python3 tests/cases/scan_break_chain.py $(SCAN_SHIFT_DIR)/bad-input/placed.v \
	  $(SCAN_SHIFT_DIR)/bad-input/broken.v $(SCAN_SHIFT_BROKEN_CHAIN)
	@( $(call scan_shift_run,vex_asap7,$(SCAN_SHIFT_DIR)/bad-input/broken.v,$(SCAN_SHIFT_DIR)/bad-input/scan_shift.log) ) \
	  && { echo "the scan shift check passed a netlist with a broken chain"; exit 1; } \
	  || { grep -q 'SCAN SHIFT FAIL' $(SCAN_SHIFT_DIR)/bad-input/scan_shift.log \
	       && test "$$(grep -E '^chain [0-7]: .*FAIL$$' $(SCAN_SHIFT_DIR)/bad-input/scan_shift.log | cut -d: -f1)" = "chain $(SCAN_SHIFT_BROKEN_CHAIN)"; } \
	  || { echo "the scan shift check did not fail on chain $(SCAN_SHIFT_BROKEN_CHAIN) alone"; exit 1; }
	@echo "the scan shift check failed on the broken chain, as it must"

# every run of the testbench in the four-state simulator, which exits 0 on a mismatch,
# so each run's last line decides
BENCH_4STATE_DIR := build/bench_4state
bench_4state_gate_vex_asap7 := rtl/asap7/vex_clock_gate.sv sim/cells/ICGx1_ASAP7_75t_R.v
bench_4state_gate_vex_sg13g2 := rtl/sg13g2/vex_clock_gate.sv sim/cells/sg13g2_slgcp_1.v

.PHONY: bench-4state $(addprefix bench-4state-,$(RESET_X_LEVELS))
bench-4state: $(addprefix bench-4state-,$(RESET_X_LEVELS))

$(addprefix bench-4state-,$(RESET_X_LEVELS)): bench-4state-%:
	@mkdir -p $(BENCH_4STATE_DIR)/$*
	@failed=0; passed=0; \
	for run in $(call bench_runs,$*); do \
	  args=$${run//%20/ }; \
	  log=$(BENCH_4STATE_DIR)/$*/$$(echo "$$args" | tr -c 'a-zA-Z0-9=\n' '_').log; \
	  $(SIM_TOOL) sim $(SIM_FLAGS) tb/vex_model.sv tb/vex_tb.sv $(sort $(wildcard rtl/*.sv)) $(bench_4state_gate_$*) \
	    --top vex_tb $$args +period_ns=$(call bench_period,$*) > $$log 2>&1; \
	  if grep -q "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); echo "pass  $$args"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$args  $$log"; \
	  fi; \
	done; \
	echo "$* four-state bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
