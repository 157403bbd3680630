# Release 1.1's ECO rules, moved out of the Makefile. They ran as part of
# the Makefile up to commit 1b2d79c, whose sources the patch applies to.
# The current sources hold the change itself, so these rules are kept as a
# record and are not part of the build or CI.

# Release 1.1
# A functional ECO of the partition on release 1.0's routed database. The
# patch in eco/ changes a copy of the sources, so release 1.0's files and
# databases stay as they are. The top keeps its database, and its GDS is
# assembled again with the partition's new one.
ECO := eco1
ECO_BUILD := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PAIR := $(ECO_BUILD)/client_pair
ECO_TOP := $(ECO_BUILD)/galium_gmp
ECO_PATCH := eco/$(ECO).patch
ECO_NETLIST_PATCH := eco/$(ECO)_residence.v
ECO_COPIED := rtl tb model tests scripts flow
ECO_SOURCES := $(shell find $(ECO_COPIED) -type f ! -name '*.pyc' | sort)
ECO_PAIR_RTL := $(addprefix $(ECO_SRC)/,$(COMMON_RTL) $(PAIR_RTL))
ECO_FROZEN := signoff/client_pair-$(ECO).frozen.toml

.PHONY: eco-source synth-eco eco-pair-function final-eco gds-eco views-eco signoff-1.0 checks-eco four-state-eco \
	egress-latency-eco scan-shift-pair-eco scan-shift-top-eco prove-exceptions-eco hold-table-eco flat-timing-eco \
	clock-schedule-eco antenna-strict-eco frozen-top-eco

eco-source: $(ECO_SRC)/patched
synth-eco: $(ECO_PAIR)/1_synth.v
eco-pair-function: $(ECO_PAIR)/6_4_eco.odb
final-eco: $(ECO_PAIR)/6_final.odb
gds-eco: $(ECO_PAIR)/6_final.gds $(ECO_TOP)/6_final.gds
views-eco: $(ECO_PAIR)/views/client_pair.lef $(ECO_PAIR)/views/client_pair_slow.lib $(ECO_PAIR)/views/client_pair_typ.lib \
	$(ECO_PAIR)/views/client_pair_fast.lib $(ECO_TOP)/views/galium_gmp.lef $(ECO_TOP)/views/galium_gmp_slow.lib \
	$(ECO_TOP)/views/galium_gmp_typ.lib $(ECO_TOP)/views/galium_gmp_fast.lib

$(ECO_BUILD)/stamp/source: $(ECO_PATCH) $(ECO_SOURCES)
	$(stamp)
$(ECO_SRC)/patched: $(ECO_BUILD)/stamp/source
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	cp $(ECO_PATCH) $@
$(ECO_PAIR_RTL): $(ECO_SRC)/patched ;

# Synthesis of the patched RTL, as the release's
$(ECO_PAIR)/stamp/synth: flow/synth.tcl $(ECO_PAIR_RTL)
	$(stamp)
$(ECO_PAIR)/1_synth.v: $(ECO_PAIR)/stamp/synth
	$(call timed,synth,DESIGN=client_pair NETLIST=$@ REPORT_DIR=$(ECO_PAIR) VERILOG_FILES="$(ECO_PAIR_RTL)" \
	  CELL_LIBERTY=$(CELL_LIBERTY_SLOW) MACRO_LIBERTY=$(SRAM_LIBERTY_SLOW) CLOCK_PERIOD_PS=8695 \
	  YOSYS_MAX_THREADS=$(THREADS) yosys -q -l $(ECO_PAIR)/log/1_synth.log -c flow/synth.tcl)

# Registers whose next state changed, from the two RTL versions
$(ECO_PAIR)/stamp/compare: flow/eco_compare.tcl $(COMMON_RTL) $(PAIR_RTL) $(ECO_PAIR_RTL)
	$(stamp)
$(ECO_PAIR)/changed.txt: $(ECO_PAIR)/stamp/compare
	$(call timed,eco_compare,DESIGN=client_pair CHANGED=$@ LIBERTY="$(SRAM_LIBERTY_SLOW) $(CELL_LIBERTY_SLOW)" \
	  OLD_FILES="$(COMMON_RTL) $(PAIR_RTL)" NEW_FILES="$(ECO_PAIR_RTL)" yosys -q -l $(ECO_PAIR)/log/eco_compare.log -c flow/eco_compare.tcl)

# Their netlist patch on the routed netlist, proved against the new synthesis
$(PAIR)/6_final.v: $(PAIR)/6_final.odb ;
$(ECO_PAIR)/stamp/diff: flow/eco_diff.py flow/eco_patch.py $(ECO_NETLIST_PATCH) $(PAIR)/6_final.v $(ECO_PAIR)/1_synth.v \
	  $(ECO_PAIR)/changed.txt
	$(stamp)
$(ECO_PAIR)/eco_changes.json: $(ECO_PAIR)/stamp/diff
	$(call timed,eco_diff,python3 flow/eco_diff.py --routed $(PAIR)/6_final.v --synth $(ECO_PAIR)/1_synth.v --top client_pair \
	  --liberty $(CELL_LIBERTY_SLOW) $(SRAM_LIBERTY_SLOW) --prefix $(ECO) --changed $(ECO_PAIR)/changed.txt \
	  --patch $(ECO_NETLIST_PATCH) --out $@ | tee $(ECO_PAIR)/log/eco_diff.log)

# The change on release 1.0's routed partition, then fill, extraction and views
$(ECO_PAIR)/stamp/eco: flow/eco_function.tcl flow/reroute.tcl $(PAIR_CORNERS) $(PAIR)/6_final.odb $(ECO_PAIR)/eco_changes.json
	$(stamp)
$(ECO_PAIR)/6_4_eco.odb: $(ECO_PAIR)/stamp/eco
	$(call timed,eco_function,BUILD=$(ECO_BUILD) LEVEL=client_pair ECO_PREFIX=$(ECO) ECO_FROM=$(PAIR)/6_final.odb ECO_CHANGES=$(ECO_PAIR)/eco_changes.json \
	  $(OPENROAD) -log $(ECO_PAIR)/log/6_4_eco.log flow/eco_function.tcl)

$(ECO_PAIR)/stamp/final: flow/final.tcl flow/spef.tcl $(PAIR_CORNERS) $(ECO_PAIR)/6_4_eco.odb
	$(stamp)
$(ECO_PAIR)/6_final.odb $(ECO_PAIR)/6_final.def: $(ECO_PAIR)/stamp/final
	$(call timed,final,BUILD=$(ECO_BUILD) LEVEL=client_pair $(OPENROAD) -log $(ECO_PAIR)/log/6_final.log flow/final.tcl)
	ln -sfn ../../client_pair/scan_chains.txt $(ECO_PAIR)/scan_chains.txt

$(ECO_PAIR)/stamp/gds: flow/stream.py $(ECO_PAIR)/6_final.def
	$(stamp)
$(ECO_PAIR)/6_final.gds: $(ECO_PAIR)/stamp/gds
	$(call timed,gds,$(PYTHON_EXE) flow/stream.py --def $(ECO_PAIR)/6_final.def --top client_pair --out $@ \
	  --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	    $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	  --gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
	  --map $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map 2>&1 | tee $(ECO_PAIR)/log/6_gds.log)

# The partition's 1.1 Liberty views are functional: test_mode at 0
# (flow/views.tcl says why).
$(ECO_PAIR)/stamp/views: flow/views.tcl flow/spef.tcl $(PAIR_SETTINGS) $(PAIR_SDC) $(ECO_PAIR)/6_final.odb
	$(stamp)
$(ECO_PAIR)/views/client_pair.lef: $(ECO_PAIR)/stamp/views
	$(call timed,views_lef,BUILD=$(ECO_BUILD) LEVEL=client_pair CORNER=none $(OPENROAD) -log $(ECO_PAIR)/log/6_views_lef.log flow/views.tcl)
$(ECO_PAIR)/views/client_pair_%.lib: $(ECO_PAIR)/stamp/views
	$(call timed,views_$*,BUILD=$(ECO_BUILD) LEVEL=client_pair CORNER=$* VIEWS_TEST_MODE=0 $(OPENROAD) -log $(ECO_PAIR)/log/6_views_$*.log flow/views.tcl)

# The top: release 1.0's database and parasitics, linked, with the new
# partition's views and GDS. The database itself is copied, since sign-off's
# frozen check takes a link to release 1.0's for that database itself.
ECO_TOP_FILES := 1_synth.v 5_place.odb 6_final.def 6_final.v 6_final.spef 6_final_slow.spef \
	6_final_typ.spef 6_final_fast.spef scan_chains.txt
$(ECO_TOP)/linked: $(TOP)/6_final.odb $(TOP)/5_2_stitch.odb
	mkdir -p $(ECO_TOP)
	for file in $(ECO_TOP_FILES); do test -e $(TOP)/$$file; ln -sfn ../../galium_gmp/$$file $(ECO_TOP)/$$file; done
	rm -f $(ECO_TOP)/6_final.odb
	cp $(TOP)/6_final.odb $(ECO_TOP)/6_final.odb
	echo $(ECO_TOP_FILES) 6_final.odb > $@

$(ECO_TOP)/stamp/gds: flow/stream.py $(ECO_TOP)/linked $(TOP)/6_final.def $(ECO_PAIR)/views/client_pair.lef $(ECO_PAIR)/6_final.gds
	$(stamp)
$(ECO_TOP)/6_final.gds: $(ECO_TOP)/stamp/gds
	$(call timed,gds,$(PYTHON_EXE) flow/stream.py --def $(ECO_TOP)/6_final.def --top galium_gmp --out $@ \
	  --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	    $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(ECO_PAIR)/views/client_pair.lef \
	  --gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
	  --block-gds $(ECO_PAIR)/6_final.gds \
	  --map $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map 2>&1 | tee $(ECO_TOP)/log/6_gds.log)

$(ECO_TOP)/stamp/views: flow/views.tcl flow/spef.tcl $(TOP_SETTINGS) $(TOP_SDC) $(ECO_TOP)/linked $(TOP)/6_final.odb \
	$(ECO_PAIR)/views/client_pair.lef $(ECO_PAIR)/views/client_pair_slow.lib $(ECO_PAIR)/views/client_pair_typ.lib \
	$(ECO_PAIR)/views/client_pair_fast.lib
	$(stamp)
$(ECO_TOP)/views/galium_gmp.lef: $(ECO_TOP)/stamp/views
	$(call timed,views_lef,BUILD=$(ECO_BUILD) LEVEL=galium_gmp CORNER=none $(OPENROAD) -log $(ECO_TOP)/log/6_views_lef.log flow/views.tcl)
$(ECO_TOP)/views/galium_gmp_%.lib: $(ECO_TOP)/stamp/views
	$(call timed,views_$*,BUILD=$(ECO_BUILD) LEVEL=galium_gmp CORNER=$* $(OPENROAD) -log $(ECO_TOP)/log/6_views_$*.log flow/views.tcl)

# The [frozen] table of the partition's 1.1 sign-off lists the cells that
# the change list removes.
$(ECO_FROZEN): flow/eco_frozen.py $(ECO_PAIR)/eco_changes.json
	python3 flow/eco_frozen.py --changes $(ECO_PAIR)/eco_changes.json --start $(PAIR)/6_final.odb --out $@

# Own checks of release 1.1
# The RTL simulations run from the patched copy of the sources, the rest on
# the 1.1 databases, as the release's own targets do on 1.0's.
checks-eco: four-state-eco egress-latency-eco scan-shift-pair-eco scan-shift-top-eco prove-exceptions-eco hold-table-eco \
	flat-timing-eco clock-schedule-eco antenna-strict-eco frozen-top-eco

# The top's database must be release 1.0's, byte for byte. Sign-off's frozen
# check does not compare a database that equals its start (signoff/pending).
FROZEN_TOP_START ?= $(TOP)/6_final.odb
frozen-top-eco: $(ECO_TOP)/linked
	cmp $(FROZEN_TOP_START) $(ECO_TOP)/6_final.odb
	@echo "FROZEN TOP PASS: $(ECO_TOP)/6_final.odb is $(FROZEN_TOP_START) byte for byte"

four-state-eco: $(ECO_SRC)/patched
	BUILD=$(abspath $(ECO_BUILD)) $(ECO_SRC)/scripts/four_state.sh

egress-latency-eco: $(ECO_SRC)/patched
	BUILD=$(abspath $(ECO_BUILD)) $(ECO_SRC)/scripts/egress_latency.sh

scan-shift-pair-eco: $(ECO_PAIR)/6_final.odb
	BUILD=$(ECO_BUILD) LEVEL=client_pair DATABASE=6_final.odb scripts/scan_shift.sh

scan-shift-top-eco: $(ECO_PAIR)/6_final.odb $(ECO_TOP)/linked
	BUILD=$(ECO_BUILD) LEVEL=galium_gmp DATABASE=6_final.odb scripts/scan_shift.sh

prove-exceptions-eco: $(ECO_PAIR)/6_final.odb $(ECO_TOP)/linked
	BUILD=$(ECO_BUILD) LEVEL=client_pair DATABASE=6_final.odb $(OPENROAD) -log $(ECO_PAIR)/log/prove_exceptions.log scripts/prove_exceptions.tcl
	BUILD=$(ECO_BUILD) LEVEL=galium_gmp DATABASE=6_final.odb $(OPENROAD) -log $(ECO_TOP)/log/prove_exceptions.log scripts/prove_exceptions.tcl

hold-table-eco: $(ECO_PAIR)/6_final.odb $(ECO_TOP)/linked
	$(MAKE) hold-table BUILD=$(ECO_BUILD)

clock-schedule-eco: $(ECO_PAIR)/6_final.odb $(ECO_TOP)/linked
	$(MAKE) clock-schedule BUILD=$(ECO_BUILD)

flat-timing-eco: $(ECO_PAIR)/6_final.odb $(ECO_TOP)/linked
	mkdir -p $(ECO_TOP)/log
	status=0; for mode in func shift; do for corner in slow fast; do \
	  BUILD=$(ECO_BUILD) MODE=$$mode CORNER=$$corner sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	    2>&1 | tee $(ECO_TOP)/log/flat_timing_$${mode}_$${corner}.log | grep -E "^(PASS|FAIL)|worst slack|insertion" \
	    || true; grep -q "^PASS" $(ECO_TOP)/log/flat_timing_$${mode}_$${corner}.log || status=1; done; done; exit $$status

antenna-strict-eco: $(ECO_PAIR)/6_final.gds $(ECO_TOP)/6_final.gds
	status=0; \
	scripts/antenna_strict.sh client_pair $(ECO_PAIR)/6_final.gds client_pair $(ECO_BUILD)/antenna_strict/client_pair || status=1; \
	scripts/antenna_strict.sh galium_gmp $(ECO_TOP)/6_final.gds galium_gmp $(ECO_BUILD)/antenna_strict/galium_gmp || status=1; \
	exit $$status
