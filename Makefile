TOP := reindeer_det
CONFIG := signoff/$(TOP).toml
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PIXEL_PERIOD := 8.333

design = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
RTL := $(call design,["files"])
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

all: place

# the layout's build folder; another folder keeps a trial apart from the main layout
PNR ?= build/pnr
export PNR_DIR := $(PNR)

include tools/tools.mk

SYNTH_NETLIST := build/synth/$(TOP).v
PLACED_DEF := $(PNR)/6_place.def
PLACED_NETLIST := $(PNR)/6_place.v
EQUIV_NETLIST ?= $(PLACED_NETLIST)

.PHONY: all synth floorplan place early floorplan-check bench equiv check ci clean tool-versions FORCE
.PHONY: place-report picture cts route gds views clock-report signoff
.DELETE_ON_ERROR:

# a stage reruns when the content of its inputs changes, not their dates
define content_stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(SYNTH_NETLIST)

SYNTH_INPUTS := design.json $(RTL) tools/synth.tcl constraints/func.sdc constraints/crossings.sdc

build/synth/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_INPUTS))

$(SYNTH_NETLIST): build/synth/inputs.sha256
	$(run_synthesis)

# layout stages, each from the database of the one before
LAYOUT_COMMON := flow/setup.tcl constraints/func.sdc constraints/crossings.sdc

floorplan: $(PNR)/3_pdn.odb

$(PNR)/1_floorplan.sha256: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl)

$(PNR)/1_floorplan.odb: $(PNR)/1_floorplan.sha256
	$(call run_router,floorplan,1_floorplan)

$(PNR)/2_scan.sha256: $(PNR)/1_floorplan.odb FORCE
	$(call content_stamp,$(PNR)/1_floorplan.odb $(LAYOUT_COMMON) flow/scan.tcl)

$(PNR)/2_scan.odb: $(PNR)/2_scan.sha256
	$(call run_router,scan,2_scan,SCAN_STEP=swap)

$(PNR)/3_pdn.sha256: $(PNR)/2_scan.odb FORCE
	$(call content_stamp,$(PNR)/2_scan.odb $(LAYOUT_COMMON) flow/pdn.tcl)

$(PNR)/3_pdn.odb: $(PNR)/3_pdn.sha256
	$(call run_router,pdn,3_pdn)

place: $(PLACED_DEF)

$(PNR)/4_global.sha256: $(PNR)/3_pdn.odb FORCE
	$(call content_stamp,$(PNR)/3_pdn.odb $(LAYOUT_COMMON) flow/place.tcl)

$(PNR)/4_global.odb: $(PNR)/4_global.sha256
	$(call run_router,place,4_global,PLACE_STEP=global)

$(PNR)/5_stitch.sha256: $(PNR)/4_global.odb FORCE
	$(call content_stamp,$(PNR)/4_global.odb $(LAYOUT_COMMON) flow/scan.tcl)

$(PNR)/5_stitch.odb: $(PNR)/5_stitch.sha256
	$(call run_router,scan,5_stitch,SCAN_STEP=stitch)

$(PNR)/6_place.sha256: $(PNR)/5_stitch.odb FORCE
	$(call content_stamp,$(PNR)/5_stitch.odb $(LAYOUT_COMMON) flow/place.tcl)

$(PLACED_DEF): $(PNR)/6_place.sha256
	$(call run_router,place,6_place,PLACE_STEP=final)

$(PLACED_NETLIST): $(PLACED_DEF)

place-report: $(PLACED_DEF)
	$(call run_router,place_report,6_report)

picture: $(PLACED_DEF) scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_picture.tcl \
	    > $(PNR)/picture.log 2>&1 || { tail -20 $(PNR)/picture.log; exit 1; }

# clock trees, routing and the final database, each from the database of the one before
ROUTED_DEF := $(PNR)/final.def
ROUTED_NETLIST := $(PNR)/final.v
GDS := $(PNR)/final.gds

cts: $(PNR)/7_cts.odb

$(PNR)/7_cts.sha256: $(PLACED_DEF) FORCE
	$(call content_stamp,$(PNR)/6_place.odb $(LAYOUT_COMMON) tools/tools.mk flow/cts.tcl)

$(PNR)/7_cts.odb: $(PNR)/7_cts.sha256
	$(call run_router,cts,7_cts)

$(PNR)/8_grt.sha256: $(PNR)/7_cts.odb FORCE
	$(call content_stamp,$(PNR)/7_cts.odb $(LAYOUT_COMMON) flow/route.tcl)

$(PNR)/8_grt.odb: $(PNR)/8_grt.sha256
	$(call run_router,route,8_grt,ROUTE_STEP=global)

$(PNR)/9_route.sha256: $(PNR)/8_grt.odb FORCE
	$(call content_stamp,$(PNR)/8_grt.odb $(LAYOUT_COMMON) flow/route.tcl)

$(PNR)/9_route.odb: $(PNR)/9_route.sha256
	$(call run_router,route,9_route,ROUTE_STEP=detailed)

route: $(ROUTED_DEF)

$(PNR)/10_final.sha256: $(PNR)/9_route.odb FORCE
	$(call content_stamp,$(PNR)/9_route.odb $(LAYOUT_COMMON) flow/finish.tcl)

$(ROUTED_DEF): $(PNR)/10_final.sha256
	$(call run_router,finish,10_final)

$(ROUTED_NETLIST): $(ROUTED_DEF)

# GDS streamed from the routed DEF with the kit's cell layouts
gds: $(GDS)

$(GDS): $(ROUTED_DEF) flow/stream.py
	klayout -zz -r flow/stream.py -rd def_file=$(ROUTED_DEF) -rd gds_file=$@ > $(PNR)/stream.log 2>&1 \
	    || { tail -20 $(PNR)/stream.log; exit 1; }
	@tail -n 1 $(PNR)/stream.log

# hand-off views: GDS, abstract, Liberty and SPEF of each corner, netlist and SDC
VIEWS := $(PNR)/views

views: $(addprefix $(VIEWS)/$(TOP),.gds .v .sdc .lef _slow.spef _fast.spef _slow.lib _fast.lib)

$(VIEWS)/$(TOP).gds: $(GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).sdc: $(VIEWS)/$(TOP).%: $(ROUTED_DEF)
	@mkdir -p $(@D)
	cp $(PNR)/final.$* $@

$(VIEWS)/$(TOP).lef: $(VIEWS)/$(TOP)_slow.lib

$(VIEWS)/$(TOP)_%.spef: $(ROUTED_DEF) flow/spef.tcl
	VIEW_CORNER=$* QT_QPA_PLATFORM=offscreen taskset -c $(ROUTER_CPUS) openroad -no_init -no_splash -threads 8 \
	    -exit flow/spef.tcl > $(PNR)/11_spef_$*.log 2>&1 || { tail -20 $(PNR)/11_spef_$*.log; exit 1; }

$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_%.spef flow/views.tcl
	$(call run_router,views,11_views_$*,VIEW_CORNER=$*)

clock-report: $(ROUTED_DEF)
	$(run_clock_report)

# checks of the placed design
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff-early

floorplan-check: $(PLACED_DEF)
	$(run_floorplan_check)

# simulation of the testbench runs
bench: tb/bench.f
	@mkdir -p build/bench
	@python3 -c 'import json; runs = json.load(open("design.json"))["bench"]["plusargs"]; \
	    print("\n".join(run.replace("+", "").replace(" ", ",") + " " + run for run in runs))' > build/bench/runs.txt
	$(run_bench)

# equivalence of the last netlist with the RTL
equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	$(run_equiv)

# scan shift and four-state simulations of a netlist
GATE_NETLIST ?= $(PLACED_NETLIST)
CELL_MODELS := $(addprefix $(KIT)/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)
SRAM_MODELS := $(addprefix $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_,2P_512x32_c2_bm_bist.v \
    2P_core_behavioral_bm_bist_ideal.v 1P_64x64_c2_bm_bist.v 1P_core_behavioral_bm_bist.v)
SCAN_DIR ?= build/dft/scan
SCAN_SEED ?= 1
FOUR_STATE_DIR ?= build/dft/four_state
FOUR_STATE_VIEWS ?= rtl netlist
FOUR_STATE_SEEDS ?= 1 2

.PHONY: scan-sim four-state sim-faults

# the chain lengths are traced from the netlist itself
scan-sim: $(GATE_NETLIST)
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift.py trace $(GATE_NETLIST) $(SCAN_DIR)
	$(call run_scan_sim,$(GATE_NETLIST),$(SCAN_DIR))

four-state: $(GATE_NETLIST)
	$(call run_four_state,$(GATE_NETLIST),$(FOUR_STATE_DIR))

# both simulations must reject copies of the netlist with a known fault, each for its own reason
FAULT_DIR := build/dft/faults

sim-faults: $(GATE_NETLIST)
	@mkdir -p $(FAULT_DIR)
	python3 scripts/scan_shift.py cut $(GATE_NETLIST) $(FAULT_DIR)/cut.v
	python3 scripts/scan_shift.py hold $(GATE_NETLIST) $(FAULT_DIR)/hold.v
	python3 scripts/four_state.py $(GATE_NETLIST) $(FAULT_DIR)/no_reset.v
	@expect_failure() { \
	    log=$(FAULT_DIR)/$$1.log; \
	    if $(MAKE) --no-print-directory $$2 GATE_NETLIST=$(FAULT_DIR)/$$1.v SCAN_DIR=$(FAULT_DIR)/$$1 \
	        FOUR_STATE_DIR=$(FAULT_DIR)/$$1 FOUR_STATE_VIEWS=netlist FOUR_STATE_SEEDS=1 > $$log 2>&1; then \
	        echo "sim-faults: $$2 passed the $$1 netlist"; return 1; \
	    elif grep -q "$$3" $$log; then \
	        echo "sim-faults: $$2 rejects the $$1 netlist: $$(grep -m 1 "$$3" $$log)"; \
	    else \
	        echo "sim-faults: $$2 failed on the $$1 netlist without '$$3' ($$log)"; return 1; \
	    fi; \
	}; \
	status=0; \
	expect_failure cut scan-sim "breaks after" || status=1; \
	expect_failure hold scan-sim "chain 3: .* [1-9][0-9]* mismatches" || status=1; \
	expect_failure no_reset four-state "evt_valid unknown" || status=1; \
	exit $$status

# sign-off checks that need no layout: mutants since the testbench passed, coverage since the RTL freeze
check:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-check

CI_STEPS := check synth floorplan place early floorplan-check equiv

# the whole sign-off of the routed layout, then the project's own checks of it
SIGNOFF_STEPS := clock-report floorplan-check scan-sim four-state

signoff: $(GDS) views
	@failed=0; \
	nice signoff run $(CONFIG) --out build/signoff/full || { failed=$$((failed + 1)); echo "signoff: sign-off failed"; }; \
	for step in $(SIGNOFF_STEPS); do \
	    if ! $(MAKE) --no-print-directory $$step CHECK_DEF=$(ROUTED_DEF) GATE_NETLIST=$(ROUTED_NETLIST); then \
	        failed=$$((failed + 1)); echo "signoff: $$step failed"; \
	    fi; \
	done; \
	echo "signoff: $$failed steps failed"; \
	[ $$failed -eq 0 ]

ci: tool-versions
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf build/synth $(PNR) build/eq build/bench build/signoff-check build/signoff-early build/dft
