# Southport-SRE implementation flow: make tile-place, make top-place, make place

SHELL := /bin/bash
.SUFFIXES:
.DELETE_ON_ERROR:

# Placement and routing repeat exactly only at a fixed thread count, so every stage uses this one.
THREADS ?= 8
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
# Outline at RTL freeze: eight tiles and their channels span the row of memories (six pairs of
# 33.25 um macros around 10 um pin gaps), which sets the width. The height gives 58% utilization
# of the cell area after the clock tree and all repairs of the first full pass (tile_v1 in runs/).
TILE_UTILIZATION ?= 0.58
TILE_WIDTH ?= 46.656
TILE_CELL_AREA ?= 2360
TILE_DENSITY ?= 0.62
TILE_GATE_FANOUT ?= 16
TILE_CLOCK_LEVELS ?= 6 BUFx8 8 BUFx16f 10 BUFx24
TILE_EARLY_GATES ?= *_gate\[0\]*

tile_env = DESIGN=sre_tile OUT_DIR=$(TILE) SDC_FILE=$(TILE_SDC) \
  LEF_FILES="$(CELL_LEFS)" LIB_FILES_SS="$(call cell_libs,SS)" \
  LIB_FILES_TT="$(call cell_libs,TT)" LIB_FILES_FF="$(call cell_libs,FF)" \
  UTILIZATION=$(TILE_UTILIZATION) TILE_WIDTH=$(TILE_WIDTH) TILE_CELL_AREA=$(TILE_CELL_AREA) PLACE_DENSITY=$(TILE_DENSITY) TOP_LAYER=M6 CONGESTION_ITERATIONS=50 GLOBAL_ROUTE_REPAIR=1 ECO_REPAIR=1 ECO_ROUTE_ITERATIONS=20 GATE_FANOUT=$(TILE_GATE_FANOUT) GATE_CELL=ICGx4_ASAP7_75t_L \
  ENABLE_PORT=adv ENABLE_BUFFER=BUFx12f_ASAP7_75t_L ENABLE_FANOUT=12 \
  CLOCK_VT=L CLOCK_LEVELS="$(TILE_CLOCK_LEVELS)" $(if $(TILE_EARLY_GATES),EARLY_GATES="$(TILE_EARLY_GATES)") MAX_CLOCK_WIRE=1000 OUTPUT_BUFFER=BUFx6f_ASAP7_75t_L

# top
TOP := $(BUILD)/top
TOP_RTL := $(filter-out rtl/sre_tile.sv,$(wildcard rtl/*.sv)) rtl/sre_tile.sv
TOP_SDC := constraints/sre_top.func.sdc
TOP_DENSITY ?= 0.65
TOP_CHANNEL ?= 10
TOP_SPINE ?= 79
TOP_MEMORY_GAP ?= 10
TOP_GATE_FANOUT ?= 16
TILE_VIEWS := $(TILE)/sre_tile.lef $(TILE)/sre_tile_SS.lib $(TILE)/sre_tile_TT.lib $(TILE)/sre_tile_FF.lib
top_libs = $(call cell_libs,$(1)) $(SRAM_LIB) $(TILE)/sre_tile_$(1).lib

# The top repairs at SS alone: with several corners loaded, the divided clock's capture latency
# comes from the fast corner against slow data, which showed -330 ps setup and 7,363 hold buffers
# that one corner at a time does not see. The margins for slew, load and setup sit in the
# global-route repair, which is followed by a full detailed route. The ECO keeps small ones, because
# it routes the whole level again and did not converge after 4,568 changed cells.
top_env = DESIGN=sre_top OUT_DIR=$(TOP) SDC_FILE=$(TOP_SDC) TOP_LAYER=M7 CONGESTION_ITERATIONS=8 GLOBAL_ROUTE_REPAIR=3 \
  PLACE_SLEW_MARGIN=20 PLACE_CAP_MARGIN=10 ROUTE_SLEW_MARGIN=20 ROUTE_CAP_MARGIN=10 \
  ECO_REPAIR=design ECO_ROUTE_ITERATIONS=64 ECO_VT=1 ECO_HOLD_MARGIN=5 ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=5 ECO_SETUP_MARGIN=10 \
  BLOCK_EDGE_KEEPOUT=0.15 \
  GATE_FANOUT=$(TOP_GATE_FANOUT) GATE_CELL=ICGx4_ASAP7_75t_L CLOCK_VT=L \
  CLOCK_LEVELS="6 BUFx8 4 BUFx12f" TRUNK_LEVELS="2 BUFx24 2 BUFx24 2 BUFx24" \
  TILE_TIMING_REPORT=$(TILE)/reports/final_SS.txt TILE_PIN_DRIVER=BUFx12f DELAY_STAGE=20 MAX_CLOCK_WIRE=60 TRUNK_WIRE=120 GATE_SPAN=20 \
  LATE_GATES="u_stream_control/u_kernel_port/u_merge_gate/*" LATE_MEMORIES="u_kernel_memory/u_ker_*/u_ram" LATE_MARGIN=25 \
  LEF_FILES="$(CELL_LEFS) $(SRAM_LEF) $(TILE)/sre_tile.lef" \
  LIB_FILES_SS="$(call top_libs,SS)" LIB_FILES_TT="$(call top_libs,TT)" \
  LIB_FILES_FF="$(call top_libs,FF)" PLACE_DENSITY=$(TOP_DENSITY) \
  CHANNEL=$(TOP_CHANNEL) SPINE_HEIGHT=$(TOP_SPINE) MEMORY_GAP=$(TOP_MEMORY_GAP) FLIP_MEMORIES=u_ker_lo

OR_FLAGS := -no_init -no_splash -threads $(THREADS) -exit

.PHONY: top-bumps place tile-synth tile-floorplan tile-scan tile-pdn tile-place tile-timing tile-abstract tile-sdc \
  top-synth top-floorplan top-scan top-pdn top-place top-timing top-sdc clean-tile clean-top

place: tile-place top-place

# tile stages
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-scan: $(TILE)/3_scan.odb
tile-pdn: $(TILE)/4_pdn.odb
tile-place: $(TILE)/5_place.odb $(TILE)/reports/timing_SS.txt $(TILE)/reports/timing_FF.txt $(TILE)/reports/place.png
tile-cts: $(TILE)/6_cts.odb
tile-route: $(TILE)/final.odb $(TILE)/reports/final_SS.txt $(TILE)/reports/final_FF.txt
tile-gds: $(TILE)/sre_tile.gds
tile-abstract: $(TILE_VIEWS)
tile-sdc: $(TILE)/sre_tile.func.sdc $(TILE)/sre_tile.shift.sdc
tile: tile-route tile-gds tile-abstract tile-sdc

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

$(TILE)/5_place.odb: $(TILE)/4_pdn.odb flow/place.tcl flow/clone_gates.tcl flow/geometry.tcl flow/stitch.tcl $(TILE_SDC)
	$(tile_env) IN_DB=$< OUT_DB=$@ $(OPENROAD) $(OR_FLAGS) -log $(TILE)/logs/5_place.log flow/place.tcl

$(TILE)/6_cts.odb: $(TILE)/5_place.odb flow/cts.tcl flow/geometry.tcl $(TILE_SDC)
	$(tile_env) REPAIR_CORNERS="SS FF" IN_DB=$< OUT_DB=$@ $(OPENROAD) $(OR_FLAGS) -log $(TILE)/logs/6_cts.log flow/cts.tcl

$(TILE)/reports/timing_%.txt: $(TILE)/5_place.odb flow/report_timing.tcl $(TILE_SDC)
	$(tile_env) CORNER=$* IN_DB=$< REPORT=$@ $(OPENROAD) $(OR_FLAGS) -log $(TILE)/logs/timing_$*.log flow/report_timing.tcl

$(TILE)/reports/place.png: $(TILE)/5_place.odb flow/image.tcl flow/image.py
	$(tile_env) IN_DB=$< DEF_FILE=$(TILE)/5_place.def $(OPENROAD) $(OR_FLAGS) -log $(TILE)/logs/image.log flow/image.tcl
	$(tile_env) $(PYTHON_EXE) flow/image.py $(TILE)/5_place.def $@ $(PLATFORM_DIR)/KLayout/asap7.lyp

$(TILE)/9_fill.odb: $(TILE)/6_cts.odb flow/route.tcl $(TILE_SDC)
	$(tile_env) REPAIR_CORNERS="SS FF" IN_DB=$< $(OPENROAD) $(OR_FLAGS) -log $(TILE)/logs/7_route.log flow/route.tcl

# last repair on the routed database
$(TILE)/final.odb: $(TILE)/9_fill.odb flow/eco.tcl flow/eco_procs.tcl flow/eco_write.tcl $(TILE_SDC)
	rm -f $(TILE)/eco_fallback.txt
	$(tile_env) REPAIR_CORNERS="SS FF" IN_DB=$< $(OPENROAD) $(OR_FLAGS) -log $(TILE)/logs/10_eco.log flow/eco.tcl
	if [ -e $(TILE)/eco_fallback.txt ]; then \
	  $(tile_env) REPAIR_CORNERS="SS FF" ECO_REPAIR=0 ECO_REPORT=eco_vt.txt IN_DB=$< $(OPENROAD) $(OR_FLAGS) -log $(TILE)/logs/10_eco_vt.log flow/eco.tcl; \
	fi
	$(tile_env) $(OPENROAD) $(OR_FLAGS) -log $(TILE)/logs/10_eco_write.log flow/eco_write.tcl
# Files written in the same session as the database. Each rule has a recipe, so that make reads
# the file's date again after the database's recipe and rebuilds what depends on it; a rule
# without one kept the date that make read first.
$(TILE)/final.def $(TILE)/final.v $(TILE)/sre_tile.spef: $(TILE)/final.odb
	@test -e $@

$(TILE)/sre_tile.gds: $(TILE)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py sre_tile $< $@ $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(CELL_LEFS) \
	  --gds $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

$(TILE)/reports/final_%.txt: $(TILE)/final.odb $(TILE)/sre_tile.spef flow/report_timing.tcl $(TILE_SDC)
	$(tile_env) CORNER=$* IN_DB=$< SPEF_FILE=$(TILE)/sre_tile.spef PROPAGATED=1 REPORT=$@ \
	  $(OPENROAD) $(OR_FLAGS) -log $(TILE)/logs/final_$*.log flow/report_timing.tcl

# views, one corner a session
$(TILE)/sre_tile.lef: $(TILE)/sre_tile_SS.lib
	@test -e $@
$(TILE)/sre_tile_%.lib: $(TILE)/final.odb $(TILE)/sre_tile.spef flow/views.tcl $(TILE_SDC)
	$(tile_env) CORNER=$* IN_DB=$< SPEF_FILE=$(TILE)/sre_tile.spef \
	  $(OPENROAD) $(OR_FLAGS) -log $(TILE)/logs/views_$*.log flow/views.tcl

# Hand-off SDC of each mode with port delays as numbers, -min from a session at FF and -max
# from one at SS
$(TILE)/sre_tile.%.sdc: $(TILE)/final.odb $(TILE)/sre_tile.spef flow/write_sdc.tcl constraints/sre_tile.%.sdc
	$(tile_env) SDC_FILE=constraints/sre_tile.$*.sdc CORNER=FF IN_DB=$< SPEF_FILE=$(TILE)/sre_tile.spef \
	  LATENCY_OUT=$(TILE)/sdc_$*_FF.txt $(OPENROAD) $(OR_FLAGS) -log $(TILE)/logs/sdc_$*_FF.log flow/write_sdc.tcl
	$(tile_env) SDC_FILE=constraints/sre_tile.$*.sdc CORNER=SS IN_DB=$< SPEF_FILE=$(TILE)/sre_tile.spef \
	  MIN_LATENCY=$(TILE)/sdc_$*_FF.txt SDC_OUT=$@ $(OPENROAD) $(OR_FLAGS) -log $(TILE)/logs/sdc_$*_SS.log flow/write_sdc.tcl

# top stages
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-scan: $(TOP)/3_scan.odb
top-pdn: $(TOP)/4_pdn.odb
top-cts: $(TOP)/6_cts.odb
top-route: $(TOP)/final.odb $(TOP)/reports/final_SS.txt $(TOP)/reports/final_FF.txt
top-gds: $(TOP)/sre_top.gds
top-views: $(TOP)/sre_top.lef $(TOP)/sre_top_SS.lib $(TOP)/sre_top_TT.lib $(TOP)/sre_top_FF.lib
top-sdc: $(TOP)/sre_top.func.sdc $(TOP)/sre_top.shift.sdc
top: top-route top-gds top-views top-sdc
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

$(TOP)/5_place.odb: $(TOP)/4_pdn.odb flow/place.tcl flow/clone_gates.tcl flow/geometry.tcl flow/stitch.tcl $(TOP_SDC)
	$(top_env) IN_DB=$< OUT_DB=$@ $(OPENROAD) $(OR_FLAGS) -log $(TOP)/logs/5_place.log flow/place.tcl

$(TOP)/reports/timing_%.txt: $(TOP)/5_place.odb flow/report_timing.tcl $(TOP_SDC)
	$(top_env) CORNER=$* IN_DB=$< REPORT=$@ $(OPENROAD) $(OR_FLAGS) -log $(TOP)/logs/timing_$*.log flow/report_timing.tcl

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

# Bump plan for sign-off's drop analysis, from the placed grid; the output is committed.
top-bumps: $(TOP)/4_pdn.odb flow/bumps.tcl
	$(top_env) IN_DB=$< BUMPS_TOML=signoff/sre_top.bumps.toml $(OPENROAD) $(OR_FLAGS) -log $(TOP)/logs/bumps.log flow/bumps.tcl

$(TOP)/6_cts.odb: $(TOP)/5_place.odb $(TILE)/reports/final_SS.txt flow/cts.tcl flow/chain_ends.tcl flow/hold_ff.tcl flow/geometry.tcl $(TOP_SDC)
	$(top_env) IN_DB=$< OUT_DB=$(TOP)/6_cts_ss.odb $(OPENROAD) $(OR_FLAGS) -log $(TOP)/logs/6_cts.log flow/cts.tcl
	$(top_env) CORNER=FF FF_HOLD_MARGIN=15 IN_DB=$(TOP)/6_cts_ss.odb OUT_DB=$@ $(OPENROAD) $(OR_FLAGS) -log $(TOP)/logs/6_hold_ff.log flow/hold_ff.tcl

$(TOP)/9_fill.odb: $(TOP)/6_cts.odb flow/route.tcl $(TOP_SDC)
	$(top_env) IN_DB=$< $(OPENROAD) $(OR_FLAGS) -log $(TOP)/logs/7_route.log flow/route.tcl

# last repair on the routed database: hold at FF alone with every clock timed, then the main
# session at SS and FF together, which leaves out axil_clk, whose latency mixes the two corners
# there; its reroute is kept with up to 8 spacing violations at the tiles' abstracts
$(TOP)/10_eco.odb: $(TOP)/9_fill.odb flow/eco.tcl flow/eco_procs.tcl flow/eco_write.tcl $(TOP_SDC)
	rm -f $(TOP)/eco_fallback.txt
	$(top_env) REPAIR_CORNERS=FF ECO_REPAIR=hold ECO_HOLD_MARGIN=8 ECO_REPORT=eco_hold_ff.txt IN_DB=$< ECO_OUT_DB=$(TOP)/9_hold_ff.odb \
	  $(OPENROAD) $(OR_FLAGS) -log $(TOP)/logs/10_eco_hold_ff.log flow/eco.tcl
	$(top_env) REPAIR_CORNERS="SS FF" ECO_SKIP_CLOCKS=axil_clk ECO_BLOCK_VIOLATIONS=8 IN_DB=$(TOP)/9_hold_ff.odb $(OPENROAD) $(OR_FLAGS) -log $(TOP)/logs/10_eco.log flow/eco.tcl
	if [ -e $(TOP)/eco_fallback.txt ]; then \
	  $(top_env) REPAIR_CORNERS="SS FF" ECO_SKIP_CLOCKS=axil_clk ECO_REPAIR=0 ECO_REPORT=eco_vt.txt IN_DB=$< $(OPENROAD) $(OR_FLAGS) -log $(TOP)/logs/10_eco_vt.log flow/eco.tcl; \
	fi
	$(top_env) WRITE_NAME=10_eco $(OPENROAD) $(OR_FLAGS) -log $(TOP)/logs/10_eco_write.log flow/eco_write.tcl

# The full reroute gives long nets and clock nets new layers and detours, so the last slew and load
# misses and the hold misses that it causes are patched on the routed database, and only the nets
# of changed cells are routed again: first at SS and FF with axil_clk left out, then hold at FF
# alone with every clock. Paths into and out of a tile keep 10 ps more setup uncertainty than the
# level's 27 ps, and paths out of a tile 10 ps more hold uncertainty than its 8 ps.
# A patch whose detailed route stops on pins without an access point runs again with their nets
# routed too, up to three times.
patch_env = $(top_env) ECO_BLOCK_VIOLATIONS=8 PATCH_PINS=$(TOP)/patch_pins.txt PATCH_BLOCK_SETUP_UNCERTAINTY=37 \
  PATCH_BLOCK_HOLD_UNCERTAINTY=8 PATCH_CAPTURE_HOLD_UNCERTAINTY=18
define patch_attempts
	rm -f $(TOP)/patch_pins.txt; \
	for attempt in 1 2 3; do \
	  $(patch_env) $(1) $(OPENROAD) $(OR_FLAGS) -log $(TOP)/logs/$(2).log flow/eco_patch.tcl || exit 1; \
	  grep -q "detailed route stopped (DRT-1231)" $(TOP)/reports/$(2).txt || break; \
	  grep -o "DRT-1231\] Pin [^ ]*" $(TOP)/logs/$(2).log | sed 's/.* Pin //' >> $(TOP)/patch_pins.txt; \
	done
endef

$(TOP)/11_patch.odb: $(TOP)/10_eco.odb flow/eco_patch.tcl flow/eco_procs.tcl flow/eco_write.tcl $(TOP_SDC)
	$(call patch_attempts,REPAIR_CORNERS="SS FF" ECO_SKIP_CLOCKS=axil_clk PATCH_REPAIR=design PATCH_REPORT=11_patch.txt \
	  PATCH_SLEW_MARGIN=0 PATCH_CAP_MARGIN=0 PATCH_PORT_MARGIN=20 IN_DB=$< SPEF_FILE=$(TOP)/10_eco.spef OUT_DB=$(TOP)/11_patch_routed.odb,11_patch)
	echo "database $(TOP)/11_patch_routed.odb" > $(TOP)/patch_swaps.txt
	$(top_env) WRITE_NAME=11_patch SWAPS_FILE=$(TOP)/patch_swaps.txt $(OPENROAD) $(OR_FLAGS) -log $(TOP)/logs/11_patch_write.log flow/eco_write.tcl

$(TOP)/final.odb: $(TOP)/11_patch.odb flow/eco_patch.tcl flow/eco_procs.tcl flow/eco_write.tcl $(TOP_SDC)
	$(call patch_attempts,REPAIR_CORNERS=FF PATCH_REPAIR=hold PATCH_REPORT=12_patch_hold_ff.txt \
	  IN_DB=$< SPEF_FILE=$(TOP)/11_patch.spef OUT_DB=$(TOP)/12_patch_routed.odb,12_patch_hold_ff)
	echo "database $(TOP)/12_patch_routed.odb" > $(TOP)/patch_swaps.txt
	$(top_env) SWAPS_FILE=$(TOP)/patch_swaps.txt $(OPENROAD) $(OR_FLAGS) -log $(TOP)/logs/12_patch_write.log flow/eco_write.tcl
$(TOP)/final.def $(TOP)/final.v $(TOP)/sre_top.spef: $(TOP)/final.odb
	@test -e $@

# The memories have no layout of their own in the kit, so their cells stay empty.
$(TOP)/sre_top.gds: $(TOP)/final.def $(TILE)/sre_tile.gds flow/gds.py
	$(PYTHON_EXE) flow/gds.py sre_top $< $@ $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) $(SRAM_LEF) $(TILE)/sre_tile.lef \
	  --gds $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds) $(TILE)/sre_tile.gds \
	  --empty '$(SRAM)'

$(TOP)/reports/final_%.txt: $(TOP)/final.odb $(TOP)/sre_top.spef flow/report_timing.tcl $(TOP_SDC)
	$(top_env) CORNER=$* IN_DB=$< SPEF_FILE=$(TOP)/sre_top.spef PROPAGATED=1 REPORT=$@ \
	  $(OPENROAD) $(OR_FLAGS) -log $(TOP)/logs/final_$*.log flow/report_timing.tcl

$(TOP)/sre_top.lef: $(TOP)/sre_top_SS.lib
	@test -e $@
$(TOP)/sre_top_%.lib: $(TOP)/final.odb $(TOP)/sre_top.spef flow/views.tcl $(TOP_SDC)
	$(top_env) CORNER=$* IN_DB=$< SPEF_FILE=$(TOP)/sre_top.spef \
	  $(OPENROAD) $(OR_FLAGS) -log $(TOP)/logs/views_$*.log flow/views.tcl

$(TOP)/sre_top.%.sdc: $(TOP)/final.odb $(TOP)/sre_top.spef flow/write_sdc.tcl constraints/sre_top.%.sdc
	$(top_env) SDC_FILE=constraints/sre_top.$*.sdc CORNER=FF IN_DB=$< SPEF_FILE=$(TOP)/sre_top.spef \
	  LATENCY_OUT=$(TOP)/sdc_$*_FF.txt $(OPENROAD) $(OR_FLAGS) -log $(TOP)/logs/sdc_$*_FF.log flow/write_sdc.tcl
	$(top_env) SDC_FILE=constraints/sre_top.$*.sdc CORNER=SS IN_DB=$< SPEF_FILE=$(TOP)/sre_top.spef \
	  MIN_LATENCY=$(TOP)/sdc_$*_FF.txt SDC_OUT=$@ $(OPENROAD) $(OR_FLAGS) -log $(TOP)/logs/sdc_$*_SS.log flow/write_sdc.tcl

clean-tile:
	rm -rf $(TILE)

clean-top:
	rm -rf $(TOP)

# model, cases and the sign-off command's early groups
.PHONY: model cases unit bench bench-tile bench-top coverage early check-floorplan ci ci-top ci-rest

model:
	python3 -m pytest -q tests

cases:
	python3 model/gen_cases.py

# unit testbench of the stream control, in Verilator
UNIT_RTL := $(filter-out rtl/sre_tile.sv rtl/sre_top.sv,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/sre_top.json'))['files']))"))
unit:
	mkdir -p $(BUILD)/unit
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert --top-module sre_stream_control_tb \
	  -Mdir $(BUILD)/unit/stream_control tb/models/*.sv $(UNIT_RTL) tb/sre_stream_control_tb.sv > $(BUILD)/unit/stream_control.log 2>&1 \
	  || (tail -20 $(BUILD)/unit/stream_control.log; false)
	$(BUILD)/unit/stream_control/Vsre_stream_control_tb | tee $(BUILD)/unit/stream_control_run.log | tail -3
	grep -qx 'BENCH PASS' $(BUILD)/unit/stream_control_run.log

# Sign-off runs its groups side by side within -j, so coverage goes in the same run as the bench.
SIGNOFF_JOBS ?= $(THREADS)
bench: bench-tile bench-top

bench-tile:
	signoff run signoff/sre_tile.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/ci/tile_bench

bench-top:
	signoff run signoff/sre_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/ci/top_bench

coverage:
	signoff run signoff/sre_tile.toml --only mutants,coverage -j $(THREADS) --out $(BUILD)/ci/tile_mutants
	signoff run signoff/sre_top.toml --only mutants,coverage -j $(THREADS) --out $(BUILD)/ci/top_mutants

early: $(TILE)/5_place.odb $(TOP)/1_synth.v
	signoff run signoff/sre_tile.toml --early $(TILE)/5_place.odb -j $(THREADS) --out $(BUILD)/ci/tile_early
	signoff run signoff/sre_top.toml --early $(TOP)/1_synth.v -j $(THREADS) --out $(BUILD)/ci/top_early

# The floorplan checkpoint has no scan flops and no placement, so the check must fail on it.
check-floorplan: $(TILE)/5_place.odb
	LEF_FILES="$(CELL_LEFS)" IN_DB=$(TILE)/5_place.odb LEVEL=tile FLOORPLAN_DB=$(TILE)/2_floorplan.odb TILE_CELL_AREA=$(TILE_CELL_AREA) \
	  $(OPENROAD) $(OR_FLAGS) -log $(TILE)/logs/check_floorplan.log checks/floorplan_check.tcl
	! LEF_FILES="$(CELL_LEFS)" IN_DB=$(TILE)/2_floorplan.odb LEVEL=tile FLOORPLAN_DB=$(TILE)/2_floorplan.odb TILE_CELL_AREA=$(TILE_CELL_AREA) \
	  $(OPENROAD) $(OR_FLAGS) -log $(TILE)/logs/check_floorplan_bad.log checks/floorplan_check.tcl
	python3 checks/slvt_share.py $(TILE)/1_synth.v

# the project's own checks of the built levels
.PHONY: checks scan-flush four-state flat-timing slvt signoff signoff-tile signoff-top

scan-flush: $(TILE)/final.v $(TOP)/final.v
	checks/scan_flush.py --level tile --netlist $(TILE)/final.v --jobs $(THREADS) --work $(BUILD)/checks/scan_tile
	checks/scan_flush.py --level top --netlist $(TOP)/final.v --tile-netlist $(TILE)/final.v \
	  --jobs $(THREADS) --work $(BUILD)/checks/scan_top

four-state:
	python3 checks/four_state_reset.py --build $(BUILD)/checks/four_state
	! python3 checks/four_state_reset.py --substitute tests/cases/four_state/sre_axil_regs.sv \
	  --build $(BUILD)/checks/four_state_bad

flat-timing: $(TILE)/final.v $(TILE)/sre_tile.spef $(TOP)/final.v $(TOP)/sre_top.spef
	TOP_NETLIST=$(TOP)/final.v TOP_SPEF=$(TOP)/sre_top.spef TILE_NETLIST=$(TILE)/final.v \
	  TILE_SPEF=$(TILE)/sre_tile.spef OUT_DIR=$(BUILD)/checks/flat_timing THREADS=$(THREADS) checks/flat_timing.sh SS FF

slvt: $(TILE)/final.v $(TOP)/final.v
	python3 checks/slvt_share.py $(TILE)/final.v
	python3 checks/slvt_share.py $(TOP)/final.v

checks: scan-flush four-state flat-timing slvt

# Whole sign-off: the tile first, since the top's levels check reads its run.
signoff-tile: tile
	signoff run signoff/sre_tile.toml -j $(THREADS)

signoff-top: top signoff-tile
	signoff run signoff/sre_top.toml -j $(THREADS)

signoff: signoff-tile signoff-top checks

# CI in two lanes on CI_CORES cores. The top's bench, mutants and coverage take longest and get
# the cores that THREADS leaves. The other parts run one at a time beside them at THREADS, the
# flow first, since its own prerequisites may run side by side once the top's lane has ended.
CI_CORES ?= 15
ci:
	$(MAKE) -j 2 --output-sync=target --no-print-directory ci-top ci-rest

ci-top: SIGNOFF_JOBS = $(shell echo $$(($(CI_CORES) - $(THREADS))))
ci-top: bench-top

.NOTPARALLEL: ci-rest
ci-rest: tile-place check-floorplan early bench-tile four-state unit model
