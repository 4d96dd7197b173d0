SYNTH_TOOL ?= gatesyn
SYNTH_THREADS := 8
SYNTH_LEVELS := vex_asap7 vex_sg13g2 vex_asap7_1ghz

# MUL_SLICES on the command line synthesizes another slice count, for its cell count
# alone, beside the netlist that the flow reads
synth_slices = $(or $(MUL_SLICES),$(call mul_slices,$(1)))
synth_dir = build/$(1)/synth$(if $(filter-out $(call mul_slices,$(1)),$(call synth_slices,$(1))),-mul$(call synth_slices,$(1)))
synth_kit = $(call level_kit,$(1))
synth_rtl = $(sort $(wildcard rtl/*.sv)) $(call kit_rtl,$(call synth_kit,$(1)))

define synth_level
$(call synth_dir,$(1))/$(1).v: $(call stamp,$(call synth_dir,$(1))/inputs.sha,$(call synth_rtl,$(1)) constraints/$(1)_func.sdc designs/$(1).json tools/synth.tcl tools/synth.mk)
	mkdir -p $$(@D)
	SYNTH_LEVEL=$(1) \
	SYNTH_KIT=$(call synth_kit,$(1)) \
	SYNTH_OUT=$$(@D) \
	SYNTH_SDC=constraints/$(1)_func.sdc \
	SYNTH_RTL="$(call synth_rtl,$(1))" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	MUL_SLICES=$(call synth_slices,$(1)) \
	$(SYNTH_TOOL) tools/synth.tcl > $$(@D)/synth.log 2>&1 \
	  || { rm -f $$@; tail -20 $$(@D)/synth.log; exit 1; }

.PHONY: synth-$(1)
synth-$(1): $(call synth_dir,$(1))/$(1).v
	@cat $(call synth_dir,$(1))/counts.txt
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))
