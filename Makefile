BUILD := build/flow
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)

empty :=
space := $(empty) $(empty)
comma := ,

include tools/tools.mk

.PHONY: synth floorplan place ci-flow early check-floorplan equiv model-test ci clean FORCE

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

# CELLS BY UNIT
.PHONY: unit-cells
$(BUILD)/synth_units/pyr_chip_units.v: $(RTL_FILES) tools/synth_units.tcl $(SDC_FILES)
	rm -rf $(BUILD)/synth_units
	mkdir -p $(BUILD)/synth_units
	$(SYNTHESIZE_UNITS) $(BUILD)/synth_units $(RTL_FILES) > $(BUILD)/synth_units/synth.log 2>&1 \
		|| (tail -20 $(BUILD)/synth_units/synth.log; false)

unit-cells: $(BUILD)/synth_units/pyr_chip_units.v
	python3 scripts/unit_cells.py $<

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

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/model

ci:
	signoff run signoff/pyrite.toml --only lock,design,bench,coverage,mutants
	$(MAKE) model-test
	$(MAKE) ci-flow
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-floorplan

clean:
	rm -rf $(BUILD)

# BACK END
.PHONY: stitch cts route finish gds layout-image

$(BUILD)/stitch.sum: $(BUILD)/place.odb flow/kit.tcl flow/stitch.tcl $(SDC_FILES) FORCE
	$(stamp)
$(BUILD)/cts.sum: $(BUILD)/stitch.odb flow/corners.tcl flow/cts.tcl $(SDC_FILES) FORCE
	$(stamp)
$(BUILD)/route.sum: $(BUILD)/cts.odb flow/corners.tcl flow/route.tcl $(SDC_FILES) FORCE
	$(stamp)
$(BUILD)/finish.sum: $(BUILD)/route.odb flow/corners.tcl flow/finish.tcl FORCE
	$(stamp)

$(BUILD)/stitch.odb $(BUILD)/reports/chains.txt &: $(BUILD)/stitch.sum
	$(call layout,stitch)
$(BUILD)/cts.odb: $(BUILD)/cts.sum
	$(call layout,cts)
$(BUILD)/route.odb: $(BUILD)/route.sum
	$(call layout,route)
$(BUILD)/final/pyr_chip.def $(BUILD)/final/pyr_chip.v $(BUILD)/final/fill.args $(BUILD)/final/sealring.args &: $(BUILD)/finish.sum
	$(call layout,finish)

# GDS
# The routed DEF is streamed with the kit's cell, pad and SRAM layouts, then the seal ring and the fill are added
# to its top cell.
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_LEF = $(addprefix $(PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef \
          RM_IHPSG13_1P_2048x64_c2_bm_bist.lef)
GDS_CELLS = $(addprefix $(PLATFORM)/gds/,sg13g2_stdcell.gds sg13g2_io.gds bondpad_70x70.gds \
            RM_IHPSG13_1P_2048x64_c2_bm_bist.gds)

$(BUILD)/final/pyr_chip.gds: $(BUILD)/final/pyr_chip.def $(BUILD)/final/fill.args $(BUILD)/final/sealring.args \
		scripts/stream_gds.py scripts/fill.py
	$(PYTHON_EXE) scripts/stream_gds.py --def $< $(addprefix --lef ,$(GDS_LEF)) $(addprefix --gds ,$(GDS_CELLS)) \
		--map $(PLATFORM)/sg13g2.map --allow-empty RM_IHPSG13_1P_BITKIT_16x2_ --top pyr_chip \
		--out $(BUILD)/final/streamed.gds > $(BUILD)/logs/gds.log 2>&1 || (tail $(BUILD)/logs/gds.log; false)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
		$$(cat $(BUILD)/final/sealring.args) -rd input=$(BUILD)/final/streamed.gds \
		-rd output=$(BUILD)/final/sealed.gds >> $(BUILD)/logs/gds.log 2>&1 || (tail $(BUILD)/logs/gds.log; false)
	$(PYTHON_EXE) scripts/fill.py --gds $(BUILD)/final/sealed.gds --top pyr_chip $$(cat $(BUILD)/final/fill.args) \
		--macro RM_IHPSG13_1P_2048x64_c2_bm_bist --out $@ >> $(BUILD)/logs/gds.log 2>&1 || (tail $(BUILD)/logs/gds.log; false)
	rm $(BUILD)/final/streamed.gds $(BUILD)/final/sealed.gds

$(BUILD)/reports/layout.png: $(BUILD)/final/pyr_chip.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl > $(BUILD)/logs/image.log 2>&1 || (tail $(BUILD)/logs/image.log; false)

stitch: $(BUILD)/stitch.odb
	awk -F'\t' 'NR > 1 {count[$$1 " " $$3]++} END {for (key in count) print key, count[key]}' $(BUILD)/reports/chains.txt | sort
cts: $(BUILD)/cts.odb
	cat $(BUILD)/reports/cts.rpt
route: $(BUILD)/route.odb
	cat $(BUILD)/reports/route.rpt
finish: $(BUILD)/final/pyr_chip.def
	cat $(BUILD)/reports/finish.rpt
gds: $(BUILD)/final/pyr_chip.gds
layout-image: $(BUILD)/reports/layout.png

# OWN CHECKS
# Targets that the sign-off command does not measure, each judged by a script of the project.
.PHONY: own-checks scan-shift scan-capture sim-checks sim-checks-netlist check-floorplan-final check-reserved \
	clock-report skew-budget signoff
SIM_CHECKS = FOURSTATE_SIM='$(FOURSTATE_SIM)' FOURSTATE_SIM_GATES='$(FOURSTATE_SIM_GATES)' python3 scripts/sim_checks.py

scan-shift: $(BUILD)/final/pyr_chip.v $(BUILD)/reports/chains.txt
	python3 scripts/scan_shift.py --netlist $(BUILD)/final/pyr_chip.v --chains $(BUILD)/reports/chains.txt \
		--build build/scan_shift --simulator '$(SCAN_SIMULATE)'

scan-capture: $(BUILD)/final/pyr_chip.v $(BUILD)/reports/chains.txt
	python3 scripts/scan_capture.py --netlist $(BUILD)/final/pyr_chip.v --chains $(BUILD)/reports/chains.txt \
		--build build/scan_capture --simulator '$(SCAN_SIMULATE)'

sim-checks:
	$(SIM_CHECKS) reset latency sumstore

sim-checks-netlist: $(BUILD)/final/pyr_chip.v
	$(SIM_CHECKS) reset --netlist $(BUILD)/final/pyr_chip.v

# Clock skew and insertion delay by domain, and the bank clock lead, at the slow and the fast corner.
CLOCK_REPORT = build/clock_report
clock-report: $(BUILD)/final/pyr_chip.def
	@mkdir -p $(CLOCK_REPORT)
	@status=0; for corner in slow fast; do \
		log=$(CLOCK_REPORT)/clocks_$$corner.log; \
		CLOCK_CORNER=$$corner CLOCK_DEF=$< CLOCK_OUT=$(CLOCK_REPORT) openroad -no_init -exit scripts/clock_report.tcl \
			> $$log 2>&1 || status=1; \
		grep -E '^(FAIL:|clock report:)' $$log || tail -5 $$log; \
	done; exit $$status

# OpenROAD can't read the router's database, so the stitched layout is written out as DEF.
$(CLOCK_REPORT)/stitch.def: $(BUILD)/stitch.odb
	@mkdir -p $(CLOCK_REPORT)
	printf 'read_db %s\nwrite_def %s\n' $< $@ > $(CLOCK_REPORT)/stitch_def.tcl
	$(LAYOUT) $(CLOCK_REPORT)/stitch_def.tcl > $(CLOCK_REPORT)/stitch_def.log 2>&1 || (tail $(CLOCK_REPORT)/stitch_def.log; false)

check-floorplan-final: $(CLOCK_REPORT)/stitch.def $(BUILD)/final/pyr_chip.def $(BUILD)/reports/chains.txt
	python3 scripts/check_floorplan.py --def $(CLOCK_REPORT)/stitch.def --stage stitch --chains $(BUILD)/reports/chains.txt
	python3 scripts/check_floorplan.py --def $(BUILD)/final/pyr_chip.def --stage final --chains $(BUILD)/reports/chains.txt

# Every shape on Metal1 to Metal5 inside the reserved square, in the routed DEF and in the final GDS.
check-reserved: $(BUILD)/final/pyr_chip.def $(BUILD)/final/pyr_chip.gds
	$(PYTHON_EXE) scripts/check_reserved.py --def $(BUILD)/final/pyr_chip.def --map $(PLATFORM)/sg13g2.map \
		$(addprefix --lef ,$(GDS_LEF))
	$(PYTHON_EXE) scripts/check_reserved.py --gds $(BUILD)/final/pyr_chip.gds

# Setup and hold margins with ideal clocks on the placed layout, from which the skew bounds are derived.
skew-budget: $(BUILD)/place.def
	@mkdir -p $(CLOCK_REPORT)
	BUDGET_DEF=$< BUDGET_OUT=$(CLOCK_REPORT)/skew_budget.tsv openroad -no_init -exit scripts/skew_budget.tcl \
		> $(CLOCK_REPORT)/skew_budget.log 2>&1 || (tail $(CLOCK_REPORT)/skew_budget.log; false)
	cat $(CLOCK_REPORT)/skew_budget.tsv

own-checks: scan-shift scan-capture sim-checks sim-checks-netlist check-floorplan-final check-reserved clock-report

# SIGN-OFF
# Everything from a clean checkout: the layout to GDS, the whole sign-off, then the project's own checks.
# SIGNOFF_FLAGS passes --release or --record to the sign-off run.
SIGNOFF_FLAGS ?=
signoff: gds layout-image
	signoff run signoff/pyrite.toml $(SIGNOFF_FLAGS)
	$(MAKE) own-checks

# HAND-OFF VIEWS
# Every view is made from the signed-off layout in build/flow/final and the committed constraints. The layout's
# files are named by their full path, which no rule of the flow matches, so that a view never rebuilds the layout.
.PHONY: views views-open
VIEWS = $(BUILD)/views
SIGNED_OFF = $(abspath $(BUILD)/final)
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift bist
VIEW_FILES = pyr_chip.gds pyr_chip.v pyr_chip.lef $(notdir $(SDC_FILES)) \
             $(foreach corner,$(VIEW_CORNERS),pyr_chip_$(corner).spef pyr_chip_$(corner).lib)
VIEW_PATHS = $(addprefix $(VIEWS)/,$(VIEW_FILES))
STALE_VIEWS = $(filter-out $(VIEW_PATHS),$(wildcard $(VIEWS)/*))

# The layout tool does not implement adjust_rc, so OpenROAD extracts each corner from the signed-off DEF, as the
# sign-off command does. The kit's rules are nominal, and the slow and fast corners take 1.12 and 0.88 times their
# capacitance.
CAP_SCALE_slow = 1.12
CAP_SCALE_typ = 1.0
CAP_SCALE_fast = 0.88

$(VIEWS)/pyr_chip_%.spef: $(SIGNED_OFF)/pyr_chip.def
	@mkdir -p $(VIEWS) $(BUILD)/logs
	@printf '%s\n' $(foreach lef,$(GDS_LEF),'read_lef $(lef)') 'read_def $<' 'set_thread_count 4' \
		'extract_parasitics -ext_model_file $(PLATFORM)/IHP_rcx_patterns.rules' \
		'adjust_rc -res_factor 1.0 -cc_factor $(CAP_SCALE_$*) -gndc_factor $(CAP_SCALE_$*)' 'write_spef $@' \
		> $(BUILD)/logs/views_$*_spef.tcl
	openroad -no_init -exit $(BUILD)/logs/views_$*_spef.tcl > $(BUILD)/logs/views_$*_spef.log 2>&1 \
		|| (tail -30 $(BUILD)/logs/views_$*_spef.log; false)

# One session a corner, each timed with its own SPEF. The slow session also writes the abstract and the netlist.
define view_session
	@mkdir -p $(BUILD)/logs
	VIEW_CORNER=$(1) $(LAYOUT) flow/views.tcl > $(BUILD)/logs/views_$(1).log 2>&1 || (tail -30 $(BUILD)/logs/views_$(1).log; false)
endef

$(VIEWS)/pyr_chip_slow.lib $(VIEWS)/pyr_chip.lef $(VIEWS)/pyr_chip.v &: $(VIEWS)/pyr_chip_slow.spef \
		$(SIGNED_OFF)/pyr_chip.odb flow/views.tcl $(SDC_FILES)
	$(call view_session,slow)

$(VIEWS)/pyr_chip_%.lib: $(VIEWS)/pyr_chip_%.spef $(SIGNED_OFF)/pyr_chip.odb flow/views.tcl $(SDC_FILES)
	$(call view_session,$*)

$(VIEWS)/pyr_chip.gds: $(SIGNED_OFF)/pyr_chip.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS)
	cp $< $@

# Files of earlier hand-offs that are no view any more are removed.
views: $(VIEW_PATHS)
	$(if $(STALE_VIEWS),rm -f $(STALE_VIEWS))
	ls -l $(VIEWS)

# Each corner's timing view is opened alone, and the netlist with that corner's SPEF once for each mode, because a
# timing view defines a cell named pyr_chip like the netlist's top.
views-open:
	@status=0; for corner in $(VIEW_CORNERS); do for mode in liberty $(VIEW_MODES); do \
		part=$$(test $$mode = liberty && echo liberty || echo design); \
		log=$(BUILD)/logs/views_open_$${corner}_$$mode.log; \
		OPEN_VIEWS=$(VIEWS) OPEN_CORNER=$$corner OPEN_PART=$$part OPEN_MODE=$$mode \
			openroad -no_init -exit scripts/open_views.tcl > $$log 2>&1 || status=1; \
		grep -E '^open views:' $$log || (echo "open views: FAIL $$log ends without a result"; tail -5 $$log); \
	done; done; \
	$(PYTHON_EXE) scripts/open_views.py --gds $(VIEWS)/pyr_chip.gds --lef $(VIEWS)/pyr_chip.lef \
		--tech-lef $(PLATFORM)/lef/sg13g2_tech.lef || status=1; \
	exit $$status

# BOND MAP
# The pad list in the integration notes is generated from the pad table and the routed DEF.
.PHONY: bond-map
bond-map: $(BUILD)/final/pyr_chip.def flow/pads.tsv scripts/pad_list.py
	python3 scripts/pad_list.py --pads flow/pads.tsv --def $(BUILD)/final/pyr_chip.def --out doc/bond_map.rst
