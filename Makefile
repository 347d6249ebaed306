# Nashira-HIB build

.DEFAULT_GOAL := all
include tools/tools.mk
-include model/model.mk
-include tools/sim.mk

BUILD ?= build
PYTHON ?= python3

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LIB_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_1P := RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_2P := RM_IHPSG13_2P_512x32_c2_bm_bist
sram_lib = $(KIT)/sg13g2_sram/lib/$(1)_$(2).lib

# Sources in dependency order, as design.json lists them
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LANE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/hib_lane.json"))["files"]))')

LANE := $(BUILD)/hib_lane
TOP := $(BUILD)/hib
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LANE_VIEWS := $(foreach corner,$(CORNERS),$(LANE)/views/hib_lane_$(corner).lib)

export BUILD PDK_ROOT FLOW_HOME THREADS

.PHONY: all synth cells lane top equiv early check-floorplan function images clean

all: lane top

lane: $(LANE)/5_place.odb
top: $(TOP)/5_place.odb $(LANE_VIEWS)

# Synthesis
synth: $(LANE)/synth.v $(TOP)/synth.v

$(LANE)/synth.v: $(LANE_RTL) constraints/hib_lane.sdc constraints/hib_lane.func.sdc tools/synth.tcl
	mkdir -p $(@D)
	$(call synthesize,hib_lane,$(LANE_RTL),constraints/hib_lane.func.sdc,$(@D),$(CELL_LIB_SLOW) $(call sram_lib,$(SRAM_1P),slow_1p08V_125C))
	$(PYTHON) scripts/cell_count.py --lane $(@D)/synth_cells.txt | tee $(@D)/cell_count.txt

$(TOP)/synth.v: $(RTL) constraints/hib.sdc constraints/hib.func.sdc tools/synth.tcl $(LANE)/views/hib_lane_slow_1p08V_125C.lib
	mkdir -p $(@D)
	$(call synthesize,hib,$(RTL),constraints/hib.func.sdc,$(@D),$(CELL_LIB_SLOW) $(call sram_lib,$(SRAM_2P),slow_1p08V_125C) $(LANE)/views/hib_lane_slow_1p08V_125C.lib,hib_lane)
	$(PYTHON) scripts/cell_count.py --top $(@D)/synth_cells.txt | tee $(@D)/cell_count.txt

# Lane layout
$(LANE)/2_floorplan.odb: $(LANE)/synth.v flow/common.tcl flow/scan.tcl flow/hib_lane/setup.tcl flow/hib_lane/floorplan.tcl constraints/hib_lane.sdc
	$(call layout,flow/hib_lane/floorplan.tcl,$(LANE)/2_floorplan.log)

$(LANE)/3_grid.odb: $(LANE)/2_floorplan.odb flow/hib_lane/grid.tcl
	$(call layout,flow/hib_lane/grid.tcl,$(LANE)/3_grid.log)

$(LANE)/4_global.odb: $(LANE)/3_grid.odb flow/hib_lane/global.tcl
	$(call layout,flow/hib_lane/global.tcl,$(LANE)/4_global.log)

$(LANE)/5_place.odb: $(LANE)/4_global.odb flow/hib_lane/place.tcl
	$(call layout,flow/hib_lane/place.tcl,$(LANE)/5_place.log)

# Equivalence of the placed lane, scan stitched, with its RTL
LANE_LIBS := $(CELL_LIB_SLOW) $(call sram_lib,$(SRAM_1P),slow_1p08V_125C)

$(LANE)/equiv/passed: $(LANE)/5_place.odb tools/equiv.yaml.in scripts/strip_ports.py
	$(call equivalence,hib_lane,$(LANE)/5_place.v,$(LANE)/equiv,$(LANE_LIBS),clk,$(LANE_RTL))
	touch $@

# Lane views for the top

$(LANE)/views/hib_lane_%.lib: $(LANE)/5_place.odb flow/hib_lane/views.tcl
	mkdir -p $(@D)
	VIEW_CORNER=$* $(call layout,flow/hib_lane/views.tcl,$(LANE)/views/$*.log)

$(LANE)/views/hib_lane.lef: $(LANE)/views/hib_lane_typ_1p20V_25C.lib

# Top layout
$(TOP)/2_floorplan.odb: $(TOP)/synth.v $(LANE)/views/hib_lane.lef flow/common.tcl flow/scan.tcl flow/hib/setup.tcl flow/hib/floorplan.tcl constraints/hib.sdc
	$(call layout,flow/hib/floorplan.tcl,$(TOP)/2_floorplan.log)

$(TOP)/3_grid.odb: $(TOP)/2_floorplan.odb flow/hib/grid.tcl
	$(call layout,flow/hib/grid.tcl,$(TOP)/3_grid.log)

$(TOP)/4_global.odb: $(TOP)/3_grid.odb flow/hib/global.tcl
	$(call layout,flow/hib/global.tcl,$(TOP)/4_global.log)

$(TOP)/5_place.odb: $(TOP)/4_global.odb flow/hib/place.tcl
	$(call layout,flow/hib/place.tcl,$(TOP)/5_place.log)

# Checks
equiv: $(LANE)/equiv/passed

early: $(LANE)/5_place.odb $(TOP)/5_place.odb
	signoff run signoff/hib_lane.toml --early $(LANE)/5_place.def --out $(BUILD)/signoff/hib_lane.early
	signoff run signoff/hib.toml --early $(TOP)/5_place.def --out $(BUILD)/signoff/hib.early

function:
	signoff run signoff/hib_lane.toml --only lock,design,bench --out $(BUILD)/signoff/hib_lane.function
	signoff run signoff/hib.toml --only lock,design,bench --out $(BUILD)/signoff/hib.function

CELL_LEFS := --lef $(PLATFORM)/lef/sg13g2_stdcell.lef
check-floorplan: $(LANE)/5_place.odb $(TOP)/5_place.odb
	$(PYTHON) scripts/check_floorplan.py hib_lane --outline $(LANE)/2_outline.def --placed $(LANE)/5_place.def \
	  $(CELL_LEFS) --lef $(KIT)/sg13g2_sram/lef/$(SRAM_1P).lef --settings flow/hib_lane/setup.tcl
	$(PYTHON) scripts/check_floorplan.py hib --outline $(TOP)/2_outline.def --placed $(TOP)/5_place.def \
	  $(CELL_LEFS) --lef $(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef --lef $(LANE)/views/hib_lane.lef --settings flow/hib/setup.tcl --signoff signoff/hib.toml

cells: $(LANE)/synth.v $(TOP)/synth.v
	$(PYTHON) scripts/cell_count.py --lane $(LANE)/synth_cells.txt --top $(TOP)/synth_cells.txt

# Pictures of the placed levels for the run records
images: $(LANE)/5_place.odb $(TOP)/5_place.odb flow/image.tcl
	mkdir -p $(BUILD)/images
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(KIT)/sg13g2_sram/lef/$(SRAM_1P).lef" IMAGE_DEF=$(LANE)/5_place.def \
	  IMAGE_PNG=$(BUILD)/images/hib_lane_place.png IMAGE_RESOLUTION=2.5 openroad -exit -no_init flow/image.tcl >$(BUILD)/images/hib_lane.log 2>&1
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef $(LANE)/views/hib_lane.lef" IMAGE_DEF=$(TOP)/5_place.def \
	  IMAGE_PNG=$(BUILD)/images/hib_place.png IMAGE_RESOLUTION=3 openroad -exit -no_init flow/image.tcl >$(BUILD)/images/hib.log 2>&1

clean:
	rm -rf $(LANE) $(TOP)
