BUILD := build/flow
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)

empty :=
space := $(empty) $(empty)
comma := ,

include tools/tools.mk

.PHONY: synth floorplan place ci-flow early check-floorplan equiv ci clean FORCE

# CONTENT STAMPS
# A stage reruns only when the content of its inputs changes. Each stamp holds the checksums of those inputs and
# is rewritten, and so made newer, only when they differ from the last run.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.sum: $(RTL_FILES) tools/synth.tcl $(SDC_FILES) FORCE
	$(stamp)
$(BUILD)/floorplan.sum: $(BUILD)/synth/pyr_chip.v flow/kit.tcl flow/floorplan.tcl flow/pads.tsv FORCE
	$(stamp)
$(BUILD)/macros.sum: $(BUILD)/floorplan.odb flow/kit.tcl flow/macros.tcl FORCE
	$(stamp)
$(BUILD)/scan.sum: $(BUILD)/macros.odb flow/kit.tcl flow/scan_swap.tcl FORCE
	$(stamp)
$(BUILD)/pdn.sum: $(BUILD)/scan.odb flow/kit.tcl flow/pdn.tcl FORCE
	$(stamp)
$(BUILD)/place.sum: $(BUILD)/pdn.odb flow/kit.tcl flow/place.tcl $(SDC_FILES) FORCE
	$(stamp)

# SYNTHESIS
$(BUILD)/synth/pyr_chip.v: $(BUILD)/synth.sum
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	$(SYNTHESIZE) $(BUILD)/synth $(RTL_FILES) > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; false)
	grep -E '^(cells|registers|area|worst slack)' $(BUILD)/synth.log

# LAYOUT STAGES
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
$(BUILD)/macros.odb: $(BUILD)/macros.sum
$(BUILD)/scan.odb: $(BUILD)/scan.sum
$(BUILD)/pdn.odb: $(BUILD)/pdn.sum
$(BUILD)/place.odb $(BUILD)/place.def $(BUILD)/place.v &: $(BUILD)/place.sum
	$(call layout,place)

$(BUILD)/floorplan.odb:
	$(call layout,floorplan)
$(BUILD)/macros.odb:
	$(call layout,macros)
$(BUILD)/scan.odb:
	$(call layout,scan_swap)
$(BUILD)/pdn.odb:
	$(call layout,pdn)

define layout
	@mkdir -p $(BUILD)/logs
	$(LAYOUT) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 || (tail -30 $(BUILD)/logs/$(1).log; false)
endef

# TARGETS
synth: $(BUILD)/synth/pyr_chip.v
floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
	cat $(BUILD)/reports/place.rpt

ci-flow: place

early: $(BUILD)/place.def
	signoff run signoff/pyrite.toml --early $(BUILD)/place.def --out build/signoff/pyrite.early

check-floorplan: $(BUILD)/place.def
	python3 scripts/check_floorplan.py --def $(BUILD)/place.def

equiv: $(EQUIV_DIR)/pass

ci:
	signoff run signoff/pyrite.toml --only lock,design,bench
	$(MAKE) ci-flow
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-floorplan

clean:
	rm -rf $(BUILD)
