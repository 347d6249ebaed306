# Nashira-HIB build

.DEFAULT_GOAL := all
include tools/tools.mk
-include model/model.mk
-include tools/sim.mk

BUILD ?= build
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)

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

# Speed grade: the 115 MHz levels of releases 1.0 and 1.1 by default, or
# GRADE=130 for the 130 MHz grade of release 1.2. A grade builds in
# folders of its own, from constraints of its own, and takes the pins of
# the 115 MHz levels, which must be built first.
GRADE ?=
export GRADE
grade := $(if $(GRADE),_$(GRADE))
LANE_NAME := hib_lane$(grade)
TOP_NAME := hib$(grade)
LANE := $(BUILD)/$(LANE_NAME)
TOP := $(BUILD)/$(TOP_NAME)
LANE_SDC := constraints/hib_lane.sdc $(if $(GRADE),constraints/hib_lane$(grade).sdc)
TOP_SDC := constraints/hib.sdc $(if $(GRADE),constraints/hib$(grade).sdc)

# Release 1.0's levels, on which ECO 1 is made
BASE_LANE := $(BUILD)/hib_lane
BASE_TOP := $(BUILD)/hib
SATURATION := $(BUILD)/hib_saturation
SATURATION_SRC := $(SATURATION)/src

# The top that the release hands off and the own checks judge, and its
# sign-off name: the ECO's for release 1.1, the grade's own top for a
# grade. Release 1.0's top alone is RELEASE_TOP=$(TOP) RELEASE_TOP_NAME=hib.
ifeq ($(GRADE),)
RELEASE_TOP ?= $(SATURATION)
RELEASE_TOP_NAME ?= hib_saturation
else
RELEASE_TOP ?= $(TOP)
RELEASE_TOP_NAME ?= $(TOP_NAME)
endif
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
MODES := func shift mbist
LANE_VIEWS := $(foreach corner,$(CORNERS),$(LANE)/views/hib_lane_$(corner).lib)
BASE_LANE_VIEWS := $(foreach corner,$(CORNERS),$(BASE_LANE)/views/hib_lane_$(corner).lib)
TOP_VIEWS := $(foreach corner,$(CORNERS),$(TOP)/views/hib_$(corner).lib)

export BUILD PDK_ROOT FLOW_HOME THREADS

.PHONY: enable-picture delayed-picture eco-picture all synth cells grade-designs lane top lane-gds top-gds layout hotspot-before handoff handoff-power signoff flat-timing own-checks ir-share current-density eco equiv early check-floorplan function images clean

all: lane top

# Through placement, as CI runs them, and on to GDS
lane: $(LANE)/5_place.odb
top: $(TOP)/5_place.odb $(LANE_VIEWS)
lane-gds: $(LANE)/final.gds $(LANE_VIEWS)
top-gds: $(TOP)/final.gds $(TOP_VIEWS)
layout: lane-gds top-gds

# A stage runs again only when the content of its inputs has changed, not
# just their dates. The hash of the inputs is kept beside the target.
inputs_hash = cat $^ | sha256sum | cut -d' ' -f1
unchanged = { [ -f $@ ] && [ "$$($(inputs_hash))" = "$$(cat $@.inputs 2>/dev/null)" ] && touch $@ && echo "$@: inputs unchanged"; }
record_inputs = $(inputs_hash) >$@.inputs

# Synthesis
synth: $(LANE)/synth.v $(TOP)/synth.v

$(LANE)/synth.v: $(LANE_RTL) $(LANE_SDC) constraints/$(LANE_NAME).func.sdc tools/synth.tcl
	mkdir -p $(@D)
	@$(unchanged) || { echo "$@"; $(call synthesize,hib_lane,$(LANE_RTL),constraints/$(LANE_NAME).func.sdc,$(@D),$(CELL_LIB_SLOW) $(call sram_lib,$(SRAM_1P),slow_1p08V_125C)) && \
	  $(PYTHON) scripts/cell_count.py --lane $(@D)/synth_cells.txt | tee $(@D)/cell_count.txt && $(record_inputs); }

# A grade implements release 1.1's function: the RTL with ECO 1's patch
ifeq ($(GRADE),)
TOP_RTL = $(RTL)
TOP_RTL_FILES := $(RTL)
else
TOP_RTL = $(SATURATION_RTL)
TOP_RTL_FILES := $(SATURATION_SRC)/design.json
endif

$(TOP)/synth.v: $(TOP_RTL_FILES) $(TOP_SDC) constraints/$(TOP_NAME).func.sdc tools/synth.tcl $(LANE)/views/hib_lane_slow_1p08V_125C.lib
	mkdir -p $(@D)
	@$(unchanged) || { echo "$@"; $(call synthesize,hib,$(TOP_RTL),constraints/$(TOP_NAME).func.sdc,$(@D),$(CELL_LIB_SLOW) $(call sram_lib,$(SRAM_2P),slow_1p08V_125C) $(LANE)/views/hib_lane_slow_1p08V_125C.lib,hib_lane) && \
	  $(PYTHON) scripts/cell_count.py --top $(@D)/synth_cells.txt | tee $(@D)/cell_count.txt && $(record_inputs); }

# A grade's levels get spare cells after global placement (release 2.0)
SPARE_FLOW := $(if $(GRADE),flow/spares.tcl scripts/spares.py)

# Lane layout
LANE_SETUP := flow/common.tcl tools/hooks.tcl flow/scan.tcl flow/hib_lane/setup.tcl $(LANE_SDC)

$(LANE)/2_floorplan.odb: $(LANE)/synth.v $(LANE_SETUP) flow/hib_lane/floorplan.tcl $(if $(GRADE),$(BASE_LANE)/2_outline.def)
	@$(unchanged) || { echo "$@"; $(call layout,flow/hib_lane/floorplan.tcl,$(LANE)/2_floorplan.log) && $(record_inputs); }

$(LANE)/3_grid.odb: $(LANE)/2_floorplan.odb $(LANE_SETUP) flow/hib_lane/grid.tcl
	@$(unchanged) || { echo "$@"; $(call layout,flow/hib_lane/grid.tcl,$(LANE)/3_grid.log) && $(record_inputs); }

$(LANE)/4_global.odb: $(LANE)/3_grid.odb $(LANE_SETUP) flow/hib_lane/global.tcl $(SPARE_FLOW)
	@$(unchanged) || { echo "$@"; $(call layout,flow/hib_lane/global.tcl,$(LANE)/4_global.log) && $(record_inputs); }

$(LANE)/5_place.odb: $(LANE)/4_global.odb $(LANE_SETUP) flow/place.tcl
	@$(unchanged) || { echo "$@"; LEVEL=hib_lane $(call layout,flow/place.tcl,$(LANE)/5_place.log) && $(record_inputs); }

$(LANE)/6_clock.odb: $(LANE)/5_place.odb $(LANE_SETUP) flow/hib_lane/clock.tcl
	@$(unchanged) || { echo "$@"; $(call layout,flow/hib_lane/clock.tcl,$(LANE)/6_clock.log) && $(record_inputs); }

$(LANE)/7_repair.odb: $(LANE)/6_clock.odb $(LANE_SETUP) flow/repair.tcl
	@$(unchanged) || { echo "$@"; LEVEL=hib_lane $(call layout,flow/repair.tcl,$(LANE)/7_repair.log) && $(record_inputs); }

$(LANE)/8_groute.odb: $(LANE)/7_repair.odb $(LANE_SETUP) flow/hib_lane/groute.tcl
	@$(unchanged) || { echo "$@"; $(call layout,flow/hib_lane/groute.tcl,$(LANE)/8_groute.log) && $(record_inputs); }

$(LANE)/9_route.odb: $(LANE)/8_groute.odb $(LANE_SETUP) flow/route.tcl
	@$(unchanged) || { echo "$@"; LEVEL=hib_lane $(call layout,flow/route.tcl,$(LANE)/9_route.log) && $(record_inputs); }

$(LANE)/10_fill.odb: $(LANE)/9_route.odb $(LANE_SETUP) flow/fill.tcl
	@$(unchanged) || { echo "$@"; LEVEL=hib_lane $(call layout,flow/fill.tcl,$(LANE)/10_fill.log) && $(record_inputs); }

$(LANE)/final.odb: $(LANE)/10_fill.odb $(LANE_SETUP) flow/final.tcl
	@$(unchanged) || { echo "$@"; LEVEL=hib_lane $(call layout,flow/final.tcl,$(LANE)/final.log) && $(record_inputs); }

# GDS: the routed DEF over the kit's layer map, with the cells' own layouts
CELL_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds
stream = klayout -zz -r flow/stream.py -rd def=$(1) -rd tech=$(PLATFORM)/sg13g2.lyt \
  -rd "lefs=$(TECH_LEF) $(PLATFORM)/lef/sg13g2_stdcell.lef $(2)" -rd "cells=$(CELL_GDS) $(3)" -rd out=$(4) >$(4:.gds=_gds.log) 2>&1 || \
  { tail -n 5 $(4:.gds=_gds.log); exit 1; }

$(LANE)/final.gds: $(LANE)/final.odb flow/stream.py
	@$(unchanged) || { echo "$@"; $(call stream,$(LANE)/final.def,$(KIT)/sg13g2_sram/lef/$(SRAM_1P).lef,$(KIT)/sg13g2_sram/gds/$(SRAM_1P).gds,$@) && $(record_inputs); }

# Equivalence of the placed lane, scan stitched, with its RTL
LANE_LIBS := $(CELL_LIB_SLOW) $(call sram_lib,$(SRAM_1P),slow_1p08V_125C)

$(LANE)/equiv/passed: $(LANE)/5_place.odb tools/equiv.yaml.in scripts/strip_ports.py
	$(call equivalence,hib_lane,$(LANE)/5_place.v,$(LANE)/equiv,$(LANE_LIBS),clk,$(LANE_RTL))
	touch $@

# Lane views for the top

# One session for each corner: with several corners loaded, every view
# would take the slow corner's clock-to-output
$(LANE)/views/hib_lane_%.lib: $(LANE)/final.odb $(LANE_SDC) flow/hib_lane/views.tcl
	mkdir -p $(@D)
	@$(unchanged) || { echo "$@"; VIEW_CORNER=$* $(call layout,flow/hib_lane/views.tcl,$(LANE)/views/$*.log) && $(record_inputs); }

$(LANE)/views/hib_lane.lef: $(LANE)/views/hib_lane_typ_1p20V_25C.lib

# Top layout
TOP_SETUP := flow/common.tcl tools/hooks.tcl flow/scan.tcl flow/hib/setup.tcl $(TOP_SDC) $(LANE_VIEWS)
BASE_TOP_SETUP := flow/common.tcl tools/hooks.tcl flow/scan.tcl flow/hib/setup.tcl constraints/hib.sdc $(BASE_LANE_VIEWS)

$(TOP)/2_floorplan.odb: $(TOP)/synth.v $(LANE)/views/hib_lane.lef $(TOP_SETUP) flow/hib/floorplan.tcl $(if $(GRADE),$(BASE_TOP)/2_outline.def)
	@$(unchanged) || { echo "$@"; $(call layout,flow/hib/floorplan.tcl,$(TOP)/2_floorplan.log) && $(record_inputs); }

$(TOP)/3_grid.odb: $(TOP)/2_floorplan.odb $(TOP_SETUP) flow/hib/grid.tcl
	@$(unchanged) || { echo "$@"; $(call layout,flow/hib/grid.tcl,$(TOP)/3_grid.log) && $(record_inputs); }

$(TOP)/4_global.odb: $(TOP)/3_grid.odb $(TOP_SETUP) flow/hib/global.tcl $(SPARE_FLOW) $(if $(GRADE),$(BASE_TOP)/final.odb $(SATURATION)/final.odb)
	@$(unchanged) || { echo "$@"; $(call layout,flow/hib/global.tcl,$(TOP)/4_global.log) && $(record_inputs); }

$(TOP)/5_place.odb: $(TOP)/4_global.odb $(TOP_SETUP) flow/place.tcl
	@$(unchanged) || { echo "$@"; LEVEL=hib $(call layout,flow/place.tcl,$(TOP)/5_place.log) && $(record_inputs); }

$(TOP)/6_clock.odb: $(TOP)/5_place.odb $(TOP_SETUP) flow/hib/clock.tcl
	@$(unchanged) || { echo "$@"; $(call layout,flow/hib/clock.tcl,$(TOP)/6_clock.log) && $(record_inputs); }

$(TOP)/7_repair.odb: $(TOP)/6_clock.odb $(TOP_SETUP) flow/repair.tcl
	@$(unchanged) || { echo "$@"; LEVEL=hib $(call layout,flow/repair.tcl,$(TOP)/7_repair.log) && $(record_inputs); }

$(TOP)/8_groute.odb: $(TOP)/7_repair.odb $(TOP_SETUP) flow/hib/groute.tcl
	@$(unchanged) || { echo "$@"; $(call layout,flow/hib/groute.tcl,$(TOP)/8_groute.log) && $(record_inputs); }

$(TOP)/9_route.odb: $(TOP)/8_groute.odb $(TOP_SETUP) flow/route.tcl
	@$(unchanged) || { echo "$@"; LEVEL=hib $(call layout,flow/route.tcl,$(TOP)/9_route.log) && $(record_inputs); }

$(TOP)/10_fill.odb: $(TOP)/9_route.odb $(TOP_SETUP) flow/fill.tcl
	@$(unchanged) || { echo "$@"; LEVEL=hib $(call layout,flow/fill.tcl,$(TOP)/10_fill.log) && $(record_inputs); }

$(TOP)/final.odb: $(TOP)/10_fill.odb $(TOP_SETUP) flow/final.tcl
	@$(unchanged) || { echo "$@"; LEVEL=hib $(call layout,flow/final.tcl,$(TOP)/final.log) && $(record_inputs); }

$(TOP)/final.gds: $(TOP)/final.odb $(LANE)/final.gds flow/stream.py
	@$(unchanged) || { echo "$@"; $(call stream,$(TOP)/final.def,$(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef $(LANE)/views/hib_lane.lef,$(KIT)/sg13g2_sram/gds/$(SRAM_2P).gds $(LANE)/final.gds,$@) && $(record_inputs); }

$(TOP)/views/hib_%.lib: $(TOP)/final.odb $(TOP_SDC) flow/hib/views.tcl
	mkdir -p $(@D)
	@$(unchanged) || { echo "$@"; VIEW_CORNER=$* $(call layout,flow/hib/views.tcl,$(TOP)/views/$*.log) && $(record_inputs); }

$(TOP)/views/hib.lef: $(TOP)/views/hib_typ_1p20V_25C.lib

# The ECO's top, for the hand-off of release 1.1
$(SATURATION)/views/hib_%.lib: $(SATURATION)/final.odb $(TOP_SDC) flow/hib/views.tcl
	mkdir -p $(@D)
	@$(unchanged) || { echo "$@"; VIEW_TOP=$(SATURATION) VIEW_CORNER=$* $(call layout,flow/hib/views.tcl,$(SATURATION)/views/$*.log) && $(record_inputs); }

$(SATURATION)/views/hib.lef: $(SATURATION)/views/hib_typ_1p20V_25C.lib

# ECO on a routed level, from a script of edits in eco/:
#   make eco ECO_LEVEL=hib ECO_EDITS=eco/NAME.tcl
eco:
	test -f "$(ECO_EDITS)" && test -f $(BUILD)/$(ECO_LEVEL)/final.odb
	ECO_LEVEL=$(ECO_LEVEL) ECO_EDITS=$(ECO_EDITS) $(call layout,flow/eco.tcl,$(BUILD)/$(ECO_LEVEL)/eco.log)
	$(call stream,$(BUILD)/$(ECO_LEVEL)/eco.def,$(ECO_LEFS_$(ECO_LEVEL)),$(ECO_GDS_$(ECO_LEVEL)),$(BUILD)/$(ECO_LEVEL)/eco.gds)

ECO_LEFS_hib_lane := $(KIT)/sg13g2_sram/lef/$(SRAM_1P).lef
ECO_GDS_hib_lane := $(KIT)/sg13g2_sram/gds/$(SRAM_1P).gds
ECO_LEFS_hib := $(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef $(LANE)/views/hib_lane.lef
ECO_GDS_hib := $(KIT)/sg13g2_sram/gds/$(SRAM_2P).gds $(LANE)/final.gds

# ECO 1, saturation status (release 1.1). Its RTL, testbench and model
# changes are patches in eco/saturation, applied to a copy of the sources,
# so that the targets above still build release 1.0.
SATURATION_PATCHES := $(sort $(wildcard eco/saturation/*.patch))
SATURATION_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SATURATION_SRC)/design.json"))["files"]))')

.PHONY: saturation-sources saturation-synth saturation-model-test
saturation-sources: $(SATURATION_SRC)/design.json
saturation-model-test: $(SATURATION_SRC)/design.json
	$(PYTHON) $(SATURATION_SRC)/model/test_model.py
saturation-synth: $(SATURATION)/synth.v

$(SATURATION_SRC)/design.json: $(SATURATION_PATCHES) design.json $(RTL) $(wildcard tb/*.sv tb/*.txt tb/*.sh tb/models/* model/*.py tests/cases/*.hex) scripts/eco_sources.py
	@$(unchanged) || { echo "$@"; $(PYTHON) scripts/eco_sources.py --out $(SATURATION_SRC) $(SATURATION_PATCHES) && $(record_inputs); }

$(SATURATION)/synth.v: $(SATURATION_SRC)/design.json constraints/hib.sdc constraints/hib.func.sdc tools/synth.tcl $(BASE_LANE)/views/hib_lane_slow_1p08V_125C.lib
	mkdir -p $(@D)
	@$(unchanged) || { echo "$@"; $(call synthesize,hib,$(SATURATION_RTL),constraints/hib.func.sdc,$(@D),$(CELL_LIB_SLOW) $(call sram_lib,$(SRAM_2P),slow_1p08V_125C) $(BASE_LANE)/views/hib_lane_slow_1p08V_125C.lib,hib_lane) && \
	  $(PYTHON) scripts/cell_count.py --top $(@D)/synth_cells.txt | tee $(@D)/cell_count.txt && $(record_inputs); }

# The ECO's layout: release 1.0's routed top with the new logic, cut at
# nets that release 1.0 has, which are found by their function
$(SATURATION)/cut_nets.tcl: $(BASE_TOP)/final.odb scripts/eco_saturation_nets.py scripts/netlist_function.py
	mkdir -p $(@D)
	@$(unchanged) || { echo "$@"; $(PYTHON) scripts/eco_saturation_nets.py --netlist $(BASE_TOP)/final.v --lib $(CELL_LIB_SLOW) \
	  --out $@ | tee $(@D)/cut_nets.txt && $(record_inputs); }

$(SATURATION)/final.odb: $(BASE_TOP)/final.odb $(SATURATION)/cut_nets.tcl $(BASE_TOP_SETUP) flow/hib/eco_saturation.tcl
	@$(unchanged) || { echo "$@"; $(call layout,flow/hib/eco_saturation.tcl,$(SATURATION)/eco.log) && $(record_inputs); }

$(SATURATION)/final.gds: $(SATURATION)/final.odb $(BASE_LANE)/final.gds flow/stream.py
	@$(unchanged) || { echo "$@"; $(call stream,$(SATURATION)/final.def,$(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef $(BASE_LANE)/views/hib_lane.lef,$(KIT)/sg13g2_sram/gds/$(SRAM_2P).gds $(BASE_LANE)/final.gds,$@) && $(record_inputs); }

.PHONY: saturation
saturation: $(SATURATION)/final.gds $(SATURATION)/synth.v

# ECO 2, the delayed-coincidence filter (release 2.1), made in metal alone
# on a grade's routed levels of release 2.0. Its RTL, model and testbench
# changes are patches in eco/delayed against release 2.0's sources (ECO 1's
# patches applied first), so that release 2.0 still rebuilds by checksum.
# The sources are the same for both grades; each grade's ECO levels have a
# design.json of their own with the grade's period.
DELAYED_PATCHES := $(sort $(wildcard eco/delayed/*.patch))
DELAYED_SRC := $(BUILD)/eco_delayed/src
DELAYED_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DELAYED_SRC)/design.json"))["files"]))')
DELAYED_LANE := $(LANE)_delayed
DELAYED_TOP := $(TOP)_delayed

.PHONY: delayed-sources delayed-model-test delayed-designs
delayed-sources: $(DELAYED_SRC)/design.json
delayed-model-test: $(DELAYED_SRC)/design.json
	$(PYTHON) $(DELAYED_SRC)/model/test_model.py
delayed-designs: $(DELAYED_LANE)/design.json $(DELAYED_TOP)/design.json

$(DELAYED_SRC)/design.json: $(SATURATION_PATCHES) $(DELAYED_PATCHES) design.json $(RTL) $(wildcard tb/*.sv tb/*.txt tb/*.sh tb/models/* model/*.py tests/cases/*.hex) scripts/eco_sources.py
	@$(unchanged) || { echo "$@"; $(PYTHON) scripts/eco_sources.py --out $(DELAYED_SRC) $(SATURATION_PATCHES) $(DELAYED_PATCHES) && $(record_inputs); }

# The patched RTL synthesized as its level is: the netlist that the ECO's
# layout must equal. Its operators (sums, products) are built as release
# 2.0's synthesis of the level built them, from that run's choices file:
# the ECO keeps release 2.0's gates, and a product built in another form
# leaves sign-off's register-by-register proof undecided.
DELAYED_LANE_RTL = $(addprefix $(DELAYED_SRC)/,$(LANE_RTL))
$(DELAYED_LANE)/synth.v: $(DELAYED_SRC)/design.json $(LANE_SDC) constraints/$(LANE_NAME).func.sdc tools/synth.tcl $(LANE)/synth.v
	test -n "$(GRADE)" && mkdir -p $(@D) && test -s $(LANE)/synth_choices.txt
	@$(unchanged) || { echo "$@"; $(call synthesize,hib_lane,$(DELAYED_LANE_RTL),constraints/$(LANE_NAME).func.sdc,$(@D),$(CELL_LIB_SLOW) $(call sram_lib,$(SRAM_1P),slow_1p08V_125C),,$(LANE)/synth_choices.txt) && \
	  $(PYTHON) scripts/cell_count.py --lane $(@D)/synth_cells.txt | tee $(@D)/cell_count.txt && $(record_inputs); }

$(DELAYED_TOP)/synth.v: $(DELAYED_SRC)/design.json $(TOP_SDC) constraints/$(TOP_NAME).func.sdc tools/synth.tcl $(DELAYED_LANE)/views/hib_lane_slow_1p08V_125C.lib $(TOP)/synth.v
	test -n "$(GRADE)" && mkdir -p $(@D) && test -s $(TOP)/synth_choices.txt
	@$(unchanged) || { echo "$@"; $(call synthesize,hib,$(DELAYED_RTL),constraints/$(TOP_NAME).func.sdc,$(@D),$(CELL_LIB_SLOW) $(call sram_lib,$(SRAM_2P),slow_1p08V_125C) $(DELAYED_LANE)/views/hib_lane_slow_1p08V_125C.lib,hib_lane,$(TOP)/synth_choices.txt) && \
	  $(PYTHON) scripts/cell_count.py --top $(@D)/synth_cells.txt | tee $(@D)/cell_count.txt && $(record_inputs); }

# The ECO's edits on a routed level of release 2.0, proved against the
# patched function
DELAYED_MAP_LEFS = --tech-lef $(TECH_LEF) --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --lef $(KIT)/sg13g2_sram/lef/$(SRAM_1P).lef \
  --lef $(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef --lef $(LANE)/views/hib_lane.lef
delayed_map = $(PYTHON) scripts/eco_delayed_map.py --level $(1) --netlist $(2)/final.v --def $(2)/final.def --lib $(CELL_LIB_SLOW) $(DELAYED_MAP_LEFS) \
  --edits $(3)/eco_edits.tcl --record $(3)/eco_map.json $(4) >$(3)/eco_map.txt 2>&1 || { tail -n 5 $(3)/eco_map.txt; exit 1; }
$(DELAYED_LANE)/eco_edits.tcl: $(LANE)/final.odb scripts/eco_delayed_map.py scripts/netlist_function.py
	test -n "$(GRADE)" && mkdir -p $(@D)
	$(call delayed_map,hib_lane,$(LANE),$(@D))
	! $(PYTHON) scripts/eco_delayed_map.py --level hib_lane --netlist $(LANE)/final.v --def $(LANE)/final.def --lib $(CELL_LIB_SLOW) $(DELAYED_MAP_LEFS) \
	  --edits $(@D)/eco_planted.tcl --record $(@D)/eco_planted.json --plant >$(@D)/eco_planted.txt 2>&1
	grep -q 'head flag: the edited net .* does not have the patched function' $(@D)/eco_planted.txt

$(DELAYED_TOP)/eco_edits.tcl: $(TOP)/final.odb scripts/eco_delayed_map.py scripts/netlist_function.py
	test -n "$(GRADE)" && mkdir -p $(@D)
	$(call delayed_map,hib,$(TOP),$(@D))

# The metal-only stage on release 2.0's routed lane and top: only the
# edits, routed on Metal1 to Metal3; the lane's views are written again and
# the top is timed with them
ECO_METAL_SETUP := flow/common.tcl tools/hooks.tcl flow/scan.tcl flow/eco_metal.tcl
DELAYED_LANE_VIEWS := $(foreach corner,$(CORNERS),$(DELAYED_LANE)/views/hib_lane_$(corner).lib)

$(DELAYED_LANE)/final.odb: $(LANE)/final.odb $(DELAYED_LANE)/eco_edits.tcl $(ECO_METAL_SETUP) flow/hib_lane/setup.tcl $(LANE_SDC)
	test -n "$(GRADE)"
	@$(unchanged) || { echo "$@"; ECO_LEVEL=hib_lane ECO_BASE=$(LANE) ECO_OUT=$(@D) ECO_EDITS=$(@D)/eco_edits.tcl \
	  $(call layout,flow/eco_metal.tcl,$(@D)/eco.log) && $(record_inputs); }

$(DELAYED_LANE)/final.gds: $(DELAYED_LANE)/final.odb flow/stream.py
	@$(unchanged) || { echo "$@"; $(call stream,$(DELAYED_LANE)/final.def,$(KIT)/sg13g2_sram/lef/$(SRAM_1P).lef,$(KIT)/sg13g2_sram/gds/$(SRAM_1P).gds,$@) && $(record_inputs); }

# One session for each corner, as for release 2.0's lane. The abstract must
# come out as release 2.0's but for the antenna figures of evt_data[45],
# which now reaches gates.
$(DELAYED_LANE)/views/hib_lane_%.lib: $(DELAYED_LANE)/final.odb $(LANE_SDC) flow/hib_lane/views.tcl
	mkdir -p $(@D)
	@$(unchanged) || { echo "$@"; VIEW_LANE=$(DELAYED_LANE) VIEW_CORNER=$* $(call layout,flow/hib_lane/views.tcl,$(@D)/$*.log) && $(record_inputs); }

$(DELAYED_LANE)/views/hib_lane.lef: $(DELAYED_LANE)/views/hib_lane_typ_1p20V_25C.lib

$(DELAYED_LANE)/views/abstract.txt: $(DELAYED_LANE)/views/hib_lane.lef $(LANE)/views/hib_lane.lef
	grep -v -e '^# ' -e '^ *ANTENNA' $(LANE)/views/hib_lane.lef >$(@D)/release_2_0.lef.txt
	grep -v -e '^# ' -e '^ *ANTENNA' $< | diff $(@D)/release_2_0.lef.txt - >$@.diff || { cat $@.diff; exit 1; }
	diff $(LANE)/views/hib_lane.lef $< | grep '^[<>]' | grep -v '^[<>] # ' >$@.tmp || true
	echo "abstract as release 2.0's but for $$(grep -c '^> *ANTENNA' $@.tmp) antenna lines added and $$(grep -c '^< *ANTENNA' $@.tmp) removed" >$@
	cat $@.tmp >>$@ && rm -f $@.tmp && cat $@

# The top's first stage: the supply's TopMetal2 drawn back where two lines
# break the kit's wide-line space rule TM2.bR (tap rails, west strip), with
# every via array, tap pin, cell and signal wire as in release 2.0; the
# metal-only stage then starts from it
$(DELAYED_TOP)/supply/final.odb: $(TOP)/final.odb flow/eco_supply.tcl
	test -n "$(GRADE)" && mkdir -p $(@D)
	@$(unchanged) || { echo "$@"; ECO_BASE=$(TOP) ECO_OUT=$(@D) $(call layout,flow/eco_supply.tcl,$(@D)/supply.log) && $(record_inputs); }

$(DELAYED_TOP)/final.odb: $(DELAYED_TOP)/supply/final.odb $(DELAYED_TOP)/eco_edits.tcl $(ECO_METAL_SETUP) flow/hib/setup.tcl $(TOP_SDC) $(DELAYED_LANE_VIEWS) $(DELAYED_LANE)/views/abstract.txt
	test -n "$(GRADE)"
	@$(unchanged) || { echo "$@"; ECO_LEVEL=hib ECO_BASE=$(DELAYED_TOP)/supply ECO_OUT=$(@D) ECO_EDITS=$(@D)/eco_edits.tcl ECO_LANE_VIEWS=$(DELAYED_LANE)/views \
	  $(call layout,flow/eco_metal.tcl,$(@D)/eco.log) && $(record_inputs); }

$(DELAYED_TOP)/final.gds: $(DELAYED_TOP)/final.odb $(DELAYED_LANE)/final.gds flow/stream.py
	@$(unchanged) || { echo "$@"; $(call stream,$(DELAYED_TOP)/final.def,$(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef $(DELAYED_LANE)/views/hib_lane.lef,$(KIT)/sg13g2_sram/gds/$(SRAM_2P).gds $(DELAYED_LANE)/final.gds,$@) && $(record_inputs); }

# The top's views from the ECO lane's, one session for each corner
$(DELAYED_TOP)/views/hib_%.lib: $(DELAYED_TOP)/final.odb $(TOP_SDC) flow/hib/views.tcl $(DELAYED_LANE)/views/hib_lane_%.lib $(DELAYED_LANE)/views/hib_lane.lef
	mkdir -p $(@D)
	@$(unchanged) || { echo "$@"; VIEW_TOP=$(DELAYED_TOP) VIEW_LANE_VIEWS=$(DELAYED_LANE)/views VIEW_CORNER=$* $(call layout,flow/hib/views.tcl,$(@D)/$*.log) && $(record_inputs); }

$(DELAYED_TOP)/views/hib.lef: $(DELAYED_TOP)/views/hib_typ_1p20V_25C.lib

# The top's abstract must come out as release 2.0's; antenna figures are
# listed apart
$(DELAYED_TOP)/views/abstract.txt: $(DELAYED_TOP)/views/hib.lef $(TOP)/views/hib.lef
	grep -v -e '^# ' -e '^ *ANTENNA' $(TOP)/views/hib.lef >$(@D)/release_2_0.lef.txt
	grep -v -e '^# ' -e '^ *ANTENNA' $< | diff $(@D)/release_2_0.lef.txt - >$@.diff || { cat $@.diff; exit 1; }
	diff $(TOP)/views/hib.lef $< | grep '^[<>]' | grep -v '^[<>] # ' >$@.tmp || true
	echo "abstract as release 2.0's but for $$(grep -c '^> *ANTENNA' $@.tmp) antenna lines added and $$(grep -c '^< *ANTENNA' $@.tmp) removed" >$@
	cat $@.tmp >>$@ && rm -f $@.tmp && cat $@

# Constraints of each mode as the routed ECO levels resolve them
$(DELAYED_LANE)/final_%.sdc: $(DELAYED_LANE)/final.odb $(LANE_SDC) flow/sdc.tcl
	SDC_LEVEL=hib_lane SDC_TOP=$(DELAYED_LANE) SDC_MODE=$* $(call layout,flow/sdc.tcl,$(@D)/final_$*_sdc.log)

$(DELAYED_TOP)/final_%.sdc: $(DELAYED_TOP)/final.odb $(TOP_SDC) flow/sdc.tcl $(DELAYED_LANE_VIEWS)
	SDC_LEVEL=hib SDC_TOP=$(DELAYED_TOP) SDC_LANE_VIEWS=$(DELAYED_LANE)/views SDC_MODE=$* $(call layout,flow/sdc.tcl,$(@D)/final_$*_sdc.log)

# Hand-off views of both ECO levels of a grade, with the power and IR
# results of their sign-off runs, and the hand-off check against those
# runs; the abstracts against release 2.0's
DELAYED_HANDOFF = HANDOFF_LANE=$(DELAYED_LANE) HANDOFF_LANE_SIGNOFF=$(SIGNOFF_OUT)/$(LANE_NAME)_delayed \
  HANDOFF_LANE_CONFIG=signoff/$(LANE_NAME)_delayed.toml HANDOFF_TOP=$(DELAYED_TOP) HANDOFF_TOP_SIGNOFF=$(SIGNOFF_OUT)/$(TOP_NAME)_delayed \
  HANDOFF_TOP_CONFIG=signoff/$(TOP_NAME)_delayed.toml HANDOFF=$(BUILD)/handoff$(grade)_delayed HANDOFF_CHECK=$(BUILD)/handoff-check$(grade)_delayed \
  IR_MAPS=runs/grade_$(GRADE)_delayed
.PHONY: delayed-handoff
delayed-handoff: $(DELAYED_LANE)/views/abstract.txt $(DELAYED_TOP)/views/abstract.txt
	test -n "$(GRADE)"
	$(MAKE) $(DELAYED_HANDOFF) handoff
	$(MAKE) $(DELAYED_HANDOFF) handoff-power
	$(MAKE) $(DELAYED_HANDOFF) handoff-check

# The ECO lane's routed netlist proved equal to the patched RTL by the
# equivalence checker, without its fill and decoupling cells
$(DELAYED_LANE)/equiv/passed: $(DELAYED_LANE)/final.odb $(DELAYED_SRC)/design.json tools/equiv.yaml.in scripts/strip_ports.py
	mkdir -p $(@D)
	grep -v -E '^ *sg13g2_(fill|decap)_[0-9]+ ' $(DELAYED_LANE)/final.v >$(DELAYED_LANE)/final_logic.v
	$(call equivalence,hib_lane,$(DELAYED_LANE)/final_logic.v,$(DELAYED_LANE)/equiv,$(LANE_LIBS),clk,$(DELAYED_LANE_RTL))
	touch $@

# The own checks of both ECO levels of a grade: those of release 2.0's
# levels on the ECO's layouts and sign-off runs, with release 2.0's scan
# report (the chains do not change), the masks changed and the ECO lane's
# equivalence with the patched RTL
DELAYED_CHECKS = CHECK_LANE=$(DELAYED_LANE) CHECK_LANE_NAME=$(LANE_NAME)_delayed CHECK_TOP=$(DELAYED_TOP) \
  RELEASE_TOP_NAME=$(TOP_NAME)_delayed CHECK_SCAN_REPORT=$(TOP)/4_global.log CHECKS=$(BUILD)/checks$(grade)_delayed \
  TOP_REFERENCE_DEF=$(BUILD)/hib_saturation_supply/final.def \
  IR_MAPS=runs/grade_$(GRADE)_delayed BENCH_SOURCES=$(DELAYED_SRC)
.PHONY: delayed-own-checks
delayed-own-checks:
	test -n "$(GRADE)"
	$(MAKE) $(DELAYED_CHECKS) -k check-floorplan-top flat-timing ir-share current-density scan-shift reset-x ir-maps tap-currents \
	  offgrid antenna-strict wide-space sram-clocks spare-check mask-compare $(DELAYED_LANE)/equiv/passed \
	  $(if $(filter-out 115,$(GRADE)),stimulus-digest vectors-seeds stimulus-digest-planted)

# Mutants on the lines that ECO 2's RTL patch adds, each built into the
# patched bench and run with every run at both grades' periods. A survivor
# fails the check unless it is listed with its reason, and a mutant that
# changes nothing must survive and so fail it.
.PHONY: delayed-mutants delayed-coverage
DELAYED_MUTANTS = $(CHECKS)/delayed_mutants
delayed_mutants = $(PYTHON) scripts/eco_mutants.py --patch eco/delayed/rtl.patch --sources $(DELAYED_SRC) \
  --survivors tests/cases/eco_delayed_survivors.tsv --jobs $(THREADS)
delayed-mutants: $(DELAYED_SRC)/design.json scripts/eco_mutants.py tests/cases/eco_delayed_survivors.tsv
	rm -rf $(DELAYED_MUTANTS) && mkdir -p $(DELAYED_MUTANTS)
	$(delayed_mutants) --period 7.692 --build $(DELAYED_MUTANTS)/130 --out $(DELAYED_MUTANTS)/mutants_130.tsv
	$(delayed_mutants) --period 8.695 --build $(DELAYED_MUTANTS)/115 --out $(DELAYED_MUTANTS)/mutants_115.tsv
	! $(delayed_mutants) --period 7.692 --plant --mutants planted --build $(DELAYED_MUTANTS)/planted \
	  --out $(DELAYED_MUTANTS)/planted.tsv >$(DELAYED_MUTANTS)/planted.log 2>&1
	grep -e '^FAIL mutant [0-9]* survived' -e '^ECO-MUTANTS FAIL' $(DELAYED_MUTANTS)/planted.log

# Line and branch coverage of the files that ECO 2's RTL patch touches, and
# each added line reached, over every run at 130 MHz. The default branch of
# the lane's request state machine, which no state reaches, must fail it
# when planted as an added line.
DELAYED_COVERAGE = $(CHECKS)/delayed_coverage
delayed_coverage = $(PYTHON) scripts/eco_coverage.py --patch eco/delayed/rtl.patch --sources $(DELAYED_SRC) \
  --build $(DELAYED_COVERAGE)/bench --period 7.692
delayed-coverage: $(DELAYED_SRC)/design.json scripts/eco_coverage.py scripts/eco_mutants.py
	$(delayed_coverage) --jobs $(THREADS) --report $(DELAYED_COVERAGE)/coverage.txt
	! $(delayed_coverage) --from-data --plant rtl/hib_lane_regs.sv:87 --report $(DELAYED_COVERAGE)/planted.txt >/dev/null
	grep '^FAIL rtl/hib_lane_regs.sv:87 not reached' $(DELAYED_COVERAGE)/planted.txt

.PHONY: delayed
delayed: $(DELAYED_LANE)/final.gds $(DELAYED_LANE_VIEWS) $(DELAYED_TOP)/final.gds $(DELAYED_LANE)/synth.v $(DELAYED_TOP)/synth.v \
  $(DELAYED_LANE)/design.json $(DELAYED_TOP)/design.json

# Masks that ECO 2 changes, from each level's GDS against release 2.0's of
# the same grade. Metal1 to Metal3 with Via1 and Via2 may differ, and at the
# top TopMetal2 too, whose supply lines the ECO draws back off the kit's
# rule TM2.bR; a held wiring layer or any base layer that differs fails it.
# A box planted on a base and on a held layer must fail it, one on Metal2
# must pass.
MASK_CHANGEABLE := Metal1,Via1,Metal2,Via2,Metal3
MASK_HELD := Via3,Metal4,Via4,Metal5,TopVia1,TopMetal1,TopVia2,TopMetal2
MASK_CHANGEABLE_TOP := $(MASK_CHANGEABLE),TopMetal2
MASK_HELD_TOP := Via3,Metal4,Via4,Metal5,TopVia1,TopMetal1,TopVia2
MASK_COMPARE = $(CHECKS)/mask_compare
mask_compare = $(PYTHON_EXE) scripts/mask_compare.py --layer-names $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
  --changeable $(MASK_CHANGEABLE) --held $(MASK_HELD) --threads $(THREADS)
mask_compare_top = $(PYTHON_EXE) scripts/mask_compare.py --layer-names $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
  --changeable $(MASK_CHANGEABLE_TOP) --held $(MASK_HELD_TOP) --threads $(THREADS)
.PHONY: mask-compare
mask-compare: $(LANE)/final.gds $(DELAYED_LANE)/final.gds $(TOP)/final.gds $(DELAYED_TOP)/final.gds scripts/mask_compare.py
	test -n "$(GRADE)"
	rm -rf $(MASK_COMPARE) && mkdir -p $(MASK_COMPARE)
	$(mask_compare) --before $(LANE)/final.gds --after $(DELAYED_LANE)/final.gds --cell hib_lane >$(MASK_COMPARE)/hib_lane.txt; \
	  status=$$?; cat $(MASK_COMPARE)/hib_lane.txt; test $$status -eq 0
	$(mask_compare_top) --before $(TOP)/final.gds --after $(DELAYED_TOP)/final.gds --cell hib >$(MASK_COMPARE)/hib.txt; \
	  status=$$?; cat $(MASK_COMPARE)/hib.txt; test $$status -eq 0
	! $(mask_compare) --before $(LANE)/final.gds --after $(DELAYED_LANE)/final.gds --cell hib_lane \
	  --plant base --work $(MASK_COMPARE)/plant >$(MASK_COMPARE)/plant_base.txt
	grep '^MASK-COMPARE FAIL hib_lane: .*Activ\.drawing 1/0' $(MASK_COMPARE)/plant_base.txt
	! $(mask_compare) --before $(LANE)/final.gds --after $(DELAYED_LANE)/final.gds --cell hib_lane \
	  --plant held --work $(MASK_COMPARE)/plant >$(MASK_COMPARE)/plant_held.txt
	grep '^MASK-COMPARE FAIL hib_lane: .*Metal4\.drawing 50/0' $(MASK_COMPARE)/plant_held.txt
	$(mask_compare) --before $(LANE)/final.gds --after $(DELAYED_LANE)/final.gds --cell hib_lane \
	  --plant changeable --work $(MASK_COMPARE)/plant >$(MASK_COMPARE)/plant_changeable.txt
	grep '^MASK-COMPARE PASS hib_lane: masks changed .*Metal2' $(MASK_COMPARE)/plant_changeable.txt
	rm -rf $(MASK_COMPARE)/plant


# Constraints of each mode as the routed level resolves them
$(LANE)/final_%.sdc: $(LANE)/final.odb $(LANE_SDC) flow/sdc.tcl
	SDC_LEVEL=hib_lane SDC_MODE=$* $(call layout,flow/sdc.tcl,$(LANE)/final_$*_sdc.log)

$(TOP)/final_%.sdc: $(TOP)/final.odb $(TOP_SDC) flow/sdc.tcl
	SDC_LEVEL=hib SDC_MODE=$* $(call layout,flow/sdc.tcl,$(TOP)/final_$*_sdc.log)

$(SATURATION)/final_%.sdc: $(SATURATION)/final.odb constraints/hib.sdc flow/sdc.tcl
	SDC_LEVEL=hib SDC_TOP=$(SATURATION) SDC_MODE=$* $(call layout,flow/sdc.tcl,$(SATURATION)/final_$*_sdc.log)

# Hand-off views: GDS, abstract, Liberty of each corner, netlist,
# parasitics and the constraints of each mode, at both levels, with the
# release's top
HANDOFF := $(BUILD)/handoff$(grade)
HANDOFF_TOP ?= $(RELEASE_TOP)
HANDOFF_LANE ?= $(LANE)
HANDOFF_LANE_SIGNOFF ?= $(SIGNOFF_OUT)/$(LANE_NAME)
HANDOFF_LANE_CONFIG ?= signoff/$(LANE_NAME).toml
HANDOFF_LANE_VIEWS = $(foreach corner,$(CORNERS),$(HANDOFF_LANE)/views/hib_lane_$(corner).lib)
HANDOFF_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/$(RELEASE_TOP_NAME)
HANDOFF_TOP_CONFIG ?= signoff/$(RELEASE_TOP_NAME).toml
HANDOFF_TOP_VIEWS = $(foreach corner,$(CORNERS),$(HANDOFF_TOP)/views/hib_$(corner).lib)
handoff: $(HANDOFF_LANE)/final.gds $(HANDOFF_LANE_VIEWS) $(HANDOFF_TOP)/final.gds $(HANDOFF_TOP_VIEWS) \
  $(foreach mode,$(MODES),$(HANDOFF_LANE)/final_$(mode).sdc $(HANDOFF_TOP)/final_$(mode).sdc)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/hib_lane $(HANDOFF)/hib
	cp $(HANDOFF_LANE)/final.gds $(HANDOFF)/hib_lane/hib_lane.gds
	cp $(HANDOFF_LANE)/views/hib_lane.lef $(HANDOFF_LANE_VIEWS) $(HANDOFF)/hib_lane/
	cp $(HANDOFF_LANE)/final.v $(HANDOFF)/hib_lane/hib_lane.v
	cp $(HANDOFF_LANE)/final.spef $(HANDOFF)/hib_lane/hib_lane.spef
	cp $(HANDOFF_TOP)/final.gds $(HANDOFF)/hib/hib.gds
	cp $(HANDOFF_TOP)/views/hib.lef $(HANDOFF_TOP_VIEWS) $(HANDOFF)/hib/
	cp $(HANDOFF_TOP)/final.v $(HANDOFF)/hib/hib.v
	cp $(HANDOFF_TOP)/final.spef $(HANDOFF)/hib/hib.spef
	for mode in $(MODES); do \
	  cp $(HANDOFF_LANE)/final_$$mode.sdc $(HANDOFF)/hib_lane/hib_lane.$$mode.sdc; \
	  cp $(HANDOFF_TOP)/final_$$mode.sdc $(HANDOFF)/hib/hib.$$mode.sdc; \
	done
	cd $(HANDOFF) && find . -type f | sort | xargs sha256sum >SHA256SUMS

# Checks
equiv: $(LANE)/equiv/passed

# The routed top that the own checks judge, with its sign-off run and the
# log that reports its scan chains
CHECK_TOP ?= $(RELEASE_TOP)
CHECKS ?= $(BUILD)/checks$(grade)
CHECK_LANE ?= $(LANE)
CHECK_LANE_NAME ?= $(LANE_NAME)
CHECK_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/$(RELEASE_TOP_NAME)
CHECK_SCAN_REPORT ?= $(if $(filter $(TOP),$(CHECK_TOP)),$(TOP)/4_global.log,$(CHECK_TOP)/eco.log)

# Flat timing of the routed top with its routed lanes, every mode at the
# slow and fast corners
TIMING_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FLAT_RESULTS := $(foreach mode,$(MODES),$(foreach corner,$(TIMING_CORNERS),$(CHECK_TOP)/flat/$(mode)/$(corner)/summary.txt))
flat-timing: $(FLAT_RESULTS)

$(CHECK_TOP)/flat/%/summary.txt: $(CHECK_LANE)/final.odb $(CHECK_TOP)/final.odb scripts/flat_timing.tcl $(TOP_SDC)
	mkdir -p $(@D)
	FLAT_LANE=$(CHECK_LANE) FLAT_TOP=$(CHECK_TOP) FLAT_MODE=$(word 1,$(subst /, ,$*)) FLAT_CORNER=$(word 2,$(subst /, ,$*)) \
	  $(call layout,scripts/flat_timing.tcl,$(@D)/flat.log)

SIGNOFF_OUT := $(BUILD)/signoff

# The project's own checks beside the sign-off command
# The order of SRAM and read-register clocks is a rule of the grades, and
# spare cells are in the grades alone; release 1.1's clocks are reported by
# make sram-clocks alone. The checks of the bench's random streams compare
# a grade's period with release 1.1's, so the 115 MHz grade, which runs at
# release 1.1's period, has none.
own-checks: check-floorplan check-floorplan-top flat-timing mbist-enable-final ir-share current-density scan-shift reset-x ir-maps tap-currents offgrid antenna-strict \
  $(if $(GRADE),sram-clocks spare-check) $(if $(filter-out 115,$(GRADE)),stimulus-digest vectors-seeds stimulus-digest-planted)

# Both read the supply drops and currents of the last sign-off runs
ir-share:
	$(PYTHON) scripts/ir_share.py --top $(CHECK_TOP_SIGNOFF) --lane $(SIGNOFF_OUT)/$(CHECK_LANE_NAME)

current-density:
	$(PYTHON) scripts/current_density.py --signoff $(SIGNOFF_OUT)/$(CHECK_LANE_NAME) --def $(CHECK_LANE)/final.def --lef $(TECH_LEF)
	$(PYTHON) scripts/current_density.py --signoff $(CHECK_TOP_SIGNOFF) --def $(CHECK_TOP)/final.def --lef $(TECH_LEF)

# Shift through every chain, and the outputs after each reset, on the final
# netlists in four states from X. A copy of a netlist can be given instead:
#   make scan-shift LANE_NETLIST=FILE
.PHONY: scan-shift reset-x ir-maps tap-currents hotspots
LANE_NETLIST ?= $(CHECK_LANE)/final.v
TOP_NETLIST ?= $(CHECK_TOP)/final.v
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
LANE_SIM := $(CELL_MODELS) $(KIT)/sg13g2_sram/verilog/$(SRAM_1P).v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(LANE_NETLIST)
TOP_SIM := $(LANE_SIM) $(KIT)/sg13g2_sram/verilog/$(SRAM_2P).v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(TOP_NETLIST)
simulator = $(if $(value netlist_sim),$(call netlist_sim,$(1),$(2),$(3)),$(error no netlist simulation in tools/sim.mk))

scan-shift: $(LANE_NETLIST) $(TOP_NETLIST) $(LANE)/4_global.log $(CHECK_SCAN_REPORT) scripts/scan_shift.py scripts/scan_shift_tb.sv
	rm -rf $(CHECKS)/scan_shift && mkdir -p $(CHECKS)/scan_shift
	$(PYTHON) scripts/scan_shift.py expect --lane $(LANE_NETLIST) --top $(TOP_NETLIST) \
	  --lane-report $(LANE)/4_global.log --top-report $(CHECK_SCAN_REPORT) --out $(CHECKS)/scan_shift/chains.json \
	  >$(CHECKS)/scan_shift/chains.txt
	$(call simulator,$(LANE_SIM) scripts/scan_shift_tb.sv,scan_shift_lane,$(CHECKS)/scan_shift/hib_lane.log)
	$(call simulator,$(TOP_SIM) scripts/scan_shift_tb.sv,scan_shift_top,$(CHECKS)/scan_shift/hib.log)
	$(PYTHON) scripts/scan_shift.py judge --chains $(CHECKS)/scan_shift/chains.json \
	  --lane-log $(CHECKS)/scan_shift/hib_lane.log --top-log $(CHECKS)/scan_shift/hib.log

reset-x: $(LANE_NETLIST) $(TOP_NETLIST) scripts/reset_x_tb.sv
	rm -rf $(CHECKS)/reset_x && mkdir -p $(CHECKS)/reset_x
	$(call simulator,$(LANE_SIM) scripts/reset_x_tb.sv,reset_x_lane,$(CHECKS)/reset_x/hib_lane.log)
	$(call simulator,$(TOP_SIM) scripts/reset_x_tb.sv,reset_x_top,$(CHECKS)/reset_x/hib.log)
	grep -h '^RESET-X' $(CHECKS)/reset_x/hib_lane.log $(CHECKS)/reset_x/hib.log
	grep -q '^RESET-X PASS hib_lane' $(CHECKS)/reset_x/hib_lane.log && grep -q '^RESET-X PASS hib:' $(CHECKS)/reset_x/hib.log

# Static IR drop of both levels, drawn from the last sign-off runs
IR_MAPS ?= runs$(if $(GRADE),/grade_$(GRADE))
ir-maps:
	$(PYTHON) scripts/ir_maps.py --top $(CHECK_TOP_SIGNOFF) --lane $(SIGNOFF_OUT)/$(CHECK_LANE_NAME) \
	  --top-def $(CHECK_TOP)/final.def --lane-def $(CHECK_LANE)/final.def --lef $(CHECK_LANE)/views/hib_lane.lef \
	  --lef $(KIT)/sg13g2_sram/lef/$(SRAM_1P).lef --lef $(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef --tech-lef $(TECH_LEF) --out $(IR_MAPS)

# Current into each supply tap, from the last sign-off runs
tap-currents:
	$(PYTHON) scripts/tap_currents.py --signoff $(CHECK_TOP_SIGNOFF) --def $(CHECK_TOP)/final.def
	$(PYTHON) scripts/tap_currents.py --signoff $(SIGNOFF_OUT)/$(CHECK_LANE_NAME) --def $(CHECK_LANE)/final.def

# Every shape and placement on the manufacturing grid, but the shapes that
# the kit's SRAMs draw off it, in both levels' whole GDS. Sign-off's DRC
# judges the lane's GDS in the lane's own run and takes it as a black box at
# the top once that run has passed; this reads the lanes inside the top too.
# A planted off-grid box must fail it.
KIT_SRAM_GDS := $(foreach sram,$(SRAM_1P) $(SRAM_2P),--kit $(KIT)/sg13g2_sram/gds/$(sram).gds)
# The kit's wide-line space rules (M1.e, M1.f, Mn.e, Mn.f, TM2.bR) with
# every pair of lines counted, which the kit's deck, and so sign-off's DRC,
# does not do for two wide lines: on the lane (Metal1 to Metal5) and the top
# (and TopMetal2). Release 2.0's top of the grade must fail it with the three
# TM2.bR markers that ECO 2's top no longer has.
.PHONY: wide-space wide-space-cases
WIDE_SPACE = $(CHECKS)/wide_space
WIDE_SPACE_LANE_RULES := M1.e,M1.f,M2.e,M2.f,M3.e,M3.f,M4.e,M4.f,M5.e,M5.f
WIDE_SPACE_TOP_RULES := $(WIDE_SPACE_LANE_RULES),TM2.bR
wide_space = $(PYTHON_EXE) scripts/wide_space.py --rule-table $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json \
  --layer-names $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --threads $(THREADS)
wide-space: $(CHECK_LANE)/final.gds $(CHECK_TOP)/final.gds $(TOP)/final.gds scripts/wide_space.py
	rm -rf $(WIDE_SPACE) && mkdir -p $(WIDE_SPACE)
	$(wide_space) --gds $(CHECK_LANE)/final.gds --cell hib_lane --rules $(WIDE_SPACE_LANE_RULES) >$(WIDE_SPACE)/hib_lane.txt; \
	  status=$$?; cat $(WIDE_SPACE)/hib_lane.txt; test $$status -eq 0
	$(wide_space) --gds $(CHECK_TOP)/final.gds --cell hib --rules $(WIDE_SPACE_TOP_RULES) >$(WIDE_SPACE)/hib.txt; \
	  status=$$?; cat $(WIDE_SPACE)/hib.txt; test $$status -eq 0
	$(wide_space) --gds $(TOP)/final.gds --cell hib --rules TM2.bR >$(WIDE_SPACE)/release_2_0_top.txt; \
	  status=$$?; cat $(WIDE_SPACE)/release_2_0_top.txt; test $$status -eq 1
	grep -q '^TM2.bR .*: 3 markers' $(WIDE_SPACE)/release_2_0_top.txt

# The same check on small layouts drawn from tests/cases, each of which must
# pass or fail as the case says (in CI)
wide-space-cases: scripts/wide_space.py scripts/wide_space_cases.py tests/cases/wide_space_cases.txt
	$(PYTHON_EXE) scripts/wide_space_cases.py --cases tests/cases/wide_space_cases.txt --work $(BUILD)/wide_space_cases \
	  --check "$(wide_space)"

.PHONY: offgrid
offgrid: $(CHECK_LANE)/final.gds $(CHECK_TOP)/final.gds scripts/offgrid.py
	$(PYTHON_EXE) scripts/offgrid.py $(CHECK_LANE)/final.gds $(KIT_SRAM_GDS)
	$(PYTHON_EXE) scripts/offgrid.py $(CHECK_TOP)/final.gds $(KIT_SRAM_GDS)
	! $(PYTHON_EXE) scripts/offgrid.py $(CHECK_LANE)/final.gds $(KIT_SRAM_GDS) --plant >/dev/null

# Antenna ratios of the whole top, the lanes inside it, under a stricter
# reading of the kit's antenna deck, which counts a driver's diffusion only
# on the layers that already join it (sign-off's antenna check and the kit's
# own deck both pass a gate whose net a higher metal joins to its driver,
# as at a partition's edge). About 25 minutes a top on one core. The kit's
# inverter with a long Metal1 wire on its input must fail it.
KIT_ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_STRICT := $(CHECKS)/antenna_strict
.PHONY: antenna-strict
antenna-strict: $(CHECK_TOP)/final.gds scripts/antenna_strict.py
	rm -rf $(ANTENNA_STRICT) && mkdir -p $(ANTENNA_STRICT)
	$(PYTHON_EXE) scripts/antenna_strict.py --gds $(CHECK_TOP)/final.gds --cell hib --kit-deck $(KIT_ANTENNA_DECK) \
	  --work $(ANTENNA_STRICT) --threads $(THREADS)
	! $(PYTHON_EXE) scripts/antenna_strict.py --plant --kit-deck $(KIT_ANTENNA_DECK) --cell-gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  --work $(ANTENNA_STRICT)/plant --threads 2 >$(ANTENNA_STRICT)/plant.txt
	grep '^ANTENNA-STRICT FAIL antenna_plant: 14 faults' $(ANTENNA_STRICT)/plant.txt

# The same on a copy of the top without its own antenna cells, which must
# fail: what the cells beside the lanes' pins protect (not in own-checks)
.PHONY: antenna-strict-without-diodes
antenna-strict-without-diodes: $(CHECK_TOP)/final.gds scripts/antenna_strict.py
	rm -rf $(ANTENNA_STRICT)_without_diodes && mkdir -p $(ANTENNA_STRICT)_without_diodes
	$(PYTHON_EXE) scripts/antenna_strict.py --gds $(CHECK_TOP)/final.gds --cell hib --without-diodes --kit-deck $(KIT_ANTENNA_DECK) \
	  --work $(ANTENNA_STRICT)_without_diodes --threads $(THREADS) >$(ANTENNA_STRICT)_without_diodes/result.txt; \
	  status=$$?; cat $(ANTENNA_STRICT)_without_diodes/result.txt; test $$status -ne 0
	grep -q '^ANTENNA-STRICT FAIL hib: [1-9]' $(ANTENNA_STRICT)_without_diodes/result.txt

# Each SRAM clock pin no later than the registers that capture its read
# data, in both routed levels at the slow and fast corners. A planted
# delay on one clock pin must fail it.
.PHONY: sram-clocks
SRAM_CLOCKS := $(CHECKS)/sram_clocks
sram_clocks = SRAM_LEVEL=$(1) SRAM_BUILD=$(2) SRAM_CORNER=$(3) SRAM_PLANT=$(4) SRAM_LANE_VIEWS=$(CHECK_LANE)/views \
  $(call layout,scripts/sram_clocks.tcl,$(SRAM_CLOCKS)/$(1)_$(3)$(if $(filter 1,$(4)),_planted).log)
sram-clocks: $(CHECK_LANE)/final.odb $(CHECK_TOP)/final.odb scripts/sram_clocks.tcl
	rm -rf $(SRAM_CLOCKS) && mkdir -p $(SRAM_CLOCKS)
	$(foreach corner,$(TIMING_CORNERS),$(call sram_clocks,hib_lane,$(CHECK_LANE),$(corner),0) && $(call sram_clocks,hib,$(CHECK_TOP),$(corner),0) &&) true
	grep -h '^sram-clocks' $(SRAM_CLOCKS)/*.log
	! ( $(call sram_clocks,hib,$(CHECK_TOP),slow_1p08V_125C,1) ) >/dev/null 2>&1
	grep -h '^LATE' $(SRAM_CLOCKS)/hib_slow_1p08V_125C_planted.log

# The memory test enable's paths in func and mbist (constraints, section
# Memory test enable): every timing endpoint that the top's enable register
# or the lane's mbist_en reaches must have a setup and a hold path from it.
# mbist-enable runs on both levels at placement, with ideal clocks and no
# wires; mbist-enable-final on the routed levels with their SPEF, the top
# with the lanes' views and flat with the lanes' netlists, at the slow and
# fast corners, for the run record's worst slack of these paths. Release
# 2.0's case analysis on the enable, read after each mode's constraints,
# must fail it at both levels in both modes (mbist-enable-planted).
.PHONY: mbist-enable mbist-enable-final mbist-enable-planted
ENABLE_MODES := func mbist
mbist_enable = ENABLE_LEVEL=$(1) ENABLE_BUILD=$(2) ENABLE_STAGE=$(3) ENABLE_CORNER=$(4) ENABLE_MODE=$(5) \
  ENABLE_LANE=$(6) ENABLE_FLAT=$(7) ENABLE_PLANT=$(8) ENABLE_OUT=$(9) $(call layout,scripts/mbist_enable_paths.tcl,$(9)/check.log)
ENABLE_PLACE := $(foreach level,$(LANE) $(TOP),$(foreach mode,$(ENABLE_MODES),$(level)/enable/5_place/slow_1p08V_125C/$(mode)/summary.txt))
ENABLE_FINAL := $(foreach level,$(CHECK_LANE) $(CHECK_TOP),$(foreach corner,$(TIMING_CORNERS),$(foreach mode,$(ENABLE_MODES), \
  $(level)/enable/final/$(corner)/$(mode)/summary.txt))) \
  $(foreach corner,$(TIMING_CORNERS),$(foreach mode,$(ENABLE_MODES),$(CHECK_TOP)/enable/flat/$(corner)/$(mode)/summary.txt))
mbist-enable: $(ENABLE_PLACE)
	cat $^
mbist-enable-final: $(ENABLE_FINAL)
	cat $^
$(LANE)/enable/5_place/%/summary.txt: $(LANE)/5_place.odb scripts/mbist_enable_paths.tcl $(LANE_SDC)
	mkdir -p $(@D)
	$(call mbist_enable,hib_lane,$(LANE),5_place,$(patsubst %/,%,$(dir $*)),$(notdir $*),,0,,$(@D))
$(TOP)/enable/5_place/%/summary.txt: $(TOP)/5_place.odb $(LANE_VIEWS) scripts/mbist_enable_paths.tcl $(TOP_SDC)
	mkdir -p $(@D)
	$(call mbist_enable,hib,$(TOP),5_place,$(patsubst %/,%,$(dir $*)),$(notdir $*),$(LANE),0,,$(@D))
ifneq ($(CHECK_LANE),$(LANE))
$(CHECK_LANE)/enable/final/%/summary.txt: $(CHECK_LANE)/final.odb scripts/mbist_enable_paths.tcl $(LANE_SDC)
	mkdir -p $(@D)
	$(call mbist_enable,hib_lane,$(CHECK_LANE),final,$(patsubst %/,%,$(dir $*)),$(notdir $*),,0,,$(@D))
endif
$(LANE)/enable/final/%/summary.txt: $(LANE)/final.odb scripts/mbist_enable_paths.tcl $(LANE_SDC)
	mkdir -p $(@D)
	$(call mbist_enable,hib_lane,$(LANE),final,$(patsubst %/,%,$(dir $*)),$(notdir $*),,0,,$(@D))
$(CHECK_TOP)/enable/final/%/summary.txt: $(CHECK_TOP)/final.odb $(foreach corner,$(CORNERS),$(CHECK_LANE)/views/hib_lane_$(corner).lib) \
  scripts/mbist_enable_paths.tcl $(TOP_SDC)
	mkdir -p $(@D)
	$(call mbist_enable,hib,$(CHECK_TOP),final,$(patsubst %/,%,$(dir $*)),$(notdir $*),$(CHECK_LANE),0,,$(@D))
$(CHECK_TOP)/enable/flat/%/summary.txt: $(CHECK_TOP)/final.odb $(CHECK_LANE)/final.odb scripts/mbist_enable_paths.tcl $(TOP_SDC)
	mkdir -p $(@D)
	$(call mbist_enable,hib,$(CHECK_TOP),final,$(patsubst %/,%,$(dir $*)),$(notdir $*),$(CHECK_LANE),1,,$(@D))
ENABLE_PLANTED := $(CHECKS)/mbist_enable_planted
mbist-enable-planted: $(LANE)/5_place.odb $(TOP)/5_place.odb $(LANE_VIEWS) scripts/mbist_enable_paths.tcl
	rm -rf $(ENABLE_PLANTED) && mkdir -p $(ENABLE_PLANTED)
	$(foreach mode,$(ENABLE_MODES), \
	  mkdir -p $(ENABLE_PLANTED)/hib_lane_$(mode) $(ENABLE_PLANTED)/hib_$(mode) && \
	  ! ( $(call mbist_enable,hib_lane,$(LANE),5_place,slow_1p08V_125C,$(mode),,0,tests/cases/mbist_enable_case_hib_lane.sdc,$(ENABLE_PLANTED)/hib_lane_$(mode)) ) >/dev/null 2>&1 && \
	  grep -h '^enable: FAIL $(mode): [0-9]* of [0-9]* endpoints have no path' $(ENABLE_PLANTED)/hib_lane_$(mode)/check.log && \
	  ! ( $(call mbist_enable,hib,$(TOP),5_place,slow_1p08V_125C,$(mode),$(LANE),0,tests/cases/mbist_enable_case_hib.sdc,$(ENABLE_PLANTED)/hib_$(mode)) ) >/dev/null 2>&1 && \
	  grep -h '^enable: FAIL $(mode): [0-9]* of [0-9]* endpoints have no path' $(ENABLE_PLANTED)/hib_$(mode)/check.log &&) true

# The bench's stimulus at any period (design review G4). On the grade's
# sources as sign-off's bench reads them: every run at the grade's period, at
# 7.7 ns and at release 1.1's period with the run's own seed, each passing,
# and each printing one stimulus digest at the grade's period and release
# 1.1's (at 7.7 ns the ECO's sweep of reads across the last beat runs a
# different number of frames in the fold run); and the vectors run at the
# grade's period and release 1.1's with ten other seeds, each passing.
# The same digest added to release 1.2's bench must differ between periods
# (stimulus-digest-planted), so the comparison is seen to fail.
.PHONY: stimulus-digest vectors-seeds stimulus-digest-planted bench-sweeps
BENCH_SWEEPS := $(CHECKS)/bench_sweeps
BENCH_SOURCES ?= $(SATURATION_SRC)
SWEEP_SEEDS := 1,2,3,4,5,6,7,8,9,10
grade_period = $(shell $(PYTHON) -c 'import json; print([c for c in json.load(open("$(TOP)/design.json"))["clocks"] if c["port"] == "clk"][0]["period_ns"])')
base_period = $(shell $(PYTHON) -c 'import json; print([c for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk"][0]["period_ns"])')
sweep = $(PYTHON) scripts/bench_sweep.py --jobs $(THREADS)
stimulus-digest: $(TOP)/design.json
	$(sweep) --sources $(BENCH_SOURCES) --build $(BENCH_SWEEPS)/digest --periods $(grade_period),7.7,$(base_period) \
	  --digest-periods $(grade_period),$(base_period) --require pass --require digest --out $(BENCH_SWEEPS)/digest.tsv
vectors-seeds: $(TOP)/design.json
	$(sweep) --sources $(BENCH_SOURCES) --build $(BENCH_SWEEPS)/seeds --periods $(grade_period),$(base_period) \
	  --runs +test=vectors --seeds $(SWEEP_SEEDS) --require pass --require digest --out $(BENCH_SWEEPS)/seeds.tsv
RELEASE_1_2 := 6bb88c7
PLANTED_BENCH := $(BENCH_SWEEPS)/release_1_2_bench
stimulus-digest-planted: $(TOP)/design.json
	rm -rf $(PLANTED_BENCH) && mkdir -p $(PLANTED_BENCH)
	cp -a design.json rtl tb tests $(PLANTED_BENCH)/
	git show $(RELEASE_1_2):tb/hib_tb.sv >$(PLANTED_BENCH)/tb/hib_tb.sv
	patch -p1 -F 0 -d $(PLANTED_BENCH) -i $(CURDIR)/tests/cases/digest_release_1_2.patch
	$(sweep) --sources $(PLANTED_BENCH) --build $(BENCH_SWEEPS)/planted --periods $(grade_period),$(base_period) \
	  --runs +test=vectors --require digest --out $(BENCH_SWEEPS)/planted.tsv >$(BENCH_SWEEPS)/planted.log 2>&1; test $$? -ne 0
	grep 'stimulus digests differ' $(BENCH_SWEEPS)/planted.log

# The probe search's cap: the vectors run with 400 seeds on release 1.0's
# sources, where the cap in tb/hib_tb.sv must be at least ten times the most
# tries that any search needed for its first probe; release 1.2's cap of
# 1,500 tries must fail the same measure
.PHONY: probe-cap
PROBE_SEEDS := $(shell seq -s, 1 400)
probe_cap = $(shell sed -n 's/.*localparam int PROBE_SEARCH_CAP = \([0-9]*\);.*/\1/p' tb/hib_tb.sv)
probe-cap: $(TOP)/design.json
	test -n "$(probe_cap)"
	$(sweep) --sources $(CURDIR) --build $(BENCH_SWEEPS)/probe_cap --optimized --periods $(base_period) --runs +test=vectors \
	  --seeds $(PROBE_SEEDS) --require pass --probe-cap $(probe_cap) --out $(BENCH_SWEEPS)/probe_cap.tsv
	$(sweep) --sources $(CURDIR) --build $(BENCH_SWEEPS)/probe_cap --skip-build --periods $(base_period) --runs +test=vectors \
	  --seeds $(PROBE_SEEDS) --probe-cap 1500 --out $(BENCH_SWEEPS)/probe_cap_1500.tsv >$(BENCH_SWEEPS)/probe_cap_1500.log 2>&1; test $$? -ne 0
	grep 'probe search cap 1500 is less than ten times' $(BENCH_SWEEPS)/probe_cap_1500.log

# The run record's sweeps (with make probe-cap), on release 1.0's sources and
# on release 1.1's patched sources: every run at three periods, and the
# vectors run with ten other seeds at two. One digest at all three periods for release 1.0's; for
# release 1.1's at the grade's period and release 1.1's, as above.
bench-sweeps: $(TOP)/design.json
	$(sweep) --sources $(CURDIR) --build $(BENCH_SWEEPS)/release_1_0 --periods $(grade_period),7.7,$(base_period) \
	  --require pass --require digest --out $(BENCH_SWEEPS)/release_1_0.own.tsv
	$(sweep) --sources $(CURDIR) --build $(BENCH_SWEEPS)/release_1_0 --skip-build --periods $(grade_period),$(base_period) \
	  --runs +test=vectors --seeds $(SWEEP_SEEDS) --require pass --require digest --out $(BENCH_SWEEPS)/release_1_0.seeds.tsv
	$(sweep) --sources $(SATURATION_SRC) --build $(BENCH_SWEEPS)/release_1_1 --periods $(grade_period),7.7,$(base_period) \
	  --digest-periods $(grade_period),$(base_period) --require pass --require digest --out $(BENCH_SWEEPS)/release_1_1.own.tsv
	$(sweep) --sources $(SATURATION_SRC) --build $(BENCH_SWEEPS)/release_1_1 --skip-build --periods $(grade_period),$(base_period) \
	  --runs +test=vectors --seeds $(SWEEP_SEEDS) --require pass --require digest --out $(BENCH_SWEEPS)/release_1_1.seeds.tsv

# Spare cells of the grade's lane and top: inventory against the ceiling,
# the tie of every spare input, place, reach from every register, the slack
# of each path class with one inserted gate, and ECO 1 carried by the top's
# spares. Each planted fault must fail for its own reason.
.PHONY: spare-check
SPARES := $(CHECKS)/spares
spare_check = $(PYTHON) scripts/spare_check.py $(1) --level $(notdir $(2)) --def $(2)/final.def --plan $(patsubst %_delayed,%,$(2))/4_spares.tcl \
  --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --tech-lef $(TECH_LEF) --liberty $(CELL_LIB_SLOW) --rc $(PLATFORM)/setRC.tcl \
  --run $(3) $(4) $(if $(5),--plant $(5)) $(if $(filter %_delayed,$(2)),--after-eco) --report $(SPARES)/$(notdir $(2))$(if $(5),_$(5)).txt
LANE_SPARE_VIEWS := --lef $(KIT)/sg13g2_sram/lef/$(SRAM_1P).lef --liberty $(call sram_lib,$(SRAM_1P),slow_1p08V_125C)
TOP_SPARE_VIEWS := --lef $(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef --liberty $(call sram_lib,$(SRAM_2P),slow_1p08V_125C) \
  --lef $(CHECK_LANE)/views/hib_lane.lef --liberty $(CHECK_LANE)/views/hib_lane_slow_1p08V_125C.lib \
  --eco-base $(BASE_TOP)/final.def --eco $(SATURATION)/final.def
spare-check: $(CHECK_LANE)/final.odb $(CHECK_TOP)/final.odb $(CHECK_LANE)/views/hib_lane_slow_1p08V_125C.lib scripts/spare_check.py
	rm -rf $(SPARES) && mkdir -p $(SPARES)
	$(call spare_check,hib_lane,$(CHECK_LANE),$(SIGNOFF_OUT)/$(CHECK_LANE_NAME),$(LANE_SPARE_VIEWS))
	$(call spare_check,hib,$(CHECK_TOP),$(CHECK_TOP_SIGNOFF),$(TOP_SPARE_VIEWS))
	! $(call spare_check,hib_lane,$(CHECK_LANE),$(SIGNOFF_OUT)/$(CHECK_LANE_NAME),$(LANE_SPARE_VIEWS),band) >/dev/null
	grep -h "^SPARE-CHECK FAIL .*reach: tables' band" $(SPARES)/$(notdir $(CHECK_LANE))_band.txt
	! $(call spare_check,hib_lane,$(CHECK_LANE),$(SIGNOFF_OUT)/$(CHECK_LANE_NAME),$(LANE_SPARE_VIEWS),float) >/dev/null
	grep -h '^SPARE-CHECK FAIL .*ties: 1 floating spare input, first spare_g00_nand2/A' $(SPARES)/$(notdir $(CHECK_LANE))_float.txt
	! $(call spare_check,hib,$(CHECK_TOP),$(CHECK_TOP_SIGNOFF),$(TOP_SPARE_VIEWS),regs) >/dev/null
	grep -h '^SPARE-CHECK FAIL .*ECO 1: .* mux at register block' $(SPARES)/$(notdir $(CHECK_TOP))_regs.txt

# The spare check's wire estimate against sign-off (design review S2): on a
# scratch copy of the grade's routed lane, the spare NAND2 that the check
# names for a class's worst endpoint is inserted in metal before it, and
# sign-off times the copy. TRIAL_CLASS picks the class from the check's
# table (make spare-check first).
.PHONY: spare-trial
SPARE_TRIAL := $(BUILD)/spare_trial$(grade)
TRIAL_CLASS ?= TOF stage
trial_field = $$(awk -F'\t' -v class='$(TRIAL_CLASS)' '$$1 == class {print $$$(1)}' $(SPARES)/$(LANE_NAME).timing.tsv)
spare-trial: $(LANE)/final.odb
	test -n "$(call trial_field,4)"
	rm -rf $(SPARE_TRIAL) && mkdir -p $(SPARE_TRIAL)/hib_saturation
	cp -a $(LANE) $(SPARE_TRIAL)/ && cp -a $(SATURATION_SRC) $(SPARE_TRIAL)/hib_saturation/
	TRIAL_ENDPOINT="$(call trial_field,4)" TRIAL_SPARE="$(call trial_field,6)" BUILD=$(SPARE_TRIAL) ECO_LEVEL=hib_lane \
	  ECO_EDITS=eco/spare_trial.tcl $(call layout,flow/eco.tcl,$(SPARE_TRIAL)/eco.log)
	signoff run signoff/$(LANE_NAME).toml -D build=$(SPARE_TRIAL) -D stage=eco --only slack --out $(SIGNOFF_OUT)/$(LANE_NAME).spare_trial \
	  >$(SPARE_TRIAL)/signoff.log 2>&1; test -f $(SIGNOFF_OUT)/$(LANE_NAME).spare_trial/report.json
	endpoint="$(call trial_field,4)"; \
	measured=$$(awk -F'\t' -v e="$$endpoint" '$$1 == "slack" && $$3 == "setup" && $$6 == e {print $$5}' \
	  $(SIGNOFF_OUT)/$(LANE_NAME).spare_trial/timing/*/slow_1p08V_125C/sta.tsv | sort -g | head -n 1); \
	test -n "$$measured" && echo "spare trial, $(TRIAL_CLASS): $$endpoint slack $(call trial_field,3) ns, with $(call trial_field,6) \
	  at $(call trial_field,7) um estimated $(call trial_field,9) ns, sign-off $$measured ns" | tee $(SPARE_TRIAL)/result.txt

# Drop and current density in the hot spots of both levels
HOTSPOTS ?= $(BUILD)/hotspots$(grade)
hotspots:
	$(PYTHON) scripts/hotspots.py --top $(CHECK_TOP_SIGNOFF) --lane $(SIGNOFF_OUT)/$(LANE_NAME) \
	  --top-def $(CHECK_TOP)/final.def --lane-def $(LANE)/final.def --lef $(LANE)/views/hib_lane.lef \
	  --lef $(KIT)/sg13g2_sram/lef/$(SRAM_1P).lef --lef $(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef \
	  --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --tech-lef $(TECH_LEF) --out $(HOTSPOTS) --rst $(HOTSPOTS)/hotspots.rst

# Sign-off of release 2.1 from a clean build: release 1.1's levels and
# release 2.0's grades rebuilt and held to their recorded checksums, ECO 2
# on both grades, the sign-off command on the four ECO levels, each
# grade's own checks on its ECO levels and the check of their hand-off
# views, and the mutants and coverage of the changed lines. Every step
# runs, and the target fails at the end if any did.
GRADES := 115 130
DELAYED_LEVELS := $(foreach grade,$(GRADES),hib_lane_$(grade)_delayed hib_$(grade)_delayed)
signoff:
	rm -rf $(BASE_LANE) $(BASE_TOP) $(SATURATION) $(DELAYED_SRC) \
	  $(foreach grade,$(GRADES),$(BUILD)/hib_lane_$(grade) $(BUILD)/hib_$(grade) $(BUILD)/hib_lane_$(grade)_delayed $(BUILD)/hib_$(grade)_delayed)
	$(MAKE) GRADE= layout saturation
	$(foreach grade,$(GRADES),$(MAKE) GRADE=$(grade) layout grade-designs delayed &&) true
	status=0; \
	$(MAKE) GRADE= check-release || status=1; \
	$(MAKE) check-grades check-delayed || status=1; \
	for level in $(DELAYED_LEVELS); do \
	  signoff run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	for grade in $(GRADES); do \
	  $(MAKE) GRADE=$$grade -k delayed-own-checks || status=1; \
	  $(MAKE) GRADE=$$grade delayed-handoff || status=1; \
	done; \
	$(MAKE) -k delayed-mutants delayed-coverage || status=1; \
	exit $$status

# Release 2.0's four levels signed off again from a clean build, with
# their own checks, hand-off views and the check of those views
.PHONY: signoff-release-2.0
signoff-release-2.0:
	rm -rf $(BASE_LANE) $(BASE_TOP) $(SATURATION) $(foreach grade,$(GRADES),$(BUILD)/hib_lane_$(grade) $(BUILD)/hib_$(grade))
	$(MAKE) GRADE= layout saturation
	$(foreach grade,$(GRADES),$(MAKE) GRADE=$(grade) layout handoff grade-designs &&) true
	status=0; \
	for level in $(foreach grade,$(GRADES),hib_lane_$(grade) hib_$(grade)); do \
	  signoff run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	$(MAKE) GRADE= check-release || status=1; \
	$(MAKE) check-grades || status=1; \
	for grade in $(GRADES); do \
	  $(MAKE) GRADE=$$grade -k own-checks || status=1; \
	  $(MAKE) GRADE=$$grade handoff-power || status=1; \
	  $(MAKE) GRADE=$$grade handoff-check || status=1; \
	done; \
	exit $$status

# Release 1.1's three levels signed off again from a clean build, with
# their own checks, hand-off views and the check of those views
.PHONY: signoff-release-1.1
signoff-release-1.1:
	rm -rf $(BASE_LANE) $(BASE_TOP) $(SATURATION)
	$(MAKE) GRADE= layout saturation handoff
	status=0; \
	for level in hib_lane hib hib_saturation; do \
	  signoff run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	$(MAKE) GRADE= check-release || status=1; \
	$(MAKE) GRADE= -k own-checks || status=1; \
	$(MAKE) GRADE= handoff-power || status=1; \
	$(MAKE) GRADE= handoff-check || status=1; \
	exit $$status

# Release 1.1's final layouts must stay as released while the grades are
# added: their DEFs against the checksums of the release run, which
# release-checksums wrote from that run's build. Release 1.3's layouts of
# the 130 MHz grade, which had no spare cells, rebuild from release 1.3's
# commit and match runs/release_1_2_grade_final_def.sha256 there; the
# grades' final DEFs of release 2.0 are recorded by grade-checksums.
RELEASE_DEFS := hib_lane/final.def hib/final.def hib_saturation/final.def
GRADE_DEFS := $(foreach grade,$(GRADES),hib_lane_$(grade)/final.def hib_$(grade)/final.def)
.PHONY: check-release release-checksums grade-checksums check-grades delayed-checksums check-delayed
check-release: $(BASE_LANE)/final.odb $(BASE_TOP)/final.odb $(SATURATION)/final.odb
	cd $(BUILD) && sha256sum --check --strict $(CURDIR)/runs/release_1_1_final_def.sha256

release-checksums:
	cd $(BUILD) && sha256sum $(RELEASE_DEFS) >$(CURDIR)/runs/release_1_1_final_def.sha256

grade-checksums:
	cd $(BUILD) && sha256sum $(GRADE_DEFS) >$(CURDIR)/runs/release_2_0_grade_final_def.sha256

check-grades: $(foreach grade,$(GRADES),$(BUILD)/hib_lane_$(grade)/final.odb $(BUILD)/hib_$(grade)/final.odb)
	cd $(BUILD) && sha256sum --check --strict $(CURDIR)/runs/release_2_0_grade_final_def.sha256

# ECO 2's final DEFs of both grades, recorded from the release run's build
DELAYED_DEFS := $(foreach level,$(DELAYED_LEVELS),$(level)/final.def)
delayed-checksums:
	cd $(BUILD) && sha256sum $(DELAYED_DEFS) >$(CURDIR)/runs/release_2_1_final_def.sha256

check-delayed: $(foreach level,$(DELAYED_LEVELS),$(BUILD)/$(level)/final.odb)
	cd $(BUILD) && sha256sum --check --strict $(CURDIR)/runs/release_2_1_final_def.sha256

# A grade's design, with the bench's clock at the grade's period, from
# release 1.1's patched sources
GRADE_DESIGNS := $(LANE)/design.json $(TOP)/design.json
grade-designs: $(GRADE_DESIGNS)

# The 115 MHz grade is held to the specification's 115 MHz limits, those of
# release 1.1's levels
limits_grade := $(if $(filter-out 115,$(GRADE)),$(grade))
TOP_LIMITS := signoff/hib$(limits_grade).limits.toml
LANE_LIMITS := signoff/hib_lane$(limits_grade).limits.toml

$(TOP)/design.json: $(SATURATION_SRC)/design.json $(TOP_LIMITS) constraints/$(TOP_NAME).func.sdc scripts/grade_design.py
	$(PYTHON) scripts/grade_design.py --design $< --limits $(TOP_LIMITS) --sdc constraints/$(TOP_NAME).func.sdc --out $@

$(LANE)/design.json: designs/hib_lane.json $(SATURATION_SRC)/design.json $(LANE_LIMITS) constraints/$(LANE_NAME).func.sdc scripts/grade_design.py
	$(PYTHON) scripts/grade_design.py --design $< --limits $(LANE_LIMITS) --sdc constraints/$(LANE_NAME).func.sdc --sources $(SATURATION_SRC) --out $@

# The ECO 2 levels of a grade, from the patched sources
$(DELAYED_TOP)/design.json: $(DELAYED_SRC)/design.json $(TOP_LIMITS) constraints/$(TOP_NAME).func.sdc scripts/grade_design.py
	test -n "$(GRADE)"
	$(PYTHON) scripts/grade_design.py --design $< --limits $(TOP_LIMITS) --sdc constraints/$(TOP_NAME).func.sdc --out $@

$(DELAYED_LANE)/design.json: designs/hib_lane.json $(DELAYED_SRC)/design.json $(LANE_LIMITS) constraints/$(LANE_NAME).func.sdc scripts/grade_design.py
	test -n "$(GRADE)"
	$(PYTHON) scripts/grade_design.py --design $< --limits $(LANE_LIMITS) --sdc constraints/$(LANE_NAME).func.sdc --sources $(DELAYED_SRC) --patched-rtl --out $@

# Power-virus activity, power, IR results and the parasitics of each
# corner of the last sign-off runs, beside the other hand-off views
handoff-power:
	for entry in hib_lane:$(HANDOFF_LANE_SIGNOFF):$(HANDOFF_LANE_CONFIG) hib:$(HANDOFF_TOP_SIGNOFF):$(HANDOFF_TOP_CONFIG); do \
	  level=$${entry%%:*}; run=$$(echo $$entry | cut -d: -f2); config=$${entry##*:}; \
	  mkdir -p $(HANDOFF)/$$level/power $(HANDOFF)/$$level/ir && \
	  cp $$run/activity/activity.tcl $$run/power/instances.tsv $(HANDOFF)/$$level/power/ && \
	  cp $$run/ir/VDD.voltage.csv $$run/ir/VSS.voltage.csv $(HANDOFF)/$$level/ir/ && \
	  for corner in $(CORNERS); do \
	    cp $$run/parasitics/$$corner.spef $(HANDOFF)/$$level/$$level.$$corner.spef || exit 1; \
	  done && \
	  cp $(IR_MAPS)/ir_$${level}_VDD.png $(IR_MAPS)/ir_$${level}_VSS.png $(HANDOFF)/$$level/ir/ && \
	  { [ $$level = hib_lane ] || cp $(IR_MAPS)/ir_u_lane?_VDD.png $(IR_MAPS)/ir_u_lane?_VSS.png $(HANDOFF)/hib/ir/; } && \
	  $(PYTHON) scripts/power_figures.py $$run/report.json --config $$config \
	    --commit "$$(git rev-parse --short HEAD)" >$(HANDOFF)/$$level/power/figures.txt || exit 1; \
	done
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum >SHA256SUMS

# Supply hot spots of the pair bands with the tree builder's own leaf
# buffers in place of the spread ones: the same top from the clock tree on.
# A grade's copy takes the 115 MHz floorplans, whose pins it reads, and
# release 1.1's sources, which its bench reads, and is timed as well.
TREE_LEAVES := $(BUILD)/tree_leaves$(grade)
hotspot-before: $(TOP)/5_place.odb $(LANE)/final.gds $(LANE_VIEWS) $(if $(GRADE),$(TOP)/design.json)
	rm -rf $(TREE_LEAVES) && mkdir -p $(TREE_LEAVES)
	cp -a $(LANE) $(TOP) $(TREE_LEAVES)/
	$(if $(GRADE),mkdir -p $(TREE_LEAVES)/hib_lane $(TREE_LEAVES)/hib $(TREE_LEAVES)/hib_saturation && \
	  cp $(BASE_LANE)/2_outline.def $(TREE_LEAVES)/hib_lane/ && cp $(BASE_TOP)/2_outline.def $(BASE_TOP)/final.odb $(TREE_LEAVES)/hib/ && \
	  cp $(SATURATION)/final.odb $(TREE_LEAVES)/hib_saturation/ && cp -a $(SATURATION_SRC) $(TREE_LEAVES)/hib_saturation/)
	rm -f $(TREE_LEAVES)/$(TOP_NAME)/[6-9]_* $(TREE_LEAVES)/$(TOP_NAME)/10_* $(TREE_LEAVES)/$(TOP_NAME)/final*
	LEAF_BUFFERS=tree $(MAKE) BUILD=$(TREE_LEAVES) $(if $(GRADE),-o $(TREE_LEAVES)/hib/final.odb -o $(TREE_LEAVES)/hib_saturation/final.odb) \
	  $(TREE_LEAVES)/$(TOP_NAME)/final.gds
	signoff run signoff/$(TOP_NAME).toml -D build=$(TREE_LEAVES) --only power,ir$(if $(GRADE),$(comma)slack) --out $(SIGNOFF_OUT)/$(TOP_NAME).tree_leaves

# Hand-off views against the last sign-off runs: the slack of every mode
# and corner from the views alone, the Liberty's port arcs against the
# routed levels, and the abstracts against the GDS
HANDOFF_CHECK := $(BUILD)/handoff-check$(grade)
HANDOFF_LEVELS := hib_lane hib
level_signoff = $(if $(filter hib,$(1)),$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_LANE_SIGNOFF))
HANDOFF_SIGNOFF = $(foreach level,$(HANDOFF_LEVELS),$(call level_signoff,$(level))/report.json)
HANDOFF_SLACKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(CORNERS), \
  $(foreach variant,aligned signoff handoff,$(HANDOFF_CHECK)/timing/$(level)/$(mode)/$(corner)/$(variant)/slack.tsv))))
HANDOFF_PORTS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(CORNERS), \
  $(foreach side,layout model,$(HANDOFF_CHECK)/ports/$(level)/$(corner)/$(side).tsv)))
HANDOFF_LAYOUTS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CHECK)/layout/$(level).txt)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
handoff_word = $(word $(1),$(subst /, ,$*))

.PHONY: handoff-check
handoff-check: $(HANDOFF_SLACKS) $(HANDOFF_PORTS) $(HANDOFF_LAYOUTS) scripts/handoff_compare.py
	$(PYTHON) scripts/handoff_compare.py --handoff $(HANDOFF) $(foreach level,$(HANDOFF_LEVELS),--signoff $(level)=$(call level_signoff,$(level))) --results $(HANDOFF_CHECK) \
	  --summary $(HANDOFF_CHECK)/summary.txt --lane-build $(notdir $(HANDOFF_LANE)) --top-build $(notdir $(HANDOFF_TOP))

# One session for each level, mode, corner and variant: the hand-off SDC
# with sign-off's SPEF of the corner (signoff), the same with the port
# budgets counted from the registers that sign-off chose (aligned), and
# the hand-off SDC with the hand-off SPEF (handoff). The views are timed
# with the timer that sign-off runs: the router's own timer read the top's
# shift path to tap_tdo, launched on the falling edge, up to 33 ps tighter.
handoff_spef = $(if $(filter handoff,$(call handoff_word,4)),handoff,$(call level_signoff,$(call handoff_word,1))/parasitics/$(call handoff_word,3).spef)
handoff_references = $(if $(filter aligned,$(call handoff_word,4)),$(call level_signoff,$(call handoff_word,1))/timing/$(call handoff_word,2)/$(call handoff_word,3)/effective.sdc,none)
$(HANDOFF_CHECK)/timing/%/slack.tsv: $(HANDOFF)/SHA256SUMS $(HANDOFF_SIGNOFF) scripts/handoff_timing.tcl
	rm -f $@ && mkdir -p $(@D)
	HANDOFF_LEVEL=$(call handoff_word,1) HANDOFF_MODE=$(call handoff_word,2) HANDOFF_CORNER=$(call handoff_word,3) \
	  HANDOFF_PARASITICS=$(handoff_spef) HANDOFF_REFERENCES=$(handoff_references) HANDOFF_DIR=$(HANDOFF) HANDOFF_OUT=$(@D) \
	  openroad -exit -no_init -no_splash -threads $(THREADS) -log $(@D)/timing.log scripts/handoff_timing.tcl >/dev/null || \
	  { tail -n 20 $(@D)/timing.log; exit 1; }

$(HANDOFF_CHECK)/ports/%.tsv: $(HANDOFF)/SHA256SUMS scripts/handoff_ports.tcl
	rm -f $@ && mkdir -p $(@D)
	HANDOFF_LEVEL=$(call handoff_word,1) HANDOFF_CORNER=$(call handoff_word,2) HANDOFF_SIDE=$(call handoff_word,3) \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_OUT=$(@D) $(call layout,scripts/handoff_ports.tcl,$(@D)/$(call handoff_word,3).log)

# The verdict line in the result decides, so that one run shows every check
$(HANDOFF_CHECK)/layout/%.txt: $(HANDOFF)/SHA256SUMS scripts/handoff_layout.py
	rm -f $@ && mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/handoff_layout.py --cell $* --lef $(HANDOFF)/$*/$*.lef --gds $(HANDOFF)/$*/$*.gds \
	  --map $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map --tech-lef $(TECH_LEF) --threads $(THREADS) >$@.log 2>&1; \
	  cat $@.log; mv $@.log $@

early: $(LANE)/5_place.odb $(TOP)/5_place.odb
	signoff run signoff/$(LANE_NAME).toml --early $(LANE)/5_place.def --out $(BUILD)/signoff/$(LANE_NAME).early
	signoff run signoff/$(TOP_NAME).toml --early $(TOP)/5_place.def --out $(BUILD)/signoff/$(TOP_NAME).early

function:
	signoff run signoff/$(LANE_NAME).toml --only lock,design,bench --out $(BUILD)/signoff/$(LANE_NAME).function
	signoff run signoff/$(TOP_NAME).toml --only lock,design,bench --out $(BUILD)/signoff/$(TOP_NAME).function

# A grade is held to release 1.1's routed levels as well: die, core, pins
# and their order, macros, supply grid and taps must be theirs. ECO 2's top
# is held to release 1.1's top after the same supply stage as its own
# (TOP_REFERENCE_DEF), whose grid differs from release 1.1's in TopMetal2
# stripes of the supply nets alone.
CELL_LEFS := --lef $(PLATFORM)/lef/sg13g2_stdcell.lef
LANE_REFERENCE := $(if $(GRADE),--reference $(BASE_LANE)/final.def)
TOP_REFERENCE_DEF ?= $(SATURATION)/final.def
TOP_REFERENCE = $(if $(GRADE),--reference $(TOP_REFERENCE_DEF) --reference-signoff signoff/hib_saturation.toml)
SATURATION_SUPPLY := $(BUILD)/hib_saturation_supply
$(SATURATION_SUPPLY)/final.odb: $(SATURATION)/final.odb flow/eco_supply.tcl
	mkdir -p $(@D)
	@$(unchanged) || { echo "$@"; ECO_BASE=$(SATURATION) ECO_OUT=$(@D) $(call layout,flow/eco_supply.tcl,$(@D)/supply.log) && $(record_inputs); }
$(SATURATION_SUPPLY)/final.def: $(SATURATION_SUPPLY)/final.odb
check-floorplan: $(LANE)/5_place.odb $(TOP)/5_place.odb
	$(PYTHON) scripts/check_floorplan.py hib_lane --outline $(LANE)/2_outline.def --placed $(LANE)/5_place.def \
	  $(CELL_LEFS) --lef $(KIT)/sg13g2_sram/lef/$(SRAM_1P).lef --settings flow/hib_lane/setup.tcl $(LANE_REFERENCE)
	$(PYTHON) scripts/check_floorplan.py hib --outline $(TOP)/2_outline.def --placed $(TOP)/5_place.def \
	  $(CELL_LEFS) --lef $(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef --lef $(LANE)/views/hib_lane.lef --settings flow/hib/setup.tcl \
	  --signoff signoff/$(TOP_NAME).toml $(TOP_REFERENCE)

# The same targets on the release's routed top, which an ECO must keep,
# and for a grade on its routed lane too
.PHONY: check-floorplan-top
check-floorplan-top: $(CHECK_TOP)/final.odb $(if $(GRADE),$(TOP_REFERENCE_DEF))
	$(PYTHON) scripts/check_floorplan.py hib --outline $(TOP)/2_outline.def --placed $(CHECK_TOP)/final.def \
	  $(CELL_LEFS) --lef $(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef --lef $(LANE)/views/hib_lane.lef --settings flow/hib/setup.tcl \
	  --signoff signoff/$(RELEASE_TOP_NAME).toml $(TOP_REFERENCE)
	$(if $(GRADE),$(PYTHON) scripts/check_floorplan.py hib_lane --outline $(LANE)/2_outline.def --placed $(CHECK_LANE)/final.def \
	  $(CELL_LEFS) --lef $(KIT)/sg13g2_sram/lef/$(SRAM_1P).lef --settings flow/hib_lane/setup.tcl $(LANE_REFERENCE))

cells: $(LANE)/synth.v $(TOP)/synth.v
	$(PYTHON) scripts/cell_count.py --lane $(LANE)/synth_cells.txt --top $(TOP)/synth_cells.txt

# Pictures of the placed and routed levels for the run records
picture = QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(1)" IMAGE_DEF=$(2) IMAGE_PNG=$(3) IMAGE_RESOLUTION=$(4) \
  openroad -exit -no_init flow/image.tcl >$(3:.png=.log) 2>&1
IMAGES := $(BUILD)/images$(grade)
images: $(LANE)/5_place.odb $(TOP)/5_place.odb $(LANE)/final.odb $(TOP)/final.odb flow/image.tcl
	mkdir -p $(IMAGES)
	$(call picture,$(KIT)/sg13g2_sram/lef/$(SRAM_1P).lef,$(LANE)/5_place.def,$(IMAGES)/hib_lane_place.png,2.5)
	$(call picture,$(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef $(LANE)/views/hib_lane.lef,$(TOP)/5_place.def,$(IMAGES)/hib_place.png,3)
	$(call picture,$(KIT)/sg13g2_sram/lef/$(SRAM_1P).lef,$(LANE)/final.def,$(IMAGES)/hib_lane_route.png,2.5)
	$(call picture,$(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef $(LANE)/views/hib_lane.lef,$(TOP)/final.def,$(IMAGES)/hib_route.png,4)
	$(if $(GRADE),$(PYTHON) scripts/spare_map.py --def $(LANE)/final.def $(CELL_LEFS) --lef $(KIT)/sg13g2_sram/lef/$(SRAM_1P).lef \
	  --reach 150 --title "$(LANE_NAME): spare cells" --out $(IMAGES)/spares_hib_lane.png && \
	  $(PYTHON) scripts/spare_map.py --def $(TOP)/final.def $(CELL_LEFS) --lef $(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef \
	  --lef $(LANE)/views/hib_lane.lef --reach 250 --width 800 --title "$(TOP_NAME): spare cells" --out $(IMAGES)/spares_hib.png)

# The ECO's routed top with its new cells marked, for its run record
ECO_PICTURE ?= runs/eco_saturation.png
eco-picture: $(SATURATION)/final.odb scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --before $(TOP)/final.def --after $(SATURATION)/final.def $(CELL_LEFS) \
	  --lef $(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef --lef $(LANE)/views/hib_lane.lef \
	  --title "hib_saturation: ECO 1 on the routed top of release 1.0" --out $(ECO_PICTURE)

# The grade's routed top with the memory test enable's net marked, from the
# register that make mbist-enable-final found, for the run record
ENABLE_PICTURE ?= runs/mbist_enable_$(GRADE).png
# The ECO top's supply TopMetal2 at the south-west corner, release 2.0's
# outlined over it (runs/supply_wide_space_N.png)
.PHONY: supply-picture
supply-picture: $(DELAYED_TOP)/final.gds $(TOP)/final.gds scripts/supply_picture.py
	test -n "$(GRADE)"
	$(PYTHON_EXE) scripts/supply_picture.py --gds $(DELAYED_TOP)/final.gds --outline $(TOP)/final.gds --window 0,0,130,70 \
	  --out runs/supply_wide_space$(grade).png

.PHONY: enable-picture
enable-picture: $(CHECK_TOP)/enable/final/slow_1p08V_125C/func/summary.txt scripts/enable_picture.py
	register=$$(sed -n 's/^mode .* source \(\S*\) endpoints .*/\1/p' $<); test -n "$$register" && \
	$(PYTHON) scripts/enable_picture.py --def $(CHECK_TOP)/final.def $(CELL_LEFS) --lef $(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef \
	  --lef $(CHECK_LANE)/views/hib_lane.lef --lane-lef $(CHECK_LANE)/views/hib_lane.lef --register "$$register" \
	  --title "$(notdir $(CHECK_TOP)): memory test enable net" --out $(ENABLE_PICTURE)

# ECO 2's routed lane with the spares it used marked, for its run record
DELAYED_PICTURE ?= runs/eco_delayed_$(GRADE).png
delayed-picture: $(DELAYED_LANE)/final.odb scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --before $(LANE)/final.def --after $(DELAYED_LANE)/final.def --record $(DELAYED_LANE)/eco_map.json \
	  $(CELL_LEFS) --lef $(KIT)/sg13g2_sram/lef/$(SRAM_1P).lef --width 900 \
	  --title "$(LANE_NAME)_delayed: ECO 2 on the routed lane of release 2.0" --out $(DELAYED_PICTURE)

clean:
	rm -rf $(LANE) $(TOP) $(HANDOFF) $(HANDOFF_CHECK) $(if $(GRADE),,$(SATURATION))
