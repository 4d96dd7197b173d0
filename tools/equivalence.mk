EQCHECK_TOOL ?= eqcheck
EQCHECK_THREADS := 4
EQCHECK_WALL_S := 3600
EQCHECK_PNR ?= /usr/local/bin/laypnr
EQCHECK_LEVELS := vex_asap7 vex_sg13g2 vex_asap7_1ghz
# EQUIVALENCE_RESET_CYCLES names rst_n as the reset, held low for that many cycles, where no
# register relation holds from every power-up. A pass then covers only the states after reset.
EQUIVALENCE_RESET_CYCLES ?=

eqcheck_platform_vex_asap7 := asap7
eqcheck_platform_vex_sg13g2 := ihp-sg13g2
eqcheck_platform_vex_asap7_1ghz := asap7
eqcheck_ignored_vex_asap7 := 'TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL'
eqcheck_ignored_vex_asap7_1ghz = $(eqcheck_ignored_vex_asap7)
eqcheck_ignored_vex_sg13g2 := 'sg13g2_fill_1', 'sg13g2_fill_2', 'sg13g2_decap_4', 'sg13g2_decap_8'

# The checker refuses paths through links, and build/ is one.
# EQCHECK_TAG keeps the runs of one reference apart.
eqcheck_dir = $(abspath $(shell readlink -f build))/$(1)/eqcheck$(if $(REFERENCE_COMMIT),-$(REFERENCE_COMMIT))$(if $(EQCHECK_TAG),-$(EQCHECK_TAG))

# REFERENCE_COMMIT names a commit whose RTL is the reference instead of the working tree's,
# so that the netlist of changed RTL is held to that commit's function at every port.
eqcheck_reference_rtl = $(if $(REFERENCE_COMMIT),$$$$(ls $(call eqcheck_dir,$(1))/rtl/*.sv) \
	$$$$(ls $(call eqcheck_dir,$(1))/rtl/$(call synth_kit,$(1))/*.sv),$(call synth_rtl,$(1)))
eqcheck_results = $(or $(EQCHECK_RESULTS),build/$(1)/orfs/results/$(eqcheck_platform_$(1))/$(1)/base)

# The newest database of the flow up to placement is proved, or the synthesized netlist
# where the flow has not run. A database older than the netlist fails, since it no
# longer shows the RTL. EQCHECK_NETLIST names another netlist to prove.
eqcheck_databases = $(foreach stage,3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp,$(call eqcheck_results,$(1))/$(stage).odb)

define eqcheck_level
.PHONY: equivalence-$(1)
equivalence-$(1): build/$(1)/synth/$(1).v
	rm -rf $(call eqcheck_dir,$(1))
	mkdir -p $(call eqcheck_dir,$(1))/in
	cp -r build/$(1)/synth/stages $(call eqcheck_dir,$(1))/in/stages
	@netlist=$(or $(EQCHECK_NETLIST),build/$(1)/synth/$(1).v); \
	for database in $(if $(EQCHECK_NETLIST),,$$$$(ls -t $(call eqcheck_databases,$(1)) 2>/dev/null)); do \
	  if [ ! $$$$database -nt build/$(1)/synth/$(1).v ]; then \
	    echo "eqcheck: $$$$database is older than build/$(1)/synth/$(1).v"; exit 1; \
	  fi; \
	  echo "eqcheck: netlist from $$$$database"; \
	  EQCHECK_ODB=$$$$database EQCHECK_VERILOG=$(call eqcheck_dir,$(1))/placed.v \
	    $(EQCHECK_PNR) -no_init -exit tools/eqcheck/netlist.tcl > $(call eqcheck_dir,$(1))/netlist.log 2>&1 \
	    || { tail $(call eqcheck_dir,$(1))/netlist.log; exit 1; }; \
	  netlist=$(call eqcheck_dir,$(1))/placed.v; \
	  break; \
	done; \
	echo "eqcheck: proving $$$$netlist"; \
	python3 scripts/drop_output_port.py trona_vex scan_out $$$$netlist $(call eqcheck_dir,$(1))/in/netlist.v
	$(if $(REFERENCE_COMMIT),git archive $(REFERENCE_COMMIT) rtl | tar -x -C $(call eqcheck_dir,$(1)))
	gatesyn ref --top trona_vex \
	  $$$$(sed 's/^/--lib /' build/$(1)/synth/liberty.txt) \
	  -D VEX_MUL_SLICES=$(call mul_slices,$(1)) \
	  --remove-port scan_out \
	  --findings $(call eqcheck_dir,$(1))/in/reference.findings \
	  -o $(call eqcheck_dir,$(1))/in/reference.v \
	  $(call eqcheck_reference_rtl,$(1)) > $(call eqcheck_dir,$(1))/reference.log 2>&1 \
	  || { tail $(call eqcheck_dir,$(1))/reference.log; exit 1; }
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(call eqcheck_dir,$(1))/in/reference.findings; then \
	  golden_x=dont_care; else golden_x=free; fi; \
	echo "eqcheck: golden_x $$$$golden_x"; \
	liberty=$$$$(sed "s/.*/'&'/" build/$(1)/synth/liberty.txt | paste -sd, | sed 's/,/, /g'); \
	sed -e "s|@LIBERTY@|$$$$liberty|" \
	    -e "s|@IGNORED@|$(eqcheck_ignored_$(1))|" \
	    -e "s|@GOLDEN_X@|$$$$golden_x|" \
	    -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
	    -e "s|@WALL@|$(EQCHECK_WALL_S)|" \
	    tools/eqcheck/job.yaml > $(call eqcheck_dir,$(1))/job.yaml
	$(if $(EQUIVALENCE_RESET_CYCLES),printf 'reset: {rst_n: 0}\nreset_cycles: %s\n' $(EQUIVALENCE_RESET_CYCLES) >> $(call eqcheck_dir,$(1))/job.yaml)
	@cd $(call eqcheck_dir,$(1)) && start=$$$$(date +%s); \
	$(EQCHECK_TOOL) --config job.yaml > run.log 2>&1; status=$$$$?; \
	echo "eqcheck: exit $$$$status after $$$$(( $$$$(date +%s) - start )) s" | tee time.txt; \
	grep -h "Verdict" run.log | tail -1; \
	exit $$$$status
endef

$(foreach level,$(EQCHECK_LEVELS),$(eval $(call eqcheck_level,$(level))))

# The netlist of a copy of the RTL whose accumulator read takes the other half must fail
# against the release RTL.
EQCHECK_BAD_DIR := build/eqcheck_bad
EQCHECK_BAD_REFERENCE := e10dd45

.PHONY: equivalence-reference-bad-input
equivalence-reference-bad-input: build/vex_asap7/synth/vex_asap7.v
	rm -rf $(EQCHECK_BAD_DIR)
	mkdir -p $(EQCHECK_BAD_DIR)/synth
	cp -r rtl $(EQCHECK_BAD_DIR)/
	patch -s -p1 -d $(EQCHECK_BAD_DIR) < tests/cases/accumulator_read_halves_swapped.patch
	SYNTH_LEVEL=vex_asap7 SYNTH_KIT=asap7 SYNTH_OUT=$(EQCHECK_BAD_DIR)/synth SYNTH_SDC=constraints/vex_asap7_func.sdc \
	  SYNTH_RTL="$(addprefix $(EQCHECK_BAD_DIR)/,$(call synth_rtl,vex_asap7))" SYNTH_THREADS=$(SYNTH_THREADS) \
	  MUL_SLICES=$(call mul_slices,vex_asap7) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(EQCHECK_BAD_DIR)/synth/synth.log 2>&1 || { tail $(EQCHECK_BAD_DIR)/synth/synth.log; exit 1; }
	@( $(MAKE) --no-print-directory equivalence-vex_asap7 REFERENCE_COMMIT=$(EQCHECK_BAD_REFERENCE) \
	  EQCHECK_NETLIST=$(EQCHECK_BAD_DIR)/synth/vex_asap7.v > $(EQCHECK_BAD_DIR)/equivalence.log 2>&1 ) \
	  && { echo "the equivalence passed a netlist whose accumulator read differs from $(EQCHECK_BAD_REFERENCE)"; exit 1; } \
	  || grep -q 'eqcheck: exit 1 ' $(EQCHECK_BAD_DIR)/equivalence.log \
	  || { tail $(EQCHECK_BAD_DIR)/equivalence.log; echo "the equivalence did not find the difference"; exit 1; }
	@echo "the equivalence against $(EQCHECK_BAD_REFERENCE) failed on the swapped read halves, as it must"

# With the sixteen configuration bits held at zero, the RTL must act as release 2.1's at every
# port. A copy of the RTL takes the proof model of the tie pair from formal/<kit>, whose outputs
# are both low, and its netlist is proved against the RTL of CONFIG_ZERO_REFERENCE: vex_asap7
# at two slices and vex_sg13g2 at one.
CONFIG_ZERO_DIR := build/eqcheck_config_zero
CONFIG_ZERO_REFERENCE := b01c5f7
CONFIG_ZERO_LEVELS := vex_asap7 vex_sg13g2
CONFIG_ZERO_BAD_PATCH := tests/cases/config_bit_9_high.patch

# Synthesizes level $(1) from the copy in $(2), with patch $(3) applied if given.
config_zero_synth = rm -rf $(2); \
	mkdir -p $(2)/synth; \
	cp -r rtl $(2)/; \
	cp formal/$(call synth_kit,$(1))/vex_tie_pair.sv $(2)/rtl/$(call synth_kit,$(1))/vex_tie_pair.sv; \
	$(if $(3),patch -s -p1 -d $(2) < $(3);) \
	SYNTH_LEVEL=$(1) SYNTH_KIT=$(call synth_kit,$(1)) SYNTH_OUT=$(2)/synth SYNTH_SDC=constraints/$(1)_func.sdc \
	  SYNTH_RTL="$(addprefix $(2)/,$(call synth_rtl,$(1)))" SYNTH_THREADS=$(EQCHECK_THREADS) \
	  MUL_SLICES=$(call mul_slices,$(1)) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(2)/synth/synth.log 2>&1 || { tail $(2)/synth/synth.log; exit 1; }

.PHONY: equivalence-config-zero equivalence-config-zero-bad-input $(addprefix equivalence-config-zero-,$(CONFIG_ZERO_LEVELS))
equivalence-config-zero: $(addprefix equivalence-config-zero-,$(CONFIG_ZERO_LEVELS))

$(foreach level,$(CONFIG_ZERO_LEVELS),$(eval equivalence-config-zero-$(level): build/$(level)/synth/$(level).v))
$(addprefix equivalence-config-zero-,$(CONFIG_ZERO_LEVELS)): equivalence-config-zero-%:
	$(call config_zero_synth,$*,$(CONFIG_ZERO_DIR)/$*)
	$(MAKE) --no-print-directory equivalence-$* REFERENCE_COMMIT=$(CONFIG_ZERO_REFERENCE) EQCHECK_TAG=config-zero \
	  EQCHECK_NETLIST=$(CONFIG_ZERO_DIR)/$*/synth/$*.v

# the copy with bit 9 left at its tie-high value must fail
equivalence-config-zero-bad-input: build/vex_asap7/synth/vex_asap7.v
	$(call config_zero_synth,vex_asap7,$(CONFIG_ZERO_DIR)/bad-input,$(CONFIG_ZERO_BAD_PATCH))
	@( $(MAKE) --no-print-directory equivalence-vex_asap7 REFERENCE_COMMIT=$(CONFIG_ZERO_REFERENCE) EQCHECK_TAG=config-zero-bad-input \
	  EQCHECK_NETLIST=$(CONFIG_ZERO_DIR)/bad-input/synth/vex_asap7.v > $(CONFIG_ZERO_DIR)/bad-input/equivalence.log 2>&1 ) \
	  && { echo "the equivalence passed a configuration bit left at its tie-high value"; exit 1; } \
	  || grep -q 'eqcheck: exit 1 ' $(CONFIG_ZERO_DIR)/bad-input/equivalence.log \
	  || { tail $(CONFIG_ZERO_DIR)/bad-input/equivalence.log; echo "the equivalence did not find the difference"; exit 1; }
	@echo "the equivalence against $(CONFIG_ZERO_REFERENCE) failed on bit 9 at its tie-high value, as it must"
