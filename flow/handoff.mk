# HAND-OFF VIEWS
# Every view comes from the finished databases of both levels. The
# partition's Liberty and abstract are the views that the top was built
# with, and its abstract only gains the antenna figures.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_PYTHON = openroad -python -no_splash
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v $(HANDOFF_CORNERS:%=_%.lib) \
  $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=.%.sdc))
handoff_env = LEVEL=$(1) BUILD_DIR=$(BUILD) KIT=$(KIT) THREADS=$(THREADS) SEED=$(SEED) TMPDIR=/tmp \
  FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(HANDOFF)/$(1)

.PHONY: handoff handoff-part handoff-top hold-report hold-report-part handoff-bad

handoff: handoff-part handoff-top
handoff-part: $(call handoff_views,bpd_part)
handoff-top: $(call handoff_views,bpd_top)

define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/8_final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/8_final.gds $$@

$(HANDOFF)/$(1)/$(1).lef: $(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/8_final.odb flow/handoff_lef.py
	@mkdir -p $$(@D)
	$(HANDOFF_PYTHON) flow/handoff_lef.py --odb $(BUILD)/$(1)/8_final.odb --lef $$< \
	  --tech $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef --out $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/views/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.spef) &: $(BUILD)/$(1)/8_final.odb flow/handoff_extract.tcl
	@mkdir -p $(HANDOFF)/$(1)
	$(call handoff_env,$(1)) $(OPENROAD) -log $(BUILD)/$(1)/handoff_extract.log flow/handoff_extract.tcl \
	  || { rm -f $(HANDOFF)/$(1)/$(1)_*.spef; exit 1; }

# The second session reads the hand-off SDC alone and must time the layout
# as the committed SDC did.
$(HANDOFF)/$(1)/$(1).%.sdc: $(BUILD)/$(1)/8_final.odb constraints/$(1).%.sdc flow/handoff_sdc.tcl \
  $(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.spef)
	$(call handoff_env,$(1)) MODE=$$* $(OPENROAD) -log $(BUILD)/$(1)/handoff_sdc_$$*.log flow/handoff_sdc.tcl \
	  || { rm -f $$@; exit 1; }
	$(call handoff_env,$(1)) MODE=$$* SDC_CHECK=1 $(OPENROAD) -log $(BUILD)/$(1)/handoff_sdc_$$*_check.log flow/handoff_sdc.tcl \
	  || { rm -f $$@; exit 1; }
endef
$(foreach level,bpd_part bpd_top,$(eval $(call handoff_level,$(level))))

$(HANDOFF)/bpd_part/bpd_part.v: $(PART)/8_final.odb
	@mkdir -p $(@D)
	cp $(PART)/8_final.v $@

# The top's netlist carries the partition's module, so that it links alone.
$(HANDOFF)/bpd_top/bpd_top.v: $(PART)/8_final.odb $(TOP)/8_final.odb
	@mkdir -p $(@D)
	cat $(PART)/8_final.v $(TOP)/8_final.v > $@

# The top's own Liberty and abstract, written as the partition's are, one
# corner a session, from its finished database with its nominal SPEF.
$(TOP)/views/bpd_top_%.lib: $(TOP)/8_final.odb flow/views.tcl flow/clock_procs.tcl flow/clock_tree_paths.py \
  constraints/bpd_top.func.sdc
	@mkdir -p $(TOP)/views
	$(call handoff_env,bpd_top) CORNER=$* VIEW_STAGE=8_final $(OPENROAD) -log $(TOP)/views/$*.log flow/views.tcl

$(TOP)/views/bpd_top.lef: $(TOP)/views/bpd_top_slow.lib

# HOLD-BUFFER REPORTS
# Hold cells and hold timing of each level and of the block as placed, in
# both modes at the three corners, on the hand-off netlist and SPEF. The
# report is made afresh on every call.
hold_report = $(HANDOFF_PYTHON) checks/hold_buffers.py --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
  --spef-names flow --build $(BUILD) --part $(PART)/8_final.odb --part-reference $(PART)/4_place.odb \
  --part-spef $(HANDOFF)/bpd_part/bpd_part_CORNER.spef
part_spefs := $(HANDOFF_CORNERS:%=$(HANDOFF)/bpd_part/bpd_part_%.spef)
top_spefs := $(HANDOFF_CORNERS:%=$(HANDOFF)/bpd_top/bpd_top_%.spef)

hold-report: $(PART)/8_final.odb $(TOP)/8_final.odb $(HANDOFF)/bpd_top/bpd_top.v $(part_spefs) $(top_spefs)
	$(hold_report) --top $(TOP)/8_final.odb --top-reference $(TOP)/4_place.odb \
	  --top-spef $(HANDOFF)/bpd_top/bpd_top_CORNER.spef \
	  --block-netlist $(HANDOFF)/bpd_top/bpd_top.v --work $(BUILD)/hold_report --report $(BUILD)/hold_report.txt

hold-report-part: $(PART)/8_final.odb $(part_spefs)
	$(hold_report) --work $(BUILD)/hold_report_part --report $(BUILD)/hold_report_part.txt

# BAD INPUTS
# Each hand-off script and the hold report must fail on a bad input, for
# the reason named: a placed database with no wire to extract, an abstract
# with a pin that the database lacks (tests/cases/handoff), a hand-off SDC
# edited after its check, a missing SPEF, and constraints with no clock
# (tests/cases/handoff). The partition's views are the good inputs around
# each case.
HANDOFF_BAD := $(BUILD)/handoff_bad
expect_failure = if [ $$? -eq 0 ] || ! grep -q "$(2)" $(1); then echo "$(1): did not fail with '$(2)'"; exit 1; \
  else echo "$(1): $$(grep -m1 "$(2)" $(1))"; fi

handoff-bad: $(PART)/4_place.odb $(HANDOFF)/bpd_part/bpd_part.func.sdc $(part_spefs)
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/sdc $(HANDOFF_BAD)/placed/bpd_part
	@ln -s $(abspath $(PART))/4_place.odb $(HANDOFF_BAD)/placed/bpd_part/8_final.odb; \
	  $(call handoff_env,bpd_part) BUILD_DIR=$(HANDOFF_BAD)/placed HANDOFF_DIR=$(HANDOFF_BAD)/placed \
	  $(OPENROAD) flow/handoff_extract.tcl > $(HANDOFF_BAD)/extract.log 2>&1; \
	  $(call expect_failure,$(HANDOFF_BAD)/extract.log,no parasitics written for typ)
	@$(HANDOFF_PYTHON) flow/handoff_lef.py --odb $(PART)/8_final.odb --lef tests/cases/handoff/unknown_pin.lef \
	  --tech $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef --out $(HANDOFF_BAD)/unknown_pin.lef > $(HANDOFF_BAD)/lef.log 2>&1; \
	  $(call expect_failure,$(HANDOFF_BAD)/lef.log,FAIL .pin ghost_port of .* is not a port of)
	@for corner in $(HANDOFF_CORNERS); do ln -s $(abspath $(HANDOFF))/bpd_part/bpd_part_$$corner.spef $(HANDOFF_BAD)/sdc/; done; \
	  sed 's/-max 4.7 /-max 5.2 /' $(HANDOFF)/bpd_part/bpd_part.func.sdc > $(HANDOFF_BAD)/sdc/bpd_part.func.sdc; \
	  $(call handoff_env,bpd_part) HANDOFF_DIR=$(HANDOFF_BAD)/sdc MODE=func SDC_CHECK=1 \
	  $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_BAD)/sdc.log 2>&1; \
	  $(call expect_failure,$(HANDOFF_BAD)/sdc.log,times the layout differently)
	@$(hold_report) --work $(HANDOFF_BAD)/hold_spef --part-spef $(HANDOFF_BAD)/bpd_part_CORNER.spef \
	  > $(HANDOFF_BAD)/hold_spef.log 2>&1; \
	  $(call expect_failure,$(HANDOFF_BAD)/hold_spef.log,CHECK hold_buffers: FAIL .missing .*bpd_part_slow.spef)
	@$(hold_report) --work $(HANDOFF_BAD)/hold_clocks --constraints tests/cases/handoff/no_clocks \
	  > $(HANDOFF_BAD)/hold_clocks.log 2>&1; \
	  $(call expect_failure,$(HANDOFF_BAD)/hold_clocks.log,CHECK hold_buffers: FAIL .timing .* found no hold path)
	@echo "handoff-bad: every hand-off script and the hold report failed on its bad input"
