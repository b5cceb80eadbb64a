SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all libs ci clean FORCE tool-versions tool-check model-test pictures fourstate scan-sim latency \
        signoff signoff-eco signoff-fast signoff-layouts signoff-layouts-fast eco-src reserve-tile ci-bench-tile ci-bench-top ci-late-change \
        ci-route-tile ci-route-top ci-equiv-tile ci-equiv-top early-tile early-top

include tools/tools.mk
include scripts/sim/sweep.mk

BUILD := build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
PYTHON ?= python3

# RUNS
# Each physical-design run gets 8 threads pinned to its own cores; the tile and the top can run
# side by side.
FLOW_THREADS ?= 8
TILE_CPUS ?= 0-7
TOP_CPUS ?= 7-14
export FLOW_THREADS

# KIT
VT_TAGS := LVT SLVT
libs_of = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call libs_of,SS)
FAST_LIBS := $(call libs_of,FF)
TYPICAL_LIBS := $(call libs_of,TT)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
RAM_NAMES := fakeram_256x128 fakeram_256x64
RAM_LEFS := $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lef/$(ram).lef)
RAM_LIBS := $(foreach ram,$(RAM_NAMES),$(BUILD)/lib/$(ram).lib)
RAM_LIB_PATHS := $(addprefix $(CURDIR)/,$(RAM_LIBS))

# Cells that synthesis and repair leave alone: the kit's weak and odd sizes, the flop without a
# scan twin, and every SLVT cell that holds state or gates a clock.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
            DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
CLOCK_GATE := ICGx1_ASAP7_75t_L

export FLOW_PLATFORM := $(PLATFORM_DIR)
export FLOW_TECH_LEF := $(TECH_LEF)
export FLOW_CELL_LEFS := $(CELL_LEFS)
export FLOW_SLOW_LIBS := $(SLOW_LIBS)
export FLOW_FAST_LIBS := $(FAST_LIBS)
export FLOW_DONT_USE := $(DONT_USE)

# SOURCES
COMMON_RTL := $(sort $(wildcard rtl/common/*.v))
TILE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/tile/*.v))
TOP_RTL := $(TILE_RTL) $(sort $(wildcard rtl/top/*.v))

TILE_PARAMETERS ?=
SYNTH_EFFORT ?= high

TILE_FLOW := $(wildcard flow/lib/*.tcl) $(wildcard flow/mocoa_tile/*.tcl) $(TOOL_HOOKS)
TOP_FLOW := $(wildcard flow/lib/*.tcl) $(wildcard flow/mocoa_fe/*.tcl) flow/extract.tcl $(TOOL_HOOKS)
TILE_CORNERS := slow typical fast
corner_libs = $(call libs_of,$(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT)))

# RELEASED OUTLINE
# Every top keeps release 1.0's outline, tile places and signal pins, the engine's share of the node
# floorplan. They are written from release 1.0's final DEF, which must match its digest: make
# released-outline RELEASED_TOP=<build folder of release 1.0's top, built at fd6d883 or bfbf391>.
RELEASED_OUTLINE := flow/mocoa_fe/released_outline.def
.PHONY: released-outline

released-outline:
	@test -n "$(RELEASED_TOP)" || (echo "released-outline: set RELEASED_TOP"; exit 1)
	@scripts/check_released.sh eco/released_layouts.sha256 release-1.0/mocoa_fe $(RELEASED_TOP)
	$(PYTHON) scripts/write_outline.py --def $(RELEASED_TOP)/6_final.def --components u_tile0 u_tile1 u_tile2 u_tile3 \
	  --source "release 1.0's final top (run 301, commit fd6d883)" --out $(RELEASED_OUTLINE)

# BUILDS
# Three builds share the rules below, which are written once for each level: the base
# revision, its late change (a patch on the base's routed tile, see LATE CHANGE), and the 1.5 GHz
# grade of the base revision. Each build has a tile folder and a top folder, a suffix for its
# targets, its sign-off configurations and their output folders, and the environment that its
# synthesis, layout and timing runs see.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
FAST := $(BUILD)/fast

base.tile := $(BUILD)/mocoa_tile
base.top := $(BUILD)/mocoa_fe
base.suffix :=
base.tile_rtl := $(TILE_RTL)
base.top_rtl := $(TOP_RTL)
base.sources :=
base.tile_config := signoff/mocoa_tile.toml
base.top_config := signoff/mocoa_fe.toml
base.top_limits := signoff/mocoa_fe.limits.toml
base.tile_out := $(BUILD)/signoff/mocoa_tile
base.top_out := $(BUILD)/signoff/mocoa_fe
base.env :=
base.settings :=
base.tile_outline :=
base.top_outline := $(RELEASED_OUTLINE)
base.scan_sim := $(BUILD)/scan_sim
base.top_synthesized := $(base.top)/synth

eco.tile := $(ECO)/mocoa_tile
eco.top := $(ECO)/mocoa_fe
eco.suffix := -eco
eco.tile_rtl := $(addprefix $(ECO_SRC)/,$(TILE_RTL))
eco.top_rtl := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
eco.sources := $(ECO)/stamps/src
eco.tile_config := signoff/mocoa_tile_eco.toml
eco.top_config := signoff/mocoa_fe_eco.toml
eco.top_limits := signoff/mocoa_fe.limits.toml
eco.tile_out := $(BUILD)/signoff/mocoa_tile_eco
eco.top_out := $(BUILD)/signoff/mocoa_fe_eco
eco.env :=
eco.settings :=
eco.scan_sim := $(ECO)/scan_sim
# The late-change top has no synthesis of its own: its RTL is the base's, with the tiles as boxes.
eco.top_synthesized := $(base.top)/synth

# The grade is the base revision at a 666.7 ps clk period. Its tile keeps the base tile's outline
# and pins, read from its floorplan, its top the released outline, and sign-off holds both to the
# base revision's final layouts.
FAST_PERIOD_PS := 666.7
fast.tile := $(FAST)/mocoa_tile
fast.top := $(FAST)/mocoa_fe
fast.suffix := -fast
fast.tile_rtl := $(TILE_RTL)
fast.top_rtl := $(TOP_RTL)
fast.sources :=
fast.tile_config := signoff/mocoa_tile_fast.toml
fast.top_config := signoff/mocoa_fe_fast.toml
fast.top_limits := signoff/mocoa_fe_fast.limits.toml
fast.tile_out := $(BUILD)/signoff/mocoa_tile_fast
fast.top_out := $(BUILD)/signoff/mocoa_fe_fast
fast.env := MOCOA_PERIOD_PS=$(FAST_PERIOD_PS) MOCOA_GRADE=fast
fast.settings := "grade=fast" "period=$(FAST_PERIOD_PS)"
fast.tile_outline := $(base.tile)/2_floorplan.def
fast.top_outline := $(RELEASED_OUTLINE)
fast.top_synthesized := $(fast.top)/synth
fast.tile_frozen := $(base.tile)/6_final.odb
fast.top_frozen := $(base.top)/6_final.odb
fast.scan_sim := $(FAST)/scan_sim

# The plain names that earlier targets and scripts use for the base build.
TILE := $(base.tile)
TOP := $(base.top)
ECO_TILE := $(eco.tile)
ECO_TOP := $(eco.top)
SIGNOFF_TILE_OUT := $(base.tile_out)
SIGNOFF_TOP_OUT := $(base.top_out)
SIGNOFF_TILE_ECO_OUT := $(eco.tile_out)
SIGNOFF_TOP_ECO_OUT := $(eco.top_out)

all: place-tile place-top

# POWER-FREE SRAM VIEWS
libs: $(RAM_LIBS)

$(BUILD)/lib/%.lib: $(LIB_DIR)/%.lib scripts/liberty_without_power.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/liberty_without_power.py $< $@

# TOOL RUNS
# synth_env TOP OUT FILES PARAMETERS BLACKBOXES SDC: a synthesis run's settings.
synth_env = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_PARAMETERS="$(4)" \
  SYNTH_BLACKBOXES="$(5)" SYNTH_SDC=$(6) SYNTH_KEEP_HIERARCHY=1 \
  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(RAM_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(RAM_LEFS)" \
  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_CLOCK_GATE=$(CLOCK_GATE) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(FLOW_THREADS)

# flow_run DESIGN OUT CPUS SCRIPT [MACRO_LEF]: one stage of the layout flow in its own session.
flow_run = FLOW_DESIGN=$(1) FLOW_OUT=$(2) FLOW_BLOCK=$(CURDIR)/flow/$(1) \
  FLOW_MACRO_LEFS="$(RAM_LEFS) $(5)" FLOW_MACRO_LIBS="$(RAM_LIB_PATHS)" \
  FLOW_SDC=$(CURDIR)/constraints/$(1).sdc \
  taskset -c $(3) $(PNR_CMD) -log $(2)/logs/$(notdir $(basename $(4))).log $(CURDIR)/$(4) \
  | { grep -E '^(tile|strips|channels?|lane|pins|[0-9]_[0-9a-z_]+:)'; true; } \
  || (tail -40 $(2)/logs/$(notdir $(basename $(4))).log; exit 1)

# trace_chains DEF OUT MACRO_LEFS BLOCK_CHAINS CPUS LOG: the scan chains as a layout has them.
trace_chains = TRACE_TECH_LEF=$(TECH_LEF) TRACE_CELL_LEFS="$(CELL_LEFS)" TRACE_MACRO_LEFS="$(3)" \
  TRACE_DEF=$(1) $(if $(4),TRACE_BLOCK_CHAINS=$(4)) TRACE_OUT=$(2) \
  taskset -c $(5) openroad -no_splash -exit -threads 4 scripts/trace_chains.tcl > $(6) 2>&1 \
  || (tail -5 $(6); exit 1)

# SIGN-OFF
# SIGNOFF_FLAGS passes options to the whole runs, such as --record after a change that moves
# the recorded figures.
SIGNOFF_FLAGS ?=
SIGNOFF_MODES := func shift
SIGNOFF_CORNERS := SS TT FF

# TILE SYNTHESIS
# tile_synthesis BUILD
define tile_synthesis
.PHONY: synth-tile$($(1).suffix)
synth-tile$($(1).suffix): $($(1).tile)/synth/netlist.v

$($(1).tile)/stamps/synth: FORCE $(RAM_LIBS) $($(1).sources)
	@scripts/hash_inputs.sh $$@ $($(1).tile_rtl) $(RAM_LIBS) tools/synth.tcl constraints/mocoa_tile.sdc \
	  "parameters=$(TILE_PARAMETERS)" "dont_use=$(DONT_USE)" "effort=$(SYNTH_EFFORT)" "hierarchy=kept" $($(1).settings)

$($(1).tile)/synth/netlist.v: $($(1).tile)/stamps/synth
	@mkdir -p $$(@D)
	@echo "synthesis of mocoa_tile$($(1).suffix): $$(@D)/synth.log"
	@$($(1).env) $$(call synth_env,mocoa_tile,$$(@D),$($(1).tile_rtl),$(TILE_PARAMETERS),,constraints/mocoa_tile.sdc) \
	  taskset -c $$(TILE_CPUS) $(SYNTH_CMD) > $$(@D)/synth.log 2>&1 || (tail -30 $$(@D)/synth.log; exit 1)
	@$(PYTHON) scripts/cell_stats.py --netlist $$@ --top mocoa_tile --libs "$(SLOW_LIBS) $(RAM_LIBS)" \
	  $(addprefix --macro-lef ,$(RAM_LEFS)) --figures $$(@D)/figures.txt --max-slvt-pct 35 | tee $$(@D)/cell_stats.txt
endef

# TILE LAYOUT
# tile_layout BUILD: floorplan, scan, placement, tree, global and detailed routing, the ECO
# round and the finish, each stage from the database of the one before. Scan flops go in after
# the floorplan and are stitched after a first placement; the placement starts from that database.
define tile_layout
.PHONY: floorplan-tile$($(1).suffix) place-tile$($(1).suffix) cts-tile$($(1).suffix) route-tile$($(1).suffix) \
        finish-tile$($(1).suffix) abstract-tile$($(1).suffix)
floorplan-tile$($(1).suffix): $($(1).tile)/2_floorplan.odb
place-tile$($(1).suffix): $($(1).tile)/3_place.odb $($(1).tile)/pictures/3_place.png
cts-tile$($(1).suffix): $($(1).tile)/4_cts.odb
route-tile$($(1).suffix): $($(1).tile)/5_3_eco.odb
finish-tile$($(1).suffix): $($(1).tile)/6_final.odb $($(1).tile)/pictures/6_final.png
abstract-tile$($(1).suffix): $($(1).tile)/mocoa_tile.lef

$($(1).tile)/stamps/floorplan: FORCE $($(1).tile)/synth/netlist.v $($(1).tile_outline)
	@scripts/hash_inputs.sh $$@ $($(1).tile)/synth/netlist.v $(TILE_FLOW) flow/floorplan.tcl constraints/mocoa_tile.sdc $(RAM_LIBS) \
	  $($(1).tile_outline) $($(1).settings)

$($(1).tile)/2_floorplan.odb: $($(1).tile)/stamps/floorplan
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@$($(1).env) FLOW_NETLIST=$(CURDIR)/$($(1).tile)/synth/netlist.v FLOW_FIGURES=$(CURDIR)/$($(1).tile)/synth/figures.txt \
	  $(if $($(1).tile_outline),FLOW_OUTLINE_DEF=$(CURDIR)/$($(1).tile_outline)) \
	  $$(call flow_run,mocoa_tile,$(CURDIR)/$$(@D),$$(TILE_CPUS),flow/floorplan.tcl)

$(call tile_stage,$(1),scan,2_floorplan,2_1_scan,flow/scan.tcl)
$(call tile_stage,$(1),place,2_1_scan,3_place,flow/place.tcl,FLOW_PLACE_FROM=2_1_scan)
$(call tile_stage,$(1),cts,3_place,4_cts,flow/cts.tcl)
$(call tile_stage,$(1),grt,4_cts,5_1_grt,flow/global_route.tcl)
$(call tile_stage,$(1),route,5_1_grt,5_2_route,flow/route.tcl)
$(call tile_stage,$(1),eco,5_2_route,5_3_eco,flow/eco.tcl)
$(call tile_stage,$(1),finish,5_3_eco,6_final,flow/finish.tcl)

$($(1).tile)/scan/chains.txt: $($(1).tile)/2_1_scan.odb

# Each stage writes its DEF beside its database.
$($(1).tile)/2_floorplan.def: $($(1).tile)/2_floorplan.odb
$($(1).tile)/6_final.def: $($(1).tile)/6_final.odb

$($(1).tile)/mocoa_tile.lef: $($(1).tile)/3_place.odb flow/abstract.tcl
	@$($(1).env) $$(call flow_run,mocoa_tile,$(CURDIR)/$$(@D),$$(TILE_CPUS),flow/abstract.tcl)
endef

# tile_stage BUILD STAMP FROM TO SCRIPT [SETTINGS]
define tile_stage
$($(1).tile)/stamps/$(2): FORCE $($(1).tile)/$(3).odb
	@scripts/hash_inputs.sh $$@ $($(1).tile)/$(3).odb $(TILE_FLOW) $(5) constraints/mocoa_tile.sdc $($(1).settings)

$($(1).tile)/$(4).odb: $($(1).tile)/stamps/$(2)
	@$($(1).env) $(6) $$(call flow_run,mocoa_tile,$(CURDIR)/$$(@D),$$(TILE_CPUS),$(5))
endef

# TILE HAND-OFF AND CHECKS
# tile_finished BUILD: the hand-off views, pictures, the equivalence proof and the whole sign-off
# of a tile build's final layout. Timing views are written one corner a session, from the
# constraints without port drivers and derates; the abstract and the constraints as sign-off
# reads them come from one more.
define tile_finished
.PHONY: views-tile$($(1).suffix) equiv-tile$($(1).suffix) signoff-tile$($(1).suffix) check-tile$($(1).suffix)
$(1).tile_views := $($(1).tile)/views/mocoa_tile.lef $(foreach corner,$(TILE_CORNERS),$($(1).tile)/views/mocoa_tile_$(corner).lib)
views-tile$($(1).suffix): $$($(1).tile_views)

$($(1).tile)/views/views.sdc: constraints/mocoa_tile.sdc
	@mkdir -p $$(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_timing_derate/d' $$< > $$@

$($(1).tile)/views/mocoa_tile_%.lib: $($(1).tile)/6_final.odb $($(1).tile)/views/views.sdc flow/views.tcl
	@$($(1).env) FLOW_VIEW_CORNER=$$* FLOW_VIEW_LIBS="$$(call corner_libs,$$*)" FLOW_VIEW_SDC=$(CURDIR)/$($(1).tile)/views/views.sdc \
	  $$(call flow_run,mocoa_tile,$(CURDIR)/$($(1).tile),$$(TILE_CPUS),flow/views.tcl)

$($(1).tile)/views/mocoa_tile.lef: $($(1).tile)/6_final.odb flow/views.tcl
	@$($(1).env) FLOW_VIEW_LAYOUT=1 FLOW_VIEW_CORNER=typical FLOW_VIEW_LIBS="$(TYPICAL_LIBS)" \
	  $$(call flow_run,mocoa_tile,$(CURDIR)/$($(1).tile),$$(TILE_CPUS),flow/views.tcl)

$($(1).tile)/pictures/%.png: $($(1).tile)/%.odb flow/picture.tcl
	@$$(call draw_pictures,$($(1).tile),$$*,)

# The finish writes the GDS beside the database.
$($(1).tile)/6_final.gds: $($(1).tile)/6_final.odb

equiv-tile$($(1).suffix): $(call equiv_done,$($(1).tile),6_final)
$(call equiv_tile,$(1),6_final)

signoff-tile$($(1).suffix): $($(1).tile)/6_final.odb $($(1).tile)/synth/netlist.v $($(1).tile)/scan/chains.txt libs \
    $($(1).tile_frozen)
	signoff run $($(1).tile_config) $$(SIGNOFF_FLAGS) $(if $(filter base,$(1)),,--out $($(1).tile_out))

check-tile$($(1).suffix): $($(1).tile)/3_place.odb
	@$$(call check_env,$($(1).tile),mocoa_tile,) openroad -no_splash -exit -threads 4 scripts/check_floorplan.tcl \
	  | tee $($(1).tile)/reports/check_floorplan.txt
	@grep -q ': 0 failed$$$$' $($(1).tile)/reports/check_floorplan.txt
endef

# EQUIVALENCE OF THE TILE
# equiv_tile BUILD STAGE: a layout's netlist against the build's RTL, with scan held off and the
# scan outputs taken off both sides. The checker refuses paths through links and inputs in its
# own folder, so it runs in the real path of the build folder with its inputs one folder below.
equiv_done = $(1)/equivalence/$(2)_logic/passed

define equiv_tile
$(call equiv_done,$($(1).tile),$(2)): $($(1).tile)/$(2).odb $($(1).tile)/synth/netlist.v $($(1).tile_rtl) $(RAM_LIBS) \
    scripts/drop_ports.py
	@rm -rf $$(@D) && mkdir -p $$(@D)/in
	@echo "equivalence of $($(1).tile)/$(2)_logic.v with the RTL: $$(@D)/equivalence.log"
	@$(PYTHON) scripts/drop_ports.py $($(1).tile)/$(2)_logic.v scan_out > $$(@D)/in/netlist.v
	@cp -r $($(1).tile)/synth/stages $$(@D)/in/stages
	@cp $(RAM_LIBS) $$(@D)/in/
	@$(EQUIV_REF_CMD) --top mocoa_tile $(addprefix --lib ,$(SLOW_LIBS)) $$(addprefix --lib $$(@D)/in/,$(notdir $(RAM_LIBS))) \
	  --remove-port scan_out -o $$(@D)/in/reference.v $($(1).tile_rtl) > $$(@D)/reference.log 2>&1 \
	  || (tail -20 $$(@D)/reference.log; exit 1)
	@$(EQUIV_JOB_CMD) mocoa_tile clk "scan_en test_mode" $(SLOW_LIBS) $(addprefix in/,$(notdir $(RAM_LIBS))) \
	  > $$(@D)/in/job.yaml
	@cd $$$$(realpath $$(@D)) && taskset -c $$(TILE_CPUS) $(EQUIV_CMD) in/job.yaml > equivalence.log 2>&1 \
	  || (tail -30 equivalence.log; exit 1)
	@tail -3 $$(@D)/equivalence.log
	@touch $$@
endef
# TOP SYNTHESIS
# top_synthesis BUILD: the top's own logic, with the tile as a box.
define top_synthesis
.PHONY: synth-top$($(1).suffix)
synth-top$($(1).suffix): $($(1).top)/synth/netlist.v

$($(1).top)/stamps/synth: FORCE $(RAM_LIBS) $($(1).sources)
	@scripts/hash_inputs.sh $$@ $($(1).top_rtl) $(RAM_LIBS) tools/synth.tcl constraints/mocoa_fe.sdc \
	  "dont_use=$(DONT_USE)" "effort=$(SYNTH_EFFORT)" "hierarchy=kept" $($(1).settings) $(if $($(1).top_synth),'$($(1).top_synth)')

$($(1).top)/synth/netlist.v: $($(1).top)/stamps/synth
	@mkdir -p $$(@D)
	@echo "synthesis of mocoa_fe$($(1).suffix): $$(@D)/synth.log"
	@$($(1).env) $($(1).top_synth) $$(call synth_env,mocoa_fe,$$(@D),$($(1).top_rtl),,mocoa_tile,constraints/mocoa_fe.sdc) \
	  taskset -c $$(TOP_CPUS) $(SYNTH_CMD) > $$(@D)/synth.log 2>&1 || (tail -30 $$(@D)/synth.log; exit 1)
	@$(PYTHON) scripts/cell_stats.py --netlist $$@ --top mocoa_fe --libs "$(SLOW_LIBS) $(RAM_LIBS)" \
	  $(addprefix --macro-lef ,$(RAM_LEFS)) --block mocoa_tile --figures $$(@D)/figures.txt \
	  --max-slvt-pct 35 | tee $$(@D)/cell_stats.txt
endef

# TOP LAYOUT
# top_layout BUILD: the top's stages, as the tile's, built on the build's tile hand-off views:
# its abstract, and a timing view for each corner that the flow loads.
define top_layout
.PHONY: floorplan-top$($(1).suffix) place-top$($(1).suffix) cts-top$($(1).suffix) route-top$($(1).suffix)
floorplan-top$($(1).suffix): $($(1).top)/2_floorplan.odb
place-top$($(1).suffix): $($(1).top)/3_place.odb $($(1).top)/pictures/3_place.png
cts-top$($(1).suffix): $($(1).top)/4_cts.odb
route-top$($(1).suffix): $($(1).top)/5_3_eco.odb

$($(1).top)/stamps/floorplan: FORCE $($(1).top)/synth/netlist.v $$($(1).tile_views) $($(1).top_outline)
	@scripts/hash_inputs.sh $$@ $($(1).top)/synth/netlist.v $(TOP_FLOW) $$($(1).tile_views) flow/floorplan.tcl \
	  constraints/mocoa_fe.sdc $(RAM_LIBS) $($(1).top_outline) $($(1).settings)

$($(1).top)/2_floorplan.odb: $($(1).top)/stamps/floorplan
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@FLOW_NETLIST=$(CURDIR)/$($(1).top)/synth/netlist.v FLOW_FIGURES=$(CURDIR)/$($(1).top)/synth/figures.txt \
	  $(if $($(1).top_outline),FLOW_OUTLINE_DEF=$(CURDIR)/$($(1).top_outline)) \
	  $$(call top_run,$(1),flow/floorplan.tcl)

$(call top_stage,$(1),scan,2_floorplan,2_1_scan,flow/scan.tcl)
$(call top_stage,$(1),place,2_1_scan,3_place,flow/place.tcl,FLOW_PLACE_FROM=2_1_scan)
$(call top_stage,$(1),cts,3_place,4_cts,flow/cts.tcl)
$(call top_stage,$(1),grt,4_cts,5_1_grt,flow/global_route.tcl)
$(call top_stage,$(1),route,5_1_grt,5_2_route,flow/route.tcl)
$(call top_stage,$(1),eco,5_2_route,5_3_eco,flow/eco.tcl)

# Each stage writes its DEF beside its database.
$($(1).top)/2_floorplan.def: $($(1).top)/2_floorplan.odb

endef

# top_run BUILD SCRIPT: a stage of the top, with the build's tile views.
top_run = $($(1).env) FLOW_SLOW_BLOCK_LIBS=$(CURDIR)/$($(1).tile)/views/mocoa_tile_slow.lib \
  FLOW_FAST_BLOCK_LIBS=$(CURDIR)/$($(1).tile)/views/mocoa_tile_fast.lib \
  $(call flow_run,mocoa_fe,$(CURDIR)/$($(1).top),$(TOP_CPUS),$(2),$(CURDIR)/$($(1).tile)/views/mocoa_tile.lef)

# top_stage BUILD STAMP FROM TO SCRIPT [SETTINGS]
define top_stage
$($(1).top)/stamps/$(2): FORCE $($(1).top)/$(3).odb
	@scripts/hash_inputs.sh $$@ $($(1).top)/$(3).odb $(TOP_FLOW) $$($(1).tile_views) $(5) constraints/mocoa_fe.sdc $($(1).settings)

$($(1).top)/$(4).odb: $($(1).top)/stamps/$(2)
	@$(6) $$(call top_run,$(1),$(5))
endef

# TOP FINISH, HAND-OFF AND CHECKS
# top_finish BUILD: the finish with the build's tile GDS, its scan chains and pictures.
define top_finish
.PHONY: finish-top$($(1).suffix)
finish-top$($(1).suffix): $($(1).top)/6_final.odb $($(1).top)/scan/chains.txt

$($(1).top)/stamps/finish: FORCE $($(1).top)/5_3_eco.odb $$($(1).tile_views) $($(1).tile)/6_final.odb
	@scripts/hash_inputs.sh $$@ $($(1).top)/5_3_eco.odb $(TOP_FLOW) $$($(1).tile_views) $($(1).tile)/6_final.gds \
	  flow/finish.tcl constraints/mocoa_fe.sdc $($(1).settings)

$($(1).top)/6_final.def: $($(1).top)/6_final.odb

$($(1).top)/6_final.odb: $($(1).top)/stamps/finish $($(1).tile)/6_final.gds
	@FLOW_TILE_GDS=$(CURDIR)/$($(1).tile)/6_final.gds $$(call top_run,$(1),flow/finish.tcl)

$(call top_chains,$(1))
endef

# top_chains BUILD: the scan chains as the build's final layout has them (the tiles' taken from
# the tile's own chain file), and its pictures.
define top_chains
$($(1).top)/scan/chains.txt: $($(1).top)/6_final.odb $($(1).tile)/scan/chains.txt scripts/trace_chains.tcl
	@mkdir -p $$(@D)
	@$$(call trace_chains,$($(1).top)/6_final.def,$$@,$(RAM_LEFS) $(CURDIR)/$($(1).tile)/views/mocoa_tile.lef,$($(1).tile)/scan/chains.txt,$$(TOP_CPUS),$($(1).top)/logs/trace_chains.log)
	@echo "scan chains of mocoa_fe$($(1).suffix): $$@, $$$$(wc -l < $$@) chains"

$($(1).top)/pictures/%.png: $($(1).top)/%.odb flow/picture.tcl
	$$(call draw_pictures,$($(1).top),$$*,$(CURDIR)/$($(1).tile)/views/mocoa_tile.lef)
endef

# top_finished BUILD: the hand-off views, the equivalence proof, the whole sign-off, and the
# checks that sign-off does not make. The top's sign-off needs the tile's passing run on the same
# GDS, so the tile goes first. Flat timing and the clock slew read both levels' final netlists
# and parasitics as sign-off extracted them, in every mode at every corner.
define top_finished
.PHONY: views-top$($(1).suffix) equiv-top$($(1).suffix) signoff-top$($(1).suffix) \
        flat-timing-top$($(1).suffix) clock-slew-top$($(1).suffix) reset-reach-top$($(1).suffix) drop-top$($(1).suffix) \
        scan-sim$($(1).suffix)
$(1).top_views := $($(1).top)/views/mocoa_fe.lef $(foreach corner,$(TILE_CORNERS),$($(1).top)/views/mocoa_fe_$(corner).lib)
views-top$($(1).suffix): $$($(1).top_views)

$($(1).top)/views/views.sdc: constraints/mocoa_fe.sdc
	@mkdir -p $$(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_timing_derate/d' $$< > $$@

$($(1).top)/views/mocoa_fe_%.lib: $($(1).top)/6_final.odb $($(1).top)/views/views.sdc flow/views.tcl $$($(1).tile_views)
	@$($(1).env) FLOW_VIEW_CORNER=$$* FLOW_VIEW_LIBS="$$(call corner_libs,$$*) $(CURDIR)/$($(1).tile)/views/mocoa_tile_$$*.lib" \
	  FLOW_VIEW_SDC=$(CURDIR)/$($(1).top)/views/views.sdc \
	  $$(call flow_run,mocoa_fe,$(CURDIR)/$($(1).top),$$(TOP_CPUS),flow/views.tcl,$(CURDIR)/$($(1).tile)/views/mocoa_tile.lef)

$($(1).top)/views/mocoa_fe.lef: $($(1).top)/6_final.odb flow/views.tcl $$($(1).tile_views)
	@$($(1).env) FLOW_VIEW_LAYOUT=1 FLOW_VIEW_CORNER=typical \
	  FLOW_VIEW_LIBS="$(TYPICAL_LIBS) $(CURDIR)/$($(1).tile)/views/mocoa_tile_typical.lib" \
	  $$(call flow_run,mocoa_fe,$(CURDIR)/$($(1).top),$$(TOP_CPUS),flow/views.tcl,$(CURDIR)/$($(1).tile)/views/mocoa_tile.lef)

equiv-top$($(1).suffix): $(call equiv_done,$($(1).top),6_final)
$(call equiv_top,$(1),6_final)

signoff-top$($(1).suffix): $($(1).top)/6_final.odb $($(1).top_synthesized)/netlist.v $($(1).top)/scan/chains.txt libs \
    $($(1).top_frozen)
	signoff run $($(1).top_config) $$(SIGNOFF_FLAGS) --out $($(1).top_out)

flat-timing-top$($(1).suffix): $(foreach mode,$(SIGNOFF_MODES),$(foreach corner,$(SIGNOFF_CORNERS),$($(1).top)/flat/timing_$(mode)_$(corner).txt))
	@head -qn1 $$^

clock-slew-top$($(1).suffix): $(foreach mode,$(SIGNOFF_MODES),$(foreach corner,$(SIGNOFF_CORNERS),$($(1).top)/flat/clock_slew_$(mode)_$(corner).txt))
	@cat $$^

$($(1).top)/flat/timing_%.txt: scripts/flat_timing.tcl scripts/flat_design.tcl $($(1).top_out)/report.json $($(1).tile_out)/report.json
	@mkdir -p $$(@D)
	@$($(1).env) $$(call flat_env,$(1),$$(word 1,$$(subst _, ,$$*)),$$(word 2,$$(subst _, ,$$*)),$$(@:.txt=.rpt)) \
	  taskset -c $$(TOP_CPUS) $(PNR_CMD) $(CURDIR)/scripts/flat_timing.tcl > $$(@D)/timing_$$*.log 2>&1 \
	  || (tail -5 $$(@D)/timing_$$*.log; echo "report kept in $$(@:.txt=.rpt)"; exit 1)
	@cp $$(@:.txt=.rpt) $$@

$($(1).top)/flat/clock_slew_%.txt: scripts/clock_slew.tcl scripts/flat_design.tcl $($(1).top_out)/report.json $($(1).tile_out)/report.json
	@mkdir -p $$(@D)
	@$($(1).env) $$(call flat_env,$(1),$$(word 1,$$(subst _, ,$$*)),$$(word 2,$$(subst _, ,$$*)),$$(@:.txt=.rpt)) \
	  taskset -c $$(TOP_CPUS) sta -no_splash -exit scripts/clock_slew.tcl > $$(@D)/clock_slew_$$*.log 2>&1 \
	  || (tail -5 $$(@D)/clock_slew_$$*.log; echo "report kept in $$(@:.txt=.rpt)"; exit 1)
	@cp $$(@:.txt=.rpt) $$@

reset-reach-top$($(1).suffix): $($(1).top)/checks/reset_reach.txt $($(1).top)/checks/reset_reach_free.txt
drop-top$($(1).suffix): $($(1).top)/checks/drop/drop.txt $($(1).top)/checks/drop_one_pad/drop.txt

$($(1).top)/checks/reset_reach.txt: scripts/reset_reach.py $($(1).top_out)/report.json
	@mkdir -p $$(@D)
	$$(call reset_reach,$(1)) --hold test_mode=0 scan_en=0 --report $$@

# With test_mode free the bypass is live, so the ring port's registers must show as reached.
$($(1).top)/checks/reset_reach_free.txt: scripts/reset_reach.py $($(1).top_out)/report.json
	@mkdir -p $$(@D)
	@status=0; $$(call reset_reach,$(1)) --hold scan_en=0 --report $$@.new || status=$$$$?; \
	  if [ $$$$status -ne 1 ]; then echo "reset reach with test_mode free: exit $$$$status, not 1"; exit 1; fi
	@mv $$@.new $$@
	@echo "reset reach with test_mode free fails, as it must: $$$$(tail -1 $$@)"

$($(1).top)/checks/drop/drop.txt: scripts/drop_spread.py scripts/drop_spread.tcl scripts/split_block_pins.py \
    $($(1).top_config) signoff/mocoa_fe.power.toml $($(1).top_out)/report.json $($(1).tile_out)/report.json
	taskset -c $$(TOP_CPUS) $$(call drop_spread,$(1)) --out $$(@D)

# Fed at one pad per rail in a corner of the die, the grid must be over the limit.
$($(1).top)/checks/drop_one_pad/drop.txt: scripts/drop_spread.py scripts/drop_spread.tcl scripts/split_block_pins.py \
    $($(1).top_config) signoff/mocoa_fe.power.toml $($(1).top_out)/report.json $($(1).tile_out)/report.json
	@status=0; taskset -c $$(TOP_CPUS) $$(call drop_spread,$(1)) --kinds spread --nets VDD --sources-limit 5 --out $$(@D).new \
	  || status=$$$$?; if [ $$$$status -ne 1 ]; then echo "drop at one pad: exit $$$$status, not 1"; exit 1; fi
	@rm -rf $$(@D) && mv $$(@D).new $$(@D)
	@echo "drop fed at one pad fails, as it must: $$$$(tail -2 $$@ | head -1)"

scan-sim$($(1).suffix): $($(1).tile)/6_final.odb $($(1).top)/6_final.odb $($(1).tile)/scan/chains.txt $($(1).top)/scan/chains.txt
	$(PYTHON) scripts/sim/scan_shift.py --top mocoa_tile --netlist $($(1).tile)/6_final_logic.v \
	  --chains $($(1).tile)/scan/chains.txt $$(scan_models) --out $($(1).scan_sim)/mocoa_tile
	$(PYTHON) scripts/sim/scan_shift.py --top mocoa_fe --netlist $($(1).top)/6_final_logic.v \
	  --chains $($(1).top)/scan/chains.txt $$(scan_models) --block mocoa_tile --block-netlist $($(1).tile)/6_final_logic.v \
	  --block-chains $($(1).tile)/scan/chains.txt --block-chain-base 0 8 16 24 --out $($(1).scan_sim)/mocoa_fe
endef

# EQUIVALENCE OF THE TOP
# equiv_top BUILD STAGE: as the tile's, with the tiles as boxes.
define equiv_top
$(call equiv_done,$($(1).top),$(2)): $($(1).top)/$(2).odb $($(1).top_synthesized)/netlist.v $($(1).top_rtl) $(RAM_LIBS) \
    scripts/drop_ports.py
	@rm -rf $$(@D) && mkdir -p $$(@D)/in
	@echo "equivalence of $($(1).top)/$(2)_logic.v with the RTL: $$(@D)/equivalence.log"
	@$(PYTHON) scripts/drop_ports.py $($(1).top)/$(2)_logic.v scan_out > $$(@D)/in/netlist.v
	@cp -r $($(1).top_synthesized)/stages $$(@D)/in/stages
	@cp $(RAM_LIBS) $$(@D)/in/
	@$(EQUIV_REF_CMD) --top mocoa_fe --blackbox mocoa_tile \
	  $(addprefix --lib ,$(SLOW_LIBS)) $$(addprefix --lib $$(@D)/in/,$(notdir $(RAM_LIBS))) \
	  --remove-port scan_out -o $$(@D)/in/reference.v $($(1).top_rtl) > $$(@D)/reference.log 2>&1 \
	  || (tail -20 $$(@D)/reference.log; exit 1)
	@$(EQUIV_JOB_CMD) mocoa_fe "clk ring_clk" "scan_en test_mode" $(SLOW_LIBS) \
	  $(addprefix in/,$(notdir $(RAM_LIBS))) > $$(@D)/in/job.yaml
	@cd $$$$(realpath $$(@D)) && taskset -c $$(TOP_CPUS) $(EQUIV_CMD) in/job.yaml > equivalence.log 2>&1 \
	  || (tail -30 equivalence.log; exit 1)
	@tail -3 $$(@D)/equivalence.log
	@touch $$@
endef

# OWN CHECKS OF THE TOP
# They stand in where sign-off's crossing search and drop solver can't serve the top (see
# signoff/pending): the raw resets' reach by the cells' own functions, and the static drop with
# each tile's current spread over its supply pins. Each also runs on a bad input, which must fail.
reset_reach = $(PYTHON) scripts/reset_reach.py --netlist $($(1).top_out)/layout/final.v --top mocoa_fe \
  --libs $(SLOW_LIBS) $(RAM_LIBS) $($(1).tile)/views/mocoa_tile_slow.lib --source rst_n ring_rst_n \
  --allow 'u_rst_sync.stage*' 'u_port_rst_sync.stage*' 'u_ring_rst_sync.stage*'
drop_spread = $(PYTHON) scripts/drop_spread.py --config $($(1).top_config) --limits $($(1).top_limits) \
  --power $($(1).top_out)/power/instances.tsv --block-report $($(1).tile_out)/report.json \
  --block mocoa_tile --block-lef $($(1).tile)/views/mocoa_tile.lef --def $($(1).top_out)/layout/final.def \
  --tech-lef $(TECH_LEF) --lefs $(CELL_LEFS) $(RAM_LEFS) --platform $(PLATFORM_DIR) --volts 0.7 --pitch 5.4
flat_env = FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_TOP=mocoa_fe FLAT_OUT=$(CURDIR)/$(4) \
  FLAT_LIBS="$(call libs_of,$(3)) $(RAM_LIB_PATHS)" FLAT_SDC=$(CURDIR)/constraints/mocoa_fe.sdc \
  FLAT_TOP_NETLIST=$($(1).top_out)/layout/final.v FLAT_TOP_SPEF=$($(1).top_out)/parasitics/$(3).spef \
  FLAT_BLOCK_NETLIST=$($(1).tile_out)/layout/final.v FLAT_BLOCK_SPEF=$($(1).tile_out)/parasitics/$(3).spef \
  FLAT_BLOCK_INSTANCES="u_tile0 u_tile1 u_tile2 u_tile3"
scan_models = --libs "$(SLOW_LIBS)" --models models/fakeram_256x128.v models/fakeram_256x64.v

# PICTURES AND FLOORPLAN CHECKS
# draw_pictures FOLDER STAGE [MACRO_LEF]: the layout and the placement congestion (RUDY) map of
# one stage, from its DEF.
draw_pictures = mkdir -p $(1)/pictures $(1)/logs && echo "pictures: $(1)/pictures/$(2)*.png" && \
  FLOW_DEF=$(CURDIR)/$(1)/$(2).def FLOW_PICTURES=$(CURDIR)/$(1)/pictures/$(2) FLOW_MACRO_LEFS="$(RAM_LEFS) $(3)" \
  $(PICTURE_CMD) $(CURDIR)/flow/picture.tcl > $(1)/logs/picture_$(2).log 2>&1 \
  || (tail -20 $(1)/logs/picture_$(2).log; exit 1)

# check_env FOLDER DESIGN [MACRO_LEF]
check_env = CHECK_DESIGN=$(2) CHECK_DEF=$(CURDIR)/$(1)/3_place.def CHECK_FIGURES=$(CURDIR)/$(1)/synth/figures.txt \
  FLOW_MACRO_LEFS="$(RAM_LEFS) $(3)"

define top_floorplan_check
check-top$($(1).suffix): $($(1).top)/3_place.odb
	@$$(call check_env,$($(1).top),mocoa_fe,$(CURDIR)/$($(1).tile)/views/mocoa_tile.lef) openroad -no_splash -exit -threads 4 \
	  scripts/check_floorplan.tcl | tee $($(1).top)/reports/check_floorplan.txt
	@grep -q ': 0 failed$$$$' $($(1).top)/reports/check_floorplan.txt
endef
# THE BUILDS' RULES
# slvt_share BUILD: the SLVT share of each level's final netlist, held to 35% of the cells.
define slvt_share
.PHONY: slvt-share$($(1).suffix)
slvt-share$($(1).suffix): $($(1).tile)/6_final.odb $($(1).top)/6_final.odb
	@mkdir -p $($(1).tile)/checks $($(1).top)/checks
	$(PYTHON) scripts/cell_stats.py --netlist $($(1).tile)/6_final_logic.v --top mocoa_tile --libs "$(SLOW_LIBS) $(RAM_LIBS)" \
	  $(addprefix --macro-lef ,$(RAM_LEFS)) --max-slvt-pct 35 | tee $($(1).tile)/checks/slvt_share.txt
	$(PYTHON) scripts/cell_stats.py --netlist $($(1).top)/6_final_logic.v --top mocoa_fe --libs "$(SLOW_LIBS) $(RAM_LIBS)" \
	  $(addprefix --macro-lef ,$(RAM_LEFS)) --block mocoa_tile --max-slvt-pct 35 | tee $($(1).top)/checks/slvt_share.txt
endef

# breakdown BUILD: each level's final instances by kind (scripts/instance_breakdown.tcl).
define breakdown
.PHONY: breakdown$($(1).suffix)
breakdown$($(1).suffix): $($(1).tile)/checks/breakdown.txt $($(1).top)/checks/breakdown.txt

$($(1).tile)/checks/breakdown.txt: $($(1).tile)/6_final.odb $($(1).tile)/synth/netlist.v scripts/instance_breakdown.tcl
	@mkdir -p $$(@D)
	@BREAKDOWN_TECH_LEF=$(TECH_LEF) BREAKDOWN_CELL_LEFS="$(CELL_LEFS)" BREAKDOWN_MACRO_LEFS="$(RAM_LEFS)" \
	  BREAKDOWN_DEF=$($(1).tile)/6_final.def BREAKDOWN_SYNTH=$($(1).tile)/synth/netlist.v BREAKDOWN_OUT=$$@ \
	  openroad -no_splash -exit -threads 2 scripts/instance_breakdown.tcl > $$(@D)/breakdown.log 2>&1 \
	  || (tail -5 $$(@D)/breakdown.log; exit 1)
	@cat $$@

$($(1).top)/checks/breakdown.txt: $($(1).top)/6_final.odb $($(1).top)/synth/netlist.v scripts/instance_breakdown.tcl
	@mkdir -p $$(@D)
	@BREAKDOWN_TECH_LEF=$(TECH_LEF) BREAKDOWN_CELL_LEFS="$(CELL_LEFS)" \
	  BREAKDOWN_MACRO_LEFS="$(RAM_LEFS) $($(1).tile)/views/mocoa_tile.lef" \
	  BREAKDOWN_DEF=$($(1).top)/6_final.def BREAKDOWN_SYNTH=$($(1).top)/synth/netlist.v BREAKDOWN_OUT=$$@ \
	  openroad -no_splash -exit -threads 2 scripts/instance_breakdown.tcl > $$(@D)/breakdown.log 2>&1 \
	  || (tail -5 $$(@D)/breakdown.log; exit 1)
	@cat $$@
endef

$(eval $(call tile_synthesis,base))
$(eval $(call tile_layout,base))
$(eval $(call tile_finished,base))
$(eval $(call top_synthesis,base))
$(eval $(call top_layout,base))
$(eval $(call top_finish,base))
$(eval $(call top_finished,base))
$(eval $(call top_floorplan_check,base))
$(eval $(call equiv_tile,base,5_3_eco))
$(eval $(call equiv_top,base,5_3_eco))

$(eval $(call tile_synthesis,eco))
$(eval $(call tile_finished,eco))
$(eval $(call top_finish,eco))
$(eval $(call top_finished,eco))

$(eval $(call tile_synthesis,fast))
$(eval $(call tile_layout,fast))
$(eval $(call tile_finished,fast))
$(eval $(call top_synthesis,fast))
$(eval $(call top_layout,fast))
$(eval $(call top_finish,fast))
$(eval $(call top_finished,fast))
$(eval $(call top_floorplan_check,fast))
$(eval $(call slvt_share,base))
$(eval $(call slvt_share,eco))
$(eval $(call slvt_share,fast))
$(eval $(call breakdown,base))
$(eval $(call breakdown,fast))

# Drawn on request: make pictures DESIGN=mocoa_tile STAGE=5_1_grt (base build).
pictures:
	@$(call draw_pictures,$(BUILD)/$(DESIGN),$(STAGE),$(if $(filter mocoa_fe,$(DESIGN)),$(CURDIR)/$(base.tile)/views/mocoa_tile.lef))

# SIGN-OFF OF THE BASE REVISION AND THE LATE CHANGE
# The tile's run is followed by the paths that the late change lengthens: each group of them must
# keep 60 ps of setup slack at SS on the final layout. The own checks, the proofs of the final
# netlists and the SLVT share of each final netlist follow the sign-off runs, and the seed sweep of
# both benches runs beside them.
reserve-tile: $(TILE)/6_final.odb
	@grep 'worst setup slack' $(TILE)/reports/6_final_reserve.txt
	@awk '/worst setup slack/ { if ($$(NF-3) + 0 < 60.0) short = 1 } END { exit short }' $(TILE)/reports/6_final_reserve.txt

signoff:
	$(call beside_sweep,signoff-layouts)

signoff-layouts: signoff-tile reserve-tile signoff-top views-tile views-top
	@$(MAKE) --no-print-directory flat-timing-top clock-slew-top reset-reach-top drop-top \
	  check-tile check-top fourstate latency scan-sim equiv-top slvt-share breakdown
	@$(MAKE) --no-print-directory signoff-eco

# beside_sweep TARGET: the seed sweep on its own cores beside TARGET; both must pass. The sweep
# takes about an hour, so it does not wait for the layouts.
beside_sweep = @mkdir -p $(BUILD)/logs; \
  $(MAKE) --no-print-directory seed-sweep > $(BUILD)/logs/seed_sweep.log 2>&1 & sweep=$$!; \
  $(MAKE) --no-print-directory $(1); layouts=$$?; wait $$sweep; swept=$$?; \
  tail -3 $(BUILD)/logs/seed_sweep.log; echo "$(1) exit $$layouts, seed sweep exit $$swept"; \
  [ $$layouts -eq 0 ] && [ $$swept -eq 0 ]

# LATE CHANGE
# The late-change revision is the base tile's routed database with a patch applied by script.
# Its RTL, model and tests are the base's with eco/rtl.patch and eco/tests.patch applied to a
# copy in build/eco/src; the base files and their build stay as they are. The revision's top is
# the base top's routed database, finished again with the changed tile's views and GDS.
ECO_PATCHES := eco/rtl.patch eco/tests.patch
ECO_COPIED := rtl model models tb tests
.PHONY: late-change-tile finish-top-eco ci-configs-fast early-tile-fast

eco-src: $(ECO)/stamps/src

$(ECO)/stamps/src: FORCE
	@scripts/hash_inputs.sh $@.inputs $(ECO_PATCHES) $$(git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f | sort)
	@if ! cmp -s $@.inputs $@; then \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r $(ECO_COPIED) $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done && \
	  mv $@.inputs $@ && echo "late-change sources: $(ECO_SRC)"; \
	else rm $@.inputs; fi

$(eco.tile_rtl) $(eco.top_rtl): $(ECO)/stamps/src

# The patch on the signed-off routed tile, written as a tile build folder's 6_final.
late-change-tile: $(ECO_TILE)/6_final.odb $(ECO_TILE)/scan/chains.txt

$(ECO_TILE)/stamps/late: FORCE $(TILE)/6_final.odb
	@scripts/hash_inputs.sh $@ $(TILE)/6_final.odb $(TILE_FLOW) flow/late_change.tcl constraints/mocoa_tile.sdc

$(ECO_TILE)/6_final.odb: $(ECO_TILE)/stamps/late
	@mkdir -p $(@D)/logs $(@D)/reports
	@FLOW_ECO_BASE=$(CURDIR)/$(TILE)/6_final.odb $(call flow_run,mocoa_tile,$(CURDIR)/$(@D),$(TILE_CPUS),flow/late_change.tcl)

$(ECO_TILE)/scan/chains.txt: $(ECO_TILE)/6_final.odb scripts/trace_chains.tcl
	@mkdir -p $(@D)
	@$(call trace_chains,$(ECO_TILE)/6_final.def,$@,$(RAM_LEFS),,$(TILE_CPUS),$(ECO_TILE)/logs/trace_chains.log)
	@echo "scan chains of the late-change tile: $@, $$(wc -l < $@) chains"

# The revision's top: the base top's routed database, filled and streamed again with the
# changed tile's GDS and timed with its views.
finish-top-eco: $(ECO_TOP)/6_final.odb $(ECO_TOP)/scan/chains.txt

$(ECO_TOP)/5_3_eco.odb: $(TOP)/5_3_eco.odb flow/export_def.tcl
	@mkdir -p $(@D)/logs $(@D)/reports
	cp $< $@
	@FLOW_EXPORT_ODB=$(CURDIR)/$@ FLOW_EXPORT_DEF=$(CURDIR)/$(@:.odb=.def) \
	  taskset -c $(TOP_CPUS) $(PNR_CMD) -log $(@D)/logs/export_def.log $(CURDIR)/flow/export_def.tcl > /dev/null \
	  || (tail -5 $(@D)/logs/export_def.log; exit 1)

# The revision's sign-off, hand-off views, the proof of the patched tile against the changed RTL,
# and every own check of the base on the revision's layouts and sign-off results.
signoff-eco: signoff-tile-eco signoff-top-eco views-tile-eco views-top-eco equiv-tile-eco equiv-top-eco
	@$(MAKE) --no-print-directory flat-timing-top-eco clock-slew-top-eco reset-reach-top-eco drop-top-eco scan-sim-eco \
	  slvt-share-eco
	@$(MAKE) --no-print-directory fourstate latency FOURSTATE_RTL=$(ECO_SRC) FOURSTATE_SUFFIX=_eco LATENCY_RTL=$(ECO_SRC) \
	  FOURSTATE_PLUSARGS="+revision=1 +cases=$(ECO_SRC)/tests/cases/revision1" LATENCY_SUFFIX=_eco \
	  LATENCY_PLUSARGS="+revision=1 +cases=$(ECO_SRC)/tests/cases/revision1"

# SIGN-OFF OF THE 1.5 GHZ GRADE
# Both levels of the grade to GDS, their whole sign-off runs, hand-off views and proofs of the
# final netlists, and every own check on the grade. The RTL is the base revision's, so the
# four-state simulation, the latency check and the seed sweep (at both clock periods) are the base's.
signoff-fast:
	$(call beside_sweep,signoff-layouts-fast)

signoff-layouts-fast: signoff-tile-fast signoff-top-fast views-tile-fast views-top-fast equiv-tile-fast equiv-top-fast
	@$(MAKE) --no-print-directory flat-timing-top-fast clock-slew-top-fast reset-reach-top-fast drop-top-fast \
	  check-tile-fast check-top-fast slvt-share-fast breakdown-fast scan-sim-fast fourstate latency

# VERIFICATION SCRIPTS
# Checks that sign-off does not make: the four-state simulation from X (FOURSTATE_RTL may name a
# folder that holds a copy of rtl/) and the six-cycle force-word latency. The scan shift
# simulation is a build's own check above.
fourstate:
	$(FOURSTATE_CMD) $(FOURSTATE_RTL)

latency:
	scripts/sim/latency.sh $(LATENCY_RTL)

# CI
# Two chains run side by side, each in its own order and each on past a failed part (make -k):
# the model tests, benches and a short seed sweep, and the base revision's layouts to detailed
# routing with both proofs, followed by the grade's tile to placement. Each writes its own
# log, and CI fails if any part of either failed.
CI_CHECKS := tool-check model-test ci-bench-tile ci-bench-top ci-late-change ci-configs-fast seed-sweep-short
CI_FLOWS := place-tile place-top early-tile early-top check-tile check-top route-tile ci-route-tile ci-equiv-tile \
            route-top ci-route-top ci-equiv-top place-tile-fast early-tile-fast
ci:
	@mkdir -p $(BUILD)/ci
	@$(MAKE) --no-print-directory -j1 -k $(CI_CHECKS) > $(BUILD)/ci/checks.log 2>&1 & checks=$$!; \
	  $(MAKE) --no-print-directory -j1 -k $(CI_FLOWS) > $(BUILD)/ci/flows.log 2>&1; flows=$$?; \
	  wait $$checks; checks=$$?; cat $(BUILD)/ci/checks.log $(BUILD)/ci/flows.log; \
	  echo "CI: checks exit $$checks, layouts exit $$flows"; [ $$checks -eq 0 ] && [ $$flows -eq 0 ]

# The grade's sign-off configurations must read.
ci-configs-fast:
	signoff validate signoff/mocoa_tile_fast.toml
	signoff validate signoff/mocoa_fe_fast.toml

early-tile-fast: $(fast.tile)/3_place.odb
	signoff run signoff/mocoa_tile_fast.toml --early $(fast.tile)/3_place.def --out $(BUILD)/signoff/mocoa_tile_fast.early

model-test:
	$(PYTHON) -m unittest discover -s model

ci-bench-tile: libs
	signoff run signoff/mocoa_tile.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/mocoa_tile.bench

ci-bench-top: libs
	signoff run signoff/mocoa_fe.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/mocoa_fe.bench

# The late-change patches must apply, and the patched model, cases and tile bench must pass.
ci-late-change: eco-src libs
	cd $(ECO_SRC)/model && $(PYTHON) -m unittest discover -s .
	signoff run signoff/mocoa_tile_eco.toml --only design,bench -j 6 --out $(BUILD)/signoff/mocoa_tile_eco.bench

# The routed tile against what CI holds it to, on the last database that CI builds.
ci-route-tile: $(TILE)/5_3_eco.odb
	@FLOW_MACRO_LEFS="$(RAM_LEFS)" FLOW_MACRO_LIBS="$(RAM_LIB_PATHS)" CHECK_DESIGN=mocoa_tile \
	  CHECK_DEF=$(CURDIR)/$(TILE)/5_3_eco.def CHECK_SPEF=$(CURDIR)/$(TILE)/5_3_eco.spef \
	  CHECK_SDC=$(CURDIR)/constraints/mocoa_tile.sdc CHECK_DRC_REPORT=$(CURDIR)/$(TILE)/reports/5_3_eco_drc.rpt \
	  CHECK_PENDING=$(CURDIR)/signoff/pending \
	  taskset -c $(TILE_CPUS) openroad -no_splash -exit -threads $(FLOW_THREADS) scripts/check_route.tcl \
	  | grep -E '^(pass|FAIL|      |route check)' | tee $(TILE)/reports/check_route.txt
	@grep -q ': 0 failed$$' $(TILE)/reports/check_route.txt

ci-equiv-tile: $(call equiv_done,$(TILE),5_3_eco)

# The routed top against the same rules, timed with the tile's views at each corner, in the
# functional mode as sign-off reads it: the flow's own timing bounds scan_en by a setting that the
# constraints lack. Shift is left to sign-off, since OpenSTA passes no clock through a clock gate
# whose test enable is held at 1.
ci-route-top: $(TOP)/5_3_eco.odb
	@CHECK_MODE=func FLOW_MACRO_LEFS="$(RAM_LEFS) $(CURDIR)/$(TILE)/views/mocoa_tile.lef" FLOW_MACRO_LIBS="$(RAM_LIB_PATHS)" \
	  CHECK_DESIGN=mocoa_fe FLOW_SLOW_LIBS="$(SLOW_LIBS) $(CURDIR)/$(TILE)/views/mocoa_tile_slow.lib" \
	  FLOW_FAST_LIBS="$(FAST_LIBS) $(CURDIR)/$(TILE)/views/mocoa_tile_fast.lib" \
	  CHECK_DEF=$(CURDIR)/$(TOP)/5_3_eco.def CHECK_SPEF=$(CURDIR)/$(TOP)/5_3_eco.spef \
	  CHECK_SDC=$(CURDIR)/constraints/mocoa_fe.sdc CHECK_DRC_REPORT=$(CURDIR)/$(TOP)/reports/5_3_eco_drc.rpt \
	  CHECK_PENDING=$(CURDIR)/signoff/pending \
	  taskset -c $(TOP_CPUS) openroad -no_splash -exit -threads $(FLOW_THREADS) scripts/check_route.tcl \
	  | grep -E '^(pass|FAIL|      |route check)' | tee $(TOP)/reports/check_route.txt
	@grep -q ': 0 failed$$' $(TOP)/reports/check_route.txt

ci-equiv-top: $(call equiv_done,$(TOP),5_3_eco)

early-tile: $(TILE)/3_place.odb
	signoff run signoff/mocoa_tile.toml --early $(TILE)/3_place.def

early-top: $(TOP)/3_place.odb
	signoff run signoff/mocoa_fe.toml --early $(TOP)/3_place.def

tool-versions:
	@$(TOOL_VERSIONS)

tool-check:
	@$(TOOL_CHECK)

clean:
	rm -rf $(TILE) $(TOP) $(ECO) $(FAST) $(BUILD)/lib

FORCE:
