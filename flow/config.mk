# ----------------------------------------------------------------------------
# config.mk
# Flow settings for mottramite_evm
# ----------------------------------------------------------------------------

export DESIGN           ?= mottramite_evm
export DESIGN_JSON      ?= design.json
export BUILD_DIR        ?= build/$(DESIGN)
export THREADS          ?= 8

# ---------------------------------------------------------------- platform

export PLATFORM_DIR     := $(FLOW_HOME)/platforms/asap7
LIB_DIR                 := $(PLATFORM_DIR)/lib/NLDM

# The first threshold voltage gives the flip-flops, ties and clock buffers.
export VT_LIST          := L R SL

export TECH_LEF         := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS        := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS       := $(PLATFORM_DIR)/lef/fakeram_256x64.lef

cell_libs                = $(foreach vt,$(VT_LIST), \
              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

# The SRAM has a typical view only, so both corners read it.
export MACRO_LIBS       := $(LIB_DIR)/fakeram_256x64.lib
export SLOW_LIBS        := $(strip $(call cell_libs,SS))
export FAST_LIBS        := $(strip $(call cell_libs,FF))
export TYPICAL_LIBS     := $(strip $(call cell_libs,TT))
export SEQ_LIB          := $(LIB_DIR)/asap7sc7p5t_SEQ_$(word 1,$(VT_LIST))VT_SS_nldm_220123.lib

export SET_RC_TCL       := $(PLATFORM_DIR)/setRC.tcl
export TRACKS_TCL       := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SITE             := asap7sc7p5t

# ---------------------------------------------------------------- constraints

export FLOW_SDC         := constraints/flow.sdc
export SIGNOFF_SDCS     := constraints/func.sdc constraints/shift.sdc

# ---------------------------------------------------------------- synthesis

# DFFHQx4 has no scan twin, so every flop maps to DFFHQN and is swapped for SDFH.
export DONT_USE         := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export CLOCK_PS         := 941
export ABC_SCRIPT       := flow/abc.script
export TIE_HI           := TIEHIx1_ASAP7_75t_$(word 1,$(VT_LIST)) H
export TIE_LO           := TIELOx1_ASAP7_75t_$(word 1,$(VT_LIST)) L
export TIE_HI_PIN       := TIEHIx1_ASAP7_75t_$(word 1,$(VT_LIST))/H
export TIE_LO_PIN       := TIELOx1_ASAP7_75t_$(word 1,$(VT_LIST))/L
export PASS_BUFFER      := BUFx2_ASAP7_75t_$(word 1,$(VT_LIST)) A Y

# ---------------------------------------------------------------- floorplan

# Outline frozen at RTL freeze: 48% utilization of the first synthesized
# area at 2.5:1, die 50,851.4 um2
export CORE_WIDTH       := 347.058
export CORE_HEIGHT      := 140.400
export CORE_MARGIN      := 2.16
# The input region west of the lane columns, one seventh of the core in
# the first pass
export INPUT_REGION     := 49.58
export PIN_CHANNEL      := 14.0
export MACRO_HALO       := 1.0
export CHANNEL_DENSITY  := 0.5

# ---------------------------------------------------------------- taps

export TAP_CELL         := TAPCELL_ASAP7_75t_$(word 1,$(VT_LIST))
export TAP_DISTANCE     := 25

# ---------------------------------------------------------------- scan chains

# Chains 0 to 7 take the flip-flops of clk in slices of the core from west
# to east, chain 8 those of hclk. A band of 16 rows is walked in one
# direction before the chain turns.
export SCAN_CLK_CHAINS  := 8
export SCAN_BAND        := 4.32

# ---------------------------------------------------------------- placement

# Repair may resize scan flops and clock gates, but not into the cells that
# the platform bars for their pin access.
export REPAIR_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7*
export PLACE_DENSITY    := 0.62
export MAX_LAYER        := M7
export MIN_LAYER        := M2
export SETUP_MARGIN     := 0

# ---------------------------------------------------------------- clock tree

# The tree is built in the flip-flops' threshold voltage, so that it tracks
# them over the corners. BUFx4 and BUFx8 drive the leaf clusters of about
# 20 flip-flops, and BUFx12f drives the trunks across the core.
export CTS_WIRE_LAYER   := M5
export CTS_ROOT_BUFFER  := BUFx12f_ASAP7_75t_$(word 1,$(VT_LIST))
export CTS_BUFFERS      := BUFx4_ASAP7_75t_$(word 1,$(VT_LIST)) BUFx8_ASAP7_75t_$(word 1,$(VT_LIST)) BUFx12f_ASAP7_75t_$(word 1,$(VT_LIST))
export CTS_CLUSTER_SIZE := 20
export CTS_DIAMETER     := 40
export HOLD_MARGIN      := 10

# Hold margin of the SI pins between flip-flops, in a repair pass of their own
# at the tree stage and at global route. In run 30 the SI pins lost 0.7 ps of
# hold slack on average from global route to extraction, 4.1 ps at the 95th
# percentile and 10.0 ps at the 99th. The margin covers the 95th percentile,
# and the hold round at FF after routing, on sign-off's view with 3 ps,
# repairs the rest.
export SI_HOLD_MARGIN   := 5

# SRAM column clock targets at SS for each column's earliest clock pin, in
# ps from the clk register mean, 13 ps inside the column's window
export SRAM_CLOCK_TARGETS := lane0 -9 lane1 -29 lane2 -6 lane3 10 grid_est -4 grid_sum 10

# SRAM clock windows at SS and FF, in ps from the clk register mean, as
# derived in the specification's clocking section
export SRAM_WINDOWS_SS  := lane0 {-22 110} lane1 {-42 117} lane2 {-19 140} lane3 {-3 177} grid_est {-17 250} grid_sum {-3 265}
export SRAM_WINDOWS_FF  := lane0 {-100 40} lane1 {-100 40} lane2 {-100 40} lane3 {-100 40} grid_est {-100 40} grid_sum {-100 40}

# ---------------------------------------------------------------- global route

# Clock nets stay on M4 and above, near the M5 model that the tree was built
# on. M2 carries the rails and most pin access, so it keeps the largest
# share of its tracks in reserve.
export CLOCK_MIN_LAYER  := M4
export GRT_ADJUSTMENTS  := M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.1 M7 0.1

# Hold margins at global route by endpoint class (SRAM inputs, register D
# pins, port paths): the 99th percentile of the hold slack that
# extraction took from the global route's estimate in run 23, rounded up to
# 5 ps (scripts/hold_margin.tcl)
export GROUTE_HOLD_MARGINS := sram 25 register 15 port 25

# Routing and the ECO took 34 ps of setup between the global route and
# sign-off in the first full pass.
export GROUTE_SETUP_MARGIN := 20

# The ECO repairs setup on extracted parasitics up to the release's 15 ps
# at SS, with 5 ps for the nets that it routes again, and puts no hold
# buffer that takes a path below that margin.
export ECO_SETUP_MARGIN := 20

# The second ECO round repairs hold at FF alone, on sign-off's view of the
# port budgets, with a small margin.
export FAST_HOLD_MARGIN := 3

# ---------------------------------------------------------------- detailed route

export DROUTE_ITERATIONS := 64

# ---------------------------------------------------------------- fill and stream

export FILL_CELLS       := $(foreach vt,$(VT_LIST),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export PHYSICAL_CELLS   := FILLER* TAPCELL*
export CELL_GDS         := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_EMPTY_ALLOWED := fakeram_256x64
