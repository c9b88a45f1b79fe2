TOP := reindeer_det
CONFIG := signoff/$(TOP).toml
# speed grades beside the 120 MHz base, all signed off on one layout, which is closed at the last of them. Each has
# its configuration, design description, functional constraints and pix_clk period.
GRADES := 150 160
GRADE_PERIODS := 150:6.667 160:6.25
grade_config = signoff/$(TOP)_$(1).toml
grade_design = designs/$(TOP)_$(1).json
grade_sdc = constraints/func_$(1).sdc
grade_period = $(patsubst $(1):%,%,$(filter $(1):%,$(GRADE_PERIODS)))
CLOSING_GRADE := $(lastword $(GRADES))
CLOSING_SDC := $(call grade_sdc,$(CLOSING_GRADE))
CLOSING_PERIOD := $(call grade_period,$(CLOSING_GRADE))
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
.PHONY: place-report picture cts recover fill eco route gds views clock-report signoff check-150
.DELETE_ON_ERROR:

# a stage reruns when the content of its inputs changes, not their dates
define content_stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(SYNTH_NETLIST)

# synthesis keeps release 2.0's constraints (150 MHz), so that its netlist is 2.0's; the layout closes at the last grade
SYNTH_SDC := constraints/functional.sdc constraints/crossings.sdc constraints/func_150.sdc
FUNC_SDC := constraints/functional.sdc constraints/crossings.sdc $(CLOSING_SDC)
SYNTH_INPUTS := design.json $(RTL) tools/synth.tcl $(SYNTH_SDC)

build/synth/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_INPUTS))

$(SYNTH_NETLIST): build/synth/inputs.sha256
	$(run_synthesis)

# layout stages, each from the database of the one before
LAYOUT_COMMON := flow/setup.tcl $(FUNC_SDC)

floorplan: $(PNR)/3_pdn.odb

$(PNR)/1_floorplan.sha256: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl flow/pins.txt)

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
	$(call content_stamp,$(PNR)/3_pdn.odb $(LAYOUT_COMMON) flow/place.tcl flow/collars.tcl)

$(PNR)/4_global.odb: $(PNR)/4_global.sha256
	$(call run_router,place,4_global,PLACE_STEP=global)

$(PNR)/5_stitch.sha256: $(PNR)/4_global.odb FORCE
	$(call content_stamp,$(PNR)/4_global.odb $(LAYOUT_COMMON) flow/scan.tcl)

$(PNR)/5_stitch.odb: $(PNR)/5_stitch.sha256
	$(call run_router,scan,5_stitch,SCAN_STEP=stitch)

$(PNR)/6_place.sha256: $(PNR)/5_stitch.odb FORCE
	$(call content_stamp,$(PNR)/5_stitch.odb $(LAYOUT_COMMON) flow/place.tcl flow/spares.tcl)

$(PLACED_DEF): $(PNR)/6_place.sha256
	$(call run_router,place,6_place,PLACE_STEP=final)

$(PLACED_NETLIST): $(PLACED_DEF)

# one summary for each grade's constraints
PLACE_REPORTS := func $(GRADES:%=func_%)
.PHONY: $(PLACE_REPORTS:%=place-report-%)

place-report: $(PLACE_REPORTS:%=place-report-%)
	@grep -h -A5 '^constraints' $(PLACE_REPORTS:%=$(PNR)/reports/place_summary_%.rpt)

$(PLACE_REPORTS:%=place-report-%): place-report-%: $(PLACED_DEF)
	$(call run_router,place_report,6_report_$*,PNR_SDC=constraints/$*.sdc)

picture: $(PLACED_DEF) scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_picture.tcl \
	    > $(PNR)/picture.log 2>&1 || { tail -20 $(PNR)/picture.log; exit 1; }

# a trial global route of the placed design, with its congestion map over the die and at the CF channel's east mouth
.PHONY: congestion-picture

congestion-picture: $(PLACED_DEF) scripts/congestion_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/congestion_picture.tcl \
	    > $(PNR)/congestion_picture.log 2>&1 || { tail -20 $(PNR)/congestion_picture.log; exit 1; }
	@grep -E '^Total|GRT-0018' $(PNR)/congestion_picture.log

# markers of the first detailed routing pass and detours of the final routes, in the congestion map's hot bands
.PHONY: route-bands

BANDS_STEPS ?= violations detours

route-bands:
	@mkdir -p $(PNR)/reports
	@for step in $(BANDS_STEPS); do \
	    BANDS_STEP=$$step BANDS_OUT=$(PNR)/reports/route_$$step.txt taskset -c $(ROUTER_CPUS) $(ROUTER) -no_init \
	        -no_splash -threads 8 -exit scripts/route_bands.tcl \
	        > $(PNR)/route_$$step.log 2>&1 || { tail -5 $(PNR)/route_$$step.log; exit 1; }; \
	    cat $(PNR)/reports/route_$$step.txt; \
	done

# clock trees, routing, the post-route ECO and the final database, each from the database of the one before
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

# sizing recovery of the routed layout, cells off the critical paths made smaller ahead of the fill
recover: $(PNR)/9_recover.odb

$(PNR)/9_recover.sha256: $(PNR)/9_route.odb FORCE
	$(call content_stamp,$(PNR)/9_route.odb $(LAYOUT_COMMON) constraints/scan_shift.sdc tools/tools.mk \
	    flow/recover.tcl flow/eco_session.tcl)

$(PNR)/9_recover.odb: $(PNR)/9_recover.sha256
	$(call run_router,recover,9_recover)

# metal fill of the routed layout, in the database
fill: $(PNR)/10_fill.odb

$(PNR)/10_fill.sha256: $(PNR)/9_recover.odb FORCE
	$(call content_stamp,$(PNR)/9_recover.odb $(LAYOUT_COMMON) flow/fill.tcl flow/fill_procs.tcl flow/fill.json)

$(PNR)/10_fill.odb: $(PNR)/10_fill.sha256
	$(call run_router,fill,10_fill)

# repair rounds on the filled layout, each sizing and buffering where the extraction with the fill falls below
# target, or else a copy of the database before it, with a clock report of the round's layout
ECO_ROUNDS := 1 2 3
ECO_LAST := $(PNR)/10_eco_$(lastword $(ECO_ROUNDS)).odb

eco: $(ECO_LAST)

# margins given on make's command line (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN) count as inputs too
define eco_round
$(PNR)/10_eco_$(1).sha256: $(PNR)/$(2) FORCE
	@mkdir -p $$(@D)
	@echo "setup $$(ECO_SETUP_MARGIN) hold $$(ECO_HOLD_MARGIN)" > $(PNR)/10_eco_$(1).margins
	$$(call content_stamp,$(PNR)/$(2) $$(LAYOUT_COMMON) constraints/scan_shift.sdc flow/eco.tcl flow/eco_session.tcl \
	    flow/fill_procs.tcl flow/fill.json $(PNR)/10_eco_$(1).margins)

$(PNR)/10_eco_$(1).odb: $(PNR)/10_eco_$(1).sha256 scripts/clock_report.tcl
	$$(call run_router,eco,10_eco_$(1),ECO_START=$(2) ECO_ROUND=$(1))
	CLOCK_DEF=$(PNR)/10_eco_$(1).def CLOCK_REPORT=$(PNR)/reports/clock_10_eco_$(1).rpt $$(run_clock_report)
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round),$(if $(filter 1,$(round)),10_fill.odb,10_eco_$(shell expr $(round) - 1).odb))))

route: $(ROUTED_DEF)

$(PNR)/11_final.sha256: $(ECO_LAST) FORCE
	$(call content_stamp,$(ECO_LAST) $(LAYOUT_COMMON) flow/finish.tcl)

$(ROUTED_DEF): $(PNR)/11_final.sha256
	$(call run_router,finish,11_final,FINISH_START=$(notdir $(ECO_LAST)))

$(ROUTED_NETLIST): $(ROUTED_DEF)

# GDS streamed from the routed DEF with the kit's cell layouts, the database's metal fill among its wiring, the
# Activ fill added outside every instance outline, and the no-fill markers that keep the chip's fill off every
# layer that the block fills, and off GatPoly
STREAMED_GDS := $(PNR)/streamed.gds

gds: $(GDS)

$(STREAMED_GDS): $(ROUTED_DEF) flow/stream.py
	klayout -zz -r flow/stream.py -rd def_file=$(ROUTED_DEF) -rd gds_file=$@ > $(PNR)/stream.log 2>&1 \
	    || { tail -20 $(PNR)/stream.log; exit 1; }
	@tail -n 1 $(PNR)/stream.log

# the same stream with the metal fill on the filler datatype (x/22), which the kit's filler rules read
FILLER_GDS := $(PNR)/filler_streamed.gds

.PHONY: filler-gds

filler-gds: $(FILLER_GDS)

$(FILLER_GDS): $(ROUTED_DEF) flow/stream.py
	klayout -zz -r flow/stream.py -rd def_file=$(ROUTED_DEF) -rd gds_file=$@ -rd fill_datatype=filler \
	    > $(PNR)/filler_stream.log 2>&1 || { tail -20 $(PNR)/filler_stream.log; exit 1; }
	@tail -n 1 $(PNR)/filler_stream.log

$(GDS): $(STREAMED_GDS) scripts/fill_activ.py scripts/fill_markers.py
	taskset -c $(ROUTER_CPUS) klayout -zz -r scripts/fill_activ.py -rd input_gds=$< -rd output_gds=$(PNR)/activ.gds \
	    -rd threads=1 > $(PNR)/fill_activ.log 2>&1 || { tail -20 $(PNR)/fill_activ.log; exit 1; }
	@tail -n 1 $(PNR)/fill_activ.log
	python3 scripts/fill_markers.py add $(PNR)/activ.gds $@

# hand-off views: GDS, abstract, Liberty and SPEF of each corner, netlist and the SDC of each mode
VIEWS := $(PNR)/views
FINAL_DB := $(PNR)/11_final.odb
VIEW_MODES := func $(GRADES:%=func_%) scan_shift
TEXT_VIEWS := $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib $(VIEW_MODES:%=$(TOP)_%.sdc)
LARGE_VIEWS := $(TOP).gds $(TOP)_slow.spef $(TOP)_fast.spef $(TOP).v

# views name the last commit that changed what the layout is built from (the make targets and the
# documents aside), so that a commit of the views, documents or other targets leaves their headers alone
VIEW_SOURCES := rtl constraints flow tools/synth.tcl tools/tools.mk design.json
VIEW_COMMIT = $(shell git log -1 --format=%H -- $(VIEW_SOURCES))
NETLIST_GENERATOR ?= flow/finish.tcl
STAMP = python3 flow/stamp_view.py --commit "$(VIEW_COMMIT)"

# the headers are rewritten whenever that commit changes
$(VIEWS)/sources.commit: FORCE
	@mkdir -p $(@D)
	@echo "$(VIEW_COMMIT)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: view-checks view-update view-sums check-sdc-views check-liberty check-lef view-faults

views: $(addprefix $(VIEWS)/,$(TEXT_VIEWS) $(LARGE_VIEWS)) $(VIEWS)/SHA256SUMS
	@echo "views: sources of commit $(VIEW_COMMIT)"
	@changed="$$(git status --porcelain -- $(VIEW_SOURCES) | cut -c4- | tr '\n' ' ')"; \
	    [ -z "$$changed" ] || echo "views: the working tree differs from that commit in $$changed"

$(VIEWS)/$(TOP).gds: $(GDS) flow/stamp_view.py
	@mkdir -p $(@D)
	python3 flow/stamp_view.py $< $@

$(VIEWS)/$(TOP).v: $(ROUTED_DEF) flow/stamp_view.py $(VIEWS)/sources.commit
	@mkdir -p $(@D)
	$(STAMP) --view netlist --generator $(NETLIST_GENERATOR) $(ROUTED_NETLIST) $@

# the router has no adjust_rc, so OpenROAD extracts each corner from the routed DEF
$(VIEWS)/$(TOP)_%.spef: $(ROUTED_DEF) flow/spef.tcl flow/stamp_view.py
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DEF=$(ROUTED_DEF) QT_QPA_PLATFORM=offscreen taskset -c $(ROUTER_CPUS) openroad -no_init \
	    -no_splash -threads 8 -exit flow/spef.tcl > $(PNR)/views_spef_$*.log 2>&1 \
	    || { tail -20 $(PNR)/views_spef_$*.log; exit 1; }
	python3 flow/stamp_view.py $(VIEWS)/raw/$(TOP)_$*.spef $@

$(VIEWS)/$(TOP)_%.sdc: $(ROUTED_DEF) $(VIEWS)/$(TOP)_slow.spef $(VIEWS)/$(TOP)_fast.spef flow/sdc_views.tcl \
    constraints/%.sdc constraints/crossings.sdc $(VIEWS)/sources.commit
	$(call run_router,sdc_views,views_sdc_$*,VIEW_MODE=$* FINAL_DB=$(FINAL_DB) VIEW_COMMIT=$(VIEW_COMMIT))

$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_%.spef $(VIEWS)/$(TOP)_func.sdc flow/views.tcl flow/stamp_view.py \
    $(VIEWS)/sources.commit
	$(call run_router,views,views_lib_$*,VIEW_CORNER=$* FINAL_DB=$(FINAL_DB))
	$(STAMP) --view "timing model, $* corner" --generator flow/views.tcl $(VIEWS)/raw/$(TOP)_$*.lib $@
	$(if $(filter slow,$*),$(STAMP) --view abstract --generator flow/views.tcl $(VIEWS)/raw/$(TOP).lef $(VIEWS)/$(TOP).lef)

$(VIEWS)/$(TOP).lef: $(VIEWS)/$(TOP)_slow.lib

$(VIEWS)/SHA256SUMS: $(addprefix $(VIEWS)/,$(LARGE_VIEWS)) scripts/view_sums.py
	python3 scripts/view_sums.py write $@ $(addprefix $(VIEWS)/,$(LARGE_VIEWS))

# commit-ready copies: text views and the sums of GDS, SPEF and netlist
view-update: views
	@mkdir -p views
	cp $(addprefix $(VIEWS)/,$(TEXT_VIEWS) SHA256SUMS) views/

SUMS_DIR ?= $(VIEWS)

view-sums:
	python3 scripts/view_sums.py check views/SHA256SUMS $(SUMS_DIR)

# checks of the views that make views built, against the routed block
VIEW_CHECKS := $(VIEWS)/checks
CHECK_SESSION = taskset -c $(ROUTER_CPUS) $(ROUTER) -no_init -no_splash -threads 4 -exit

# with both corners loaded the project's constraints pick the same reference registers as the views,
# so every group slack must be equal. One corner at a time, as sign-off times, they may pick another
# register of that corner. The sessions then also time every group with reconvergence credit off, where
# only the two registers' early and late arrivals may differ, and with the credit on a group may differ
# by that and by its measured change in credit. On the release 1.2 layout the credit made the rest of
# the difference: the scan_shift hold check of evt_data[8] at the slow corner shares the pixel clock tree
# down to clkbuf_leaf_17_pix_clk with the view's register and only down to clkbuf_2_0_0_pix_clk with the
# project's, for 134.1 ps of credit against 78.4 ps, so its slack differs by 55.7 ps and 0.4 ps of arrival.
SDC_VIEW_DIR ?= $(VIEWS)

check-sdc-views:
	@mkdir -p $(VIEW_CHECKS)
	@failed=0; \
	for mode in $(VIEW_MODES); do for corner in both slow fast; do \
	    for source in project view; do \
	        sdc=constraints/$$mode.sdc; [ $$source = project ] || sdc=$(SDC_VIEW_DIR)/$(TOP)_$$mode.sdc; \
	        out=$(VIEW_CHECKS)/sdc_$${mode}_$${corner}_$$source; \
	        CHECK_CORNER=$$corner CHECK_SDC=$$sdc CHECK_SPEF=$(VIEWS)/$(TOP)_CORNER.spef CHECK_OUT=$$out.txt \
	        FINAL_DB=$(FINAL_DB) $(CHECK_SESSION) scripts/check_sdc.tcl > $$out.log 2>&1 \
	            || { tail -5 $$out.log; rm -f $$out.txt; }; \
	    done; \
	    scope=--one-corner; [ $$corner != both ] || scope=; \
	    python3 scripts/check_sdc.py --label "$$mode $$corner" $$scope \
	        $(VIEW_CHECKS)/sdc_$${mode}_$${corner}_project.txt $(VIEW_CHECKS)/sdc_$${mode}_$${corner}_view.txt \
	        || failed=$$((failed + 1)); \
	done; done; \
	[ $$failed -eq 0 ]

CHECK_LIB_DIR ?= $(VIEWS)

check-liberty:
	@mkdir -p $(VIEW_CHECKS)
	@failed=0; \
	for corner in slow fast; do \
	    out=$(VIEW_CHECKS)/liberty_$$corner; lib=$(CHECK_LIB_DIR)/$(TOP)_$$corner.lib; \
	    CHECK_CORNER=$$corner CHECK_LIB=$$lib CHECK_SDC=$(VIEWS)/$(TOP)_func.sdc \
	    CHECK_SPEF=$(VIEWS)/$(TOP)_$$corner.spef CHECK_OUT=$$out.txt FINAL_DB=$(FINAL_DB) \
	        $(CHECK_SESSION) scripts/check_liberty.tcl > $$out.log 2>&1 || { tail -5 $$out.log; rm -f $$out.txt; }; \
	    grep -h '^check_liberty: no port' $$out.log; \
	    python3 scripts/check_liberty.py $$lib $$out.txt || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

CHECK_LEF ?= $(VIEWS)/$(TOP).lef

check-lef:
	@mkdir -p $(VIEW_CHECKS)
	@CHECK_LEF=$(CHECK_LEF) CHECK_LIB=$(VIEWS)/$(TOP)_slow.lib CHECK_DEF=$(ROUTED_DEF) \
	    $(CHECK_SESSION) scripts/check_lef.tcl > $(VIEW_CHECKS)/lef.log 2>&1; \
	    status=$$?; grep -E '^check_lef:' $(VIEW_CHECKS)/lef.log || tail -10 $(VIEW_CHECKS)/lef.log; exit $$status

view-checks: view-sums check-sdc-views check-liberty check-lef

# each check must reject a copy of its view with a known fault, for its own reason
VIEW_FAULTS := $(VIEWS)/faults

view-faults:
	@mkdir -p $(VIEW_FAULTS)
	python3 scripts/view_faults.py liberty $(VIEWS)/$(TOP)_slow.lib $(VIEW_FAULTS)/$(TOP)_slow.lib
	python3 scripts/view_faults.py liberty $(VIEWS)/$(TOP)_fast.lib $(VIEW_FAULTS)/$(TOP)_fast.lib
	@mkdir -p $(VIEW_FAULTS)/both_corners $(VIEW_FAULTS)/no_transition
	cp $(VIEWS)/$(TOP)_slow.lib $(VIEW_FAULTS)/both_corners/
	python3 scripts/view_faults.py both-corners $(VIEWS)/$(TOP)_fast.lib $(VIEW_FAULTS)/both_corners/$(TOP)_fast.lib \
	    --slow $(VIEWS)/$(TOP)_slow.lib
	python3 scripts/view_faults.py no-transition $(VIEWS)/$(TOP)_slow.lib $(VIEW_FAULTS)/no_transition/$(TOP)_slow.lib --pin hclk
	cp $(VIEWS)/$(TOP)_fast.lib $(VIEW_FAULTS)/no_transition/
	python3 scripts/view_faults.py lef $(VIEWS)/$(TOP).lef $(VIEW_FAULTS)/$(TOP).lef
	python3 scripts/view_faults.py sdc $(VIEWS)/$(TOP)_func.sdc $(VIEW_FAULTS)/$(TOP)_func.sdc
	cp $(VIEWS)/$(TOP)_scan_shift.sdc $(VIEW_FAULTS)/
	python3 scripts/view_faults.py byte $(VIEWS)/$(TOP).gds $(VIEW_FAULTS)/$(TOP).gds
	ln -f $(VIEWS)/$(TOP)_slow.spef $(VIEWS)/$(TOP)_fast.spef $(VIEWS)/$(TOP).v $(VIEW_FAULTS)/
	@expect_failure() { \
	    log=$(VIEW_FAULTS)/$${4:-$$1}.log; \
	    if $(MAKE) --no-print-directory $$1 $$2 > $$log 2>&1; then \
	        echo "view-faults: $$1 passed its bad input"; return 1; \
	    elif grep -q "$$3" $$log; then \
	        echo "view-faults: $$1 rejects its bad input: $$(grep -m 1 "$$3" $$log)"; \
	    else \
	        echo "view-faults: $$1 failed without '$$3' ($$log)"; return 1; \
	    fi; \
	}; \
	status=0; \
	expect_failure check-liberty CHECK_LIB_DIR=$(VIEW_FAULTS) "evt_ready pix_clk setup_rise" || status=1; \
	expect_failure check-liberty CHECK_LIB_DIR=$(VIEW_FAULTS)/both_corners "pix_clk minimum_period" \
	    both_corners || status=1; \
	expect_failure check-liberty CHECK_LIB_DIR=$(VIEW_FAULTS)/no_transition "hclk has no max_transition" \
	    no_transition || status=1; \
	expect_failure check-lef CHECK_LEF=$(VIEW_FAULTS)/$(TOP).lef "pin evt_ready has shapes" || status=1; \
	expect_failure check-sdc-views SDC_VIEW_DIR=$(VIEW_FAULTS) "func both FAIL" || status=1; \
	expect_failure view-sums SUMS_DIR=$(VIEW_FAULTS) "$(TOP).gds differs" || status=1; \
	exit $$status

# a drop-in replacement keeps the outline, class and every pin of the release it replaces
.PHONY: drop-in-check drop-in-fault

DROP_IN_RELEASE ?= feded92
DROP_IN_LEF := $(VIEWS)/drop_in/$(TOP)_$(DROP_IN_RELEASE).lef

$(DROP_IN_LEF): FORCE
	@mkdir -p $(@D)
	git show $(DROP_IN_RELEASE):views/$(TOP).lef > $@

drop-in-check: $(DROP_IN_LEF)
	python3 scripts/drop_in.py $(CHECK_LEF) $(DROP_IN_LEF)

# the fault moves evt_ready of the reference by one Metal3 track, so that this pin is all that differs
drop-in-fault: $(DROP_IN_LEF)
	@mkdir -p $(VIEW_FAULTS)/drop_in
	python3 scripts/view_faults.py lef $(DROP_IN_LEF) $(VIEW_FAULTS)/drop_in/$(TOP).lef --pin evt_ready --distance 0.42
	@log=$(VIEW_FAULTS)/drop_in.log; message="pin evt_ready port shapes differ"; \
	if $(MAKE) --no-print-directory drop-in-check CHECK_LEF=$(VIEW_FAULTS)/drop_in/$(TOP).lef > $$log 2>&1; then \
	    echo "drop-in-fault: drop-in-check passed its bad input"; exit 1; \
	elif grep -q "$$message" $$log; then \
	    echo "drop-in-fault: drop-in-check rejects its bad input: $$(grep -m 1 "$$message" $$log)"; \
	else \
	    echo "drop-in-fault: drop-in-check failed without '$$message' ($$log)"; exit 1; \
	fi

# the signal pins of the committed plan, which is written for the outline of the last floorplan run in $(PNR)
# and keeps each pin on its edge and in its order along it. The abstract of the views must equal the plan.
.PHONY: pin-plan pin-check

pin-plan:
	@test -f $(PNR)/reports/floorplan.txt || { echo "pin-plan: no floorplan in $(PNR) (make floorplan)"; exit 1; }
	python3 scripts/pin_plan.py $(PNR)/reports/floorplan.txt --order flow/pins.txt --write flow/pins.txt

pin-check:
	python3 scripts/pin_list.py $(CHECK_LEF) --check flow/pins.txt

clock-report: $(ROUTED_DEF)
	$(run_clock_report)

# checks of the placed design
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff-early
	$(foreach grade,$(GRADES),signoff run $(call grade_config,$(grade)) --early $(PLACED_DEF) \
	    --out build/signoff-early-$(grade) &&) true

# each grade's design description is written from design.json and must follow it
.PHONY: grade-design grade-design-check

grade-design:
	$(foreach grade,$(GRADES),python3 scripts/grade_design.py --period $(call grade_period,$(grade)) \
	    --sdc $(call grade_sdc,$(grade)) $(call grade_design,$(grade)) &&) true

grade-design-check:
	@failed=0; \
	$(foreach grade,$(GRADES),python3 scripts/grade_design.py --check --period $(call grade_period,$(grade)) \
	    --sdc $(call grade_sdc,$(grade)) $(call grade_design,$(grade)) || failed=1;) \
	[ $$failed -eq 0 ]

CHECK_DEF ?= $(PLACED_DEF)

floorplan-check: $(CHECK_DEF)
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
SRAM_MODELS := $(addprefix $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_,1P_256x64_c2_bm_bist.v 1P_64x64_c2_bm_bist.v 1P_core_behavioral_bm_bist.v)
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

# test_mode: pix_rst_n reaches the pixel-domain flops with no clock and every SRAM enable stays low.
# The netlist is not a prerequisite, so that a run never starts the layout flow.
TEST_MODE_DIR ?= build/dft/test_mode
TEST_MODE_VIEWS ?= rtl netlist
TEST_MODE_SEED ?= 1

.PHONY: test-mode cases-check mutant-proof

test-mode:
	$(call run_test_mode,$(GATE_NETLIST),$(TEST_MODE_DIR))

# memory test on a netlist: the clean test, and a test with a fault in each memory that must name exactly those.
# GATE_NETLIST given to make wins over the routed netlist, which is not a prerequisite, so that a run never starts
# the layout flow.
MBIST_NETLIST = $(if $(filter command line,$(origin GATE_NETLIST)),$(GATE_NETLIST),$(ROUTED_NETLIST))
MBIST_NETLIST_DIR ?= build/dft/mbist
MBIST_PERIOD ?= $(CLOSING_PERIOD)
MBIST_NETLIST_FAULTS ?= lb:stuck0,cf0:stuck0,cf1:alias,cf2:mask,rl0:row_coupling,rl1:column_coupling,cs:stuck1
MBIST_MODELS := tb/models/sram_1p256_fault.sv tb/models/sram_1p_fault.sv \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: mbist-netlist

mbist-netlist:
	$(call run_mbist_netlist,$(MBIST_NETLIST),$(MBIST_NETLIST_DIR))

# the bench from a random two-state start of the RTL and of a netlist. An RTL flop with an asynchronous reset behind a
# closed clock gate keeps its start value when the pixel reset synchronizer starts low, since the simulator sees no
# falling edge of the synchronized reset, so those RTL failures are expected. The target fails on any netlist failure,
# on an RTL failure that the synchronizer started high does not clear, and where no netlist run started it low.
RANDOM_START_DIR ?= build/random_start
RANDOM_START_SEEDS ?= 1 2 3 4 5 6 7 8
RANDOM_START_RTL_RUNS ?= workload adaptation detector,backpressure saturation mbist
RANDOM_START_NETLIST_RUNS ?= adaptation
RANDOM_START_NETLIST = $(if $(filter command line,$(origin GATE_NETLIST)),$(GATE_NETLIST),$(ROUTED_NETLIST))

.PHONY: random-start

random-start:
	@python3 scripts/random_start.py prepare --netlist $(RANDOM_START_NETLIST) --dir $(RANDOM_START_DIR) \
	    --seeds "$(RANDOM_START_SEEDS)" --rtl-runs "$(RANDOM_START_RTL_RUNS)" \
	    --netlist-runs "$(RANDOM_START_NETLIST_RUNS)"
	$(call run_random_start,$(RANDOM_START_NETLIST),$(RANDOM_START_DIR))
	@python3 scripts/random_start.py judge --dir $(RANDOM_START_DIR)

# every committed case must equal the one the model writes now
CASES_DIR ?= build/cases

cases-check:
	python3 scripts/check_cases.py --out $(CASES_DIR)

# both 32-bit counters from reset across two carries of their lower halves, against a plain count; a mutated
# copy of either unit may stand in for its file
UNIT_RTL_PIXEL_INPUT ?= rtl/pixel_input.sv
UNIT_RTL_EVENT_QUEUE ?= rtl/event_queue.sv
UNIT_COUNTERS_LOG ?= build/units/counters.log

.PHONY: unit-counters

unit-counters:
	$(call run_unit_counters,rtl/clock_gate.sv $(UNIT_RTL_PIXEL_INPUT) $(UNIT_RTL_EVENT_QUEUE) \
	    tb/models/sg13g2_slgcp_1.v tb/units/counter_carry_tb.sv,$(UNIT_COUNTERS_LOG))

# the drop count from just below 2^31 to its stop, through drops of both sizes and snapshots read over AHB, with
# the queue's file taken from UNIT_RTL_EVENT_QUEUE as above
UNIT_DROP_COUNT_LOG ?= build/units/drop_count.log

.PHONY: unit-drop-count

unit-drop-count:
	$(call run_unit_drop_count,rtl/clock_gate.sv rtl/sync_2ff.sv rtl/ahb_regs.sv rtl/config_sync.sv \
	    $(UNIT_RTL_EVENT_QUEUE) tb/models/sg13g2_slgcp_1.v tb/units/drop_count_tb.sv,$(UNIT_DROP_COUNT_LOG))

# every gated register of the register file and the pending set, written lane by lane over AHB, each held up to
# the edge that ends its write's data phase and loaded at it; a mutated copy of the register file may stand in
UNIT_RTL_AHB_REGS ?= rtl/ahb_regs.sv
UNIT_REGISTER_EDGE_LOG ?= build/units/register_edge.log

.PHONY: unit-register-edge

unit-register-edge:
	$(call run_unit_register_edge,rtl/clock_gate.sv rtl/sync_2ff.sv $(UNIT_RTL_AHB_REGS) rtl/config_sync.sv \
	    tb/models/sg13g2_slgcp_1.v tb/units/register_edge_tb.sv,$(UNIT_REGISTER_EDGE_LOG))

# the block and unit tests of the memory schedule compile every file of RTL_DIR, so that a reworked tree can stand in
# for rtl/
RTL_DIR ?= rtl
SCHEDULE_RTL = $(wildcard $(RTL_DIR)/*.sv)
SCHEDULE_MODELS := tb/models/sg13g2_slgcp_1.v $(addprefix $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_,1P_64x64_c2_bm_bist.v \
    1P_256x64_c2_bm_bist.v 1P_core_behavioral_bm_bist.v)

# a frame with a line that ends on an even column: the model's events up to that line, every later window by its
# tags, the counts, and the model again from the frame start that resets the zones
BLOCK_EVENLINE_LOG ?= build/block/evenline.log

.PHONY: block-evenline

block-evenline:
	$(call run_block_evenline,$(SCHEDULE_RTL) $(SCHEDULE_MODELS) tb/block/evenline_tb.sv,$(BLOCK_EVENLINE_LOG))

# memory tests aborted by a low of mbist_start that is over before the element ends, in the entry guard and in two
# elements, each followed by a rise while BUSY is high that starts nothing, then pixels held until the pixel reset
# and whole tests of 9,313 cycles
BLOCK_MBIST_ABORT_LOG ?= build/block/mbist_abort.log

.PHONY: block-mbist-abort

block-mbist-abort:
	$(call run_block_mbist_abort,$(SCHEDULE_RTL) $(SCHEDULE_MODELS) tb/block/mbist_abort_tb.sv,$(BLOCK_MBIST_ABORT_LOG))

# a frame taller than the line tag's range at one pixel a cycle: the event count and digest of every centre line,
# the events around the wrap word by word, the counts and the coefficient store
BLOCK_TALL_LOG ?= build/block/tall.log

.PHONY: block-tall

block-tall:
	$(call run_block_tall,$(SCHEDULE_RTL) $(SCHEDULE_MODELS) tb/block/tall_tb.sv,$(BLOCK_TALL_LOG))

# line_buffer, residual_lines and noise_estimator side by side on one stream with gaps, lines of 511 to 513 pixels,
# pixel resets and memory tests: their outputs against a reference, and at each 1P macro one request per slot edge
# with the word layout; PORT_B runs the outputs alone on units with two-port macros
UNIT_SCHEDULE_DEFINES ?=
UNIT_SCHEDULE_LOG ?= build/units/memory_schedule.log

.PHONY: unit-schedule

unit-schedule:
	$(call run_unit_schedule,$(UNIT_SCHEDULE_DEFINES) $(SCHEDULE_RTL) $(SCHEDULE_MODELS) \
	    tb/units/memory_schedule_tb.sv,$(UNIT_SCHEDULE_LOG))

# the memory test on the 1P 256x64 fault model in four memories, with each bit that the function reads compared:
# one clean test, then one test for each fault kind in every memory; a mutated copy of the 1P collar may stand in
UNIT_RTL_COLLAR_1P ?= rtl/mbist_collar_1p.sv
comma := ,
space := $() $()
UNIT_MBIST_1P256_KINDS := stuck0 stuck1 alias row_coupling column_coupling mask
UNIT_MBIST_1P256_FAULTS ?= $(subst $(space),$(comma),$(foreach memory,lb rl0 rl1 cs,$(join \
    $(addprefix $(memory):,$(UNIT_MBIST_1P256_KINDS)),$(addprefix :,2 3 4 5 6 7))))
UNIT_MBIST_1P256_LOG ?= build/units/mbist_1p256.log

.PHONY: unit-mbist-1p256

unit-mbist-1p256:
	$(call run_unit_mbist_1p256,rtl/clock_gate.sv rtl/sync_2ff.sv rtl/mbist_sequencer.sv $(UNIT_RTL_COLLAR_1P) \
	    rtl/sram_1p_256x64.sv tb/models/sram_1p256_fault.sv $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    tb/models/sg13g2_slgcp_1.v tb/units/mbist_1p256_tb.sv,$(UNIT_MBIST_1P256_FAULTS),$(UNIT_MBIST_1P256_LOG))

# the Booth mutant of the sign-off's draw (triplet[1] & triplet[0] stuck at 0), proved at its module on the sum of the rows,
# all that the predictor reads
MUTANT_PROOF_DIR ?= build/mutant-proof
MUTANT_SOURCE ?= rtl/booth_partial_products.sv
MUTANT_LINE ?= 30
MUTANT_OLD ?= triplet[1] & triplet[0]
MUTANT_NEW ?= 1'b0
MUTANT_COMPARE ?= --param WIDTH=34 --sum rows:7:34
PROOF_THREADS ?= 4

mutant-proof:
	$(call run_mutant_proof,--dir $(MUTANT_PROOF_DIR) --source $(MUTANT_SOURCE) \
	    --module $(basename $(notdir $(MUTANT_SOURCE))) --line $(MUTANT_LINE) --old "$(MUTANT_OLD)" \
	    --new "$(MUTANT_NEW)" $(MUTANT_COMPARE))

# each registered flag of the predictor against the release 1.1 term it replaced, by k-induction from reset.
# Only a finished induction passes, so a counterexample, an undecided induction or a tool error fails.
FLAG_PROOF_DIR ?= build/flag-proof
FLAG_PROOF_SBY := tb/formal/predictor_flags.sby
FLAG_PROOFS := hit_active hit_retiring swap w_fresh

.PHONY: flag-proof

flag-proof:
	@mkdir -p $(FLAG_PROOF_DIR)
	@depth=$$(awk '$$1 == "depth" { print $$2 }' $(FLAG_PROOF_SBY)); \
	failed=0; \
	for flag in $(FLAG_PROOFS); do \
	    log=$(FLAG_PROOF_DIR)/$$flag.log; \
	    start=$$(date +%s.%N); \
	    sby -f -d $(FLAG_PROOF_DIR)/$$flag $(FLAG_PROOF_SBY) $$flag > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	    if [ $$status -eq 0 ] && grep -q 'successful proof by k-induction' $$log; then \
	        echo "flag-proof $$flag: proved, k-induction to depth $$depth steps, $$seconds s"; \
	    else \
	        failed=$$((failed + 1)); \
	        reason=$$(sed -n 's/.*failed assertion .*\.\([a-z_]*\) at .* step \([0-9]*\)$$/\1 fails at step \2/p' $$log \
	            | head -n 1); \
	        if [ -z "$$reason" ] && grep -q 'DONE (UNKNOWN' $$log; then reason="undecided at depth $$depth"; fi; \
	        [ -n "$$reason" ] || reason=$$(grep -o 'DONE (.*)' $$log || echo "sby exit $$status"); \
	        echo "flag-proof $$flag: FAIL, $$reason, $$seconds s ($$log)"; \
	    fi; \
	done; \
	echo "flag-proof: $$(( $(words $(FLAG_PROOFS)) - failed )) proved, $$failed failed"; \
	[ $$failed -eq 0 ]

# sign-off checks that need no layout: mutants since the testbench passed, coverage since the RTL freeze
check:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-check

# each grade's bench runs at its period; coverage and mutants do not depend on it
GRADE_CHECKS := $(GRADES:%=check-%)
.PHONY: $(GRADE_CHECKS)

$(GRADE_CHECKS): check-%:
	signoff run $(call grade_config,$*) --only design,bench --out build/signoff-check-$*

CI_STEPS := check grade-design-check $(GRADE_CHECKS) cases-check unit-counters unit-drop-count unit-register-edge \
    unit-schedule block-evenline block-mbist-abort block-tall unit-mbist-1p256 flag-proof synth floorplan place \
    early floorplan-check equiv

# the whole sign-off of the routed and filled layout under every grade, then the project's own checks of it;
# SIGNOFF_ARGS=--release applies the release bars, with nothing open
SIGNOFF_STEPS := clock-report floorplan-check pin-check drop-in-check scan-sim four-state test-mode mbist-netlist view-checks \
    cases-check unit-counters unit-drop-count unit-register-edge unit-schedule block-evenline block-mbist-abort \
    block-tall unit-mbist-1p256 density mbist-power sram-power-check place-report random-start

signoff: views $(SYNTH_NETLIST)
	@failed=0; \
	nice signoff run $(CONFIG) $(SIGNOFF_ARGS) --out build/signoff/full || { failed=$$((failed + 1)); echo "signoff: sign-off failed"; }; \
	for grade in $(GRADES); do \
	    nice signoff run signoff/$(TOP)_$$grade.toml $(SIGNOFF_ARGS) --out build/signoff/full-$$grade \
	        || { failed=$$((failed + 1)); echo "signoff: sign-off of the $$grade MHz grade failed"; }; \
	done; \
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
	rm -rf build/synth $(PNR) build/eq build/bench build/signoff-check $(GRADES:%=build/signoff-check-%) \
	    build/signoff-early $(GRADES:%=build/signoff-early-%) build/dft

# metal-only ECO: a change file mapped onto free spare gates, in a copy of a routed folder (ECO_START) so that the
# start stays as it is. Release 1.3 was made so from the release 1.2 layout, which has no fill.
ECO_START ?= $(PNR)
ECO_DIR ?= $(PNR)-metal-eco

.PHONY: eco-metal eco-metal-route eco-metal-refusals

# the change starts from the routed layout as it stands, which is never rebuilt for it
eco-metal:
	@test -n "$(ECO_CHANGE)" || { echo "eco-metal: name the change file with ECO_CHANGE"; exit 1; }
	@test -f $(ECO_CHANGE) || { echo "eco-metal: no change file $(ECO_CHANGE)"; exit 1; }
	@test -f $(ECO_START)/11_final.odb -a -f $(ECO_START)/final.def \
	    || { echo "eco-metal: no routed layout (11_final.odb, final.def) in $(ECO_START)"; exit 1; }
	@test "$(abspath $(ECO_DIR))" != "$(abspath $(ECO_START))" || { echo "eco-metal: ECO_DIR must differ from ECO_START"; exit 1; }
	@test "$(abspath $(ECO_DIR))" != "$(abspath $(PNR))" || { echo "eco-metal: ECO_DIR must differ from PNR"; exit 1; }
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)/reports
	cp $(ECO_START)/11_final.odb $(ECO_DIR)/start.odb
	cp $(ECO_START)/final.def $(ECO_DIR)/start.def
	$(MAKE) --no-print-directory eco-metal-route PNR=$(ECO_DIR) ECO_CHANGE=$(abspath $(ECO_CHANGE))

# only for a folder that eco-metal has prepared, since the script reads its start.odb
eco-metal-route:
	$(call run_router,eco_metal,eco_metal,ECO_CHANGE=$(ECO_CHANGE))
	klayout -zz -r flow/stream.py -rd def_file=$(PNR)/final.def -rd gds_file=$(PNR)/final.gds > $(PNR)/stream.log 2>&1 \
	    || { tail -20 $(PNR)/stream.log; exit 1; }
	@tail -n 1 $(PNR)/stream.log

# the script must refuse each bad change file for its own reason, before any edit, and write no layout
ECO_REFUSAL_DIR ?= build/eco-refusals

eco-metal-refusals:
	@mkdir -p $(ECO_REFUSAL_DIR)
	@expect_refusal() { \
	    log=$(ECO_REFUSAL_DIR)/$$1.log; dir=$(ECO_REFUSAL_DIR)/$$1; \
	    if $(MAKE) --no-print-directory eco-metal ECO_START=$(ECO_START) ECO_DIR=$$dir \
	        ECO_CHANGE=tests/eco/$$1.change > $$log 2>&1; then \
	        echo "eco-metal-refusals: $$1.change passed"; return 1; \
	    elif ! grep -q "$$2" $$dir/eco_metal.log; then \
	        echo "eco-metal-refusals: $$1.change failed without '$$2' ($$log, $$dir/eco_metal.log)"; return 1; \
	    elif grep -q "no edit has been made yet" $$dir/eco_metal.log || [ -e $$dir/final.def ]; then \
	        echo "eco-metal-refusals: $$1.change was refused only after the edits began ($$dir/eco_metal.log)"; return 1; \
	    else \
	        echo "eco-metal-refusals: $$1.change refused: $$(grep -m 1 -o "eco_metal: .*" $$dir/eco_metal.log)"; \
	    fi; \
	}; \
	status=0; \
	expect_refusal scan_load "refused: .*/SCD is the scan data pin (SCD) of scan flop" || status=1; \
	expect_refusal unreadable "cannot read 'spare drop0_step nor2 beside _35497_/B'" || status=1; \
	exit $$status

# layers whose flattened geometry differs between the base GDS and the ECO's, where only metal and via
# layers may differ
MASK_BASE ?=
MASK_ECO ?= $(GDS)
MASK_DIFF_DIR ?= build/mask-diff
MASK_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

.PHONY: mask-diff mask-diff-fault

# no prerequisite on either GDS, which would start the layout flow
mask-diff:
	@mkdir -p $(MASK_DIFF_DIR)
	python3 scripts/compare_masks.py --layers $(MASK_LAYERS) --out $(MASK_DIFF_DIR)/layers.txt $(MASK_BASE) $(MASK_ECO)

# the comparison must reject a copy of the base with one spare moved by two sites, and a truncated copy
MASK_FAULTS := $(MASK_DIFF_DIR)/faults
MASK_MOVED ?= spare_13_inv0

mask-diff-fault:
	@test -f $(MASK_BASE) || { echo "mask-diff-fault: no base GDS $(MASK_BASE)"; exit 1; }
	@mkdir -p $(MASK_FAULTS)
	python3 tests/eco/move_instance.py $(MASK_BASE) $(MASK_FAULTS)/moved.gds $(MASK_MOVED) --shift 0.96
	head -c 1000000 $(MASK_BASE) > $(MASK_FAULTS)/truncated.gds
	@expect_failure() { \
	    log=$(MASK_FAULTS)/$$1.log; \
	    if $(MAKE) --no-print-directory mask-diff MASK_ECO=$(MASK_FAULTS)/$$1.gds MASK_DIFF_DIR=$(MASK_FAULTS)/$$1 \
	        > $$log 2>&1; then \
	        echo "mask-diff-fault: mask-diff passed the $$1 copy"; return 1; \
	    elif grep -q "$$2" $$log; then \
	        echo "mask-diff-fault: mask-diff rejects the $$1 copy: $$(grep -m 1 "$$2" $$log)"; \
	    else \
	        echo "mask-diff-fault: mask-diff failed on the $$1 copy without '$$2' ($$log)"; return 1; \
	    fi; \
	}; \
	status=0; \
	expect_failure moved "FAIL, base layers differ: Activ.drawing" || status=1; \
	expect_failure truncated "FAIL, cannot read $(MASK_FAULTS)/truncated.gds" || status=1; \
	exit $$status

# worst setup (slow corner) and hold (fast corner) slack in mode func through named nets of a routed DEF, at each
# grade, as the sign-off's slack check times it; one OpenROAD session a grade and corner. The files are not
# prerequisites, so that a run never starts the layout flow: give the SPEF of each corner extracted from that DEF
# (make $(VIEWS)/$(TOP)_slow.spef, or the sign-off's parasitics). CONE_BEFORE names the folder of an earlier run
# to compare with.
CONE_DEF ?= $(ROUTED_DEF)
CONE_SPEF_SLOW ?= $(VIEWS)/$(TOP)_slow.spef
CONE_SPEF_FAST ?= $(VIEWS)/$(TOP)_fast.spef
CONE_DIR ?= $(PNR)/cone-slack
CONE_BEFORE ?=
CONE_NETS ?= u_event_queue.recent_drops[0] u_event_queue.recent_drops[1] u_event_queue.drop_count[31] \
    u_ahb_regs.sel_id hrdata[0] hrdata[1]
CONE_GRADES := 120:constraints/func.sdc $(foreach grade,$(GRADES),$(grade):$(call grade_sdc,$(grade)))

.PHONY: cone-slack

cone-slack:
	@mkdir -p $(CONE_DIR)
	@rm -f $(CONE_DIR)/*.tsv
	@for grade in $(CONE_GRADES); do for corner in slow fast; do \
	    spef=$(CONE_SPEF_SLOW); [ $$corner = slow ] || spef=$(CONE_SPEF_FAST); \
	    stem=$(CONE_DIR)/$${grade%%:*}_$$corner; \
	    ( CONE_DEF=$(CONE_DEF) CONE_SPEF=$$spef CONE_SDC=$${grade#*:} CONE_CORNER=$$corner CONE_NETS='$(CONE_NETS)' \
	      CONE_OUT=$$stem.tsv taskset -c $(ROUTER_CPUS) openroad -no_init -no_splash -threads 1 \
	      -exit scripts/cone_slack.tcl > $$stem.log 2>&1 \
	      || { echo "cone-slack: FAIL at grade $${grade%%:*}, $$corner corner ($$stem.log):"; \
	           grep -h 'cone_slack:\|^Error\|ERROR' $$stem.log | tail -3; } ) & \
	done; done; wait
	@python3 scripts/cone_table.py $(CONE_DIR) $(CONE_NETS) $(if $(CONE_BEFORE),--before $(CONE_BEFORE)) \
	    > $(CONE_DIR)/table.txt; status=$$?; cat $(CONE_DIR)/table.txt; exit $$status

# power feed and fill trials, each on copies of the routed layout in a folder of its own
IR_DIR ?= build/pnr-power-ir
IR_POWER_REPORT ?= build/signoff/full/power/instances.tsv
IR_LIMIT_MV ?= 10.8
IR_CASES ?= 4 2 1 ends south along
IR_NAME ?= reindeer_det
IR_POWER_MW ?= $$(awk -F, -v name=$(IR_NAME) '$$1 == name && $$2 == "power_mw" { print $$3 }' runs/signoff.csv)

.PHONY: ir-feed

# static drop with sources at the chip's TopMetal2 feeds, at the workload power of the last whole sign-off
# the first case is the feed plan, which fails over the block's share
ir-feed:
	@test -f $(ROUTED_DEF) || { echo "ir-feed: no routed layout in $(PNR)"; exit 1; }
	@test -f $(IR_POWER_REPORT) || { echo "ir-feed: no power report $(IR_POWER_REPORT)"; exit 1; }
	@mkdir -p $(IR_DIR)
	@rm -f $(IR_DIR)/ir_feed.txt
	cp $(ROUTED_DEF) $(IR_DIR)/final.def
	cp $(IR_POWER_REPORT) $(IR_DIR)/instances.tsv
	@IR_POWER_MW=$(IR_POWER_MW) IR_LIMIT_MV=$(IR_LIMIT_MV) \
	IR_CASES="$(IR_CASES)" PNR_DIR=$(IR_DIR) taskset -c $(ROUTER_CPUS) $(ROUTER) -no_init -no_splash -threads 4 \
	    -exit scripts/ir_feed.tcl > $(IR_DIR)/ir_feed.log 2>&1; \
	    status=$$?; cat $(IR_DIR)/ir_feed.txt 2>/dev/null || tail -20 $(IR_DIR)/ir_feed.log; exit $$status

# static drop with the chip's feed plan during a memory test, at the power that the sign-off measured over
# the test with the memory-test configuration of each grade (signoff/reindeer_det_mbist_120.toml,
# reindeer_det_mbist.toml at 150 MHz, reindeer_det_mbist_160.toml) on the same layout
TEST_POWER_DIR ?= build/test-power
TEST_POWER_SIGNOFF ?= build/signoff-mbist
MBIST_POWER_RUNS := 120:signoff/$(TOP)_mbist_120.toml:build/signoff-mbist-120:build/test-power-120 \
    150:signoff/$(TOP)_mbist.toml:build/signoff-mbist:build/test-power \
    160:signoff/$(TOP)_mbist_160.toml:build/signoff-mbist-160:build/test-power-160

.PHONY: test-power mbist-power

# the sign-off's power and drop over the memory test of the bench at each grade, then the drop with the feed
# plan at that power
mbist-power:
	@failed=0; \
	for run in $(MBIST_POWER_RUNS); do \
	    set -- $$(echo $$run | tr ':' ' '); \
	    signoff run $$2 --only power,ir --out $$3 \
	        && $(MAKE) --no-print-directory test-power TEST_POWER_SIGNOFF=$$3 TEST_POWER_DIR=$$4 \
	        || { failed=1; echo "mbist-power: FAIL at $$1 MHz"; }; \
	done; \
	[ $$failed -eq 0 ]

test-power:
	@test -f $(ROUTED_DEF) || { echo "test-power: no routed layout in $(PNR)"; exit 1; }
	@test -f $(TEST_POWER_SIGNOFF)/report.json || { echo "test-power: no sign-off run in $(TEST_POWER_SIGNOFF)"; exit 1; }
	@grep -q "$$(sha256sum < $(ROUTED_DEF) | cut -d ' ' -f 1)" $(TEST_POWER_SIGNOFF)/report.json \
	    || { echo "test-power: the sign-off run in $(TEST_POWER_SIGNOFF) judged another layout than $(ROUTED_DEF)"; exit 1; }
	$(MAKE) --no-print-directory ir-feed IR_DIR=$(TEST_POWER_DIR) IR_POWER_REPORT=$(TEST_POWER_SIGNOFF)/power/instances.tsv \
	    IR_POWER_MW=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	    $(TEST_POWER_SIGNOFF)/report.json)

# a sign-off run's power split by group, unit, register bank, clock class and clock tree level, in the sign-off's
# reading and in the router's on the same inputs
SIGNOFF_POWER ?= build/signoff/full
POWER_DIR ?= build/power/$(notdir $(SIGNOFF_POWER))
POWER_LAYOUT ?= $(PNR)/11_final.odb

.PHONY: power-split power-router load-rates

power-split:
	python3 scripts/power_split.py $(SIGNOFF_POWER) --out $(POWER_DIR)/signoff --label "sign-off"

power-router:
	$(call run_power_router,$(POWER_LAYOUT),$(SIGNOFF_POWER),$(POWER_DIR)/router/instances.tsv)
	python3 scripts/power_split.py $(SIGNOFF_POWER) --power $(POWER_DIR)/router/instances.tsv --out $(POWER_DIR)/router \
	    --label "router"

# cycles in which each register bank loads, in a testbench run at PIXEL_PERIOD
LOAD_RATE_DIR ?= build/load-rates
LOAD_RATE_TEST ?= workload

load-rates:
	$(call run_load_rates,$(LOAD_RATE_DIR)/$(LOAD_RATE_TEST)-$(PIXEL_PERIOD).log,$(LOAD_RATE_TEST))

# SRAM power of the workload at every grade, from the enable states counted at each macro clock edge and the typical
# Liberty, beside the power check of each grade's whole sign-off (build/signoff/full, full-150, full-160). Release
# 1.5's column of release 2.0's account, which read a sign-off of 1.5 that no target builds, is given by run 046.
SRAM_POWER_DIR ?= build/sram-power
SRAM_WORKLOAD := workload
SRAM_SIGNOFF ?= build/signoff/full
power_goal = $(shell python3 -c 'import tomllib; print(next(goal["max"] for goal in tomllib.load(open("$(1)", "rb"))["goal"] if goal["figure"] == "power_mw"))')
SRAM_LIBERTY := $(foreach cell,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
    RM_IHPSG13_1P_64x64_c2_bm_bist,$(KIT)/sg13g2_sram/lib/$(cell)_typ_1p20V_25C.lib)
SRAM_PERIODS := $(PIXEL_PERIOD) $(foreach grade,$(GRADES),$(call grade_period,$(grade)))
SRAM_RUNS := --run 2.0 "120 MHz" $(SRAM_POWER_DIR)/2.0-$(PIXEL_PERIOD).log $(SRAM_SIGNOFF) \
    $(foreach grade,$(GRADES),--run 2.0 "$(grade) MHz" $(SRAM_POWER_DIR)/2.0-$(call grade_period,$(grade)).log \
    $(SRAM_SIGNOFF)-$(grade))

.PHONY: sram-power-account sram-power-check

# the account alone, and the same against each whole sign-off's power goal, where the power check's reading of the
# 1P clock pins stands corrected
SRAM_LOGS := $(SRAM_PERIODS:%=$(SRAM_POWER_DIR)/2.0-%.log)

$(SRAM_LOGS): $(SRAM_POWER_DIR)/2.0-%.log: FORCE
	$(call run_sram_access,.,,$*,$@)

sram-power-account sram-power-check: $(SRAM_LOGS)
	python3 scripts/sram_power_account.py --liberty $(SRAM_LIBERTY) --out $(SRAM_POWER_DIR)/$(@:sram-power-%=%).txt \
	    $(SRAM_RUNS) $(if $(filter sram-power-check,$@),--goal "120 MHz" $(call power_goal,$(CONFIG)) \
	    $(foreach grade,$(GRADES),--goal "$(grade) MHz" $(call power_goal,$(call grade_config,$(grade)))))

# fill of a copy of the routed GDS by the kit's own generator, its density rules and DRC, and the timing
# of the routed block with every wire capacitance raised by the largest share that the fill adds
FILL_DIR ?= build/fill
FILL_TIMING_DIR ?= build/fill-timing
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_FILLER := $(KIT_KLAYOUT)/tech/scripts/filler.py
KIT_DRC := $(KIT_KLAYOUT)/tech/drc/run_drc.py

.PHONY: fill-trial fill-gds fill-density fill-drc fill-timing

fill-trial:
	@failed=0; \
	for step in fill-gds fill-density fill-drc fill-timing; do \
	    if ! $(MAKE) --no-print-directory $$step; then failed=$$((failed + 1)); echo "fill-trial: $$step failed"; fi; \
	done; \
	echo "fill-trial: $$failed steps failed"; \
	[ $$failed -eq 0 ]

fill-gds:
	@test -f $(GDS) || { echo "fill-gds: no routed GDS in $(PNR)"; exit 1; }
	rm -rf $(FILL_DIR)
	mkdir -p $(FILL_DIR)
	cp $(GDS) $(FILL_DIR)/unfilled.gds
	python3 scripts/fill_ring.py add $(FILL_DIR)/unfilled.gds $(FILL_DIR)/marked.gds
	@start=$$(date +%s); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) taskset -c $(ROUTER_CPUS) klayout -n sg13g2 -zz -r $(KIT_FILLER) \
	    -rd output_file=$(abspath $(FILL_DIR))/filled_marked.gds $(abspath $(FILL_DIR))/marked.gds \
	    > $(FILL_DIR)/filler.log 2>&1 || { tail -20 $(FILL_DIR)/filler.log; exit 1; }; \
	echo "fill-gds: fill generator took $$(( $$(date +%s) - start )) s"
	python3 scripts/fill_ring.py remove $(FILL_DIR)/filled_marked.gds $(FILL_DIR)/filled.gds

# the kit's script exits 1 whenever it finds a marker, so the reports are judged instead of its status
fill-density:
	@for copy in unfilled filled; do \
	    test -f $(FILL_DIR)/$$copy.gds || { echo "fill-density: no $(FILL_DIR)/$$copy.gds"; exit 1; }; \
	    rm -rf $(FILL_DIR)/density-$$copy; mkdir -p $(FILL_DIR)/density-$$copy; \
	    start=$$(date +%s); \
	    taskset -c $(ROUTER_CPUS) python3 $(KIT_DRC) --path=$(abspath $(FILL_DIR))/$$copy.gds --topcell=$(TOP) \
	        --run_dir=$(abspath $(FILL_DIR))/density-$$copy --density_only --density_thr=4 \
	        > $(FILL_DIR)/density-$$copy.log 2>&1; \
	    echo "fill-density: $$copy copy took $$(( $$(date +%s) - start )) s"; \
	done
	python3 scripts/fill_report.py density $(FILL_DIR)/density-unfilled $(FILL_DIR)/density-filled \
	    --share $(FILL_DIR)/share.txt

# markers that the unfilled copy has already are the layout's own, so only markers the fill adds fail
fill-drc:
	@for copy in unfilled filled; do \
	    test -f $(FILL_DIR)/$$copy.gds || { echo "fill-drc: no $(FILL_DIR)/$$copy.gds"; exit 1; }; \
	    rm -rf $(FILL_DIR)/drc-$$copy; mkdir -p $(FILL_DIR)/drc-$$copy; \
	    start=$$(date +%s); \
	    taskset -c $(ROUTER_CPUS) python3 $(KIT_DRC) --path=$(abspath $(FILL_DIR))/$$copy.gds --topcell=$(TOP) \
	        --run_dir=$(abspath $(FILL_DIR))/drc-$$copy --mp=4 --no_density > $(FILL_DIR)/drc-$$copy.log 2>&1; \
	    echo "fill-drc: $$copy copy took $$(( $$(date +%s) - start )) s"; \
	done
	python3 scripts/fill_report.py drc $(FILL_DIR)/drc-filled --baseline $(FILL_DIR)/drc-unfilled

# OpenROAD extracts each case, since the router has no adjust_rc
fill-timing:
	@test -f $(ROUTED_DEF) || { echo "fill-timing: no routed layout in $(PNR)"; exit 1; }
	@test -f $(FILL_DIR)/share.txt || { echo "fill-timing: no fill share, run fill-density first"; exit 1; }
	@mkdir -p $(FILL_TIMING_DIR)
	@rm -f $(FILL_TIMING_DIR)/*.txt
	cp $(ROUTED_DEF) $(FILL_TIMING_DIR)/final.def
	@for corner in slow fast; do \
	    for case in base fill; do \
	        share=0; [ $$case = base ] || share=$$(cat $(FILL_DIR)/share.txt); \
	        stem=$(FILL_TIMING_DIR)/$${corner}_$$case; \
	        FILL_CORNER=$$corner FILL_SHARE=$$share FILL_SPEF=$$stem.spef PNR_DIR=$(FILL_TIMING_DIR) \
	        QT_QPA_PLATFORM=offscreen taskset -c $(ROUTER_CPUS) openroad -no_init -no_splash -threads 4 \
	            -exit scripts/fill_spef.tcl > $$stem.spef.log 2>&1 || { tail -10 $$stem.spef.log; exit 1; }; \
	        FILL_CORNER=$$corner FILL_SPEF=$$stem.spef FILL_OUT=$$stem.txt PNR_DIR=$(FILL_TIMING_DIR) \
	        taskset -c $(ROUTER_CPUS) $(ROUTER) -no_init -no_splash -threads 4 -exit scripts/fill_timing.tcl \
	            > $$stem.log 2>&1 || { tail -10 $$stem.log; exit 1; }; \
	    done; \
	done
	python3 scripts/fill_report.py timing $(FILL_TIMING_DIR)/*_base.txt $(FILL_TIMING_DIR)/*_fill.txt

# the kit's generator with an own fill in place of its Metal1 to Metal5 fill, on a copy of the routed GDS,
# with the density rules, DRC and timing bound
FILL_FINAL_DIR ?= build/fill-final

# the extra rules take about 80 minutes on one core, so they are left out unless FILL_FINAL_DRC_ARGS is cleared
FILL_FINAL_DRC_ARGS ?= --disable_extra_rules

.PHONY: fill-final fill-final-gds fill-final-density fill-final-drc fill-final-timing

fill-final:
	@failed=0; \
	for step in fill-final-gds fill-final-density fill-final-drc fill-final-timing; do \
	    if ! $(MAKE) --no-print-directory $$step; then failed=$$((failed + 1)); echo "fill-final: $$step failed"; fi; \
	done; \
	echo "fill-final: $$failed steps failed"; \
	[ $$failed -eq 0 ]

# no prerequisite on the GDS, which would start the layout flow in $(PNR)
$(FILL_FINAL_DIR)/kit_marked.gds:
	@test -f $(GDS) || { echo "fill-final: no routed GDS in $(PNR)"; exit 1; }
	rm -rf $(FILL_FINAL_DIR)
	mkdir -p $(FILL_FINAL_DIR)
	cp $(GDS) $(FILL_FINAL_DIR)/unfilled.gds
	python3 scripts/fill_ring.py add $(FILL_FINAL_DIR)/unfilled.gds $(FILL_FINAL_DIR)/marked.gds
	@start=$$(date +%s); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) taskset -c $(ROUTER_CPUS) klayout -n sg13g2 -zz -r $(KIT_FILLER) \
	    -rd output_file=$(abspath $@) $(abspath $(FILL_FINAL_DIR))/marked.gds \
	    > $(FILL_FINAL_DIR)/filler.log 2>&1 || { rm -f $@; tail -20 $(FILL_FINAL_DIR)/filler.log; exit 1; }; \
	echo "fill-final: fill generator took $$(( $$(date +%s) - start )) s"

fill-final-gds: $(FILL_FINAL_DIR)/kit_marked.gds
	@cmp -s $(GDS) $(FILL_FINAL_DIR)/unfilled.gds || { echo "fill-final-gds: $(GDS) changed, remove $(FILL_FINAL_DIR)"; exit 1; }
	python3 scripts/fill_ring.py remove $< $(FILL_FINAL_DIR)/kit.gds
	@start=$$(date +%s); \
	taskset -c $(ROUTER_CPUS) python3 scripts/fill_metal.py $(FILL_FINAL_DIR)/kit.gds $(FILL_FINAL_DIR)/filled.gds \
	    --replace --threads 8 > $(FILL_FINAL_DIR)/fill_metal.log 2>&1; \
	status=$$?; cat $(FILL_FINAL_DIR)/fill_metal.log; \
	echo "fill-final: metal fill took $$(( $$(date +%s) - start )) s"; exit $$status

# the generator alone is expected to miss M1.j to M5.j, so its table is shown and not judged
fill-final-density:
	@for copy in unfilled kit filled; do \
	    test -f $(FILL_FINAL_DIR)/$$copy.gds || { echo "fill-final-density: no $(FILL_FINAL_DIR)/$$copy.gds"; exit 1; }; \
	done
	@for copy in unfilled kit filled; do \
	    ( rm -rf $(FILL_FINAL_DIR)/density-$$copy; mkdir -p $(FILL_FINAL_DIR)/density-$$copy; \
	      start=$$(date +%s); \
	      taskset -c $(ROUTER_CPUS) python3 $(KIT_DRC) --path=$(abspath $(FILL_FINAL_DIR))/$$copy.gds --topcell=$(TOP) \
	          --run_dir=$(abspath $(FILL_FINAL_DIR))/density-$$copy --density_only --density_thr=4 \
	          > $(FILL_FINAL_DIR)/density-$$copy.log 2>&1; \
	      echo "fill-final-density: $$copy copy took $$(( $$(date +%s) - start )) s" ) & \
	done; \
	wait
	-python3 scripts/fill_report.py density $(FILL_FINAL_DIR)/density-unfilled $(FILL_FINAL_DIR)/density-kit
	python3 scripts/fill_report.py density $(FILL_FINAL_DIR)/density-unfilled $(FILL_FINAL_DIR)/density-filled \
	    --share $(FILL_FINAL_DIR)/share.txt

# both copies run side by side, the filled one on more cores
fill-final-drc:
	@for copy in unfilled filled; do \
	    test -f $(FILL_FINAL_DIR)/$$copy.gds || { echo "fill-final-drc: no $(FILL_FINAL_DIR)/$$copy.gds"; exit 1; }; \
	done
	@for run in unfilled:4 filled:8; do \
	    copy=$${run%:*}; parts=$${run#*:}; \
	    ( rm -rf $(FILL_FINAL_DIR)/drc-$$copy; mkdir -p $(FILL_FINAL_DIR)/drc-$$copy; \
	      start=$$(date +%s); \
	      taskset -c $(ROUTER_CPUS) python3 $(KIT_DRC) --path=$(abspath $(FILL_FINAL_DIR))/$$copy.gds --topcell=$(TOP) \
	          --run_dir=$(abspath $(FILL_FINAL_DIR))/drc-$$copy --mp=$$parts --no_density $(FILL_FINAL_DRC_ARGS) \
	          > $(FILL_FINAL_DIR)/drc-$$copy.log 2>&1; \
	      echo "fill-final-drc: $$copy copy took $$(( $$(date +%s) - start )) s" ) & \
	done; \
	wait
	python3 scripts/fill_report.py drc $(FILL_FINAL_DIR)/drc-filled --baseline $(FILL_FINAL_DIR)/drc-unfilled

fill-final-timing:
	$(MAKE) --no-print-directory fill-timing FILL_DIR=$(FILL_FINAL_DIR) FILL_TIMING_DIR=$(FILL_FINAL_DIR)-timing

# the same routed and filled layout extracted as the sign-off extracts it: without its fill, with the fill as the
# database's fill objects, and with the fill as special wiring on every layer and on each layer alone. The release
# carries its fill as special wiring, so that form must be seen.
FILL_EXTRACTION_DEF ?= $(PNR)/10_fill.def
FILL_EXTRACTION_DIR ?= $(PNR)/fill-extraction
FILL_EXTRACTION_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
FILL_EXTRACTION_CASES := none:none objects:objects wires:wires $(FILL_EXTRACTION_LAYERS:%=wires:%)

.PHONY: fill-extraction

fill-extraction:
	@test -f $(FILL_EXTRACTION_DEF) || { echo "fill-extraction: no filled DEF $(FILL_EXTRACTION_DEF)"; exit 1; }
	@mkdir -p $(FILL_EXTRACTION_DIR)
	@rm -f $(FILL_EXTRACTION_DIR)/*.spef
	@start=$$(date +%s); \
	for case in $(FILL_EXTRACTION_CASES); do \
	    form=$${case%%:*}; layer=$${case#*:}; [ $$layer != $$form ] || layer=; \
	    stem=$(FILL_EXTRACTION_DIR)/$${form}$${layer:+_$$layer}; \
	    ( FILL_DEF=$(FILL_EXTRACTION_DEF) FILL_FORM=$$form FILL_LAYER=$$layer FILL_SPEF=$$stem.spef \
	      taskset -c $(ROUTER_CPUS) openroad -no_init -no_splash -threads 1 -exit scripts/fill_extraction.tcl \
	      > $$stem.log 2>&1 || { echo "fill-extraction: FAIL, $$stem.log"; tail -3 $$stem.log; rm -f $$stem.spef; } ) & \
	done; \
	wait; \
	echo "fill-extraction: $(words $(FILL_EXTRACTION_CASES)) extractions in $$(( $$(date +%s) - start )) s"
	python3 scripts/fill_extraction.py $(FILL_EXTRACTION_DIR)/none.spef \
	    objects=$(FILL_EXTRACTION_DIR)/objects.spef wires=$(FILL_EXTRACTION_DIR)/wires.spef \
	    $(foreach layer,$(FILL_EXTRACTION_LAYERS),$(layer)=$(FILL_EXTRACTION_DIR)/wires_$(layer).spef) \
	    --expect wires=seen > $(FILL_EXTRACTION_DIR)/table.txt; status=$$?; cat $(FILL_EXTRACTION_DIR)/table.txt; exit $$status

# the sign-off's slack of the routed layout with its fill left out, at both grades, against the whole sign-off
# of the same layout with the fill in (build/signoff/full and full-150)
NOFILL_DIR ?= $(PNR)-nofill

.PHONY: fill-cost

fill-cost:
	@test -f $(ROUTED_DEF) -a -f $(GDS) || { echo "fill-cost: no routed layout in $(PNR)"; exit 1; }
	@mkdir -p $(NOFILL_DIR)
	STRIP_DEF=$(ROUTED_DEF) STRIP_OUT=$(NOFILL_DIR)/final.def taskset -c $(ROUTER_CPUS) openroad -no_init -no_splash \
	    -threads 1 -exit scripts/strip_fill.tcl > $(NOFILL_DIR)/strip.log 2>&1 || { tail -5 $(NOFILL_DIR)/strip.log; exit 1; }
	@grep '^strip_fill:' $(NOFILL_DIR)/strip.log
	cp $(GDS) $(NOFILL_DIR)/final.gds
	signoff run $(CONFIG) -D pnr=$(NOFILL_DIR) --only slack --out build/signoff-nofill
	$(foreach grade,$(GRADES),signoff run $(call grade_config,$(grade)) -D pnr=$(NOFILL_DIR) --only slack \
	    --out build/signoff-nofill-$(grade) &&) true
	python3 scripts/fill_cost.py build/signoff/full build/signoff-nofill \
	    $(foreach grade,$(GRADES),build/signoff/full-$(grade) build/signoff-nofill-$(grade))

# own Activ fill of the routed GDS, outside every instance outline
ACTIV_FILL_INPUT ?= $(STREAMED_GDS)
ACTIV_FILL_DIR ?= build/activ-fill
ACTIV_FILLED := $(ACTIV_FILL_DIR)/filled.gds
FILL_THREADS ?= 4

.PHONY: activ-fill activ-fill-drc density

# no prerequisite on the input, which would start the layout flow in $(PNR)
activ-fill:
	@test -f $(ACTIV_FILL_INPUT) || { echo "activ-fill: no $(ACTIV_FILL_INPUT)"; exit 1; }
	mkdir -p $(ACTIV_FILL_DIR)
	@start=$$(date +%s); \
	taskset -c $(ROUTER_CPUS) klayout -zz -r scripts/fill_activ.py -rd input_gds=$(ACTIV_FILL_INPUT) \
	    -rd output_gds=$(ACTIV_FILLED) -rd threads=$(FILL_THREADS) > $(ACTIV_FILL_DIR)/fill_activ.log 2>&1; \
	status=$$?; cat $(ACTIV_FILL_DIR)/fill_activ.log; \
	echo "activ-fill: took $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && test -f $(ACTIV_FILLED) || { rm -f $(ACTIV_FILLED); exit 1; }

# The main deck's Activ:filler table runs on the whole filled GDS. The extra deck runs on a copy
# that holds only the layers its Activ:filler rules read (AFil.a, AFil.a1, AFil.b, AFil.i, GFil.j),
# since on the whole GDS it takes over an hour.
ACTIV_RULE_LAYERS := 1/22 5/22 26/0 46/21

activ-fill-drc:
	@test -f $(ACTIV_FILLED) || { echo "activ-fill-drc: no $(ACTIV_FILLED)"; exit 1; }
	rm -rf $(ACTIV_FILL_DIR)/drc-table $(ACTIV_FILL_DIR)/drc-extra
	mkdir -p $(ACTIV_FILL_DIR)/drc-table $(ACTIV_FILL_DIR)/drc-extra
	python3 scripts/keep_layers.py $(ACTIV_FILLED) $(ACTIV_FILL_DIR)/fill_layers.gds $(ACTIV_RULE_LAYERS)
	@start=$$(date +%s); \
	taskset -c $(ROUTER_CPUS) python3 $(KIT_DRC) --path=$(abspath $(ACTIV_FILLED)) --topcell=$(TOP) \
	    --run_dir=$(abspath $(ACTIV_FILL_DIR))/drc-table --table=activfiller --density_thr=$(FILL_THREADS) \
	    > $(ACTIV_FILL_DIR)/drc-table.log 2>&1; \
	echo "activ-fill-drc: Activ:filler table took $$(( $$(date +%s) - start )) s"; \
	start=$$(date +%s); \
	taskset -c $(ROUTER_CPUS) python3 $(KIT_DRC) --path=$(abspath $(ACTIV_FILL_DIR))/fill_layers.gds --topcell=$(TOP) \
	    --run_dir=$(abspath $(ACTIV_FILL_DIR))/drc-extra --no_density --mp=$(FILL_THREADS) --density_thr=1 \
	    > $(ACTIV_FILL_DIR)/drc-extra.log 2>&1; \
	echo "activ-fill-drc: whole deck on the fill layers took $$(( $$(date +%s) - start )) s"
	@grep -qs "maximum ruleSet completed" $(ACTIV_FILL_DIR)/drc-extra/*_sg13g2_maximal.log \
	    && grep -qs "<name>'\?AFil.b'\?</name>" $(ACTIV_FILL_DIR)/drc-extra/*.lyrdb \
	    || { echo "activ-fill-drc: the extra deck did not finish"; exit 1; }
	@failed=0; \
	for run in drc-table drc-extra; do \
	    python3 scripts/fill_report.py drc $(ACTIV_FILL_DIR)/$$run || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# The kit's filler rules on the metal fill (x/22). MFil.c, MFil.a2, TM1Fil.c and TM1Fil.a1 are main-deck tables and
# run on the whole GDS. M1Fil to M5Fil a1, b and d and TM1Fil a, b and d are extra rules, which read only the filler
# layers and TRANS, so the whole deck runs on a copy with those layers alone.
FILL_RULES_GDS ?= $(FILLER_GDS)
FILL_RULES_DIR ?= build/fill-rules
FILL_RULE_LAYERS := 8/22 10/22 30/22 50/22 67/22 126/22 26/0

.PHONY: fill-rules-drc

fill-rules-drc:
	@test -f $(FILL_RULES_GDS) || { echo "fill-rules-drc: no $(FILL_RULES_GDS)"; exit 1; }
	rm -rf $(FILL_RULES_DIR)
	mkdir -p $(FILL_RULES_DIR)/drc-table $(FILL_RULES_DIR)/drc-extra
	python3 scripts/keep_layers.py $(FILL_RULES_GDS) $(FILL_RULES_DIR)/fill_layers.gds $(FILL_RULE_LAYERS)
	@start=$$(date +%s); \
	taskset -c $(ROUTER_CPUS) python3 $(KIT_DRC) --path=$(abspath $(FILL_RULES_GDS)) --topcell=$(TOP) \
	    --run_dir=$(abspath $(FILL_RULES_DIR))/drc-table --table=metalnfiller --table=topmetal1filler \
	    > $(FILL_RULES_DIR)/drc-table.log 2>&1; \
	echo "fill-rules-drc: Metaln:filler and TopMetal1:filler tables took $$(( $$(date +%s) - start )) s"; \
	start=$$(date +%s); \
	taskset -c $(ROUTER_CPUS) python3 $(KIT_DRC) --path=$(abspath $(FILL_RULES_DIR))/fill_layers.gds --topcell=$(TOP) \
	    --run_dir=$(abspath $(FILL_RULES_DIR))/drc-extra --no_density --mp=1 \
	    > $(FILL_RULES_DIR)/drc-extra.log 2>&1; \
	echo "fill-rules-drc: whole deck on the filler layers took $$(( $$(date +%s) - start )) s"
	@grep -qs "<name>'\?M3Fil.a2'\?</name>" $(FILL_RULES_DIR)/drc-table/*.lyrdb \
	    && grep -qs "<name>'\?TM1Fil.c'\?</name>" $(FILL_RULES_DIR)/drc-table/*.lyrdb \
	    || { echo "fill-rules-drc: the Metaln:filler and TopMetal1:filler tables did not finish"; exit 1; }
	@grep -qs "maximum ruleSet completed" $(FILL_RULES_DIR)/drc-extra/*_sg13g2_maximal.log \
	    && grep -qs "<name>'\?M5Fil.d'\?</name>" $(FILL_RULES_DIR)/drc-extra/*.lyrdb \
	    && grep -qs "<name>'\?TM1Fil.b'\?</name>" $(FILL_RULES_DIR)/drc-extra/*.lyrdb \
	    || { echo "fill-rules-drc: the extra deck did not finish"; exit 1; }
	@failed=0; \
	for run in drc-table drc-extra; do \
	    python3 scripts/fill_report.py drc $(FILL_RULES_DIR)/$$run || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# the target must fail on a small GDS with one fault for each filler rule, and name every rule
FILL_RULE_FAULTS := M1Fil.a2 M2Fil.b M3Fil.a1 M4Fil.c M5Fil.d TM1Fil.a TM1Fil.b TM1Fil.c

.PHONY: fill-rules-fault

fill-rules-fault:
	@mkdir -p $(FILL_RULES_DIR)-fault
	python3 tests/faults/fill_rule_faults.py $(FILL_RULES_DIR)-fault/faults.gds $(TOP)
	@log=$(FILL_RULES_DIR)-fault/fill-rules-drc.log; \
	if $(MAKE) --no-print-directory fill-rules-drc FILL_RULES_GDS=$(FILL_RULES_DIR)-fault/faults.gds \
	    FILL_RULES_DIR=$(FILL_RULES_DIR)-fault/run > $$log 2>&1; then \
	    echo "fill-rules-fault: fill-rules-drc passed the faults"; exit 1; \
	fi; \
	missed=""; \
	for rule in $(FILL_RULE_FAULTS); do grep -q "^DRC marker: $$rule " $$log || missed="$$missed $$rule"; done; \
	if [ -n "$$missed" ]; then echo "fill-rules-fault: no marker for$$missed ($$log)"; exit 1; fi; \
	echo "fill-rules-fault: fill-rules-drc rejects the faults, with markers of $(FILL_RULE_FAULTS)"

# the kit's density deck on any GDS, with every window measured here
DENSITY_GDS ?= $(GDS)
DENSITY_DIR ?= build/density

density:
	@test -f $(DENSITY_GDS) || { echo "density: no $(DENSITY_GDS)"; exit 1; }
	rm -rf $(DENSITY_DIR)
	mkdir -p $(DENSITY_DIR)/deck
	@start=$$(date +%s); \
	taskset -c $(ROUTER_CPUS) python3 $(KIT_DRC) --path=$(abspath $(DENSITY_GDS)) --topcell=$(TOP) \
	    --run_dir=$(abspath $(DENSITY_DIR))/deck --density_only --density_thr=$(FILL_THREADS) \
	    > $(DENSITY_DIR)/deck.log 2>&1; \
	echo "density: the deck took $$(( $$(date +%s) - start )) s"
	taskset -c $(ROUTER_CPUS) python3 scripts/density_report.py $(DENSITY_GDS) $(DENSITY_DIR)/deck $(DENSITY_DIR) \
	    --threads $(FILL_THREADS)

# test frame for the chip's fill step: the block is placed with a margin in a frame of its own, the kit's
# generator fills the frame, and the fill and the kit's main deck are judged on the result
FRAME_GDS ?= $(GDS)
FRAME_KEEPOUT ?= 1
FRAME_MARGIN ?= 50
FRAME_DIR ?= build/fill-frame-$(if $(filter 1,$(FRAME_KEEPOUT)),keepout,open)

.PHONY: fill-frame

fill-frame:
	@test -f $(FRAME_GDS) || { echo "fill-frame: no block GDS $(FRAME_GDS)"; exit 1; }
	rm -rf $(FRAME_DIR)
	mkdir -p $(FRAME_DIR)
	cp $(FRAME_GDS) $(FRAME_DIR)/block.gds
	python3 scripts/fill_markers.py $(if $(filter 1,$(FRAME_KEEPOUT)),add --if-missing,remove) \
	    $(FRAME_DIR)/block.gds $(FRAME_DIR)/marked.gds
	python3 scripts/fill_frame.py build $(FRAME_DIR)/marked.gds $(FRAME_DIR)/frame.gds --margin $(FRAME_MARGIN)
	python3 scripts/fill_ring.py add $(FRAME_DIR)/frame.gds $(FRAME_DIR)/frame_ring.gds
	@start=$$(date +%s); \
	PDK=ihp-sg13g2 PDK_ROOT=$(PDK_ROOT) KLAYOUT_PATH=$(KIT_KLAYOUT) taskset -c $(ROUTER_CPUS) \
	    klayout -n sg13g2 -zz -r $(KIT_FILLER) -rd output_file=$(abspath $(FRAME_DIR))/filled_ring.gds \
	    $(abspath $(FRAME_DIR))/frame_ring.gds > $(FRAME_DIR)/filler.log 2>&1 \
	    || { tail -20 $(FRAME_DIR)/filler.log; exit 1; }; \
	echo "fill-frame: fill generator took $$(( $$(date +%s) - start )) s"
	python3 scripts/fill_ring.py remove $(FRAME_DIR)/filled_ring.gds $(FRAME_DIR)/filled.gds
	@python3 scripts/fill_frame.py fill $(FRAME_DIR)/filled.gds --before $(FRAME_DIR)/frame.gds > $(FRAME_DIR)/fill.txt; \
	    status=$$?; cat $(FRAME_DIR)/fill.txt; exit $$status
	@start=$$(date +%s); \
	taskset -c $(ROUTER_CPUS) python3 $(KIT_DRC) --path=$(abspath $(FRAME_DIR))/filled.gds \
	    --run_dir=$(abspath $(FRAME_DIR))/drc --mp=4 --density_thr=1 --no_density --disable_extra_rules \
	    > $(FRAME_DIR)/drc.log 2>&1; \
	echo "fill-frame: main deck took $$(( $$(date +%s) - start )) s"
	@python3 scripts/fill_frame.py drc $(FRAME_DIR)/drc --log $(FRAME_DIR)/drc.log --frame $(FRAME_DIR)/filled.gds \
	    > $(FRAME_DIR)/drc.txt; status=$$?; cat $(FRAME_DIR)/drc.txt; exit $$status

# the kit's whole deck, extra rules included, on the block's outline and no-fill markers alone, since no rule
# of either deck relates the markers to other layers
MARKERS_DIR ?= build/fill-markers
MARKERS_ARGS ?=

.PHONY: fill-markers-drc

fill-markers-drc:
	@test -f $(FRAME_GDS) || { echo "fill-markers-drc: no block GDS $(FRAME_GDS)"; exit 1; }
	rm -rf $(MARKERS_DIR)
	mkdir -p $(MARKERS_DIR)
	python3 scripts/fill_markers.py add --alone --if-missing $(MARKERS_ARGS) $(FRAME_GDS) $(MARKERS_DIR)/markers.gds
	@start=$$(date +%s); \
	taskset -c $(ROUTER_CPUS) python3 $(KIT_DRC) --path=$(abspath $(MARKERS_DIR))/markers.gds \
	    --run_dir=$(abspath $(MARKERS_DIR))/drc --mp=4 --density_thr=1 --no_density > $(MARKERS_DIR)/drc.log 2>&1; \
	echo "fill-markers-drc: whole deck took $$(( $$(date +%s) - start )) s"
	@python3 scripts/fill_frame.py drc $(MARKERS_DIR)/drc --log $(MARKERS_DIR)/drc.log > $(MARKERS_DIR)/drc.txt; \
	    status=$$?; cat $(MARKERS_DIR)/drc.txt; exit $$status
