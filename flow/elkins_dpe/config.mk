export DESIGN_NAME = elkins_dpe
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(DESIGN_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/elkins_dpe.flow.sdc

# memories and partitions
# The channel partition is a black box, timed by the views written from its
# own database in one session per corner.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
DPE_CHANNEL_VIEWS_DIR ?= $(PROJECT_ROOT)/build/dpe_channel/views
DPE_CHANNEL_GDS ?= $(PROJECT_ROOT)/build/dpe_channel/final.gds
VIEWS_DIR = $(DPE_CHANNEL_VIEWS_DIR)
export SYNTH_BLACKBOXES = dpe_channel
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(VIEWS_DIR)/dpe_channel.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds $(DPE_CHANNEL_GDS)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                        $(VIEWS_DIR)/dpe_channel_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(VIEWS_DIR)/dpe_channel_fast.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
                       $(VIEWS_DIR)/dpe_channel_typ.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_REGISTERS = 8
export SCAN_ENABLE_PORT = scan_en

# floorplan
# STRIP_ROWS sets the height of the top's strip above the partition row.
# Each record macro stands over the channel east of the partition that
# RECORD_CHANNELS names, pair 0's macro between u_channel0 and u_channel1 and
# pair 1's between u_channel2 and u_channel3. Over a channel the band under a
# macro carries 33 partition nets and the macro's 77 signal nets, against
# 105 and 154 under the release 1.1 pair over u_channel3.
export PARTITION = dpe_channel
export PARTITION_CHANNEL = 30
export STRIP_ROWS = 64
export ROW_BREAK_SITES = 6
export CORE_MARGIN = 10
export REMOVE_ABC_BUFFERS = 1
export TIE_SEPARATION = 0
export PARTITION_CHAINS = 4
export RECORD_SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
export RECORD_CHANNELS = 0 2
export RECORD_HALO_X = 10
export RECORD_HALO_SOUTH = 20

# pins
export SIDE_PIN_LAYER = Metal3
export SIDE_PIN_PITCH = 1.68
export NORTH_PIN_LAYER = Metal4
export NORTH_PIN_PITCH = 1.92
export WEST_PINS = adc_valid adc_data0* adc_data1* adc_data2* adc_data3*
export EAST_PINS = stream_valid stream_data*
export NORTH_PINS = scan_in* rst_n clk ring_rst_n ring_clk ring_in_valid ring_in_data* \
  ring_out_valid ring_out_data* scan_en scan_mode scan_out*

# power grid
# The outermost TopMetal2 straps stand PDN_TOPMETAL2_EDGE from the core edge,
# far enough in that the southern pair crosses the partitions' supply pins.
# Width plus spacing of the TopMetal2 straps stays 18 um, which keeps the
# outermost straps centred on the taps' y.
export PDN_TOPMETAL1_WIDTH = 8.0
export PDN_TOPMETAL1_SPACING = 4.0
export PDN_TOPMETAL1_PER_PARTITION = 16
export PDN_TOPMETAL2_WIDTH = 12.0
export PDN_TOPMETAL2_SPACING = 6.0
export PDN_RAIL_VIA_COLUMNS = 10
export PDN_TOPMETAL2_PITCH = 40
export PDN_TOPMETAL2_EDGE = 12.0
export PDN_MACRO_METAL5_WIDTH = 1.6
export PDN_MACRO_METAL5_PITCH = 15.12

# placement
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# At 0.55 the placer spread the estimator's multipliers along the strip, and their
# first stage missed by 0.7 ns after repair. At 0.70 it closed.
export PLACE_DENSITY = 0.70
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1

# clock tree
# The partitions' tree has its own buffer distance, since their pins lie up
# to 2.7 mm from the root and shorter hops only add latency.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export CTS_ROOT_BUFFER = sg13g2_buf_16
export CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_WIRE_LAYER = Metal4
export PARTITION_CLOCK_BUF_DISTANCE = 300
export TRUNK_TAPS = 16
export TRUNK_BUF_DISTANCE = 300
export CLOCK_GATE_SPLIT_GAP = 400
export CLOCK_DELAY_BUFFER = sg13g2_buf_4
export CLOCK_PAD_CELL = sg13g2_dlygate4sd3_1
export CLOCK_PAD_DELAY = 0.75
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export SRAM_CLOCK_LEAD = 0.5
export SRAM_CLOCK_BUFFER_DELAY = 0.2

# routing
# the last net-repair pass repairs hold to this margin
export ECO_FINAL_HOLD_MARGIN = 0.1
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_DIODE_PIN = A
export ANTENNA_ROUNDS = 3
# OpenROAD counts a macro pin's gate area but none of its partial metal, and
# reads about one unit less than the kit's deck on the same net. The record
# macros' inputs hide up to 9 units in their own metal, so every repair holds
# nets 10 percent (20 units) under the rule of 200, and the cumulative step
# adds each macro input's own metal from these LEFs.
export ANTENNA_MARGIN = 10
export ANTENNA_MACRO_LEFS = $(ADDITIONAL_LEFS)
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
