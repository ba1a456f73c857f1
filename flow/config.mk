PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json

# design
export DESIGN_NAME = hdr_stitch
export PLATFORM = asap7
export NUM_CORES = 8
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))"))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/func.sdc
export CLOCK_PORTS = $(shell $(PYTHON_EXE) -c "import json; print(' '.join(c['port'] for c in json.load(open('$(DESIGN_JSON)'))['clocks']))")
export RESET_PORTS = $(shell $(PYTHON_EXE) -c "import json; d = json.load(open('$(DESIGN_JSON)')); print(' '.join(r['port'] if isinstance(r, dict) else r for r in [d.get('reset')] + (d.get('more_resets') or []) if r))")

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# the constraints drive inputs from BUFx2_ASAP7_75t_R, so RVT buffers are read but never used
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_keep.tcl
export ABC_AREA ?= 0
export SYNTH_HIERARCHICAL ?= 0
export SKIP_REPORT_METRICS = 1

# floorplan and placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export CORE_WIDTH = 292.14
export CORE_HEIGHT = 146.07
export TAP_DISTANCE = 30
export PLACE_DENSITY = 0.52
export SCAN_MAX_LENGTH = 800
export CHANNEL_GROWTH = 1.15

# clock tree
export CLOCK_TRUNK_DRIVER = BUFx24_ASAP7_75t_SL
export CLOCK_TAP_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_PAD_CELL = BUFx4_ASAP7_75t_SL
export CLOCK_PAD_DELAY = 22
export CLOCK_BRANCH_CELL = BUFx12f_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
export CLOCK_FEED_CELL = BUFx4_ASAP7_75t_SL
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ROOT_BUF = BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 30
export CLOCK_LEAF_REACH = 25
export CLOCK_BRANCH_PAD_CELL = BUFx12f_ASAP7_75t_SL
export CLOCK_BRANCH_PAD_DELAY = 19
export CLOCK_BRANCH_TARGET = 85
export CLOCK_BRANCH_PAD_ERROR = 1.1
export MACRO_CLOCK_LEAD_MIN = 60
export MACRO_CLOCK_LEAD_MAX = 100
export MACRO_CLOCK_CELL = BUFx8_ASAP7_75t_SL
export MACRO_CLOCK_CELL_DELAY = 20
export CTS_HOLD_SLACK_MARGIN = 12
# The hold margin on the global routes is twice the 5 ps goal at FF: on release 1.1's database a
# margin of 5 ps came out of the extraction at +1.2 ps (runs/eco1.rst).
export GRT_HOLD_SLACK_MARGIN = 10
# percent below the slew and capacitance limits for the repair on the global routes (flow/global_route.tcl)
export GRT_SLEW_MARGIN = 25

# routing and finish
export FILLER_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# post-route ECO
# The routed database is repaired where hold at a corner is under ECO_HOLD_GOAL (ps), to
# ECO_HOLD_MARGIN, which allows for the estimated wires of the new cells: in trial eco-held a
# margin of 8 ps came out of the extraction at +4.9 ps (runs/runs.rst). The hold buffers leave at
# least ECO_HOLD_SETUP_MARGIN (ps) of setup slack on the paths that they lengthen.
export ECO_HOLD_GOAL = 5
export ECO_HOLD_MARGIN = 10
export ECO_HOLD_SETUP_MARGIN = 2
# Clock nets with a pin over ECO_CLOCK_SLEW_LIMIT (ps) at TT on the extraction are split between
# their driver and a copy of it (flow/eco.tcl): the specification's 60 ps, less 5 ps for the
# estimate of the new wires.
export ECO_CLOCK_SLEW_LIMIT = 55
# route passes of each ECO route attempt, after which the held nets at the markers left are
# released for the next attempt (flow/eco_route.tcl)
export ECO_ROUTE_ITERATIONS = 8
# slew and capacitance repair in the ECO (off: its route did not converge, runs/eco.rst), and its
# margin in percent below the limits, for the wires that it adds (flow/eco.tcl)
export ECO_REPAIR_ELECTRICAL = 0
export ECO_SLEW_MARGIN = 5
