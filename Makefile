BUILD := build/flow
FULL := build/full
# The layout that the GDS, picture, own checks and views read.
LAYOUT_DIR = $(FULL)
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)

empty :=
space := $(empty) $(empty)
comma := ,

include tools/tools.mk

# A recipe that fails part way leaves no target behind that later calls would take as made.
.DELETE_ON_ERROR:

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
$(FULL)/floorplan.sum: $(BUILD)/synth/pyr_chip.v flow/kit.tcl flow/floorplan.tcl flow/pads.tsv FORCE
	$(stamp)
$(FULL)/macros.sum: $(FULL)/floorplan.odb flow/kit.tcl flow/macros.tcl FORCE
	$(stamp)
$(FULL)/scan.sum: $(FULL)/macros.odb flow/kit.tcl flow/scan_swap.tcl FORCE
	$(stamp)
$(FULL)/pdn.sum: $(FULL)/scan.odb flow/kit.tcl flow/pdn.tcl FORCE
	$(stamp)
$(FULL)/place.sum: $(FULL)/pdn.odb flow/kit.tcl flow/place.tcl scripts/spare_plan.py $(SDC_FILES) FORCE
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
$(FULL)/floorplan.odb: $(FULL)/floorplan.sum
$(FULL)/macros.odb: $(FULL)/macros.sum
$(FULL)/scan.odb: $(FULL)/scan.sum
$(FULL)/pdn.odb: $(FULL)/pdn.sum
$(FULL)/place.odb $(FULL)/place.def $(FULL)/place.v &: $(FULL)/place.sum
	$(call layout,place)

$(FULL)/floorplan.odb:
	$(call layout,floorplan)
$(FULL)/macros.odb:
	$(call layout,macros)
$(FULL)/scan.odb:
	$(call layout,scan_swap)
$(FULL)/pdn.odb:
	$(call layout,pdn)

define layout
	@mkdir -p $(FULL)/logs $(FULL)/reports
	FLOW_BUILD=$(FULL) $(LAYOUT) flow/$(1).tcl > $(FULL)/logs/$(1).log 2>&1 || (tail -30 $(FULL)/logs/$(1).log; false)
endef

# TARGETS
synth: $(BUILD)/synth/pyr_chip.v
floorplan: $(FULL)/pdn.odb
place: $(FULL)/place.odb
	cat $(FULL)/reports/place.rpt

ci-flow: place

early: $(FULL)/place.def
	signoff run signoff/pyrite.toml --early $(FULL)/place.def --out build/signoff/pyrite.early

check-floorplan: $(FULL)/place.def
	python3 scripts/check_floorplan.py --def $(FULL)/place.def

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
	$(MAKE) unit-benches
	$(MAKE) sim-checks

clean:
	rm -rf $(BUILD)

# BACK END
.PHONY: stitch cts route finish full-gds gds layout-image

$(FULL)/stitch.sum: $(FULL)/place.odb flow/kit.tcl flow/stitch.tcl $(SDC_FILES) FORCE
	$(stamp)
$(FULL)/cts.sum: $(FULL)/stitch.odb flow/corners.tcl flow/cts.tcl $(SDC_FILES) FORCE
	$(stamp)
$(FULL)/route.sum: $(FULL)/cts.odb flow/corners.tcl flow/route.tcl $(SDC_FILES) FORCE
	$(stamp)
$(FULL)/finish.sum: $(FULL)/route.odb flow/corners.tcl flow/finish.tcl FORCE
	$(stamp)

$(FULL)/stitch.odb $(FULL)/reports/chains.txt &: $(FULL)/stitch.sum
	$(call layout,stitch)
$(FULL)/cts.odb: $(FULL)/cts.sum
	$(call layout,cts)
$(FULL)/route.odb: $(FULL)/route.sum
	$(call layout,route)
$(FULL)/final/pyr_chip.def $(FULL)/final/pyr_chip.v $(FULL)/final/fill.args $(FULL)/final/sealring.args &: $(FULL)/finish.sum
	$(call layout,finish)

# GDS
# The routed DEF is streamed with the kit's cell, pad and SRAM layouts, then the seal ring and the fill are added
# to its top cell.
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_LEF = $(addprefix $(PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef \
          RM_IHPSG13_1P_2048x64_c2_bm_bist.lef)
GDS_CELLS = $(addprefix $(PLATFORM)/gds/,sg13g2_stdcell.gds sg13g2_io.gds bondpad_70x70.gds \
            RM_IHPSG13_1P_2048x64_c2_bm_bist.gds)

%/final/pyr_chip.gds: %/final/pyr_chip.def %/final/fill.args %/final/sealring.args \
		scripts/stream_gds.py scripts/fill.py
	@mkdir -p $*/logs
	$(PYTHON_EXE) scripts/stream_gds.py --def $< $(addprefix --lef ,$(GDS_LEF)) $(addprefix --gds ,$(GDS_CELLS)) \
		--map $(PLATFORM)/sg13g2.map --allow-empty RM_IHPSG13_1P_BITKIT_16x2_ --top pyr_chip \
		--out $*/final/streamed.gds > $*/logs/gds.log 2>&1 || (tail $*/logs/gds.log; false)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
		$$(cat $*/final/sealring.args) -rd input=$*/final/streamed.gds \
		-rd output=$*/final/sealed.gds >> $*/logs/gds.log 2>&1 || (tail $*/logs/gds.log; false)
	$(PYTHON_EXE) scripts/fill.py --gds $*/final/sealed.gds --top pyr_chip $$(cat $*/final/fill.args) \
		--macro RM_IHPSG13_1P_2048x64_c2_bm_bist --out $@ >> $*/logs/gds.log 2>&1 || (tail $*/logs/gds.log; false)
	rm $*/final/streamed.gds $*/final/sealed.gds

%/reports/layout.png: %/final/pyr_chip.def flow/image.tcl
	@mkdir -p $*/logs $*/reports
	IMAGE_LAYOUT=$* QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl > $*/logs/image.log 2>&1 \
		|| (tail $*/logs/image.log; false)

stitch: $(FULL)/stitch.odb
	awk -F'\t' 'NR > 1 {count[$$1 " " $$3]++} END {for (key in count) print key, count[key]}' $(FULL)/reports/chains.txt | sort
cts: $(FULL)/cts.odb
	cat $(FULL)/reports/cts.rpt
route: $(FULL)/route.odb
	cat $(FULL)/reports/route.rpt
finish: $(FULL)/final/pyr_chip.def
	cat $(FULL)/reports/finish.rpt
full-gds: $(FULL)/final/pyr_chip.gds
gds: $(LAYOUT_DIR)/final/pyr_chip.gds
layout-image: $(LAYOUT_DIR)/reports/layout.png

# RELEASES 1.0 TO 1.2
# Releases 1.1 and 1.2 are ECOs on the layout of release 1.0. Release 1.2's own tree, unpacked from its commit,
# rebuilds 1.0 and 1.1 inside itself and checks both DEFs against their recorded sha256 before it builds 1.2, so one
# rebuild covers all three. A tree unpacked by git archive has no repository of its own, so the rebuild is given
# this one. A checkout without the release commits in its history can't build them.
REL12_COMMIT := 8fcacdf
REL10_DEF_SHA256 := 27a08dd12b8acccc2485bb794ac0c5cdcaf71faa24a31504f1094272ce163136
REL11_DEF_SHA256 := 8761f3fa052161daf99e7e8483be3ac074250922cb27f83d167443bbbe23cc76
REL12_DEF_SHA256 := 85da8faa73aacba2641172d8d6e357e433d9399cf3e60c40b8788a3cea3ece77
REL12 := build/rel12
REL12_TREE := $(REL12)/tree
# Inside release 1.2's tree: the layouts of 1.0 (built from commit 741c959), 1.1 and 1.2.
REL10_FLOW := $(REL12_TREE)/build/rel10/tree/build/flow
REL11_FLOW := $(REL12_TREE)/build/flow
REL12_FLOW := $(REL12_TREE)/build/rev2
GIT_REPOSITORY := $(abspath $(shell git rev-parse --git-dir 2>/dev/null))

$(REL12)/release.sum: FORCE
	@mkdir -p $(REL12)
	@echo "$(REL12_COMMIT)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REL12_FLOW)/final/pyr_chip.def $(REL11_FLOW)/final/pyr_chip.def $(REL10_FLOW)/final/pyr_chip.def &: $(REL12)/release.sum
	@test -d "$(GIT_REPOSITORY)" || (echo "releases 1.0 to 1.2: FAIL no repository holds commit $(REL12_COMMIT)"; false)
	rm -rf $(REL12_TREE)
	mkdir -p $(REL12_TREE)
	git --git-dir=$(GIT_REPOSITORY) archive $(REL12_COMMIT) | tar -x -C $(REL12_TREE)
	GIT_DIR=$(GIT_REPOSITORY) MAKEFLAGS= $(MAKE) -C $(REL12_TREE) rel11 eco2 > $(REL12)/build.log 2>&1 \
		|| (tail -30 $(REL12)/build.log; false)

# Each target checks its release's final DEF against the recorded sha256, on every call.
.PHONY: rel10 rel11 rel12
define release_check
	echo "$(2)  $(3)" | sha256sum --check --strict || (echo "release $(1): FAIL the rebuilt DEF differs from the recorded one"; false)
endef
rel10: $(REL10_FLOW)/final/pyr_chip.def
	$(call release_check,1.0,$(REL10_DEF_SHA256),$<)
rel11: $(REL11_FLOW)/final/pyr_chip.def
	$(call release_check,1.1,$(REL11_DEF_SHA256),$<)
rel12: $(REL12_FLOW)/final/pyr_chip.def rel10 rel11
	$(call release_check,1.2,$(REL12_DEF_SHA256),$<)

# OWN CHECKS
# Targets that the sign-off command does not measure, each judged by a script of the project. LAYOUT_DIR names the
# layout that they read, the full flow's unless given; DESIGN_FILE and SOURCE_TREE name the RTL and benches.
DESIGN_FILE = design.json
SOURCE_TREE = .
.PHONY: own-checks scan-shift scan-capture sim-checks sim-checks-netlist check-floorplan-final check-reserved \
	clock-report skew-budget wide-space signoff
SIM_CHECKS = FOURSTATE_SIM='$(FOURSTATE_SIM)' FOURSTATE_SIM_GATES='$(FOURSTATE_SIM_GATES)' python3 scripts/sim_checks.py \
	--design $(DESIGN_FILE) --tree $(SOURCE_TREE)

scan-shift: $(LAYOUT_DIR)/final/pyr_chip.v $(LAYOUT_DIR)/reports/chains.txt
	python3 scripts/scan_shift.py --netlist $(LAYOUT_DIR)/final/pyr_chip.v --chains $(LAYOUT_DIR)/reports/chains.txt \
		--build $(LAYOUT_DIR)/scan_shift --simulator '$(SCAN_SIMULATE)'

scan-capture: $(LAYOUT_DIR)/final/pyr_chip.v $(LAYOUT_DIR)/reports/chains.txt
	python3 scripts/scan_capture.py --netlist $(LAYOUT_DIR)/final/pyr_chip.v --chains $(LAYOUT_DIR)/reports/chains.txt \
		--build $(LAYOUT_DIR)/scan_capture --simulator '$(SCAN_SIMULATE)'

sim-checks:
	$(SIM_CHECKS) reset latency sumstore pclk

sim-checks-netlist: $(LAYOUT_DIR)/final/pyr_chip.v
	$(SIM_CHECKS) reset --netlist $(LAYOUT_DIR)/final/pyr_chip.v

# Clock skew and insertion delay by domain, and the bank clock lead, at the slow and the fast corner.
CLOCK_REPORT = $(LAYOUT_DIR)/clock_report
# CLOCK_LAYOUT names another layout, such as a rebuilt release's.
CLOCK_LAYOUT = $(LAYOUT_DIR)/final/pyr_chip.def
clock-report: $(CLOCK_LAYOUT)
	@mkdir -p $(CLOCK_REPORT)
	@status=0; for corner in slow fast; do \
		log=$(CLOCK_REPORT)/clocks_$$corner.log; \
		CLOCK_CORNER=$$corner CLOCK_DEF=$< CLOCK_OUT=$(CLOCK_REPORT) openroad -no_init -exit scripts/clock_report.tcl \
			> $$log 2>&1 || status=1; \
		grep -E '^(FAIL:|clock report:)' $$log || tail -5 $$log; \
	done; exit $$status

# OpenROAD can't read the router's database, so the stitched layout is written out as DEF.
$(CLOCK_REPORT)/stitch.def: $(LAYOUT_DIR)/stitch.odb
	@mkdir -p $(CLOCK_REPORT)
	printf 'read_db %s\nwrite_def %s\n' $< $@ > $(CLOCK_REPORT)/stitch_def.tcl
	$(LAYOUT) $(CLOCK_REPORT)/stitch_def.tcl > $(CLOCK_REPORT)/stitch_def.log 2>&1 || (tail $(CLOCK_REPORT)/stitch_def.log; false)

# Largest distance from a register to a spare flop and gate, derived in the specification, section Spare cells.
SPARE_REACH_UM = 280
check-floorplan-final: $(CLOCK_REPORT)/stitch.def $(LAYOUT_DIR)/final/pyr_chip.def $(LAYOUT_DIR)/reports/chains.txt
	python3 scripts/check_floorplan.py --def $(CLOCK_REPORT)/stitch.def --stage stitch --chains $(LAYOUT_DIR)/reports/chains.txt
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/final/pyr_chip.def --stage final \
		--chains $(LAYOUT_DIR)/reports/chains.txt --spare-reach $(SPARE_REACH_UM)

# Every shape on Metal1 to Metal5 inside the reserved square, in the routed DEF and in the final GDS.
check-reserved: $(LAYOUT_DIR)/final/pyr_chip.def $(LAYOUT_DIR)/final/pyr_chip.gds
	$(PYTHON_EXE) scripts/check_reserved.py --def $(LAYOUT_DIR)/final/pyr_chip.def --map $(PLATFORM)/sg13g2.map \
		$(addprefix --lef ,$(GDS_LEF))
	$(PYTHON_EXE) scripts/check_reserved.py --gds $(LAYOUT_DIR)/final/pyr_chip.gds

# Space beside wide TopMetal2 lines in the final GDS, the kit's recommended rule TM2.bR, with the values of the kit's
# rule table. The kit's deck, as the sign-off runs it, reported no marker of this rule on a layout that breaks it.
KIT_RULES = $(KIT_KLAYOUT)/tech/drc/rule_decks/sg13g2_tech_default.json
wide-space: $(LAYOUT_DIR)/final/pyr_chip.gds
	$(PYTHON_EXE) scripts/wide_space.py --gds $< --rules $(KIT_RULES)

# Setup and hold margins with ideal clocks on the placed layout, from which the skew bounds are derived.
skew-budget: $(FULL)/place.def
	@mkdir -p $(CLOCK_REPORT)
	BUDGET_DEF=$< BUDGET_OUT=$(CLOCK_REPORT)/skew_budget.tsv openroad -no_init -exit scripts/skew_budget.tcl \
		> $(CLOCK_REPORT)/skew_budget.log 2>&1 || (tail $(CLOCK_REPORT)/skew_budget.log; false)
	cat $(CLOCK_REPORT)/skew_budget.tsv

own-checks: scan-shift scan-capture sim-checks sim-checks-netlist check-floorplan-final check-reserved clock-report \
	wide-space

# SIGN-OFF
# Everything from a clean checkout: release 2.0 from its RTL, releases 1.0 to 1.2 rebuilt for the frozen pins and
# pad order, the whole sign-off, then the project's own checks and the unit benches. SIGNOFF_FLAGS passes --release
# or --record to the sign-off run.
SIGNOFF_FLAGS ?=
signoff: rel12 $(FULL)/final/pyr_chip.gds $(FULL)/reports/layout.png $(BUILD)/synth/pyr_chip.v
	signoff run signoff/pyrite.toml $(SIGNOFF_FLAGS)
	$(MAKE) own-checks
	$(MAKE) unit-benches

# UNIT BENCHES
.PHONY: unit-benches
UNIT_BENCHES = control corr learn video
unit-benches:
	@status=0; for unit in $(UNIT_BENCHES); do \
		echo "unit benches: $$unit"; \
		BUILD_DIR=$(abspath build/units/$$unit) bash tests/$$unit/run.sh || status=1; \
	done; exit $$status

# HAND-OFF VIEWS
# Every view is made from the signed-off layout in build/full/final and the committed constraints. The layout's
# files are named by their full path, which no rule of the flow matches, so that a view never rebuilds the layout.
.PHONY: views views-open
VIEWS = $(LAYOUT_DIR)/views
SIGNED_OFF = $(abspath $(LAYOUT_DIR)/final)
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
	@mkdir -p $(VIEWS) $(LAYOUT_DIR)/logs
	@printf '%s\n' $(foreach lef,$(GDS_LEF),'read_lef $(lef)') 'read_def $<' 'set_thread_count 4' \
		'extract_parasitics -ext_model_file $(PLATFORM)/IHP_rcx_patterns.rules' \
		'adjust_rc -res_factor 1.0 -cc_factor $(CAP_SCALE_$*) -gndc_factor $(CAP_SCALE_$*)' 'write_spef $@' \
		> $(LAYOUT_DIR)/logs/views_$*_spef.tcl
	openroad -no_init -exit $(LAYOUT_DIR)/logs/views_$*_spef.tcl > $(LAYOUT_DIR)/logs/views_$*_spef.log 2>&1 \
		|| (tail -30 $(LAYOUT_DIR)/logs/views_$*_spef.log; false)

# One session a corner, each timed with its own SPEF. The slow session also writes the abstract and the netlist.
define view_session
	@mkdir -p $(LAYOUT_DIR)/logs
	VIEW_LAYOUT=$(LAYOUT_DIR) VIEW_CORNER=$(1) $(LAYOUT) flow/views.tcl > $(LAYOUT_DIR)/logs/views_$(1).log 2>&1 \
		|| (tail -30 $(LAYOUT_DIR)/logs/views_$(1).log; false)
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
		log=$(LAYOUT_DIR)/logs/views_open_$${corner}_$$mode.log; \
		OPEN_VIEWS=$(VIEWS) OPEN_CORNER=$$corner OPEN_PART=$$part OPEN_MODE=$$mode \
			openroad -no_init -exit scripts/open_views.tcl > $$log 2>&1 || status=1; \
		grep -E '^open views:' $$log || (echo "open views: FAIL $$log ends without a result"; tail -5 $$log); \
	done; done; \
	$(PYTHON_EXE) scripts/open_views.py --gds $(VIEWS)/pyr_chip.gds --lef $(VIEWS)/pyr_chip.lef \
		--tech-lef $(PLATFORM)/lef/sg13g2_tech.lef || status=1; \
	exit $$status

# STRICT ANTENNA DECK
# The kit's antenna deck passes a gate whose driver joins it only on a higher metal. This copy, made at run time,
# counts every diffusion as no diode, so that such gates show. A ratio up to 220 against the limit of 200 stands.
# The deck writes a relative report path from the input's folder, so both paths are absolute.
ANTENNA = $(LAYOUT_DIR)/antenna
KIT_DRC = $(KIT_KLAYOUT)/tech/drc/rule_decks
$(ANTENNA)/antenna.lyrdb: $(LAYOUT_DIR)/final/pyr_chip.gds
	@mkdir -p $(ANTENNA)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)'|" $(KIT_DRC)/antenna.drc > $(ANTENNA)/strict.drc
	klayout -b -r $(ANTENNA)/strict.drc -rd input=$(abspath $<) -rd topcell=pyr_chip -rd report=$(abspath $@.new) \
		-rd threads=4 \
		> $(ANTENNA)/antenna.log 2>&1 \
		|| (tail $(ANTENNA)/antenna.log; false)
	mv $@.new $@

antenna-strict: $(ANTENNA)/antenna.lyrdb
	$(PYTHON_EXE) scripts/antenna_report.py --report $< --def $(LAYOUT_DIR)/final/pyr_chip.def --stands 220

# SPARE ISLANDS
# The island table in the integration notes is generated from the routed DEF.
.PHONY: spare-list
spare-list: $(FULL)/final/pyr_chip.def scripts/spare_list.py
	python3 scripts/spare_list.py --def $(FULL)/final/pyr_chip.def --out doc/spare_islands.rst

# BOND MAP
# The pad list in the integration notes is generated from the pad table and the routed DEF.
.PHONY: bond-map antenna-strict
bond-map: $(FULL)/final/pyr_chip.def flow/pads.tsv scripts/pad_list.py
	python3 scripts/pad_list.py --pads flow/pads.tsv --def $(FULL)/final/pyr_chip.def --out doc/bond_map.rst
