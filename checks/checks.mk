# Project checks beside sign-off
# Each target runs all its levels, corners and modes, and fails at the end if any of them failed.

checks_openroad := openroad -exit -no_init -threads 1
checks_sta := sta -no_init -no_splash -exit -threads 1
checks_build := build/checks

.PHONY: checks xcheck vt-share outline clock-insertion flat-timing scan-shift revision-ties checks-estimate checks-faults

checks: xcheck vt-share outline clock-insertion flat-timing scan-shift revision-ties

# Unknown control outputs after reset, four-state RTL simulation
xcheck:
	checks/xcheck

# Threshold voltage shares of each level's final database
vt-share:
	status=0; for level in hju_bank hju_top; do \
	  env LEVEL=$$level DESIGN=build/$$level/final.odb $(checks_openroad) checks/vt_share.tcl || status=1; done; exit $$status

# Top outline, bank channels and bank starting utilization from the floorplans
outline:
	$(checks_openroad) checks/outline.tcl

# Insertion and skew of clk over both levels, one corner a session
clock-insertion:
	status=0; for corner in SS FF; do \
	  env CORNER=$$corner $(checks_sta) checks/clock_insertion.tcl || status=1; done; exit $$status

# Setup and hold across the bank ports and of every register path, one corner and mode a session
flat-timing:
	status=0; for mode in func shift; do for corner in SS FF; do \
	  env CORNER=$$corner MODE=$$mode $(checks_sta) checks/flat_timing.tcl || status=1; done; done; exit $$status

# Scan shift through every chain of each level's final netlist
scan-shift:
	status=0; for level in hju_bank hju_top; do env LEVEL=$$level checks/scan_shift || status=1; done; exit $$status

# Revision tie pairs of each level's own ring node in its final database
revision-ties:
	status=0; for level in hju_bank hju_top; do \
	  env LEVEL=$$level DESIGN=build/$$level/final.odb $(checks_openroad) checks/revision_ties.tcl || status=1; done; exit $$status

# Estimates on a bank database with its clock tree, before the final netlists exist
# The timing estimates print their verdicts but do not stop the target, because a figure of an unfinished
# database informs and does not judge.
checks_estimate ?= build/hju_bank/4_cts.odb

checks-estimate:
	mkdir -p $(checks_build)/estimate
	env LEVEL=hju_bank DESIGN=$(checks_estimate) $(checks_openroad) checks/vt_share.tcl
	-env CORNER=SS ESTIMATE=$(checks_estimate) $(checks_openroad) checks/clock_insertion.tcl
	-env CORNER=FF ESTIMATE=$(checks_estimate) $(checks_openroad) checks/clock_insertion.tcl
	-env CORNER=SS MODE=func ESTIMATE=$(checks_estimate) ESTIMATE_CLOCKS=propagated $(checks_openroad) checks/flat_timing.tcl
	-env CORNER=FF MODE=func ESTIMATE=$(checks_estimate) ESTIMATE_CLOCKS=propagated $(checks_openroad) checks/flat_timing.tcl
	-env CORNER=SS MODE=shift ESTIMATE=$(checks_estimate) ESTIMATE_CLOCKS=propagated $(checks_openroad) checks/flat_timing.tcl
	-env CORNER=FF MODE=shift ESTIMATE=$(checks_estimate) ESTIMATE_CLOCKS=propagated $(checks_openroad) checks/flat_timing.tcl
	echo 'read_db $(checks_estimate)' > $(checks_build)/estimate/netlist.tcl
	echo 'write_verilog $(checks_build)/estimate/hju_bank.v' >> $(checks_build)/estimate/netlist.tcl
	$(checks_openroad) $(checks_build)/estimate/netlist.tcl
	env LEVEL=hju_bank NETLISTS=$(checks_build)/estimate/hju_bank.v SCAN_WORK=$(checks_build)/estimate/scan_shift \
	  checks/scan_shift

# Each check on a faulty input, which it must fail
# A run passes here only when the check exits non-zero and prints its own failure line.
checks_faults := $(checks_build)/faults
checks_expect_fail = $(2) > $(checks_faults)/$(1).log 2>&1; status=$$?; cat $(checks_faults)/$(1).log; \
  [ $$status -ne 0 ] && grep -q '^$(3)' $(checks_faults)/$(1).log

checks-faults:
	mkdir -p $(checks_faults)
	env OUTPUT=$(checks_faults)/rtl checks/faults/xcheck_rtl
	$(call checks_expect_fail,xcheck,env RTL_DIR=$(checks_faults)/rtl XCHECK_WORK=$(checks_faults)/xcheck checks/xcheck,XCHECK FAIL)
	env DATABASE=build/hju_bank/3_place.odb OUTPUT=$(checks_faults)/vt_share.odb $(checks_openroad) checks/faults/vt_share.tcl
	$(call checks_expect_fail,vt_share,env DESIGN=$(checks_faults)/vt_share.odb $(checks_openroad) checks/vt_share.tcl,VT_SHARE FAIL: SLVT)
	env DIE_WIDTH=560 DIE_HEIGHT=371 CHANNEL=15 OUTPUT=$(checks_faults)/top.odb $(checks_openroad) checks/faults/outline_top.tcl
	env NETLIST=build/hju_bank/synth.v OUTPUT=$(checks_faults)/bank.v $(checks_openroad) checks/faults/outline_bank.tcl
	$(call checks_expect_fail,outline,env TOP_DATABASE=$(checks_faults)/top.odb BANK_NETLIST=$(checks_faults)/bank.v $(checks_openroad) checks/outline.tcl,OUTLINE FAIL)
	$(call checks_expect_fail,clock_insertion,env ESTIMATE=build/hju_bank/3_place.odb $(checks_openroad) checks/clock_insertion.tcl,CLOCK_INSERTION FAIL: insertion)
	$(call checks_expect_fail,flat_timing,env TOP_OUT=$(checks_faults)/none $(checks_sta) checks/flat_timing.tcl,FLAT_TIMING FAIL: .* does not exist)
	cp constraints/hju_top.shift.sdc $(checks_faults)/shift.sdc
	echo 'set_false_path -through [get_pins {u_bank3/res_valid u_bank3/res_data[*]}]' >> $(checks_faults)/shift.sdc
	$(call checks_expect_fail,flat_shift,env CORNER=SS MODE=shift SDC=$(checks_faults)/shift.sdc $(checks_sta) checks/flat_timing.tcl,FLAT_TIMING FAIL: 1 port groups fail)
	cp constraints/hju_top.func.sdc $(checks_faults)/slew.sdc
	echo 'set_max_transition 10 [current_design]' >> $(checks_faults)/slew.sdc
	$(call checks_expect_fail,flat_slew,env CORNER=FF MODE=func SDC=$(checks_faults)/slew.sdc $(checks_sta) checks/flat_timing.tcl,FLAT_TIMING FAIL: .* pins over their slew limit)
	cp constraints/hju_top.func.sdc $(checks_faults)/hold.sdc
	echo 'set_clock_uncertainty -hold 18 [all_clocks]' >> $(checks_faults)/hold.sdc
	$(call checks_expect_fail,flat_registers,env CORNER=FF MODE=func SDC=$(checks_faults)/hold.sdc $(checks_sta) checks/flat_timing.tcl,FLAT_TIMING FAIL: register and SRAM paths fail)
	env DATABASE=build/hju_bank/3_place.odb OUTPUT=$(checks_faults)/flat_bank $(checks_openroad) checks/faults/flat_bank.tcl
	checks/faults/flat_top.py $(checks_faults)/flat_top
	$(call checks_expect_fail,flat_annotation,env TOP_OUT=$(checks_faults)/flat_top BANK_OUT=$(checks_faults)/flat_bank $(checks_sta) checks/clock_insertion.tcl,CLOCK_INSERTION FAIL: .* drivers with loads have no parasitics)
	env DATABASE=build/hju_bank/3_place.odb OUTPUT=$(checks_faults)/scan.v $(checks_openroad) checks/faults/scan_shift.tcl
	$(call checks_expect_fail,scan_shift,env NETLISTS=$(checks_faults)/scan.v SCAN_WORK=$(checks_faults)/scan_shift checks/scan_shift,SCAN_SHIFT FAIL)
	echo 'read_db build/hju_bank/3_place.odb' > $(checks_faults)/revision_ties.tcl
	echo 'set inst [[ord::get_db_block] findInst {u_ring.u_revision.g_bit\[3\].u_low}]' >> $(checks_faults)/revision_ties.tcl
	echo '$$inst setDoNotTouch 0' >> $(checks_faults)/revision_ties.tcl
	echo 'odb::dbInst_destroy $$inst' >> $(checks_faults)/revision_ties.tcl
	echo 'write_db $(checks_faults)/revision_ties.odb' >> $(checks_faults)/revision_ties.tcl
	$(checks_openroad) $(checks_faults)/revision_ties.tcl
	$(call checks_expect_fail,revision_ties,env DESIGN=$(checks_faults)/revision_ties.odb $(checks_openroad) checks/revision_ties.tcl,REVISION_TIES FAIL: .*bit 3: u_low missing)
