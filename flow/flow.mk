# ----------------------------------------------------------------------------
# flow.mk
# Implementation stages of mottramite_evm
# ----------------------------------------------------------------------------

include flow/config.mk

json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(DESIGN_JSON) $(1))

export RTL_FILES    := $(call json_list,files)
export RTL_INCLUDES := $(call json_list,inc)

B        := $(BUILD_DIR)
OPENROAD := openroad -exit -no_init -threads $(THREADS)
ODB_PY   := openroad -python
TIMING   := flow/timing.tcl $(FLOW_SDC) $(SIGNOFF_SDCS)

.PHONY: synth floorplan chains place tree reorder cts cts-clocks cts-clocks-bad groute droute eco hold swap final gds views flow-ci check-floorplan check-floorplan-bad check-chains placement-image layout-image FORCE

synth:     $(B)/1_synth.v
floorplan: $(B)/2_6_pins.odb
chains:    $(B)/3_2_chains.odb
place:     $(B)/3_4_place.odb
tree:      $(B)/4_1_tree.odb
reorder:   $(B)/4_2_reorder.odb
cts:       $(B)/4_1_cts.odb
groute:    $(B)/5_1_groute.odb
droute:    $(B)/5_2_droute.odb
eco:       $(B)/5_3_eco.odb
hold:      $(B)/5_4_hold.odb
swap:      $(B)/5_5_swap.odb
final:     $(B)/final.odb
gds:       $(B)/final.gds

$(B):
	mkdir -p $@

# ---------------------------------------------------------------- content stamps

# Each stage depends on a stamp that holds the hash of its input files and
# of its settings. The stamp is rewritten only when that hash changes, so a
# stage is redone when the content of its inputs changes and not their dates.
define stamp
$(B)/$(1).inputs: $(2) FORCE | $(B)
	@{ sha256sum $(2); echo '$(foreach name,$(3),$(name)=$($(name)))' | sha256sum; } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

PLATFORM_SETTINGS := PLATFORM_DIR VT_LIST TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SLOW_LIBS FAST_LIBS SITE
TIMING_SETTINGS   := $(PLATFORM_SETTINGS) FLOW_SDC REPAIR_DONT_USE MIN_LAYER MAX_LAYER SET_RC_TCL

$(eval $(call stamp,synth,$(RTL_FILES) flow/synth.tcl flow/abc.script,$(PLATFORM_SETTINGS) DESIGN RTL_INCLUDES SEQ_LIB DONT_USE CLOCK_PS TIE_HI TIE_LO PASS_BUFFER))
$(eval $(call stamp,floorplan,$(B)/1_synth.v flow/floorplan.py,$(PLATFORM_SETTINGS) CORE_WIDTH CORE_HEIGHT CORE_MARGIN TRACKS_TCL))
$(eval $(call stamp,scan,$(B)/2_1_floorplan.odb flow/scan.py,))
$(eval $(call stamp,macros,$(B)/2_2_scan.odb flow/macros.py,INPUT_REGION PIN_CHANNEL CHANNEL_DENSITY))
$(eval $(call stamp,tap,$(B)/2_3_macros.odb flow/tap.tcl,TAP_CELL TAP_DISTANCE MACRO_HALO))
$(eval $(call stamp,pdn,$(B)/2_4_tap.odb flow/pdn.tcl,))
$(eval $(call stamp,pins,$(B)/2_5_pdn.odb flow/pins.py,MACRO_HALO))
$(eval $(call stamp,global,$(B)/2_6_pins.odb flow/global_place.tcl $(TIMING),$(TIMING_SETTINGS) PLACE_DENSITY))
$(eval $(call stamp,chains,$(B)/3_1_global.odb flow/chains.py,SCAN_CLK_CHAINS SCAN_BAND))
$(eval $(call stamp,repair,$(B)/3_2_chains.odb flow/repair.tcl $(TIMING),$(TIMING_SETTINGS) TIE_HI_PIN TIE_LO_PIN SETUP_MARGIN))
$(eval $(call stamp,place,$(B)/3_3_repair.odb flow/detail_place.tcl $(TIMING),$(TIMING_SETTINGS)))

$(eval $(call stamp,tree,$(B)/3_4_place.odb flow/cts.tcl flow/figures.tcl $(TIMING),$(TIMING_SETTINGS) CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_DIAMETER SCAN_CLK_CHAINS SRAM_CLOCK_TARGETS))
$(eval $(call stamp,reorder,$(B)/4_1_tree.odb flow/reorder.py,SCAN_CLK_CHAINS))
$(eval $(call stamp,cts,$(B)/4_2_reorder.odb flow/cts_repair.tcl flow/hold_passes.tcl flow/figures.tcl $(TIMING),$(TIMING_SETTINGS) CTS_WIRE_LAYER SETUP_MARGIN HOLD_MARGIN SI_HOLD_MARGIN))
$(eval $(call stamp,groute,$(B)/4_1_cts.odb flow/global_route.tcl flow/hold_passes.tcl flow/figures.tcl $(TIMING),$(TIMING_SETTINGS) CLOCK_MIN_LAYER GRT_ADJUSTMENTS GROUTE_SETUP_MARGIN GROUTE_HOLD_MARGINS SI_HOLD_MARGIN SIGNOFF_SDCS))
$(eval $(call stamp,droute,$(B)/5_1_groute.odb flow/detail_route.tcl flow/figures.tcl $(TIMING),$(TIMING_SETTINGS) CLOCK_MIN_LAYER DROUTE_ITERATIONS))
$(eval $(call stamp,eco,$(B)/5_2_droute.odb flow/eco.tcl flow/hold_passes.tcl flow/figures.tcl $(TIMING),$(TIMING_SETTINGS) CLOCK_MIN_LAYER DROUTE_ITERATIONS ECO_SETUP_MARGIN HOLD_MARGIN))
$(eval $(call stamp,hold,$(B)/5_3_eco.odb flow/eco.tcl flow/figures.tcl $(TIMING),$(TIMING_SETTINGS) CLOCK_MIN_LAYER DROUTE_ITERATIONS FAST_HOLD_MARGIN))
$(eval $(call stamp,swap,$(B)/5_4_hold.odb flow/vt_swap.tcl flow/figures.tcl $(TIMING),$(TIMING_SETTINGS) ECO_SETUP_MARGIN FAST_HOLD_MARGIN))
$(eval $(call stamp,final,$(B)/5_5_swap.odb flow/final.tcl,FILL_CELLS PHYSICAL_CELLS))
$(eval $(call stamp,gds,$(B)/final.odb flow/stream.py,TECH_LEF CELL_LEFS MACRO_LEFS CELL_GDS GDS_EMPTY_ALLOWED))

# A failed stage shows the end of its log.
run = $(1) > $(B)/$(2).log 2>&1 || { tail -n 30 $(B)/$(2).log; exit 1; }

# ---------------------------------------------------------------- synthesis

$(B)/1_synth.v: $(B)/synth.inputs
	$(call run,yosys -c flow/synth.tcl,synth)

# ---------------------------------------------------------------- floorplan

$(B)/2_1_floorplan.odb: $(B)/floorplan.inputs
	$(call run,$(ODB_PY) flow/floorplan.py,floorplan)

$(B)/2_2_scan.odb: $(B)/scan.inputs
	$(call run,$(ODB_PY) flow/scan.py,scan)

$(B)/2_3_macros.odb: $(B)/macros.inputs
	$(call run,$(ODB_PY) flow/macros.py,macros)

$(B)/2_4_tap.odb: $(B)/tap.inputs
	$(call run,$(OPENROAD) flow/tap.tcl,tap)

$(B)/2_5_pdn.odb: $(B)/pdn.inputs
	$(call run,$(OPENROAD) flow/pdn.tcl,pdn)

$(B)/2_6_pins.odb: $(B)/pins.inputs
	$(call run,$(ODB_PY) flow/pins.py,pins)

# ---------------------------------------------------------------- placement

$(B)/3_1_global.odb: $(B)/global.inputs
	$(call run,$(OPENROAD) flow/global_place.tcl,global_place)

$(B)/3_2_chains.odb: $(B)/chains.inputs
	$(call run,$(ODB_PY) flow/chains.py,chains)

$(B)/3_3_repair.odb: $(B)/repair.inputs
	$(call run,$(OPENROAD) flow/repair.tcl,repair)

$(B)/3_4_place.odb: $(B)/place.inputs
	$(call run,$(OPENROAD) flow/detail_place.tcl,detail_place)

# ---------------------------------------------------------------- clock tree and global route

$(B)/4_1_tree.odb: $(B)/tree.inputs
	$(call run,$(OPENROAD) flow/cts.tcl,cts)

$(B)/4_2_reorder.odb: $(B)/reorder.inputs
	$(call run,$(ODB_PY) flow/reorder.py,reorder)

$(B)/4_1_cts.odb: $(B)/cts.inputs
	$(call run,$(OPENROAD) flow/cts_repair.tcl,cts_repair)

$(B)/5_1_groute.odb: $(B)/groute.inputs
	$(call run,$(OPENROAD) flow/global_route.tcl,global_route)

# The tree's targets before routing, on placement parasitics: every port
# register within 40 ps of the port registers' mean arrival at each corner,
# and no clock pin over 50 ps of slew at TT. Both leave margin under the
# specification's 47 ps and 60 ps.
cts-clocks: $(B)/4_1_cts.odb
	@status=0; for corner in slow typical fast; do \
	  case $$corner in \
	    slow)    windows="$(SRAM_WINDOWS_SS)"; limits="CLOCK_PORT_SKEW_LIMIT_PS=40" ;; \
	    typical) windows=""; limits="CLOCK_PORT_SKEW_LIMIT_PS=40 CLOCK_SLEW_LIMIT_PS=50" ;; \
	    fast)    windows="$(SRAM_WINDOWS_FF)"; limits="CLOCK_PORT_SKEW_LIMIT_PS=40" ;; \
	  esac; \
	  env CLOCK_DB=$(B)/4_1_cts.odb CLOCK_CORNER=$$corner $$limits \
	    $${windows:+CLOCK_SRAM_WINDOWS="$$windows"} \
	    $(OPENROAD) scripts/clock_tree.tcl > $(B)/cts_clocks_$$corner.log 2>&1 || status=1; \
	  grep -E '^(FIGURE|FAIL|SRAM|Port register|Clock slew)' $(B)/cts_clocks_$$corner.log; \
	done; exit $$status

# A copy of the clocked database with twelve small buffers ahead of one grid
# macro's clock pin must fail its window at SS. Eight put the grid sum column
# of run 30 at +259.7 ps, inside its window.
cts-clocks-bad: $(B)/4_1_cts.odb
	$(ODB_PY) tests/cases/late_sram_clock.py $(B)/4_1_cts.odb $(B)/late_sram.odb u_grid.u_grid_sum_l3.u_ram 12 > $(B)/late_sram.log 2>&1
	! env CLOCK_DB=$(B)/late_sram.odb CLOCK_CORNER=slow CLOCK_SRAM_WINDOWS="$(SRAM_WINDOWS_SS)" \
	  $(OPENROAD) scripts/clock_tree.tcl > $(B)/cts_clocks_bad.log 2>&1
	grep 'FAIL SRAM u_grid.u_grid_sum_l3.u_ram at' $(B)/cts_clocks_bad.log

# ---------------------------------------------------------------- detailed route and final

$(B)/5_2_droute.odb: $(B)/droute.inputs
	$(call run,$(OPENROAD) flow/detail_route.tcl,detail_route)

$(B)/5_3_eco.odb: $(B)/eco.inputs
	$(call run,ECO_ROUND=repair $(OPENROAD) flow/eco.tcl,eco)

$(B)/5_4_hold.odb: $(B)/hold.inputs
	$(call run,ECO_ROUND=hold $(OPENROAD) flow/eco.tcl,hold)

$(B)/5_5_swap.odb: $(B)/swap.inputs
	$(call run,$(OPENROAD) flow/vt_swap.tcl,vt_swap)

$(B)/final.odb: $(B)/final.inputs
	$(call run,$(OPENROAD) flow/final.tcl,final)

$(B)/final.gds: $(B)/gds.inputs
	$(call run,$(PYTHON_EXE) flow/stream.py,stream)

# ---------------------------------------------------------------- hand-off views

# The GDS, the abstract and the netlist stay where the stream and the final
# stage write them. Each timing model and each mode's constraints come from
# a session of their own.
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift
VIEW_FILES   := $(B)/final.gds $(B)/final.lef $(B)/final.v \
                $(foreach corner,$(VIEW_CORNERS),$(B)/views/$(DESIGN)_$(corner).lib $(B)/views/$(DESIGN)_$(corner).spef) \
                $(foreach mode,$(VIEW_MODES),$(B)/views/$(DESIGN)_$(mode).sdc)

views: $(VIEW_FILES)
	@ls -lL $(VIEW_FILES)

$(B)/final.lef $(B)/final.v $(B)/final.spef: $(B)/final.odb ;

$(B)/views/$(DESIGN)_%.lib: $(B)/final.odb $(B)/final.spef flow/views.tcl $(SIGNOFF_SDCS)
	$(call run,VIEW=$* $(OPENROAD) flow/views.tcl,views_$*)

$(B)/views/$(DESIGN)_%.sdc: $(B)/final.odb $(B)/final.spef flow/views.tcl $(SIGNOFF_SDCS)
	$(call run,VIEW=$* $(OPENROAD) flow/views.tcl,views_$*)

# ASAP7 has a single extraction rule set, so the SS, TT and FF parasitics
# are one and the same extraction. Each corner's SPEF is a link to it.
$(B)/views/$(DESIGN)_%.spef: $(B)/final.spef
	mkdir -p $(@D)
	ln -sf ../final.spef $@

# ---------------------------------------------------------------- checks

# The flow through global placement, which stops on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or a supply
# pin on no net.
flow-ci: $(B)/3_1_global.odb
	$(call run,$(OPENROAD) flow/ci_check.tcl,ci_check)
	@grep '^CI ' $(B)/ci_check.log

check-floorplan: $(B)/3_4_place.odb
	$(ODB_PY) scripts/check_floorplan.py $(B)/3_4_place.odb

# A copy of the placed database with one observation pin moved to the south
# edge must fail the check, as must one with a scan chain cut, and one for
# each chain rule: a synchronizer pair at a chain's end, a first stage
# followed by another flip-flop, an hclk flip-flop in a clk chain, and forty
# flip-flops moved from one clk chain into the next.
check-floorplan-bad: $(B)/3_4_place.odb
	$(ODB_PY) tests/cases/move_pin.py $(B)/3_4_place.odb $(B)/bad_pin.odb obs_tvalid > $(B)/bad_pin.log 2>&1
	$(ODB_PY) scripts/check_floorplan.py $(B)/bad_pin.odb > $(B)/check_bad.log 2>&1; test $$? -eq 1
	grep 'FAIL pin_side obs_tvalid' $(B)/check_bad.log
	$(ODB_PY) tests/cases/break_chain.py $(B)/3_4_place.odb $(B)/bad_chain.odb 'scan_in[3]' > $(B)/bad_chain.log 2>&1
	$(ODB_PY) scripts/check_floorplan.py $(B)/bad_chain.odb > $(B)/check_bad_chain.log 2>&1; test $$? -eq 1
	grep 'FAIL chain_3 ' $(B)/check_bad_chain.log
	$(ODB_PY) tests/cases/break_chain_rule.py $(B)/3_4_place.odb $(B)/bad_ends.odb chain_ends > $(B)/bad_ends.log 2>&1
	$(ODB_PY) scripts/check_floorplan.py $(B)/bad_ends.odb > $(B)/check_bad_ends.log 2>&1; test $$? -eq 1
	grep 'FAIL chain_ends ' $(B)/check_bad_ends.log
	$(ODB_PY) tests/cases/break_chain_rule.py $(B)/3_4_place.odb $(B)/bad_synchronizer.odb chain_synchronizers > $(B)/bad_synchronizer.log 2>&1
	$(ODB_PY) scripts/check_floorplan.py $(B)/bad_synchronizer.odb > $(B)/check_bad_synchronizer.log 2>&1; test $$? -eq 1
	grep 'FAIL chain_synchronizers ' $(B)/check_bad_synchronizer.log
	$(ODB_PY) tests/cases/break_chain_rule.py $(B)/3_4_place.odb $(B)/bad_hclk.odb hclk_chain > $(B)/bad_hclk.log 2>&1
	$(ODB_PY) scripts/check_floorplan.py $(B)/bad_hclk.odb > $(B)/check_bad_hclk.log 2>&1; test $$? -eq 1
	grep 'FAIL hclk_chain ' $(B)/check_bad_hclk.log
	$(ODB_PY) tests/cases/break_chain_rule.py $(B)/3_4_place.odb $(B)/bad_lengths.odb clk_chain_lengths > $(B)/bad_lengths.log 2>&1
	$(ODB_PY) scripts/check_floorplan.py $(B)/bad_lengths.odb > $(B)/check_bad_lengths.log 2>&1; test $$? -eq 1
	grep 'FAIL clk_chain_lengths ' $(B)/check_bad_lengths.log

# The same checks on the clock tree stage's database, whose chains were
# reordered along the tree's leaves and carry its hold buffers
check-chains: $(B)/4_1_cts.odb
	$(ODB_PY) scripts/check_floorplan.py $(B)/4_1_cts.odb

# ---------------------------------------------------------------- picture

# The routed picture of the README, from the final DEF.
layout-image: $(B)/final.odb
	$(PYTHON_EXE) flow/image.py $(B)/final.def runs/layout.png 800 routed > $(B)/layout_image.log 2>&1

placement-image: $(B)/3_4_place.odb
	echo 'read_db $(B)/3_4_place.odb; write_def $(B)/3_4_place.def' | $(OPENROAD) > $(B)/image.log 2>&1
	$(PYTHON_EXE) flow/image.py $(B)/3_4_place.def runs/placement.png 800 >> $(B)/image.log 2>&1
