# cld_chip on OpenROAD-flow-scripts, ihp-sg13g2

export DESIGN_NAME = cld_chip
export DESIGN_NICKNAME = cld_chip
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(dir $(DESIGN_CONFIG))
include $(FLOW_DIR)kit.mk

# Netlist and constraints come from the top-level Makefile
export SYNTH_NETLIST_FILES ?= $(NETLIST)
export SDC_FILE ?= $(FLOW_SDC)

# SRAM views beside the platform's cells; the pad views come with FOOTPRINT_TCL
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_SLOW_LIBS)
export ADDITIONAL_FAST_LIBS = $(SRAM_FAST_LIBS)
export ADDITIONAL_TYP_LIBS = $(SRAM_TYP_LIBS)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(call sram_view,gds,$(m).gds))
export CORNERS = slow fast

# Every stage's wire and via parasitics, with the technology LEF's cut resistances
export LAYER_PARASITICS_FILE = $(FLOW_DIR)layer_rc.tcl

# Outline
# The south edge sets the die: 26 pads of 80 um, 20 um of I/O filler beside its two supply
# pads, two 180 um corners, the 70 um bond pads and the 70 um seal-ring offset on each side
# give 2080 + 20 + 360 + 280 = 2740 um. Inside the 180 um pad cells a 40 um margin holds the
# core ring. On the site grid (0.48 um) and the rows (3.78 um) the core is 2019.84 by 2018.52 um.
export DIE_AREA = 0 0 2740 2740
export CORE_AREA = 360 359.10 2379.84 2377.62

export FOOTPRINT_TCL = $(FLOW_DIR)pad_ring.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macro_place.tcl
export PDN_TCL = $(FLOW_DIR)power_grid.tcl
export SRAM_HALO = 20
export MACRO_PLACE_HALO = $(SRAM_HALO) $(SRAM_HALO)

# Scan: flops take their scan twins after the floorplan, chains are stitched after a first placement
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)scan_stitch.tcl
export SCAN_CHAINS = 8

# Placement
# The pads drive the ports, so they get no buffers. Global placement follows wire length alone.
export DONT_BUFFER_PORTS = 1
export GPL_TIMING_DRIVEN = 0
export PLACE_DENSITY = 0.45
# SRAM read registers go beside their macros' output pins after global placement, the flash clock's
# buffer beside its pad, a driver beside every other output pad's input, and the flash port's output
# registers beside their pads' drivers
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)place_moves.tcl
export FLASH_CLOCK_BUFFER = sg13g2_buf_8
export PAD_DRIVER = sg13g2_buf_8
export FLASH_REGISTER_INSET = 20

# Spare cells for metal-only fixes, placed after detailed placement in groups of the mix below (name and
# cell), 2.5% of the logic cells in all, over tiles of 250 um by their logic, a control unit's flop counting
# as ten cells. The mix follows the cells that synthesis gives control logic here (the plan derives it).
export SPARE_SHARE = 0.025
export SPARE_TILE = 250
export SPARE_CONTROL_WEIGHT = 10
export SPARE_CONTROL_UNITS = u_core.u_lookup.* u_core.u_order_queue.* u_core.u_resp.* u_core.u_flash_seq.* \
  u_core.u_dict_load.* u_core.u_fill.* u_core.u_bist.* u_core.u_clk_rst.* u_core.[a-tv-z]*
export SPARE_GROUP = nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nand2_2 sg13g2_nand2_1 \
  nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1 inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 inv_2 sg13g2_inv_1 \
  a21oi_0 sg13g2_a21oi_1 a21oi_1 sg13g2_a21oi_1 a21oi_2 sg13g2_a21oi_1 \
  o21ai_0 sg13g2_o21ai_1 o21ai_1 sg13g2_o21ai_1 o21ai_2 sg13g2_o21ai_1 \
  and2_0 sg13g2_and2_1 and2_1 sg13g2_and2_1 or2 sg13g2_or2_1 xor2 sg13g2_xor2_1 xnor2 sg13g2_xnor2_1 \
  mux2 sg13g2_mux2_1 flop_0 sg13g2_dfrbp_1 flop_1 sg13g2_dfrbp_1 tie_hi sg13g2_tiehi
export SPARE_TIE_FANOUT = 8
export SPARE_DOMAIN_FLOPS = 8
export SPARE_DOMAIN_MIN = 2

# Core reset tree: a trunk from the synchronizer to a tap in each channel, band and the west column, and
# below each tap a tree within the kit's fanout limit. It is built on the global placement before the
# first repair, and its cells are kept from the repairs from then on.
export PRE_RESIZE_TCL = $(FLOW_DIR)reset_tree.tcl
export RESET_TREE_FANOUT = 8
export RESET_TRUNK_BUFFER = sg13g2_buf_16
export RESET_TRUNK_SPACING = 400
export RESET_TREE_BUFFER = sg13g2_buf_8
export RESET_LEAF_BUFFER = sg13g2_buf_4
export RESET_TREE_INVERTER = sg13g2_inv_4

# Placement repair: after detailed placement, setup repair in every mode at once. Without it
# placement missed the core clock by 3.6 ns on weak drivers alone (run flow-02).
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)place_repair.tcl
export MODE_SDCS = $(foreach mode,func bist shift,$(dir $(FLOW_SDC))$(mode).sdc)

# Clock tree: our own trunk for the core clock, from the south-west pad to the sinks' centroid
# and on to a tap in each SRAM channel and in the west column; the tree builder below the taps.
# The kit's fanout limit of 8 binds the clock nets too.
export PRE_CTS_TCL = $(FLOW_DIR)clock_trunk.tcl
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_TRUNK_SPACING = 400
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# Balance behind the tree: delay cells bring each branch's registers to the latest branch, and
# delay cells or buffers hold the SRAMs' clock pins 0.30 to 0.45 ns ahead of the latest register.
# That lead is useful skew for the SRAM reads, which bind at 7.5 ns (flow-17): a data bank's read
# into its register takes 7.48 of the 7.5 ns before any clock, and its inputs have over 0.6 ns to
# spare. 0.45 ns keeps the skew over all sinks within the 0.6 ns target.
export CLOCK_BALANCE_PORT = core_clk
export CLOCK_DELAY_CELL = sg13g2_dlygate4sd1_1
export CLOCK_SRAM_DELAY_CELL = sg13g2_buf_2
export CLOCK_SRAM_LEAD = 0.45
export CLOCK_SRAM_LEAD_MIN = 0.30
# and each SRAM pin 0.15 ns ahead of its own read registers where those arrive early
export CLOCK_SRAM_READ_LEAD = 0.15

# Port registers' clocks: the strobe's rising-edge capture registers level with its falling-edge
# ones. In shift each test clock mux's rising-edge registers are delayed toward the core's, to 0.3 ns
# before them at most, and the strobe registers stand up to 1.30 ns after them. That figure is taken
# before the core balance. With the port nets extracted as sign-off sees them, the 7.5 ns tree came out
# 0.3 ns shorter and 1.55 ns put the strobe group 1.233 ns from the mean in shift, over the 1.2 ns port
# skew bar (flow-18); the ECO's trim of the flash_dq hold chains gives back the setup that 0.25 ns less
# costs. With the spares in, the 7.5 ns grade's falling-edge capture of flash_dq[7] missed shift setup by
# 0.006 ns at sign-off (signoff-11), so that grade's strobe group stands 1.40 ns late.
export CLOCK_PORT_BUFFER = sg13g2_buf_4
export CLOCK_STROBE_LEAD = 0.0
export CLOCK_TEST_LAG = 0.3
export CLOCK_STROBE_SHIFT_LATE = $(if $(filter 7.5,$(CORE_PERIOD)),1.40,1.30)

# Repair behind the tree: the stock repair is skipped for our own, which reads the constraints
# again with the tree built. Hold into the SRAMs needs margin at the slow corner.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.1

# Signals on Metal1 to Metal5: routes from Metal2 up, Metal1 only for pin access beside the
# rails. The grid takes TopMetal1, TopMetal2 and Metal5 over the SRAMs.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(FLOW_DIR)tracks.tcl

# Global routing: our layer adjustments, and the repairs after it in every mode. Then the core
# clock is balanced again on the global routes: leaves whose latest register is more than
# CLOCK_LEAF_LATE after the median take a larger driver, and the SRAM clock pins are set into their
# window again.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)clock_route_balance.tcl
export CLOCK_LEAF_LATE = 0.1
export CLOCK_LEAF_BUFFERS = $(CTS_BUF_LIST)
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Fill cells alone, since the kit's decap cells break rule M1.b once routed
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
