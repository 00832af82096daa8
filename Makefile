# Euphorbia-DDC slice build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN := ddc_slice
BUILD := build/$(DESIGN)
RTL := $(sort $(wildcard rtl/*.v))
SDC := constraints/ddc_slice.sdc
NETLIST := $(BUILD)/synth/$(DESIGN).synth.v
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(SDC) $(wildcard $(PNR_HOOKS))
export FLOW_HOME

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route repair trim finish views check-floorplan check-spares check-scripts \
        equiv equiv-undecided early signoff picture feed-points ci clean FORCE

all: place

# Rewrite a stamp only when the hashes of its inputs change
# Each stage then runs again only when the content of an input has changed.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Run one layout stage with its log, run time and peak memory
define run_stage
	@mkdir -p $(BUILD)/$(1)
	@echo "flow: running $(1)"
	@DDC_BUILD=$(abspath $(BUILD)) DDC_FLOW_HOOKS=$(PNR_HOOKS) \
	    /usr/bin/time -f "%e s, peak %M kB" -o $(BUILD)/$(1)/time.txt \
	    $(PNR_RUN) flow/$(1).tcl > $(BUILD)/$(1)/log.txt 2>&1 \
	    || (tail -30 $(BUILD)/$(1)/log.txt; echo "flow: $(1) failed, see $(BUILD)/$(1)/log.txt"; exit 1)
	@grep -h "^flow: \|^$(1): " $(BUILD)/$(1)/log.txt || true
	@echo "flow: $(1) took $$(tail -1 $(BUILD)/$(1)/time.txt)"
endef

# Synthesis of the RTL files $(2) into folder $(1), with its log and run time
define run_synthesis
	@echo "synthesis: $(words $(2)) RTL files in $(1)"
	@/usr/bin/time -f "%e s, peak %M kB" -o $(1)/time.txt \
	    $(SYNTH_RUN) $(1) $(SDC) $(2) > $(1)/log.txt 2>&1 \
	    || (tail -30 $(1)/log.txt; exit 1)
	@grep -h "^synthesis: \|FLOW-040" $(1)/log.txt
	@echo "synthesis: took $$(tail -1 $(1)/time.txt)"
endef

# A sub-make with ECO_CHECKS set runs the views and checks on the layout of a
# change in metal only, whose folder BUILD names, so it defines no rule that
# would build that layout's stages.
ifndef ECO_CHECKS

# Synthesis
synth: $(NETLIST)

$(BUILD)/synth/inputs.sha: $(RTL) $(SDC) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(NETLIST): $(BUILD)/synth/inputs.sha
	$(call run_synthesis,$(BUILD)/synth,$(RTL))

# Layout stages, each from the database of the one before
# stage name, input of the stage, extra scripts
define stage_rules
$(BUILD)/$(1)/inputs.sha: $(2) flow/$(1).tcl $(FLOW_COMMON) $(3) FORCE
	$$(stamp)

$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sha
	$$(call run_stage,$(1))
endef

$(eval $(call stage_rules,floorplan,$(NETLIST)))
$(eval $(call stage_rules,pdn,$(BUILD)/floorplan/$(DESIGN).odb,flow/bumps.tcl))
$(eval $(call stage_rules,scan_swap,$(BUILD)/pdn/$(DESIGN).odb))
$(eval $(call stage_rules,place,$(BUILD)/scan_swap/$(DESIGN).odb))
$(eval $(call stage_rules,scan_stitch,$(BUILD)/place/$(DESIGN).odb,flow/scan_chains.tcl))
$(eval $(call stage_rules,spares,$(BUILD)/scan_stitch/$(DESIGN).odb,flow/spare_units.tcl))
$(eval $(call stage_rules,detail_place,$(BUILD)/spares/$(DESIGN).odb))
$(eval $(call stage_rules,cts,$(BUILD)/detail_place/$(DESIGN).odb,flow/spare_units.tcl flow/scan_chains.tcl))
$(eval $(call stage_rules,route,$(BUILD)/cts/$(DESIGN).odb))
$(eval $(call stage_rules,eco,$(BUILD)/route/$(DESIGN).odb,flow/spare_units.tcl flow/spare_gather.tcl))

# Vt trim, on OpenROAD's extraction of the ECO stage's wires
# OpenROAD reads the layout as DEF and writes trim/$(DESIGN)_open.spef; the
# router then swaps Vt at SS and takes back at FF, twice, and reports at SS,
# one corner a session.
OPEN_PNR_RUN := openroad -no_splash -exit
$(BUILD)/trim/inputs.sha: $(BUILD)/eco/$(DESIGN).odb flow/trim.tcl flow/open_extract.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(BUILD)/trim/$(DESIGN).odb: $(BUILD)/trim/inputs.sha
	@mkdir -p $(BUILD)/trim $(BUILD)/trim_setup
	@echo "flow: running trim"
	@DDC_BUILD=$(abspath $(BUILD)) $(OPEN_PNR_RUN) flow/open_extract.tcl > $(BUILD)/trim/extract_log.txt 2>&1 \
	    || (tail -30 $(BUILD)/trim/extract_log.txt; echo "flow: trim extraction failed, see $(BUILD)/trim/extract_log.txt"; exit 1)
	@grep -h "^open_extract: " $(BUILD)/trim/extract_log.txt
	@for run in setup:eco:1 hold::1 setup:trim:2 hold::2 report::; do \
	    IFS=: read step from round <<< "$$run"; log=$(BUILD)/trim/log_$$step$$round.txt; \
	    DDC_TRIM_STEP=$$step DDC_TRIM_FROM=$$from DDC_BUILD=$(abspath $(BUILD)) DDC_FLOW_HOOKS=$(PNR_HOOKS) \
	        $(PNR_RUN) flow/trim.tcl > $$log 2>&1 \
	        || { tail -30 $$log; echo "flow: trim $$step failed, see $$log"; exit 1; }; \
	    grep -h "^flow: \|^trim: " $$log; \
	done

$(eval $(call stage_rules,finish,$(BUILD)/trim/$(DESIGN).odb,flow/merge_gds.py))
endif

floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/detail_place/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
repair: $(BUILD)/eco/$(DESIGN).odb
trim: $(BUILD)/trim/$(DESIGN).odb
finish: $(BUILD)/finish/$(DESIGN).odb

# OpenROAD's extraction of the trim stage, which equals sign-off's; the
# router's own extraction differs (tools/README.rst), so the project's timing
# checks of the finished layout and the hand-off views read this one. The
# trim swaps only Vt twins and the finish stage adds only fill, so the wires
# are those of the finish.
OPEN_SPEF := $(BUILD)/trim/$(DESIGN)_open.spef

ifndef ECO_CHECKS
$(OPEN_SPEF): $(BUILD)/trim/$(DESIGN).odb ;
endif

# Hand-off views, one session a corner
# The model run of a corner writes its Liberty model from OpenROAD's
# extraction, hands that on as the corner's SPEF, and at SS also writes the
# LEF, netlist and GDS. The SDC of each mode is resolved at each corner from
# that corner's SPEF. update-views copies the committed views into views/.
VIEW_DIR := $(BUILD)/views
VIEW_CORNERS := ss ff
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib)
VIEW_SDCS := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
VIEW_COMMITTED := $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib $(DESIGN)_spares.txt $(DESIGN)_chains.txt
VIEW_SPARES := $(VIEW_DIR)/$(DESIGN)_spares.txt
VIEW_CHAINS := $(VIEW_DIR)/$(DESIGN)_chains.txt

# Run flow/views.tcl for one corner and view
define run_view
	@mkdir -p $(VIEW_DIR)
	@DDC_BUILD=$(abspath $(BUILD)) DDC_CORNER=$(1) DDC_VIEW=$(2) $(PNR_RUN) flow/views.tcl > $(VIEW_DIR)/log_$(2)_$(1).txt 2>&1 \
	    || (tail -20 $(VIEW_DIR)/log_$(2)_$(1).txt; echo "views: $(2) at $(1) failed, see $(VIEW_DIR)/log_$(2)_$(1).txt"; exit 1)
	@grep -h "^views: " $(VIEW_DIR)/log_$(2)_$(1).txt
endef

views: $(VIEW_MODELS) $(VIEW_SDCS) $(VIEW_SPARES) $(VIEW_CHAINS)

# The scan chain order, as the clock stage stitched it
$(VIEW_CHAINS): $(BUILD)/cts/chains.txt $(BUILD)/finish/$(DESIGN).odb
	@mkdir -p $(VIEW_DIR)
	@{ echo "# Scan chains of $(DESIGN), generated by flow/cts.tcl"; cat $<; } > $@
	@echo "views: scan chain order in $@"

# The spare cell list, written from the finished layout
$(VIEW_SPARES): $(BUILD)/finish/$(DESIGN).odb scripts/spare_list.tcl scripts/spare_use.tcl flow/spare_units.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEW_DIR)
	@DDC_REPORT=$(abspath $@) $(CHECK_RUN) scripts/spare_list.tcl > $(VIEW_DIR)/log_spares.txt 2>&1 \
	    || (tail -20 $(VIEW_DIR)/log_spares.txt; echo "views: spare list failed, see $(VIEW_DIR)/log_spares.txt"; exit 1)
	@grep -h "^spare_list: " $(VIEW_DIR)/log_spares.txt

$(VIEW_MODELS): $(VIEW_DIR)/$(DESIGN)_%.lib: $(BUILD)/finish/$(DESIGN).odb $(OPEN_SPEF) flow/views.tcl $(FLOW_COMMON)
	$(call run_view,$*,model)

$(VIEW_DIR)/$(DESIGN).lef: $(VIEW_DIR)/$(DESIGN)_ss.lib

$(VIEW_DIR)/$(DESIGN)_func_%.sdc: $(VIEW_DIR)/$(DESIGN)_%.lib
	$(call run_view,$*,func)

$(VIEW_DIR)/$(DESIGN)_shift_%.sdc: $(VIEW_DIR)/$(DESIGN)_%.lib
	$(call run_view,$*,shift)

.PHONY: update-views
update-views: views
	@mkdir -p views
	@for file in $(VIEW_COMMITTED); do cp $(VIEW_DIR)/$$file views/$$file; echo "views: updated views/$$file"; done

# Equivalence of the last netlist against the RTL
# The checker refuses paths through links, and build/ is one, so it works in
# the real folder, with its inputs one folder below.
EQUIV_STAGE ?= finish
EQUIV_RTL ?= $(RTL)
EQUIV_DIR = $(realpath build)/$(notdir $(BUILD))/equiv
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT SLVT RVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)) \
              $(foreach sram,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(LIB_DIR)/$(sram).lib)
comma := ,
empty :=
space := $(empty) $(empty)

equiv: $(BUILD)/$(EQUIV_STAGE)/$(DESIGN).odb
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/golden $(EQUIV_DIR)/candidate
	@DDC_INPUT=$(BUILD)/$(EQUIV_STAGE)/$(DESIGN).odb DDC_OUTPUT=$(EQUIV_DIR)/candidate/$(DESIGN).v \
	    $(PNR_RUN) scripts/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 || (tail -20 $(EQUIV_DIR)/netlist.log; exit 1)
	@echo "equiv: reference of $(words $(EQUIV_RTL)) RTL files against the $(EQUIV_STAGE) netlist"
	@$(EQUIV_REFERENCE) --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/golden/ref.found -o $(EQUIV_DIR)/golden/ref.v $(EQUIV_RTL) > $(EQUIV_DIR)/reference.log 2>&1 \
	    || (tail -20 $(EQUIV_DIR)/reference.log; exit 1)
	@cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/hints
	@sed "s|@LIBERTY@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(EQUIV_LIBS))))|" $(EQUIV_JOB_TEMPLATE) > $(EQUIV_DIR)/job.yaml
	@cd $(EQUIV_DIR) && $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	    if [ $$status -ne 0 ]; then echo "equiv: FAIL (exit $$status), see $(EQUIV_DIR)/run.log"; exit 1; fi
	@echo "equiv: PASS"

# Project checks on the placed design
PLACED_DEF := $(BUILD)/detail_place/$(DESIGN).def
CHECK_RUN = DDC_BUILD=$(abspath $(BUILD)) $(PNR_RUN)

check-floorplan: place
	@DDC_INPUT=$(BUILD)/floorplan/$(DESIGN).def $(CHECK_RUN) scripts/utilization.tcl | grep "^utilization: "
	@DDC_INPUT=$(PLACED_DEF) $(CHECK_RUN) scripts/check_floorplan.tcl | grep "^check_floorplan: "

# Spare cell groups: census, ties, open outputs, clocks, reach and span, and
# no spare used, since the base's groups are all unused (the checks of a
# change in metal only allow used spares)
# CI runs it on the routed and repaired layout (SPARE_STAGE=eco), make
# signoff on the finished one.
SPARE_STAGE ?= finish

check-spares: $(BUILD)/$(SPARE_STAGE)/$(DESIGN).odb
	@mkdir -p $(BUILD)/checks
	@DDC_SPARES_FREE=$(if $(ECO_CHECKS),0,1) DDC_INPUT=$(BUILD)/$(SPARE_STAGE)/$(DESIGN).odb DDC_REPORT=$(abspath $(BUILD))/checks/spares_$(SPARE_STAGE).txt \
	    $(CHECK_RUN) scripts/check_spares.tcl > $(BUILD)/checks/spares_$(SPARE_STAGE).log 2>&1; status=$$?; \
	    grep -h "^check_spares: " $(BUILD)/checks/spares_$(SPARE_STAGE).log; \
	    grep -q "^check_spares: \(PASS\|FAIL\)" $(BUILD)/checks/spares_$(SPARE_STAGE).log \
	        || { status=1; echo "check_spares: FAIL, the session stopped, see $(BUILD)/checks/spares_$(SPARE_STAGE).log"; }; \
	    exit $$status

# Change in metal only of release 2.1
# The sources of release 2.0 stay as they are, so that the flow rebuilds its
# layout. eco-source applies the change's patch to a copy of the RTL, model,
# bench and cases, synthesis builds the copy's netlist, and the change stage
# rewires spare cells of the finished layout from the connection table and
# routes only the touched nets. signoff/ddc_slice_eco.toml judges the result
# against that layout.
ECO := row_restart
ECO_DIR ?= build/$(DESIGN)_eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/$(ECO).patch
ECO_CONNECTIONS ?= eco/$(ECO)_connections.txt
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SYNTH := $(ECO_DIR)/synth/$(DESIGN).synth.v
ECO_ODB := $(ECO_DIR)/finish/$(DESIGN).odb
ECO_SPEF := $(ECO_DIR)/trim/$(DESIGN)_open.spef
ECO_SOURCES := $(RTL) $(sort $(shell find tb model tests/cases -type f)) design.json
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_LAYERS := $(ECO_DIR)/$(DESIGN)_gds_layers.txt
ECO_VIEWS := $(DESIGN)_ss.lib $(DESIGN)_ff.lib $(DESIGN)_spares.txt

.PHONY: eco-source eco-synth eco eco-views eco-checks eco-update-views eco-table eco-layers eco-spares eco-cones \
        class-paths eco-ci check-eco-scripts

ifndef ECO_CHECKS
$(ECO_DIR)/src.sha: $(ECO_SOURCES) $(ECO_PATCH) scripts/relocate_design.py FORCE
	$(stamp)

$(ECO_DESIGN): $(ECO_DIR)/src.sha
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb model design.json $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	@python3 scripts/relocate_design.py $(ECO_SRC) $@

$(ECO_RTL): $(ECO_DESIGN) ;

$(ECO_DIR)/synth/inputs.sha: $(ECO_RTL) $(SDC) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(ECO_SYNTH): $(ECO_DIR)/synth/inputs.sha
	$(call run_synthesis,$(ECO_DIR)/synth,$(ECO_RTL))

$(ECO_DIR)/finish/inputs.sha: $(BUILD)/finish/$(DESIGN).odb flow/metal_eco.tcl $(ECO_CONNECTIONS) $(FLOW_COMMON) \
        flow/spare_units.tcl flow/merge_gds.py FORCE
	$(stamp)

# The chain order is that of the base, and the checks read it here.
$(ECO_ODB): $(ECO_DIR)/finish/inputs.sha
	@mkdir -p $(ECO_DIR)/cts
	@cp $(BUILD)/cts/chains.txt $(ECO_DIR)/cts/
	@echo "flow: running the change in metal only from $(ECO_CONNECTIONS)"
	@DDC_BUILD=$(abspath $(ECO_DIR)) DDC_BASE=$(BUILD)/finish/$(DESIGN).odb DDC_CONNECTIONS=$(ECO_CONNECTIONS) \
	    DDC_FLOW_HOOKS=$(PNR_HOOKS) /usr/bin/time -f "%e s, peak %M kB" -o $(ECO_DIR)/finish/time.txt \
	    $(PNR_RUN) flow/metal_eco.tcl > $(ECO_DIR)/finish/log.txt 2>&1 \
	    || (tail -30 $(ECO_DIR)/finish/log.txt; echo "flow: the change failed, see $(ECO_DIR)/finish/log.txt"; exit 1)
	@grep -h "^flow: \|^metal_eco: " $(ECO_DIR)/finish/log.txt
	@echo "flow: the change took $$(tail -1 $(ECO_DIR)/finish/time.txt)"

# OpenROAD's extraction of the changed layout, for its views and checks
$(ECO_SPEF): $(ECO_ODB) flow/open_extract.tcl
	@DDC_BUILD=$(abspath $(ECO_DIR)) DDC_EXTRACT_DEF=$(ECO_DIR)/finish/$(DESIGN).def DDC_EXTRACT_SPEF=$(abspath $@) \
	    $(OPEN_PNR_RUN) flow/open_extract.tcl > $(ECO_DIR)/finish/extract_log.txt 2>&1 \
	    || (tail -30 $(ECO_DIR)/finish/extract_log.txt; echo "flow: extraction failed, see $(ECO_DIR)/finish/extract_log.txt"; exit 1)
	@grep -h "^open_extract: " $(ECO_DIR)/finish/extract_log.txt
endif

eco-source: $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH)
eco: $(ECO_ODB) $(ECO_SYNTH)

# Hand-off views and project checks of the change, on its own folder
# The proof of the changed netlist runs against the copy's RTL.
eco-views: eco $(ECO_SPEF) $(ECO_LAYERS)
	@$(MAKE) --no-print-directory ECO_CHECKS=1 BUILD=$(ECO_DIR) views

eco-checks: eco-views
	@$(MAKE) --no-print-directory -k ECO_CHECKS=1 BUILD=$(ECO_DIR) EQUIV_RTL="$(ECO_RTL)" \
	    SIGNOFF_OUT=build/signoff/$(DESIGN)_eco scan-check scan-hold vt-mix store-slack clock-skew sram-paths \
	    check-spares equiv equiv-undecided

eco-update-views: eco-views
	@mkdir -p views/eco
	@for file in $(ECO_VIEWS); do cp $(ECO_DIR)/views/$$file views/eco/$$file; echo "views: updated views/eco/$$file"; done
	@cp $(ECO_LAYERS) views/eco/$(DESIGN)_gds_layers.txt
	@echo "views: updated views/eco/$(DESIGN)_gds_layers.txt"

# Test table of the change tools
# tests/eco_test_table.tcl writes, from the finished layout, a table that
# re-ties one spare input and puts a spare buffer ahead of one scan input,
# which leaves the function as it is. Run it with
# make eco ECO_DIR=build/ddc_slice_eco_test ECO_CONNECTIONS=build/ddc_slice_eco_test/test_connections.txt
ECO_TEST_TABLE := build/$(DESIGN)_eco_test/test_connections.txt

$(ECO_TEST_TABLE): $(BUILD)/finish/$(DESIGN).odb tests/eco_test_table.tcl scripts/spare_use.tcl flow/spare_units.tcl
	@mkdir -p $(@D)
	@DDC_INPUT=$(BUILD)/finish/$(DESIGN).odb DDC_OUTPUT=$(abspath $@) $(CHECK_RUN) tests/eco_test_table.tcl \
	    > $(@D)/test_table.log 2>&1 || (tail -5 $(@D)/test_table.log; exit 1)
	@grep -h "^eco_test_table: " $(@D)/test_table.log

eco-table: $(ECO_TEST_TABLE)

# GDS layers that differ from the base's
$(ECO_LAYERS): $(ECO_ODB) $(BUILD)/finish/$(DESIGN).odb scripts/gds_layers.py
	@$${PYTHON_EXE:-python3} scripts/gds_layers.py $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	    $(BUILD)/finish/$(DESIGN).gds $(ECO_DIR)/finish/$(DESIGN).gds $@ > $(ECO_DIR)/gds_layers.log 2>&1; status=$$?; \
	    grep -h "^gds_layers: .*\(differ\|PASS\|FAIL\)" $(ECO_DIR)/gds_layers.log; exit $$status

eco-layers: $(ECO_LAYERS)

# Spare check on the changed layout, which must hold a used spare
eco-spares: $(ECO_ODB)
	@mkdir -p $(ECO_DIR)/checks
	@DDC_INPUT=$(ECO_ODB) DDC_REPORT=$(abspath $(ECO_DIR))/checks/spares.txt $(CHECK_RUN) scripts/check_spares.tcl \
	    > $(ECO_DIR)/checks/spares.log 2>&1; status=$$?; \
	    grep -h "^check_spares: \([0-9]* spares used\|PASS\|FAIL\)" $(ECO_DIR)/checks/spares.log; \
	    grep -q "^check_spares: \(PASS\|FAIL\)" $(ECO_DIR)/checks/spares.log \
	        || { status=1; echo "check_spares: FAIL, the session stopped, see $(ECO_DIR)/checks/spares.log"; }; \
	    if grep -q "^check_spares: 0 spares used" $(ECO_DIR)/checks/spares.log; then \
	        status=1; echo "eco-spares: FAIL, the changed layout uses no spare"; \
	    fi; exit $$status

# Cone comparison of registers in the final netlist and in ECO_NETLIST, and
# the arrivals of their nets at SS
# By default it compares the final netlist with the change's synthesized
# netlist, in which the class registers keep their next state (ECO_SAME).
# For a change, name the changed registers (ECO_REGISTERS) as well.
ECO_CONE_LIBS := $(foreach vt,LVT SLVT RVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)) \
                 $(foreach sram,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(LIB_DIR)/$(sram).lib)
ECO_CLASS_BITS := $(foreach lane,0 1 2 3 4 5 6 7,$(foreach bit,0 1,lane_slice[$(lane)].u_filter.class_s9[$(bit)]))
ECO_NETLIST ?= $(ECO_SYNTH)
ECO_REGISTERS ?=
ECO_SAME ?= $(ECO_CLASS_BITS)
ECO_CONES_DIR := $(ECO_DIR)/cones

ECO_CONES_RUN = python3 scripts/eco_cones.py --old $(BUILD)/finish/$(DESIGN).v --new $(ECO_NETLIST) \
    $(addprefix --lib ,$(ECO_CONE_LIBS)) $(addprefix --register ,$(ECO_REGISTERS)) $(addprefix --same ,$(ECO_SAME))

eco-cones: $(BUILD)/finish/$(DESIGN).odb $(ECO_NETLIST)
	@mkdir -p $(ECO_CONES_DIR)
	@$(ECO_CONES_RUN) --nets $(ECO_CONES_DIR)/nets.txt > $(ECO_CONES_DIR)/first.log; status=$$?; \
	    grep -h "^eco_cones: .*\(unchanged\|changed\|FAIL\|PASS\)" $(ECO_CONES_DIR)/first.log; exit $$status
	@DDC_NETS=$(ECO_CONES_DIR)/nets.txt DDC_REPORT=$(abspath $(ECO_CONES_DIR))/arrivals.txt $(CHECK_RUN) scripts/net_arrivals.tcl \
	    > $(ECO_CONES_DIR)/arrivals.log 2>&1 || (tail -5 $(ECO_CONES_DIR)/arrivals.log; exit 1)
	@grep -h "^net_arrivals: [0-9]* nets" $(ECO_CONES_DIR)/arrivals.log
ifneq ($(ECO_REGISTERS),)
	@$(ECO_CONES_RUN) --arrivals $(ECO_CONES_DIR)/arrivals.txt --forms 5 > $(ECO_CONES_DIR)/forms.txt
	@echo "eco-cones: forms in $(ECO_CONES_DIR)/forms.txt"
endif

# Slack of every lane's class registers at SS and FF
class-paths: $(BUILD)/finish/$(DESIGN).odb
	@mkdir -p $(BUILD)/checks
	@status=0; for corner in SS FF; do \
	    log=$(BUILD)/checks/class_paths_$$corner.log; \
	    DDC_CORNER=$$corner $(CHECK_RUN) scripts/class_paths.tcl > $$log 2>&1 || status=1; \
	    grep -h "^class_paths: " $$log; \
	    grep -q "^class_paths: $$corner \(PASS\|FAIL\)" $$log || { status=1; echo "class_paths: $$corner FAIL, the session stopped, see $$log"; }; \
	done; exit $$status

# Show that each check fails on its bad input
# A check passes here only when it rejects the case.
define expect_failure
	@if $(2) > $(BUILD)/checks/$(1).log 2>&1; then \
	    echo "check-scripts: $(1) accepted a bad input"; exit 1; \
	else \
	    echo "check-scripts: $(1) rejects its bad input: $$(grep -h 'FAIL\|no bump' $(BUILD)/checks/$(1).log | head -1)"; \
	fi
endef

check-scripts: $(BUILD)/eco/$(DESIGN).odb
	@mkdir -p $(BUILD)/checks
	$(call expect_failure,vt_mix,tclsh scripts/vt_mix.tcl tests/cases/slvt_heavy.v)
	$(call expect_failure,utilization,DDC_INPUT=tests/cases/sparse_floorplan.def $(CHECK_RUN) scripts/utilization.tcl)
	$(call expect_failure,check_floorplan,DDC_INPUT=tests/cases/bad_floorplan.def $(CHECK_RUN) scripts/check_floorplan.tcl)
	@python3 tests/flag_case.py $(BUILD)/checks/spread_flags.def > /dev/null
	$(call expect_failure,check_floorplan_flags,DDC_INPUT=$(BUILD)/checks/spread_flags.def $(CHECK_RUN) scripts/check_floorplan.tcl)
	@grep -q "FAIL, flag registers" $(BUILD)/checks/check_floorplan_flags.log \
	    || (echo "check-scripts: check_floorplan_flags failed for another reason than the flag registers"; exit 1)
	$(call expect_failure,store_slack,DDC_INPUT=tests/cases/slow_store_read.def DDC_SDC=tests/cases/slow_store_read.sdc DDC_SPEF=tests/cases/slow_store_read.spef DDC_REPORT=$(BUILD)/checks/store_slack_slow.txt $(CHECK_RUN) scripts/store_slack.tcl)
	$(call expect_failure,store_slack_thin,DDC_INPUT=tests/cases/slow_store_read.def DDC_SDC=tests/cases/thin_store_read.sdc DDC_SPEF=tests/cases/slow_store_read.spef DDC_REPORT=$(BUILD)/checks/store_slack_thin.txt $(CHECK_RUN) scripts/store_slack.tcl)
	@grep -q "under the specification's margin" $(BUILD)/checks/store_slack_thin.log \
	    || (echo "check-scripts: store_slack_thin failed for another reason than the margin"; exit 1)
	$(call expect_failure,clock_skew,DDC_CORNER=SS DDC_PORT_SKEW_LIMIT=$(PORT_SKEW_MARGIN_PS) DDC_INPUT=tests/cases/late_port_register.def DDC_SDC=tests/cases/late_port_register.sdc DDC_SPEF=tests/cases/late_port_register.spef DDC_REPORT=$(BUILD)/checks/clock_skew_late.txt $(CHECK_RUN) scripts/clock_skew.tcl)
	@grep -q "port registers more than $(PORT_SKEW_MARGIN_PS).0 ps from the mean clock arrival" $(BUILD)/checks/clock_skew.log \
	    || (echo "check-scripts: clock_skew failed for another reason than the port register margin"; exit 1)
	$(call expect_failure,timing_paths,python3 scripts/timing_paths.py tests/cases/cut_timing_report)
	$(call expect_failure,equiv_undecided,python3 scripts/equiv_undecided.py tests/cases/equiv_foreign_register.json tests/cases/equiv_foreign_register.txt views/ddc_slice_spares.txt views/ddc_slice_chains.txt)
	@grep -q "FAIL, 1 undecided registers are no chained spare flip-flop, first: u_frame.internal_active" $(BUILD)/checks/equiv_undecided.log \
	    || (echo "check-scripts: equiv_undecided failed for another reason than the foreign register"; exit 1)
	$(call expect_failure,feed_points,tclsh scripts/feed_points.tcl tests/cases/tiny_core_figures.tcl)
	$(call expect_failure,check_route,DDC_INPUT=$(BUILD)/eco/$(DESIGN).odb DDC_DRC=$(BUILD)/route/drc.rpt DDC_SLACK=tests/cases/negative_slack.tcl $(CHECK_RUN) scripts/check_route.tcl)
	@rm -rf $(BUILD)/checks/lib_without_buffers && mkdir -p $(BUILD)/checks/lib_without_buffers
	@for lib in $(LIB_DIR)/*.lib*; do \
	    case $$lib in *_INVBUF_RVT_SS_*) ;; *) ln -s $$lib $(BUILD)/checks/lib_without_buffers/ ;; esac; \
	done
	$(call expect_failure,sram_factors_missing_cell,python3 scripts/sram_factors.py tests/cases/cell_ranges_small.txt --lib-dir $(BUILD)/checks/lib_without_buffers)
	@grep -q "FAIL, cell BUFx2_ASAP7_75t_R is not in the RVT SS Liberty" $(BUILD)/checks/sram_factors_missing_cell.log \
	    || (echo "check-scripts: sram_factors_missing_cell failed for another reason than the missing cell"; exit 1)
	@DDC_INPUT=$(BUILD)/eco/$(DESIGN).odb DDC_OUTPUT=$(abspath $(BUILD))/checks/spares_dropped.def \
	    $(CHECK_RUN) tests/drop_spare_group.tcl > $(BUILD)/checks/drop_spare_group.log 2>&1 \
	    || (tail -5 $(BUILD)/checks/drop_spare_group.log; exit 1)
	$(call expect_failure,check_spares_dropped,DDC_INPUT=$(BUILD)/checks/spares_dropped.def DDC_REPORT=$(BUILD)/checks/spares_dropped.txt $(CHECK_RUN) scripts/check_spares.tcl)
	@grep -q "FAIL, 55 groups, not 56" $(BUILD)/checks/check_spares_dropped.log \
	    || (echo "check-scripts: check_spares_dropped failed for another reason than the missing group"; exit 1)
	@DDC_INPUT=$(BUILD)/eco/$(DESIGN).odb DDC_OUTPUT=$(abspath $(BUILD))/checks/spare_moved.def \
	    $(CHECK_RUN) tests/move_spare_cell.tcl > $(BUILD)/checks/move_spare_cell.log 2>&1 \
	    || (tail -5 $(BUILD)/checks/move_spare_cell.log; exit 1)
	$(call expect_failure,check_spares_moved,DDC_INPUT=$(BUILD)/checks/spare_moved.def DDC_REPORT=$(BUILD)/checks/spare_moved.txt $(CHECK_RUN) scripts/check_spares.tcl)
	@grep -q "^check_spares: FAIL, group 00 spans [0-9.]* x [0-9.]* um, more than 10.0 x 5.0 um" $(BUILD)/checks/check_spares_moved.log \
	    || (echo "check-scripts: check_spares_moved failed for another reason than the spread group"; exit 1)
	$(call expect_failure,sram_paths_no_sram,DDC_INPUT=tests/cases/late_port_register.def DDC_SDC=tests/cases/late_port_register.sdc DDC_SPEF=tests/cases/late_port_register.spef DDC_REPORT=$(BUILD)/checks/sram_paths_no_sram.txt $(CHECK_RUN) scripts/sram_paths.tcl)

# Show that the checks of a change in metal only fail on their bad inputs
# The case early_first must fail on the RTL of release 2.0, without the change.
# The cone case copies the cone of lane 0's class bit out of the final
# netlist; the copy must pass and the copy with one gate swapped must fail.
ECO_CASE_REGISTER := lane_slice[0].u_filter.class_s9[1]

check-eco-scripts: $(BUILD)/finish/$(DESIGN).odb $(ECO_ODB)
	@mkdir -p $(BUILD)/checks
	$(call expect_failure,bench_early_first_base,DDC_SIM="$(SIM_RUN)" tclsh scripts/xcheck.tcl $(BUILD)/checks/early_first_base early_first)
	@grep -q "^xcheck: early_first FAIL, BENCH FAIL" $(BUILD)/checks/bench_early_first_base.log \
	    || (echo "check-eco-scripts: the run early_first on the RTL of release 2.0 failed for another reason than the bench"; exit 1)
	$(call expect_failure,metal_eco_two_drivers,DDC_BUILD=$(abspath $(BUILD))/checks/metal_eco_two_drivers DDC_BASE=$(BUILD)/finish/$(DESIGN).odb DDC_CONNECTIONS=tests/cases/eco_two_drivers.txt DDC_FLOW_HOOKS=$(PNR_HOOKS) $(PNR_RUN) flow/metal_eco.tcl)
	@grep -q "^metal_eco: FAIL, net rst_n has 2 drivers: port rst_n, spare_g00_NAND2x1_0/Y$$" $(BUILD)/checks/metal_eco_two_drivers.log \
	    || (echo "check-eco-scripts: metal_eco_two_drivers failed for another reason than the second driver"; exit 1)
	$(call expect_failure,class_paths_margin,DDC_SDC=tests/cases/class_paths_margin.sdc DDC_REPORT=$(abspath $(BUILD))/checks/class_paths_margin.txt $(CHECK_RUN) scripts/class_paths.tcl)
	@grep -q "^class_paths: SS FAIL, [0-9]* registers with negative slack$$" $(BUILD)/checks/class_paths_margin.log \
	    || (echo "check-eco-scripts: class_paths_margin failed for another reason than the slack"; exit 1)
	@DDC_INPUT=$(ECO_ODB) DDC_OUTPUT=$(abspath $(BUILD))/checks/spare_opened.def \
	    $(CHECK_RUN) tests/open_used_spare.tcl > $(BUILD)/checks/open_used_spare.log 2>&1 \
	    || (tail -5 $(BUILD)/checks/open_used_spare.log; exit 1)
	$(call expect_failure,check_spares_opened,DDC_INPUT=$(BUILD)/checks/spare_opened.def DDC_REPORT=$(BUILD)/checks/spare_opened.txt $(CHECK_RUN) scripts/check_spares.tcl)
	@spare=$$(sed -n 's/^open_used_spare: output of \([^ ]*\) disconnected.*/\1/p' $(BUILD)/checks/open_used_spare.log); \
	    grep -q "FAIL, 1 connections wrong, first: $$spare/Y of a used spare is open" $(BUILD)/checks/check_spares_opened.log \
	    || (echo "check-eco-scripts: check_spares_opened failed for another reason than the open spare $$spare"; exit 1)
	$(call expect_failure,check_spares_used,DDC_SPARES_FREE=1 DDC_INPUT=$(ECO_ODB) DDC_REPORT=$(BUILD)/checks/spares_used.txt $(CHECK_RUN) scripts/check_spares.tcl)
	@grep -q "^check_spares: FAIL, \(.*; \)\?[1-9][0-9]* spares used where the base allows none, first: spare_g" $(BUILD)/checks/check_spares_used.log \
	    || (echo "check-eco-scripts: check_spares_used failed for another reason than the used spares"; exit 1)
	@$${PYTHON_EXE:-python3} tests/gds_layer_case.py $(BUILD)/checks/layers_base.gds $(BUILD)/checks/layers_changed.gds > /dev/null
	$(call expect_failure,gds_layers_base,$${PYTHON_EXE:-python3} scripts/gds_layers.py $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $(BUILD)/checks/layers_base.gds $(BUILD)/checks/layers_changed.gds $(BUILD)/checks/layers_case.txt)
	@grep -q "^gds_layers: FAIL, base layers differ: \[(11, 0)\]$$" $(BUILD)/checks/gds_layers_base.log \
	    || (echo "check-eco-scripts: gds_layers_base failed for another reason than the Active layer"; exit 1)
	@python3 tests/cone_case.py $(BUILD)/finish/$(DESIGN).v $(BUILD)/checks/cone_same.v $(BUILD)/checks/cone_swapped.v \
	    --register '$(ECO_CASE_REGISTER)' $(addprefix --lib ,$(ECO_CONE_LIBS)) > $(BUILD)/checks/cone_case.log \
	    || (tail -5 $(BUILD)/checks/cone_case.log; exit 1)
	@grep -h "^cone_case: .* swapped" $(BUILD)/checks/cone_case.log
	@python3 scripts/eco_cones.py --old $(BUILD)/finish/$(DESIGN).v --new $(BUILD)/checks/cone_same.v \
	    $(addprefix --lib ,$(ECO_CONE_LIBS)) --same '$(ECO_CASE_REGISTER)' > $(BUILD)/checks/eco_cones_same.log \
	    || (tail -5 $(BUILD)/checks/eco_cones_same.log; echo "check-eco-scripts: eco_cones rejects the copied cone"; exit 1)
	@echo "check-scripts: eco_cones accepts the copied cone"
	$(call expect_failure,eco_cones_swapped,python3 scripts/eco_cones.py --old $(BUILD)/finish/$(DESIGN).v --new $(BUILD)/checks/cone_swapped.v $(addprefix --lib ,$(ECO_CONE_LIBS)) --same '$(ECO_CASE_REGISTER)')
	@grep -q "FAIL, lane_slice.0..u_filter.class_s9.1.: next state changed" $(BUILD)/checks/eco_cones_swapped.log \
	    || (echo "check-eco-scripts: eco_cones_swapped failed for another reason than the changed next state"; exit 1)

# Feed points of the supply for sign-off
feed-points: floorplan
	@tclsh scripts/feed_points.tcl $(BUILD)/floorplan/figures.tcl

# Picture of the placed design, with the spare groups framed
# The frames need KLayout's Python module, which PYTHON_EXE names.
picture: finish $(VIEW_SPARES)
	@QT_QPA_PLATFORM=offscreen DDC_DEF=$(BUILD)/finish/$(DESIGN).def DDC_PICTURE=$(abspath $(BUILD))/finish/$(DESIGN).png \
	    openroad -no_splash -exit scripts/layout_picture.tcl
	@$${PYTHON_EXE:-python3} scripts/mark_spares.py $(BUILD)/finish/$(DESIGN).png $(VIEW_SPARES) $(BUILD)/finish/$(DESIGN).def
	@cp $(BUILD)/finish/$(DESIGN).png doc/figures/$(DESIGN)_layout.png

# Sign-off
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# Gate the routed design: router violations, open nets, macros, supplies
# and slack that signoff/pending does not list
check-route: $(BUILD)/trim/$(DESIGN).odb
	@DDC_INPUT=$(BUILD)/trim/$(DESIGN).odb DDC_DRC=$(BUILD)/route/drc.rpt DDC_SLACK=$(BUILD)/trim/slack.tcl \
	    $(CHECK_RUN) scripts/check_route.tcl | grep "^check_route: "; exit $${PIPESTATUS[0]}

# Whole sign-off of release 2.0 and of the change of release 2.1, each
# followed by the project's own checks on its layout
# Every check runs, whatever the verdicts, and the target fails if any did.
# The project's equivalence proof runs on each finished netlist, and the
# registers that a sign-off's proof left undecided must all be chained spare
# flip-flops, the scope of the pending rows.
SIGNOFF_ARGS ?=
SIGNOFF_OUT ?= build/signoff/$(DESIGN)

signoff: finish views eco-views
	@status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	    $(MAKE) --no-print-directory -k scan-check scan-hold xcheck check-scan-scripts vt-mix store-slack clock-skew \
	        power-ss sram-factors sram-paths check-spares equiv equiv-undecided || status=1; \
	    signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	    $(MAKE) --no-print-directory eco-checks || status=1; \
	    exit $$status

equiv-undecided: $(VIEW_SPARES) $(VIEW_CHAINS)
	@python3 scripts/equiv_undecided.py $(SIGNOFF_OUT)/report.json $(SIGNOFF_OUT)/equiv/points.txt \
	    $(VIEW_SPARES) $(VIEW_CHAINS)

# Bench, mutants and coverage of the sign-off, on the RTL alone
function-checks:
	signoff run signoff/ddc_slice.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_function

# Checks for every landing: the function checks, the flow through detailed
# routing, its equivalence, the project checks and the early sign-off, then
# the finished layout and the test of the change tools on it
# A project check that fails lets CI go on only when signoff/pending lists
# it under its own key; the check still runs and prints its failure.
define unless_pending
	@$(MAKE) --no-print-directory $(2) || { grep -q "^$(1) " signoff/pending \
	    && echo "ci: $(1) fails, as signoff/pending lists" || exit 1; }
endef

ci: function-checks xcheck check-scripts check-floorplan check-route early
	$(call unless_pending,check_spares,check-spares SPARE_STAGE=eco)
	@$(MAKE) --no-print-directory equiv EQUIV_STAGE=route
	@$(MAKE) --no-print-directory eco-ci

# The change of release 2.1 on the finished layout: its bad inputs, base
# layers, spares and cones, and the bench, frozen layers and equivalence of
# its sign-off
# The goals of the sign-off configuration need figures of a whole run, so
# CI leaves them out.
eco-ci: eco check-eco-scripts eco-layers eco-cones
	$(call unless_pending,check_spares,eco-spares)
	signoff run $(ECO_SIGNOFF_CONFIG) --only design,bench,frozen,equiv --out $(ECO_DIR)/signoff_ci -v

FINISH_ODB := $(BUILD)/finish/$(DESIGN).odb

# Corner factors of the SRAM macros, measured on the kit's cells over the
# design's own cells, slews and loads; the constraints' SRAM derates must
# bound them
SRAM_FACTOR_DIR := $(BUILD)/sram_factors

sram-factors: $(FINISH_ODB)
	@mkdir -p $(SRAM_FACTOR_DIR)
	@DDC_REPORT=$(abspath $(SRAM_FACTOR_DIR))/cell_ranges.txt $(CHECK_RUN) scripts/cell_ranges.tcl \
	    > $(SRAM_FACTOR_DIR)/cell_ranges.log 2>&1; status=$$?; grep -h "^cell_ranges: " $(SRAM_FACTOR_DIR)/cell_ranges.log; \
	    if [ $$status -ne 0 ]; then echo "cell_ranges: FAIL (exit $$status), see $(SRAM_FACTOR_DIR)/cell_ranges.log"; exit 1; fi
	@python3 scripts/sram_factors.py $(SRAM_FACTOR_DIR)/cell_ranges.txt --sdc $(SDC) \
	    --report $(SRAM_FACTOR_DIR)/factors.rst > $(SRAM_FACTOR_DIR)/factors.log 2>&1; status=$$?; \
	    grep -h "^sram_factors: \(FAIL\|PASS\|[0-9]* cells\|largest\|late\|the constraints\)" $(SRAM_FACTOR_DIR)/factors.log; \
	    grep -q "^sram_factors: \(PASS\|FAIL\)" $(SRAM_FACTOR_DIR)/factors.log || echo "sram_factors: FAIL, stopped (exit $$status), see $(SRAM_FACTOR_DIR)/factors.log"; \
	    exit $$status

# Worst setup and hold slack of the paths from and to each SRAM kind, in both
# modes at every corner, three sessions at a time
SRAM_PATH_DIR := $(BUILD)/sram_paths
SRAM_PATH_RUNS := func:SS func:TT func:FF shift:SS shift:TT shift:FF

sram-paths: $(FINISH_ODB)
	@mkdir -p $(SRAM_PATH_DIR)
	@status=0; set -- $(SRAM_PATH_RUNS); while [ $$# -gt 0 ]; do \
	    pids=""; runs=""; \
	    for run in $$1 $$2 $$3; do \
	        mode=$${run%%:*}; corner=$${run##*:}; runs="$$runs $$run"; \
	        DDC_MODE=$$mode DDC_CORNER=$$corner DDC_REPORT=$(abspath $(SRAM_PATH_DIR))/sram_paths_$${mode}_$$corner.txt \
	            DDC_SPEF=$(OPEN_SPEF) $(CHECK_RUN) scripts/sram_paths.tcl > $(SRAM_PATH_DIR)/log_$${mode}_$$corner.txt 2>&1 & pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || status=1; done; \
	    for run in $$runs; do \
	        mode=$${run%%:*}; corner=$${run##*:}; log=$(SRAM_PATH_DIR)/log_$${mode}_$$corner.txt; \
	        grep -h "^sram_paths: $$mode $$corner \(PASS\|FAIL\)" $$log \
	            || { status=1; echo "sram_paths: $$mode $$corner FAIL, the session stopped, see $$log"; }; \
	    done; \
	    shift 3; \
	done; \
	cat $(SRAM_PATH_DIR)/sram_paths_*.txt | grep -v "^#" | sort -k7 -g | awk '$$7 != "none"' | head -4 \
	    | sed 's/^/sram_paths: worst: /'; \
	exit $$status

.PHONY: scan-check xcheck scan-hold check-scan-scripts function-checks clock-skew vt-mix store-slack timing-paths \
        power-ss sram-factors sram-paths

# Scan shift through every chain of the final netlist
scan-check: $(FINISH_ODB)
	@DDC_SIM="$(SIM_NETLIST_RUN)" tclsh scripts/scan_shift.tcl $(BUILD)/finish/$(DESIGN).v \
	    $(BUILD)/cts/chains.txt $(BUILD)/scan_shift

# Four-state reset check on the RTL
xcheck:
	@DDC_SIM="$(SIM_RUN)" tclsh scripts/xcheck.tcl $(BUILD)/xcheck

# Scan input hold at FF with scan_en free
scan-hold: $(FINISH_ODB)
	@mkdir -p $(BUILD)/checks
	@DDC_INPUT=$(FINISH_ODB) DDC_SPEF=$(OPEN_SPEF) $(CHECK_RUN) scripts/scan_hold.tcl \
	    > $(BUILD)/checks/scan_hold.log 2>&1; status=$$?; grep -h "^scan_hold: " $(BUILD)/checks/scan_hold.log; exit $$status

# Clock insertion, skew, slew and port register skew, one session a corner
# The port registers must stay within the specification's margin of 15 ps
# of their mean clock arrival, under the limit of 5% of the period.
PORT_SKEW_MARGIN_PS := 15

clock-skew: $(FINISH_ODB)
	@mkdir -p $(BUILD)/checks
	@status=0; for corner in SS TT FF; do \
	    log=$(BUILD)/checks/clock_skew_$$corner.log; \
	    DDC_CORNER=$$corner DDC_PORT_SKEW_LIMIT=$(PORT_SKEW_MARGIN_PS) DDC_SPEF=$(OPEN_SPEF) \
	        $(CHECK_RUN) scripts/clock_skew.tcl > $$log 2>&1; result=$$?; \
	    grep -h "^clock_skew: " $$log; \
	    if [ $$result -ne 0 ]; then \
	        status=1; \
	        grep -q "^clock_skew: .*FAIL" $$log || echo "clock_skew: $$corner FAIL, the session stopped (exit $$result), see $$log"; \
	    fi; \
	done; exit $$status

# Vt mix of the final netlist
vt-mix: $(FINISH_ODB)
	@tclsh scripts/vt_mix.tcl $(BUILD)/finish/$(DESIGN).v

# Window store read-port slack on the routed and extracted design at SS
# It reads OpenROAD's extraction of the trim stage, on which the trim keeps
# the margin: the router's extraction differs from sign-off's on this path.
store-slack: $(FINISH_ODB)
	@mkdir -p $(BUILD)/checks
	@DDC_SPEF=$(OPEN_SPEF) $(CHECK_RUN) scripts/store_slack.tcl > $(BUILD)/checks/store_slack.log 2>&1; status=$$?; \
	    grep -h "^store_slack: " $(BUILD)/checks/store_slack.log; \
	    if [ $$status -ne 0 ] && ! grep -q "^store_slack: FAIL" $(BUILD)/checks/store_slack.log; then \
	        echo "store_slack: FAIL, the session stopped (exit $$status), see $(BUILD)/checks/store_slack.log"; \
	    fi; exit $$status

# Workload power at SS and TT from one dump of the workload on the final netlist
# The two router sessions read the same dump side by side, because reading it
# takes most of their time, and both read the trim stage's OpenROAD
# extraction. The TT session is compared with the power that the last
# recorded sign-off measured.
POWER_DIR := $(BUILD)/power_ss
POWER_DUMP := $(POWER_DIR)/workload.vcd
SIGNOFF_POWER_MW = $(shell awk -F, '$$1 == "$(DESIGN)" && $$2 == "power_mw" {print $$3}' runs/signoff.csv)

power-ss: $(FINISH_ODB)
	@mkdir -p $(POWER_DIR)
	@DDC_SIM="$(call SIM_NETLIST_WAVE_RUN,$(POWER_DUMP))" tclsh scripts/power_workload.tcl \
	    $(BUILD)/finish/$(DESIGN).v $(POWER_DIR) $(POWER_DUMP)
	@pids=""; for corner in SS TT; do \
	    DDC_CORNER=$$corner DDC_VCD=$(POWER_DUMP) DDC_REPORT=$(POWER_DIR)/power_$$corner.txt DDC_SPEF=$(OPEN_SPEF) \
	        DDC_SIGNOFF_MW=$(SIGNOFF_POWER_MW) $(CHECK_RUN) scripts/power_ss.tcl > $(POWER_DIR)/power_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in SS TT; do \
	    log=$(POWER_DIR)/power_$$corner.log; \
	    grep -h "^power_ss: " $$log; \
	    grep -q "^power_ss: $$corner \(PASS\|FAIL\)" $$log || { status=1; echo "power_ss: $$corner FAIL, the session stopped, see $$log"; }; \
	done; \
	if [ $$status -eq 0 ]; then \
	    paste $(POWER_DIR)/power_SS.figures $(POWER_DIR)/power_TT.figures | awk '$$1 ~ /_total_mw$$/ { \
	        group = $$1; sub(/_total_mw$$/, "", group); if (group == "macro") group = "SRAM (estimate)"; \
	        printf "power_ss: SS/TT %-16s %8.2f / %8.2f mW = %.3f\n", group, $$2, $$4, $$2 / $$4 }'; \
	    echo "power_ss: PASS"; \
	fi; exit $$status

# Workload power at TT by cell group and by unit, with the power outside
# the macros against the target
# POWER_STAGE names the layout: finish by default, or a stage before routing
# (detail_place, cts), whose wires the placement estimates. A stage other
# than finish gets the dump of its own netlist, written from its database;
# the finished layout takes the dump of power-ss, and simulates it only when
# it is missing or older than the layout, and the trim stage's OpenROAD
# extraction.
POWER_STAGE ?= finish
POWER_TARGET_MW := 61.6
POWER_GROUPS_DIR = $(BUILD)/power_groups/$(POWER_STAGE)
POWER_GROUPS_DUMP = $(if $(filter finish,$(POWER_STAGE)),$(POWER_DUMP),$(POWER_GROUPS_DIR)/workload.vcd)
POWER_GROUPS_NETLIST = $(if $(filter finish,$(POWER_STAGE)),,$(POWER_GROUPS_DIR)/$(DESIGN).v)
POWER_GROUPS_LOG = $(POWER_GROUPS_DIR)/power_groups.log
POWER_GROUPS_SPEF = $(if $(filter finish,$(POWER_STAGE)),DDC_SPEF=$(OPEN_SPEF))

.PHONY: power-groups hold-buffers check-measure-scripts

$(POWER_DUMP): $(FINISH_ODB)
	@mkdir -p $(POWER_DIR)
	@DDC_SIM="$(call SIM_NETLIST_WAVE_RUN,$@)" tclsh scripts/power_workload.tcl $(BUILD)/finish/$(DESIGN).v $(POWER_DIR) $@

$(BUILD)/power_groups/%/$(DESIGN).v: $(BUILD)/%/$(DESIGN).odb scripts/stage_netlist.tcl
	@mkdir -p $(@D)
	@DDC_INPUT=$< DDC_OUTPUT=$(abspath $@) $(PNR_RUN) scripts/stage_netlist.tcl > $(@D)/netlist.log 2>&1 \
	    || (tail -20 $(@D)/netlist.log; exit 1)
	@grep -h "^stage_netlist: " $(@D)/netlist.log

$(BUILD)/power_groups/%/workload.vcd: $(BUILD)/power_groups/%/$(DESIGN).v
	@DDC_SIM="$(call SIM_NETLIST_WAVE_RUN,$@)" tclsh scripts/power_workload.tcl $< $(@D)/sim $@

power-groups: $(BUILD)/$(POWER_STAGE)/$(DESIGN).odb $(POWER_GROUPS_NETLIST) $(POWER_GROUPS_DUMP)
	@mkdir -p $(POWER_GROUPS_DIR)
	@DDC_INPUT=$(BUILD)/$(POWER_STAGE)/$(DESIGN).odb DDC_VCD=$(POWER_GROUPS_DUMP) $(POWER_GROUPS_SPEF) \
	    DDC_REPORT=$(abspath $(POWER_GROUPS_DIR))/power_groups.txt DDC_SIGNOFF_MW=$(SIGNOFF_POWER_MW) \
	    DDC_TARGET_MW=$(POWER_TARGET_MW) $(CHECK_RUN) scripts/power_groups.tcl 2>&1 \
	    | tee $(POWER_GROUPS_LOG) | grep --line-buffered "^power_groups: "; status=$${PIPESTATUS[0]}; \
	    grep -q "^power_groups: \(PASS\|FAIL\)" $(POWER_GROUPS_LOG) \
	        || { status=1; echo "power_groups: FAIL, the session stopped, see $(POWER_GROUPS_LOG)"; }; \
	    exit $$status

# Hold buffers by the pins they lead to, on the finished layout or HOLD_STAGE
HOLD_STAGE ?= finish
HOLD_BUFFERS_DIR = $(BUILD)/hold_buffers

hold-buffers: $(BUILD)/$(HOLD_STAGE)/$(DESIGN).odb
	@mkdir -p $(HOLD_BUFFERS_DIR)
	@DDC_INPUT=$(BUILD)/$(HOLD_STAGE)/$(DESIGN).odb DDC_REPORT=$(abspath $(HOLD_BUFFERS_DIR))/hold_buffers_$(HOLD_STAGE).txt \
	    $(CHECK_RUN) scripts/hold_buffers.tcl 2>&1 | tee $(HOLD_BUFFERS_DIR)/hold_buffers_$(HOLD_STAGE).log \
	    | grep --line-buffered "^hold_buffers: "; status=$${PIPESTATUS[0]}; \
	    grep -q "^hold_buffers: \(PASS\|FAIL\)" $(HOLD_BUFFERS_DIR)/hold_buffers_$(HOLD_STAGE).log \
	        || { status=1; echo "hold_buffers: FAIL, the session stopped, see $(HOLD_BUFFERS_DIR)/hold_buffers_$(HOLD_STAGE).log"; }; \
	    exit $$status

# Show that the power group and hold buffer scripts fail on their bad inputs
# Both cases are small layouts of their own, so no stage needs building.
check-measure-scripts:
	@mkdir -p $(BUILD)/checks
	$(call expect_failure,power_groups_stray_cell,DDC_INPUT=tests/cases/stray_hold_cell.def DDC_SDC=tests/cases/late_port_register.sdc DDC_VCD=tests/cases/ports_only.vcd DDC_REPORT=$(abspath $(BUILD))/checks/power_groups_stray_cell.txt $(CHECK_RUN) scripts/power_groups.tcl)
	@grep -q "FAIL, 1 instances match no group, first: hold2 is named as a hold buffer but NAND2x1_ASAP7_75t_R is no buffer" $(BUILD)/checks/power_groups_stray_cell.log \
	    || (echo "check-measure-scripts: power_groups_stray_cell failed for another reason than the stray cell"; exit 1)
	$(call expect_failure,hold_buffers_open,DDC_INPUT=tests/cases/hold_open.def DDC_REPORT=$(abspath $(BUILD))/checks/hold_buffers_open.txt $(CHECK_RUN) scripts/hold_buffers.tcl)
	@grep -q "FAIL, 3 of 5 hold buffers cannot be resolved: 1 open, 1 closing a loop, 0 at pins of no known kind, 1 leading to those; first hold3: its net open_end drives nothing" $(BUILD)/checks/hold_buffers_open.log \
	    || (echo "check-measure-scripts: hold_buffers_open failed for another reason than the open buffer and the loop"; exit 1)

# Worst setup and hold paths of a sign-off run, for the run records
timing-paths:
	@python3 scripts/timing_paths.py $(SIGNOFF_OUT)

# Show that the scan checks fail on their bad inputs
check-scan-scripts: $(FINISH_ODB)
	@mkdir -p $(BUILD)/checks
	$(call expect_failure,scan_shift_swap,DDC_SIM="$(SIM_NETLIST_RUN)" tclsh scripts/scan_shift.tcl $(BUILD)/finish/$(DESIGN).v $(BUILD)/cts/chains.txt $(BUILD)/checks/scan_shift --swap)
	$(call expect_failure,scan_hold_cut,DDC_INPUT=$(FINISH_ODB) DDC_SPEF=$(BUILD)/finish/$(DESIGN).spef DDC_CUT_CLOCK=1 DDC_REPORT=$(BUILD)/checks/scan_hold_cut.txt $(CHECK_RUN) scripts/scan_hold.tcl)
	$(call expect_failure,xcheck_drop_reset,DDC_SIM="$(SIM_RUN)" tclsh scripts/xcheck.tcl $(BUILD)/checks/xcheck --drop-reset reset_mid)
	$(call expect_failure,power_ss_ports_only,DDC_INPUT=$(FINISH_ODB) DDC_SPEF=$(BUILD)/finish/$(DESIGN).spef DDC_VCD=tests/cases/ports_only.vcd DDC_REPORT=$(BUILD)/checks/power_ss_ports_only.txt $(CHECK_RUN) scripts/power_ss.tcl)

clean:
	rm -rf $(BUILD)
