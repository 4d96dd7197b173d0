VIEWS_EXE ?= $(PNR_EXE)
VIEWS_CHECK_EXE ?= openroad
VIEWS_LEVELS := vex_asap7 vex_sg13g2 vex_asap7_1ghz

# corners as the kits name them, with the Liberty variable of the platform and the scale
# of the extracted capacitance for each
views_corners_vex_asap7 := SS TT FF
views_liberty_vex_asap7_SS := WC_NLDM_LIB_FILES
views_liberty_vex_asap7_TT := TC_NLDM_LIB_FILES
views_liberty_vex_asap7_FF := BC_NLDM_LIB_FILES
views_scale_vex_asap7_SS := 1
views_scale_vex_asap7_TT := 1
views_scale_vex_asap7_FF := 1

# the 1 GHz grade as the 900 MHz level, whose abstract its own must equal
views_reference_vex_asap7_1ghz := vex_asap7
views_corners_vex_asap7_1ghz := $(views_corners_vex_asap7)
$(foreach corner,$(views_corners_vex_asap7),$(eval views_liberty_vex_asap7_1ghz_$(corner) := $(views_liberty_vex_asap7_$(corner)))$(eval views_scale_vex_asap7_1ghz_$(corner) := $(views_scale_vex_asap7_$(corner))))

views_corners_vex_sg13g2 := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
views_liberty_vex_sg13g2_slow_1p08V_125C := SLOW_LIB_FILES
views_liberty_vex_sg13g2_typ_1p20V_25C := TYP_LIB_FILES
views_liberty_vex_sg13g2_fast_1p32V_m40C := FAST_LIB_FILES
views_scale_vex_sg13g2_slow_1p08V_125C := 1.12
views_scale_vex_sg13g2_typ_1p20V_25C := 1
views_scale_vex_sg13g2_fast_1p32V_m40C := 0.88

views_dir = build/$(1)/views
views_odb = $(call orfs_final,$(1))/6_final.odb

# A level whose post-route stage extracts in a fresh OpenROAD session (EXTRACTION_EXE in its
# config.mk) gets its views from that same extraction, and the check holds them to the
# stage's own SPEF of the final layout.
views_post_route_spef_vex_sg13g2 = $(call orfs_final,vex_sg13g2)/eco_after.spef

# the sign-off modes, each handed off as one SDC a corner with its port delays as numbers
VIEWS_MODES := func shift
views_mode_sdc = $(foreach mode,$(VIEWS_MODES),constraints/$(1)_$(mode).sdc)
views_handoff_sdc = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(views_corners_$(1)),$(call views_dir,$(1))/$(1)_$(mode)_$(corner).sdc))

# The routed database is the flow's; make has no rule for it here, so a missing one stops
# the views instead of starting the layout.
define views_corner
$(call views_dir,$(1))/$(1)_$(2).lib $(foreach mode,$(VIEWS_MODES),$(call views_dir,$(1))/$(1)_$(mode)_$(2).sdc) &: \
	  $(call views_odb,$(1)) constraints/$(1)_views.sdc $(call views_mode_sdc,$(1)) flow/views.tcl flow/extract.tcl tools/views.mk
	mkdir -p $$(@D)
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl OPENROAD_EXE=$(VIEWS_EXE) OR_ARGS= \
	  RUN_LOG_NAME_STEM=views_$(2) VIEWS_CORNER=$(2) VIEWS_DIR=$(CURDIR)/$$(@D) \
	  VIEWS_ODB=$(CURDIR)/$(call views_odb,$(1)) VIEWS_SDC=$(CURDIR)/constraints/$(1)_views.sdc \
	  VIEWS_MODE_SDC="$(addprefix $(CURDIR)/,$(call views_mode_sdc,$(1)))" \
	  VIEWS_LIBERTY=$(views_liberty_$(1)_$(2)) VIEWS_CAPACITANCE_SCALE=$(views_scale_$(1)_$(2)) \
	  > $$(@D)/$(1)_$(2).log 2>&1 || { tail -20 $$(@D)/$(1)_$(2).log; exit 1; }
	grep '^views:' $$(@D)/$(1)_$(2).log
endef

define views_level
$(foreach corner,$(views_corners_$(1)),$(eval $(call views_corner,$(1),$(corner))))

$(call views_dir,$(1))/$(1).lef: $(call views_odb,$(1)) flow/abstract.tcl
	mkdir -p $$(@D)
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl OPENROAD_EXE=$(VIEWS_EXE) OR_ARGS= \
	  RUN_LOG_NAME_STEM=views_abstract VIEWS_DIR=$(CURDIR)/$$(@D) VIEWS_ODB=$(CURDIR)/$(call views_odb,$(1)) \
	  > $$(@D)/$(1)_abstract.log 2>&1 || { tail -20 $$(@D)/$(1)_abstract.log; exit 1; }
	grep '^views:' $$(@D)/$(1)_abstract.log

$(call views_dir,$(1))/$(1).gds: $(call orfs_final,$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

views_files_$(1) := $(foreach corner,$(views_corners_$(1)),$(call views_dir,$(1))/$(1)_$(corner).lib) \
	$(call views_dir,$(1))/$(1).lef $(call views_dir,$(1))/$(1).gds \
	$(call views_handoff_sdc,$(1))

.PHONY: views-$(1) check-views-$(1)
views-$(1): $$(views_files_$(1)) $(if $(views_reference_$(1)),$(call views_dir,$(views_reference_$(1)))/$(views_reference_$(1)).lef)
	$(call views_check,$(1),$(call views_dir,$(1))/$(1)_$(firstword $(views_corners_$(1))).lib)
	@$(call views_sdc_checks,$(1))

check-views-$(1):
	$(call views_check,$(1),$(call views_dir,$(1))/$(1)_$(firstword $(views_corners_$(1))).lib)
	@$(call views_sdc_checks,$(1))
endef

# The check reads the views in a session of the open OpenROAD, with nothing of the block
# loaded before. Its second argument is the Liberty file that stands for the slow corner,
# the third the reference abstract of the 1 GHz grade, the fourth an abstract to check
# in place of the level's own and the fifth a SPEF to hold the views to in place of the
# post-route stage's.
views_check = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/check_views.tcl OPENROAD_EXE=$(VIEWS_CHECK_EXE) OR_ARGS= \
	RUN_LOG_NAME_STEM=check_views CHECK_VIEWS=$(CURDIR)/$(call views_dir,$(1)) \
	CHECK_DEF=$(CURDIR)/$(call orfs_final,$(1))/6_final.def \
	$(if $(or $(5),$(views_post_route_spef_$(1))),CHECK_EXTRACTION_SPEF=$(CURDIR)/$(or $(5),$(views_post_route_spef_$(1)))) \
	CHECK_CORNERS="$(views_corners_$(1))" CHECK_SLOW_LIBERTY=$(CURDIR)/$(2) \
	CHECK_RELEASE_ABSTRACT=$(CURDIR)/$(call release_table,$(1),abstract) \
	$(if $(4),CHECK_LEF=$(CURDIR)/$(4)) \
	$(if $(views_reference_$(1)),CHECK_REFERENCE_LEF=$(CURDIR)/$(or $(3),$(call views_dir,$(views_reference_$(1)))/$(views_reference_$(1)).lef))

# Each hand-off SDC is read by the timer alone, in a session of its own with only the netlist,
# the kit's cell Liberty and the SPEF of its corner. The arguments are the level, the SDC and
# the corner. Only the check's own lines are shown, the rest stays in the run's log.
VIEWS_SDC_CHECK_EXE ?= sta
views_sdc_check = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/check_views_sdc.tcl OPENROAD_EXE=$(VIEWS_SDC_CHECK_EXE) OR_ARGS= \
	RUN_LOG_NAME_STEM=check_$(basename $(notdir $(2))) CHECK_SDC=$(CURDIR)/$(2) CHECK_NETLIST=$(CURDIR)/$(call views_dir,$(1))/$(1).v \
	CHECK_SPEF=$(CURDIR)/$(call views_dir,$(1))/$(1)_$(3).spef CHECK_LIBERTY=$(views_liberty_$(1)_$(3)) \
	2>&1 | grep -E '^(FAIL|sdc |Error)'
views_sdc_checks = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(views_corners_$(1)),\
	$(call views_sdc_check,$(1),$(call views_dir,$(1))/$(1)_$(mode)_$(corner).sdc,$(corner)) &&)) true

$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_level,$(level))))

.PHONY: views check-views-bad-input check-views-extraction-bad-input
views: $(addprefix views-,$(VIEWS_LEVELS))

check-views-bad-input: views-vex_asap7 views-vex_asap7_1ghz
	mkdir -p build/views_bad
	tclsh tests/cases/liberty_drop_port.tcl build/vex_asap7/views/vex_asap7_SS.lib mul_ready build/views_bad/vex_asap7_SS.lib
	! $(call views_check,vex_asap7,build/views_bad/vex_asap7_SS.lib) > build/views_bad/check.log 2>&1
	grep -q '^FAIL  liberty SS: no pin mul_ready' build/views_bad/check.log
	@echo "the views check failed on a Liberty without mul_ready, as it must"
	tclsh tests/cases/sdc_source_missing.tcl build/vex_asap7/views/vex_asap7_func_SS.sdc \
	  $(CURDIR)/build/views_bad/missing/clock_arrival.tcl build/views_bad/vex_asap7_func_SS.sdc
	! $(call views_sdc_check,vex_asap7,build/views_bad/vex_asap7_func_SS.sdc,SS) > build/views_bad/check_sdc.log 2>&1
	grep -q '^FAIL  sdc func SS: line [0-9]* sources ' build/views_bad/check_sdc.log
	grep -q '^FAIL  sdc func SS: read_sdc stopped' build/views_bad/check_sdc.log
	@echo "the SDC check failed on a hand-off SDC that sources a missing file, as it must"
	python3 tests/cases/lef_pin_moved.py build/vex_asap7/views/vex_asap7.lef issue_valid build/views_bad/vex_asap7.lef
	! $(call views_check,vex_asap7,build/vex_asap7/views/vex_asap7_SS.lib,,build/views_bad/vex_asap7.lef) \
	  > build/views_bad/check_release.log 2>&1
	grep '^FAIL  lef: 1 of [0-9]* rows differ from vex_asap7_abstract.tsv, first {pin issue_valid ' build/views_bad/check_release.log
	@echo "the views check failed on a vex_asap7 abstract with a pin moved from its release 1.1 place, as it must"
	! $(call views_check,vex_asap7_1ghz,build/vex_asap7_1ghz/views/vex_asap7_1ghz_SS.lib,build/views_bad/vex_asap7.lef) \
	  > build/views_bad/check_lef.log 2>&1
	grep '^FAIL  lef: [0-9]* lines differ from vex_asap7.lef' build/views_bad/check_lef.log
	@echo "the views check failed against a vex_asap7 abstract with a moved pin, as it must"

# The IHP views held to the post-route stage's extraction before its repair, another layout,
# must fail.
check-views-extraction-bad-input: views-vex_sg13g2
	mkdir -p build/views_bad
	! $(call views_check,vex_sg13g2,$(call views_dir,vex_sg13g2)/vex_sg13g2_slow_1p08V_125C.lib,,,$(call orfs_final,vex_sg13g2)/eco_before.spef) \
	  > build/views_bad/check_extraction.log 2>&1
	grep -q '^FAIL  spef slow_1p08V_125C: differs from the post-route extraction eco_before.spef' build/views_bad/check_extraction.log
	@echo "the views check failed on IHP views held to the extraction before the post-route repair, as it must"
