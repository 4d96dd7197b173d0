# Clock trial: the flow's tree step run again on a copy of a level's placed database whose
# spare register groups' clock gates are taken off the clock, in build/clock_trial/LEVEL,
# beside the level's own tree, to measure what the spare gates add to the tree's latency.
# It builds no layout, and the level's database is only copied.
clock_trial_gates_vex_asap7 := 4
clock_trial_gates_vex_asap7_1ghz := 4
clock_trial_gates_vex_sg13g2 := 6

clock_trial_dir = build/clock_trial/$(1)
clock_trial_results = $(call clock_trial_dir,$(1))/orfs/results/$(orfs_platform_$(1))/$(1)/base
clock_trial_logs = $(call clock_trial_dir,$(1))/orfs/logs/$(orfs_platform_$(1))/$(1)/base
orfs_logs = build/$(1)/orfs/logs/$(orfs_platform_$(1))/$(1)/base

define clock_trial_level
.PHONY: clock-trial-$(1)
clock-trial-$(1):
	test -f $(call orfs_results,$(1))/4_1_cts.odb || { echo "clock trial: no tree of $(1) in $(call orfs_results,$(1)); lay it out first"; exit 1; }
	rm -rf $(call clock_trial_dir,$(1))
	mkdir -p $(call clock_trial_results,$(1))
	cp -a build/$(1)/orfs/objects $(call clock_trial_dir,$(1))/orfs/
	cp $(foreach file,1_2_yosys.v 1_2_yosys.sdc 3_place.odb 3_place.sdc,$(call orfs_results,$(1))/$(file)) \
	  $(call clock_trial_results,$(1))/
	TRIAL_ODB=$(CURDIR)/$(call clock_trial_results,$(1))/3_place.odb TRIAL_GATES=$(clock_trial_gates_$(1)) \
	  $(PNR_EXE) -no_init -exit scripts/clock_trial.tcl > $(call clock_trial_dir,$(1))/cut.log 2>&1 \
	  || { tail -n 5 $(call clock_trial_dir,$(1))/cut.log; exit 1; }
	grep '^clock trial:' $(call clock_trial_dir,$(1))/cut.log
	$(call orfs,$(1)) WORK_HOME=$(CURDIR)/$(call clock_trial_dir,$(1))/orfs \
	  $(foreach file,1_2_yosys.v 1_2_yosys.sdc 3_place.odb 3_place.sdc,-o $(CURDIR)/$(call clock_trial_results,$(1))/$(file)) \
	  do-4_1_cts > $(call clock_trial_dir,$(1))/cts.log 2>&1 || { tail -n 20 $(call clock_trial_dir,$(1))/cts.log; exit 1; }
	@echo "clock trial: the level's tree"; grep -h 'CTS-0901\|CTS-0102\|CTS-0018' $(call orfs_logs,$(1))/4_1_cts.log
	@echo "clock trial: the tree without the spare gates"; grep -h 'CTS-0901\|CTS-0102\|CTS-0018' $(call clock_trial_logs,$(1))/4_1_cts.log
	ODB=$(call orfs_results,$(1))/4_1_cts.odb SDC=$(call orfs_results,$(1))/4_cts.sdc \
	  LIBERTY="$$(call clock_tree_liberty_$(1),$$(firstword $$(clock_tree_corners_$(1))))" \
	  $(PNR_EXE) -no_init -exit scripts/clock_paths.tcl > $(call clock_trial_dir,$(1))/paths_level.log 2>&1 \
	  || { tail -n 5 $(call clock_trial_dir,$(1))/paths_level.log; exit 1; }
	@echo "clock trial: clock paths of the level's tree"; grep '^clock paths' $(call clock_trial_dir,$(1))/paths_level.log
	ODB=$(call clock_trial_results,$(1))/4_1_cts.odb SDC=$(call clock_trial_results,$(1))/4_cts.sdc \
	  LIBERTY="$$(call clock_tree_liberty_$(1),$$(firstword $$(clock_tree_corners_$(1))))" \
	  $(PNR_EXE) -no_init -exit scripts/clock_paths.tcl > $(call clock_trial_dir,$(1))/paths_trial.log 2>&1 \
	  || { tail -n 5 $(call clock_trial_dir,$(1))/paths_trial.log; exit 1; }
	@echo "clock trial: clock paths of the tree without the spare gates"; grep '^clock paths' $(call clock_trial_dir,$(1))/paths_trial.log
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call clock_trial_level,$(level))))
