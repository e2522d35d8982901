# Ballito-HJU metal-only ECOs

# ECO names the patches, and BANK_ECO the bank ECO that a top ECO builds on
ECO ?=
BANK_ECO ?=
BANK_RELEASE ?= build/hju_bank
TOP_RELEASE ?= build/hju_top

# Every session runs at one thread count, so that the router repeats its result exactly
metal_eco_threads := 6
metal_eco_openroad := openroad -exit -no_init -threads $(metal_eco_threads)
metal_eco_views_threads := 2

bank_eco_root := build/eco/hju_bank-$(ECO)
top_eco_root := build/eco/hju_top-$(ECO)
top_eco_bank := $(if $(BANK_ECO),build/eco/hju_bank-$(BANK_ECO)/build/hju_bank,$(BANK_RELEASE))
metal_eco_settings = flow/settings/$(1).tcl\#Placement flow/settings/backend_$(1).tcl\#Routing
metal_eco_bank_views := build/hju_bank/views/hju_bank.lef $(foreach corner,slow typical fast,build/hju_bank/views/hju_bank_$(corner).lib)

.PHONY: metal-eco-name bank-metal-eco top-metal-eco bank-metal-eco-signoff top-metal-eco-signoff metal-eco-flat-timing \
  metal-eco-clock-insertion

metal-eco-name:
	@if [ -z "$(ECO)" ]; then echo "metal_eco: name the ECO, as in make bank-metal-eco ECO=rehearsal"; exit 1; fi

# Lay out an ECO folder as a project root of its own
# The flow's scripts name their files under build/LEVEL, so every stage runs from that folder, with the flow, the
# constraints and the ECO patches linked, and the RTL and bench copied with the ECO's source patches applied. Its design
# descriptions name that copy.
# Arguments: folder, source patches
define metal_eco_root
mkdir -p $(1)/build
for item in flow constraints eco; do ln -sfn $(CURDIR)/$$item $(1)/$$item; done
rm -rf $(1)/rtl $(1)/tb
cp -r rtl tb $(1)/
for patch in $(2); do echo "metal_eco: $$patch applied to the copy of the sources"; \
  patch -p1 -s --no-backup-if-mismatch -d $(1) < $$patch || exit 1; done
sed -e 's#"rtl/#"$(1)/rtl/#' -e 's#"tb/#"$(1)/tb/#' designs/hju_bank.json > $(1)/hju_bank.json
sed -e 's#"rtl/#"$(1)/rtl/#' -e 's#"tb/#"$(1)/tb/#' design.json > $(1)/hju_top.json
endef

# Link a released level's final database, parasitics and DEF as the ECO's start
# Arguments: folder, level, released folder
define metal_eco_base
mkdir -p $(1)/build/$(2)/reports
for kind in odb spef def; do ln -sfn $(abspath $(3))/final.$$kind $(1)/build/$(2)/metal_eco_base.$$kind; done
endef

# The ECO stage's four sessions
# The route session exits with 3 when it stops on a pin without an access point, and runs again, at most six times,
# as in the repair stage.
# Arguments: level, patch
metal_eco_steps = env LEVEL=$(1) THREADS=$(metal_eco_threads) ECO_PATCH=$(2) ECO_STEP=apply $(metal_eco_openroad) \
  flow/metal_eco.tcl && \
  for attempt in 1 2 3 4 5 6; do env LEVEL=$(1) THREADS=$(metal_eco_threads) ECO_STEP=route $(metal_eco_openroad) \
  flow/metal_eco.tcl && break; [ $$? -eq 3 ] || exit 1; done && \
  env LEVEL=$(1) THREADS=$(metal_eco_threads) ECO_STEP=finish $(metal_eco_openroad) flow/metal_eco.tcl && \
  env LEVEL=$(1) THREADS=$(metal_eco_threads) ECO_STEP=report $(metal_eco_openroad) flow/metal_eco.tcl

# Synthesis of the patched sources, the ECO, its GDS and the level's views, from an ECO folder
# Arguments: folder, level, RTL files
define metal_eco_level
cd $(1) && $(stage) $(2) 1_synth build/$(2)/synth.v $(synth_inputs) flow/settings/$(2).tcl#Synthesis $(3) -- \
  env LEVEL=$(2) THREADS=$(metal_eco_threads) RTL_FILES="$(3)" yosys -c flow/synth.tcl
cd $(1) && $(stage) $(2) 7_metal_eco build/$(2)/final.odb $(foreach kind,odb spef def,build/$(2)/metal_eco_base.$(kind)) \
  eco/$(2).$(ECO).eco flow/metal_eco.tcl flow/platform.tcl flow/read_corners.tcl $(call metal_eco_settings,$(2)) \
  $(if $(filter hju_top,$(2)),$(metal_eco_bank_views)) -- sh -c '$(call metal_eco_steps,$(2),eco/$(2).$(ECO).eco)'
grep '^metal_eco:' $(1)/build/$(2)/logs/7_metal_eco.log
endef

# GDS of the bank in an ECO folder
define metal_eco_bank_gds
cd $(1) && $(stage) hju_bank 7_gds build/hju_bank/final.gds build/hju_bank/final.def flow/stream_gds.py -- \
  $(PYTHON_EXE) flow/stream_gds.py --def build/hju_bank/final.def --top hju_bank \
  --technology $(backend_platform)/KLayout/asap7.lyt --lef $(backend_lefs) --gds $(backend_gds) \
  --allow-empty 'fake.*' --out build/hju_bank/final.gds
endef

# GDS of the top in an ECO folder, with the bank's layout merged in
# The bank's abstract is named by its absolute path, because the DEF reader looks for relative LEF paths in the DEF's
# folder.
define metal_eco_top_gds
cd $(1) && $(stage) hju_top 7_gds build/hju_top/final.gds build/hju_top/final.def build/hju_bank/views/hju_bank.lef \
  build/hju_bank/final.gds flow/stream_gds.py -- \
  $(PYTHON_EXE) flow/stream_gds.py --def build/hju_top/final.def --top hju_top \
  --technology $(backend_platform)/KLayout/asap7.lyt --lef $(backend_lefs) $(CURDIR)/$(1)/build/hju_bank/views/hju_bank.lef \
  --gds $(backend_gds) --block-gds build/hju_bank/final.gds --allow-empty 'fake.*' --out build/hju_top/final.gds
endef

# Timing views of a level in an ECO folder, one corner a session, by the flow's own view scripts
# Arguments: folder, level, view script, thread count
define metal_eco_views
cd $(1) && for corner in slow typical fast; do $(stage) $(2) 7_views_$$corner build/$(2)/views/$(2)_$$corner.lib \
  build/$(2)/6_final.odb build/$(2)/final.spef $(backend_inputs) flow/$(3) flow/view_limits.tcl \
  $(if $(filter hju_top,$(2)),flow/hju_top.clocks.tcl $(metal_eco_bank_views)) -- \
  env LEVEL=$(2) VIEW_CORNER=$$corner THREADS=$(4) openroad -exit -no_init -threads $(4) flow/$(3) || exit 1; done
endef

# hju_bank ECO: the patched bank, its GDS and views, then the released top streamed again with it, and the top's views
bank-metal-eco: metal-eco-name
	$(call metal_eco_root,$(bank_eco_root),$(wildcard eco/hju_bank.$(ECO).patch))
	$(call metal_eco_base,$(bank_eco_root),hju_bank,$(BANK_RELEASE))
	$(call metal_eco_level,$(bank_eco_root),hju_bank,$(bank_rtl))
	$(call metal_eco_bank_gds,$(bank_eco_root))
	$(call metal_eco_views,$(bank_eco_root),hju_bank,routed_views.tcl,$(metal_eco_threads))
	mkdir -p $(bank_eco_root)/build/hju_top
	for file in synth.v 6_final.odb final.odb final.def final.spef final.v; do \
	  ln -sfn $(abspath $(TOP_RELEASE))/$$file $(bank_eco_root)/build/hju_top/$$file; done
	$(call metal_eco_top_gds,$(bank_eco_root))
	$(call metal_eco_views,$(bank_eco_root),hju_top,hju_top.views.tcl,$(metal_eco_views_threads))

# hju_top ECO on the released top, with the released bank or a bank ECO's
top-metal-eco: metal-eco-name
	$(call metal_eco_root,$(top_eco_root),$(if $(BANK_ECO),$(wildcard eco/hju_bank.$(BANK_ECO).patch)) \
	  $(wildcard eco/hju_top.$(ECO).patch))
	ln -sfn $(abspath $(top_eco_bank)) $(top_eco_root)/build/hju_bank
	$(call metal_eco_base,$(top_eco_root),hju_top,$(TOP_RELEASE))
	$(call metal_eco_level,$(top_eco_root),hju_top,$(top_rtl))
	$(call metal_eco_top_gds,$(top_eco_root))
	$(call metal_eco_views,$(top_eco_root),hju_top,hju_top.views.tcl,$(metal_eco_views_threads))

# Sign-off of an ECO's result, by its own configuration
bank-metal-eco-signoff: bank-metal-eco
	signoff run signoff/hju_bank.$(ECO).toml -j 6 $(SIGNOFF_FLAGS)

top-metal-eco-signoff: top-metal-eco
	signoff run signoff/hju_top.$(ECO).toml -j 6 $(SIGNOFF_FLAGS)

# The flat checks over both levels on the sign-off outputs of a top ECO and its bank
metal_eco_outputs = TOP_OUT=build/signoff/hju_top.$(ECO) \
  BANK_OUT=$(if $(BANK_ECO),build/signoff/hju_bank.$(BANK_ECO),build/signoff/hju_bank)

metal-eco-flat-timing: metal-eco-name
	status=0; for mode in func shift; do for corner in SS FF; do \
	  env $(metal_eco_outputs) CORNER=$$corner MODE=$$mode $(checks_sta) checks/flat_timing.tcl || status=1; \
	  done; done; exit $$status

metal-eco-clock-insertion: metal-eco-name
	status=0; for corner in SS FF; do \
	  env $(metal_eco_outputs) CORNER=$$corner $(checks_sta) checks/clock_insertion.tcl || status=1; done; exit $$status
