# ----------------------------------------------------------------------------
# Makefile
# Build, test and sign-off entry points
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
TOP        := mottramite_evm
CONFIG     := signoff/$(TOP).toml
SIGNOFF    ?= signoff

.PHONY: all ci test vectors check-vectors function early check-floorplan four-state four-state-bad signoff \
        own-checks clock-tree clock-tree-bad scan-shift scan-shift-bad ir-map ir-map-bad \
        latency latency-bad idle-power idle-power-bad bus-plan bus-plan-bad port-paths views-check views-check-bad \
        hold-buffers hold-margin hold-margin-bad cts-clocks cts-clocks-bad mutant-proof mutant-proof-bad \
        mutant-proof-square-sum mutant-proof-square-sum-bad mutant-proof-divider mutant-proof-divider-bad \
        lef-match lef-match-bad sram-windows sram-windows-bad si-hold-study si-hold-study-bad

all: place

include flow/flow.mk

# ---------------------------------------------------------------- verification

vectors:
	python3 model/evm_model.py --write tests/cases

# The committed vectors must equal what the model writes now.
check-vectors:
	python3 model/evm_model.py --check tests/cases

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

test: function

early: $(BUILD_DIR)/3_4_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(BUILD_DIR)/3_4_place.odb --out build/signoff/early

# Icarus run from an unknown start: no control output unknown after reset
four-state:
	bash scripts/four_state.sh build/four_state

# Without a reset pulse the same run must find unknown outputs.
four-state-bad:
	mkdir -p build
	! bash scripts/four_state.sh build/four_state_bad +no_reset > build/four_state_bad.log 2>&1
	grep -q '^FOUR-STATE FAIL' build/four_state_bad/run.log

# A surviving mutant of the reference store term, proved equivalent by
# induction on the input register and control. A mutant that the bench
# kills must fail the same proof.
mutant-proof:
	bash scripts/mutant_proof/run.sh build/mutant_proof/store

mutant-proof-bad:
	mkdir -p build
	! MUTANT=control bash scripts/mutant_proof/run.sh build/mutant_proof/control > build/mutant_proof_bad.log 2>&1
	grep -q '^MUTANT PROOF FAIL control: an output of the cut differs' build/mutant_proof_bad.log

# Bit 34 of the error-energy sum is held at 1 by the offset row of the
# squares, and every read follows a load. A bit that varies must fail.
mutant-proof-square-sum:
	bash scripts/mutant_proof/square_sum.sh build/mutant_proof/square_sum

mutant-proof-square-sum-bad:
	mkdir -p build
	! SUM_BIT=32 bash scripts/mutant_proof/square_sum.sh build/mutant_proof/square_sum_bad > build/mutant_proof_square_sum_bad.log 2>&1
	grep -q '^MUTANT PROOF FAIL square_sum bit 32: tree bit 32 is 0' build/mutant_proof_square_sum_bad.log

# The divider's carry-save mutant is equivalent while each layer's reference
# energy is at most 393216, the largest sum of an RB. A bound of 589824
# changes the term and must fail.
mutant-proof-divider:
	bash scripts/mutant_proof/divider_term.sh build/mutant_proof/divider_term

mutant-proof-divider-bad:
	mkdir -p build
	! MAX_ENERGY=589824 bash scripts/mutant_proof/divider_term.sh build/mutant_proof/divider_term_bad > build/mutant_proof_divider_bad.log 2>&1
	grep -q '^MUTANT PROOF FAIL divider_term energy 589824: the term differs for operand_factor_q 0x90000' build/mutant_proof_divider_bad.log

# ---------------------------------------------------------------- clock tree figures

# Insertion delay and skew of the routed tree, one session a corner.
clock-tree: $(BUILD_DIR)/final.odb
	for corner in slow typical fast; do \
	  CLOCK_DB=$(BUILD_DIR)/final.odb CLOCK_SPEF=$(BUILD_DIR)/final.spef CLOCK_CORNER=$$corner \
	    $(OPENROAD) scripts/clock_tree.tcl > $(BUILD_DIR)/clock_tree_$$corner.log 2>&1 || exit 1; \
	  grep -E '^(FIGURE|CLOCK)' $(BUILD_DIR)/clock_tree_$$corner.log; \
	done

# The placed database has no tree yet, so the script must fail on it.
clock-tree-bad: $(BUILD_DIR)/3_4_place.odb
	! CLOCK_DB=$(BUILD_DIR)/3_4_place.odb CLOCK_CORNER=slow \
	  $(OPENROAD) scripts/clock_tree.tcl > $(BUILD_DIR)/clock_tree_bad.log 2>&1
	grep -q 'FAIL clk has no clock tree' $(BUILD_DIR)/clock_tree_bad.log

# ---------------------------------------------------------------- scan shift

# Shift through every chain of the final netlist
scan-shift: $(BUILD_DIR)/final.odb
	python3 scripts/scan_shift.py $(BUILD_DIR)/final.v --out build/scan/final

# With one SI moved onto a functional net, the same run must fail in chain 3.
scan-shift-bad: $(BUILD_DIR)/final.odb
	mkdir -p build/scan/bad
	python3 tests/cases/break_scan_netlist.py $(BUILD_DIR)/final.v build/scan/bad/broken_si.v
	! python3 scripts/scan_shift.py build/scan/bad/broken_si.v --out build/scan/bad/si > build/scan/bad/si.log 2>&1
	grep -q '^scan_shift: chain 3 ' build/scan/bad/si.log

# ---------------------------------------------------------------- latency and idle power

# Netlist simulations of the final netlist, or of the synthesized one before
# the layout exists.
MEASURE_NETLIST ?= $(if $(wildcard $(BUILD_DIR)/final.v),$(BUILD_DIR)/final.v,$(BUILD_DIR)/1_synth.v)

latency:
	python3 scripts/latency.py $(MEASURE_NETLIST)

# Three extra stages behind the equalizer must break the 14-cycle bound.
latency-bad:
	mkdir -p build/measure
	python3 tests/cases/delay_stages.py $(MEASURE_NETLIST) build/measure/delayed_synth.v --stages 3
	! python3 scripts/latency.py build/measure/delayed_synth.v --build build/measure/sim_delayed \
	  --log build/measure/latency_delayed.log > build/measure/latency_bad.log 2>&1
	grep -q '^ERROR sample to RB sum .* above the bound' build/measure/latency_bad.log

# The final netlist is analysed with its extracted parasitics, and the slow
# corner's figure is given beside the typical one.
IDLE_POWER_SPEF = $(if $(filter $(BUILD_DIR)/final.v,$(MEASURE_NETLIST)),--spef $(BUILD_DIR)/final.spef)

idle-power:
	python3 scripts/idle_power.py $(MEASURE_NETLIST) $(IDLE_POWER_SPEF) --corner SS

# Clock gates held open in the disarmed window must break the 15% bound.
idle-power-bad:
	mkdir -p build/measure
	! python3 scripts/idle_power.py $(BUILD_DIR)/1_synth.v --out build/measure/power_bad \
	  --idle-plusargs tests/cases/idle_power_test_enable.plusargs > build/measure/idle_power_bad.log 2>&1
	grep -q '^ERROR idle power is .* of full load' build/measure/idle_power_bad.log

# ---------------------------------------------------------------- hand-off view checks

# The views against the final database: the abstract's pins and
# obstructions, each corner's Liberty pins, arcs and figures, the netlist's
# links and each mode's constraints.
views-check: views
	$(ODB_PY) scripts/check_views.py $(BUILD_DIR) > $(BUILD_DIR)/views_check.log 2>&1; \
	  status=$$?; grep '^VIEWS' $(BUILD_DIR)/views_check.log; exit $$status

# An abstract with one pin moved and an SS model with one pin dropped must
# fail the check, each with its own message.
views-check-bad: views
	python3 tests/cases/break_view.py $(BUILD_DIR) $(BUILD_DIR)/views_bad > $(BUILD_DIR)/views_bad.log 2>&1
	$(ODB_PY) scripts/check_views.py $(BUILD_DIR) --lef $(BUILD_DIR)/views_bad/final.lef --views $(BUILD_DIR)/views_bad/views \
	  --corners SS --work $(BUILD_DIR)/views_bad/check > $(BUILD_DIR)/views_check_bad.log 2>&1; test $$? -eq 1
	grep '^VIEWS FAIL lef_pin_positions .*obs_tvalid' $(BUILD_DIR)/views_check_bad.log
	grep '^VIEWS FAIL lib_SS_pins .*obs_tlast absent in the Liberty' $(BUILD_DIR)/views_check_bad.log

# The abstract's size and pins against release 1.2's table
LEF_TABLE := tests/cases/release_1_2_pins.txt

lef-match: $(BUILD_DIR)/final.odb
	python3 scripts/lef_pins.py $(BUILD_DIR)/final.lef $(LEF_TABLE) --check

# An abstract with one pin moved must fail the comparison.
lef-match-bad: views
	python3 tests/cases/break_view.py $(BUILD_DIR) $(BUILD_DIR)/views_bad > $(BUILD_DIR)/views_bad.log 2>&1
	! python3 scripts/lef_pins.py $(BUILD_DIR)/views_bad/final.lef $(LEF_TABLE) --check > $(BUILD_DIR)/lef_match_bad.log 2>&1
	grep -q '^LEF FAIL pin obs_tvalid' $(BUILD_DIR)/lef_match_bad.log

# ---------------------------------------------------------------- routed SRAM arrivals

# The windows keep 50 ps for routing, so routed arrivals are reported
# against them and sign-off's setup and hold into the macros are the bar.
# Every SRAM must have an arrival, and any other failure stops the report.
define sram_report
	env CLOCK_DB=$(BUILD_DIR)/final.odb CLOCK_SPEF=$(BUILD_DIR)/final.spef CLOCK_CORNER=$(1) CLOCK_SRAM_WINDOWS="$(2)" \
	  $(OPENROAD) scripts/clock_tree.tcl > $(3) 2>&1; \
	  grep -E '^(SRAM|FAIL SRAM .* outside the window|FIGURE .*sram)' $(3); \
	  test "$$(grep -c '^SRAM ' $(3))" -eq 24 && ! grep '^FAIL' $(3) | grep -v 'outside the window' && grep -q '^CLOCK TREE' $(3)
endef

sram-windows: $(BUILD_DIR)/final.odb
	$(call sram_report,slow,$(SRAM_WINDOWS_SS),$(BUILD_DIR)/sram_windows_slow.log)
	$(call sram_report,fast,$(SRAM_WINDOWS_FF),$(BUILD_DIR)/sram_windows_fast.log)

# Without the window of grid_sum the report must fail.
sram-windows-bad: $(BUILD_DIR)/final.odb
	! { $(call sram_report,slow,$(subst grid_sum {-3 265},,$(SRAM_WINDOWS_SS)),$(BUILD_DIR)/sram_windows_bad.log); } > /dev/null
	grep -q '^FAIL SRAM window of column grid_sum is not given' $(BUILD_DIR)/sram_windows_bad.log

# ---------------------------------------------------------------- bus plan and port paths

# Stations, layers and repeaters of the long buses in the routed database,
# with the latency figures of the same build's netlist.
BUS_PLAN_RUN ?= this build

bus-plan: $(BUILD_DIR)/final.odb
	mkdir -p build/measure
	python3 scripts/latency.py $(BUILD_DIR)/final.v > build/measure/latency_bus_plan.log 2>&1 \
	  || { cat build/measure/latency_bus_plan.log; exit 1; }
	$(ODB_PY) scripts/bus_plan.py $(BUILD_DIR)/final.odb build/bus_plan.rst --run "$(BUS_PLAN_RUN)" \
	  --latency build/measure/latency_bus_plan.log > build/bus_plan.log 2>&1 || { cat build/bus_plan.log; exit 1; }
	grep -E '^(HOP|LATENCY|BUS-PLAN)' build/bus_plan.log

# The placed database has no routing, so the script must fail on it.
bus-plan-bad: $(BUILD_DIR)/3_4_place.odb
	mkdir -p build
	! $(ODB_PY) scripts/bus_plan.py $(BUILD_DIR)/3_4_place.odb build/bus_plan_bad.rst > build/bus_plan_bad.log 2>&1
	grep -q '^BUS-PLAN FAIL .* has no routed wire' build/bus_plan_bad.log

# Worst slow-corner path of each port group on the final database
port-paths: $(BUILD_DIR)/final.odb
	PORT_DB=$(BUILD_DIR)/final.odb PORT_SPEF=$(BUILD_DIR)/final.spef \
	  $(OPENROAD) scripts/port_paths.tcl > $(BUILD_DIR)/port_paths.log 2>&1 || { cat $(BUILD_DIR)/port_paths.log; exit 1; }
	grep -vE '^\[(WARNING|INFO)' $(BUILD_DIR)/port_paths.log | sed -n '/^group/,$$p'

# ---------------------------------------------------------------- hold buffers and margins

# Hold buffers by endpoint class after the tree stage, after global route,
# after the ECO rounds and in the final database
hold-buffers: $(BUILD_DIR)/final.odb
	for stage in 4_1_cts 5_1_groute 5_4_hold final; do \
	  $(ODB_PY) scripts/hold_buffers.py $(BUILD_DIR)/$$stage.odb > $(BUILD_DIR)/hold_buffers_$$stage.log 2>&1 \
	    || { cat $(BUILD_DIR)/hold_buffers_$$stage.log; exit 1; }; \
	  echo "$$stage"; grep -E '^HOLD_(BUFFERS|MIXED)' $(BUILD_DIR)/hold_buffers_$$stage.log; \
	done

# Hold slack that extraction takes from the global route's estimate, by
# endpoint class, on the global route's database and the routed SPEF
hold-margin: $(BUILD_DIR)/5_2_droute.odb
	MARGIN_DB=5_1_groute.odb MARGIN_SPEF=$(BUILD_DIR)/5_2_droute.spef \
	  $(OPENROAD) scripts/hold_margin.tcl > $(BUILD_DIR)/hold_margin.log 2>&1 || { tail -n 20 $(BUILD_DIR)/hold_margin.log; exit 1; }
	grep -E '^(MARGIN|HOLD)' $(BUILD_DIR)/hold_margin.log

# A copy of the routed SPEF without every tenth net leaves endpoints
# without parasitics, so the comparison must fail on it.
hold-margin-bad: $(BUILD_DIR)/5_2_droute.odb
	awk '/^\*D_NET/ { count++; skip = (count % 10 == 0) } !skip { print } /^\*END/ { skip = 0 }' \
	  $(BUILD_DIR)/5_2_droute.spef > $(BUILD_DIR)/hold_margin_bad.spef
	! MARGIN_DB=5_1_groute.odb MARGIN_SPEF=$(BUILD_DIR)/hold_margin_bad.spef \
	  $(OPENROAD) scripts/hold_margin.tcl > $(BUILD_DIR)/hold_margin_bad.log 2>&1
	grep -q '^FAIL .* unannotated' $(BUILD_DIR)/hold_margin_bad.log

# SI hold at FF on a final database and its SPEF, and its hold buffers by
# the stage that inserted them. The stage databases may lie in another
# folder, so that a functional ECO's database is split against its
# release's stages, and then the ECO's final database counts as a stage of
# its own. The rules have no prerequisites, because the databases may be
# another build's, which make must neither stamp nor rebuild.
SI_HOLD_DIR    ?= $(BUILD_DIR)
SI_HOLD_STAGES ?= $(SI_HOLD_DIR)
SI_HOLD_LOG    ?= $(SI_HOLD_DIR)
SI_HOLD_STEPS  := cts:4_1_cts groute:5_1_groute eco:5_3_eco hold:5_4_hold final:final

si-hold-study:
	$(ODB_PY) scripts/si_hold_stages.py \
	  $(foreach step,$(SI_HOLD_STEPS),--stage $(word 1,$(subst :, ,$(step)))=$(SI_HOLD_STAGES)/$(word 2,$(subst :, ,$(step))).odb) \
	  $(if $(filter $(abspath $(SI_HOLD_STAGES)),$(abspath $(SI_HOLD_DIR))),,--stage functional_eco=$(SI_HOLD_DIR)/final.odb) \
	  --map $(SI_HOLD_LOG)/si_hold_stages.txt > $(SI_HOLD_LOG)/si_hold_stages.log 2>&1 \
	  || { cat $(SI_HOLD_LOG)/si_hold_stages.log; exit 1; }
	grep -E '^(STAGE|SPLIT)' $(SI_HOLD_LOG)/si_hold_stages.log
	BUILD_DIR=$(SI_HOLD_DIR) STUDY_STAGE_MAP=$(SI_HOLD_LOG)/si_hold_stages.txt \
	  STUDY_ENDPOINTS=$(SI_HOLD_LOG)/si_hold_endpoints.txt \
	  $(OPENROAD) scripts/si_hold_study.tcl > $(SI_HOLD_LOG)/si_hold_study.log 2>&1 \
	  || { grep -E '^(FAIL|SI HOLD)' $(SI_HOLD_LOG)/si_hold_study.log || tail -n 20 $(SI_HOLD_LOG)/si_hold_study.log; exit 1; }
	grep -E '^(STUDY|FIGURE|SHARE|SI HOLD)' $(SI_HOLD_LOG)/si_hold_study.log

# A copy of the final SPEF without every tenth net leaves SI endpoints
# without parasitics, so the study must fail on it.
si-hold-study-bad:
	awk '/^\*D_NET/ { count++; skip = (count % 10 == 0) } !skip { print } /^\*END/ { skip = 0 }' \
	  $(SI_HOLD_DIR)/final.spef > $(SI_HOLD_LOG)/si_hold_bad.spef
	! BUILD_DIR=$(SI_HOLD_DIR) STUDY_SPEF=$(SI_HOLD_LOG)/si_hold_bad.spef \
	  $(OPENROAD) scripts/si_hold_study.tcl > $(SI_HOLD_LOG)/si_hold_study_bad.log 2>&1
	grep '^FAIL .* unannotated' $(SI_HOLD_LOG)/si_hold_study_bad.log

# ---------------------------------------------------------------- IR drop map

# The map over the macro rows, from the sign-off run's IR tables at the
# typical corner (0.7 V).
IR_FOLDER := build/signoff/$(TOP)/ir

ir-map: $(BUILD_DIR)/final.odb
	$(ODB_PY) scripts/ir_map.py $(BUILD_DIR)/final.odb $(IR_FOLDER) runs/ir_drop.png 0.7 > build/ir_map.log 2>&1 \
	  || { cat build/ir_map.log; exit 1; }
	grep -E '^(FIGURE|Map)' build/ir_map.log

# A folder without the tables must fail.
ir-map-bad: $(BUILD_DIR)/final.odb
	mkdir -p build/ir_empty
	! $(ODB_PY) scripts/ir_map.py $(BUILD_DIR)/final.odb build/ir_empty build/ir_empty/map.png 0.7 > build/ir_map_bad.log 2>&1
	grep -q 'VDD.voltage.csv' build/ir_map_bad.log

# ---------------------------------------------------------------- sign-off

# Every result from the sources to GDS and the hand-off views, the whole
# sign-off run, then the project's own scripts. A failing run or script
# does not stop the others.
signoff: views
	mkdir -p build/signoff
	$(SIGNOFF) run $(CONFIG) --out build/signoff/$(TOP) > build/signoff/$(TOP).log 2>&1; \
	  status=$$?; tail -n 60 build/signoff/$(TOP).log; \
	  $(MAKE) -k own-checks || status=1; \
	  exit $$status

own-checks: four-state four-state-bad scan-shift scan-shift-bad clock-tree clock-tree-bad \
            latency latency-bad idle-power idle-power-bad bus-plan bus-plan-bad port-paths views-check views-check-bad ir-map ir-map-bad check-floorplan check-floorplan-bad check-chains \
            cts-clocks cts-clocks-bad hold-buffers hold-margin hold-margin-bad mutant-proof mutant-proof-bad \
            mutant-proof-square-sum mutant-proof-square-sum-bad mutant-proof-divider mutant-proof-divider-bad \
            lef-match lef-match-bad sram-windows sram-windows-bad si-hold-study si-hold-study-bad

# ---------------------------------------------------------------- continuous integration

ci:
	bash .ci/run
