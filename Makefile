# Ballito-HJU build

THREADS ?= 8
export THREADS
export YOSYS_MAX_THREADS := $(THREADS)

stage := flow/stage.sh
openroad := openroad -exit -no_init -threads $(THREADS)

# The bank's front end runs at a fixed thread count, so that a top build at another count reuses its stages
bank_openroad := openroad -exit -no_init -threads 8

# Sources of each level, packages first
RTL_DIR ?= rtl
packages := $(wildcard $(RTL_DIR)/*_types.sv)
bank_rtl := $(packages) $(filter-out $(packages),$(sort $(wildcard $(RTL_DIR)/hju_bank.sv $(RTL_DIR)/bank_*.sv \
  $(RTL_DIR)/ring_*.sv $(RTL_DIR)/sram_*.sv $(RTL_DIR)/ecc_*.sv $(RTL_DIR)/clock_gate.sv $(RTL_DIR)/sync_bit.sv)))
top_rtl := $(packages) $(filter-out $(packages),$(sort $(wildcard $(RTL_DIR)/*.sv)))

synth_inputs := flow/synth.tcl flow/platform.tcl flow/clock_gate_map.v flow/count_cells.py
stage_inputs := flow/platform.tcl flow/read_design.tcl

.PHONY: all bank top bank-synth bank-count bank-floorplan bank-pdn bank-place bank-views bank-check-floorplan bank-check-floorplan-fault \
  top-synth top-count top-floorplan top-pdn top-place top-check-floorplan top-check-floorplan-fault clean-bank clean-top

all: bank top
bank: bank-place bank-check-floorplan
top: top-place top-check-floorplan

# hju_bank synthesis
bank-synth:
	$(stage) hju_bank 1_synth build/hju_bank/synth.v $(synth_inputs) flow/settings/hju_bank.tcl#Synthesis $(bank_rtl) -- \
	  env LEVEL=hju_bank RTL_FILES="$(bank_rtl)" yosys -c flow/synth.tcl

# hju_bank cell count by module, from a hierarchical synthesis
bank-count:
	$(stage) hju_bank 1_count build/hju_bank/reports/cells_by_module.txt $(synth_inputs) flow/settings/hju_bank.tcl#Synthesis \
	  $(bank_rtl) -- env LEVEL=hju_bank HIERARCHY=1 RTL_FILES="$(bank_rtl)" yosys -c flow/synth.tcl
	cat build/hju_bank/reports/cells_by_module.txt

# hju_bank floorplan, scan flops and taps
bank-floorplan: bank-synth
	$(stage) hju_bank 2_1_floorplan build/hju_bank/2_1_floorplan.odb build/hju_bank/1_synth.key $(stage_inputs) \
	  flow/floorplan.tcl flow/scan_replace.tcl flow/settings/hju_bank.tcl#Floorplan flow/hju_bank.pins flow/pins.tcl flow/hju_bank.floorplan.tcl \
	  constraints/hju_bank.func.sdc -- env LEVEL=hju_bank $(bank_openroad) flow/floorplan.tcl

# hju_bank power grid
bank-pdn: bank-floorplan
	$(stage) hju_bank 2_2_pdn build/hju_bank/2_2_pdn.odb build/hju_bank/2_1_floorplan.key $(stage_inputs) \
	  flow/pdn.tcl flow/settings/hju_bank.tcl#Power flow/hju_bank.pdn.tcl -- env LEVEL=hju_bank $(bank_openroad) flow/pdn.tcl

# hju_bank global placement, scan stitching and timing
bank-place: bank-pdn
	$(stage) hju_bank 3_place build/hju_bank/3_place.odb build/hju_bank/2_2_pdn.key $(stage_inputs) \
	  flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/report_paths.tcl flow/save_image.py flow/settings/hju_bank.tcl#Placement \
	  flow/settings/hju_bank.tcl#Spares flow/settings/hju_bank.tcl#Scan constraints/hju_bank.func.sdc -- \
	  env LEVEL=hju_bank $(bank_openroad) flow/place.tcl

# hju_bank abstract and timing views at three corners, from the placed database until a routed one exists
bank-views: bank-place
	$(stage) hju_bank 3_views build/hju_bank/views_placed/hju_bank_fast.lib build/hju_bank/3_place.key $(stage_inputs) \
	  flow/views.tcl -- sh -c 'for corner in SS TT FF; do \
	  env LEVEL=hju_bank VIEW_STAGE=3_place CORNER=$$corner $(bank_openroad) flow/views.tcl || exit 1; done'

# hju_bank placed design against the floorplan and scan targets
bank-check-floorplan:
	env LEVEL=hju_bank DATABASE=build/hju_bank/3_place.odb $(bank_openroad) scripts/check_floorplan.tcl

# The same check on a faulty copy of the placed bank, which it must fail
bank-check-floorplan-fault:
	env DATABASE=build/hju_bank/3_place.odb FAULT_DATABASE=build/hju_bank/check_fault.odb $(bank_openroad) \
	  scripts/check_floorplan_fault.tcl
	if env LEVEL=hju_bank DATABASE=build/hju_bank/check_fault.odb $(bank_openroad) scripts/check_floorplan.tcl \
	  > build/hju_bank/logs/check_fault.log 2>&1; then cat build/hju_bank/logs/check_fault.log; \
	  echo "check: the faulty floorplan passed"; exit 1; fi
	grep "^check:" build/hju_bank/logs/check_fault.log
	grep -q "bucket SRAM orientation: FAIL" build/hju_bank/logs/check_fault.log
	grep -q "scan coverage: FAIL" build/hju_bank/logs/check_fault.log
	@echo "check: the faulty floorplan failed as it must"

# hju_top synthesis, the bank a black box
top-synth:
	$(stage) hju_top 1_synth build/hju_top/synth.v $(synth_inputs) flow/settings/hju_top.tcl#Synthesis $(top_rtl) -- \
	  env LEVEL=hju_top RTL_FILES="$(top_rtl)" yosys -c flow/synth.tcl

# hju_top floorplan, on the routed bank's abstract
top-floorplan: top-synth bank-routed-views
	$(stage) hju_top 2_1_floorplan build/hju_top/2_1_floorplan.odb build/hju_top/1_synth.key \
	  build/hju_bank/6_views_slow.key $(stage_inputs) flow/floorplan.tcl flow/scan_replace.tcl \
	  flow/settings/hju_top.tcl#Floorplan flow/hju_top.west.pins flow/hju_top.east.pins flow/hju_top.south.pins \
	  flow/pins.tcl flow/hju_top.floorplan.tcl constraints/hju_top.func.sdc -- \
	  env LEVEL=hju_top $(openroad) flow/floorplan.tcl

# hju_top power grid
top-pdn: top-floorplan
	$(stage) hju_top 2_2_pdn build/hju_top/2_2_pdn.odb build/hju_top/2_1_floorplan.key $(stage_inputs) \
	  flow/pdn.tcl flow/settings/hju_top.tcl#Power flow/hju_top.pdn.tcl -- env LEVEL=hju_top $(openroad) flow/pdn.tcl

# hju_top global placement and timing of its own logic
top-place: top-pdn
	$(stage) hju_top 3_place build/hju_top/3_place.odb build/hju_top/2_2_pdn.key $(stage_inputs) \
	  flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/report_paths.tcl flow/save_image.py \
	  flow/settings/hju_top.tcl#Placement flow/settings/hju_top.tcl#Spares flow/settings/hju_top.tcl#Scan \
	  constraints/hju_top.func.sdc -- \
	  env LEVEL=hju_top $(openroad) flow/place.tcl

# hju_top placed design against the floorplan and scan targets
top-check-floorplan:
	env LEVEL=hju_top DATABASE=build/hju_top/3_place.odb $(openroad) scripts/check_floorplan.tcl

# The same check on a faulty copy of the placed top, which it must fail
top-check-floorplan-fault:
	env DATABASE=build/hju_top/3_place.odb FAULT_DATABASE=build/hju_top/check_fault.odb $(openroad) \
	  scripts/check_floorplan_fault.tcl
	if env LEVEL=hju_top DATABASE=build/hju_top/check_fault.odb $(openroad) scripts/check_floorplan.tcl \
	  > build/hju_top/logs/check_fault.log 2>&1; then cat build/hju_top/logs/check_fault.log; \
	  echo "check: the faulty floorplan passed"; exit 1; fi
	grep "^check:" build/hju_top/logs/check_fault.log
	grep -q "bank scan inputs: FAIL" build/hju_top/logs/check_fault.log
	grep -q "scan coverage: FAIL" build/hju_top/logs/check_fault.log
	@echo "check: the faulty floorplan failed as it must"

# hju_top cell count by module
top-count:
	$(stage) hju_top 1_count build/hju_top/reports/cells_by_module.txt $(synth_inputs) flow/settings/hju_top.tcl#Synthesis \
	  $(top_rtl) -- env LEVEL=hju_top HIERARCHY=1 RTL_FILES="$(top_rtl)" yosys -c flow/synth.tcl
	cat build/hju_top/reports/cells_by_module.txt

clean-bank:
	rm -rf build/hju_bank

clean-top:
	rm -rf build/hju_top

# Clock tree, routing, GDS and views
include flow/backend.mk

# Project checks beside sign-off
include checks/checks.mk

# Metal-only ECOs on the final databases
include flow/metal_eco.mk

.PHONY: ci signoff

# Checks run on every landing
ci:
	scripts/ci.sh

# Every level from the sources to GDS, sign-off of each level with its figures recorded, then the project checks
# The bank's sign-off runs beside the top's flow. A miss at one level or in one check stops none of the others;
# the target lists each failed part in build/signoff.status and fails at the end if there is one.
signoff_checks := xcheck vt-share outline clock-insertion flat-timing scan-shift revision-ties

signoff:
	mkdir -p build && : > build/signoff.status
	$(MAKE) -k -j 2 SIGNOFF_FLAGS=--record bank-signoff top-signoff || echo "levels: exit $$?" >> build/signoff.status
	for level in hju_bank hju_top; do \
	  $(PYTHON_EXE) -c 'import json, sys; print(sys.argv[1] + ": " + json.load(open(sys.argv[2]))["verdict"])' \
	    $$level build/signoff/$$level/report.json >> build/signoff.status || echo "$$level: no report" >> build/signoff.status; done
	for check in $(signoff_checks); do $(MAKE) $$check || echo "$$check: exit $$?" >> build/signoff.status; done
	cat build/signoff.status
	! grep -qv ': PASS$$' build/signoff.status

.PHONY: handoff handoff-readback handoff-readback-faults pin-orders

# Views for chip integration, both levels in build/handoff/ with a manifest
handoff: bank-gds bank-routed-views top-gds top-routed-views
	scripts/handoff.sh

# Each hand-off view read back: abstracts and Liberty in OpenROAD, layouts in KLayout, netlists in OpenSTA at FF
# Each reader must print its own pass line, so that a reader that stops early fails the target.
readback_dir ?= build/handoff
readback_log := build/checks/readback
readback_run = $(2) > $(readback_log)/$(1).log 2>&1; status=$$?; grep '^readback\|^READBACK' $(readback_log)/$(1).log; \
  [ $$status -eq 0 ] && grep -q '^READBACK PASS' $(readback_log)/$(1).log

handoff-readback:
	mkdir -p $(readback_log)
	$(call readback_run,views,env HANDOFF=$(readback_dir) openroad -exit -no_init -threads 1 scripts/readback_views.tcl)
	$(call readback_run,gds,env HANDOFF=$(readback_dir) $(PYTHON_EXE) scripts/readback_gds.py)
	for level in hju_bank hju_top; do for mode in func shift; do \
	  $(call readback_run,$$level.$$mode,env HANDOFF=$(readback_dir) LEVEL=$$level MODE=$$mode CORNER=FF \
	    sta -no_init -no_splash -exit -threads 1 scripts/readback_netlist.tcl) || exit 1; done; done

# Each reader on a faulty copy of the hand-off, which it must fail with its own failure line
readback_faults := build/checks/faults/readback
readback_fault = rm -rf $(readback_faults)/$(1) && mkdir -p $(readback_faults)/$(1) && \
  for file in $(readback_dir)/*; do ln -s $$(readlink -f $$file) $(readback_faults)/$(1)/; done && \
  rm $(readback_faults)/$(1)/$(2) && $(3) $(readback_dir)/$(2) > $(readback_faults)/$(1)/$(2) && \
  { $(4) > $(readback_faults)/$(1).log 2>&1; status=$$?; cat $(readback_faults)/$(1).log; \
  [ $$status -ne 0 ] && grep -q '^READBACK FAIL' $(readback_faults)/$(1).log; }

handoff-readback-faults:
	mkdir -p $(readback_faults)
	$(call readback_fault,liberty,hju_bank_fast.lib,sed 's/pin("res_valid")/pin("res_ready")/',\
	  env HANDOFF=$(readback_faults)/liberty openroad -exit -no_init -threads 1 scripts/readback_views.tcl)
	$(call readback_fault,size,hju_bank.lef,sed 's/SIZE 118.8 BY/SIZE 118 BY/',\
	  env HANDOFF=$(readback_faults)/size $(PYTHON_EXE) scripts/readback_gds.py)
	$(call readback_fault,clocks,hju_bank.func.sdc,grep -v create_clock,\
	  env HANDOFF=$(readback_faults)/clocks LEVEL=hju_bank MODE=func CORNER=FF \
	  sta -no_init -no_splash -exit -threads 1 scripts/readback_netlist.tcl)

# Pin orders of the top's edges, read from the routed top into doc/pins/
pin-orders:
	openroad -exit -no_init -threads 1 scripts/pin_order.tcl

.PHONY: rehearsals spare-map

# Spare map and close-up picture in doc/, from both levels' final databases
spare-map:
	openroad -exit -no_init -threads 1 scripts/spare_map.tcl
	$(PYTHON_EXE) scripts/spare_picture.py


# Metal-only rehearsal of each level on the final databases, not released: the bank's patch, carried through the top
# with the top's own patch, then each sign-off and the flat checks over both patched levels
rehearsals:
	$(MAKE) bank-metal-eco-signoff ECO=rehearsal SIGNOFF_FLAGS=--record
	$(MAKE) top-metal-eco-signoff ECO=rehearsal BANK_ECO=rehearsal SIGNOFF_FLAGS=--record
	$(MAKE) metal-eco-flat-timing metal-eco-clock-insertion ECO=rehearsal BANK_ECO=rehearsal
