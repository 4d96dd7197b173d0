SIM_TOOL ?= poppy
SIM_FLAGS := --threads 1
sim_defines = -D VEX_MUL_SLICES=$(call mul_slices,$(1))
RESET_X_DIR := build/reset_x
POWER_DIR := build/power
RESET_X_LEVELS := vex_asap7 vex_sg13g2 vex_asap7_1ghz

# kit cell models as the kits ship them
asap7_cell_dir := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
asap7_cell_models := $(sort $(wildcard $(asap7_cell_dir)/asap7sc7p5t_*_RVT_*.v))
sg13g2_cell_dir := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

reset_x_cells_vex_asap7 := $(asap7_cell_models) $(RESET_X_DIR)/cells/asap7_L.v $(RESET_X_DIR)/cells/asap7_SL.v
reset_x_cells_vex_sg13g2 := $(sg13g2_cell_dir)/sg13g2_udp.v $(sg13g2_cell_dir)/sg13g2_stdcell.v
reset_x_kit_vex_asap7 = $(call kit_rtl,asap7) $(bench_cell_models_vex_asap7)
reset_x_kit_vex_sg13g2 = $(call kit_rtl,sg13g2) $(bench_cell_models_vex_sg13g2)
reset_x_latency_vex_asap7 := 1
reset_x_latency_vex_sg13g2 := 2

# the 1 GHz grade runs on the cells and settings of the 900 MHz level
reset_x_cells_vex_asap7_1ghz = $(reset_x_cells_vex_asap7)
reset_x_kit_vex_asap7_1ghz = $(reset_x_kit_vex_asap7)
reset_x_latency_vex_asap7_1ghz = $(reset_x_latency_vex_asap7)

# RESET_X_NETLIST points the netlist runs at another synthesis output
reset_x_netlist = $(or $(RESET_X_NETLIST),build/$(1)/synth/$(1).v)

# Runs the bench on the sources in $(2) for level $(1), with the log in $(3), prints the
# head and the verdict of the log, and keeps the simulator's exit status.
reset_x_run = mkdir -p $(dir $(3)); \
	$(SIM_TOOL) sim $(SIM_FLAGS) $(call sim_defines,$(1)) $(2) --top vex_reset_x_tb +tcm_latency=$(reset_x_latency_$(1)) > $(3) 2>&1; \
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
	@$(call reset_x_run,$*,tb/vex_reset_x_tb.sv $(sort $(wildcard rtl/*.sv)) $(reset_x_kit_$*),$(RESET_X_DIR)/rtl-$*.log)

reset-x-netlist-vex_asap7 reset-x-netlist-vex_asap7_1ghz: $(RESET_X_DIR)/cells/asap7_L.v $(RESET_X_DIR)/cells/asap7_SL.v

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
	  $(addprefix $(RESET_X_DIR)/lost-reset/,$(call kit_rtl,asap7)) $(bench_cell_models_vex_asap7),$(RESET_X_DIR)/lost-reset.log) ) \
	  && { echo "the reset X check passed a design with a lost reset"; exit 1; } \
	  || grep -q 'RESET X FAIL' $(RESET_X_DIR)/lost-reset.log \
	  || { echo "the reset X check ended without its verdict"; exit 1; }
	@echo "the reset X check failed on the lost reset, as it must"

SCAN_SHIFT_DIR := build/scan_shift
SCAN_SHIFT_LEVELS := vex_asap7 vex_sg13g2 vex_asap7_1ghz
SCAN_SHIFT_PNR ?= /usr/local/bin/laypnr
SCAN_SHIFT_BROKEN_CHAIN := 3

scan_shift_platform_vex_asap7 := asap7
scan_shift_platform_vex_sg13g2 := ihp-sg13g2
scan_shift_platform_vex_asap7_1ghz := asap7
scan_shift_results = build/$(1)/orfs/results/$(scan_shift_platform_$(1))/$(1)/base

# The chains are stitched in global placement, so only its database and later ones hold them.
scan_shift_databases = $(call orfs_final,$(1))/6_final.odb $(foreach stage,6_final 5_route 5_1_grt 4_cts 3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp,$(call scan_shift_results,$(1))/$(stage).odb)

# placed netlists also hold tap cells, and routed ones fill and decap cells of every Vt,
# none of which has a function
scan_shift_cells_vex_asap7 = $(reset_x_cells_vex_asap7) $(asap7_cell_dir)/empty.v \
	$(POWER_DIR)/cells/asap7_empty_L.v $(POWER_DIR)/cells/asap7_empty_SL.v
scan_shift_cells_vex_sg13g2 := $(reset_x_cells_vex_sg13g2)
scan_shift_cells_vex_asap7_1ghz = $(scan_shift_cells_vex_asap7)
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

# Runs the bench for level $(1) on netlist $(2), with the log in $(3) and plusargs $(4),
# prints the chain lines and the verdict, and keeps the simulator's exit status.
scan_shift_run = mkdir -p $(dir $(3)); \
	scan_flops=$$(grep -cE '$(scan_shift_scan_flop)' $(2)); \
	plain_flops=$$(grep -cE '$(scan_shift_plain_flop)' $(2)); \
	start=$$(date +%s); \
	$(SIM_TOOL) sim $(SIM_FLAGS) $(call sim_defines,$(1)) -nospecify tb/vex_scan_tb.sv $(2) $(scan_shift_cells_$(1)) --top vex_scan_tb \
	  +scan_flops=$$scan_flops +plain_flops=$$plain_flops $(4) > $(3) 2>&1; \
	status=$$?; \
	grep -v ': warning:' $(3) | tail -n 25; \
	echo "scan shift $(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

.PHONY: scan-shift scan-shift-bad-input $(addprefix scan-shift-,$(SCAN_SHIFT_LEVELS))

scan-shift: $(addprefix scan-shift-,$(SCAN_SHIFT_LEVELS)) scan-shift-bad-input

scan-shift-vex_asap7 scan-shift-vex_asap7_1ghz scan-shift-bad-input: $(RESET_X_DIR)/cells/asap7_L.v $(RESET_X_DIR)/cells/asap7_SL.v \
	$(POWER_DIR)/cells/asap7_empty_L.v $(POWER_DIR)/cells/asap7_empty_SL.v

$(addprefix scan-shift-,$(SCAN_SHIFT_LEVELS)): scan-shift-%:
	@$(call scan_shift_netlist,$*,$(SCAN_SHIFT_DIR)/$*/placed.v)
	@$(call scan_shift_run,$*,$(SCAN_SHIFT_DIR)/$*/placed.v,$(SCAN_SHIFT_DIR)/$*/scan_shift.log)

# A copy of the ASAP7 netlist with one chain cut must fail on that chain alone, and the
# netlist itself with rst_n high at F1 and low from F2, one edge late, on the outputs after F1.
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
	@( $(call scan_shift_run,vex_asap7,$(SCAN_SHIFT_DIR)/bad-input/placed.v,$(SCAN_SHIFT_DIR)/bad-input/late_reset.log,+reset_from=2) ) \
	  && { echo "the scan shift check passed a reset that starts after F1"; exit 1; } \
	  || { grep -q 'SCAN SHIFT FAIL' $(SCAN_SHIFT_DIR)/bad-input/late_reset.log \
	       && grep -q '^after scan: .* after F1$$' $(SCAN_SHIFT_DIR)/bad-input/late_reset.log \
	       && ! grep -qE '^chain [0-7]: .*FAIL$$' $(SCAN_SHIFT_DIR)/bad-input/late_reset.log; } \
	  || { echo "the scan shift check did not fail on the outputs after F1 alone"; exit 1; }
	@echo "the scan shift check failed on the late reset, as it must"

SCAN_EXIT_DIR := build/scan_exit

# Runs the scan exit bench for level $(1) on netlist $(2) with plusargs $(3), log in $(4).
# The simulator exits 0 after BENCH FAIL, so the log's last line decides.
scan_exit_run = mkdir -p $(dir $(4)); \
	scan_flops=$$(grep -cE '$(scan_shift_scan_flop)' $(2)); \
	$(SIM_TOOL) sim $(SIM_FLAGS) $(call sim_defines,$(1)) -nospecify tb/vex_model.sv tb/vex_scan_exit_tb.sv $(2) \
	  $(scan_shift_cells_$(1)) --top vex_scan_exit_tb +scan_flops=$$scan_flops +tcm_latency=$(reset_x_latency_$(1)) $(3) > $(4) 2>&1; \
	status=$$?; \
	grep -v ': warning:' $(4) | tail -n 12; \
	test $$status -eq 0 && test "$$(tail -n 1 $(4))" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(4)

.PHONY: scan-exit scan-exit-bad-input $(addprefix scan-exit-,$(SCAN_SHIFT_LEVELS))

scan-exit: $(addprefix scan-exit-,$(SCAN_SHIFT_LEVELS)) scan-exit-bad-input

scan-exit-vex_asap7 scan-exit-vex_asap7_1ghz scan-exit-bad-input: $(RESET_X_DIR)/cells/asap7_L.v $(RESET_X_DIR)/cells/asap7_SL.v \
	$(POWER_DIR)/cells/asap7_empty_L.v $(POWER_DIR)/cells/asap7_empty_SL.v

$(addprefix scan-exit-,$(SCAN_SHIFT_LEVELS)): scan-exit-%:
	@$(call scan_shift_netlist,$*,$(SCAN_EXIT_DIR)/$*/placed.v)
	@$(call scan_exit_run,$*,$(SCAN_EXIT_DIR)/$*/placed.v,,$(SCAN_EXIT_DIR)/$*/scan_exit.log)

# rst_n held high at F1 and low from F2, one edge late, must fail the outputs after F1
scan-exit-bad-input:
	@$(call scan_shift_netlist,vex_asap7,$(SCAN_EXIT_DIR)/bad-input/placed.v)
	@( $(call scan_exit_run,vex_asap7,$(SCAN_EXIT_DIR)/bad-input/placed.v,+reset_from=2,$(SCAN_EXIT_DIR)/bad-input/scan_exit.log) ) \
	  && { echo "the scan exit bench passed a reset that starts after F1"; exit 1; } \
	  || { grep -q 'BENCH FAIL' $(SCAN_EXIT_DIR)/bad-input/scan_exit.log && grep -q 'after F1$$' $(SCAN_EXIT_DIR)/bad-input/scan_exit.log; } \
	  || { echo "the scan exit bench did not fail on the outputs after F1"; exit 1; }
	@echo "the scan exit bench failed on the late reset, as it must"

# every run of the testbench in the four-state simulator, which exits 0 on a mismatch,
# so each run's last line decides
BENCH_4STATE_DIR := build/bench_4state
bench_4state_kit = $(call kit_rtl,$(call level_kit,$(1))) $(bench_cell_models_$(1))

.PHONY: bench-4state $(addprefix bench-4state-,$(RESET_X_LEVELS))
bench-4state: $(addprefix bench-4state-,$(RESET_X_LEVELS))

$(addprefix bench-4state-,$(RESET_X_LEVELS)): bench-4state-%:
	@mkdir -p $(BENCH_4STATE_DIR)/$*
	@failed=0; passed=0; \
	for run in $(call bench_runs,$*); do \
	  args=$${run//%20/ }; \
	  log=$(BENCH_4STATE_DIR)/$*/$$(echo "$$args" | tr -c 'a-zA-Z0-9=\n' '_').log; \
	  $(SIM_TOOL) sim $(SIM_FLAGS) $(call sim_defines,$*) tb/vex_model.sv tb/vex_tb.sv $(sort $(wildcard rtl/*.sv)) $(call bench_4state_kit,$*) \
	    --top vex_tb $$args +period_ns=$(call bench_period,$*) > $$log 2>&1; \
	  if grep -q "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); echo "pass  $$args"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$args  $$log"; \
	  fi; \
	done; \
	echo "$* four-state bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

# the configuration word bench in the four-state simulator, on one level of each slice count
CONFIG_BENCH_4STATE_DIR := build/config_bench_4state

.PHONY: config-bench-4state $(addprefix config-bench-4state-,$(CONFIG_BENCH_LEVELS))
config-bench-4state: $(addprefix config-bench-4state-,$(CONFIG_BENCH_LEVELS))

$(addprefix config-bench-4state-,$(CONFIG_BENCH_LEVELS)): config-bench-4state-%:
	@$(call config_bench_check,$*,$(SIM_TOOL) sim $(SIM_FLAGS) $(call sim_defines,$*) $(call design_files,$*) \
	  tb/vex_config_tb.sv $(config_bench_cells_$*) --top vex_config_tb,$(CONFIG_BENCH_4STATE_DIR)/$*)

# standard-cell power of the idle and partial-load windows over the full-load window
POWER_LEVELS := vex_asap7 vex_sg13g2 vex_asap7_1ghz
POWER_RUNS := workload idle partial
POWER_PNR ?= /usr/local/bin/laypnr
POWER_STA ?= openroad

power_window_workload := full_load
power_window_idle := idle
power_window_partial := partial
power_activity_workload := FULL_ACTIVITY
power_activity_idle := IDLE_ACTIVITY
power_activity_partial := PARTIAL_ACTIVITY

asap7_platform := $(FLOW_HOME)/platforms/asap7
sg13g2_platform := $(FLOW_HOME)/platforms/ihp-sg13g2

# The CLK to GCLK arcs of the ASAP7 clock gates carry a when condition on ENA and SE, and
# with ENA held at 1 the timer gives the registers behind an always-enabled gate no clock.
# Copies of the sequential Liberty files without that condition on those arcs are read
# instead, at every corner, as the sign-off command does.
ASAP7_LIBERTY_DIR := build/liberty/asap7
asap7_gate_liberty := $(foreach corner,TT SS FF,$(foreach vt,RVT LVT SLVT,\
	$(ASAP7_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

.PHONY: asap7-gate-liberty
asap7-gate-liberty: $(asap7_gate_liberty)
$(ASAP7_LIBERTY_DIR)/%.lib: $(asap7_platform)/lib/NLDM/%.lib
	mkdir -p $(@D)
	awk '/^ *timing *\(\)/ { combinational = 0 } \
	  /^ *timing_type *: *combinational/ { combinational = 1 } \
	  /^ *internal_power *\(\)/ { combinational = 0 } \
	  combinational && /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";/ { sub(/when.*/, ""); removed++ } \
	  { print } \
	  END { if (removed == 0) exit 1 }' $< > $@ || { rm -f $@; echo "no gate condition in $<"; exit 1; }

power_liberty_vex_asap7 := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
	$(wildcard $(asap7_platform)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))) \
	$(filter %_TT_nldm_220123.lib,$(asap7_gate_liberty))
power_liberty_vex_sg13g2 := $(sg13g2_platform)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
power_lef_vex_asap7 := $(asap7_platform)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(asap7_platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
power_lef_vex_sg13g2 := $(sg13g2_platform)/lef/sg13g2_tech.lef $(sg13g2_platform)/lef/sg13g2_stdcell.lef
power_rc_vex_asap7 := $(asap7_platform)/setRC.tcl
power_rc_vex_sg13g2 := $(sg13g2_platform)/setRC.tcl
power_corner_vex_asap7 := TT
power_corner_vex_sg13g2 := typ_1p20V_25C
$(foreach setting,liberty lef rc corner,$(eval power_$(setting)_vex_asap7_1ghz = $$(power_$(setting)_vex_asap7)))

# The routed layout counts once the sign-off command has extracted it: its report must
# name the final DEF as it stands, and the flow's own copy must equal that DEF.
# POWER_STAGE=placed, cts or routed forces one. The placed and cts stages take the placement
# estimate of the wires, cts with the built clock tree.
power_spef = $(shell python3 -c 'import glob, hashlib, json, os, sys; \
	  level, corner = sys.argv[1:]; \
	  design = f"build/{level}/final.def"; \
	  digest = hashlib.sha256(open(design, "rb").read()).hexdigest() if os.path.exists(design) else ""; \
	  found = sorted(glob.glob(f"build/signoff/{level}*/parasitics/{corner}.spef"), key=os.path.getmtime, reverse=True); \
	  report = lambda spef: os.path.join(os.path.dirname(os.path.dirname(spef)), "report.json"); \
	  done = [spef for spef in found if os.path.exists(report(spef)) and os.path.getmtime(report(spef)) > os.path.getmtime(spef) \
	    and json.load(open(report(spef))).get("inputs", {}).get(design) == digest]; \
	  print(done[0] if done and digest else "")' $(1) $(power_corner_$(1)))
power_routed = $(if $(call power_spef,$(1)),routed)
power_stage = $(or $(POWER_STAGE),$(call power_routed,$(1)),placed)

# Writes the DEF and netlist of level $(1) into $(POWER_DIR)/$(1), with parasitics.txt
# naming the SPEF, or empty for the placement estimate.
power_design = mkdir -p $(POWER_DIR)/$(1); \
	stage=$(call power_stage,$(1)); \
	if [ "$$stage" = routed ]; then \
	  database=$(call orfs_final,$(1))/6_final.odb; \
	  spef=$(call power_spef,$(1)); \
	  test -n "$$spef" || { echo "power: no extracted SPEF of $(1)"; exit 1; }; \
	  cmp -s build/$(1)/final.def $(call orfs_final,$(1))/6_final.def \
	    || { echo "power: build/$(1)/final.def is not the flow's 6_final.def"; exit 1; }; \
	  cp build/$(1)/final.def $(POWER_DIR)/$(1)/design.def; \
	else \
	  database=$(call scan_shift_results,$(1))/$(if $(filter cts,$(POWER_STAGE)),4_cts,3_place).odb; \
	  spef=; \
	  test -f $$database || { echo "power: no placed database of $(1)"; exit 1; }; \
	  test $$database -nt build/$(1)/synth/$(1).v || { echo "power: $$database is older than build/$(1)/synth/$(1).v"; exit 1; }; \
	  ODB_FILE=$$database DEF_FILE=$(POWER_DIR)/$(1)/design.def \
	    $(POWER_PNR) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl > $(POWER_DIR)/$(1)/design.def.log 2>&1 \
	    || { tail -n 10 $(POWER_DIR)/$(1)/design.def.log; exit 1; }; \
	fi; \
	echo "power $(1): $$stage layout, netlist from $$database"; \
	EQCHECK_ODB=$$database EQCHECK_VERILOG=$(POWER_DIR)/$(1)/design.v \
	  $(POWER_PNR) -no_init -exit tools/eqcheck/netlist.tcl > $(POWER_DIR)/$(1)/design.v.log 2>&1 \
	  || { tail -n 10 $(POWER_DIR)/$(1)/design.v.log; exit 1; }; \
	echo "$$spef" > $(POWER_DIR)/$(1)/parasitics.txt

# Runs bench run $(2) on the netlist of level $(1) twice: once whole, for its verdict and
# window, and once stopped at the window's end with the activity of the window written.
# The simulator ends a stopped run with exit 1, so the length of the activity file decides.
power_simulate = log=$(POWER_DIR)/$(1)/$(2); \
	$(SIM_TOOL) sim $(SIM_FLAGS) $(call sim_defines,$(1)) -nospecify tb/vex_model.sv tb/vex_tb.sv $(POWER_DIR)/$(1)/design.v \
	  $(power_cells_$(1)) --top vex_tb +test=$(2) +period_ns=$(call bench_period,$(1)) > $$log.log 2>&1; \
	status=$$?; \
	test $$status -eq 0 && test "$$(tail -n 1 $$log.log)" = "BENCH PASS" \
	  || { grep -v ': warning:' $$log.log | tail -n 10; echo "power $(1): $(2) does not pass on the netlist"; exit 1; }; \
	start=$$(sed -n 's/^FIGURE $(power_window_$(2))_start_ns \([0-9]*\)$$/\1/p' $$log.log); \
	end=$$(sed -n 's/^FIGURE $(power_window_$(2))_end_ns \([0-9]*\)$$/\1/p' $$log.log); \
	test -n "$$start" && test -n "$$end" && test $$end -gt $$start \
	  || { echo "power $(1): no $(power_window_$(2)) window in $$log.log"; exit 1; }; \
	rm -f $$log.saif; \
	$(SIM_TOOL) sim $(SIM_FLAGS) $(call sim_defines,$(1)) -nospecify tb/vex_model.sv tb/vex_tb.sv $(POWER_DIR)/$(1)/design.v \
	  $(power_cells_$(1)) --top vex_tb +test=$(2) +period_ns=$(call bench_period,$(1)) \
	  --activity $$log.saif --activity-scope vex_tb.dut --activity-from $${start}000 -timeout $${end}000 \
	  > $$log.window.log 2>&1; \
	duration=$$(sed -n 's/^(DURATION \([0-9]*\))$$/\1/p' $$log.saif 2>/dev/null); \
	grep -qx '(TIMESCALE 1 ps)' $$log.saif 2>/dev/null && test -n "$$duration" \
	  && test $$(( (end - start) * 1000 - duration )) -le $$(echo "$(call bench_period,$(1)) * 1000 / 1" | bc) \
	  || { tail -n 5 $$log.window.log; echo "power $(1): $$log.saif does not cover $$start to $$end ns"; exit 1; }; \
	echo "power $(1): $(2) window $$start to $$end ns, activity in $$log.saif"

.PHONY: power-ratio power-ratio-bad-input
.PHONY: $(addprefix power-activity-,$(POWER_LEVELS)) $(addprefix power-ratio-,$(POWER_LEVELS))

power-ratio: $(addprefix power-ratio-,$(POWER_LEVELS)) power-ratio-bad-input

# A routed ASAP7 netlist also holds low and super-low Vt fill and decap cells.
power_cells_vex_asap7 = $(scan_shift_cells_vex_asap7)
power_cells_vex_sg13g2 := $(scan_shift_cells_vex_sg13g2)
power_cells_vex_asap7_1ghz = $(power_cells_vex_asap7)
$(POWER_DIR)/cells/asap7_empty_%.v: $(asap7_cell_dir)/empty.v
	mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

power-activity-vex_asap7 power-activity-vex_asap7_1ghz: $(filter-out $(asap7_cell_dir)/%,$(power_cells_vex_asap7))
power-ratio-vex_asap7 power-ratio-vex_asap7_1ghz power-ratio-bad-input: $(asap7_gate_liberty)

$(addprefix power-activity-,$(POWER_LEVELS)): power-activity-%:
	@$(call power_design,$*)
	@$(foreach run,$(POWER_RUNS),( $(call power_simulate,$*,$(run)) ) || exit 1;)

# power_ratio runs the three windows on the layout of power-activity; ACTIVITY_DIR points
# it at other activity files of the same netlist.
power_ratio_run = LEVEL=$(1) DEF=$(POWER_DIR)/$(1)/design.def LEF="$(power_lef_$(1))" \
	LIBERTY="$(power_liberty_$(1))" SDC=constraints/$(1)_func.sdc RC=$(power_rc_$(1)) \
	SPEF="$$(cat $(POWER_DIR)/$(1)/parasitics.txt)" \
	$(foreach run,$(POWER_RUNS),$(power_activity_$(run))=$(2)/$(run).saif) \
	$(POWER_STA) -no_init -exit scripts/power_ratio.tcl > $(3) 2>&1; \
	status=$$?; \
	grep -v 'STA-1212\|ODB-0' $(3) | tail -n 22; \
	exit $$status

$(addprefix power-ratio-,$(POWER_LEVELS)): power-ratio-%: power-activity-%
	@$(call power_ratio_run,$*,$(POWER_DIR)/$*,$(POWER_DIR)/$*/power_ratio.log)

# The ASAP7 idle activity without the nets below the clock gates must stop the script
# before it gives a ratio.
power-ratio-bad-input: power-activity-vex_asap7
	mkdir -p $(POWER_DIR)/bad-input
	cp $(POWER_DIR)/vex_asap7/workload.saif $(POWER_DIR)/vex_asap7/partial.saif $(POWER_DIR)/bad-input/
	python3 tests/cases/saif_drop_gated_clocks.py $(POWER_DIR)/vex_asap7/design.v \
	  $(POWER_DIR)/vex_asap7/idle.saif $(POWER_DIR)/bad-input/idle.saif
	@( $(call power_ratio_run,vex_asap7,$(POWER_DIR)/bad-input,$(POWER_DIR)/bad-input/power_ratio.log) ) \
	  && { echo "the power ratio passed an activity file without gated clocks"; exit 1; } \
	  || grep -q 'gated clock pins without simulated activity' $(POWER_DIR)/bad-input/power_ratio.log \
	  || { echo "the power ratio did not fail on the gated clocks"; exit 1; }
	@echo "the power ratio failed on the activity without gated clocks, as it must"

# The workload run on the netlist of power-activity with every net dumped, for the per-cycle
# trace of scripts/power_trace.py.
.PHONY: $(addprefix power-dump-,$(POWER_LEVELS))
power-dump-vex_asap7 power-dump-vex_asap7_1ghz: $(filter-out $(asap7_cell_dir)/%,$(power_cells_vex_asap7))
$(addprefix power-dump-,$(POWER_LEVELS)): power-dump-%:
	@test -f $(POWER_DIR)/$*/design.v || { echo "power dump: no netlist, run make power-activity-$*"; exit 1; }
	$(SIM_TOOL) sim $(SIM_FLAGS) $(call sim_defines,$*) -nospecify tb/vex_model.sv tb/vex_tb.sv $(POWER_DIR)/$*/design.v \
	  $(power_cells_$*) --top vex_tb +test=workload +period_ns=$(call bench_period,$*) \
	  -vcd $(POWER_DIR)/$*/workload.vcd > $(POWER_DIR)/$*/workload.dump.log 2>&1 \
	  || { tail -n 5 $(POWER_DIR)/$*/workload.dump.log; exit 1; }
	test "$$(tail -n 1 $(POWER_DIR)/$*/workload.dump.log)" = "BENCH PASS"
