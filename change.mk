# Metal-only change stage of this layout
# A change is made on a copy of the routed layout: the changed RTL is synthesized, the patch is
# the fan-in of the changed points cut at the layout's own nets, mapped onto the spare kinds,
# placed on the nearest free spares, and only the nets that gain or lose a pin are routed again
# (Bunting-HCE specification, The 1.1 GHz grade, Spare plan). The stage is exercised by a test
# change, tests/cases/change_status_summary.sed: ID's version to 03 by its metal-programmable
# bits, and a summary bit of the framing faults in STATUS[31]. Its layers are held to the plan's
# list of masks that a typical change touches.
CHANGE_DIR := build/change
CHANGE_SED := tests/cases/change_status_summary.sed
CHANGE_SOURCES = $(addprefix $(CHANGE_DIR)/,$(SYNTH_SOURCES))
CHANGE_NETLIST := $(CHANGE_DIR)/synth/$(DESIGN_TOP).v
CHANGE_KEEP_ABOVE = $(shell echo 'source flow/settings.tcl; puts $$eco_keep_above' | tclsh)
CHANGE_KINDS = $(shell echo 'source flow/settings.tcl; puts [spare_patch_kinds]' | tclsh)
CHANGE_LAYERS = $(shell echo 'source flow/settings.tcl; puts [join $$change_layers ,]' | tclsh)

.PHONY: change change-layers change-selftest

# the changed RTL: every source, with the test change applied to each
$(CHANGE_DIR)/rtl.sums: $(CHANGE_SED) $(SYNTH_SOURCES) FORCE
	$(input_sums)

$(CHANGE_DIR)/rtl.stamp: $(CHANGE_DIR)/rtl.sums
	@for source in $(SYNTH_SOURCES); do mkdir -p $(CHANGE_DIR)/$$(dirname $$source); \
	    sed -f $(CHANGE_SED) $$source > $(CHANGE_DIR)/$$source || exit 1; done
	@changed=$$(for source in $(SYNTH_SOURCES); do cmp -s $$source $(CHANGE_DIR)/$$source || echo $$source; done); \
	    test -n "$$changed" || { echo "$(CHANGE_SED) changed no source"; exit 1; }; echo "changed: $$changed"
	touch $@

$(CHANGE_NETLIST): $(CHANGE_DIR)/rtl.stamp tools/synth.tcl flow/settings.tcl constraints/func.sdc
	$(call synthesize,$(CHANGE_DIR)/synth,$(DESIGN_TOP),constraints/func.sdc,$(CHANGE_SOURCES),$(CHANGE_DIR)/synth.log) \
	    || { tail -20 $(CHANGE_DIR)/synth.log; exit 1; }

# patch: the changed netlist's fan-in of the changed points, cut at the layout's own nets
$(CHANGE_DIR)/patch.json: $(CHANGE_NETLIST) scripts/eco_patch $(FLOW_DIR)/final.v $(FLOW_DIR)/final.def
	$(CHECKS_PYTHON) scripts/eco_patch --base $(FLOW_DIR)/final.v --new $(CHANGE_NETLIST) \
	    --def $(FLOW_DIR)/final.def --keep-above $(CHANGE_KEEP_ABOVE) \
	    $(addprefix --liberty ,$(LIBERTY_FILES)) --out $(CHANGE_DIR) > $(CHANGE_DIR)/patch.log 2>&1 \
	    || { tail -20 $(CHANGE_DIR)/patch.log; exit 1; }
	@tail -3 $(CHANGE_DIR)/patch.log

$(CHANGE_DIR)/mapped.v: $(CHANGE_DIR)/patch.json tools/eco_map.tcl flow/settings.tcl
	$(call eco_map,$@,$(CHANGE_DIR)/patch.v,$(CHANGE_KINDS),$(CHANGE_DIR)/map.log) || { tail -20 $(CHANGE_DIR)/map.log; exit 1; }

$(CHANGE_DIR)/edits.tcl: $(CHANGE_DIR)/mapped.v scripts/eco_assign $(FLOW_DIR)/final.def
	$(CHECKS_PYTHON) scripts/eco_assign --patch $(CHANGE_DIR)/patch.json --mapped $(CHANGE_DIR)/mapped.v \
	    --def $(FLOW_DIR)/final.def --netlist $(FLOW_DIR)/final.v --keep-above $(CHANGE_KEEP_ABOVE) \
	    --edits $@ --report $(CHANGE_DIR)/spares_taken.txt

# the change on a copy of the routed layout
$(CHANGE_DIR)/final.odb: $(CHANGE_DIR)/edits.tcl flow/eco_metal.tcl $(FLOW_COMMON) $(FLOW_DIR)/final.odb
	cp $(FLOW_DIR)/final.odb $(CHANGE_DIR)/base.odb
	$(call timed,$(CHANGE_DIR)/eco.time) env ECO_DIR=$(CHANGE_DIR) $(call layout_stage,flow/eco_metal.tcl,$(CHANGE_DIR)/eco.log) \
	    || { tail -20 $(CHANGE_DIR)/eco.log; exit 1; }
	@cat $(CHANGE_DIR)/reports/eco_metal.figures

$(CHANGE_DIR)/final.def: $(CHANGE_DIR)/final.odb
	@test -f $@

change: $(CHANGE_DIR)/final.odb

# the masks that the change touched, against the plan's list, and no cell moved
change-layers: $(CHANGE_DIR)/final.def
	$(CHECKS_PYTHON) scripts/eco_layers --before $(FLOW_DIR)/final.def --after $(CHANGE_DIR)/final.def \
	    --lef $(TECH_LEF) --allowed $(CHANGE_LAYERS) --nets-up-to 8

# the layer check must fail on the test change with M5 left out of the list
change-selftest: $(CHANGE_DIR)/final.def
	! $(CHECKS_PYTHON) scripts/eco_layers --before $(FLOW_DIR)/final.def --after $(CHANGE_DIR)/final.def \
	    --lef $(TECH_LEF) --allowed $(subst $(comma)M5,,$(CHANGE_LAYERS)) > $(CHANGE_DIR)/selftest_layers.log
	grep -q 'NOT ALLOWED' $(CHANGE_DIR)/selftest_layers.log
	@echo "change-selftest passed: the layer check failed on the test change with M5 left out of its list"
