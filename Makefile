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

$(BUILD)/cts/inputs.sha256: flow/cts.tcl flow/clock_report.tcl $(COMMON) $(BUILD)/place/place.odb FORCE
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
$(BUILD)/eco2/inputs.sha256: flow/eco.tcl flow/extract.tcl flow/clock_report.tcl $(COMMON) $(BUILD)/eco/eco.odb FORCE
	$(call stamp)

$(BUILD)/eco2/route_fast.spef: $(BUILD)/eco2/inputs.sha256
	$(STAGE_ENV) INPUT_DB=$(abspath $(BUILD)/eco/eco.odb) $(OPENROAD) -log $(@D)/extract.log flow/extract.tcl

$(BUILD)/eco2/eco.odb: $(BUILD)/eco2/route_fast.spef
	$(STAGE_ENV) INPUT_DB=$(abspath $(BUILD)/eco/eco.odb) \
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

# FUNCTIONAL ECO (RELEASE 1.2)
# Release 1.1's database is the start, and its RTL, bench and scripts stay as they are. The
# patch in eco/ is applied to a copy of the RTL and bench, the copy is synthesized, and the
# changed registers' fan-in cones are taken into the finished database.
ECO := $(BUILD)/eco1
ECO_PATCH := eco/sse_eco1.patch
ECO_SOURCES := $(RTL_FILES) $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"]))' 2>/dev/null) \
	$(wildcard tb/unit/*.sv) design.json
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO)/design.json"))["files"]))')
STD_LIB_TYP := $(PDK)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: eco1-source eco1-synth eco1 eco1-views eco1-gds

eco1-source: $(ECO)/design.json

$(ECO)/source.sha256: $(ECO_PATCH) $(ECO_SOURCES) FORCE
	$(call stamp)

# The copy's design file names the patched files where they lie, relative to the project.
$(ECO)/design.json: $(ECO)/source.sha256
	rm -rf $(ECO)/source
	mkdir -p $(ECO)/source
	cp -r rtl tb design.json $(ECO)/source/
	patch -s -p1 -d $(ECO)/source < $(ECO_PATCH)
	python3 -c 'import json, sys; d = json.load(open("$(ECO)/source/design.json")); \
		d["files"] = ["$(ECO)/source/" + f for f in d["files"]]; \
		d["bench"]["files"] = ["$(ECO)/source/" + f for f in d["bench"]["files"]]; \
		json.dump(d, open("$@", "w"), indent=2)'

eco1-synth: $(ECO)/synth/sse_top.v

$(ECO)/synth/inputs.sha256: flow/synth.tcl flow/synth_timing.tcl flow/common.tcl flow/margins.tcl $(ECO)/design.json \
		$(SDC_FILES) $(TECH)/manifest.txt FORCE
	$(call stamp,$(ECO_RTL))

$(ECO)/synth/sse_top.v: $(ECO)/synth/inputs.sha256
	$(STAGE_ENV) RTL_FILES="$(abspath $(ECO_RTL))" yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	@tail -n 4 $(@D)/cells.txt
	$(STAGE_ENV) NETLIST=$(abspath $@) $(OPENROAD) -log $(@D)/synth_timing.log flow/synth_timing.tcl

# The patch is made in a Python session of odb: new cells and nets, rewired register pins, clock
# leaves, chain links and the removal of dead cells and of fillers round the new cells.
$(ECO)/patch/inputs.sha256: flow/eco_patch.py $(ECO)/synth/sse_top.v $(BUILD)/finish/sse_top.odb $(STD_LIB_TYP) FORCE
	$(call stamp)

$(ECO)/patch/patched.odb: $(ECO)/patch/inputs.sha256
	openroad -no_init -no_splash -exit -python flow/eco_patch.py $(BUILD)/finish/sse_top.odb \
		$(STD_LIB_TYP) $(ECO)/synth/sse_top.v $(@D) > $(@D)/patch.log 2>&1 || { tail -n 20 $(@D)/patch.log; exit 1; }
	@grep '^ECO patch' $(@D)/patch.log

$(ECO)/patch/patch.json: $(ECO)/patch/patched.odb ;

eco1: $(ECO)/timing/eco.odb

$(ECO)/eco/inputs.sha256: flow/eco_functional.tcl flow/clock_report.tcl $(COMMON) $(ECO)/patch/patched.odb FORCE
	$(call stamp)

# Repair and routing, then the antenna rounds in a session of their own.
$(ECO)/eco/eco.odb: $(ECO)/eco/inputs.sha256
	$(STAGE_ENV) ECO_STEP=route INPUT_DB=$(abspath $(ECO)/patch/patched.odb) PATCH_DIR=$(abspath $(ECO)/patch) \
		openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit -log $(@D)/eco.log flow/eco_functional.tcl
	$(STAGE_ENV) ECO_STEP=antenna INPUT_DB=$(abspath $(@D)/routed.odb) PATCH_DIR=$(abspath $(ECO)/patch) \
		openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit -log $(@D)/antenna.log flow/eco_functional.tcl

$(ECO)/patch/sse_eco1.frozen.toml: $(ECO)/patch/patched.odb ;

# A second round on the routed ECO, extracted, with only the ECO's cells free, then its own
# antenna rounds.
$(ECO)/timing/inputs.sha256: flow/eco_functional.tcl flow/extract.tcl flow/clock_report.tcl $(COMMON) $(ECO)/eco/eco.odb FORCE
	$(call stamp)

$(ECO)/timing/route_fast.spef: $(ECO)/timing/inputs.sha256
	$(STAGE_ENV) INPUT_DB=$(abspath $(ECO)/eco/eco.odb) $(OPENROAD) -log $(@D)/extract.log flow/extract.tcl

$(ECO)/timing/route_slow.spef: $(ECO)/timing/route_fast.spef ;

$(ECO)/timing/eco.odb: $(ECO)/timing/route_fast.spef
	$(STAGE_ENV) ECO_STEP=timing INPUT_DB=$(abspath $(ECO)/eco/eco.odb) PATCH_DIR=$(abspath $(ECO)/patch) \
		CELLS_FILE=$(abspath $(ECO)/eco/patched_cells.txt) \
		openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit -log $(@D)/timing.log flow/eco_functional.tcl
	$(STAGE_ENV) ECO_STEP=antenna INPUT_DB=$(abspath $(@D)/timed.odb) PATCH_DIR=$(abspath $(ECO)/patch) \
		openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit -log $(@D)/antenna.log flow/eco_functional.tcl

$(ECO)/finish/inputs.sha256: flow/finish.tcl $(COMMON) $(ECO)/timing/eco.odb FORCE
	$(call stamp)

$(ECO)/finish/sse_top.odb: $(ECO)/finish/inputs.sha256
	$(STAGE_ENV) INPUT_DB=$(abspath $(ECO)/timing/eco.odb) $(OPENROAD) -log $(@D)/finish.log flow/finish.tcl

$(ECO)/finish/sse_top.def $(ECO)/finish/sse_top.v: $(ECO)/finish/sse_top.odb ;

$(ECO)/finish/sse.power.toml: flow/power_sources.py $(ECO)/finish/sse_top.odb
	openroad -no_init -no_splash -exit -python flow/power_sources.py $(ECO)/finish/sse_top.odb $@

eco1-gds: $(ECO)/finish/sse_top.gds

$(ECO)/finish/gds_inputs.sha256: flow/gds.py $(ECO)/finish/sse_top.def $(TECH)/manifest.txt \
		$(KIT_GDS) $(KLAYOUT_TECH)/sg13g2.lyt $(KLAYOUT_TECH)/sg13g2.map FORCE
	$(call stamp)

$(ECO)/finish/sse_top.gds: $(ECO)/finish/gds_inputs.sha256
	$(PYTHON_EXE) flow/gds.py $(TECH) $(ECO)/finish/sse_top.def $@

# Hand-off views of release 1.2
ECO_VIEWS := $(ECO)/views
ECO_DB := $(abspath $(ECO)/finish/sse_top.odb)
ECO_VIEW_LIBS := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/sse_top_$(mode)_$(corner).lib))

eco1-views: $(ECO)/finish/sse.power.toml $(ECO_VIEWS)/sse_top.lef $(ECO_VIEW_LIBS) \
	$(foreach mode,func shift,$(ECO_VIEWS)/sse_top_$(mode).sdc) $(ECO_VIEWS)/sse_top.v $(ECO_VIEWS)/sse_top.gds

$(ECO_VIEWS)/inputs.sha256: flow/views.tcl flow/views_liberty.tcl flow/lef_outline.py $(COMMON) $(ECO)/finish/sse_top.odb FORCE
	$(call stamp)

$(ECO_VIEWS)/sse_top.lef: $(ECO_VIEWS)/inputs.sha256
	$(STAGE_ENV) VIEW_STEP=abstract INPUT_DB=$(ECO_DB) $(OPENROAD) -log $(@D)/abstract.log flow/views.tcl

$(ECO_VIEWS)/sse_top_fast.spef: $(ECO_VIEWS)/inputs.sha256
	$(STAGE_ENV) VIEW_STEP=parasitics INPUT_DB=$(ECO_DB) $(OPENROAD) -log $(@D)/parasitics.log flow/views.tcl

$(ECO_VIEWS)/sse_top_slow.spef $(ECO_VIEWS)/sse_top_typ.spef: $(ECO_VIEWS)/sse_top_fast.spef ;

$(ECO_VIEWS)/sse_top_%.sdc: $(ECO_VIEWS)/sse_top_fast.spef
	$(STAGE_ENV) VIEW_STEP=constraints MODE=$* SDC=$(abspath constraints/sse_$*.sdc) INPUT_DB=$(ECO_DB) \
		$(OPENROAD) -log $(@D)/constraints_$*.log flow/views.tcl

$(ECO_VIEW_LIBS): $(ECO_VIEWS)/sse_top_%.lib: $(ECO_VIEWS)/sse_top_fast.spef
	$(STAGE_ENV) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		SDC=$(abspath constraints/sse_$(word 1,$(subst _, ,$*)).sdc) INPUT_DB=$(ECO_DB) \
		$(OPENROAD) -log $(@D)/liberty_$*.log flow/views_liberty.tcl

$(ECO_VIEWS)/sse_top.v: $(ECO)/finish/sse_top.v
	cp $< $@

$(ECO_VIEWS)/sse_top.gds: $(ECO)/finish/sse_top.gds
	cp $< $@

# SIGN-OFF
# The sign-off command judges the finished design in both modes, then the project's own checks
# run on it. Every check runs even when one before it fails, and the target fails at the end.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
.PHONY: signoff own-checks
SIGNOFF_ARGS ?=
CHECKPOINTS := $(BUILD)/place/place.odb $(BUILD)/cts/cts.odb $(BUILD)/global_route/global_route.odb \
	$(BUILD)/route/route.odb $(BUILD)/eco/eco.odb $(BUILD)/eco2/eco.odb $(BUILD)/finish/sse_top.odb

# Release 1.1 and the ECO on it are judged side by side, each by its own configuration, and
# release 1.1's sign-off starts while the ECO is still being built.
.PHONY: signoff-sse signoff-eco1 own-checks-eco1

signoff:
	$(MAKE) -j2 signoff-sse signoff-eco1

signoff-sse: views
	@status=0; \
	signoff run signoff/sse.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

signoff-eco1: eco1-views
	@status=0; \
	signoff run signoff/sse_eco1.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks-eco1 || status=1; \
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
	python3 checks/stage_margins.py --build $(BUILD) --report $(BUILD)/signoff/sse/report.json || status=1; \
	exit $$status

# The ECO has no placement, tree or global-route stage of its own, so the stage margins are
# release 1.1's. The four-state simulation runs on the patched RTL.
ECO_CHECKPOINTS := $(ECO)/patch/patched.odb $(ECO)/eco/eco.odb $(ECO)/timing/eco.odb $(ECO)/finish/sse_top.odb

own-checks-eco1: eco1-views
	@status=0; \
	checks/scan_shift.sh $(ECO)/finish/sse_top.odb $(ECO)/scan_shift || status=1; \
	DESIGN_JSON=$(ECO)/design.json checks/four_state.sh $(ECO)/four_state || status=1; \
	openroad -no_init -no_splash -exit -python checks/floorplan.py $(ECO)/finish/sse_top.odb || status=1; \
	$(PYTHON_EXE) checks/topmetal2.py $(ECO)/finish/sse_top.gds || status=1; \
	openroad -no_init -no_splash -exit -python checks/lef_notch.py $(ECO)/finish/sse_top.odb $(ECO_VIEWS)/sse_top.lef || status=1; \
	for corner in $(VIEW_CORNERS); do \
		python3 checks/liberty_arcs.py $(ECO_VIEWS)/sse_top_shift_$$corner.lib 'scan_in[*]' 'scan_out[*]' scan_en || status=1; \
	done; \
	openroad -no_init -no_splash -exit -python checks/cell_use.py $(TECH) $(ECO_CHECKPOINTS) || status=1; \
	mkdir -p $(ECO)/correlation; \
	TECH_DIR=$(abspath $(TECH)) STAGE_DIR=$(abspath $(ECO)/correlation) SDC=$(abspath $(FUNC_SDC)) \
		INPUT_DB=$(ECO_DB) openroad -no_init -no_splash -threads $(THREADS) -exit \
		-log $(ECO)/correlation/layer_rc.log checks/layer_rc.tcl || status=1; \
	python3 checks/layer_rc.py $(ECO)/correlation || status=1; \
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
		$(BUILD)/eco $(BUILD)/eco2 $(BUILD)/finish $(BUILD)/views $(BUILD)/signoff $(ECO)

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

ci-rtl: eco1-source
	signoff run signoff/sse.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-ci
	signoff run signoff/sse_eco1.toml --only lock,design,bench,mutants --out $(BUILD)/signoff-ci-eco1
	checks/four_state.sh $(BUILD)/four_state

# LAYOUT PICTURE
picture: $(BUILD)/place/place.odb
	mkdir -p $(BUILD)/picture
	TECH_DIR=$(abspath $(TECH)) INPUT_DB=$(abspath $<) OUTPUT_DEF=$(abspath $(BUILD)/picture/place.def) \
		$(OPENROAD) flow/write_def.tcl
	$(PYTHON_EXE) flow/layout_picture.py $(TECH) $(BUILD)/picture/place.def runs/place.png

# The routed picture, of the latest release, colours every standard cell by its top-level unit,
# with no power grid.
.PHONY: route-picture

route-picture: $(ECO)/finish/sse_top.odb
	$(OPENROAD) -python flow/unit_picture.py $< runs/route.png

# FOUR-STATE CHECK
.PHONY: four-state

four-state:
	checks/four_state.sh $(BUILD)/four_state
