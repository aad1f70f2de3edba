# Physical flow of cahow_dfe on asap7: make synth, make floorplan, make place

THREADS ?= 4
LANES ?= 4
FLOW_HOME ?= /opt/orfs/flow
BUILD := build/flow
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

SDC_FUNC := constraints/cahow_dfe_func.sdc
SDC_FILES := constraints/cahow_dfe_common.sdc constraints/cahow_dfe_func.sdc constraints/cahow_dfe_shift.sdc
RTL := $(shell python3 flow/design_files.py . || echo missing-rtl)
COMMON := flow/common.tcl flow/settings.tcl $(SDC_FILES)

# The platform's own DONT_USE_CELLS overwrites a design's, so the list goes on
# the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_WORK := $(abspath $(BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/cahow_dfe/base
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) LANES=$(LANES) DONT_USE_CELLS='$(DONT_USE)'
OPENROAD := THREADS=$(THREADS) BUILD_DIR=$(BUILD) SDC=$(SDC_FUNC) FLOW_HOME=$(FLOW_HOME) \
  openroad -no_init -exit -threads $(THREADS)

.PHONY: synth floorplan macros pins pdn scan place cts grt route eco finish views integration power signoff check picture early ci clean FORCE
synth: $(BUILD)/synth.v $(REPORTS)/synth.txt
floorplan: $(BUILD)/2_floorplan.odb
macros: $(BUILD)/3_macros.odb
pins: $(BUILD)/4_pins.odb
pdn: $(BUILD)/5_pdn.odb
scan: $(BUILD)/6_scan.odb
place: $(BUILD)/7_place.odb

# content stamps
# A stamp is rewritten only when the hash of its stage's inputs and settings
# changes, so a stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(STAMPS) $(REPORTS) $(LOGS)
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) stage script, $(2) log name
define stage
	$(OPENROAD) flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }
endef

# synthesis
# KEEP_NETLIST=1 takes the netlist as it stands while the RTL moves on.
ifeq ($(KEEP_NETLIST),1)
$(STAMPS)/synth: ;
else
$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL) flow/config.mk flow/synth.tcl flow/flop_map.v flow/reset_map.v flow/design_files.py $(SDC_FUNC),LANES=$(LANES) $(DONT_USE))
endif

# The two ORFS steps run one after the other, because under make -j the
# second would start before the first had written its RTLIL.
$(BUILD)/synth.v: $(STAMPS)/synth
	{ $(ORFS) do-yosys-canonicalize && $(ORFS) do-yosys; } > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $@.new
	mv $@.new $@

$(REPORTS)/synth.txt: $(BUILD)/synth.v flow/synth_report.tcl
	$(call stage,synth_report,1_synth_report)
	cat $@

# floorplan to placement
$(STAMPS)/floorplan: $(BUILD)/synth.v $(REPORTS)/synth.txt FORCE
	$(call stamp,$< flow/floorplan.tcl $(COMMON),)
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call stage,floorplan,2_floorplan)

$(STAMPS)/macros: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< flow/macros.tcl $(COMMON),)
$(BUILD)/3_macros.odb: $(STAMPS)/macros
	$(call stage,macros,3_macros)

$(STAMPS)/pins: $(BUILD)/3_macros.odb FORCE
	$(call stamp,$< flow/pins.tcl $(COMMON),)
$(BUILD)/4_pins.odb: $(STAMPS)/pins
	$(call stage,pins,4_pins)

$(STAMPS)/pdn: $(BUILD)/4_pins.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(COMMON),)
$(BUILD)/5_pdn.odb: $(STAMPS)/pdn
	$(call stage,pdn,5_pdn)

$(STAMPS)/scan: $(BUILD)/5_pdn.odb FORCE
	$(call stamp,$< flow/scan.tcl $(COMMON),)
$(BUILD)/6_scan.odb: $(STAMPS)/scan
	$(call stage,scan,6_scan)

$(STAMPS)/place: $(BUILD)/6_scan.odb FORCE
	$(call stamp,$< flow/place.tcl flow/scan_chains.tcl flow/dead_logic.tcl flow/density.tcl $(COMMON),)
$(BUILD)/7_place.odb: $(STAMPS)/place
	$(call stage,place,7_place)
	openroad -python -exit flow/picture.py $@ $(REPORTS)/7_place.png > $(LOGS)/7_place_picture.log 2>&1
	cat $(REPORTS)/place_utilization.txt

# checks
check: $(BUILD)/7_place.odb
	python3 scripts/check_floorplan.py $(BUILD)/7_place.odb

early: $(BUILD)/7_place.odb
	signoff run signoff/cahow_dfe.toml --early $(BUILD)/7_place.odb

# clock tree to GDS, outside CI
PNR := build/pnr
VIEWS := $(PNR)/views
PNR_RUN := THREADS=8 PNR_DIR=$(PNR) BUILD_DIR=$(BUILD) SDC=$(SDC_FUNC) FLOW_HOME=$(FLOW_HOME) \
  openroad -no_init -exit -threads 8
define pnr_stage
	@mkdir -p $(PNR)/logs
	$(PNR_RUN) flow/$(1).tcl > $(PNR)/logs/$(2).log 2>&1 || { tail -20 $(PNR)/logs/$(2).log; exit 1; }
endef

cts: $(PNR)/8_cts.odb
grt: $(PNR)/9_grt.odb
route: $(PNR)/10_route.odb
eco: $(PNR)/10_eco.odb $(PNR)/reports/eco_modes.txt
finish: $(PNR)/11_final.gds
views: $(VIEWS)/cahow_dfe_ss.lib $(VIEWS)/cahow_dfe_tt.lib $(VIEWS)/cahow_dfe_ff.lib \
  $(VIEWS)/cahow_dfe_func.sdc $(VIEWS)/cahow_dfe_shift.sdc

$(STAMPS)/cts: $(BUILD)/7_place.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/scan_restitch.tcl flow/dead_logic.tcl flow/settings.tcl $(SDC_FILES),)
$(PNR)/8_cts.odb: $(STAMPS)/cts
	@mkdir -p $(PNR)
	cp $(BUILD)/7_place.odb $(PNR)/7_place.odb
	@mkdir -p $(PNR)/logs
	CTS_STOP=tree $(PNR_RUN) flow/cts.tcl > $(PNR)/logs/8_2_tree_sdc.log 2>&1 || { tail -20 $(PNR)/logs/8_2_tree_sdc.log; exit 1; }
	CTS_RESTART=repair $(PNR_RUN) flow/cts.tcl > $(PNR)/logs/8_cts.log 2>&1 || { tail -20 $(PNR)/logs/8_cts.log; exit 1; }

$(STAMPS)/grt: $(PNR)/8_cts.odb FORCE
	$(call stamp,$< flow/global_route.tcl flow/clock_tree.tcl flow/dead_logic.tcl flow/settings.tcl $(SDC_FILES),)
$(PNR)/9_grt.odb: $(STAMPS)/grt
	$(call pnr_stage,global_route,9_grt)

# Detailed route runs at its own pinned 12 threads, because at 8 it took three
# and a half hours on this block. Its peak of about 39 GB, which the ECO
# route of 14 nets reaches as well, is mostly the design and its pin access,
# so it grows little with the thread count.
ROUTE_THREADS := 12
$(STAMPS)/route: $(PNR)/9_grt.odb FORCE
	$(call stamp,$< flow/detail_route.tcl flow/settings.tcl,threads $(ROUTE_THREADS))
$(PNR)/10_route.odb: $(STAMPS)/route
	@mkdir -p $(PNR)/logs
	THREADS=$(ROUTE_THREADS) PNR_DIR=$(PNR) BUILD_DIR=$(BUILD) SDC=$(SDC_FUNC) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit -threads $(ROUTE_THREADS) flow/detail_route.tcl > $(PNR)/logs/10_route.log 2>&1 \
	  || { tail -20 $(PNR)/logs/10_route.log; exit 1; }

# ECO_ROUTE=1 (the default) adds hold buffers where no Vt swap mends a miss
# and routes their nets alone (flow/eco_route.tcl); flow/eco_route.sh retries
# with the wiring of more nets stripped and stops the stage with an error if
# the route does not converge, so buffers are never left unrouted. In run
# signoff_eighth the stage routed the 7 buffers' 14 nets to 0 violations in two
# router steps with no other net's wiring changed (record runs/eco_route.rst).
# ECO_ROUTE=0 keeps the routed wiring and mends hold by Vt alone, as release
# 1.0 did.
ECO_ROUTE ?= 1
export ECO_ROUTE
$(STAMPS)/eco: $(PNR)/10_route.odb FORCE
	$(call stamp,$< $(wildcard flow/eco*.tcl) flow/eco_route.sh scripts/eco_route_compare.py flow/clock_tree.tcl flow/settings.tcl $(SDC_FILES),ECO_ROUTE=$(ECO_ROUTE))
$(PNR)/10_eco.odb: $(STAMPS)/eco
	$(call pnr_stage,eco,10_eco)
	PNR=$(PNR) bash flow/eco_route.sh $(PNR_RUN)
	$(call pnr_stage,eco_final,10_eco_final)

# The ECO's result in both sign-off modes, one session a mode
$(PNR)/reports/eco_modes.txt: $(PNR)/10_eco.odb
	MODE=func $(PNR_RUN) flow/eco_modes.tcl > $(PNR)/logs/10_eco_func.log 2>&1 || { tail -20 $(PNR)/logs/10_eco_func.log; exit 1; }
	MODE=shift $(PNR_RUN) flow/eco_modes.tcl > $(PNR)/logs/10_eco_shift.log 2>&1 || { tail -20 $(PNR)/logs/10_eco_shift.log; exit 1; }
	cat $(PNR)/reports/eco_func.txt $(PNR)/reports/eco_shift.txt > $@

$(STAMPS)/finish: $(PNR)/10_eco.odb $(PNR)/reports/eco_modes.txt FORCE
	$(call stamp,$< flow/finish.tcl flow/gds.tcl flow/gds_picture.py flow/dead_logic.tcl flow/settings.tcl,)
$(PNR)/11_final.gds: $(STAMPS)/finish
	$(call pnr_stage,finish,11_final)

# hand-off views, one corner or mode a session
# The corner sessions read an SDC without input drivers, since a timing model
# would otherwise carry the driving cell's delay into every arc. The slow
# session also writes the netlist, the abstract and the GDS, and each mode's
# constraints are written afterwards on its SPEF.
VIEWS_RUN := THREADS=8 PNR_DIR=$(PNR) BUILD_DIR=$(BUILD) SDC=constraints/cahow_dfe_views.sdc FLOW_HOME=$(FLOW_HOME) \
  openroad -no_init -exit -threads 8
# KEEP_LAYOUT=1 writes the views from the final database as it stands, so a
# later views stage can serve a finished run without rerunning its layout.
ifeq ($(KEEP_LAYOUT),1)
$(STAMPS)/views: FORCE
else
$(STAMPS)/views: $(PNR)/11_final.gds FORCE
endif
	$(call stamp,$(PNR)/11_final.odb $(PNR)/11_final.gds flow/views.tcl flow/settings.tcl $(SDC_FILES) constraints/cahow_dfe_views.sdc,)
$(VIEWS)/cahow_dfe_%.lib: $(STAMPS)/views
	@mkdir -p $(VIEWS) $(PNR)/logs
	CORNER=$* $(VIEWS_RUN) flow/views.tcl > $(PNR)/logs/12_views_$*.log 2>&1 || { tail -20 $(PNR)/logs/12_views_$*.log; exit 1; }
$(VIEWS)/cahow_dfe_%.sdc: $(VIEWS)/cahow_dfe_ss.lib
	MODE=$* $(VIEWS_RUN) flow/views.tcl > $(PNR)/logs/12_views_$*.log 2>&1 || { tail -20 $(PNR)/logs/12_views_$*.log; exit 1; }

# tables of the integration notes from the views, citing the run named by RUN
integration: views
	@test -n "$(RUN)" || { echo "RUN must name the run, for example RUN=signoff_first"; exit 1; }
	THREADS=8 python3 scripts/gen_integration.py --pnr $(PNR) --run $(RUN)

# placement picture of the final database, cells coloured by unit
$(PNR)/reports/11_final_units.png: $(PNR)/11_final.gds flow/picture.py
	openroad -python -exit flow/picture.py $(PNR)/11_final.odb $@ units > $(PNR)/logs/11_final_units.log 2>&1

# workload power at TT by unit, from the final database and the bench's own activity
POWER_THREADS ?= 2
power: views
	python3 scripts/power_run.py --netlist $(PNR)/11_final.v --odb $(PNR)/11_final.odb \
	  --spef $(VIEWS)/cahow_dfe_tt.spef --build build/power --threads $(POWER_THREADS)

# whole sign-off: every result rebuilt, then signoff and the project's own checks
# RECORD=1 renews runs/signoff.csv from this run.
signoff: views $(PNR)/reports/11_final_units.png
	THREADS=8 RECORD=$(RECORD) bash scripts/signoff.sh

# continuous integration, the README's test command
ci:
	THREADS=$(THREADS) bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/stamps $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/synth.v
