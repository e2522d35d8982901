# Ballito-HJU back end: clock tree, routing, final database, GDS, views and sign-off

backend_threads := 6
backend_openroad := openroad -exit -no_init -threads $(backend_threads)
# The top's back end, whose detailed route is the longest stage, runs at a fixed count of its own
top_threads := 12
top_openroad := openroad -exit -no_init -threads $(top_threads)
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a run
SIGNOFF_FLAGS ?=
backend_stage := flow/stage.sh
backend_inputs := flow/platform.tcl flow/read_corners.tcl flow/clock_report.tcl flow/clock_balance.tcl flow/repair_hold.tcl

.PHONY: bank-cts bank-grt bank-route bank-eco bank-final bank-gds bank-routed-views bank-signoff \
  top-cts top-grt top-route top-eco top-final top-gds top-routed-views top-signoff

# hju_bank clock tree, setup and hold repair
bank-cts: bank-place
	$(backend_stage) hju_bank 4_cts build/hju_bank/4_cts.odb build/hju_bank/3_place.key $(backend_inputs) \
	  flow/cts.tcl flow/settings/backend_hju_bank.tcl#Clock flow/settings/hju_bank.tcl#Placement constraints/hju_bank.func.sdc -- \
	  env LEVEL=hju_bank THREADS=$(backend_threads) $(backend_openroad) flow/cts.tcl

# hju_bank global route, with repair on the routed estimate
bank-grt: bank-cts
	$(backend_stage) hju_bank 5_1_grt build/hju_bank/5_1_grt.odb build/hju_bank/4_cts.key $(backend_inputs) \
	  flow/global_route.tcl flow/settings/backend_hju_bank.tcl#Clock flow/settings/backend_hju_bank.tcl#Routing -- \
	  env LEVEL=hju_bank THREADS=$(backend_threads) $(backend_openroad) flow/global_route.tcl

# hju_bank detailed route
bank-route: bank-grt
	$(backend_stage) hju_bank 5_2_route build/hju_bank/5_2_route.odb build/hju_bank/5_1_grt.key $(backend_inputs) \
	  flow/detail_route.tcl flow/settings/backend_hju_bank.tcl#Routing -- \
	  env LEVEL=hju_bank THREADS=$(backend_threads) $(backend_openroad) flow/detail_route.tcl

# Repair of slew, setup and hold on the extracted routed design, the changed nets routed again, and threshold swaps
# on the extracted result
# Arguments: level, thread count, OpenROAD command. The route session exits with 3 when it stops on a pin without
# an access point, and is run again from the repaired placement, at most six times, since each attempt can stop on
# one more pin. A round that leaves a miss in reports/eco_misses.txt is followed by another, up to eco_rounds in
# all, since the route of the changed nets can move other wires enough to take a pin over a limit.
eco_rounds := 3
backend_eco_round = env LEVEL=$(1) THREADS=$(2) ECO_ROUND=$$round ECO_STEP=repair $(3) flow/eco.tcl && \
  for attempt in 1 2 3 4 5 6; do env LEVEL=$(1) THREADS=$(2) ECO_STEP=route $(3) flow/eco.tcl && break; \
  [ $$? -eq 3 ] || exit 1; done && \
  env LEVEL=$(1) THREADS=$(2) ECO_STEP=recheck $(3) flow/eco.tcl && \
  env LEVEL=$(1) THREADS=$(2) ECO_ROUND=$$round ECO_STEP=swap $(3) flow/eco.tcl
backend_eco = env LEVEL=$(1) THREADS=$(2) ECO_STEP=extract $(3) flow/eco.tcl && \
  round=1 && $(call backend_eco_round,$(1),$(2),$(3)) && \
  for round in $$(seq 2 $(eco_rounds)); do [ -s build/$(1)/reports/eco_misses.txt ] || break; \
  $(call backend_eco_round,$(1),$(2),$(3)) || exit 1; done

# hju_bank repair on the routed design
bank-eco: bank-route
	$(backend_stage) hju_bank 5_3_eco build/hju_bank/5_3_eco.odb build/hju_bank/5_2_route.key $(backend_inputs) \
	  flow/eco.tcl flow/settings/backend_hju_bank.tcl#Routing flow/settings/backend_hju_bank.tcl#Repair -- \
	  sh -c '$(call backend_eco,hju_bank,$(backend_threads),$(backend_openroad))'

# hju_bank fill, final database, DEF, netlist and parasitics
bank-final: bank-eco
	$(backend_stage) hju_bank 6_final build/hju_bank/final.odb build/hju_bank/5_3_eco.key $(backend_inputs) \
	  flow/finish.tcl flow/save_image.py flow/settings/backend_hju_bank.tcl#Finishing -- \
	  env LEVEL=hju_bank THREADS=$(backend_threads) $(backend_openroad) flow/finish.tcl

# hju_bank GDS, streamed with the platform's layer map
backend_platform := /opt/orfs/flow/platforms/asap7
backend_lefs := $(backend_platform)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(backend_platform)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(backend_platform)/lef/fakeram_256x128.lef $(backend_platform)/lef/fakeregfile_64x64.lef
backend_gds := $(foreach flavour,L R SL,$(backend_platform)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

bank-gds: bank-final
	$(backend_stage) hju_bank 6_gds build/hju_bank/final.gds build/hju_bank/6_final.key flow/stream_gds.py -- \
	  $(PYTHON_EXE) flow/stream_gds.py --def build/hju_bank/final.def --top hju_bank \
	  --technology $(backend_platform)/KLayout/asap7.lyt --lef $(backend_lefs) --gds $(backend_gds) \
	  --allow-empty 'fake.*' --out build/hju_bank/final.gds

# hju_bank routed abstract, netlist, parasitics and timing views, one corner a session
bank-routed-views: bank-final
	$(backend_stage) hju_bank 6_views_slow build/hju_bank/views/hju_bank_slow.lib build/hju_bank/6_final.key \
	  $(backend_inputs) flow/routed_views.tcl flow/view_limits.tcl -- \
	  env LEVEL=hju_bank VIEW_CORNER=slow THREADS=$(backend_threads) $(backend_openroad) flow/routed_views.tcl
	$(backend_stage) hju_bank 6_views_typical build/hju_bank/views/hju_bank_typical.lib build/hju_bank/6_final.key \
	  $(backend_inputs) flow/routed_views.tcl flow/view_limits.tcl -- \
	  env LEVEL=hju_bank VIEW_CORNER=typical THREADS=$(backend_threads) $(backend_openroad) flow/routed_views.tcl
	$(backend_stage) hju_bank 6_views_fast build/hju_bank/views/hju_bank_fast.lib build/hju_bank/6_final.key \
	  $(backend_inputs) flow/routed_views.tcl flow/view_limits.tcl -- \
	  env LEVEL=hju_bank VIEW_CORNER=fast THREADS=$(backend_threads) $(backend_openroad) flow/routed_views.tcl

# hju_bank sign-off on the routed bank
bank-signoff: bank-gds bank-routed-views
	signoff run signoff/hju_bank.toml -j 6 $(SIGNOFF_FLAGS)

# hju_top clock tree with the bank pins on trunks of their own, setup and hold repair
# The bank's abstract and timing views are inputs by content, so the routed views start the top again here.
top_bank_views := build/hju_bank/views/hju_bank.lef build/hju_bank/reports/final.clock.txt \
  $(foreach corner,slow typical fast,build/hju_bank/views/hju_bank_$(corner).lib)
top_backend_inputs := $(backend_inputs) flow/hju_top.clocks.tcl

top-cts: top-place
	$(backend_stage) hju_top 4_cts build/hju_top/4_cts.odb build/hju_top/3_place.key $(top_backend_inputs) $(top_bank_views) \
	  flow/cts.tcl flow/settings/backend_hju_top.tcl#Clock flow/settings/hju_top.tcl#Placement constraints/hju_top.func.sdc -- \
	  env LEVEL=hju_top THREADS=$(top_threads) $(top_openroad) flow/cts.tcl

# hju_top global route, with repair on the routed estimate
top-grt: top-cts
	$(backend_stage) hju_top 5_1_grt build/hju_top/5_1_grt.odb build/hju_top/4_cts.key $(top_backend_inputs) \
	  flow/global_route.tcl flow/hju_top.hold.tcl flow/settings/backend_hju_top.tcl#Clock \
	  flow/settings/backend_hju_top.tcl#Routing -- env LEVEL=hju_top THREADS=$(top_threads) $(top_openroad) flow/global_route.tcl

# hju_top detailed route
top-route: top-grt
	$(backend_stage) hju_top 5_2_route build/hju_top/5_2_route.odb build/hju_top/5_1_grt.key $(top_backend_inputs) \
	  flow/detail_route.tcl flow/settings/backend_hju_top.tcl#Routing -- \
	  env LEVEL=hju_top THREADS=$(top_threads) $(top_openroad) flow/detail_route.tcl

# hju_top repair on the routed design
top-eco: top-route
	$(backend_stage) hju_top 5_3_eco build/hju_top/5_3_eco.odb build/hju_top/5_2_route.key $(top_backend_inputs) \
	  flow/eco.tcl flow/settings/backend_hju_top.tcl#Routing flow/settings/backend_hju_top.tcl#Repair -- \
	  sh -c '$(call backend_eco,hju_top,$(top_threads),$(top_openroad))'

# hju_top fill, final database, DEF, netlist and parasitics
top-final: top-eco
	$(backend_stage) hju_top 6_final build/hju_top/final.odb build/hju_top/5_3_eco.key $(top_backend_inputs) \
	  flow/finish.tcl flow/save_image.py flow/settings/backend_hju_top.tcl#Finishing -- \
	  env LEVEL=hju_top THREADS=$(top_threads) $(top_openroad) flow/finish.tcl

# hju_top GDS with the bank's layout merged in
# The bank's abstract is named by its absolute path, because the DEF reader looks for relative LEF paths in the DEF's folder.
top-gds: top-final
	$(backend_stage) hju_top 6_gds build/hju_top/final.gds build/hju_top/6_final.key flow/stream_gds.py \
	  build/hju_bank/views/hju_bank.lef build/hju_bank/final.gds -- \
	  $(PYTHON_EXE) flow/stream_gds.py --def build/hju_top/final.def --top hju_top \
	  --technology $(backend_platform)/KLayout/asap7.lyt --lef $(backend_lefs) $(abspath build/hju_bank/views/hju_bank.lef) \
	  --gds $(backend_gds) --block-gds build/hju_bank/final.gds --allow-empty 'fake.*' --out build/hju_top/final.gds

# hju_top routed abstract and timing views, one corner a session
# Each view is mostly one thread's work, so the stage runs at a small count of its own.
views_threads := 2
views_openroad := openroad -exit -no_init -threads $(views_threads)

top-routed-views: top-final
	$(backend_stage) hju_top 6_views_slow build/hju_top/views/hju_top_slow.lib build/hju_top/6_final.key \
	  $(top_backend_inputs) $(top_bank_views) flow/hju_top.views.tcl flow/view_limits.tcl -- \
	  env LEVEL=hju_top VIEW_CORNER=slow THREADS=$(views_threads) $(views_openroad) flow/hju_top.views.tcl
	$(backend_stage) hju_top 6_views_typical build/hju_top/views/hju_top_typical.lib build/hju_top/6_final.key \
	  $(top_backend_inputs) $(top_bank_views) flow/hju_top.views.tcl flow/view_limits.tcl -- \
	  env LEVEL=hju_top VIEW_CORNER=typical THREADS=$(views_threads) $(views_openroad) flow/hju_top.views.tcl
	$(backend_stage) hju_top 6_views_fast build/hju_top/views/hju_top_fast.lib build/hju_top/6_final.key \
	  $(top_backend_inputs) $(top_bank_views) flow/hju_top.views.tcl flow/view_limits.tcl -- \
	  env LEVEL=hju_top VIEW_CORNER=fast THREADS=$(views_threads) $(views_openroad) flow/hju_top.views.tcl

# hju_top sign-off on the routed top
top-signoff: top-gds
	signoff run signoff/hju_top.toml -j 8 $(SIGNOFF_FLAGS)

# hju_top bump sites for the sign-off's static IR drop, written from the power grid
top-bumps:
	$(backend_openroad) flow/hju_top.bumps.tcl
