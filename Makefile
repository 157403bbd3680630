SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.NOTPARALLEL:

THREADS ?= 8
BUILD ?= build

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBERTY_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBERTY_SLOW := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

COMMON_RTL ?= $(sort $(wildcard rtl/common/*.v))
PAIR_RTL ?= $(sort $(wildcard rtl/pair/*.v))
TOP_RTL ?= $(sort $(wildcard rtl/top/*.v))
PAIR_PORTS ?= rtl/pair/client_pair.v

PAIR := $(BUILD)/client_pair
TOP := $(BUILD)/galium_gmp
OUTLINE := $(BUILD)/outline.tcl

OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS)
LOAD := flow/load.tcl

export BUILD THREADS

# Stage timing
# Each stage appends its wall time, so the log shows what a run cost.
# Each stage also records the commit of the sources it ran from, which the
# generated reports name.
SOURCE_COMMIT := $(shell scripts/source_commit.sh)
define timed
	@mkdir -p $(dir $@)log
	@start=$$(date +%s); $(2); echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(dir $@)log/times.txt
	@echo $(SOURCE_COMMIT) > $(dir $@)source_commit
endef

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a fresh
# checkout with new file dates does not redo finished stages.
define stamp
	@mkdir -p $(@D)
	@hash=$$( (echo $^; cat $^) | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$hash" ]; then echo $$hash > $@; fi
endef

.PHONY: all synth-pair floorplan-pair place-pair stitch-pair cts-pair global-route-pair route-pair eco-pair final-pair \
	gds-pair views-pair synth-top floorplan-top place-top stitch-top cts-top global-route-top route-top eco-top final-top \
	gds-top views-top handoff ci ci-flow check-flow-pair check-floorplan check-floorplan-top four-state egress-latency cases reset-paths scan-shift-pair scan-shift-top prove-exceptions hold-budget flat-timing signoff clean

all: place-top

# Outline
# The partition's size, the top's band and the strip are solved together
# from both synthesized netlists, so the partition's floorplan waits for the
# top's synthesis too.
$(BUILD)/stamp/outline: flow/outline.tcl flow/strip.tcl flow/client_pair.tcl flow/galium_gmp.tcl $(PAIR)/1_synth.v $(TOP)/1_synth.v
	$(stamp)
$(OUTLINE): $(BUILD)/stamp/outline
	$(call timed,outline,$(OPENROAD) -log $(BUILD)/log/outline.log flow/outline.tcl)

# Partition

synth-pair: $(PAIR)/1_synth.v
floorplan-pair: $(PAIR)/2_floorplan.odb
place-pair: $(PAIR)/5_place.odb
stitch-pair: $(PAIR)/5_2_stitch.odb
cts-pair: $(PAIR)/6_1_cts.odb
global-route-pair: $(PAIR)/6_2_global_route.odb
route-pair: $(PAIR)/6_3_route.odb
eco-pair: $(PAIR)/6_4_eco.odb
final-pair: $(PAIR)/6_final.odb
gds-pair: $(PAIR)/6_final.gds
views-pair: $(PAIR)/views/client_pair.lef $(PAIR)/views/client_pair_slow.lib $(PAIR)/views/client_pair_typ.lib $(PAIR)/views/client_pair_fast.lib

PAIR_SDC := flow/sdc/client_pair.func.sdc flow/sdc/client_pair.sdc
PAIR_SETTINGS := flow/client_pair.tcl flow/strip.tcl $(LOAD)

$(PAIR)/stamp/synth: flow/synth.tcl $(COMMON_RTL) $(PAIR_RTL)
	$(stamp)
$(PAIR)/1_synth.v: $(PAIR)/stamp/synth
	$(call timed,synth,DESIGN=client_pair NETLIST=$@ REPORT_DIR=$(PAIR) VERILOG_FILES="$(COMMON_RTL) $(PAIR_RTL)" \
	  CELL_LIBERTY=$(CELL_LIBERTY_SLOW) MACRO_LIBERTY=$(SRAM_LIBERTY_SLOW) CLOCK_PERIOD_PS=8695 \
	  YOSYS_MAX_THREADS=$(THREADS) yosys -q -l $(PAIR)/log/1_synth.log -c flow/synth.tcl)

$(PAIR)/stamp/floorplan: flow/floorplan_pair.tcl $(PAIR_SETTINGS) $(PAIR_SDC) $(PAIR)/1_synth.v $(OUTLINE)
	$(stamp)
$(PAIR)/2_floorplan.odb: $(PAIR)/stamp/floorplan
	$(call timed,floorplan,LEVEL=client_pair $(OPENROAD) -log $(PAIR)/log/2_floorplan.log flow/floorplan_pair.tcl)

$(PAIR)/stamp/scan: flow/scan.tcl $(PAIR_SETTINGS) $(PAIR)/2_floorplan.odb
	$(stamp)
$(PAIR)/3_scan.odb: $(PAIR)/stamp/scan
	$(call timed,scan,LEVEL=client_pair $(OPENROAD) -log $(PAIR)/log/3_scan.log flow/scan.tcl)

$(PAIR)/stamp/pdn: flow/pdn_pair.tcl $(PAIR_SETTINGS) $(PAIR)/3_scan.odb
	$(stamp)
$(PAIR)/4_pdn.odb: $(PAIR)/stamp/pdn
	$(call timed,pdn,LEVEL=client_pair $(OPENROAD) -log $(PAIR)/log/4_pdn.log flow/pdn_pair.tcl)

$(PAIR)/stamp/global_place: flow/global_place.tcl $(PAIR_SETTINGS) $(PAIR_SDC) $(PAIR)/4_pdn.odb
	$(stamp)
$(PAIR)/5_1_global_place.odb: $(PAIR)/stamp/global_place
	$(call timed,global_place,LEVEL=client_pair $(OPENROAD) -log $(PAIR)/log/5_1_global_place.log flow/global_place.tcl)

$(PAIR)/stamp/place: flow/detail_place.tcl $(PAIR_SETTINGS) $(PAIR_SDC) $(PAIR)/5_1_global_place.odb
	$(stamp)
$(PAIR)/5_place.odb: $(PAIR)/stamp/place
	$(call timed,detail_place,LEVEL=client_pair $(OPENROAD) -log $(PAIR)/log/5_place.log flow/detail_place.tcl)

$(PAIR)/stamp/stitch: flow/stitch.tcl $(PAIR_SETTINGS) $(PAIR_SDC) $(PAIR)/5_place.odb
	$(stamp)
$(PAIR)/5_2_stitch.odb: $(PAIR)/stamp/stitch
	$(call timed,stitch,LEVEL=client_pair $(OPENROAD) -log $(PAIR)/log/5_2_stitch.log flow/stitch.tcl)

# From the tree on, slow and fast corners are loaded together.
PAIR_CORNERS := $(PAIR_SETTINGS) $(PAIR_SDC) flow/corners.tcl

$(PAIR)/stamp/cts: flow/cts.tcl $(PAIR_CORNERS) $(PAIR)/5_2_stitch.odb
	$(stamp)
$(PAIR)/6_1_cts.odb: $(PAIR)/stamp/cts
	$(call timed,cts,LEVEL=client_pair $(OPENROAD) -log $(PAIR)/log/6_1_cts.log flow/cts.tcl)

$(PAIR)/stamp/global_route: flow/global_route.tcl $(PAIR_CORNERS) $(PAIR)/6_1_cts.odb
	$(stamp)
$(PAIR)/6_2_global_route.odb: $(PAIR)/stamp/global_route
	$(call timed,global_route,LEVEL=client_pair $(OPENROAD) -log $(PAIR)/log/6_2_global_route.log flow/global_route.tcl)

$(PAIR)/stamp/route: flow/detail_route.tcl $(PAIR_CORNERS) $(PAIR)/6_2_global_route.odb
	$(stamp)
$(PAIR)/6_3_route.odb: $(PAIR)/stamp/route
	$(call timed,detail_route,LEVEL=client_pair $(OPENROAD) -log $(PAIR)/log/6_3_route.log flow/detail_route.tcl)

$(PAIR)/stamp/eco: flow/eco.tcl flow/spef.tcl $(PAIR_CORNERS) $(PAIR)/6_3_route.odb
	$(stamp)
$(PAIR)/6_4_eco.odb: $(PAIR)/stamp/eco
	$(call timed,eco,LEVEL=client_pair $(OPENROAD) -log $(PAIR)/log/6_4_eco.log flow/eco.tcl)

$(PAIR)/stamp/final: flow/final.tcl flow/spef.tcl $(PAIR_CORNERS) $(PAIR)/6_4_eco.odb
	$(stamp)
$(PAIR)/6_final.odb $(PAIR)/6_final.def: $(PAIR)/stamp/final
	$(call timed,final,LEVEL=client_pair $(OPENROAD) -log $(PAIR)/log/6_final.log flow/final.tcl)

# GDS
# KLayout reads the DEF with the kit's LEFs and layer map, and takes each
# cell's layout from the kit's GDS.
$(PAIR)/stamp/gds: flow/stream.py $(PAIR)/6_final.def
	$(stamp)
$(PAIR)/6_final.gds: $(PAIR)/stamp/gds
	$(call timed,gds,$(PYTHON_EXE) flow/stream.py --def $(PAIR)/6_final.def --top client_pair --out $@ \
	  --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	    $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	  --gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
	  --map $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map 2>&1 | tee $(PAIR)/log/6_gds.log)

# Views are written one corner a session: with several corners loaded, every
# view gets the slow clock-to-output.
$(PAIR)/stamp/views: flow/views.tcl flow/spef.tcl $(PAIR_SETTINGS) $(PAIR_SDC) $(PAIR)/6_final.odb
	$(stamp)
$(PAIR)/views/client_pair.lef: $(PAIR)/stamp/views
	$(call timed,views_lef,LEVEL=client_pair CORNER=none $(OPENROAD) -log $(PAIR)/log/6_views_lef.log flow/views.tcl)
$(PAIR)/views/client_pair_%.lib: $(PAIR)/stamp/views
	$(call timed,views_$*,LEVEL=client_pair CORNER=$* VIEWS_TEST_MODE=0 $(OPENROAD) -log $(PAIR)/log/6_views_$*.log flow/views.tcl)

# CI flow: the partition through global placement, then its checks
ci-flow: check-flow-pair
	LEVEL=client_pair DATABASE=$(PAIR)/5_1_global_place.odb $(OPENROAD) -log $(PAIR)/log/check_floorplan.log scripts/check_floorplan.tcl

check-flow-pair: $(PAIR)/5_1_global_place.odb
	LEVEL=client_pair DATABASE=$(PAIR)/5_1_global_place.odb $(OPENROAD) -log $(PAIR)/log/check_flow.log flow/checks.tcl

# Top

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/5_place.odb
stitch-top: $(TOP)/5_2_stitch.odb
cts-top: $(TOP)/6_1_cts.odb
global-route-top: $(TOP)/6_2_global_route.odb
route-top: $(TOP)/6_3_route.odb
eco-top: $(TOP)/6_4_eco.odb
final-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds
views-top: $(TOP)/views/galium_gmp.lef $(TOP)/views/galium_gmp_slow.lib $(TOP)/views/galium_gmp_typ.lib $(TOP)/views/galium_gmp_fast.lib

TOP_SDC := flow/sdc/galium_gmp.func.sdc flow/sdc/galium_gmp.sdc
TOP_SETTINGS := flow/galium_gmp.tcl flow/client_pair.tcl flow/strip.tcl $(LOAD)
PAIR_VIEWS := $(PAIR)/views/client_pair.lef $(PAIR)/views/client_pair_slow.lib

$(TOP)/stamp/synth: flow/synth.tcl $(COMMON_RTL) $(TOP_RTL) $(PAIR_PORTS)
	$(stamp)
$(TOP)/1_synth.v: $(TOP)/stamp/synth
	$(call timed,synth,DESIGN=galium_gmp NETLIST=$@ REPORT_DIR=$(TOP) VERILOG_FILES="$(COMMON_RTL) $(TOP_RTL)" \
	  BLACKBOX_FILES="$(PAIR_PORTS)" CELL_LIBERTY=$(CELL_LIBERTY_SLOW) MACRO_LIBERTY=$(SRAM_LIBERTY_SLOW) CLOCK_PERIOD_PS=8695 \
	  YOSYS_MAX_THREADS=$(THREADS) yosys -q -l $(TOP)/log/1_synth.log -c flow/synth.tcl)

$(TOP)/stamp/floorplan: flow/floorplan_top.tcl $(TOP_SETTINGS) $(TOP_SDC) $(TOP)/1_synth.v $(PAIR_VIEWS) $(OUTLINE)
	$(stamp)
$(TOP)/2_floorplan.odb: $(TOP)/stamp/floorplan
	$(call timed,floorplan,LEVEL=galium_gmp $(OPENROAD) -log $(TOP)/log/2_floorplan.log flow/floorplan_top.tcl)

$(TOP)/stamp/scan: flow/scan.tcl $(TOP_SETTINGS) $(TOP)/2_floorplan.odb
	$(stamp)
$(TOP)/3_scan.odb: $(TOP)/stamp/scan
	$(call timed,scan,LEVEL=galium_gmp $(OPENROAD) -log $(TOP)/log/3_scan.log flow/scan.tcl)

$(TOP)/stamp/pdn: flow/pdn_top.tcl $(TOP_SETTINGS) $(TOP)/3_scan.odb
	$(stamp)
$(TOP)/4_pdn.odb: $(TOP)/stamp/pdn
	$(call timed,pdn,LEVEL=galium_gmp $(OPENROAD) -log $(TOP)/log/4_pdn.log flow/pdn_top.tcl)

$(TOP)/stamp/global_place: flow/global_place.tcl $(TOP_SETTINGS) $(TOP_SDC) $(TOP)/4_pdn.odb
	$(stamp)
$(TOP)/5_1_global_place.odb: $(TOP)/stamp/global_place
	$(call timed,global_place,LEVEL=galium_gmp $(OPENROAD) -log $(TOP)/log/5_1_global_place.log flow/global_place.tcl)

$(TOP)/stamp/place: flow/detail_place.tcl $(TOP_SETTINGS) $(TOP_SDC) $(TOP)/5_1_global_place.odb
	$(stamp)
$(TOP)/5_place.odb: $(TOP)/stamp/place
	$(call timed,detail_place,LEVEL=galium_gmp $(OPENROAD) -log $(TOP)/log/5_place.log flow/detail_place.tcl)

$(TOP)/stamp/stitch: flow/stitch.tcl $(TOP_SETTINGS) $(TOP_SDC) $(PAIR_VIEWS) $(TOP)/5_place.odb
	$(stamp)
$(TOP)/5_2_stitch.odb: $(TOP)/stamp/stitch
	$(call timed,stitch,LEVEL=galium_gmp $(OPENROAD) -log $(TOP)/log/5_2_stitch.log flow/stitch.tcl)

# The partitions' fast view joins the slow one from the tree on.
TOP_CORNERS := $(TOP_SETTINGS) $(TOP_SDC) flow/corners.tcl $(PAIR_VIEWS) $(PAIR)/views/client_pair_fast.lib

$(TOP)/stamp/cts: flow/cts_top.tcl $(TOP_CORNERS) $(TOP)/5_2_stitch.odb
	$(stamp)
$(TOP)/6_1_cts.odb: $(TOP)/stamp/cts
	$(call timed,cts,LEVEL=galium_gmp $(OPENROAD) -log $(TOP)/log/6_1_cts.log flow/cts_top.tcl)

$(TOP)/stamp/global_route: flow/global_route.tcl flow/clock_detours.tcl $(TOP_CORNERS) $(TOP)/6_1_cts.odb
	$(stamp)
$(TOP)/6_2_global_route.odb: $(TOP)/stamp/global_route
	$(call timed,global_route,LEVEL=galium_gmp $(OPENROAD) -log $(TOP)/log/6_2_global_route.log flow/global_route.tcl && \
	  LEVEL=galium_gmp $(OPENROAD) -log $(TOP)/log/6_2_clock_detours.log flow/clock_detours.tcl)

$(TOP)/stamp/route: flow/detail_route.tcl $(TOP_CORNERS) $(TOP)/6_2_global_route.odb
	$(stamp)
$(TOP)/6_3_route.odb: $(TOP)/stamp/route
	$(call timed,detail_route,LEVEL=galium_gmp $(OPENROAD) -log $(TOP)/log/6_3_route.log flow/detail_route.tcl)

$(TOP)/stamp/eco: flow/eco.tcl flow/delay_cells.tcl flow/spef.tcl $(TOP_CORNERS) $(TOP)/6_3_route.odb
	$(stamp)
$(TOP)/6_4_eco.odb: $(TOP)/stamp/eco
	$(call timed,eco,LEVEL=galium_gmp $(OPENROAD) -log $(TOP)/log/6_4_eco.log flow/eco.tcl)

# Last setup misses, by sizing on the routed database
# flow/eco_timing.tcl sizes and starts flow/eco_route.tcl, which routes
# the changes in a session of its own.
$(TOP)/stamp/eco_timing: flow/eco_timing.tcl flow/eco_route.tcl flow/reroute.tcl flow/spef.tcl $(TOP_CORNERS) $(TOP)/6_4_eco.odb
	$(stamp)
$(TOP)/6_4_eco_timing.odb: $(TOP)/stamp/eco_timing
	$(call timed,eco_timing,LEVEL=galium_gmp $(OPENROAD) -log $(TOP)/log/6_4_eco_timing.log flow/eco_timing.tcl)

# Clock slew at the typical corner on the extracted wires, which the other
# stages don't time; with no clock pin over its target it changes nothing
$(TOP)/stamp/eco_clock: flow/eco_clock.tcl flow/eco_route.tcl flow/reroute.tcl flow/spef.tcl $(TOP_CORNERS) $(PAIR)/views/client_pair_typ.lib $(TOP)/6_4_eco_timing.odb
	$(stamp)
$(TOP)/6_4_eco_clock.odb: $(TOP)/stamp/eco_clock
	$(call timed,eco_clock,LEVEL=galium_gmp $(OPENROAD) -log $(TOP)/log/6_4_eco_clock.log flow/eco_clock.tcl)

# Diodes for the last antenna misses, in free sites by the gates, with no
# cell moved, in up to five rounds
$(TOP)/stamp/eco_antenna: flow/eco_antenna.tcl flow/reroute.tcl $(TOP_CORNERS) $(TOP)/6_4_eco_clock.odb
	$(stamp)
$(TOP)/6_4_eco_antenna.odb: $(TOP)/stamp/eco_antenna
	$(call timed,eco_antenna,LEVEL=galium_gmp $(OPENROAD) -log $(TOP)/log/6_4_eco_antenna.log flow/eco_antenna.tcl)

# Room beside each gate still over the ratio, for a diode that abuts it
$(TOP)/stamp/eco_room: flow/eco_room.tcl $(TOP_CORNERS) $(TOP)/6_4_eco_antenna.odb
	$(stamp)
$(TOP)/6_4_eco_room.odb: $(TOP)/stamp/eco_room
	$(call timed,eco_room,LEVEL=galium_gmp $(OPENROAD) -log $(TOP)/log/6_4_eco_room.log flow/eco_room.tcl)

$(TOP)/stamp/final: flow/final.tcl flow/spef.tcl $(TOP_CORNERS) $(TOP)/6_4_eco_room.odb
	$(stamp)
$(TOP)/6_final.odb $(TOP)/6_final.def: $(TOP)/stamp/final
	$(call timed,final,LEVEL=galium_gmp FINAL_FROM=6_4_eco_room.odb $(OPENROAD) -log $(TOP)/log/6_final.log flow/final.tcl)

# Each partition's layout comes from its own GDS.
$(TOP)/stamp/gds: flow/stream.py $(TOP)/6_final.def $(PAIR)/views/client_pair.lef $(PAIR)/6_final.gds
	$(stamp)
$(TOP)/6_final.gds: $(TOP)/stamp/gds
	$(call timed,gds,$(PYTHON_EXE) flow/stream.py --def $(TOP)/6_final.def --top galium_gmp --out $@ \
	  --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	    $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(PAIR)/views/client_pair.lef \
	  --gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
	  --block-gds $(PAIR)/6_final.gds \
	  --map $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map 2>&1 | tee $(TOP)/log/6_gds.log)

# The block's own views, one corner a session as for the partition
$(TOP)/stamp/views: flow/views.tcl flow/spef.tcl $(TOP_CORNERS) $(PAIR)/views/client_pair_typ.lib $(TOP)/6_final.odb
	$(stamp)
$(TOP)/views/galium_gmp.lef: $(TOP)/stamp/views
	$(call timed,views_lef,LEVEL=galium_gmp CORNER=none $(OPENROAD) -log $(TOP)/log/6_views_lef.log flow/views.tcl)
$(TOP)/views/galium_gmp_%.lib: $(TOP)/stamp/views
	$(call timed,views_$*,LEVEL=galium_gmp CORNER=$* $(OPENROAD) -log $(TOP)/log/6_views_$*.log flow/views.tcl)

# Hand-off
# Each level's GDS, LEF, Liberty, netlist and SPEF,
# the constraints of both modes with the port budgets resolved on that
# layout, and the clock schedule. Each SDC must read back with the level's
# netlist from the hand-off. The sessions' logs stay beside it.
HANDOFF := $(BUILD)/handoff
HANDOFF_LOG := $(BUILD)/handoff_log
handoff: gds-pair views-pair gds-top views-top clock-schedule
	rm -rf $(HANDOFF) $(HANDOFF_LOG)
	mkdir -p $(HANDOFF_LOG)
	for level in client_pair galium_gmp; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(BUILD)/$$level/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $(BUILD)/$$level/6_final.v $(HANDOFF)/$$level/$$level.v; \
	  cp $(BUILD)/$$level/views/$$level.lef $(HANDOFF)/$$level/; \
	  for corner in slow typ fast; do \
	    cp $(BUILD)/$$level/views/$${level}_$$corner.lib $(HANDOFF)/$$level/; \
	    cp $(BUILD)/$$level/6_final_$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef; \
	  done; \
	  for mode in func shift; do \
	    sdc=$(HANDOFF)/$$level/$$level.$$mode.sdc; \
	    LEVEL=$$level MODE=$$mode SDC=$$sdc $(OPENROAD) -log $(HANDOFF_LOG)/$$level.$$mode.log scripts/handoff_sdc.tcl \
	      > /dev/null || { tail -20 $(HANDOFF_LOG)/$$level.$$mode.log; exit 1; }; \
	    LEVEL=$$level SDC=$$sdc sta -no_init -no_splash -exit scripts/handoff_sdc_check.tcl \
	      2>&1 | tee $(HANDOFF_LOG)/$$level.$$mode.check.log; \
	  done; \
	done
	cp $(SCHEDULE) $(SCHEDULE_DOC) $(HANDOFF)/
	cd $(HANDOFF) && find . -type f | sort

# Floorplan and scan targets
# check-floorplan covers what CI builds: the partition through global
# placement and the top's settings against its netlist. check-floorplan-top
# takes both placed levels.
check-floorplan: $(PAIR)/5_1_global_place.odb $(TOP)/1_synth.v $(OUTLINE)
	LEVEL=client_pair DATABASE=$(PAIR)/5_1_global_place.odb $(OPENROAD) -log $(PAIR)/log/check_floorplan.log scripts/check_floorplan.tcl
	LEVEL=galium_gmp $(OPENROAD) -log $(TOP)/log/check_settings.log scripts/check_floorplan.tcl

check-floorplan-top: $(PAIR)/5_place.odb $(TOP)/5_place.odb
	LEVEL=client_pair DATABASE=$(PAIR)/5_place.odb $(OPENROAD) -log $(PAIR)/log/check_floorplan_placed.log scripts/check_floorplan.tcl
	LEVEL=galium_gmp DATABASE=$(TOP)/5_place.odb $(OPENROAD) -log $(TOP)/log/check_floorplan.log scripts/check_floorplan.tcl

# Own checks on the built design
# The four-state, egress latency and scan shift simulations, the proof that the crossing
# exceptions stay between clocks, and the hold-buffer budget of each level.
four-state:
	scripts/four_state.sh

egress-latency:
	scripts/egress_latency.sh

# Directed cases of the demap path in Verilator, and the reset paths between
# clock domains on the flattened RTL
cases:
	BUILD=$(BUILD) JOBS=$(THREADS) scripts/cases.sh

reset-paths:
	python3 scripts/reset_paths.py --build $(BUILD)/reset_paths

scan-shift-pair: $(PAIR)/6_final.odb
	LEVEL=client_pair DATABASE=6_final.odb scripts/scan_shift.sh

scan-shift-top: $(PAIR)/6_final.odb $(TOP)/6_final.odb
	LEVEL=galium_gmp DATABASE=6_final.odb scripts/scan_shift.sh

prove-exceptions: $(PAIR)/5_place.odb $(TOP)/5_place.odb
	LEVEL=client_pair DATABASE=5_place.odb $(OPENROAD) -log $(PAIR)/log/prove_exceptions.log scripts/prove_exceptions.tcl
	LEVEL=galium_gmp DATABASE=5_place.odb $(OPENROAD) -log $(TOP)/log/prove_exceptions.log scripts/prove_exceptions.tcl

# One session for each mode and corner, so that no corner's delays leak into
# another's.
flat-timing: $(PAIR)/6_final.odb $(TOP)/6_final.odb
	status=0; for mode in func shift; do for corner in slow fast; do \
	  MODE=$$mode CORNER=$$corner sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	    2>&1 | tee $(TOP)/log/flat_timing_$${mode}_$${corner}.log | grep -E "^(PASS|FAIL)|worst slack|insertion" \
	    || true; grep -q "^PASS" $(TOP)/log/flat_timing_$${mode}_$${corner}.log || status=1; done; done; exit $$status

hold-budget: $(PAIR)/6_final.odb $(TOP)/6_final.odb
	LEVEL=client_pair DATABASE=6_final.odb $(OPENROAD) -log $(PAIR)/log/hold_budget.log scripts/hold_budget.tcl
	LEVEL=galium_gmp DATABASE=6_final.odb $(OPENROAD) -log $(TOP)/log/hold_budget.log scripts/hold_budget.tcl

# Sign-off of every level
# The partition is signed off first, since the top's check of levels needs
# its full run on the same GDS. The project's own checks read only the built
# layouts, so they run beside the sign-off command with OWN_THREADS of their
# own, their output in $(BUILD)/log/own_checks.log, which is printed at the
# end; the target fails if either side fails.
OWN_THREADS ?= 3
OWN_CHECKS := four-state egress-latency cases reset-paths scan-shift-pair scan-shift-top prove-exceptions \
	check-floorplan-top hold-table flat-timing clock-schedule antenna-strict
signoff: gds-pair views-pair gds-top views-top
	mkdir -p $(BUILD)/log
	$(MAKE) THREADS=$(OWN_THREADS) $(OWN_CHECKS) > $(BUILD)/log/own_checks.log 2>&1 & own=$$!; \
	status=0; \
	signoff run signoff/client_pair.toml -j $(THREADS) || status=1; \
	if [ $$status = 0 ]; then signoff run signoff/galium_gmp.toml -j $(THREADS) || status=1; fi; \
	wait $$own || status=1; \
	cat $(BUILD)/log/own_checks.log; \
	exit $$status

ci:
	scripts/ci.sh

clean:
	rm -rf $(PAIR) $(TOP) $(OUTLINE) $(BUILD)/stamp/outline

# Clock schedule
# Flat timing of every scheduled offset, the SRAM ports and the one-cycle
# loops in each mode and corner, from whatever final databases the build
# holds, then the generated document, copied into the hand-off if there is one.
.PHONY: clock-schedule hold-table
SCHEDULE ?= flow/clock_schedule.tcl
SCHEDULE_DIR ?= $(BUILD)/schedule
SCHEDULE_DOC ?= doc/clock_schedule.rst
clock-schedule:
	mkdir -p $(SCHEDULE_DIR)
	rm -f $(SCHEDULE_DIR)/*.tcl $(SCHEDULE_DIR)/*.log
	status=0; for mode in func shift; do for corner in slow fast; do \
	  MODE=$$mode CORNER=$$corner SCHEDULE=$(SCHEDULE) SCHEDULE_DIR=$(SCHEDULE_DIR) \
	    sta -no_init -no_splash -exit scripts/clock_schedule.tcl > $(SCHEDULE_DIR)/$$mode.$$corner.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)" $(SCHEDULE_DIR)/$$mode.$$corner.log || status=1; done; done; \
	tclsh scripts/clock_schedule_doc.tcl $(SCHEDULE_DIR) $(SCHEDULE) $(SCHEDULE_DOC); \
	if [ -d $(HANDOFF) ]; then cp $(SCHEDULE) $(SCHEDULE_DOC) $(HANDOFF)/; fi; \
	exit $$status

# Hold-buffer table
# Both levels' final databases as they are, then the generated document.
HOLD_TABLE_DIR ?= $(BUILD)/hold_buffers
HOLD_DOC ?= doc/hold_buffers.rst
hold-table:
	mkdir -p $(HOLD_TABLE_DIR)
	rm -f $(HOLD_TABLE_DIR)/*.tcl
	status=0; for level in client_pair galium_gmp; do \
	  LEVEL=$$level DATABASE=6_final.odb HOLD_TABLE_DIR=$(HOLD_TABLE_DIR) \
	    $(OPENROAD) -log $(HOLD_TABLE_DIR)/$$level.log scripts/hold_budget.tcl > /dev/null || status=1; \
	  grep -E "hold buffers,|^FAIL" $(HOLD_TABLE_DIR)/$$level.log; done; \
	tclsh scripts/hold_buffers_doc.tcl $(HOLD_TABLE_DIR) $(HOLD_DOC); \
	exit $$status

# Band cuts
# The nets that cross each cut between partitions, by the units at their
# ends, on the top's placement.
.PHONY: band-cuts
band-cuts: $(TOP)/5_2_stitch.odb
	LEVEL=galium_gmp DATABASE=5_2_stitch.odb $(OPENROAD) -log $(TOP)/log/band_cuts.log scripts/band_cuts.tcl > /dev/null
	grep -E "^cut|^ " $(TOP)/log/band_cuts.log | tee $(TOP)/band_cuts.txt

# Strict antenna deck
# The kit's antenna deck, with a diode counted only from the layer that joins
# it, on both levels' GDS. A cumulative metal ratio of up to 220 may stand.
.PHONY: antenna-strict
ANTENNA_DIR ?= $(BUILD)/antenna_strict
antenna-strict: $(PAIR)/6_final.gds $(TOP)/6_final.gds
	status=0; \
	scripts/antenna_strict.sh client_pair $(PAIR)/6_final.gds client_pair $(ANTENNA_DIR)/client_pair || status=1; \
	scripts/antenna_strict.sh galium_gmp $(TOP)/6_final.gds galium_gmp $(ANTENNA_DIR)/galium_gmp || status=1; \
	exit $$status
