# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl

# The same settings with every module kept, for the cell count of each unit.
SYNTHESIZE_UNITS = gatesyn tools/synth_units.tcl

# LAYOUT
LAYOUT = laypnr -exit

# EQUIVALENCE
# The checker takes pads from Liberty as boxes, which would stop the reset and the held inputs at the pad pins.
# The reference, the netlist and the synthesis stages that guide the search therefore all read the pads from
# tools/pad_models.v, as plain logic but for the three-state pad, which stays a box there.
# It refuses inputs in its working folder and paths through a link, so it runs in the real folder with its inputs
# one level down. Only exit 0 is a pass. An undecided run (exit 2) fails like a difference.
EQUIV_DIR = $(BUILD)/equiv
EQUIV_LIBS = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PLATFORM)/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib

# Arguments: the check's folder, the netlist, the synthesis folder whose stages guide the search, the RTL files.
define equivalence
	rm -rf $(1)
	mkdir -p $(1)/in/stages
	gatesyn ref --top pyr_chip $(addprefix --lib ,$(EQUIV_LIBS)) -o $(1)/in/ref.v \
		--findings $(1)/in/findings.txt tools/pad_models.v $(4) > $(1)/ref.log 2>&1 \
		|| (tail -20 $(1)/ref.log; false)
	python3 tools/equiv_netlist.py $(2) $(1)/in/net.v
	cp tools/pad_models.v $(1)/in/pad_models.v
	cp $(3)/stages/* $(1)/in/stages/
	for stage in $(1)/in/stages/*.v; do \
		python3 tools/equiv_netlist.py $$stage $$stage && cat tools/pad_models.v >> $$stage || exit 1; \
	done
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' tools/equiv.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > equiv.log 2>&1; \
		status=$$?; grep -h -e 'diagnosis:' -e 'Verdict' equiv.log; test $$status -eq 0
	touch $(1)/pass
endef

$(EQUIV_DIR)/pass: $(FULL)/place.v $(BUILD)/synth/pyr_chip.v $(RTL_FILES) tools/equiv.yaml tools/equiv_netlist.py \
		tools/pad_models.v
	$(call equivalence,$(EQUIV_DIR),$(FULL)/place.v,$(BUILD)/synth,$(RTL_FILES))

# SIMULATION
# The project's own checks fill in the bench top and its file list. Registers start unknown.
FOURSTATE_SIM = poppy sim --threads 4 --seed 1 --top @TOP@ -f @FILES@
# The kit's cell models carry timing checks, which the zero-delay netlist runs leave out.
FOURSTATE_SIM_GATES = $(FOURSTATE_SIM) -nospecify
SCAN_SIMULATE = poppy sim -nospecify --threads 4 --top {top} -f {files} {args}
