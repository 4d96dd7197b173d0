# Metal-only change: make metal-CHANGE-LEVEL applies eco/CHANGE_LEVEL.txt to the level's
# released database, the post-route variant, in laypnr, and writes the flow variant
# metal_CHANGE, whose final DEF, GDS and views are copied to build/LEVEL/metal_CHANGE.
# The released variant is only read.
METAL_START := eco
METAL_ROUTE_ROUNDS := 3

# laypnr's detailed router cures an antenna violation with a repeater unless told to use
# metal bridges alone, and a new cell has no place in a metal-only change.
export METAL_ROUTE_OPTIONS := -bridge_antennas

metal_results = build/$(1)/orfs/results/$(orfs_platform_$(1))/$(1)/metal_$(2)
metal_dir = build/$(1)/metal_$(2)

# The views are those of make views, written from the variant's database in the same
# sessions, one corner each, and read back against the abstract of release 1.1.
define metal_level
metal-%-$(1): eco/%_$(1).txt flow/metal_change.tcl flow/views.tcl flow/abstract.tcl tools/metal.mk
	test -f $(call orfs_final,$(1))/6_final.odb || { echo "no released database of $(1) in $(call orfs_final,$(1))"; exit 1; }
	rm -rf $(call metal_results,$(1),$$*) $(addprefix $(call metal_dir,$(1),$$*)/,final.def final.gds metal_summary.txt views)
	mkdir -p $(call metal_results,$(1),$$*) $(call metal_dir,$(1),$$*)/views
	$(call orfs,$(1)) FLOW_VARIANT=metal_$$* run RUN_SCRIPT=$(CURDIR)/flow/metal_change.tcl \
	  METAL_START=$(METAL_START) METAL_CHANGES=$(CURDIR)/$$< METAL_ROUTE_ROUNDS=$(METAL_ROUTE_ROUNDS) \
	  RUN_LOG_NAME_STEM=metal_change
	$(call orfs,$(1)) FLOW_VARIANT=metal_$$* do-6_report do-gds
	cp $(call metal_results,$(1),$$*)/6_final.def $(call metal_dir,$(1),$$*)/final.def
	cp $(call metal_results,$(1),$$*)/6_final.gds $(call metal_dir,$(1),$$*)/final.gds
	cp $(call metal_results,$(1),$$*)/metal_summary.txt $(call metal_dir,$(1),$$*)/
	cp $(call metal_results,$(1),$$*)/6_final.gds $(call metal_dir,$(1),$$*)/views/$(1).gds
	$(foreach corner,$(views_corners_$(1)),\
	  $(call orfs,$(1)) FLOW_VARIANT=metal_$$* run RUN_SCRIPT=$(CURDIR)/flow/views.tcl OPENROAD_EXE=$(VIEWS_EXE) OR_ARGS= \
	    RUN_LOG_NAME_STEM=views_$(corner) VIEWS_CORNER=$(corner) VIEWS_DIR=$(CURDIR)/$(call metal_dir,$(1),$$*)/views \
	    VIEWS_ODB=$(CURDIR)/$(call metal_results,$(1),$$*)/6_final.odb VIEWS_SDC=$(CURDIR)/constraints/$(1)_views.sdc \
	    VIEWS_MODE_SDC="$(addprefix $(CURDIR)/,$(call views_mode_sdc,$(1)))" \
	    VIEWS_LIBERTY=$(views_liberty_$(1)_$(corner)) VIEWS_CAPACITANCE_SCALE=$(views_scale_$(1)_$(corner)) \
	    > $(call metal_dir,$(1),$$*)/views/$(1)_$(corner).log 2>&1 \
	    || { tail -20 $(call metal_dir,$(1),$$*)/views/$(1)_$(corner).log; exit 1; } &&) true
	$(call orfs,$(1)) FLOW_VARIANT=metal_$$* run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl OPENROAD_EXE=$(VIEWS_EXE) OR_ARGS= \
	  RUN_LOG_NAME_STEM=views_abstract VIEWS_DIR=$(CURDIR)/$(call metal_dir,$(1),$$*)/views \
	  VIEWS_ODB=$(CURDIR)/$(call metal_results,$(1),$$*)/6_final.odb \
	  > $(call metal_dir,$(1),$$*)/views/$(1)_abstract.log 2>&1 \
	  || { tail -20 $(call metal_dir,$(1),$$*)/views/$(1)_abstract.log; exit 1; }
	$(call orfs,$(1)) FLOW_VARIANT=metal_$$* run RUN_SCRIPT=$(CURDIR)/scripts/check_views.tcl OPENROAD_EXE=$(VIEWS_CHECK_EXE) OR_ARGS= \
	  RUN_LOG_NAME_STEM=check_views CHECK_VIEWS=$(CURDIR)/$(call metal_dir,$(1),$$*)/views \
	  CHECK_DEF=$(CURDIR)/$(call metal_dir,$(1),$$*)/final.def CHECK_CORNERS="$(views_corners_$(1))" \
	  CHECK_SLOW_LIBERTY=$(CURDIR)/$(call metal_dir,$(1),$$*)/views/$(1)_$(firstword $(views_corners_$(1))).lib \
	  CHECK_RELEASE_ABSTRACT=$(CURDIR)/$(call release_table,$(1),abstract)
	cat $(call metal_dir,$(1),$$*)/metal_summary.txt
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call metal_level,$(level))))

# The RTL of a change: eco/CHANGE_KIT.patch applied to a copy of rtl/ and synthesized as the
# level's own netlist is, into build/LEVEL/metal_CHANGE/synth, for the change's sign-off.
define metal_synth_level
build/$(1)/metal_%/synth/$(1).v: eco/%_$(call level_kit,$(1)).patch $(call synth_rtl,$(1)) constraints/$(1)_func.sdc \
	  designs/$(1).json tools/synth.tcl tools/metal.mk
	rm -rf build/$(1)/metal_$$*/rtl build/$(1)/metal_$$*/synth
	mkdir -p build/$(1)/metal_$$*/synth
	cp -r rtl build/$(1)/metal_$$*/
	patch -s -p1 -d build/$(1)/metal_$$* < $$<
	SYNTH_LEVEL=$(1) \
	SYNTH_KIT=$(call synth_kit,$(1)) \
	SYNTH_OUT=build/$(1)/metal_$$*/synth \
	SYNTH_SDC=constraints/$(1)_func.sdc \
	SYNTH_RTL="$(patsubst rtl/%,build/$(1)/metal_$$*/rtl/%,$(call synth_rtl,$(1)))" \
	SYNTH_THREADS=$(PNR_THREADS) \
	MUL_SLICES=$(call mul_slices,$(1)) \
	$(SYNTH_TOOL) tools/synth.tcl > build/$(1)/metal_$$*/synth/synth.log 2>&1 \
	  || { rm -f $$@; tail -20 build/$(1)/metal_$$*/synth/synth.log; exit 1; }
	@cat build/$(1)/metal_$$*/synth/counts.txt

.PRECIOUS: build/$(1)/metal_%/synth/$(1).v
metal-synth-%-$(1): build/$(1)/metal_%/synth/$(1).v
	@true
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call metal_synth_level,$(level))))
