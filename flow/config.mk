# -----------------------------------------------------------------------------
# config.mk  Synthesis and flow settings of the cce block
# -----------------------------------------------------------------------------

ifndef PROJECT_ROOT
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
FLOW_BUILD   ?= $(PROJECT_ROOT)/build/flow
VIEWS_DIR    ?= $(FLOW_BUILD)/views

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export DESIGN_NAME     = cce
export DESIGN_NICKNAME = cce
export PLATFORM        = sky130hd

DESIGN_JSON  ?= $(PROJECT_ROOT)/design.json
RTL_FILES    ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE      = $(PROJECT_ROOT)/flow/flow.sdc

# -----------------------------------------------------------------------------
# SRAM views
# -----------------------------------------------------------------------------
SRAM_MACROS  = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# Run-time copies made by flow/sram_views.sh. The Liberty copies drop the
# 0.04 ns pin slew limit that stops repair_design, and the LEF copies gain
# antenna gate areas so that the router protects the macro inputs.
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(VIEWS_DIR)/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(VIEWS_DIR)/$(m)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS  = $(foreach m,$(SRAM_MACROS),$(SRAM_KIT_DIR)/gds/$(m).gds)

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# The hand-off views add a typical corner (flow/views.tcl, nominal
# extraction rules). The flow stages keep CORNERS above: VIEW_CORNERS is
# read by the hand-off targets alone, and each views session sets CORNERS
# to its one corner.
export TYPICAL_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(ADDITIONAL_LIBS)
VIEW_CORNERS             = slow typical fast

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# slang reads the wrappers' immediate assertions, which the stock reader refuses
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA           = 1
export ADDER_MAP_FILE     =
# Generic ABC pass kept: 22% fewer cells than -noabc, with setup still met
export SYNTH_ARGS         =

# The typical Liberty is about 1.95 times faster than ss_100C_1v60. Neither
# ABC script of the flow reads this target, so it sets nothing today.
export ABC_CLOCK_PERIOD_IN_PS = 6400

# -----------------------------------------------------------------------------
# Floorplan and placement
# -----------------------------------------------------------------------------
# The core was sized at RTL freeze for 45% of the area outside the macros at
# 1.8:1, which gives the middle channel 62 um more height than 2:1, and the
# outline stays there since. Later netlists report their own utilization.
export CORE_UTIL_TARGET   = 0.45
export CORE_WIDTH         = 2355.20
export CORE_HEIGHT        = 1308.32
export DIE_MARGIN         = 10
export NORTH_BAND         = 90
export MIDDLE_CHANNEL_MIN = 150
export MACRO_EDGE_GAP     = 10
export MACRO_CHANNEL_MIN  = 60
export MACRO_HALO         = 8
export MACRO_PIN_CLEARANCE = 1.5
export MOUTH_DEPTH        = 20
export EAST_PIN_RESERVE   = 300
export SYMBOL_FLOP_SPAN   = 150
export MIDDLE_DENSITY_MAX = 0.65
export PLACE_DENSITY      = 0.65
export WEST_END_WIDTH     = 300
export WEST_END_DENSITY   = 0.45
# The ring's corner, the south-west corner of the west end beside the ring
# and scan pins, held below the west end's limit so that the tree stage's
# hold cells find room beside the ring's registers (flow/gplace.tcl); a
# density of 1 sets no box. At 0.25 the corner's 50 um squares read 41-76%
# at the groute stage against 95-97% on closure run r3 (runs/flow_ring_corner.rst).
export RING_CORNER_WIDTH  = 150
export RING_CORNER_HEIGHT = 130
export RING_CORNER_DENSITY = 0.25
# Further density limits in the middle channel, each {x0 y0 x1 y1 density};
# none: limits over r3's two other marker clusters raised the global route's
# wire and overflow (runs/flow_ring_corner.rst)
export MIDDLE_LIMIT_BOXES =
# Densities that the global placer keeps to in each half of the north band
# and in the upper channels (flow/gplace.tcl), below PLACE_DENSITY since the
# tree, the port buffers, the repairs and the diodes that come later stand
# there too; a value of 1 sets no limit
export BAND_WEST_DENSITY  = 1
export BAND_EAST_DENSITY  = 0.48
export UPPER_CHANNEL_DENSITY = 0.48
# The ring's hold paths repaired on ideal clocks before an incremental
# placement pass, so that the placer spreads their delay cells
# (flow/gplace.tcl). Off: not yet shown to help (runs/flow_ring_hold.rst).
export RING_HOLD_AT_PLACE = 0
# Masters whose pins the detailed router reached worst on closure run r4
# (2.5 to 54 times their share of its met1 markers), with free sites at
# each side at every legalization; the global placer does not see them
export PIN_ACCESS_PADDING = 1
export PIN_ACCESS_MASTERS = a221oi_1 o221ai_1 o2111ai_1 o211ai_1 a22oi_1 a211oi_1 \
                            mux2i_1 nand3_2 nor2_2 nor4_1 a31oi_1 o21ai_2 o22ai_1 \
                            nand3b_1 nand4_1 sedfxbp_1
export MIN_ROUTING_LAYER  = met1
export MAX_ROUTING_LAYER  = met4

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Clock gates are split until each drives one compact group directly. A
# register that the tree builder left on an inner tree net moves to a leaf
# with at most GATE_SINKS_MAX pins.
export GATE_CELL          = sky130_fd_sc_hd__sdlclkp_4
export GATE_SINKS_MAX     = 24
export GATE_SPAN_MAX      = 100
# One clock buffer under each gate drives its group, so that the register
# clock pins meet 150 ps of slew at tt; smaller groups with a gate each
# did too, but their enable and clock nets overflowed global route
export GATE_BUFFER_CELL   = sky130_fd_sc_hd__clkbuf_16
# Buffers that drive registers then take the smallest size that keeps
# 0.20 ns of slew at ss (flow/cts.tcl). On trial T5 1,278 of r2's 1,418
# clkbuf_16 became clkbuf_4 or clkbuf_8, about 20,000 um2 less, for the
# same window of sinks (runs/flow_ring_hold.rst).
export GROUP_BUFFER_SIZING = 1

# core_clk gets a planned tree of the stage's own: trunk drivers at the pin,
# taps, leaves, then a gate or a delay cell with a clkbuf_16 over each group.
# The tree builder buffers ring_clk only.
export CTS_ARGS            = -clk_nets ring_clk
export REGISTER_DELAY_CELL = sky130_fd_sc_hd__clkbuf_4
export LEAF_SINKS_MAX      = 16
export LEAF_SPAN_MAX       = 150
export TAP_LEAVES_MAX      = 6
export TAP_SPAN_MAX        = 500
export TRUNK_TAPS_MAX      = 3
export TRUNK_SPAN_MAX      = 500
export TRUNK_LENGTH_MAX    = 1400
export CLOCK_WINDOW        = 0.30
# The tree balanced again at the groute stage on the global route's
# parasitics, where the trunk wires take their detours round the macros
# (flow/groute.tcl). Off: on closure run r6 the routed tree read 3.678 ns
# of insertion and 1.005 ns of skew against r5's 3.734 and 0.932, and
# setup at ss -1.599 ns against -0.943, since the global route moves the
# tree's long wires from one full route to the next (runs/flow_clock_groute.rst)
export CLOCK_BALANCE_AT_GROUTE = 0
# Scan chains restitched by clock leaf after the tree (flow/scan_restitch.tcl):
# off, since on run x16 it saved 7 of 902 hold buffers and raised the first
# global route's overflow from 693 to 1,087
export SCAN_RESTITCH       = 0

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN  = 0.05
# The ECO's delay cell for hold misses that repair leaves, and the setup
# slack that its endpoint must keep (the cell takes about 0.8 ns at ss)
export HOLD_DELAY_CELL      = sky130_fd_sc_hd__dlygate4sd3_1
export HOLD_DELAY_SETUP_MIN = 2.0
# The eco stage sizes the core_clk tree again on the routed wires
# (flow/clock_routed.tcl): at most this many swaps, each for a gain of at
# least this many ns of its cost. On closure run r8's route it stepped
# clock_trunk_6 and clock_trunk_5 to clkbuf_16 and took the sinks at ss from
# 2.787-3.836 to 2.801-3.641 ns, port registers within 0.274 ns of their mean
export CLOCK_ROUTED_ROUNDS = 20
export CLOCK_ROUTED_GAIN   = 0.005
# Nets of failing setup paths at ss with a load pin over this slew (ns, the
# cells' limit at ss) get a new route in the eco stage
export REROUTE_SLEW_MIN    = 1.5
# Of those nets, each whose global route reaches more than SPLIT_DETOUR_MIN
# um beyond its pins gets a SPLIT_BUFFER_CELL at every group of its loads
# that lies over SPLIT_SPAN um from its driver, so that the global route
# takes it again (flow/eco.tcl)
export SPLIT_DETOUR_MIN    = 100
export SPLIT_SPAN          = 100
export SPLIT_BUFFER_CELL   = sky130_fd_sc_hd__buf_4
# The eco stage puts a diode beside each gate pin that the base's route
# leaves over an antenna ratio, on nets with no pin over
# ANTENNA_DIODE_RATIO_MAX (one diode_2 lifts the limit to about 2,770 on
# met3) and no guide in the box ANTENNA_DIODE_AVOID (x0 y0 x1 y1 um, the
# middle channel's centre, where the base route's markers gather), from the
# shortest net on its guides up to ANTENNA_DIODE_WIRE_MAX um in all, since
# each such net is routed again (flow/eco.tcl)
export ANTENNA_DIODE_RATIO_MAX = 2500
export ANTENNA_DIODE_AVOID     = 600 400 1600 800
export ANTENNA_DIODE_WIRE_MAX  = 12000

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# Capacity kept back on met1 to met4 at global route only, since the placer
# must not read them. met1 and met2 carry most of the demand of the middle
# channel, so they keep the stock share back and no more.
export GRT_LAYER_ADJUST   = 0.20 0.20 0.10 0.10
# Regions where global route keeps more tracks free, each
# {x0 y0 x1 y1 layer adjustment} in um (flow/groute.tcl); none: over r3's
# marker clusters they raised the first overflow to 3,573 (runs/flow_ring_corner.rst)
export GRT_REGION_ADJUST  =
export GRT_ITERATIONS     = 20
export ANTENNA_MARGIN     = 30

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
# Bounded so that make signoff, both revisions from an empty folder, ends
# within five hours. With x16's global route overflow of 3,625 each
# iteration took about 9 minutes on 14 threads and the count fell by 23%,
# then 5% (128,479, 99,159, 94,358), and its antenna round rerouted the design
# and raised the count from 99,159 to 230,222. With the density limits of
# the gplace stage the final global route overflowed by 225 on trial tB
# (3,521 on r1), so the base's route runs up to iteration 9, ten
# iterations, the bound after which an unfinished route is stopped and its
# markers read. Antenna rounds run only on a route that ended without
# markers (route_with_antennas in flow/setup.tcl). The timing ECO's route
# and the mirrored stepping's start from the base's wires and run up to
# ECO_DROUTE_END_ITER when the route that they start from ended clean, and
# stop early once theirs is. Over an unfinished base route the timing ECO's
# route goes on with the base's markers up to ECO_DROUTE_UNFINISHED_END_ITER,
# as the closure plan's continued route. On closure run r9 (r8's route)
# its iterations 0 to 2 took about a minute each and left 5,885, 5,426 and
# 5,405 markers, and iterations 3 to 9 took it to 4,982, 4,417, 4,084,
# 3,786, 3,635, 3,533 and 3,147 (7 to 8 minutes each on 14 threads, 20 and
# 26 for the last two, beside a trial of the mirrored stepping's route).
# On r2 such a route had left
# 13,403 markers, more than the base's 5,934 (eco_route_bound in
# flow/setup.tcl).
export DROUTE_END_ITER       = 9
export DROUTE_ANTENNA_ROUNDS = 2
export ECO_DROUTE_END_ITER   = 9
export ECO_DROUTE_UNFINISHED_END_ITER = 9
# The mirrored-stepping ECO's route bound over an unfinished base route
# (eco/mirror.tcl): three iterations. On closure run r8 six iterations took
# its router markers from r7's 6,920 to 4,291 but its SRAM edge faults in
# LVS from 250 to 796, on nets whose global route crossed u_smp_e1. Those
# nets now get guides along the band (eco/mirror.tcl); with them, three
# iterations on r8's base left no marker inside a macro and LVS read no
# SRAM edge fault (runs/flow_closure_r9.rst). More iterations with the new
# guides were not tried.
export MIRROR_DROUTE_UNFINISHED_END_ITER = 2
# The mirrored-stepping ECO's antenna rounds, which like the base's run
# only on a route that ended without markers (eco/mirror.tcl)
export ECO_ANTENNA_ROUNDS    = 2
# Router markers every few iterations, so that a stopped route can be read
export DROUTE_REPORT_STEP    = 5
# Pinned, so that a rebuild repeats the layout of the same thread count.
# The routing stages take 14 of the machine's 15 cores.
export NUM_CORES          = 7
export ROUTE_CORES        = 14
