BUILD ?= build
THREADS ?= 4
PDK := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SHELL := /bin/bash

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FUNC_SDC := constraints/sse_func.sdc
SDC_FILES := $(FUNC_SDC) constraints/sse_shift.sdc constraints/sse_interfaces.sdc
COMMON := flow/common.tcl flow/margins.tcl flow/layer_rc.tcl $(SDC_FILES) $(BUILD)/tech/manifest.txt

TECH := $(BUILD)/tech
STAGE_ENV = TECH_DIR=$(abspath $(TECH)) STAGE_DIR=$(abspath $(@D)) SDC=$(abspath $(FUNC_SDC)) THREADS=$(THREADS)
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all tech synth floorplan pdn place ci-flow check-floorplan early clean FORCE

all: views

# A stage that fails after writing its database must not leave it as done.
.DELETE_ON_ERROR:

# CONTENT STAMPS
# A stage runs again only when the content of its inputs changes: each stamp holds a hash of
# them and is rewritten only when that hash differs.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)) | cut -d' ' -f1; echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# TECHNOLOGY
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
KIT_FILES := $(PDK)/sg13g2_stdcell/lef/sg13g2_tech.lef $(PDK)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(PDK)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib) \
	$(foreach sram,$(SRAMS),$(PDK)/sg13g2_sram/lef/$(sram).lef \
		$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(PDK)/sg13g2_sram/lib/$(sram)_$(corner).lib)) \
	$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

tech: $(TECH)/manifest.txt

$(TECH)/inputs.sha256: flow/tech_setup.py $(KIT_FILES) FORCE
	$(call stamp,$(PDK_ROOT) $(FLOW_HOME))

$(TECH)/manifest.txt: $(TECH)/inputs.sha256
	python3 flow/tech_setup.py $(TECH)

# SYNTHESIS
synth: $(BUILD)/synth/sse_top.v

$(BUILD)/synth/inputs.sha256: flow/synth.tcl flow/synth_timing.tcl flow/common.tcl flow/margins.tcl $(RTL_FILES) $(SDC_FILES) $(TECH)/manifest.txt FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: give RTL_FILES or design.json"; exit 1; }
	$(call stamp,$(RTL_FILES))

$(BUILD)/synth/sse_top.v: $(BUILD)/synth/inputs.sha256
	$(STAGE_ENV) RTL_FILES="$(abspath $(RTL_FILES))" yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	@tail -n 4 $(@D)/cells.txt
	$(STAGE_ENV) NETLIST=$(abspath $@) $(OPENROAD) -log $(@D)/synth_timing.log flow/synth_timing.tcl

# FLOORPLAN AND POWER GRID
floorplan: $(BUILD)/floorplan/floorplan.odb

pdn: $(BUILD)/pdn/pdn.odb

$(BUILD)/floorplan/inputs.sha256: flow/floorplan.tcl $(COMMON) $(BUILD)/synth/sse_top.v FORCE
	$(call stamp)

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha256
	$(STAGE_ENV) NETLIST=$(abspath $(BUILD)/synth/sse_top.v) $(OPENROAD) -log $(@D)/floorplan.log flow/floorplan.tcl

$(BUILD)/pdn/inputs.sha256: flow/pdn.tcl $(COMMON) $(BUILD)/floorplan/floorplan.odb FORCE
	$(call stamp)

$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.sha256
	$(STAGE_ENV) INPUT_DB=$(abspath $(BUILD)/floorplan/floorplan.odb) $(OPENROAD) -log $(@D)/pdn.log flow/pdn.tcl

# PLACEMENT
place: $(BUILD)/place/place.odb

$(BUILD)/place/inputs.sha256: flow/place.tcl flow/scan_chains.tcl $(COMMON) $(BUILD)/pdn/pdn.odb FORCE
	$(call stamp)

$(BUILD)/place/place.odb: $(BUILD)/place/inputs.sha256
	$(STAGE_ENV) INPUT_DB=$(abspath $(BUILD)/pdn/pdn.odb) $(OPENROAD) -log $(@D)/place.log flow/place.tcl

# CLOCK TREE
.PHONY: cts global_route route

cts: $(BUILD)/cts/cts.odb

$(BUILD)/cts/inputs.sha256: flow/cts.tcl flow/clock_tree.tcl flow/clock_report.tcl $(COMMON) $(BUILD)/place/place.odb FORCE
	$(call stamp)

$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha256
	$(STAGE_ENV) INPUT_DB=$(abspath $(BUILD)/place/place.odb) $(OPENROAD) -log $(@D)/cts.log flow/cts.tcl

# ROUTING
# The detailed router's result depends on its thread count, so the count is fixed here.
ROUTE_THREADS := 8

global_route: $(BUILD)/global_route/global_route.odb

route: $(BUILD)/route/route.odb

$(BUILD)/global_route/inputs.sha256: flow/route.tcl flow/clock_report.tcl $(COMMON) $(BUILD)/cts/cts.odb FORCE
	$(call stamp)

$(BUILD)/global_route/global_route.odb: $(BUILD)/global_route/inputs.sha256
	$(STAGE_ENV) ROUTE_STEP=global INPUT_DB=$(abspath $(BUILD)/cts/cts.odb) $(OPENROAD) -log $(@D)/global_route.log flow/route.tcl

$(BUILD)/route/inputs.sha256: flow/route.tcl $(COMMON) $(BUILD)/global_route/global_route.odb FORCE
	$(call stamp)

$(BUILD)/route/route.odb: $(BUILD)/route/inputs.sha256
	$(STAGE_ENV) ROUTE_STEP=detailed INPUT_DB=$(abspath $(BUILD)/global_route/global_route.odb) \
		openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit -log $(@D)/route.log flow/route.tcl

# ECO
# The last violations are repaired on the routed database against its extracted parasitics, and
# only the nets that the repair touched are routed again.
.PHONY: eco

eco: $(BUILD)/eco2/eco.odb

$(BUILD)/eco/inputs.sha256: flow/eco.tcl flow/extract.tcl flow/clock_report.tcl $(COMMON) $(BUILD)/route/route.odb FORCE
	$(call stamp)

$(BUILD)/eco/route_fast.spef: $(BUILD)/eco/inputs.sha256
	$(STAGE_ENV) INPUT_DB=$(abspath $(BUILD)/route/route.odb) $(OPENROAD) -log $(@D)/extract.log flow/extract.tcl

$(BUILD)/eco/eco.odb: $(BUILD)/eco/route_fast.spef
	$(STAGE_ENV) INPUT_DB=$(abspath $(BUILD)/route/route.odb) \
		openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit -log $(@D)/eco.log flow/eco.tcl

# A second round starts from the first one's routed result. The first round can only estimate
# the nets that it changes from their global routes, and in R14 one of them came out 0.5 ns
# slower once routed and extracted.
$(BUILD)/eco2/inputs.sha256: flow/eco.tcl flow/eco_trunk_rules.tcl flow/extract.tcl flow/clock_report.tcl $(COMMON) $(BUILD)/eco/eco.odb FORCE
	$(call stamp)

$(BUILD)/eco2/route_fast.spef: $(BUILD)/eco2/inputs.sha256
	$(STAGE_ENV) INPUT_DB=$(abspath $(BUILD)/eco/eco.odb) $(OPENROAD) -log $(@D)/extract.log flow/extract.tcl

$(BUILD)/eco2/eco.odb: $(BUILD)/eco2/route_fast.spef
	$(STAGE_ENV) INPUT_DB=$(abspath $(BUILD)/eco/eco.odb) OUTPUT_DB=$(abspath $(@D)/trunk_rules.odb) \
		$(OPENROAD) -log $(@D)/trunk_rules.log flow/eco_trunk_rules.tcl
	$(STAGE_ENV) INPUT_DB=$(abspath $(@D)/trunk_rules.odb) \
		openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit -log $(@D)/eco.log flow/eco.tcl

# FINISH
.PHONY: finish gds views

finish: $(BUILD)/finish/sse_top.odb

$(BUILD)/finish/inputs.sha256: flow/finish.tcl $(COMMON) $(BUILD)/eco2/eco.odb FORCE
	$(call stamp)

$(BUILD)/finish/sse_top.odb: $(BUILD)/finish/inputs.sha256
	$(STAGE_ENV) INPUT_DB=$(abspath $(BUILD)/eco2/eco.odb) $(OPENROAD) -log $(@D)/finish.log flow/finish.tcl

$(BUILD)/finish/sse_top.def $(BUILD)/finish/sse_top.v: $(BUILD)/finish/sse_top.odb ;

# The chip grid's feed points for the drop analysis, which signoff/sse.power.toml must equal.
$(BUILD)/finish/sse.power.toml: flow/power_sources.py $(BUILD)/finish/sse_top.odb
	openroad -no_init -no_splash -exit -python flow/power_sources.py $(BUILD)/finish/sse_top.odb $@

# GDS
# The cells' layouts and the layer map are the kit's, read in place.
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
KIT_GDS := $(PDK)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(PDK)/sg13g2_sram/gds/$(sram).gds)

gds: $(BUILD)/finish/sse_top.gds

$(BUILD)/finish/gds_inputs.sha256: flow/gds.py $(BUILD)/finish/sse_top.def $(TECH)/manifest.txt \
		$(KIT_GDS) $(KLAYOUT_TECH)/sg13g2.lyt $(KLAYOUT_TECH)/sg13g2.map FORCE
	$(call stamp)

$(BUILD)/finish/sse_top.gds: $(BUILD)/finish/gds_inputs.sha256
	$(PYTHON_EXE) flow/gds.py $(TECH) $(BUILD)/finish/sse_top.def $@

# HAND-OFF VIEWS
# Each Liberty model is written in a session that holds only its own corner and mode.
VIEWS := $(BUILD)/views
FINAL_DB := $(abspath $(BUILD)/finish/sse_top.odb)
VIEW_CORNERS := slow typ fast
VIEW_LIBS := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/sse_top_$(mode)_$(corner).lib))

views: $(BUILD)/finish/sse.power.toml $(VIEWS)/sse_top.lef $(VIEW_LIBS) \
	$(foreach mode,func shift,$(VIEWS)/sse_top_$(mode).sdc) $(VIEWS)/sse_top.v $(VIEWS)/sse_top.gds

$(VIEWS)/inputs.sha256: flow/views.tcl flow/views_liberty.tcl flow/lef_outline.py $(COMMON) $(BUILD)/finish/sse_top.odb FORCE
	$(call stamp)

$(VIEWS)/sse_top.lef: $(VIEWS)/inputs.sha256
	$(STAGE_ENV) VIEW_STEP=abstract INPUT_DB=$(FINAL_DB) $(OPENROAD) -log $(@D)/abstract.log flow/views.tcl

$(VIEWS)/sse_top_fast.spef: $(VIEWS)/inputs.sha256
	$(STAGE_ENV) VIEW_STEP=parasitics INPUT_DB=$(FINAL_DB) $(OPENROAD) -log $(@D)/parasitics.log flow/views.tcl

$(VIEWS)/sse_top_slow.spef $(VIEWS)/sse_top_typ.spef: $(VIEWS)/sse_top_fast.spef ;

$(VIEWS)/sse_top_%.sdc: $(VIEWS)/sse_top_fast.spef
	$(STAGE_ENV) VIEW_STEP=constraints MODE=$* SDC=$(abspath constraints/sse_$*.sdc) INPUT_DB=$(FINAL_DB) \
		$(OPENROAD) -log $(@D)/constraints_$*.log flow/views.tcl

# The stem is MODE_CORNER.
$(VIEW_LIBS): $(VIEWS)/sse_top_%.lib: $(VIEWS)/sse_top_fast.spef
	$(STAGE_ENV) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		SDC=$(abspath constraints/sse_$(word 1,$(subst _, ,$*)).sdc) INPUT_DB=$(FINAL_DB) \
		$(OPENROAD) -log $(@D)/liberty_$*.log flow/views_liberty.tcl

$(VIEWS)/sse_top.v: $(BUILD)/finish/sse_top.v
	cp $< $@

$(VIEWS)/sse_top.gds: $(BUILD)/finish/sse_top.gds
	cp $< $@

# SIGN-OFF
# The sign-off command judges the finished design in both modes, then the project's own checks
# run on it. Every check runs even when one before it fails, and the target fails at the end.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
.PHONY: signoff own-checks
SIGNOFF_ARGS ?=
CHECKPOINTS := $(BUILD)/place/place.odb $(BUILD)/cts/cts.odb $(BUILD)/global_route/global_route.odb \
	$(BUILD)/route/route.odb $(BUILD)/eco/eco.odb $(BUILD)/eco2/eco.odb $(BUILD)/finish/sse_top.odb

signoff: views
	@status=0; \
	signoff run signoff/sse.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

own-checks: views
	@status=0; \
	checks/scan_shift.sh $(BUILD)/finish/sse_top.odb $(BUILD)/scan_shift || status=1; \
	checks/four_state.sh $(BUILD)/four_state || status=1; \
	openroad -no_init -no_splash -exit -python checks/floorplan.py $(BUILD)/finish/sse_top.odb || status=1; \
	$(PYTHON_EXE) checks/topmetal2.py $(BUILD)/finish/sse_top.gds || status=1; \
	openroad -no_init -no_splash -exit -python checks/lef_notch.py $(BUILD)/finish/sse_top.odb $(VIEWS)/sse_top.lef || status=1; \
	for corner in $(VIEW_CORNERS); do \
		python3 checks/liberty_arcs.py $(VIEWS)/sse_top_shift_$$corner.lib 'scan_in[*]' 'scan_out[*]' scan_en || status=1; \
	done; \
	openroad -no_init -no_splash -exit -python checks/cell_use.py $(TECH) $(CHECKPOINTS) || status=1; \
	mkdir -p $(BUILD)/correlation; \
	TECH_DIR=$(abspath $(TECH)) STAGE_DIR=$(abspath $(BUILD)/correlation) SDC=$(abspath $(FUNC_SDC)) \
		INPUT_DB=$(FINAL_DB) openroad -no_init -no_splash -threads $(THREADS) -exit \
		-log $(BUILD)/correlation/layer_rc.log checks/layer_rc.tcl || status=1; \
	python3 checks/layer_rc.py $(BUILD)/correlation || status=1; \
	mkdir -p $(BUILD)/clock_tree; \
	TECH_DIR=$(abspath $(TECH)) STAGE_DIR=$(abspath $(BUILD)/clock_tree) SDC=$(abspath $(FUNC_SDC)) \
		INPUT_DB=$(FINAL_DB) SPEF_DIR=$(abspath $(BUILD)/signoff/sse/parasitics) \
		REPORT_JSON=$(abspath $(BUILD)/signoff/sse/report.json) openroad -no_init -no_splash -threads $(THREADS) -exit \
		-log $(BUILD)/clock_tree/clock_tree.log checks/clock_tree.tcl || status=1; \
	python3 checks/stage_margins.py --build $(BUILD) --report $(BUILD)/signoff/sse/report.json || status=1; \
	openroad -no_init -no_splash -exit -python checks/power_table.py $(BUILD)/signoff/sse/power/instances.tsv \
		$(BUILD)/signoff/sse/layout/final.odb --output $(BUILD)/power_table.rst || status=1; \
	exit $$status

# CI
# OpenSTA only warns about a constraint that matches nothing, so the logs are searched for it.
check-floorplan: $(BUILD)/place/place.odb
	openroad -no_init -no_splash -exit -python checks/floorplan.py $(BUILD)/place/place.odb

early: $(BUILD)/place/place.odb
	signoff run signoff/sse.toml --early $(BUILD)/place/place.odb

ci-flow: place
	@! grep -H -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|no valid objects)' \
		$(BUILD)/floorplan/floorplan.log $(BUILD)/pdn/pdn.log $(BUILD)/place/place.log
	$(MAKE) check-floorplan early

clean:
	rm -rf $(TECH) $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/cts $(BUILD)/global_route $(BUILD)/route \
		$(BUILD)/eco $(BUILD)/eco2 $(BUILD)/finish $(BUILD)/views $(BUILD)/signoff

# MODELS
# The Murphi models run outside CI, with rumur from the distribution.
model:
	model/murphi/run.sh $(BUILD)/model

# CI
# The README names this target as the test command. The sign-off's RTL checks and the flow to
# placement run side by side: one after the other they took 25 minutes (6 and 19).
.PHONY: ci ci-rtl

ci:
	python3 -m pytest -q model/test_model.py
	$(MAKE) -j2 ci-rtl ci-flow

ci-rtl:
	signoff run signoff/sse.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-ci
	checks/four_state.sh $(BUILD)/four_state
	tb/unit/run.sh $(BUILD)/unit

# UNIT BENCHES
.PHONY: unit

unit:
	tb/unit/run.sh $(BUILD)/unit

# LAYOUT PICTURE
picture: $(BUILD)/place/place.odb
	mkdir -p $(BUILD)/picture
	TECH_DIR=$(abspath $(TECH)) INPUT_DB=$(abspath $<) OUTPUT_DEF=$(abspath $(BUILD)/picture/place.def) \
		$(OPENROAD) flow/write_def.tcl
	$(PYTHON_EXE) flow/layout_picture.py $(TECH) $(BUILD)/picture/place.def runs/place.png

# The routed picture colours every standard cell by its top-level unit, with no power grid.
.PHONY: route-picture

route-picture: $(BUILD)/finish/sse_top.odb
	$(OPENROAD) -python flow/unit_picture.py $< runs/route.png

# The clock-tree picture draws each clock net as a star from its driver, coloured by depth below the port.
.PHONY: tree-picture

tree-picture: $(BUILD)/finish/sse_top.odb
	$(OPENROAD) -python flow/tree_picture.py $< runs/clock_tree.png

# FOUR-STATE CHECK
.PHONY: four-state

four-state:
	checks/four_state.sh $(BUILD)/four_state
