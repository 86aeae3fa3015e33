export DESIGN_NAME = dpe_channel
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(DESIGN_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/dpe_channel.flow.sdc

# memories
# The flow's copy of the 64x64 Liberty gives A_DOUT a maximum capacitance of
# 6.4e-14 pF, which stops repair_design, so every view comes from the PDK.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
                         $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds \
                        $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x16_c2_bm_bist.gds
SRAM_SLOW_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
                 $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib
SRAM_FAST_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib \
                 $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib
SRAM_TYP_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
                $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_TYP_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
# Flat synthesis keeps the register names with their instance path, which the
# scan and floorplan scripts use, and lets the clock gate test pins be tied to
# scan_en inside the netlist.
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_REGISTERS = 8
export SCAN_ENABLE_PORT = scan_en

# floorplan
# The die area is budgeted at 970,200 um2. The gapless record sequence added
# about 2,300 um2 of cells, which at 52% made the die 976,700 um2, so the
# planned utilization is 52.3% (969,400 um2).
export CORE_UTILIZATION = 52.3
export CORE_ASPECT_RATIO = 1.6
export CORE_MARGIN = 6.72
export REMOVE_ABC_BUFFERS = 1
export TIE_SEPARATION = 0

# macros
# The stacks sit at the two ends of the core, and MACRO_EXIT is the least
# exit that the core width must leave between them. The lower coefficient
# macro's nets run along its channel to the exit, since no vertical layer
# crosses a macro. At 40 um that channel overflowed in global routing, so it
# is 80 um.
export COEF_SRAM = RM_IHPSG13_1P_64x64_c2_bm_bist
export RECORD_SRAM = RM_IHPSG13_1P_512x16_c2_bm_bist
export COEF_CHANNEL = 80
export RECORD_CHANNEL = 40
export MACRO_HALO_X = 15
export MACRO_HALO_Y = 5
export MACRO_EXIT = 70
# The channel buffers drive up to 0.21 pF along the lower coefficient macro,
# which gave buf_2 0.91 ns of slew against the macro's 0.595.
export CHANNEL_BUFFER = sg13g2_buf_8
export MACRO_ORIENTATION = MX

# pins
export PIN_LAYER = Metal4
export PIN_GROUPS = {clk rst_n} {in_valid in_data*} {acq_run cap_start} \
  {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata* cfg_status*} \
  {rec_read rec_addr* rec_data*} {dly_load dly_int* dly_frac*} {out_valid out_data*} \
  {scan_en scan_mode scan_in* scan_out*}

# power grid
export PDN_METAL5_WIDTH = 1.4
export PDN_METAL5_PITCH = 75.6
# The TopMetal1 straps are also the partition's supply pins, which carry the
# current down the partition at the top, where they are the only upright metal.
export PDN_TOPMETAL1_WIDTH = 8.8
export PDN_RAIL_VIA_COLUMNS = 5
export PDN_TOPMETAL1_PITCH = 75.6
export PDN_MACRO_METAL5_WIDTH = 1.6
export PDN_MACRO_METAL5_PITCH = 15.12

# scan
export SCAN_CHAINS = 4

# placement
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PLACE_DENSITY = 0.60
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1

# clock tree and routing
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export CTS_ROOT_BUFFER = sg13g2_buf_16
# Below its root the tree takes buf_8 at most. With buf_16 throughout it had
# 28% more area for about 0.1 ns less skew at the slow corner.
export CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8
export CTS_WIRE_LAYER = Metal4
export CLOCK_TRIM_NS = 0.07
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export SRAM_CLOCK_LEAD = 0.5
export SRAM_CLOCK_BUFFER_DELAY = 0.2
export SLEW_MARGIN = 25
export CAP_MARGIN = 10
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_DIODE_PIN = A
export ANTENNA_ROUNDS = 3
export ANTENNA_MARGIN = 10
# the memories' LEFs, whose inputs' own metal the cumulative antenna step adds
export ANTENNA_MACRO_LEFS = $(ADDITIONAL_LEFS)
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
