# Ballito-HJU back end: clock tree, routing, final database, GDS, views and sign-off

backend_threads := 6
backend_openroad := openroad -exit -no_init -threads $(backend_threads)
backend_stage := flow/stage.sh
backend_inputs := flow/platform.tcl flow/read_corners.tcl flow/clock_report.tcl

.PHONY: bank-cts bank-route bank-final bank-gds bank-routed-views bank-signoff \
  top-cts top-route top-final top-gds top-signoff

# hju_bank clock tree, setup and hold repair
bank-cts:
	$(backend_stage) hju_bank 4_cts build/hju_bank/4_cts.odb build/hju_bank/3_place.key $(backend_inputs) \
	  flow/cts.tcl flow/settings/backend_hju_bank.tcl#Clock flow/settings/hju_bank.tcl#Placement constraints/hju_bank.func.sdc -- \
	  env LEVEL=hju_bank THREADS=$(backend_threads) $(backend_openroad) flow/cts.tcl
