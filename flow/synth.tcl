# l2x_slice synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# generic synthesis, flat
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :coarse {*}$synth_args
yosys proc
flatten

# Keep each register whose output wire is marked keep, such as the reset
# copies of each region. Otherwise opt_merge folds equal registers into one.
setattr -set keep 1 w:* a:keep %i {%ci1:+$dff[Q]} {t:$dff} %i
synth -flatten -run coarse:fine {*}$synth_args

# refuse memories that would become flops
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
    --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Gate the clock of every enabled register group of at least
# CLOCK_GATE_MIN_FLOPS flops. Yosys ties the test enable low; the scan
# script moves it to scan_en.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# map latches and flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# map logic
abc {*}$abc_args
splitnets
opt_clean -purge

# ties and port buffers
hilomap -singleton \
    -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
    -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$::env(CLOCK_GATE_CELL)
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
