# ----------------------------------------------------------------------------
# eco1.mk
# Layer disable as a functional ECO on the release database
# ----------------------------------------------------------------------------

ECO1         := build/mottramite_evm_eco1

# The patched synthesis runs the release's rules in a sub-make whose build
# folder is the ECO's, and there the rules below would call it again.
ifneq ($(BUILD_DIR),$(ECO1))

ECO1_CONFIG  := signoff/mottramite_evm_eco1.toml
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_RELEASE := $(shell git ls-files rtl tb model tests/cases design.json 2>/dev/null)

.PHONY: eco1 eco1-sources eco1-synth eco1-function eco1-views eco1-signoff eco1-own-checks \
        eco1-four-state eco1-four-state-bad eco1-scan-shift eco1-latency eco1-idle-power eco1-clock-tree \
        eco1-clock-tree-bad eco1-views-check eco1-lef-match eco1-lef-match-bad eco1-gate-slack eco1-mutant-proof \
        eco1-mutant-proof-square-sum eco1-mutant-proof-divider

eco1:          $(ECO1)/final.gds eco1-views
eco1-sources:  $(ECO1)/design.json
eco1-synth:    $(ECO1)/1_synth.v

# ---------------------------------------------------------------- content stamps

# As in the flow, a stage is redone when the content of its inputs or its
# settings change, not their dates.
define eco1_stamp
$(ECO1)/$(1).inputs: $(2) FORCE
	@mkdir -p $(ECO1)
	@{ sha256sum $(2); echo '$(foreach name,$(3),$(name)=$($(name)))' | sha256sum; } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

$(eval $(call eco1_stamp,sources,$(ECO1_PATCHES) $(ECO1_RELEASE) eco/eco1/sources.sh,))
$(eval $(call eco1_stamp,edit,$(B)/final.odb eco/eco1/edit.py,FILL_CELLS MIN_LAYER MAX_LAYER CLOCK_MIN_LAYER))
$(eval $(call eco1_stamp,route,$(ECO1)/6_1_edit.odb eco/eco1/route.tcl flow/figures.tcl $(TIMING),$(TIMING_SETTINGS) CLOCK_MIN_LAYER DROUTE_ITERATIONS))
$(eval $(call eco1_stamp,repair,$(ECO1)/6_2_route.odb eco/eco1/repair.tcl flow/figures.tcl $(TIMING),$(TIMING_SETTINGS) CLOCK_MIN_LAYER DROUTE_ITERATIONS ECO_SETUP_MARGIN HOLD_MARGIN FAST_HOLD_MARGIN))
$(eval $(call eco1_stamp,final,$(ECO1)/6_3_repair.odb flow/final.tcl,FILL_CELLS PHYSICAL_CELLS))
$(eval $(call eco1_stamp,gds,$(ECO1)/final.odb flow/stream.py,TECH_LEF CELL_LEFS MACRO_LEFS CELL_GDS GDS_EMPTY_ALLOWED))

eco1_run = $(1) > $(ECO1)/$(2).log 2>&1 || { tail -n 30 $(ECO1)/$(2).log; exit 1; }

# ---------------------------------------------------------------- patched sources and synthesis

# A patch that no longer applies stops the build.
$(ECO1)/design.json: $(ECO1)/sources.inputs
	bash eco/eco1/sources.sh $(ECO1) $(ECO1_PATCHES)

# The patched RTL is synthesized by the release's own script, so that the
# new registers get the names that the edit gives them.
$(ECO1)/1_synth.v: $(ECO1)/design.json
	$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO1) DESIGN_JSON=$(ECO1)/design.json

# ---------------------------------------------------------------- edit, route and repair

# The edit starts from the release's final database and writes the time, so
# that the record can give the time from there to the ECO's GDS.
$(ECO1)/6_1_edit.odb: $(ECO1)/edit.inputs $(ECO1)/1_synth.v
	date +%s > $(ECO1)/eco_start.txt
	$(call eco1_run,RELEASE_DB=$(B)/final.odb PATCHED_NETLIST=$(ECO1)/1_synth.v BUILD_DIR=$(ECO1) $(ODB_PY) -threads $(THREADS) eco/eco1/edit.py,edit)
	grep '^ECO' $(ECO1)/edit.log

$(ECO1)/6_2_route.odb: $(ECO1)/route.inputs
	$(call eco1_run,BUILD_DIR=$(ECO1) $(OPENROAD) eco/eco1/route.tcl,route)

$(ECO1)/6_3_repair.odb: $(ECO1)/repair.inputs
	$(call eco1_run,BUILD_DIR=$(ECO1) $(OPENROAD) eco/eco1/repair.tcl,repair)
	grep '^ECO' $(ECO1)/repair.log

# ---------------------------------------------------------------- fill, GDS and views

# The flow's final stage reads 5_4_hold.odb of its build folder, which here
# is the repaired ECO database.
$(ECO1)/final.odb: $(ECO1)/final.inputs
	ln -sf 6_3_repair.odb $(ECO1)/5_4_hold.odb
	$(call eco1_run,BUILD_DIR=$(ECO1) $(OPENROAD) flow/final.tcl,final)

$(ECO1)/final.gds: $(ECO1)/gds.inputs
	$(call eco1_run,BUILD_DIR=$(ECO1) $(PYTHON_EXE) flow/stream.py,stream)
	echo "ECO time from the release database to GDS: $$(( $$(date +%s) - $$(cat $(ECO1)/eco_start.txt) )) s" \
	  | tee $(ECO1)/eco_time.txt

$(ECO1)/final.lef $(ECO1)/final.v $(ECO1)/final.spef: $(ECO1)/final.odb ;

ECO1_VIEW_FILES := $(ECO1)/final.gds $(ECO1)/final.lef $(ECO1)/final.v \
                   $(foreach corner,$(VIEW_CORNERS),$(ECO1)/views/$(DESIGN)_$(corner).lib $(ECO1)/views/$(DESIGN)_$(corner).spef) \
                   $(foreach mode,$(VIEW_MODES),$(ECO1)/views/$(DESIGN)_$(mode).sdc)

eco1-views: $(ECO1_VIEW_FILES)
	@ls -lL $(ECO1_VIEW_FILES)

$(ECO1)/views/$(DESIGN)_%.lib: $(ECO1)/final.odb $(ECO1)/final.spef flow/views.tcl $(SIGNOFF_SDCS)
	$(call eco1_run,VIEW=$* BUILD_DIR=$(ECO1) $(OPENROAD) flow/views.tcl,views_$*)

$(ECO1)/views/$(DESIGN)_%.sdc: $(ECO1)/final.odb $(ECO1)/final.spef flow/views.tcl $(SIGNOFF_SDCS)
	$(call eco1_run,VIEW=$* BUILD_DIR=$(ECO1) $(OPENROAD) flow/views.tcl,views_$*)

$(ECO1)/views/$(DESIGN)_%.spef: $(ECO1)/final.spef
	mkdir -p $(@D)
	ln -sf ../final.spef $@

# ---------------------------------------------------------------- checks

eco1-function: $(ECO1)/design.json
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/eco1_function

# Sign-off of the ECO, then the project's own scripts on its netlist and
# database. A failing script does not stop the others.
eco1-signoff: eco1
	mkdir -p build/signoff
	$(SIGNOFF) run $(ECO1_CONFIG) --out build/signoff/mottramite_evm_eco1 > build/signoff/mottramite_evm_eco1.log 2>&1; \
	  status=$$?; tail -n 60 build/signoff/mottramite_evm_eco1.log; \
	  $(MAKE) -k eco1-own-checks && exit $$status

eco1-own-checks: eco1-four-state eco1-four-state-bad eco1-scan-shift eco1-latency eco1-idle-power eco1-clock-tree \
                 eco1-clock-tree-bad eco1-views-check eco1-lef-match eco1-lef-match-bad eco1-gate-slack eco1-mutant-proof \
                 eco1-mutant-proof-square-sum eco1-mutant-proof-divider

# The patched RTL and the ECO netlist from an unknown start
eco1-four-state: $(ECO1)/design.json $(ECO1)/final.odb
	DESIGN_JSON=$(ECO1)/design.json bash scripts/four_state.sh build/four_state_eco1
	FOUR_STATE_NETLIST=$(ECO1)/final.v bash scripts/four_state.sh build/four_state_eco1_netlist

# With the driver of irq cut off, the netlist run must fail.
eco1-four-state-bad: $(ECO1)/final.odb
	mkdir -p build/four_state_eco1_bad
	sed 's/^\(\s*\)\.Y(irq));/\1.Y());/' $(ECO1)/final.v > build/four_state_eco1_bad/final_without_irq.v
	! grep -q '\.Y(irq)' build/four_state_eco1_bad/final_without_irq.v
	! FOUR_STATE_NETLIST=build/four_state_eco1_bad/final_without_irq.v bash scripts/four_state.sh build/four_state_eco1_bad \
	  > build/four_state_eco1_bad.log 2>&1
	grep -q '^FOUR-STATE FAIL .* functional output unknown' build/four_state_eco1_bad.log

eco1-scan-shift: $(ECO1)/final.odb
	python3 scripts/scan_shift.py $(ECO1)/final.v --out build/scan/eco1

eco1-latency: $(ECO1)/final.odb
	python3 scripts/latency.py $(ECO1)/final.v --build build/measure/sim_eco1 --log build/measure/latency_eco1.log

eco1-idle-power: $(ECO1)/final.odb
	python3 scripts/idle_power.py $(ECO1)/final.v --spef $(ECO1)/final.spef --corner SS \
	  --build build/measure/sim_eco1 --out build/measure/power_eco1

# Insertion delay, skew and the SRAM windows of the routed release and ECO
# databases, one session a corner. The release's routed database already
# misses some windows, which the flow checks before routing, so the ECO
# passes when every SRAM arrival stays within 0.5 ps of the release's and
# nothing fails that passes in the release.
eco1-clock-tree: $(ECO1)/final.odb
	@status=0; for corner in slow typical fast; do \
	  case $$corner in \
	    slow)    windows="$(SRAM_WINDOWS_SS)" ;; \
	    typical) windows="" ;; \
	    fast)    windows="$(SRAM_WINDOWS_FF)" ;; \
	  esac; \
	  for side in release eco; do \
	    if [ $$side = release ]; then folder=$(B); else folder=$(ECO1); fi; \
	    env CLOCK_DB=$$folder/final.odb CLOCK_SPEF=$$folder/final.spef CLOCK_CORNER=$$corner \
	      $${windows:+CLOCK_SRAM_WINDOWS="$$windows"} \
	      $(OPENROAD) scripts/clock_tree.tcl > $(ECO1)/clock_tree_$${side}_$$corner.log 2>&1; \
	  done; \
	  grep -E '^(FIGURE|FAIL|CLOCK)' $(ECO1)/clock_tree_eco_$$corner.log; \
	  python3 eco/eco1/clock_compare.py $(ECO1)/clock_tree_release_$$corner.log $(ECO1)/clock_tree_eco_$$corner.log || status=1; \
	done; exit $$status

# One SRAM of the ECO moved by 5 ps must fail the comparison.
eco1-clock-tree-bad: eco1-clock-tree
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  print(re.sub(r'^(SRAM u_grid.u_grid_est_l0.u_ram\s+)([0-9.]+)', lambda m: m.group(1) + format(float(m.group(2)) + 5, '.1f'), text, flags=re.M), end='')" \
	  $(ECO1)/clock_tree_eco_slow.log > $(ECO1)/clock_tree_bad_slow.log
	! python3 eco/eco1/clock_compare.py $(ECO1)/clock_tree_release_slow.log $(ECO1)/clock_tree_bad_slow.log \
	  > $(ECO1)/clock_compare_bad.log 2>&1
	grep -q '^CLOCK COMPARE FAIL u_grid.u_grid_est_l0.u_ram' $(ECO1)/clock_compare_bad.log

eco1-views-check: eco1-views
	$(ODB_PY) scripts/check_views.py $(ECO1) > $(ECO1)/views_check.log 2>&1; \
	  status=$$?; grep '^VIEWS' $(ECO1)/views_check.log; exit $$status

# The ECO's abstract must keep the release's size and pins.
eco1-lef-match: $(ECO1)/final.lef $(B)/final.lef
	python3 eco/eco1/lef_match.py $(B)/final.lef $(ECO1)/final.lef

# An abstract with one pin moved must fail the comparison.
eco1-lef-match-bad: eco1-views
	python3 tests/cases/break_view.py $(ECO1) $(ECO1)/views_bad > $(ECO1)/views_bad.log 2>&1
	! python3 eco/eco1/lef_match.py $(B)/final.lef $(ECO1)/views_bad/final.lef > $(ECO1)/lef_match_bad.log 2>&1
	grep -q '^LEF FAIL pin obs_tvalid' $(ECO1)/lef_match_bad.log

# The reference store mutant on the patched control
eco1-mutant-proof: $(ECO1)/design.json
	RTL_DIR=$(ECO1)/rtl bash scripts/mutant_proof/run.sh build/mutant_proof/eco1

# The error sum bit and the divider's carry-save term on the patched RTL
eco1-mutant-proof-square-sum: $(ECO1)/design.json
	RTL_DIR=$(ECO1)/rtl bash scripts/mutant_proof/square_sum.sh build/mutant_proof/eco1_square_sum

eco1-mutant-proof-divider: $(ECO1)/design.json
	RTL_DIR=$(ECO1)/rtl bash scripts/mutant_proof/divider_term.sh build/mutant_proof/eco1_divider_term

# Setup slack at each gate point, before the ECO and after it, at SS
eco1-gate-slack: $(ECO1)/final.odb
	for side in release eco; do \
	  GATE_SIDE=$$side BUILD_DIR=$(ECO1) RELEASE_BUILD=$(B) $(OPENROAD) eco/eco1/gate_slack.tcl \
	    > $(ECO1)/gate_slack_$$side.log 2>&1 || { tail -n 20 $(ECO1)/gate_slack_$$side.log; exit 1; }; \
	  grep '^GATE' $(ECO1)/gate_slack_$$side.log; \
	done

endif
