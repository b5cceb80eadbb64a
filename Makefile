SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all ci-bench-tile ci-bench-top tool-versions pictures synth-tile floorplan-tile place-tile abstract-tile check-tile \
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
  | { grep -E '^(tile|strips|channels?|lane|[0-9]_[a-z_]+:)'; true; } \
  || (tail -40 $(2)/logs/$(notdir $(basename $(4))).log; exit 1)

TILE_FLOW := $(wildcard flow/lib/*.tcl) $(wildcard flow/mocoa_tile/*.tcl) $(TOOL_HOOKS)
TOP_FLOW := $(wildcard flow/lib/*.tcl) $(wildcard flow/mocoa_fe/*.tcl) $(TOOL_HOOKS)

floorplan-tile: $(TILE)/2_floorplan.odb
place-tile: $(TILE)/3_place.odb $(TILE)/pictures/3_place.png
abstract-tile: $(TILE)/mocoa_tile.lef

$(TILE)/stamps/floorplan: FORCE $(TILE)/synth/netlist.v
	@scripts/hash_inputs.sh $@ $(TILE)/synth/netlist.v $(TILE_FLOW) flow/floorplan.tcl constraints/mocoa_tile.sdc $(RAM_LIBS)

$(TILE)/2_floorplan.odb: $(TILE)/stamps/floorplan
	@mkdir -p $(@D)/logs $(@D)/reports
	@FLOW_NETLIST=$(CURDIR)/$(TILE)/synth/netlist.v FLOW_FIGURES=$(CURDIR)/$(TILE)/synth/figures.txt $(call flow_run,mocoa_tile,$(CURDIR)/$(@D),$(TILE_CPUS),flow/floorplan.tcl)

$(TILE)/stamps/place: FORCE $(TILE)/2_floorplan.odb
	@scripts/hash_inputs.sh $@ $(TILE)/2_floorplan.odb $(TILE_FLOW) flow/place.tcl constraints/mocoa_tile.sdc

$(TILE)/3_place.odb: $(TILE)/stamps/place
	@$(call flow_run,mocoa_tile,$(CURDIR)/$(@D),$(TILE_CPUS),flow/place.tcl)

$(TILE)/pictures/3_place.png: $(TILE)/3_place.odb flow/picture.tcl
	$(MAKE) --no-print-directory pictures DESIGN=mocoa_tile STAGE=3_place

$(TILE)/mocoa_tile.lef: $(TILE)/3_place.odb flow/abstract.tcl
	@$(call flow_run,mocoa_tile,$(CURDIR)/$(@D),$(TILE_CPUS),flow/abstract.tcl)

floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb $(TOP)/pictures/3_place.png

$(TOP)/stamps/floorplan: FORCE $(TOP)/synth/netlist.v $(TILE)/mocoa_tile.lef
	@scripts/hash_inputs.sh $@ $(TOP)/synth/netlist.v $(TILE)/mocoa_tile.lef $(TOP_FLOW) flow/floorplan.tcl constraints/mocoa_fe.sdc $(RAM_LIBS)

$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	@mkdir -p $(@D)/logs $(@D)/reports
	@FLOW_NETLIST=$(CURDIR)/$(TOP)/synth/netlist.v FLOW_FIGURES=$(CURDIR)/$(TOP)/synth/figures.txt \
	  $(call flow_run,mocoa_fe,$(CURDIR)/$(@D),$(TOP_CPUS),flow/floorplan.tcl,$(CURDIR)/$(TILE)/mocoa_tile.lef)

$(TOP)/stamps/place: FORCE $(TOP)/2_floorplan.odb
	@scripts/hash_inputs.sh $@ $(TOP)/2_floorplan.odb $(TOP_FLOW) flow/place.tcl constraints/mocoa_fe.sdc

$(TOP)/3_place.odb: $(TOP)/stamps/place
	@$(call flow_run,mocoa_fe,$(CURDIR)/$(@D),$(TOP_CPUS),flow/place.tcl,$(CURDIR)/$(TILE)/mocoa_tile.lef)

$(TOP)/pictures/3_place.png: $(TOP)/3_place.odb flow/picture.tcl
	$(MAKE) --no-print-directory pictures DESIGN=mocoa_fe STAGE=3_place

# PICTURES
# The layout and the placement congestion (RUDY) map of one stage, from its DEF.
pictures:
	@mkdir -p $(BUILD)/$(DESIGN)/pictures
	@echo "pictures of $(DESIGN): $(BUILD)/$(DESIGN)/pictures/$(STAGE)*.png"
	@FLOW_DEF=$(CURDIR)/$(BUILD)/$(DESIGN)/$(STAGE).def FLOW_PICTURES=$(CURDIR)/$(BUILD)/$(DESIGN)/pictures/$(STAGE) \
	  FLOW_MACRO_LEFS="$(RAM_LEFS) $(if $(filter mocoa_fe,$(DESIGN)),$(CURDIR)/$(TILE)/mocoa_tile.lef)" \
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
	@$(call check_env,mocoa_fe,$(CURDIR)/$(TILE)/mocoa_tile.lef) openroad -no_splash -exit -threads 4 scripts/check_floorplan.tcl \
	  | tee $(TOP)/reports/check_floorplan.txt
	@grep -q ': 0 failed$$' $(TOP)/reports/check_floorplan.txt

early-tile: $(TILE)/3_place.odb
	signoff run signoff/mocoa_tile.toml --early $(TILE)/3_place.def

early-top: $(TOP)/3_place.odb
	signoff run signoff/mocoa_fe.toml --early $(TOP)/3_place.def

# CI
# Each part runs even where an earlier one failed (make -k), and CI fails if any did.
ci: tool-check model-test ci-bench-tile ci-bench-top place-tile place-top early-tile early-top check-tile check-top

model-test:
	$(PYTHON) -m unittest discover -s model

ci-bench-tile: libs
	signoff run signoff/mocoa_tile.toml --only lock,design,bench,mutants -j 4 --out $(BUILD)/signoff/mocoa_tile.bench

ci-bench-top: libs
	signoff run signoff/mocoa_fe.toml --only lock,design,bench,mutants -j 4 --out $(BUILD)/signoff/mocoa_fe.bench

tool-versions:
	@$(TOOL_VERSIONS)

tool-check:
	@$(TOOL_CHECK)

clean:
	rm -rf $(TILE) $(TOP) $(BUILD)/lib

FORCE:
