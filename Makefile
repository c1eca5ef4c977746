# Southport-SRE implementation flow: make tile-place, make top-place, make place

SHELL := /bin/bash
.SUFFIXES:
.DELETE_ON_ERROR:

THREADS ?= 4
BUILD := build
FLOW_DIR := $(CURDIR)/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
YOSYS ?= yosys
PYTHON_EXE ?= python3
OPENROAD ?= openroad

# threshold voltages, the first one for clock gates and ties
VTS ?= RVT LVT
vt_tag = $(patsubst %VT,%,$(1))

# standard-cell Liberty for one corner (SS, TT or FF)
cell_libs = $(foreach vt,$(VTS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

CELL_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

SRAM := fakeram7_64x256
SRAM_LEF := $(LEF_DIR)/$(SRAM).lef
SRAM_LIB := $(LIB_DIR)/$(SRAM).lib

# Cells the flow never picks: the platform's congested small cells, scan flops and clock gates
# (placed by hand or by the scan stage), and DFFHQx4, which has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

PRIMARY := $(call vt_tag,$(firstword $(VTS)))
export THREADS FLOW_DIR PLATFORM_DIR DONT_USE
export TIEHI := TIEHIx1_ASAP7_75t_$(PRIMARY) H
export TIELO := TIELOx1_ASAP7_75t_$(PRIMARY) L
export MIN_BUFFER := BUFx2_ASAP7_75t_$(PRIMARY) A Y
export ABC_DRIVER := BUFx2_ASAP7_75t_$(PRIMARY)
export ABC_LOAD_FF := 3.898
export TAP_CELL := TAPCELL_ASAP7_75t_$(PRIMARY)
export SCAN_TIE := TIELOx1_ASAP7_75t_$(PRIMARY)
export PRIMARY_VT := $(PRIMARY)
export PERIOD_PS := 909
export TMPDIR := /tmp

# tile
TILE := $(BUILD)/tile
TILE_RTL := rtl/sre_pkg.sv rtl/sre_clock_gate.sv rtl/sre_prefix_adder.sv rtl/sre_dadda_tree.sv \
  rtl/sre_classify.sv rtl/sre_render.sv rtl/sre_tile.sv
TILE_SDC := constraints/sre_tile.func.sdc
TILE_UTILIZATION ?= 0.58
TILE_ASPECT ?= 1.5
TILE_DENSITY ?= 0.72

tile_env = DESIGN=sre_tile OUT_DIR=$(TILE) SDC_FILE=$(TILE_SDC) \
  LEF_FILES="$(CELL_LEFS)" LIB_FILES_SS="$(call cell_libs,SS)" \
  LIB_FILES_TT="$(call cell_libs,TT)" LIB_FILES_FF="$(call cell_libs,FF)" \
  UTILIZATION=$(TILE_UTILIZATION) ASPECT=$(TILE_ASPECT) PLACE_DENSITY=$(TILE_DENSITY)

# top
TOP := $(BUILD)/top
TOP_RTL := $(filter-out rtl/sre_tile.sv,$(wildcard rtl/*.sv)) rtl/sre_tile.sv
TOP_SDC := constraints/sre_top.func.sdc
TOP_DENSITY ?= 0.65
TOP_CHANNEL ?= 10
TOP_SPINE ?= 79
TOP_MEMORY_GAP ?= 10
TILE_VIEWS := $(TILE)/sre_tile.lef $(TILE)/sre_tile_SS.lib $(TILE)/sre_tile_TT.lib $(TILE)/sre_tile_FF.lib
top_libs = $(call cell_libs,$(1)) $(SRAM_LIB) $(TILE)/sre_tile_$(1).lib

top_env = DESIGN=sre_top OUT_DIR=$(TOP) SDC_FILE=$(TOP_SDC) \
  LEF_FILES="$(CELL_LEFS) $(SRAM_LEF) $(TILE)/sre_tile.lef" \
  LIB_FILES_SS="$(call top_libs,SS)" LIB_FILES_TT="$(call top_libs,TT)" \
  LIB_FILES_FF="$(call top_libs,FF)" PLACE_DENSITY=$(TOP_DENSITY) \
  CHANNEL=$(TOP_CHANNEL) SPINE_HEIGHT=$(TOP_SPINE) MEMORY_GAP=$(TOP_MEMORY_GAP)

OR_FLAGS := -no_init -no_splash -threads $(THREADS) -exit

.PHONY: place tile-synth tile-floorplan tile-scan tile-pdn tile-place tile-timing tile-abstract \
  top-synth top-floorplan top-scan top-pdn top-place top-timing clean-tile clean-top

place: tile-place top-place

# tile stages
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-scan: $(TILE)/3_scan.odb
tile-pdn: $(TILE)/4_pdn.odb
tile-place: $(TILE)/5_place.odb $(TILE)/reports/timing_SS.txt $(TILE)/reports/timing_FF.txt $(TILE)/reports/place.png
tile-abstract: $(TILE_VIEWS)

$(TILE)/1_synth.v: $(TILE_RTL) flow/synth.tcl flow/abc_speed.script
	mkdir -p $(TILE)/logs
	DESIGN=sre_tile OUT_DIR=$(TILE) RTL_FILES="$(TILE_RTL)" LIB_FILES="$(call cell_libs,SS)" \
	  $(YOSYS) -c flow/synth.tcl -l $(TILE)/logs/1_synth.log

$(TILE)/2_floorplan.odb: $(TILE)/1_synth.v flow/floorplan_tile.tcl flow/load.tcl
	$(tile_env) $(OPENROAD) $(OR_FLAGS) -log $(TILE)/logs/2_floorplan.log flow/floorplan_tile.tcl

$(TILE)/3_scan.odb: $(TILE)/2_floorplan.odb flow/scan.tcl
	$(tile_env) IN_DB=$< OUT_DB=$@ $(OPENROAD) $(OR_FLAGS) -log $(TILE)/logs/3_scan.log flow/scan.tcl

$(TILE)/4_pdn.odb: $(TILE)/3_scan.odb flow/pdn_tile.tcl
	$(tile_env) $(OPENROAD) $(OR_FLAGS) -log $(TILE)/logs/4_pdn.log flow/pdn_tile.tcl

$(TILE)/5_place.odb: $(TILE)/4_pdn.odb flow/place.tcl $(TILE_SDC)
	$(tile_env) IN_DB=$< OUT_DB=$@ $(OPENROAD) $(OR_FLAGS) -log $(TILE)/logs/5_place.log flow/place.tcl

$(TILE)/reports/timing_%.txt: $(TILE)/5_place.odb flow/report_timing.tcl $(TILE_SDC)
	$(tile_env) CORNER=$* IN_DB=$< $(OPENROAD) $(OR_FLAGS) -log $(TILE)/logs/timing_$*.log flow/report_timing.tcl

$(TILE)/reports/place.png: $(TILE)/5_place.odb flow/image.tcl flow/image.py
	$(tile_env) IN_DB=$< DEF_FILE=$(TILE)/5_place.def $(OPENROAD) $(OR_FLAGS) -log $(TILE)/logs/image.log flow/image.tcl
	$(tile_env) $(PYTHON_EXE) flow/image.py $(TILE)/5_place.def $@ $(PLATFORM_DIR)/KLayout/asap7.lyp

$(TILE)/sre_tile.lef: $(TILE)/sre_tile_SS.lib
$(TILE)/sre_tile_%.lib: $(TILE)/5_place.odb flow/abstract_tile.tcl $(TILE_SDC)
	$(tile_env) CORNER=$* IN_DB=$< $(OPENROAD) $(OR_FLAGS) -log $(TILE)/logs/abstract_$*.log flow/abstract_tile.tcl

# top stages
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-scan: $(TOP)/3_scan.odb
top-pdn: $(TOP)/4_pdn.odb
top-place: $(TOP)/5_place.odb $(TOP)/reports/timing_SS.txt $(TOP)/reports/timing_FF.txt $(TOP)/reports/place.png \
  $(TOP)/reports/global_route.txt $(TOP)/reports/congestion.png

$(TOP)/1_synth.v: $(TOP_RTL) flow/synth.tcl flow/abc_speed.script
	mkdir -p $(TOP)/logs
	DESIGN=sre_top OUT_DIR=$(TOP) RTL_FILES="$(TOP_RTL)" BLACKBOX="sre_tile" \
	  LIB_FILES="$(call cell_libs,SS) $(SRAM_LIB)" \
	  $(YOSYS) -c flow/synth.tcl -l $(TOP)/logs/1_synth.log

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(TILE_VIEWS) flow/floorplan_top.tcl flow/load.tcl
	$(top_env) $(OPENROAD) $(OR_FLAGS) -log $(TOP)/logs/2_floorplan.log flow/floorplan_top.tcl

$(TOP)/3_scan.odb: $(TOP)/2_floorplan.odb flow/scan.tcl
	$(top_env) IN_DB=$< OUT_DB=$@ $(OPENROAD) $(OR_FLAGS) -log $(TOP)/logs/3_scan.log flow/scan.tcl

$(TOP)/4_pdn.odb: $(TOP)/3_scan.odb flow/pdn_top.tcl
	$(top_env) $(OPENROAD) $(OR_FLAGS) -log $(TOP)/logs/4_pdn.log flow/pdn_top.tcl

$(TOP)/5_place.odb: $(TOP)/4_pdn.odb flow/place.tcl $(TOP_SDC)
	$(top_env) IN_DB=$< OUT_DB=$@ $(OPENROAD) $(OR_FLAGS) -log $(TOP)/logs/5_place.log flow/place.tcl

$(TOP)/reports/timing_%.txt: $(TOP)/5_place.odb flow/report_timing.tcl $(TOP_SDC)
	$(top_env) CORNER=$* IN_DB=$< $(OPENROAD) $(OR_FLAGS) -log $(TOP)/logs/timing_$*.log flow/report_timing.tcl

$(TOP)/5_place.def: $(TOP)/5_place.odb flow/image.tcl
	$(top_env) IN_DB=$< DEF_FILE=$@ $(OPENROAD) $(OR_FLAGS) -log $(TOP)/logs/image.log flow/image.tcl

$(TOP)/reports/place.png: $(TOP)/5_place.def flow/image.py
	$(top_env) $(PYTHON_EXE) flow/image.py $< $@ $(PLATFORM_DIR)/KLayout/asap7.lyp

# global route, for congestion only
$(TOP)/reports/congestion.csv: $(TOP)/5_place.odb flow/route_top.tcl $(TOP_SDC)
	$(top_env) IN_DB=$< $(OPENROAD) $(OR_FLAGS) -log $(TOP)/logs/5_route.log flow/route_top.tcl

$(TOP)/reports/global_route.txt: $(TOP)/reports/congestion.csv
	sed -n '/Final congestion report/,/^Total/p' $(TOP)/logs/5_route.log > $@
	grep -q '^Total' $@

$(TOP)/reports/congestion.png: $(TOP)/reports/congestion.csv $(TOP)/5_place.def flow/congestion.py
	$(top_env) $(PYTHON_EXE) flow/congestion.py $< $(TOP)/5_place.def $@

clean-tile:
	rm -rf $(TILE)

clean-top:
	rm -rf $(TOP)

# model, cases and the sign-off command's early groups
.PHONY: model cases bench coverage early check-floorplan ci

model:
	python3 -m pytest -q tests

cases:
	python3 model/gen_cases.py

bench:
	signoff run signoff/sre_tile.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/ci/tile_bench
	signoff run signoff/sre_top.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/ci/top_bench

coverage:
	signoff run signoff/sre_tile.toml --only mutants,coverage -j $(THREADS) --out $(BUILD)/ci/tile_mutants
	signoff run signoff/sre_top.toml --only mutants,coverage -j $(THREADS) --out $(BUILD)/ci/top_mutants

early: $(TILE)/5_place.odb $(TOP)/1_synth.v
	signoff run signoff/sre_tile.toml --early $(TILE)/5_place.odb -j $(THREADS) --out $(BUILD)/ci/tile_early
	signoff run signoff/sre_top.toml --early $(TOP)/1_synth.v -j $(THREADS) --out $(BUILD)/ci/top_early

# The floorplan checkpoint has no scan flops and no placement, so the check must fail on it.
check-floorplan: $(TILE)/5_place.odb
	LEF_FILES="$(CELL_LEFS)" IN_DB=$(TILE)/5_place.odb LEVEL=tile FLOORPLAN_DB=$(TILE)/2_floorplan.odb \
	  $(OPENROAD) $(OR_FLAGS) -log $(TILE)/logs/check_floorplan.log checks/floorplan_check.tcl
	! LEF_FILES="$(CELL_LEFS)" IN_DB=$(TILE)/2_floorplan.odb LEVEL=tile FLOORPLAN_DB=$(TILE)/2_floorplan.odb \
	  $(OPENROAD) $(OR_FLAGS) -log $(TILE)/logs/check_floorplan_bad.log checks/floorplan_check.tcl
	python3 checks/slvt_share.py $(TILE)/1_synth.v

ci: model bench tile-place check-floorplan early
