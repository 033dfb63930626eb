# speed grade
# release is the 1.06 GHz grade of every release so far, and the default.
# fast is the 1.12 GHz grade of the same RTL, built in a folder of its own.
# the constraints take the core period of each, and where the reset bounds
# start, from speed_grade.tcl. the flow settings that differ between the
# grades stand below, by stage.
GRADE ?= release
export QRX_GRADE = $(GRADE)
GRADE_DIR = $(if $(filter release,$(GRADE)),build,build/$(GRADE))
SIGNOFF_NAME = $(if $(filter release,$(GRADE)),qrx,qrx_$(GRADE))

# clock tree: registers clocked ahead of the tree on purpose. the fast
# grade's forwarding selects launch the paths into modify.fd_*, which the
# tree leaves 60 ps short at 892 ps (specification, section Speed grades).
CTS_LAUNCH_ADVANCE_release =
CTS_LAUNCH_ADVANCE_fast = issue.*_select*
export CTS_LAUNCH_ADVANCE = $(CTS_LAUNCH_ADVANCE_$(GRADE))
# clock tree: how far a spare flop may lie from the leaf that clocks it, in
# um, before it gets a leaf of its own from a net above the leaves. the fast grade's north band
# lay 86 and 146 um from every leaf, which gave edges of 59 and 65 ps at SS
# (run r38); the release grade takes the nearest leaf at any distance.
SPARE_CLOCK_REACH_release =
SPARE_CLOCK_REACH_fast = 40
export SPARE_CLOCK_REACH = $(SPARE_CLOCK_REACH_$(GRADE))
export SPARE_CLOCK_BUFFER = BUFx4_ASAP7_75t_L

# platform
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_VTS ?= L SL
vt_long = $(patsubst L,LVT,$(patsubst SL,SLVT,$(patsubst R,RVT,$(1))))
lib_dir = $(PLATFORM_DIR)/lib/NLDM

export PLATFORM_DIR
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,$(FLOW_VTS) R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SLOW_LIBS = $(foreach vt,$(call vt_long,$(FLOW_VTS)), \
  $(lib_dir)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(lib_dir)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(lib_dir)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(lib_dir)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(lib_dir)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(lib_dir)/fakeram_256x128.lib
export RC_SCRIPT = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_SCRIPT = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SITE = asap7sc7p5t
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* *_ASAP7_75t_R

# design
export DESIGN = qrx
export FLOW_DIR = $(GRADE_DIR)/flow
export FLOW_THREADS = 6
export SDC_FILES = constraints/qrx_func.sdc
NETLIST ?= $(GRADE_DIR)/synth/qrx.v
export NETLIST

PLATFORM_SETTINGS = PLATFORM_DIR FLOW_VTS DONT_USE FLOW_THREADS QRX_GRADE

# floorplan
# outline frozen with the RTL, at 52% utilization and 4:1
export CORE_WIDTH = 419.148
export CORE_HEIGHT = 104.760
export CORE_MARGIN = 2
export MACRO_MASTER = fakeram_256x128
export MACRO_KINDS = st ac rx
export MACRO_BANK_REGEX = bank(?:_|\\?\[)?([0-3])
export MACRO_KIND_REGEX = (?:^|[./])(?:u_)?(rx|ac|st)(?:_macro)?[./]
export MACRO_CHANNEL = 9
export MACRO_HALO = 1
export CENTRE_MIN_WIDTH = 60
export CHANNEL_MAX_DENSITY = 60
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
export CLOCK_PIN = clk
export CLOCK_PIN_LAYER = M7
export LONG_EDGE_PIN_LAYER = M5
export SHORT_EDGE_PIN_LAYER = M4
export NORTH_PINS = cry_* rst_n
export SOUTH_PINS = trn_*
export WEST_PINS = reg_*
export EAST_PINS = test_mode scan_en scan_in* scan_out*
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

FLOORPLAN_SETTINGS = CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_MASTER MACRO_KINDS MACRO_BANK_REGEX MACRO_KIND_REGEX \
  MACRO_CHANNEL MACRO_HALO CENTRE_MIN_WIDTH CHANNEL_MAX_DENSITY TAP_CELL TAP_DISTANCE \
  CLOCK_PIN CLOCK_PIN_LAYER LONG_EDGE_PIN_LAYER SHORT_EDGE_PIN_LAYER \
  NORTH_PINS SOUTH_PINS WEST_PINS EAST_PINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# scan
export SCAN_SWAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SCAN_NON_SCAN_MASTERS = DFFASRHQN*
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = clk:16 reg_clk:1
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
# the scan enable tree by region, derived in the specification (Scan enable
# tree): leaf groups of 24 enable pins within 30 um, region groups of 6 leaf
# buffers within 50 um, taps of at most eight region buffers within 80 um at
# their centre, and a trunk along the north band from which each tap hangs
# through repeaters 40 um apart. the tree is built again after legalization and
# after the clock tree, from the legal places.
export SCAN_ENABLE_LEAF_BUFFER = BUFx12_ASAP7_75t_L
export SCAN_ENABLE_LEAF_FANOUT = 24
export SCAN_ENABLE_LEAF_SPAN = 30
export SCAN_ENABLE_REGION_BUFFER = BUFx12_ASAP7_75t_L
export SCAN_ENABLE_REGION_FANOUT = 6
export SCAN_ENABLE_REGION_SPAN = 50
export SCAN_ENABLE_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export SCAN_ENABLE_TAP_BUFFER = BUFx16f_ASAP7_75t_L
export SCAN_ENABLE_TAP_FANOUT = 8
export SCAN_ENABLE_TAP_SPAN = 80
export SCAN_ENABLE_TRUNK_STEP = 30
export SCAN_ENABLE_TRUNK_DEPTH = 8
export SCAN_ENABLE_DROP_STEP = 40
export SCAN_ENABLE_DROP_BUFFER = BUFx8_ASAP7_75t_L
export SCAN_OUT_GATE = AND2x2_ASAP7_75t_L
export SCAN_TEST_MODE = test_mode

SCAN_SETTINGS = SCAN_SWAP SCAN_NON_SCAN_MASTERS SCAN_ENABLE SCAN_CHAINS SCAN_IN SCAN_OUT \
  SCAN_ENABLE_LEAF_BUFFER SCAN_ENABLE_LEAF_FANOUT SCAN_ENABLE_LEAF_SPAN SCAN_ENABLE_REGION_BUFFER \
  SCAN_ENABLE_REGION_FANOUT SCAN_ENABLE_REGION_SPAN SCAN_ENABLE_TRUNK_BUFFER SCAN_ENABLE_TAP_BUFFER SCAN_ENABLE_TAP_FANOUT SCAN_ENABLE_TAP_SPAN \
  SCAN_ENABLE_TRUNK_STEP SCAN_ENABLE_TRUNK_DEPTH SCAN_ENABLE_DROP_STEP SCAN_ENABLE_DROP_BUFFER SCAN_OUT_GATE SCAN_TEST_MODE

# spare cells, derived in the specification (Spare cells): full clusters
# in the centre region and the north band, smaller ones in the pin channels
export SPARE_FULL_CELLS = INVx2_ASAP7_75t_L:2 BUFx4_ASAP7_75t_L:1 NAND2x2_ASAP7_75t_L:2 NOR2x2_ASAP7_75t_L:2 \
  NAND3x2_ASAP7_75t_L:1 NOR3x2_ASAP7_75t_L:1 AOI21x1_ASAP7_75t_L:1 OAI21x1_ASAP7_75t_L:1 AOI22x1_ASAP7_75t_L:1 \
  OAI22x1_ASAP7_75t_L:1 AO22x2_ASAP7_75t_L:1 XOR2x2_ASAP7_75t_L:1 XNOR2x2_ASAP7_75t_L:1 SDFHx2_ASAP7_75t_L:1
# the channels hold no registers below their north ends, so their clusters
# take no flop (run r33)
export SPARE_CHANNEL_CELLS = INVx2_ASAP7_75t_L:1 BUFx4_ASAP7_75t_L:1 NAND2x2_ASAP7_75t_L:1 NOR2x2_ASAP7_75t_L:1 \
  AO22x2_ASAP7_75t_L:1
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_L
# a constant 1 for a change, its output open
export SPARE_TIE_HIGH_CELL = TIEHIx1_ASAP7_75t_L
export SPARE_CLOCKED = SDF*
export SPARE_CLOCK = clk
export SPARE_CENTRE_GRID = 3 2
export SPARE_BAND_CLUSTERS = 7
export SPARE_ROWS = 2

SPARE_SETTINGS = SPARE_FULL_CELLS SPARE_CHANNEL_CELLS SPARE_TIE_CELL SPARE_TIE_HIGH_CELL SPARE_CLOCKED SPARE_CLOCK SPARE_CENTRE_GRID SPARE_BAND_CLUSTERS SPARE_ROWS \
  MACRO_MASTER MACRO_CHANNEL MACRO_HALO

# power grid
export PDN_RAIL_WIDTH = 0.018
export PDN_M5_WIDTH = 0.12
# a pitch under 7 um puts a pair of M5 straps over every row span in a
# channel (9 um less the halo on each side).
export PDN_M5_PITCH = 6.48
export PDN_M6_WIDTH = 0.288
export PDN_M6_PITCH = 5.4
export PDN_MACRO_M5_PITCH = 4.32
export PDN_MESH_WIDTH = 1.6
export PDN_MESH_SPACING = 1.0
export PDN_M8_PITCH = 21.6
export PDN_M9_PITCH = 21.6
export PDN_CUT_PITCH_M5_M8 = 0.078
export PDN_CUT_PITCH_M8_M9 = 0.114
# eight rows of V5 at 0.078 um make an M6 pad of 0.6 um, within the
# 0.64 um limit, and give V6 and V7 the same rows.
export PDN_STACK_ROWS = 8

PDN_SETTINGS = PDN_RAIL_WIDTH PDN_M5_WIDTH PDN_M5_PITCH PDN_M6_WIDTH PDN_M6_PITCH \
  PDN_MACRO_M5_PITCH PDN_MESH_WIDTH PDN_MESH_SPACING PDN_M8_PITCH PDN_M9_PITCH PDN_CUT_PITCH_M5_M8 PDN_CUT_PITCH_M8_M9 PDN_STACK_ROWS

# placement
export PLACE_DENSITY = 0.75
export PLACE_SEED = 1
# capacity held back from the global router for pin access and vias on
# M2 to M4. above them no cell pin is reached and the router subtracts the
# grid's straps and stacks itself, so a smaller share is kept back, which
# leaves M6 over the macro row the tracks that its buses need.
export ROUTE_ADJUSTMENT = M2:0.25 M3:0.25 M4:0.25 M5:0.10 M6:0.10 M7:0.10

PLACE_SETTINGS = PLACE_DENSITY PLACE_SEED ROUTE_ADJUSTMENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# reports
export REPORT_PATHS = 10
export REPORT_MD_FROM = modify.fd_* ack_fold.wr_* ack_fold.wb_* forward.return_* forward.wr_source_* forward.wb_source_*
export REPORT_MD_TO = modify.fd_*

REPORT_SETTINGS = REPORT_PATHS REPORT_MD_FROM REPORT_MD_TO

# fast corner for hold, with the macro's typical view
export FAST_LIBS = $(foreach vt,$(call vt_long,$(FLOW_VTS)), \
  $(lib_dir)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(lib_dir)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(lib_dir)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(lib_dir)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz) \
  $(lib_dir)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
  $(lib_dir)/fakeram_256x128.lib

# ports under case analysis in some mode, and the buffer of every other port
export CASE_PORTS = test_mode scan_en
export PORT_BUFFER = BUFx3_ASAP7_75t_L

# later stages run on more threads than placement
LATE_THREADS = 8

# clock tree
export CTS_SPINE_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_TAP_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_SPINE_STEP = 40
export CTS_SPINE_DEPTH = 4
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_MAX_SLEW = 40
export CTS_SLEW_TARGET = 35
# sizes that sharpen a slow clock net, weakest first. BUFx12 drives about as
# BUFx12f with half its input (1.16 against 2.26 fF), so a buffer behind an
# ICGx1 of the RTL can still take a step (run r28: 54.8 ps behind
# forward.return_rx_gate, whose buffer was held at BUFx8)
export CTS_SIZES = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
# drives of a clock gate whose own net is slow, weakest first. the flavor of
# the gate is kept. these gates take the same clock pin load and one site
# more a step.
export CTS_GATE_SIZES = ICGx1 ICGx2 ICGx3 ICGx4 ICGx5
export CTS_WIRE_LAYER = M5
# skew at the registers, routing included, half the tree's 80 ps target
export CTS_SKEW_LIMIT = 40
# leaf groups earlier than the median arrival by more than this get a delay
export CTS_LEAF_WINDOW = 15
export CTS_LEAF_DELAY = BUFx2_ASAP7_75t_L
# the chain that clocks a grade's advanced registers: its source lies within
# the radius of them, in um, and a stage is reckoned at the delay, in ps
export CTS_LAUNCH_RADIUS = 40
export CTS_LAUNCH_BUFFER = BUFx4_ASAP7_75t_L
export CTS_LAUNCH_STAGE_DELAY = 20
export MACRO_CLOCK_LEAD = 25
export MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export MACRO_CLOCK_STEP = 45
export SETUP_MARGIN = 10
export HOLD_MARGIN = 5
# the delay cell gives about 32 ps at FF against 14 ps of the smallest
# buffer, so a hold chain takes fewer cells
export HOLD_BUFFER = HB4xp67_ASAP7_75t_L
export HOLD_DELAY_CELLS = HB4xp67_ASAP7_75t_L
# sign-off drives the inputs with its own cells and read the register port
# paths 4 ps worse at the fast corner than the flow did.
export HOLD_PORT_MARGIN = 12
export HOLD_PORT_SETUP_ROOM = 60

CTS_SETTINGS = SETUP_REPAIR_OPTIONS FAST_LIBS CASE_PORTS PORT_BUFFER CTS_SPINE_BUFFER CTS_TAP_BUFFER CTS_SPINE_STEP CTS_SPINE_DEPTH CTS_BUFFERS \
  CTS_CLUSTER_SIZE CTS_MAX_SLEW CTS_SLEW_TARGET CTS_SIZES CTS_GATE_SIZES CTS_WIRE_LAYER CTS_SKEW_LIMIT CTS_LEAF_WINDOW CTS_LEAF_DELAY \
  CTS_LAUNCH_ADVANCE CTS_LAUNCH_RADIUS CTS_LAUNCH_BUFFER CTS_LAUNCH_STAGE_DELAY SPARE_CLOCK_REACH SPARE_CLOCK_BUFFER MACRO_CLOCK_LEAD MACRO_CLOCK_BUFFER MACRO_CLOCK_STEP SETUP_MARGIN HOLD_MARGIN \
  HOLD_BUFFER HOLD_DELAY_CELLS HOLD_PORT_MARGIN HOLD_PORT_SETUP_ROOM SCAN_IN ROUTE_ADJUSTMENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# routing
export GLOBAL_ROUTE_ITERATIONS = 100
export ANTENNA_MARGIN = 10
export DETAIL_ROUTE_ITERATIONS = 64
export DETAIL_ROUTE_SEED = 0

# extraction of routed wires (flow/extract.tcl), in the open tool's session
# on a DEF. ohms a cut, from the ASAP7 platform's layer RC script in
# OpenROAD-flow-scripts, which sets V1 to V8; the technology LEF has none.
# V7 and above carry the supply mesh alone, which is not extracted.
OPENROAD_EXE ?= openroad
export OPENROAD_EXE
export EXTRACT_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export EXTRACT_CUT_OHMS = V1:17.2 V2:17.2 V3:17.2 V4:11.8 V5:11.8 V6:8.2 V7:8.2 V8:6.3
EXTRACT_SETTINGS = EXTRACT_RULES EXTRACT_CUT_OHMS OPENROAD_EXE

GLOBAL_ROUTE_SETTINGS = SETUP_REPAIR_OPTIONS FAST_LIBS CASE_PORTS PORT_BUFFER HOLD_DELAY_CELLS GLOBAL_ROUTE_ITERATIONS ANTENNA_MARGIN SETUP_MARGIN HOLD_MARGIN \
  ROUTE_ADJUSTMENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER REPORT_PATHS
DETAIL_ROUTE_SETTINGS = FAST_LIBS DETAIL_ROUTE_ITERATIONS DETAIL_ROUTE_SEED $(EXTRACT_SETTINGS) \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER REPORT_PATHS

# repairs on the routed design
# rounds end as soon as no check fails; the detailed routes of each round
# move some loads, so a few nets can take more than three rounds (run r18)
export ECO_ROUNDS = 6
# a failing 2-pin net with a wire this many times its half perimeter is
# split by two repeaters at the far side of its detour
export ECO_DETOUR_RATIO = 4
export ECO_DETOUR_BUFFER = BUFx8_ASAP7_75t_L
# setup repair runs while the worst setup slack is under this many ps and
# aims at it; the extraction is sign-off's, so the margin is the slack that
# the release keeps (specification, Design repair)
export ECO_SETUP_MARGIN = 15
# hold repair on the routed design pads every end to at least zero slack;
# the grade's hold uncertainty and derate are in the constraints, so no
# margin is added or taken off (specification, Design repair)
export ECO_HOLD_MARGIN = 0
export ECO_CLOCK_SLEW_TARGET = 47
# data transition limit of the routed-design repair, 3 ps under the grade's
export ECO_MAX_SLEW = 87
# threshold voltage by slack (flow/vt_recover.tcl): SLVT cells with at least
# VT_RECOVER_SLACK ps of setup slack and at most VT_RECOVER_SLEW ps at their
# outputs take their LVT twin, while the worst setup slack stays at
# VT_RECOVER_KEEP ps or more; VT_RECOVER_BATCH cells are tried at once at
# first, and at most VT_RECOVER_TRIES batches are timed.
export VT_RECOVER_SLACK = 30
export VT_RECOVER_SLEW = 60
export VT_RECOVER_KEEP = 40
export VT_RECOVER_BATCH = 512
export VT_RECOVER_TRIES = 4000

# a clock trunk's shape off the trunk layers farther than TRUNK_PIN_REACH um
# from each pin of its net is a track jog of the router, the own trunk
# check's rule; the trunk is routed again with every net on the trunk
# layers within TRUNK_JOG_CLEARANCE um of the jog (flow/trunk_jogs.tcl).
# the clearance takes in the neighbours that held the trunk's next track
# (run r40: 3.0 um around the jog of run r39 took 142 nets, and the
# reroute left no jog and no routing violation)
export TRUNK_PIN_REACH = 1.0
export TRUNK_JOG_CLEARANCE = 3.0

ECO_SETTINGS = TRUNK_PIN_REACH TRUNK_JOG_CLEARANCE SETUP_REPAIR_OPTIONS ECO_DETOUR_RATIO ECO_DETOUR_BUFFER FAST_LIBS CASE_PORTS PORT_BUFFER ECO_CLOCK_SLEW_TARGET ECO_MAX_SLEW VT_RECOVER_SLACK VT_RECOVER_SLEW VT_RECOVER_KEEP VT_RECOVER_BATCH VT_RECOVER_TRIES CTS_SIZES CTS_GATE_SIZES ECO_ROUNDS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ANTENNA_MARGIN DETAIL_ROUTE_ITERATIONS \
  DETAIL_ROUTE_SEED $(EXTRACT_SETTINGS) ROUTE_ADJUSTMENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# fill and hand-off
export FILL_CELLS = $(foreach vt,$(FLOW_VTS) R,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
PYTHON_EXE ?= python3
GDS_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELLS = $(foreach vt,$(FLOW_VTS) R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# the macro is a black box with no layout of its own
GDS_ALLOW_EMPTY = ^fakeram_

# wire off the trunk layers up to this length is taken as the access to a
# pin on M1 through the via stack.
export TRUNK_ACCESS_LENGTH = 1.0

FINAL_SETTINGS = FAST_LIBS CASE_PORTS FILL_CELLS $(EXTRACT_SETTINGS) REPORT_PATHS TRUNK_ACCESS_LENGTH
