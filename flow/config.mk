# l2x_slice synthesis settings for OpenROAD-flow-scripts

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME = l2x_slice
export DESIGN_NICKNAME = l2x_slice
export PLATFORM = asap7

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export VERILOG_TOP_PARAMS = WINDOW_DEPTH 2
export SDC_FILE = $(PROJECT_ROOT)/constraints/l2x_slice_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# memory macros, black boxes in synthesis
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SYNTH_BLACKBOXES = fakeram_256x128 fakeregfile_64x64

# cells: LVT for flops and clock cells, SLVT where ABC needs speed
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# Leave adders to ABC and skip the generic ABC pass. The kit's full and half
# adder cells are too slow for this clock.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# own script, which infers the fine clock gates ahead of flop mapping
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 8
