# ============================================================================
# config.mk : flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
ifeq ($(KIT),sky130hd)
KIT_DIR              = $(FLOW_HOME)/platforms/sky130hd
SRAM_DIR             = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SYNTH_LIBS           = $(KIT_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
MACRO_LIBS           = $(SRAM_DIR)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
DONT_USE_CELLS       = *probe* *lpflow*
TIE_HIGH             = sky130_fd_sc_hd__conb_1 HI
TIE_LOW              = sky130_fd_sc_hd__conb_1 LO
PASS_BUFFER          = sky130_fd_sc_hd__buf_2 A X
ABC_DRIVER           = sky130_fd_sc_hd__buf_4
TECH_LEF             = $(KIT_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF             = $(KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef
MACRO_LEF            = $(SRAM_DIR)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
else
KIT_DIR              = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM                 = RM_IHPSG13_1P_256x64_c2_bm_bist
TECH_LEF             = $(KIT_DIR)/lef/sg13g2_tech.lef
CELL_LEF             = $(KIT_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEF            = $(KIT_DIR)/lef/$(SRAM).lef
SLOW_LIBS            = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SYNTH_LIBS           = $(SLOW_LIBS)
MACRO_LIBS           = $(KIT_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
SLOW_MACRO_LIBS      = $(BUILD)/kit/$(SRAM)_slow_1p08V_125C.lib
FAST_LIBS            = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
FAST_MACRO_LIBS      = $(BUILD)/kit/$(SRAM)_fast_1p32V_m55C.lib
TYP_LIBS             = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TYP_MACRO_LIBS       = $(BUILD)/kit/$(SRAM)_typ_1p20V_25C.lib
DONT_USE_CELLS       = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
TIE_HIGH             = sg13g2_tiehi L_HI
TIE_LOW              = sg13g2_tielo L_LO
PASS_BUFFER          = sg13g2_buf_1 A X
ABC_DRIVER           = sg13g2_buf_4
endif

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
CLOCK_PERIOD_PS      = 7500
ABC_LOAD_FF          = 6

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline was fixed at RTL freeze (commit e702ebb), where the synthesized
# cells and the eight macros fill 46.0% of it, twice as wide as high
CORE_WIDTH           = 3060.96
CORE_HEIGHT          = 1530.90
DIE_MARGIN           = 10
MACRO_WEST_GAP       = 150
MACRO_CHANNEL        = 100
MACRO_BACK_GAP       = 10
MACRO_HALO_X         = 10
MACRO_HALO_Y         = 5
PIN_ORDER            = flow/pin_order.cfg
ROUTING_LAYERS       = Metal2-Metal5
SCAN_CHAINS          = 16

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
PLACE_DENSITY        = 0.62
TIMING_DRIVEN        = 1
REPEATER_DONT_USE    = sg13g2_buf_1 sg13g2_buf_2
# Routing results repeat exactly only at the same thread count
THREADS              = 14

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
CTS_BUFFERS          = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_ROOT_BUFFER      = sg13g2_buf_16
CTS_CLUSTER_SIZE     = 8
CTS_CLUSTER_DIAMETER = 100
CTS_BUF_DISTANCE     = 150
CTS_WIRE_LAYER       = Metal5
CTS_LEAF_REACH       = 200
CTS_LEAF_WINDOW      = 0.1
CTS_SINK_REACH       = 400
HOLD_MARGIN          = 0.05

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
FILL_CELLS           = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
ANTENNA_CELL         = sg13g2_antennanp
ROUTE_ITERATIONS     = 64

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
ECO_SLEW_MARGIN      = 10
ECO_DRIVE_BUFFER     = sg13g2_buf_8
# Clock pin slew at slow above which a leaf net is split: the sign-off limit
# is 150 ps at typical, and r10's one pin over it read 1.28 times that at slow
ECO_CLOCK_SLEW       = 0.16
# SRAM input slew at slow above which the net is buffered beside the pin,
# 0.145 ns under the macro's limit of 0.595 ns
ECO_MACRO_SLEW       = 0.45
# Driver slew at slow above which a net on a failing setup path is buffered:
# the kit's limit is 2.5 ns, and well-buffered nets stay under 0.7 ns
ECO_PATH_SLEW        = 1.0
# Setup slack that the ECO's repair aims for on its own timing, which
# estimates the nets it changes: r13's two rounds each ended repair at zero
# and measured -0.254 and -0.257 ns once routed and extracted
ECO_SETUP_MARGIN     = 0.3
# How far after the port registers' mean clock arrival at slow a port
# register may be and still take a useful skew buffer (sign-off bound 0.5 ns)
ECO_PORT_WINDOW      = 0.2
# Cells that a delay cell on a failing setup path may become, fastest first
ECO_HOLD_SWAP        = sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
# Setup slack below which the last ECO stage resizes the buffers of a path on
# the extracted wires, kept above zero for the change of the resized cells'
# own routes, and the sizes that it may give them
ECO_FIX_MARGIN       = 0.05
ECO_FIX_BUFFERS      = sg13g2_buf_4 sg13g2_buf_8
# A branch of the register clock tree whose earliest register arrives more
# than this after the register mean at slow (ns) loses its buffers that split
# no wire, and a tree buffer more than ECO_CLOCK_DETOUR (um) outside the box
# of its driver and loads counts as a detour
ECO_CLOCK_LATE       = 0.3
ECO_CLOCK_DETOUR     = 100
