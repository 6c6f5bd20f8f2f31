BUILD ?= build
CHECK_DIR := $(BUILD)/checks
FINAL_STAGE ?= 8_final
CHECK_STA = sta -no_init -no_splash -exit
CHECK_PYTHON = openroad -python -no_splash

# INPUTS
# Final views of both levels. The parasitics per corner are those that the
# sign-off run of each level extracted, and CORNER in a SPEF path stands for the
# sign-off corner name (slow_1p08V_125C, fast_1p32V_m40C).
XPROP_STAGES ?= 1_synth $(FINAL_STAGE)
SCAN_STAGE ?= $(FINAL_STAGE)
TOP_FINAL_SPEF ?= $(BUILD)/signoff/bpd_top/parasitics/CORNER.spef
PART_FINAL_SPEF ?= $(BUILD)/signoff/bpd_part/parasitics/CORNER.spef
TOP_GROUTE_LOG ?= $(BUILD)/bpd_top/6_grt.log
TOP_CONGESTION ?= $(BUILD)/bpd_top/6_grt_congestion.rpt

.PHONY: checks check-xprop check-scan-shift check-flat-timing check-lib-clocks check-hold-buffers check-targets-top \
  check-utilization flat-timing-estimate checks-bad

checks: check-xprop check-scan-shift check-flat-timing check-lib-clocks check-hold-buffers check-targets-top \
  check-utilization

check-xprop:
	checks/xprop --work $(CHECK_DIR)/xprop/rtl
	@for stage in $(XPROP_STAGES); do \
	  checks/xprop --work $(CHECK_DIR)/xprop/$$stage $(BUILD)/bpd_top/$$stage.v $(BUILD)/bpd_part/$$stage.v || exit 1; \
	done

check-scan-shift:
	checks/scan_shift --work $(CHECK_DIR)/scan_shift $(BUILD)/bpd_top/$(SCAN_STAGE).v $(BUILD)/bpd_part/$(SCAN_STAGE).v

check-flat-timing:
	FLAT_WORK=$(CHECK_DIR)/flat_timing \
	FLAT_TOP_NETLIST=$(BUILD)/bpd_top/$(FINAL_STAGE).v FLAT_PART_NETLIST=$(BUILD)/bpd_part/$(FINAL_STAGE).v \
	FLAT_TOP_SPEF=$(TOP_FINAL_SPEF) FLAT_PART_SPEF=$(PART_FINAL_SPEF) \
	  $(CHECK_STA) checks/flat_timing.tcl

# The clock tree paths of the timing views against the register arrivals
# that flat timing measured, so it reads check-flat-timing's logs.
check-lib-clocks: $(BUILD)/bpd_top/views/bpd_top_slow.lib $(BUILD)/bpd_top/views/bpd_top_fast.lib
	python3 checks/lib_clocks.py --top-views $(BUILD)/bpd_top/views --part-views $(BUILD)/bpd_part/views \
	  --flat $(CHECK_DIR)/flat_timing

# Development only: placed databases, ideal clocks, no parasitics. Never passes.
flat-timing-estimate:
	-FLAT_ESTIMATE=1 FLAT_WORK=$(CHECK_DIR)/flat_timing_estimate \
	FLAT_TOP_NETLIST=$(BUILD)/bpd_top/4_place.odb FLAT_PART_NETLIST=$(BUILD)/bpd_part/4_place.odb \
	  $(CHECK_STA) checks/flat_timing.tcl

check-hold-buffers:
	$(CHECK_PYTHON) checks/hold_buffers.py --work $(CHECK_DIR)/hold_buffers \
	  --part $(BUILD)/bpd_part/$(FINAL_STAGE).odb --part-spef $(PART_FINAL_SPEF) \
	  --top $(BUILD)/bpd_top/$(FINAL_STAGE).odb --top-spef $(TOP_FINAL_SPEF)

check-targets-top:
	$(CHECK_PYTHON) checks/targets_top.py --odb $(BUILD)/bpd_top/2_floorplan.odb \
	  --log $(TOP_GROUTE_LOG) --report $(TOP_CONGESTION)

# The finished partition's utilization, beside the placed figure.
check-utilization:
	$(CHECK_PYTHON) flow/check_targets.py --level bpd_part --odb $(BUILD)/bpd_part/4_place.odb \
	  --settings flow/settings/bpd_part.tcl | grep "utilization:"
	$(CHECK_PYTHON) flow/check_targets.py --level bpd_part --odb $(BUILD)/bpd_part/$(FINAL_STAGE).odb \
	  --settings flow/settings/bpd_part.tcl --finished

# BAD INPUTS
# Each check must fail on its case in tests/cases/checks, for the reason named.
CHECK_BAD := $(CHECK_DIR)/bad
check_expect_fail = if [ $$? -eq 0 ] || ! grep -q "^CHECK $(1): FAIL .*$(2)" $(CHECK_BAD)/$(1).log; then \
  echo "$(1) did not fail on $(3)"; exit 1; else grep "^CHECK" $(CHECK_BAD)/$(1).log; fi

checks-bad: check-lib-clocks-bad check-antenna-bad $(BUILD)/bpd_part/4_place.odb $(BUILD)/bpd_top/4_place.odb \
  $(BUILD)/bpd_top/2_floorplan.odb
	@mkdir -p $(CHECK_BAD)
	@checks/xprop --work $(CHECK_BAD)/xprop --inject tests/cases/checks/xprop_forced_x.v > $(CHECK_BAD)/xprop.log 2>&1; \
	  $(call check_expect_fail,xprop,unknown samples. first u_part2.rd_valid,xprop_forced_x.v)
	@checks/scan_shift --level bpd_part --part-chains tests/cases/checks/scan_broken/scan_chains.txt \
	  --work $(CHECK_BAD)/scan_shift tests/cases/checks/scan_broken/bpd_part.v > $(CHECK_BAD)/scan_shift.log 2>&1; \
	  $(call check_expect_fail,scan_shift,chain 2 expected after 3. seen after 2 cycles,scan_broken)
	@FLAT_ESTIMATE=1 FLAT_WORK=$(CHECK_BAD)/flat_timing FLAT_BUDGETS=tests/cases/checks/flat_budget_tight.toml \
	  FLAT_TOP_NETLIST=$(BUILD)/bpd_top/4_place.odb FLAT_PART_NETLIST=$(BUILD)/bpd_part/4_place.odb \
	  $(CHECK_STA) checks/flat_timing.tcl > $(CHECK_BAD)/flat_timing.log 2>&1; \
	  $(call check_expect_fail,flat_timing,misses,flat_budget_tight.toml); \
	  grep -Eq "^[0-9]+ misses \(.*[0-9]+ budget" $(CHECK_BAD)/flat_timing.log || { echo "flat_timing missed no budget"; exit 1; }
	@PLACED=$(BUILD)/bpd_part/4_place.odb OUT=$(CHECK_BAD)/hold_oversized.odb \
	  openroad -no_init -no_splash -exit tests/cases/checks/hold_oversized.tcl > $(CHECK_BAD)/hold_oversized.log 2>&1
	@$(CHECK_PYTHON) checks/hold_buffers.py --work $(CHECK_BAD)/hold_buffers --part $(CHECK_BAD)/hold_oversized.odb \
	  > $(CHECK_BAD)/hold_buffers.log 2>&1; \
	  $(call check_expect_fail,hold_buffers,over 10% of standard-cell area: bpd_part,hold_oversized.tcl)
	@$(CHECK_PYTHON) checks/targets_top.py --odb $(BUILD)/bpd_top/2_floorplan.odb \
	  --log tests/cases/checks/strip_overflow/groute.log --report tests/cases/checks/strip_overflow/congestion.rpt \
	  > $(CHECK_BAD)/targets_top.log 2>&1; \
	  $(call check_expect_fail,targets_top,overflow in the north strip,strip_overflow)
	@$(CHECK_PYTHON) flow/check_targets.py --level bpd_part --odb $(BUILD)/bpd_part/4_place.odb \
	  --settings flow/settings/bpd_part.tcl --finished > $(CHECK_BAD)/utilization.log 2>&1; \
	  if [ $$? -eq 0 ] || ! grep -q "^FAIL finished_utilization" $(CHECK_BAD)/utilization.log; then \
	  echo "utilization did not fail on the placed partition"; exit 1; else grep "^FAIL" $(CHECK_BAD)/utilization.log; fi
	@echo "checks-bad: every check failed on its bad input"

# The checks whose bad inputs are files alone, which CI runs too.
check-lib-clocks-bad:
	@mkdir -p $(CHECK_BAD)
	@case=tests/cases/checks/clock_tree_paths_short; \
	  python3 checks/lib_clocks.py --corners slow --top-views $$case --part-views $$case --flat $$case \
	  > $(CHECK_BAD)/lib_clocks.log 2>&1; \
	  $(call check_expect_fail,lib_clocks,bpd_top_slow.lib clk_smp min_clock_tree_path rise 2.398 ns against block earliest 3.449 ns,clock_tree_paths_short); \
	  grep -q "^bpd_part_slow.lib .* clk_smp .* u_part0 .*MISS" $(CHECK_BAD)/lib_clocks.log || { echo "lib_clocks missed no partition view"; exit 1; }
	@echo "check-lib-clocks-bad: the check failed on its bad input"
