SYNTH := gatesyn
ROUTER := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_VERSION := gatesyn 0.19.0 source=058d8684d804 build=rules
ROUTER_VERSION := laypnr 0.25.0 source=a6fef608b6be build=plain
SIM_VERSION := poppy 2026-12-14 3b6340a265dc
EQUIV_VERSION := eqcheck 0.14.0 source=38f893b5e77d checker=44eafcd0906e

# installed versions against those the flow was run with
tool-versions:
	@for tool in SYNTH ROUTER SIM EQUIV; do \
	    case $$tool in \
	        SYNTH) command="$(SYNTH)"; recorded="$(SYNTH_VERSION)";; \
	        ROUTER) command="$(ROUTER)"; recorded="$(ROUTER_VERSION)";; \
	        SIM) command="$(SIM)"; recorded="$(SIM_VERSION)";; \
	        EQUIV) command="$(EQUIV)"; recorded="$(EQUIV_VERSION)";; \
	    esac; \
	    installed="$$($$command --version 2>&1 | head -n 1)"; \
	    if [ "$$installed" = "$$recorded" ]; then echo "$$installed"; \
	    else echo "$$command differs: installed '$$installed', recorded '$$recorded'"; fi; \
	done

# synthesis
define run_synthesis
@mkdir -p build/synth
$(SYNTH) tools/synth.tcl build/synth $(RTL) > build/synth/synth.log 2>&1 || { tail -30 build/synth/synth.log; exit 1; }
@grep -h 'FLOW-04[0-6]' build/synth/synth.log
@sed -n '2,7p' build/synth/results.txt
endef

# router, one script of flow/ per stage, with the stage's own variable, on eight pinned cores
ROUTER_CPUS ?= 0-7

define run_router
@mkdir -p $(PNR)
$(3) taskset -c $(ROUTER_CPUS) $(ROUTER) -no_init -no_splash -threads 8 -exit flow/$(1).tcl > $(PNR)/$(2).log 2>&1 \
    || { tail -30 $(PNR)/$(2).log; exit 1; }
endef

# the router's tree builder spends skew on setup slack unless -max_skew bounds it, and takes inverters too
# once a leaf cell is named unless -buf_list keeps it to buffers; -max_slew is its leaf slew aim
export CTS_ARGS := -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
    -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_buffer sg13g2_buf_2 \
    -max_slew 0.150 -max_skew 0.15

# the router's recovery would otherwise also move cells, the clock tree's among them
export RECOVER_ARGS := -skip_cell_moves

# clock skew and insertion delay of the routed design, in the router's Tcl
define run_clock_report
taskset -c $(ROUTER_CPUS) $(ROUTER) -no_init -no_splash -threads 4 -exit scripts/clock_report.tcl \
    > $(PNR)/clock_report.log 2>&1; \
    status=$$?; sed -n '/^Clock arrivals/,$$p' $(PNR)/clock_report.log; \
    [ $$status -eq 0 ] || tail -3 $(PNR)/clock_report.log; exit $$status
endef

# floorplan and scan check of the placed design, in the router's Tcl
define run_floorplan_check
$(ROUTER) -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl > $(PNR)/check_floorplan.log 2>&1; \
    status=$$?; grep -E '^(pass|FAIL) ' $(PNR)/check_floorplan.log || tail -20 $(PNR)/check_floorplan.log; exit $$status
endef

# simulator, each bench run of design.json on the file list of the testbench
define run_bench
@mkdir -p build/bench
@failed=0; count=0; \
while read -r name words; do \
    count=$$((count + 1)); \
    $(SIM) sim --threads 4 --timescale 1ns/1ps -f tb/bench.f --top $(BENCH_TOP) $$words +period_ns=$(PIXEL_PERIOD) \
        > build/bench/$$name.log 2>&1; \
    status=$$?; \
    if [ $$status -eq 0 ] && [ "$$(tail -n 1 build/bench/$$name.log)" = "BENCH PASS" ]; then \
        echo "bench $$name: pass"; \
    else \
        echo "bench $$name: FAIL (exit $$status, build/bench/$$name.log)"; failed=$$((failed + 1)); \
    fi; \
done < build/bench/runs.txt; \
echo "bench: $$((count - failed)) passed, $$failed failed"; \
[ $$count -gt 0 ] && [ $$failed -eq 0 ]
endef

# equivalence of a netlist with the RTL, scan held off and scan outputs removed on both sides
EQUIV_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

define run_equiv
rm -rf build/eq
mkdir -p build/eq/in
$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
    --findings build/eq/in/ref.found -o build/eq/in/ref.v $(RTL) > build/eq/ref.log 2>&1 || { cat build/eq/ref.log; exit 1; }
python3 tools/equiv_job.py --netlist $(EQUIV_NETLIST) --stages build/synth/stages --dir build/eq \
    --remove scan_out --budget 1800 $(EQUIV_LIBS)
cd "$$(realpath build/eq)" && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
    grep -h 'Verdict' eqcheck.out || tail -20 eqcheck.out; exit $$status
endef

# scan and four-state simulations on the kit's cell and SRAM models, with timing off
GATE_SIM_OPTIONS = --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify +define+FUNCTIONAL \
    $(addprefix -v ,$(CELL_MODELS)) $(SRAM_MODELS)

# scan shift through every chain of netlist $(1), whose traced lengths are in $(2)
define run_scan_sim
@start=$$(date +%s.%N); \
$(SIM) sim $(GATE_SIM_OPTIONS) +incdir+$(2) $(1) tb/scan/scan_shift_tb.sv --top scan_shift_tb +seed=$(SCAN_SEED) \
    > $(2)/sim.log 2>&1; \
status=$$?; \
grep -E '^chain [0-9]+:' $(2)/sim.log; \
if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2)/sim.log)" = "SCAN SHIFT PASS" ]; then \
    echo "scan-sim: pass on $(1) in $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s"; \
else \
    echo "scan-sim: FAIL on $(1) (exit $$status, $(2)/sim.log)"; exit 1; \
fi
endef

# four-state runs of the RTL and of netlist $(1), one log a view and seed in $(2)
define run_four_state
@mkdir -p $(2)
@failed=0; \
for view in $(FOUR_STATE_VIEWS); do \
    if [ $$view = rtl ]; then sources="$(RTL)"; else sources="$(1)"; fi; \
    for seed in $(FOUR_STATE_SEEDS); do \
        log=$(2)/$$view-seed$$seed.log; \
        start=$$(date +%s.%N); \
        $(SIM) sim $(GATE_SIM_OPTIONS) $$sources tb/scan/four_state_tb.sv --top four_state_tb +seed=$$seed \
            > $$log 2>&1; \
        status=$$?; \
        if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "FOUR STATE PASS" ]; then \
            echo "four-state $$view seed $$seed: pass in $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s ($$(grep -h '^checked' $$log))"; \
        else \
            echo "four-state $$view seed $$seed: FAIL (exit $$status, $$log)"; \
            grep -hE 'unknown in|SRAM macros|watchdog' $$log; \
            failed=$$((failed + 1)); \
        fi; \
    done; \
done; \
[ $$failed -eq 0 ]
endef

# test_mode runs of the RTL and of netlist $(1), one log a view in $(2), with probes on a netlist's flops
define run_test_mode
@mkdir -p $(2)
@failed=0; \
for view in $(TEST_MODE_VIEWS); do \
    if [ $$view = rtl ]; then sources="$(RTL)"; \
    elif [ -f "$(1)" ]; then sources="+define+TEST_MODE_NETLIST $(1)"; \
    else echo "test-mode netlist: FAIL, no netlist $(1)"; failed=$$((failed + 1)); continue; fi; \
    log=$(2)/$$view.log; \
    start=$$(date +%s.%N); \
    $(SIM) sim $(GATE_SIM_OPTIONS) $$sources tb/scan/test_mode_tb.sv --top test_mode_tb +seed=$(TEST_MODE_SEED) \
        > $$log 2>&1; \
    status=$$?; \
    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "TEST MODE PASS" ]; then \
        echo "test-mode $$view: pass in $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s ($$(grep -h '^checked' $$log))"; \
    else \
        echo "test-mode $$view: FAIL (exit $$status, $$log)"; \
        grep -hE '^ERROR|failures$$|watchdog' $$log | head -8; \
        failed=$$((failed + 1)); \
    fi; \
done; \
[ $$failed -eq 0 ]
endef

# the testbench's clean memory test and its test with faults on netlist $(1), with the bench's SRAM models in
# place of the kit's, one log a run in $(2)
MBIST_SIM_OPTIONS = --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify +define+FUNCTIONAL \
    $(addprefix -v ,$(CELL_MODELS)) $(MBIST_MODELS)

define run_mbist_netlist
@mkdir -p $(2)
@if [ ! -f "$(1)" ]; then echo "mbist-netlist: FAIL, no netlist $(1)"; exit 1; fi; \
failed=0; \
for run in clean faults; do \
    if [ $$run = clean ]; then words="+test=mbistclean"; \
    else words="+test=mbistfaults +mbist_fault=$(MBIST_NETLIST_FAULTS)"; fi; \
    log=$(2)/$$run.log; \
    start=$$(date +%s.%N); \
    $(SIM) sim $(MBIST_SIM_OPTIONS) $(1) tb/reindeer_det_tb.sv --top $(BENCH_TOP) $$words \
        +period_ns=$(MBIST_PERIOD) > $$log 2>&1; \
    status=$$?; \
    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
        echo "mbist-netlist $$run: pass on $(1) in $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s"; \
        grep -hE '^FIGURE mbist_cycles|^mbist faults: test .* ended' $$log; \
    else \
        echo "mbist-netlist $$run: FAIL on $(1) (exit $$status, $$log)"; \
        grep -hE '^error|^ERROR|%Error|watchdog' $$log | head -8; \
        failed=$$((failed + 1)); \
    fi; \
done; \
[ $$failed -eq 0 ]
endef

# a source mutant against its unmutated module, by synthesis and the equivalence checker
define run_mutant_proof
python3 tools/prove_mutant.py --synth $(SYNTH) --equiv $(EQUIV) \
    --lib $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib --threads $(PROOF_THREADS) --budget 1800 $(1)
endef

# the unit bench of the two 32-bit counters on sources $(1), with its log in $(2)
define run_unit_counters
@mkdir -p $(dir $(2))
@start=$$(date +%s.%N); \
$(SIM) sim --threads 2 --timescale 1ns/1ps $(1) --top counter_carry_tb > $(2) 2>&1; \
status=$$?; \
if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2))" = "UNIT PASS" ]; then \
    echo "unit-counters: pass in $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s ($$(grep -h '^checked' $(2)))"; \
else \
    echo "unit-counters: FAIL (exit $$status, $(2))"; \
    grep -hE 'mismatch|stopped at|carries not|watchdog|^ERROR|error:|%Error' $(2) | head -8; \
    exit 1; \
fi
endef

# the unit bench of the drop count's stop on sources $(1), with its log in $(2)
define run_unit_drop_count
@mkdir -p $(dir $(2))
@start=$$(date +%s.%N); \
$(SIM) sim --threads 2 --timescale 1ns/1ps $(1) --top drop_count_tb > $(2) 2>&1; \
status=$$?; \
if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2))" = "UNIT PASS" ]; then \
    echo "unit-drop-count: pass in $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s ($$(grep -h '^checked' $(2)))"; \
else \
    echo "unit-drop-count: FAIL (exit $$status, $(2))"; \
    grep -hE 'mismatch|after the stop|passed the stop|stopped at|events held|dropped [0-9]+ events|not stopped|still busy|read 0x|watchdog|^ERROR|error:|%Error' $(2) | head -8; \
    exit 1; \
fi
endef

# the unit bench of the register file's load edges on sources $(1), with its log in $(2)
define run_unit_register_edge
@mkdir -p $(dir $(2))
@start=$$(date +%s.%N); \
$(SIM) sim --threads 2 --timescale 1ns/1ps $(1) --top register_edge_tb > $(2) 2>&1; \
status=$$?; \
if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2))" = "UNIT PASS" ]; then \
    echo "unit-register-edge: pass in $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s ($$(grep -h '^checked' $(2)))"; \
else \
    echo "unit-register-edge: FAIL (exit $$status, $(2))"; \
    grep -hE 'before the load edge|missed the load edge|after the load edge|never loaded|stopped after|watchdog|^ERROR|error:|%Error' $(2) | head -8; \
    exit 1; \
fi
endef

# the block bench of a line that ends on an even column on sources $(1), with its log in $(2)
define run_block_evenline
@mkdir -p $(dir $(2))
@start=$$(date +%s.%N); \
$(SIM) sim --threads 2 --timescale 1ns/1ps +define+FUNCTIONAL $(1) --top evenline_tb > $(2) 2>&1; \
status=$$?; \
if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2))" = "BLOCK PASS" ]; then \
    echo "block-evenline: pass in $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s ($$(grep -h '^checked' $(2)))"; \
    grep -h '^evt_ready' $(2); \
else \
    echo "block-evenline: FAIL (exit $$status, $(2))"; \
    grep -h '^events of frame' $(2); \
    grep -hE '^error|watchdog|^ERROR|error:|%Error' $(2) | head -6; \
    exit 1; \
fi
endef

# the block bench of memory-test aborts on sources $(1), with its log in $(2)
define run_block_mbist_abort
@mkdir -p $(dir $(2))
@start=$$(date +%s.%N); \
$(SIM) sim --threads 2 --timescale 1ns/1ps +define+FUNCTIONAL $(1) --top mbist_abort_tb > $(2) 2>&1; \
status=$$?; \
if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2))" = "BLOCK PASS" ]; then \
    echo "block-mbist-abort: pass in $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s ($$(grep -h '^checked' $(2)))"; \
    grep -hE 'BUSY read low|mbist_done rose|^frames' $(2); \
else \
    echo "block-mbist-abort: FAIL (exit $$status, $(2))"; \
    grep -hE '^error|watchdog|^ERROR|error:|%Error' $(2) | head -8; \
    exit 1; \
fi
endef

# the block bench of a frame taller than the line tag's range on sources $(1), with its log in $(2)
define run_block_tall
@mkdir -p $(dir $(2))
@start=$$(date +%s.%N); \
$(SIM) sim --threads 2 --timescale 1ns/1ps +define+FUNCTIONAL $(1) --top tall_tb > $(2) 2>&1; \
status=$$?; \
if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2))" = "BLOCK PASS" ]; then \
    echo "block-tall: pass in $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s ($$(grep -h '^checked' $(2)))"; \
    grep -hE '^centre lines|^events of centre lines' $(2); \
else \
    echo "block-tall: FAIL (exit $$status, $(2))"; \
    grep -hE '^centre lines|^events of centre lines' $(2); \
    grep -hE '^error|watchdog|^ERROR|error:|%Error' $(2) | head -12; \
    exit 1; \
fi
endef

# the unit bench of the memory schedule on sources $(1), with its log in $(2)
define run_unit_schedule
@mkdir -p $(dir $(2))
@start=$$(date +%s.%N); \
$(SIM) sim --threads 2 --timescale 1ns/1ps +define+FUNCTIONAL $(1) --top memory_schedule_tb > $(2) 2>&1; \
status=$$?; \
if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2))" = "UNIT PASS" ]; then \
    echo "unit-schedule: pass in $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s"; \
    grep -hE '^checked|^macro pins' $(2); \
else \
    echo "unit-schedule: FAIL (exit $$status, $(2))"; \
    grep -h 'output errors' $(2); \
    grep -hE '^error|watchdog|^ERROR|error:|%Error' $(2) | head -6; \
    exit 1; \
fi
endef

# the unit bench of the 1P 256x64 memory test on sources $(1) with fault request $(2), its log in $(3)
define run_unit_mbist_1p256
@mkdir -p $(dir $(3))
@start=$$(date +%s.%N); \
$(SIM) sim --threads 1 --build-threads 1 --timescale 1ns/1ps $(1) --top mbist_1p256_tb +mbist_fault=$(2) > $(3) 2>&1; \
status=$$?; \
if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(3))" = "UNIT PASS" ]; then \
    grep -h '^test [0-9]' $(3); \
    echo "unit-mbist-1p256: pass in $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s ($$(grep -h '^checked' $(3)))"; \
else \
    grep -h '^test [0-9]' $(3); \
    echo "unit-mbist-1p256: FAIL (exit $$status, $(3))"; \
    grep -hE 'collar errors|sequencer flags|mbist_fail|did not rise|DOUT moved|no write|mbist_fault|has no|no test clean|checks failed|watchdog|^ERROR|error:|%Error' $(3) | head -8; \
    exit 1; \
fi
endef

# the testbench's run $(2) with the load-rate probe beside it as a second top, its log in $(1)
define run_load_rates
@mkdir -p $(dir $(1))
@start=$$(date +%s.%N); \
$(SIM) sim --threads 1 --timescale 1ns/1ps -f tb/bench.f tests/power/load_rate_probe.sv --top $(BENCH_TOP) \
    --top load_rate_probe +test=$(2) +period_ns=$(PIXEL_PERIOD) > $(1) 2>&1; \
status=$$?; \
if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(1) && grep -q '^LOAD run of' $(1); then \
    sed -n 's/^LOAD //p' $(1); \
    echo "load-rates: $(2) at $(PIXEL_PERIOD) ns in $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s, $(1)"; \
else \
    echo "load-rates: FAIL on $(2) at $(PIXEL_PERIOD) ns (exit $$status, $(1))"; \
    grep -hE '^error|^ERROR|%Error|error:|BENCH FAIL|watchdog' $(1) | head -8; \
    exit 1; \
fi
endef

# the router's per-instance power of layout $(1) on the activity, parasitics and port loads of sign-off run $(2),
# written to $(3), on one thread
define run_power_router
@mkdir -p $(dir $(3))
@start=$$(date +%s.%N); \
POWER_SIGNOFF=$(2) POWER_LAYOUT=$(1) POWER_TABLE=$(3) $(ROUTER) -no_init -no_splash -threads 1 -exit \
    scripts/power_router.tcl > $(3:.tsv=.log) 2>&1; \
status=$$?; \
grep -h '^power-router' $(3:.tsv=.log); \
if [ $$status -ne 0 ]; then tail -3 $(3:.tsv=.log) | grep -v "^power-router"; exit $$status; fi; \
echo "power-router: $(1) in $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s"
endef

# the testbench's workload in source tree $(1) with defines $(2), the memory access probe beside it as a second top,
# at period $(3), its log in $(4)
define run_sram_access
@mkdir -p $(dir $(4))
@start=$$(date +%s.%N); \
cd $(1) && $(SIM) sim --threads 1 --build-threads 1 --timescale 1ns/1ps $(2) -f tb/bench.f \
    $(abspath tb/units/sram_access_probe.sv) --top $(BENCH_TOP) --top sram_access_probe +test=$(SRAM_WORKLOAD) \
    +period_ns=$(3) > $(abspath $(4)) 2>&1; \
status=$$?; \
if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(abspath $(4)) && grep -q '^SRAM run' $(abspath $(4)); then \
    echo "sram-access: $(4) in $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s"; \
else \
    echo "sram-access: FAIL (exit $$status, $(4))"; \
    grep -hE '^error|^ERROR|%Error|error:|BENCH FAIL|watchdog' $(abspath $(4)) | head -8; \
    exit 1; \
fi
endef

# the testbench's runs from a random two-state start of the RTL, also with the pixel reset synchronizer started high,
# and of netlist $(1) on the kit's cell models and the bench's SRAM models, one log a view, seed and run in $(2)
RANDOM_START_SIM_OPTIONS = --threads 2 --build-threads 2 --timescale 1ns/1ps -nospecify +define+FUNCTIONAL \
    $(addprefix -v ,$(CELL_MODELS)) $(MBIST_MODELS)

define run_random_start
@while read -r view seed name words; do \
    case $$view in \
        netlist) sources="$(RANDOM_START_SIM_OPTIONS) $(1) tb/reindeer_det_tb.sv $(2)/netlist_probe.sv"; extra="";; \
        rtl) sources="--threads 2 --timescale 1ns/1ps -f tb/bench.f $(2)/rtl_probe.sv"; extra="";; \
        *) sources="--threads 2 --timescale 1ns/1ps -f tb/bench.f $(2)/rtl_probe.sv"; extra="+sync_high";; \
    esac; \
    start=$$(date +%s.%N); \
    $(SIM) sim $$sources --top $(BENCH_TOP) --top random_start_probe --two-state=random:$$seed \
        --two-state-module $(TOP) $$words $$extra +period_ns=$(PIXEL_PERIOD) \
        > $(2)/$$view-seed$$seed-$$name.log 2>&1 < /dev/null; \
    status=$$?; \
    echo "$$view $$seed $$name $$status $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }")" >> $(2)/results.txt; \
done < $(2)/jobs.txt
endef
