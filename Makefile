SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: cts-tile route-tile finish-tile views-tile equiv-tile signoff-tile reserve-tile ci-route-tile ci-equiv-tile
.PHONY: cts-top route-top finish-top views-top equiv-top signoff-top ci-route-top ci-equiv-top flat-timing-top clock-slew-top signoff \
        reset-reach-top drop-top
.PHONY: all ci-bench-tile ci-bench-top ci-late-change tool-versions pictures synth-tile floorplan-tile place-tile abstract-tile check-tile \
        synth-top floorplan-top place-top check-top libs early-tile early-top ci clean FORCE

include tools/tools.mk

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

TILE := $(BUILD)/mocoa_tile
TOP := $(BUILD)/mocoa_fe

all: place-tile place-top

# POWER-FREE SRAM VIEWS
libs: $(RAM_LIBS)

$(BUILD)/lib/%.lib: $(LIB_DIR)/%.lib scripts/liberty_without_power.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/liberty_without_power.py $< $@

# SYNTHESIS
synth_env = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_PARAMETERS="$(4)" \
  SYNTH_BLACKBOXES="$(5)" SYNTH_SDC=$(6) SYNTH_KEEP_HIERARCHY=$(7) \
  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(RAM_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(RAM_LEFS)" \
  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_CLOCK_GATE=$(CLOCK_GATE) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(FLOW_THREADS)

synth-tile: $(TILE)/synth/netlist.v

$(TILE)/stamps/synth: FORCE $(RAM_LIBS)
	@scripts/hash_inputs.sh $@ $(TILE_RTL) $(RAM_LIBS) tools/synth.tcl constraints/mocoa_tile.sdc \
	  "parameters=$(TILE_PARAMETERS)" "dont_use=$(DONT_USE)" "effort=$(SYNTH_EFFORT)" "hierarchy=kept"

$(TILE)/synth/netlist.v: $(TILE)/stamps/synth
	@mkdir -p $(@D)
	@echo "synthesis of mocoa_tile: $(@D)/synth.log"
	@$(call synth_env,mocoa_tile,$(@D),$(TILE_RTL),$(TILE_PARAMETERS),,constraints/mocoa_tile.sdc,1) \
	  taskset -c $(TILE_CPUS) $(SYNTH_CMD) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	@$(PYTHON) scripts/cell_stats.py --netlist $@ --top mocoa_tile --libs "$(SLOW_LIBS) $(RAM_LIBS)" \
	  $(addprefix --macro-lef ,$(RAM_LEFS)) --figures $(@D)/figures.txt --max-slvt-pct 35 | tee $(@D)/cell_stats.txt

synth-top: $(TOP)/synth/netlist.v

$(TOP)/stamps/synth: FORCE $(RAM_LIBS)
	@scripts/hash_inputs.sh $@ $(TOP_RTL) $(RAM_LIBS) tools/synth.tcl constraints/mocoa_fe.sdc \
	  "dont_use=$(DONT_USE)" "effort=$(SYNTH_EFFORT)" "hierarchy=kept"

$(TOP)/synth/netlist.v: $(TOP)/stamps/synth
	@mkdir -p $(@D)
	@echo "synthesis of mocoa_fe: $(@D)/synth.log"
	@$(call synth_env,mocoa_fe,$(@D),$(TOP_RTL),,mocoa_tile,constraints/mocoa_fe.sdc,1) \
	  taskset -c $(TOP_CPUS) $(SYNTH_CMD) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	@$(PYTHON) scripts/cell_stats.py --netlist $@ --top mocoa_fe --libs "$(SLOW_LIBS) $(RAM_LIBS)" \
	  $(addprefix --macro-lef ,$(RAM_LEFS)) --block mocoa_tile --figures $(@D)/figures.txt \
	  --max-slvt-pct 35 | tee $(@D)/cell_stats.txt

# LAYOUT STAGES
# flow_run DESIGN OUT CPUS SCRIPT: one stage of the layout flow in its own session.
flow_run = FLOW_DESIGN=$(1) FLOW_OUT=$(2) FLOW_BLOCK=$(CURDIR)/flow/$(1) \
  FLOW_MACRO_LEFS="$(RAM_LEFS) $(5)" FLOW_MACRO_LIBS="$(RAM_LIB_PATHS)" \
  FLOW_SDC=$(CURDIR)/constraints/$(1).sdc \
  taskset -c $(3) $(PNR_CMD) -log $(2)/logs/$(notdir $(basename $(4))).log $(CURDIR)/$(4) \
  | { grep -E '^(tile|strips|channels?|lane|[0-9]_[0-9a-z_]+:)'; true; } \
  || (tail -40 $(2)/logs/$(notdir $(basename $(4))).log; exit 1)

TILE_FLOW := $(wildcard flow/lib/*.tcl) $(wildcard flow/mocoa_tile/*.tcl) $(TOOL_HOOKS)
TOP_FLOW := $(wildcard flow/lib/*.tcl) $(wildcard flow/mocoa_fe/*.tcl) $(TOOL_HOOKS)

floorplan-tile: $(TILE)/2_floorplan.odb
place-tile: $(TILE)/3_place.odb $(TILE)/pictures/3_place.png
cts-tile: $(TILE)/4_cts.odb
route-tile: $(TILE)/5_3_eco.odb
finish-tile: $(TILE)/6_final.odb $(TILE)/pictures/6_final.png
abstract-tile: $(TILE)/mocoa_tile.lef

$(TILE)/stamps/floorplan: FORCE $(TILE)/synth/netlist.v
	@scripts/hash_inputs.sh $@ $(TILE)/synth/netlist.v $(TILE_FLOW) flow/floorplan.tcl constraints/mocoa_tile.sdc $(RAM_LIBS)

$(TILE)/2_floorplan.odb: $(TILE)/stamps/floorplan
	@mkdir -p $(@D)/logs $(@D)/reports
	@FLOW_NETLIST=$(CURDIR)/$(TILE)/synth/netlist.v FLOW_FIGURES=$(CURDIR)/$(TILE)/synth/figures.txt $(call flow_run,mocoa_tile,$(CURDIR)/$(@D),$(TILE_CPUS),flow/floorplan.tcl)

# Scan flops go in after the floorplan and are stitched after a first placement; the tile's
# placement starts from that database.
$(TILE)/stamps/scan: FORCE $(TILE)/2_floorplan.odb
	@scripts/hash_inputs.sh $@ $(TILE)/2_floorplan.odb $(TILE_FLOW) flow/scan.tcl constraints/mocoa_tile.sdc

$(TILE)/2_1_scan.odb: $(TILE)/stamps/scan
	@$(call flow_run,mocoa_tile,$(CURDIR)/$(@D),$(TILE_CPUS),flow/scan.tcl)

$(TILE)/stamps/place: FORCE $(TILE)/2_1_scan.odb
	@scripts/hash_inputs.sh $@ $(TILE)/2_1_scan.odb $(TILE_FLOW) flow/place.tcl constraints/mocoa_tile.sdc

$(TILE)/3_place.odb: $(TILE)/stamps/place
	@FLOW_PLACE_FROM=2_1_scan $(call flow_run,mocoa_tile,$(CURDIR)/$(@D),$(TILE_CPUS),flow/place.tcl)

# TILE BACK END
# Each stage starts from the database of the one before and keeps its own.
$(TILE)/stamps/cts: FORCE $(TILE)/3_place.odb
	@scripts/hash_inputs.sh $@ $(TILE)/3_place.odb $(TILE_FLOW) flow/cts.tcl constraints/mocoa_tile.sdc

$(TILE)/4_cts.odb: $(TILE)/stamps/cts
	@$(call flow_run,mocoa_tile,$(CURDIR)/$(@D),$(TILE_CPUS),flow/cts.tcl)

$(TILE)/stamps/grt: FORCE $(TILE)/4_cts.odb
	@scripts/hash_inputs.sh $@ $(TILE)/4_cts.odb $(TILE_FLOW) flow/global_route.tcl constraints/mocoa_tile.sdc

$(TILE)/5_1_grt.odb: $(TILE)/stamps/grt
	@$(call flow_run,mocoa_tile,$(CURDIR)/$(@D),$(TILE_CPUS),flow/global_route.tcl)

$(TILE)/stamps/route: FORCE $(TILE)/5_1_grt.odb
	@scripts/hash_inputs.sh $@ $(TILE)/5_1_grt.odb $(TILE_FLOW) flow/route.tcl constraints/mocoa_tile.sdc

$(TILE)/5_2_route.odb: $(TILE)/stamps/route
	@$(call flow_run,mocoa_tile,$(CURDIR)/$(@D),$(TILE_CPUS),flow/route.tcl)

$(TILE)/stamps/eco: FORCE $(TILE)/5_2_route.odb
	@scripts/hash_inputs.sh $@ $(TILE)/5_2_route.odb $(TILE_FLOW) flow/eco.tcl constraints/mocoa_tile.sdc

$(TILE)/5_3_eco.odb: $(TILE)/stamps/eco
	@$(call flow_run,mocoa_tile,$(CURDIR)/$(@D),$(TILE_CPUS),flow/eco.tcl)

$(TILE)/stamps/finish: FORCE $(TILE)/5_3_eco.odb
	@scripts/hash_inputs.sh $@ $(TILE)/5_3_eco.odb $(TILE_FLOW) flow/finish.tcl constraints/mocoa_tile.sdc

$(TILE)/6_final.odb: $(TILE)/stamps/finish
	@$(call flow_run,mocoa_tile,$(CURDIR)/$(@D),$(TILE_CPUS),flow/finish.tcl)

# HAND-OFF VIEWS OF THE TILE
# Timing views are written one corner a session, from the constraints without port drivers
# and derates; the abstract and the constraints as sign-off reads them come from one more.
TILE_CORNERS := slow typical fast
corner_libs = $(call libs_of,$(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT)))
TILE_VIEWS := $(TILE)/views/mocoa_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE)/views/mocoa_tile_$(corner).lib)
views-tile: $(TILE_VIEWS)

$(TILE)/views/views.sdc: constraints/mocoa_tile.sdc
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_timing_derate/d' $< > $@

$(TILE)/views/mocoa_tile_%.lib: $(TILE)/6_final.odb $(TILE)/views/views.sdc flow/views.tcl
	@FLOW_VIEW_CORNER=$* FLOW_VIEW_LIBS="$(call corner_libs,$*)" FLOW_VIEW_SDC=$(CURDIR)/$(TILE)/views/views.sdc \
	  $(call flow_run,mocoa_tile,$(CURDIR)/$(TILE),$(TILE_CPUS),flow/views.tcl)

$(TILE)/views/mocoa_tile.lef: $(TILE)/6_final.odb flow/views.tcl
	@FLOW_VIEW_LAYOUT=1 FLOW_VIEW_CORNER=typical FLOW_VIEW_LIBS="$(TYPICAL_LIBS)" \
	  $(call flow_run,mocoa_tile,$(CURDIR)/$(TILE),$(TILE_CPUS),flow/views.tcl)

# SIGN-OFF OF THE TILE
# SIGNOFF_FLAGS passes options to the four whole runs, such as --record after a change that moves
# the recorded figures.
SIGNOFF_FLAGS ?=

# The whole sign-off run, then the paths that the late change will lengthen: each group of them
# must keep 60 ps of setup slack at SS on the final layout.
signoff-tile: $(TILE)/6_final.odb libs
	signoff run signoff/mocoa_tile.toml $(SIGNOFF_FLAGS)
	@$(MAKE) --no-print-directory reserve-tile

reserve-tile: $(TILE)/6_final.odb
	@grep 'worst setup slack' $(TILE)/reports/6_final_reserve.txt
	@awk '/worst setup slack/ { if ($$(NF-3) + 0 < 60.0) short = 1 } END { exit short }' $(TILE)/reports/6_final_reserve.txt

# EQUIVALENCE OF THE TILE
# The last netlist against the RTL, with scan held off and the scan outputs taken off both sides.
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# path of the build folder with its inputs one folder below.
EQUIV_TILE_NETLIST ?= $(TILE)/6_final_logic.v
EQUIV_TILE_STAGES ?= $(TILE)/synth/stages
EQUIV_TILE := $(dir $(EQUIV_TILE_NETLIST))equivalence/$(basename $(notdir $(EQUIV_TILE_NETLIST)))
equiv-tile: $(EQUIV_TILE)/passed

$(EQUIV_TILE)/passed: $(EQUIV_TILE_NETLIST) $(TILE_RTL) $(RAM_LIBS) scripts/drop_ports.py
	@rm -rf $(EQUIV_TILE) && mkdir -p $(EQUIV_TILE)/in
	@echo "equivalence of $(EQUIV_TILE_NETLIST) with the RTL: $(EQUIV_TILE)/equivalence.log"
	@$(PYTHON) scripts/drop_ports.py $(EQUIV_TILE_NETLIST) scan_out > $(EQUIV_TILE)/in/netlist.v
	@cp -r $(EQUIV_TILE_STAGES) $(EQUIV_TILE)/in/stages
	@cp $(RAM_LIBS) $(EQUIV_TILE)/in/
	@$(EQUIV_REF_CMD) --top mocoa_tile $(addprefix --lib ,$(SLOW_LIBS) $(addprefix $(EQUIV_TILE)/in/,$(notdir $(RAM_LIBS)))) \
	  --remove-port scan_out -o $(EQUIV_TILE)/in/reference.v $(TILE_RTL) > $(EQUIV_TILE)/reference.log 2>&1 \
	  || (tail -20 $(EQUIV_TILE)/reference.log; exit 1)
	@$(EQUIV_JOB_CMD) mocoa_tile clk "scan_en test_mode" $(SLOW_LIBS) $(addprefix in/,$(notdir $(RAM_LIBS))) \
	  > $(EQUIV_TILE)/in/job.yaml
	@cd $$(realpath $(EQUIV_TILE)) && taskset -c $(TILE_CPUS) $(EQUIV_CMD) in/job.yaml > equivalence.log 2>&1 \
	  || (tail -30 equivalence.log; exit 1)
	@tail -3 $(EQUIV_TILE)/equivalence.log
	@touch $@

$(TILE)/pictures/6_final.png: $(TILE)/6_final.odb flow/picture.tcl
	$(MAKE) --no-print-directory pictures DESIGN=mocoa_tile STAGE=6_final

$(TILE)/pictures/3_place.png: $(TILE)/3_place.odb flow/picture.tcl
	$(MAKE) --no-print-directory pictures DESIGN=mocoa_tile STAGE=3_place

$(TILE)/mocoa_tile.lef: $(TILE)/3_place.odb flow/abstract.tcl
	@$(call flow_run,mocoa_tile,$(CURDIR)/$(@D),$(TILE_CPUS),flow/abstract.tcl)

# TOP
# The top is built on the tile's hand-off views: its abstract, and a timing view for each
# corner that the flow loads. TOP_TILE may name a kept copy of the tile's build folder, with
# its views and GDS.
TOP_TILE ?= $(TILE)
TOP_TILE_VIEWS := $(TOP_TILE)/views/mocoa_tile.lef $(foreach corner,$(TILE_CORNERS),$(TOP_TILE)/views/mocoa_tile_$(corner).lib)
TOP_TILE_LEF := $(CURDIR)/$(TOP_TILE)/views/mocoa_tile.lef
top_run = FLOW_SLOW_BLOCK_LIBS=$(CURDIR)/$(TOP_TILE)/views/mocoa_tile_slow.lib \
  FLOW_FAST_BLOCK_LIBS=$(CURDIR)/$(TOP_TILE)/views/mocoa_tile_fast.lib \
  $(call flow_run,mocoa_fe,$(CURDIR)/$(TOP),$(TOP_CPUS),$(1),$(TOP_TILE_LEF))

floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb $(TOP)/pictures/3_place.png

$(TOP)/stamps/floorplan: FORCE $(TOP)/synth/netlist.v $(TOP_TILE_VIEWS)
	@scripts/hash_inputs.sh $@ $(TOP)/synth/netlist.v $(TOP_FLOW) $(TOP_TILE_VIEWS) flow/floorplan.tcl constraints/mocoa_fe.sdc $(RAM_LIBS)

$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	@mkdir -p $(@D)/logs $(@D)/reports
	@FLOW_NETLIST=$(CURDIR)/$(TOP)/synth/netlist.v FLOW_FIGURES=$(CURDIR)/$(TOP)/synth/figures.txt \
	  $(call top_run,flow/floorplan.tcl)

$(TOP)/stamps/scan: FORCE $(TOP)/2_floorplan.odb
	@scripts/hash_inputs.sh $@ $(TOP)/2_floorplan.odb $(TOP_FLOW) $(TOP_TILE_VIEWS) flow/scan.tcl constraints/mocoa_fe.sdc

$(TOP)/2_1_scan.odb: $(TOP)/stamps/scan
	@$(call top_run,flow/scan.tcl)

$(TOP)/stamps/place: FORCE $(TOP)/2_1_scan.odb
	@scripts/hash_inputs.sh $@ $(TOP)/2_1_scan.odb $(TOP_FLOW) $(TOP_TILE_VIEWS) flow/place.tcl constraints/mocoa_fe.sdc

$(TOP)/3_place.odb: $(TOP)/stamps/place
	@FLOW_PLACE_FROM=2_1_scan $(call top_run,flow/place.tcl)

$(TOP)/pictures/3_place.png: $(TOP)/3_place.odb flow/picture.tcl
	$(MAKE) --no-print-directory pictures DESIGN=mocoa_fe STAGE=3_place

# TOP BACK END
# As in the tile, each stage starts from the database of the one before and keeps its own.

cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_3_eco.odb
finish-top: $(TOP)/6_final.odb $(TOP)/scan/chains.txt

$(TOP)/stamps/cts: FORCE $(TOP)/3_place.odb
	@scripts/hash_inputs.sh $@ $(TOP)/3_place.odb $(TOP_FLOW) $(TOP_TILE_VIEWS) flow/cts.tcl constraints/mocoa_fe.sdc

$(TOP)/4_cts.odb: $(TOP)/stamps/cts
	@$(call top_run,flow/cts.tcl)

$(TOP)/stamps/grt: FORCE $(TOP)/4_cts.odb
	@scripts/hash_inputs.sh $@ $(TOP)/4_cts.odb $(TOP_FLOW) $(TOP_TILE_VIEWS) flow/global_route.tcl constraints/mocoa_fe.sdc

$(TOP)/5_1_grt.odb: $(TOP)/stamps/grt
	@$(call top_run,flow/global_route.tcl)

$(TOP)/stamps/route: FORCE $(TOP)/5_1_grt.odb
	@scripts/hash_inputs.sh $@ $(TOP)/5_1_grt.odb $(TOP_FLOW) $(TOP_TILE_VIEWS) flow/route.tcl constraints/mocoa_fe.sdc

$(TOP)/5_2_route.odb: $(TOP)/stamps/route
	@$(call top_run,flow/route.tcl)

$(TOP)/stamps/eco: FORCE $(TOP)/5_2_route.odb
	@scripts/hash_inputs.sh $@ $(TOP)/5_2_route.odb $(TOP_FLOW) $(TOP_TILE_VIEWS) flow/eco.tcl constraints/mocoa_fe.sdc

$(TOP)/5_3_eco.odb: $(TOP)/stamps/eco
	@$(call top_run,flow/eco.tcl)

$(TOP)/stamps/finish: FORCE $(TOP)/5_3_eco.odb
	@scripts/hash_inputs.sh $@ $(TOP)/5_3_eco.odb $(TOP_FLOW) $(TOP_TILE_VIEWS) $(TOP_TILE)/6_final.gds flow/finish.tcl constraints/mocoa_fe.sdc

$(TOP)/6_final.odb: $(TOP)/stamps/finish $(TOP_TILE)/6_final.gds
	@FLOW_TILE_GDS=$(CURDIR)/$(TOP_TILE)/6_final.gds $(call top_run,flow/finish.tcl)

# The chains as the final layout has them, the tiles' taken from the tile's own chain file.
$(TOP)/scan/chains.txt: $(TOP)/6_final.odb $(TOP_TILE)/scan/chains.txt scripts/trace_chains.tcl
	@TRACE_TECH_LEF=$(TECH_LEF) TRACE_CELL_LEFS="$(CELL_LEFS)" TRACE_MACRO_LEFS="$(RAM_LEFS) $(TOP_TILE_LEF)" \
	  TRACE_DEF=$(TOP)/6_final.def TRACE_BLOCK_CHAINS=$(TOP_TILE)/scan/chains.txt TRACE_OUT=$@ \
	  taskset -c $(TOP_CPUS) openroad -no_splash -exit -threads 4 scripts/trace_chains.tcl > $(TOP)/logs/trace_chains.log 2>&1 \
	  || (tail -5 $(TOP)/logs/trace_chains.log; exit 1)
	@echo "scan chains of mocoa_fe: $@, $$(wc -l < $@) chains"

# HAND-OFF VIEWS OF THE TOP
# As the tile's, with the tiles by their own view of the same corner.
TOP_VIEWS := $(TOP)/views/mocoa_fe.lef $(foreach corner,$(TILE_CORNERS),$(TOP)/views/mocoa_fe_$(corner).lib)
views-top: $(TOP_VIEWS)

$(TOP)/views/views.sdc: constraints/mocoa_fe.sdc
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_timing_derate/d' $< > $@

$(TOP)/views/mocoa_fe_%.lib: $(TOP)/6_final.odb $(TOP)/views/views.sdc flow/views.tcl $(TOP_TILE_VIEWS)
	@FLOW_VIEW_CORNER=$* FLOW_VIEW_LIBS="$(call corner_libs,$*) $(CURDIR)/$(TOP_TILE)/views/mocoa_tile_$*.lib" \
	  FLOW_VIEW_SDC=$(CURDIR)/$(TOP)/views/views.sdc \
	  $(call flow_run,mocoa_fe,$(CURDIR)/$(TOP),$(TOP_CPUS),flow/views.tcl,$(TOP_TILE_LEF))

$(TOP)/views/mocoa_fe.lef: $(TOP)/6_final.odb flow/views.tcl $(TOP_TILE_VIEWS)
	@FLOW_VIEW_LAYOUT=1 FLOW_VIEW_CORNER=typical \
	  FLOW_VIEW_LIBS="$(TYPICAL_LIBS) $(CURDIR)/$(TOP_TILE)/views/mocoa_tile_typical.lib" \
	  $(call flow_run,mocoa_fe,$(CURDIR)/$(TOP),$(TOP_CPUS),flow/views.tcl,$(TOP_TILE_LEF))

# SIGN-OFF OF THE TOP
# The whole run needs the tile's own passing run on the same GDS, so the tile goes first. Flat
# timing and the clock slew then read both levels' final netlists and parasitics as sign-off
# extracted them, in every mode at every corner.
SIGNOFF_TOP_OUT := $(BUILD)/signoff/mocoa_fe
SIGNOFF_TILE_OUT := $(BUILD)/signoff/mocoa_tile
SIGNOFF_MODES := func shift
SIGNOFF_CORNERS := SS TT FF
FLAT_REPORTS := $(foreach mode,$(SIGNOFF_MODES),$(foreach corner,$(SIGNOFF_CORNERS),$(TOP)/flat/timing_$(mode)_$(corner).txt))
SLEW_REPORTS := $(foreach mode,$(SIGNOFF_MODES),$(foreach corner,$(SIGNOFF_CORNERS),$(TOP)/flat/clock_slew_$(mode)_$(corner).txt))

signoff-top: $(TOP)/6_final.odb $(TOP)/scan/chains.txt libs
	signoff run signoff/mocoa_fe.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_TOP_OUT)

flat-timing-top: $(FLAT_REPORTS)
	@head -qn1 $^

clock-slew-top: $(SLEW_REPORTS)
	@cat $^

signoff: signoff-tile signoff-top views-tile views-top
	@$(MAKE) --no-print-directory flat-timing-top clock-slew-top reset-reach-top drop-top \
	  check-tile check-top fourstate latency scan-sim
	@$(MAKE) --no-print-directory signoff-eco

# OWN CHECKS OF THE TOP
# They stand in where sign-off's crossing search and drop solver can't serve the top (see
# signoff/pending): the raw resets' reach by the cells' own functions, and the static drop with
# each tile's current spread over its supply pins. Each also runs on a bad input, which must fail.
CHECKS_TOP := $(TOP)/checks
reset_reach = $(PYTHON) scripts/reset_reach.py --netlist $(SIGNOFF_TOP_OUT)/layout/final.v --top mocoa_fe \
  --libs $(SLOW_LIBS) $(RAM_LIBS) $(TOP_TILE)/views/mocoa_tile_slow.lib --source rst_n ring_rst_n \
  --allow 'u_rst_sync.stage*' 'u_port_rst_sync.stage*' 'u_ring_rst_sync.stage*'
drop_spread = $(PYTHON) scripts/drop_spread.py --config signoff/mocoa_fe.toml --limits signoff/mocoa_fe.limits.toml \
  --power $(SIGNOFF_TOP_OUT)/power/instances.tsv --block-report $(SIGNOFF_TILE_OUT)/report.json \
  --block mocoa_tile --block-lef $(TOP_TILE)/views/mocoa_tile.lef --def $(SIGNOFF_TOP_OUT)/layout/final.def \
  --tech-lef $(TECH_LEF) --lefs $(CELL_LEFS) $(RAM_LEFS) --platform $(PLATFORM_DIR) --volts 0.7 --pitch 5.4

reset-reach-top: $(CHECKS_TOP)/reset_reach.txt $(CHECKS_TOP)/reset_reach_free.txt
drop-top: $(CHECKS_TOP)/drop/drop.txt $(CHECKS_TOP)/drop_one_pad/drop.txt

$(CHECKS_TOP)/reset_reach.txt: scripts/reset_reach.py $(SIGNOFF_TOP_OUT)/report.json
	@mkdir -p $(@D)
	$(reset_reach) --hold test_mode=0 scan_en=0 --report $@

# With test_mode free the bypass is live, so the ring port's registers must show as reached.
$(CHECKS_TOP)/reset_reach_free.txt: scripts/reset_reach.py $(SIGNOFF_TOP_OUT)/report.json
	@mkdir -p $(@D)
	@status=0; $(reset_reach) --hold scan_en=0 --report $@.new || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "reset reach with test_mode free: exit $$status, not 1"; exit 1; fi
	@mv $@.new $@
	@echo "reset reach with test_mode free fails, as it must: $$(tail -1 $@)"

$(CHECKS_TOP)/drop/drop.txt: scripts/drop_spread.py scripts/drop_spread.tcl scripts/split_block_pins.py \
    $(SIGNOFF_TOP_OUT)/report.json $(SIGNOFF_TILE_OUT)/report.json
	taskset -c $(TOP_CPUS) $(drop_spread) --out $(@D)

# Fed at one pad per rail in a corner of the die, the grid must be over the limit.
$(CHECKS_TOP)/drop_one_pad/drop.txt: scripts/drop_spread.py scripts/drop_spread.tcl scripts/split_block_pins.py \
    $(SIGNOFF_TOP_OUT)/report.json $(SIGNOFF_TILE_OUT)/report.json
	@status=0; taskset -c $(TOP_CPUS) $(drop_spread) --kinds spread --nets VDD --sources-limit 5 --out $(@D).new \
	  || status=$$?; if [ $$status -ne 1 ]; then echo "drop at one pad: exit $$status, not 1"; exit 1; fi
	@rm -rf $(@D) && mv $(@D).new $(@D)
	@echo "drop fed at one pad fails, as it must: $$(tail -2 $@ | head -1)"

flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP=mocoa_fe FLAT_OUT=$(CURDIR)/$(3) \
  FLAT_LIBS="$(call libs_of,$(2)) $(RAM_LIB_PATHS)" FLAT_SDC=$(CURDIR)/constraints/mocoa_fe.sdc \
  FLAT_TOP_NETLIST=$(SIGNOFF_TOP_OUT)/layout/final.v FLAT_TOP_SPEF=$(SIGNOFF_TOP_OUT)/parasitics/$(2).spef \
  FLAT_BLOCK_NETLIST=$(SIGNOFF_TILE_OUT)/layout/final.v FLAT_BLOCK_SPEF=$(SIGNOFF_TILE_OUT)/parasitics/$(2).spef \
  FLAT_BLOCK_INSTANCES="u_tile0 u_tile1 u_tile2 u_tile3"

$(TOP)/flat/timing_%.txt: scripts/flat_timing.tcl scripts/flat_design.tcl $(SIGNOFF_TOP_OUT)/report.json $(SIGNOFF_TILE_OUT)/report.json
	@mkdir -p $(@D)
	@$(call flat_env,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@:.txt=.rpt)) \
	  taskset -c $(TOP_CPUS) $(PNR_CMD) $(CURDIR)/scripts/flat_timing.tcl > $(@D)/timing_$*.log 2>&1 \
	  || (tail -5 $(@D)/timing_$*.log; echo "report kept in $(@:.txt=.rpt)"; exit 1)
	@cp $(@:.txt=.rpt) $@

$(TOP)/flat/clock_slew_%.txt: scripts/clock_slew.tcl scripts/flat_design.tcl $(SIGNOFF_TOP_OUT)/report.json $(SIGNOFF_TILE_OUT)/report.json
	@mkdir -p $(@D)
	@$(call flat_env,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@:.txt=.rpt)) \
	  taskset -c $(TOP_CPUS) sta -no_splash -exit scripts/clock_slew.tcl > $(@D)/clock_slew_$*.log 2>&1 \
	  || (tail -5 $(@D)/clock_slew_$*.log; echo "report kept in $(@:.txt=.rpt)"; exit 1)
	@cp $(@:.txt=.rpt) $@

# EQUIVALENCE OF THE TOP
# The last netlist against the RTL with the tiles as boxes, scan held off and the scan outputs
# taken off both sides; run like the tile's.
EQUIV_TOP_NETLIST ?= $(TOP)/6_final_logic.v
EQUIV_TOP := $(TOP)/equivalence/$(basename $(notdir $(EQUIV_TOP_NETLIST)))
equiv-top: $(EQUIV_TOP)/passed

$(EQUIV_TOP)/passed: $(EQUIV_TOP_NETLIST) $(TOP_RTL) $(RAM_LIBS) scripts/drop_ports.py
	@rm -rf $(EQUIV_TOP) && mkdir -p $(EQUIV_TOP)/in
	@echo "equivalence of $(EQUIV_TOP_NETLIST) with the RTL: $(EQUIV_TOP)/equivalence.log"
	@$(PYTHON) scripts/drop_ports.py $(EQUIV_TOP_NETLIST) scan_out > $(EQUIV_TOP)/in/netlist.v
	@cp -r $(TOP)/synth/stages $(EQUIV_TOP)/in/stages
	@cp $(RAM_LIBS) $(EQUIV_TOP)/in/
	@$(EQUIV_REF_CMD) --top mocoa_fe --blackbox mocoa_tile \
	  $(addprefix --lib ,$(SLOW_LIBS) $(addprefix $(EQUIV_TOP)/in/,$(notdir $(RAM_LIBS)))) \
	  --remove-port scan_out -o $(EQUIV_TOP)/in/reference.v $(TOP_RTL) > $(EQUIV_TOP)/reference.log 2>&1 \
	  || (tail -20 $(EQUIV_TOP)/reference.log; exit 1)
	@$(EQUIV_JOB_CMD) mocoa_fe "clk ring_clk" "scan_en test_mode" $(SLOW_LIBS) $(addprefix in/,$(notdir $(RAM_LIBS))) \
	  > $(EQUIV_TOP)/in/job.yaml
	@cd $$(realpath $(EQUIV_TOP)) && taskset -c $(TOP_CPUS) $(EQUIV_CMD) in/job.yaml > equivalence.log 2>&1 \
	  || (tail -30 equivalence.log; exit 1)
	@tail -3 $(EQUIV_TOP)/equivalence.log
	@touch $@

# PICTURES
# The layout and the placement congestion (RUDY) map of one stage, from its DEF.
pictures:
	@mkdir -p $(BUILD)/$(DESIGN)/pictures
	@echo "pictures of $(DESIGN): $(BUILD)/$(DESIGN)/pictures/$(STAGE)*.png"
	@FLOW_DEF=$(CURDIR)/$(BUILD)/$(DESIGN)/$(STAGE).def FLOW_PICTURES=$(CURDIR)/$(BUILD)/$(DESIGN)/pictures/$(STAGE) \
	  FLOW_MACRO_LEFS="$(RAM_LEFS) $(if $(filter mocoa_fe,$(DESIGN)),$(TOP_TILE_LEF))" \
	  $(PICTURE_CMD) $(CURDIR)/flow/picture.tcl > $(BUILD)/$(DESIGN)/logs/picture_$(STAGE).log 2>&1 \
	  || (tail -20 $(BUILD)/$(DESIGN)/logs/picture_$(STAGE).log; exit 1)

# CHECKS
check_env = CHECK_DESIGN=$(1) CHECK_DEF=$(CURDIR)/$(BUILD)/$(1)/3_place.def CHECK_FIGURES=$(CURDIR)/$(BUILD)/$(1)/synth/figures.txt \
  FLOW_MACRO_LEFS="$(RAM_LEFS) $(2)"

check-tile: $(TILE)/3_place.odb
	@$(call check_env,mocoa_tile,) openroad -no_splash -exit -threads 4 scripts/check_floorplan.tcl \
	  | tee $(TILE)/reports/check_floorplan.txt
	@grep -q ': 0 failed$$' $(TILE)/reports/check_floorplan.txt

check-top: $(TOP)/3_place.odb
	@$(call check_env,mocoa_fe,$(TOP_TILE_LEF)) openroad -no_splash -exit -threads 4 scripts/check_floorplan.tcl \
	  | tee $(TOP)/reports/check_floorplan.txt
	@grep -q ': 0 failed$$' $(TOP)/reports/check_floorplan.txt

# The routed tile against what CI holds it to, on the last database that CI builds.
ci-route-tile: $(TILE)/5_3_eco.odb
	@FLOW_MACRO_LEFS="$(RAM_LEFS)" FLOW_MACRO_LIBS="$(RAM_LIB_PATHS)" CHECK_DESIGN=mocoa_tile \
	  CHECK_DEF=$(CURDIR)/$(TILE)/5_3_eco.def CHECK_SPEF=$(CURDIR)/$(TILE)/5_3_eco.spef \
	  CHECK_SDC=$(CURDIR)/constraints/mocoa_tile.sdc CHECK_DRC_REPORT=$(CURDIR)/$(TILE)/reports/5_3_eco_drc.rpt \
	  CHECK_PENDING=$(CURDIR)/signoff/pending \
	  taskset -c $(TILE_CPUS) openroad -no_splash -exit -threads $(FLOW_THREADS) scripts/check_route.tcl \
	  | grep -E '^(pass|FAIL|      |route check)' | tee $(TILE)/reports/check_route.txt
	@grep -q ': 0 failed$$' $(TILE)/reports/check_route.txt

ci-equiv-tile: $(TILE)/5_3_eco.odb
	@$(MAKE) --no-print-directory equiv-tile EQUIV_TILE_NETLIST=$(TILE)/5_3_eco_logic.v

# The routed top against the same rules, timed with the tile's views at each corner, in the
# functional mode as sign-off reads it: the flow's own timing bounds scan_en by a setting that the
# constraints lack. Shift is left to sign-off, since OpenSTA passes no clock through a clock gate
# whose test enable is held at 1.
ci-route-top: $(TOP)/5_3_eco.odb
	@CHECK_MODE=func FLOW_MACRO_LEFS="$(RAM_LEFS) $(TOP_TILE_LEF)" FLOW_MACRO_LIBS="$(RAM_LIB_PATHS)" CHECK_DESIGN=mocoa_fe \
	  FLOW_SLOW_LIBS="$(SLOW_LIBS) $(CURDIR)/$(TOP_TILE)/views/mocoa_tile_slow.lib" \
	  FLOW_FAST_LIBS="$(FAST_LIBS) $(CURDIR)/$(TOP_TILE)/views/mocoa_tile_fast.lib" \
	  CHECK_DEF=$(CURDIR)/$(TOP)/5_3_eco.def CHECK_SPEF=$(CURDIR)/$(TOP)/5_3_eco.spef \
	  CHECK_SDC=$(CURDIR)/constraints/mocoa_fe.sdc CHECK_DRC_REPORT=$(CURDIR)/$(TOP)/reports/5_3_eco_drc.rpt \
	  CHECK_PENDING=$(CURDIR)/signoff/pending \
	  taskset -c $(TOP_CPUS) openroad -no_splash -exit -threads $(FLOW_THREADS) scripts/check_route.tcl \
	  | grep -E '^(pass|FAIL|      |route check)' | tee $(TOP)/reports/check_route.txt
	@grep -q ': 0 failed$$' $(TOP)/reports/check_route.txt

ci-equiv-top: $(TOP)/5_3_eco.odb
	@$(MAKE) --no-print-directory equiv-top EQUIV_TOP_NETLIST=$(TOP)/5_3_eco_logic.v

early-tile: $(TILE)/3_place.odb
	signoff run signoff/mocoa_tile.toml --early $(TILE)/3_place.def

early-top: $(TOP)/3_place.odb
	signoff run signoff/mocoa_fe.toml --early $(TOP)/3_place.def

# LATE CHANGE
# The late-change revision is the base tile's routed database with a patch applied by script.
# Its RTL, model and tests are the base's with eco/rtl.patch and eco/tests.patch applied to a
# copy in build/eco/src; the base files and their build stay as they are. The revision's top is
# the base top's routed database, finished again with the changed tile's views and GDS.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_TILE := $(ECO)/mocoa_tile
ECO_TOP := $(ECO)/mocoa_fe
ECO_PATCHES := eco/rtl.patch eco/tests.patch
ECO_COPIED := rtl model models tb tests
ECO_TILE_RTL := $(addprefix $(ECO_SRC)/,$(TILE_RTL))
ECO_TILE_VIEWS := $(ECO_TILE)/views/mocoa_tile.lef $(foreach corner,$(TILE_CORNERS),$(ECO_TILE)/views/mocoa_tile_$(corner).lib)
ECO_TILE_LEF := $(CURDIR)/$(ECO_TILE)/views/mocoa_tile.lef
SIGNOFF_TILE_ECO_OUT := $(BUILD)/signoff/mocoa_tile_eco
SIGNOFF_TOP_ECO_OUT := $(BUILD)/signoff/mocoa_fe_eco
.PHONY: eco-src synth-tile-eco late-change-tile views-tile-eco equiv-tile-eco signoff-tile-eco \
        finish-top-eco views-top-eco signoff-top-eco signoff-eco

eco-src: $(ECO)/stamps/src

$(ECO)/stamps/src: FORCE
	@scripts/hash_inputs.sh $@.inputs $(ECO_PATCHES) $$(git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f | sort)
	@if ! cmp -s $@.inputs $@; then \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r $(ECO_COPIED) $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done && \
	  mv $@.inputs $@ && echo "late-change sources: $(ECO_SRC)"; \
	else rm $@.inputs; fi

$(ECO_TILE_RTL): $(ECO)/stamps/src

# The changed RTL is synthesized as the base is; its netlist is what sign-off and the
# equivalence proof compare the patched layout with.
synth-tile-eco: $(ECO_TILE)/synth/netlist.v

$(ECO_TILE)/stamps/synth: FORCE $(RAM_LIBS) $(ECO)/stamps/src
	@scripts/hash_inputs.sh $@ $(ECO_TILE_RTL) $(RAM_LIBS) tools/synth.tcl constraints/mocoa_tile.sdc \
	  "parameters=$(TILE_PARAMETERS)" "dont_use=$(DONT_USE)" "effort=$(SYNTH_EFFORT)" "hierarchy=kept"

$(ECO_TILE)/synth/netlist.v: $(ECO_TILE)/stamps/synth
	@mkdir -p $(@D)
	@echo "synthesis of the late-change tile: $(@D)/synth.log"
	@$(call synth_env,mocoa_tile,$(@D),$(ECO_TILE_RTL),$(TILE_PARAMETERS),,constraints/mocoa_tile.sdc,1) \
	  taskset -c $(TILE_CPUS) $(SYNTH_CMD) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	@$(PYTHON) scripts/cell_stats.py --netlist $@ --top mocoa_tile --libs "$(SLOW_LIBS) $(RAM_LIBS)" \
	  $(addprefix --macro-lef ,$(RAM_LEFS)) --figures $(@D)/figures.txt --max-slvt-pct 35 > $(@D)/cell_stats.txt

# The patch on the signed-off routed tile, written as a tile build folder's 6_final.
late-change-tile: $(ECO_TILE)/6_final.odb $(ECO_TILE)/scan/chains.txt

$(ECO_TILE)/stamps/late: FORCE $(TILE)/6_final.odb
	@scripts/hash_inputs.sh $@ $(TILE)/6_final.odb $(TILE_FLOW) flow/late_change.tcl constraints/mocoa_tile.sdc

$(ECO_TILE)/6_final.odb: $(ECO_TILE)/stamps/late
	@mkdir -p $(@D)/logs $(@D)/reports
	@FLOW_ECO_BASE=$(CURDIR)/$(TILE)/6_final.odb $(call flow_run,mocoa_tile,$(CURDIR)/$(@D),$(TILE_CPUS),flow/late_change.tcl)

$(ECO_TILE)/scan/chains.txt: $(ECO_TILE)/6_final.odb scripts/trace_chains.tcl
	@mkdir -p $(@D)
	@TRACE_TECH_LEF=$(TECH_LEF) TRACE_CELL_LEFS="$(CELL_LEFS)" TRACE_MACRO_LEFS="$(RAM_LEFS)" \
	  TRACE_DEF=$(ECO_TILE)/6_final.def TRACE_OUT=$@ \
	  taskset -c $(TILE_CPUS) openroad -no_splash -exit -threads 4 scripts/trace_chains.tcl > $(ECO_TILE)/logs/trace_chains.log 2>&1 \
	  || (tail -5 $(ECO_TILE)/logs/trace_chains.log; exit 1)
	@echo "scan chains of the late-change tile: $@, $$(wc -l < $@) chains"

views-tile-eco: $(ECO_TILE_VIEWS)

$(ECO_TILE)/views/views.sdc: constraints/mocoa_tile.sdc
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_timing_derate/d' $< > $@

$(ECO_TILE)/views/mocoa_tile_%.lib: $(ECO_TILE)/6_final.odb $(ECO_TILE)/views/views.sdc flow/views.tcl
	@FLOW_VIEW_CORNER=$* FLOW_VIEW_LIBS="$(call corner_libs,$*)" FLOW_VIEW_SDC=$(CURDIR)/$(ECO_TILE)/views/views.sdc \
	  $(call flow_run,mocoa_tile,$(CURDIR)/$(ECO_TILE),$(TILE_CPUS),flow/views.tcl)

$(ECO_TILE)/views/mocoa_tile.lef: $(ECO_TILE)/6_final.odb flow/views.tcl
	@FLOW_VIEW_LAYOUT=1 FLOW_VIEW_CORNER=typical FLOW_VIEW_LIBS="$(TYPICAL_LIBS)" \
	  $(call flow_run,mocoa_tile,$(CURDIR)/$(ECO_TILE),$(TILE_CPUS),flow/views.tcl)

# The patched netlist against the changed RTL, run as the base's proof is.
equiv-tile-eco: $(ECO_TILE)/6_final.odb $(ECO_TILE)/synth/netlist.v
	@$(MAKE) --no-print-directory equiv-tile TILE_RTL="$(ECO_TILE_RTL)" EQUIV_TILE_STAGES=$(ECO_TILE)/synth/stages \
	  EQUIV_TILE_NETLIST=$(ECO_TILE)/6_final_logic.v

signoff-tile-eco: $(ECO_TILE)/6_final.odb $(ECO_TILE)/synth/netlist.v $(ECO_TILE)/scan/chains.txt libs
	signoff run signoff/mocoa_tile_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_TILE_ECO_OUT)

# The revision's top: the base top's routed database, filled and streamed again with the
# changed tile's GDS and timed with its views.
finish-top-eco: $(ECO_TOP)/6_final.odb $(ECO_TOP)/scan/chains.txt

$(ECO_TOP)/5_3_eco.odb: $(TOP)/5_3_eco.odb flow/export_def.tcl
	@mkdir -p $(@D)/logs $(@D)/reports
	cp $< $@
	@FLOW_EXPORT_ODB=$(CURDIR)/$@ FLOW_EXPORT_DEF=$(CURDIR)/$(@:.odb=.def) \
	  taskset -c $(TOP_CPUS) $(PNR_CMD) -log $(@D)/logs/export_def.log $(CURDIR)/flow/export_def.tcl > /dev/null \
	  || (tail -5 $(@D)/logs/export_def.log; exit 1)

$(ECO_TOP)/stamps/finish: FORCE $(ECO_TOP)/5_3_eco.odb $(ECO_TILE_VIEWS) $(ECO_TILE)/6_final.odb
	@scripts/hash_inputs.sh $@ $(ECO_TOP)/5_3_eco.odb $(TOP_FLOW) $(ECO_TILE_VIEWS) $(ECO_TILE)/6_final.gds flow/finish.tcl constraints/mocoa_fe.sdc

$(ECO_TOP)/6_final.odb: $(ECO_TOP)/stamps/finish
	@FLOW_TILE_GDS=$(CURDIR)/$(ECO_TILE)/6_final.gds FLOW_SLOW_BLOCK_LIBS=$(CURDIR)/$(ECO_TILE)/views/mocoa_tile_slow.lib \
	  FLOW_FAST_BLOCK_LIBS=$(CURDIR)/$(ECO_TILE)/views/mocoa_tile_fast.lib \
	  $(call flow_run,mocoa_fe,$(CURDIR)/$(ECO_TOP),$(TOP_CPUS),flow/finish.tcl,$(ECO_TILE_LEF))

$(ECO_TOP)/scan/chains.txt: $(ECO_TOP)/6_final.odb $(ECO_TILE)/scan/chains.txt scripts/trace_chains.tcl
	@mkdir -p $(@D)
	@TRACE_TECH_LEF=$(TECH_LEF) TRACE_CELL_LEFS="$(CELL_LEFS)" TRACE_MACRO_LEFS="$(RAM_LEFS) $(ECO_TILE_LEF)" \
	  TRACE_DEF=$(ECO_TOP)/6_final.def TRACE_BLOCK_CHAINS=$(ECO_TILE)/scan/chains.txt TRACE_OUT=$@ \
	  taskset -c $(TOP_CPUS) openroad -no_splash -exit -threads 4 scripts/trace_chains.tcl > $(ECO_TOP)/logs/trace_chains.log 2>&1 \
	  || (tail -5 $(ECO_TOP)/logs/trace_chains.log; exit 1)
	@echo "scan chains of the late-change top: $@, $$(wc -l < $@) chains"

views-top-eco: $(ECO_TOP)/6_final.odb $(ECO_TILE_VIEWS)
	@$(MAKE) --no-print-directory views-top TOP=$(ECO_TOP) TOP_TILE=$(ECO_TILE) -o $(ECO_TOP)/6_final.odb

signoff-top-eco: $(ECO_TOP)/6_final.odb $(ECO_TOP)/scan/chains.txt libs
	signoff run signoff/mocoa_fe_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_TOP_ECO_OUT)

# Every own check of the base, on the late-change revision's layouts and sign-off results.
eco_checks = TILE=$(ECO_TILE) TOP=$(ECO_TOP) TOP_TILE=$(ECO_TILE) SIGNOFF_TILE_OUT=$(SIGNOFF_TILE_ECO_OUT) \
  SIGNOFF_TOP_OUT=$(SIGNOFF_TOP_ECO_OUT) -o $(ECO_TILE)/6_final.odb -o $(ECO_TOP)/6_final.odb \
  -o $(ECO_TILE)/scan/chains.txt -o $(ECO_TOP)/scan/chains.txt

signoff-eco: signoff-tile-eco signoff-top-eco views-tile-eco views-top-eco equiv-tile-eco
	@$(MAKE) --no-print-directory flat-timing-top clock-slew-top reset-reach-top drop-top scan-sim $(eco_checks) \
	  SCAN_SIM_OUT=$(ECO)/scan_sim
	@$(MAKE) --no-print-directory fourstate latency FOURSTATE_RTL=$(ECO_SRC) FOURSTATE_SUFFIX=_eco LATENCY_RTL=$(ECO_SRC) \
	  FOURSTATE_PLUSARGS="+revision=1 +cases=$(ECO_SRC)/tests/cases/revision1" LATENCY_SUFFIX=_eco \
	  LATENCY_PLUSARGS="+revision=1 +cases=$(ECO_SRC)/tests/cases/revision1"

# VERIFICATION SCRIPTS
# Checks that sign-off does not make: the four-state simulation from X (FOURSTATE_RTL may name a
# folder that holds a copy of rtl/), the scan shift through every chain of the final netlists,
# and the six-cycle force-word latency.
.PHONY: fourstate scan-sim latency
SCAN_TILE_CHAINS ?= $(TILE)/scan/chains.txt
SCAN_TOP_CHAINS ?= $(TOP)/scan/chains.txt
SCAN_SIM_OUT ?= $(BUILD)/scan_sim
scan_models = --libs "$(SLOW_LIBS)" --models models/fakeram_256x128.v models/fakeram_256x64.v

fourstate:
	$(FOURSTATE_CMD) $(FOURSTATE_RTL)

scan-sim: $(TILE)/6_final.odb $(TOP)/6_final.odb
	$(PYTHON) scripts/sim/scan_shift.py --top mocoa_tile --netlist $(TILE)/6_final_logic.v \
	  --chains $(SCAN_TILE_CHAINS) $(scan_models) --out $(SCAN_SIM_OUT)/mocoa_tile
	$(PYTHON) scripts/sim/scan_shift.py --top mocoa_fe --netlist $(TOP)/6_final_logic.v \
	  --chains $(SCAN_TOP_CHAINS) $(scan_models) --block mocoa_tile --block-netlist $(TOP_TILE)/6_final_logic.v \
	  --block-chains $(TOP_TILE)/scan/chains.txt --block-chain-base 0 8 16 24 --out $(SCAN_SIM_OUT)/mocoa_fe

latency:
	scripts/sim/latency.sh $(LATENCY_RTL)

# CI
# Each part runs even where an earlier one failed (make -k), and CI fails if any did.
ci: tool-check model-test ci-bench-tile ci-bench-top ci-late-change place-tile place-top early-tile early-top check-tile \
    check-top route-tile ci-route-tile ci-equiv-tile route-top ci-route-top ci-equiv-top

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

tool-versions:
	@$(TOOL_VERSIONS)

tool-check:
	@$(TOOL_CHECK)

clean:
	rm -rf $(TILE) $(TOP) $(BUILD)/lib

FORCE:
