PNR_EXE ?= /usr/local/bin/laypnr
PICTURE_EXE ?= openroad
PNR_THREADS := 4
LAYOUT_LEVELS := vex_asap7 vex_sg13g2 vex_asap7_1ghz

orfs_platform_vex_asap7 := asap7
orfs_platform_vex_sg13g2 := ihp-sg13g2
orfs_platform_vex_asap7_1ghz := asap7

# The 1 GHz grade takes the settings of the 900 MHz level, whose files are its inputs too.
orfs_inputs_vex_asap7_1ghz = $(wildcard flow/vex_asap7/*)

# The ALU stage on IHP is about forty gates deep and missed by 0.13 ns at global routing
# on the normal effort, which leaves its setup repair too little room.
orfs_effort_vex_asap7 := normal
orfs_effort_vex_sg13g2 := high
orfs_effort_vex_asap7_1ghz := normal

# The post-route stage repairs hold a second time after its power recovery. laypnr's hold
# repair keeps slack in hand at ends that already meet the margin unless told otherwise.
export ECO_HOLD_OPTIONS := -hold_missed_only

orfs_results = build/$(1)/orfs/results/$(orfs_platform_$(1))/$(1)/base

# The post-route repair writes its database into a flow variant of its own, where the
# flow's final report and GDS merge run again on it.
orfs_final = build/$(1)/orfs/results/$(orfs_platform_$(1))/$(1)/eco

# The netlist and SDC stand in for the flow's own synthesis: make is told that both are
# old, so that it never runs yosys, and a new netlist removes 1_synth.odb instead.
orfs = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1)/orfs \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(PNR_THREADS) \
	OR_ARGS="-effort $(orfs_effort_$(1))" \
	SYNTH_NETLIST_FILES=$(CURDIR)/build/$(1)/synth/$(1).v \
	-o $(CURDIR)/$(call orfs_results,$(1))/1_2_yosys.v \
	-o $(CURDIR)/$(call orfs_results,$(1))/1_2_yosys.sdc

define layout_level
$(call orfs_results,$(1))/1_2_yosys.v: $(call stamp,build/$(1)/orfs/inputs.sha,build/$(1)/synth/$(1).v constraints/$(1)_flow.sdc $(wildcard flow/$(1)/* flow/*.tcl flow/scan/*.tcl) $(orfs_inputs_$(1)) tools/orfs.mk)
	mkdir -p $$(@D)
	cp build/$(1)/synth/$(1).v $$@
	cp constraints/$(1)_flow.sdc $$(@D)/1_2_yosys.sdc
	rm -f $$(@D)/1_synth.odb

.PHONY: floorplan-$(1) globalplace-$(1) place-$(1) placed-def-$(1) placed-png-$(1) outline-$(1)
.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1)

floorplan-$(1): $(call orfs_results,$(1))/1_2_yosys.v
	$(call orfs,$(1)) floorplan

globalplace-$(1): $(call orfs_results,$(1))/1_2_yosys.v
	$(call orfs,$(1)) 3_3_place_gp

place-$(1): $(call orfs_results,$(1))/1_2_yosys.v
	$(call orfs,$(1)) place

cts-$(1): $(call orfs_results,$(1))/1_2_yosys.v
	$(call orfs,$(1)) cts

grt-$(1): $(call orfs_results,$(1))/1_2_yosys.v
	$(call orfs,$(1)) grt

route-$(1): $(call orfs_results,$(1))/1_2_yosys.v
	$(call orfs,$(1)) route

# The GDS is streamed by the flow from its own results folder, where the layer file finds
# the LEFs that hold the vias, and only then copied.
final-$(1): $(call orfs_results,$(1))/1_2_yosys.v
	$(call orfs,$(1)) finish
	mkdir -p $(call orfs_final,$(1))
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_RESULTS=$(CURDIR)/$(call orfs_final,$(1)) \
	  RUN_LOG_NAME_STEM=eco
	$(call orfs,$(1)) FLOW_VARIANT=eco do-6_report do-gds
	cp $(call orfs_final,$(1))/6_final.def build/$(1)/final.def
	cp $(call orfs_final,$(1))/6_final.gds build/$(1)/final.gds
	QT_QPA_PLATFORM=offscreen FINAL_DEF=$(CURDIR)/build/$(1)/final.def PICTURE=$(CURDIR)/build/$(1)/final.png \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/route_picture.tcl OPENROAD_EXE=$(PICTURE_EXE) \
	  OR_ARGS= RUN_LOG_NAME_STEM=route_picture

# Restart one stage, for instance make orfs-vex_asap7 STAGE=do-3_3_place_gp.
orfs-$(1):
	$(call orfs,$(1)) $(STAGE)

outline-$(1): $(call orfs_results,$(1))/1_2_yosys.v
	$(call orfs,$(1)) synth
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl

placed-def-$(1): build/$(1)/placed.def
$(call orfs_results,$(1))/3_place.odb: $(call orfs_results,$(1))/1_2_yosys.v
	$(call orfs,$(1)) place

build/$(1)/placed.def: $(call orfs_results,$(1))/3_place.odb
	ODB_FILE=$$< DEF_FILE=$$@ $(PNR_EXE) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl

placed-png-$(1): build/$(1)/placed.png
build/$(1)/placed.png: build/$(1)/placed.def
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(CURDIR)/$$< PICTURE=$(CURDIR)/$$@ \
	  CONGESTION_PICTURE=$(CURDIR)/build/$(1)/congestion.png \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl OPENROAD_EXE=$(PICTURE_EXE) \
	  OR_ARGS= RUN_LOG_NAME_STEM=picture
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# The risk paths timed by name on the placed layout, in the flow's own session.
define named_paths_level
.PHONY: named-paths-$(1)
named-paths-$(1): $(call orfs_results,$(1))/3_place.odb
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/named_paths.tcl RUN_LOG_NAME_STEM=named_paths
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call named_paths_level,$(level))))
