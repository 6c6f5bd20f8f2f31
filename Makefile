THREADS ?= 8
SEED ?= 1
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
KLAYOUT ?= klayout
BUILD := build

PART := $(BUILD)/bpd_part
TOP := $(BUILD)/bpd_top
# RTL file lists, as the design files give them
files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))" 2>/dev/null)
PART_RTL := $(call files,designs/bpd_part.json)
TOP_RTL := $(call files,design.json)
CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LEFS := $(addprefix $(KIT)/sg13g2_sram/lef/,RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
  RM_IHPSG13_1P_512x64_c2_bm_bist.lef RM_IHPSG13_2P_512x32_c2_bm_bist.lef)
PICTURE_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(SRAM_LEFS) $(PART)/views/bpd_part.lef

COMMON := flow/common.tcl flow/settings/%.tcl
ENV = LEVEL=$* BUILD_DIR=$(BUILD) KIT=$(KIT) THREADS=$(THREADS) SEED=$(SEED) TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME)
OPENROAD = openroad -no_init -no_splash -exit
# Each stage appends its wall time in seconds to the level's times.txt.
TIMED = @start=$$(date +%s); set -e; $(1); echo "$(2) $$(( $$(date +%s) - start ))" >> $(BUILD)/$*/times.txt

.SECONDARY:


.PHONY: part-route part-final top-route top-final top-clocks signoff release release-bpd_part release-bpd_top
.PHONY: all part top part-synth part-floorplan part-pdn part-place part-views \
  top-synth top-floorplan top-pdn top-place ci ci-flow ci-flow-bad ci-check ci-check-bad check clean

all: part top

part: part-views $(PART)/4_place.png
top: $(TOP)/4_place.png

part-synth: $(PART)/1_synth.v
part-floorplan: $(PART)/2_floorplan.odb
part-pdn: $(PART)/3_pdn.odb
part-place: $(PART)/4_place.odb $(PART)/4_place.png
SHIFT_VIEWS := $(PART)/views/bpd_part_slow_shift.lib $(PART)/views/bpd_part_fast_shift.lib
part-views: $(PART)/views/bpd_part.lef $(PART)/views/bpd_part_slow.lib \
  $(PART)/views/bpd_part_fast.lib $(PART)/views/bpd_part_typ.lib $(SHIFT_VIEWS)
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb $(TOP)/4_place.png

# SYNTHESIS
$(PART)/1_synth.v: $(PART_RTL) designs/bpd_part.json
$(TOP)/1_synth.v: $(TOP_RTL) design.json
$(BUILD)/%/1_synth.v: flow/synth.tcl flow/settings/%.tcl flow/cell_report.py
	@mkdir -p $(BUILD)/$*
	$(call TIMED,$(ENV) yosys -q -l $(BUILD)/$*/1_synth.log -c flow/synth.tcl,synthesis)
	$(PYTHON) flow/cell_report.py $(BUILD)/$*/synth_stat.json $(CELL_LIB) $(BUILD)/$*/1_synth_cells.txt

# FLOORPLAN
$(PART)/2_floorplan.odb: $(PART)/1_synth.v flow/floorplan_part.tcl flow/floorplan_procs.tcl
$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v flow/floorplan_top.tcl flow/floorplan_procs.tcl \
  $(PART)/views/bpd_part.lef $(PART)/views/bpd_part_slow.lib
$(BUILD)/%/2_floorplan.odb: $(COMMON)
	$(call TIMED,$(ENV) $(OPENROAD) -log $(BUILD)/$*/2_floorplan.log flow/floorplan_$(subst bpd_,,$*).tcl,floorplan)

# POWER GRID
$(PART)/3_pdn.odb: flow/pdn_part.tcl
$(TOP)/3_pdn.odb: flow/pdn_top.tcl
$(BUILD)/%/3_pdn.odb: $(BUILD)/%/2_floorplan.odb $(COMMON)
	$(call TIMED,$(ENV) $(OPENROAD) -log $(BUILD)/$*/3_pdn.log flow/pdn_$(subst bpd_,,$*).tcl,pdn)

# PLACEMENT
# Chains are stitched by location right after global placement, in place.
$(BUILD)/%/4_gplace.odb: $(BUILD)/%/3_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl constraints/%.func.sdc $(COMMON)
	$(call TIMED,$(ENV) $(OPENROAD) -log $(BUILD)/$*/4_gplace.log flow/global_place.tcl,global_placement)
	$(call TIMED,$(ENV) $(OPENROAD) -log $(BUILD)/$*/4_scan.log flow/scan_stitch.tcl,scan_stitch)

$(BUILD)/%/4_place.odb: $(BUILD)/%/4_gplace.odb flow/detail_place.tcl constraints/%.func.sdc $(COMMON)
	$(call TIMED,$(ENV) $(OPENROAD) -log $(BUILD)/$*/4_place.log flow/detail_place.tcl,detailed_placement)

# CLOCK TREE, ROUTING AND FINISH
$(BUILD)/%/5_cts.odb: $(BUILD)/%/4_place.odb flow/cts.tcl flow/cts_shift.tcl flow/clock_procs.tcl flow/stage_reports.tcl \
  constraints/%.func.sdc constraints/%.shift.sdc $(COMMON)
	$(call TIMED,$(ENV) $(OPENROAD) -log $(BUILD)/$*/5_cts.log flow/cts.tcl,clock_tree)
	$(call TIMED,$(ENV) $(OPENROAD) -log $(BUILD)/$*/5_cts_shift.log flow/cts_shift.tcl,shift_hold)

$(BUILD)/%/6_grt.odb: $(BUILD)/%/5_cts.odb flow/global_route.tcl flow/stage_reports.tcl $(COMMON)
	$(call TIMED,$(ENV) $(OPENROAD) -log $(BUILD)/$*/6_grt.log flow/global_route.tcl,global_route)

$(BUILD)/%/7_route.odb: $(BUILD)/%/6_grt.odb flow/detail_route.tcl $(COMMON)
	$(call TIMED,$(ENV) $(OPENROAD) -log $(BUILD)/$*/7_route.log flow/detail_route.tcl,detailed_route)

$(BUILD)/%/7_route_slow.spef: $(BUILD)/%/7_route.odb flow/extract.tcl $(COMMON)
	$(call TIMED,$(ENV) $(OPENROAD) -log $(BUILD)/$*/7_extract.log flow/extract.tcl,extraction)

$(BUILD)/%/7_eco_clock.odb: $(BUILD)/%/7_route.odb $(BUILD)/%/7_route_slow.spef flow/eco_clock.tcl flow/eco_procs.tcl \
  flow/clock_procs.tcl constraints/%.func.sdc $(COMMON)
	$(call TIMED,$(ENV) $(OPENROAD) -log $(BUILD)/$*/7_eco_clock.log flow/eco_clock.tcl,clock_eco)

$(BUILD)/%/7_eco_shift.odb: $(BUILD)/%/7_eco_clock.odb $(BUILD)/%/7_route_slow.spef flow/eco_shift.tcl flow/eco_procs.tcl \
  flow/clock_procs.tcl constraints/%.shift.sdc $(COMMON)
	$(call TIMED,$(ENV) $(OPENROAD) -log $(BUILD)/$*/7_eco_shift.log flow/eco_shift.tcl,shift_eco)

$(BUILD)/%/8_final.odb: $(BUILD)/%/7_eco_shift.odb flow/finish.tcl flow/eco_procs.tcl flow/eco/%.tcl \
  flow/stream_gds.py flow/strict_antenna.tcl flow/antenna_gates.py flow/antenna_ports.tcl $(BUILD)/strict_antenna.drc \
  constraints/%.func.sdc $(COMMON)
	$(call TIMED,$(ENV) KLAYOUT=$(KLAYOUT) $(OPENROAD) -log $(BUILD)/$*/8_final.log flow/finish.tcl,finish)

$(TOP)/8_final.odb: $(PART)/8_final.odb

# STRICTER ANTENNA DECK
# The kit's antenna deck with a diode credited only from the layer at which
# it joins the net, and never a driver. The copy is made at run time.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
$(BUILD)/strict_antenna.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(BUILD)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq 4 || { echo "stricter antenna deck: the kit's deck changed"; rm -f $@; exit 1; }

# The stricter deck on each level's finished GDS, a project check beside
# sign-off, which runs only the kit's deck. Every flagged gate fails it.
ANTENNA_CHECK := $(BUILD)/checks/antenna
.PHONY: check-antenna check-antenna-bpd_part check-antenna-bpd_top check-antenna-bad
check-antenna: check-antenna-bpd_part check-antenna-bpd_top
check-antenna-bpd_part check-antenna-bpd_top: check-antenna-%: $(BUILD)/strict_antenna.drc flow/antenna_gates.py
	@mkdir -p $(ANTENNA_CHECK); rm -f $(ANTENNA_CHECK)/$*.lyrdb
	@test -f $(BUILD)/$*/8_final.gds || { echo "CHECK antenna_$*: FAIL no $(BUILD)/$*/8_final.gds"; exit 1; }
	@start=$$(date +%s); $(KLAYOUT) -b -r $(BUILD)/strict_antenna.drc -rd input=$(abspath $(BUILD)/$*/8_final.gds) \
	  -rd topcell=$* -rd report=$(abspath $(ANTENNA_CHECK)/$*.lyrdb) -rd threads=$(THREADS) \
	  -rd log=$(abspath $(ANTENNA_CHECK)/$*.log) \
	  > $(ANTENNA_CHECK)/$*.out 2>&1 || { echo "CHECK antenna_$*: FAIL deck stopped, see $(ANTENNA_CHECK)/$*.out"; exit 1; }; \
	echo "antenna_$*: deck took $$(( $$(date +%s) - start )) s"
	@$(PYTHON) flow/antenna_gates.py --report $(ANTENNA_CHECK)/$*.lyrdb --name antenna_$* > $(ANTENNA_CHECK)/$*.txt; \
	  status=$$?; cat $(ANTENNA_CHECK)/$*.txt; exit $$status

# The report of the stricter deck on release 1.2's top GDS (run 036), which
# flagged eight gates.
check-antenna-bad:
	@mkdir -p $(CHECK_DIR)/bad
	@$(PYTHON) flow/antenna_gates.py --report tests/cases/checks/antenna_top_036.lyrdb --name antenna \
	  > $(CHECK_DIR)/bad/antenna.log 2>&1; \
	  $(call check_expect_fail,antenna,8 gates flagged,antenna_top_036.lyrdb)

# Clock arrivals of the top per mode and corner, with each partition's
# registers estimated from its pin and its view (default: global route).
CLOCK_STAGE ?= 6_grt
top-clocks: $(TOP)/$(CLOCK_STAGE).odb flow/clock_report.tcl
	@for mode in func shift; do for corner in slow fast; do \
	  LEVEL=bpd_top BUILD_DIR=$(BUILD) KIT=$(KIT) THREADS=$(THREADS) CLOCK_STAGE=$(CLOCK_STAGE) \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(OPENROAD) -log $(TOP)/$(CLOCK_STAGE)_clocks_$${mode}_$$corner.log \
	    flow/clock_report.tcl > /dev/null || exit 1; \
	  echo "$$mode $$corner"; cat $(TOP)/$(CLOCK_STAGE)_clocks_$${mode}_$$corner.txt; \
	done; done

part-route: $(PART)/7_route.odb
part-final: $(PART)/8_final.odb
top-route: $(TOP)/7_route.odb
top-final: $(TOP)/8_final.odb

# A small picture for the README and a large one for the run record.
$(BUILD)/%/4_place.png: $(BUILD)/%/4_place.odb flow/picture.py
	$(KLAYOUT) -zz -r flow/picture.py -rd design=$(BUILD)/$*/4_place.def \
	  -rd lefs="$(abspath $(wildcard $(PICTURE_LEFS)))" -rd png=$(BUILD)/$*/4_place_large.png -rd width=3000 >/dev/null 2>&1
	$(KLAYOUT) -zz -r flow/picture.py -rd design=$(BUILD)/$*/4_place.def \
	  -rd lefs="$(abspath $(wildcard $(PICTURE_LEFS)))" -rd png=$@ -rd width=800 >/dev/null 2>&1

# PARTITION VIEWS
# One OpenROAD session per corner: with several loaded, the fast view would
# get the slow clock-to-output.
# The views come from the finished partition, so that they carry its clock
# tree. VIEW_STAGE=5_cts lets the top start before the partition is routed.
VIEW_STAGE ?= 8_final
$(PART)/views/bpd_part_%.lib: $(PART)/$(VIEW_STAGE).odb flow/views.tcl flow/clock_procs.tcl flow/clock_tree_paths.py \
  constraints/bpd_part.func.sdc
	@mkdir -p $(PART)/views
	@start=$$(date +%s); set -e; \
	LEVEL=bpd_part BUILD_DIR=$(BUILD) KIT=$(KIT) THREADS=$(THREADS) SEED=$(SEED) CORNER=$* VIEW_STAGE=$(VIEW_STAGE) \
	  $(OPENROAD) -log $(PART)/views/$*.log flow/views.tcl; \
	echo "views_$* $$(( $$(date +%s) - start ))" >> $(PART)/times.txt

# Shift-mode views, for the top's shift hold repair (flow/views.tcl).
$(PART)/views/bpd_part_%_shift.lib: $(PART)/$(VIEW_STAGE).odb flow/views.tcl flow/clock_procs.tcl flow/clock_tree_paths.py \
  flow/budget_view.py \
  constraints/bpd_part.shift.sdc signoff/bpd_part.toml
	@mkdir -p $(PART)/views
	@start=$$(date +%s); set -e; \
	LEVEL=bpd_part BUILD_DIR=$(BUILD) KIT=$(KIT) THREADS=$(THREADS) SEED=$(SEED) CORNER=$* VIEW_STAGE=$(VIEW_STAGE) \
	  VIEW_MODE=shift $(OPENROAD) -log $(PART)/views/$*_shift.log flow/views.tcl; \
	echo "views_$*_shift $$(( $$(date +%s) - start ))" >> $(PART)/times.txt

$(TOP)/5_cts.odb $(TOP)/7_eco_shift.odb: $(SHIFT_VIEWS)

$(PART)/views/bpd_part.lef: $(PART)/views/bpd_part_slow.lib

# SIGN-OFF
# Every level from a clean checkout to GDS, the partition's views from its
# finished database, then the sign-off command on each level and the
# project's own checks. The partition's sign-off runs beside the top's flow.
# Each part runs even when an earlier one fails, and the target fails if any
# did. Stage and wall times go to build/signoff_times.txt.
signoff:
	@status=0; start=$$(date +%s); mkdir -p $(BUILD)/signoff; \
	stamp() { echo "$$1 $$(( $$(date +%s) - start ))" >> $(BUILD)/signoff_times.txt; }; \
	echo "threads $(THREADS)" > $(BUILD)/signoff_times.txt; \
	$(MAKE) part-final || status=1; stamp part_final; \
	$(MAKE) VIEW_STAGE=8_final part-views || status=1; stamp part_views; \
	( signoff run signoff/bpd_part.toml --out $(BUILD)/signoff/bpd_part > $(BUILD)/signoff/bpd_part.log 2>&1; \
	  echo "part_signoff $$(( $$(date +%s) - start )) $$?" >> $(BUILD)/signoff_times.txt ) & part=$$!; \
	( $(MAKE) check-antenna-bpd_part > $(BUILD)/signoff/antenna_bpd_part.log 2>&1; code=$$?; \
	  echo "part_antenna $$(( $$(date +%s) - start )) $$code" >> $(BUILD)/signoff_times.txt; exit $$code ) & part_antenna=$$!; \
	$(MAKE) top-final || status=1; stamp top_final; \
	( $(MAKE) check-antenna-bpd_top > $(BUILD)/signoff/antenna_bpd_top.log 2>&1; code=$$?; \
	  echo "top_antenna $$(( $$(date +%s) - start )) $$code" >> $(BUILD)/signoff_times.txt; exit $$code ) & top_antenna=$$!; \
	wait $$part; tail -n 1 $(BUILD)/signoff/bpd_part.log; \
	grep -q "^SIGNOFF PASS" $(BUILD)/signoff/bpd_part.log || status=1; \
	signoff run signoff/bpd_top.toml --out $(BUILD)/signoff/bpd_top 2>&1 | tee $(BUILD)/signoff/bpd_top.log; \
	grep -q "^SIGNOFF PASS" $(BUILD)/signoff/bpd_top.log || status=1; stamp top_signoff; \
	$(MAKE) -k checks || status=1; stamp checks; \
	wait $$part_antenna || status=1; tail -n 1 $(BUILD)/signoff/antenna_bpd_part.log; \
	wait $$top_antenna || status=1; tail -n 1 $(BUILD)/signoff/antenna_bpd_top.log; stamp antenna; \
	exit $$status

# RELEASE
# After make signoff, make handoff and the hold-buffer reports: the sign-off
# command's release bars on each level, each in its own folder, so that the
# levels can run side by side (make -j2 release). A level fails unless it
# ends SIGNOFF PASS. A release run compares its figures with runs/signoff.csv
# and can't write them, so they are recorded by a run of their own first.
release: release-bpd_part release-bpd_top

release-bpd_part release-bpd_top: release-%:
	@mkdir -p $(BUILD)/release; start=$$(date +%s); \
	signoff run signoff/$*.toml --release --out $(BUILD)/release/$* > $(BUILD)/release/$*.log 2>&1; \
	echo "$* $$(( $$(date +%s) - start )) s: $$(tail -n 1 $(BUILD)/release/$*.log)" | tee -a $(BUILD)/release/times.txt; \
	grep -q "^SIGNOFF PASS" $(BUILD)/release/$*.log

include checks/checks.mk

# CI
# The test command of the README: function at both levels, the partition
# through global placement, early sign-off of both levels and the targets.
ci:
	bash .ci/steps.sh

# CHECKS
ci-flow: $(PART)/4_gplace.odb
	LEVEL=bpd_part BUILD_DIR=$(BUILD) KIT=$(KIT) THREADS=$(THREADS) \
	  $(OPENROAD) -log $(PART)/ci_flow.log flow/check_flow.tcl

# Each case in tests/cases/flow_check must make the flow check fail on the item that its name begins with.
ci-flow-bad: $(PART)/4_gplace.odb
	@for case in tests/cases/flow_check/*.tcl; do \
	  name=$$(basename $$case .tcl); item=$${name%%_*}; \
	  FLOW_CHECK_CASE=$$case LEVEL=bpd_part BUILD_DIR=$(BUILD) KIT=$(KIT) THREADS=$(THREADS) \
	    $(OPENROAD) -log $(PART)/ci_flow_$$name.log flow/check_flow.tcl > /dev/null 2>&1; \
	  if [ $$? -eq 0 ] || ! grep "^FAIL $$item:" $(PART)/ci_flow_$$name.log; then \
	    echo "$$case: $$item did not fail"; exit 1; \
	  fi; \
	done

ci-check: $(PART)/4_place.odb
	$(OPENROAD) -python flow/check_targets.py --level bpd_part --odb $(PART)/4_place.odb \
	  --settings flow/settings/bpd_part.tcl

ci-check-bad: $(PART)/4_place.odb
	@for case in tests/cases/flow/*.tcl; do \
	  item=$$(basename $$case .tcl); \
	  $(OPENROAD) -python flow/check_targets.py --level bpd_part --odb $(PART)/4_place.odb \
	    --settings flow/settings/bpd_part.tcl --settings $$case > $(PART)/check_$$item.log 2>&1; \
	  if [ $$? -eq 0 ] || ! grep "^FAIL $$item" $(PART)/check_$$item.log; then \
	    echo "$$case: $$item did not fail"; exit 1; \
	  fi; \
	done

check: $(PART)/4_place.odb $(TOP)/4_place.odb
	@status=0; \
	for level in bpd_part bpd_top; do \
	  $(OPENROAD) -python flow/check_targets.py --level $$level --odb $(BUILD)/$$level/4_place.odb \
	    --settings flow/settings/$$level.tcl || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(PART) $(TOP)
include flow/handoff.mk
include flow/pictures.mk
