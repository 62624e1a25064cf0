export PLATFORM       = asap7
export DESIGN_NAME    = trie_partition
export FLOW_SCRIPTS   = flow/scripts

# SYNTHESIS
# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE            = constraints/trie_partition.flow.sdc
export FLOW_SDC            = constraints/trie_partition.flow.sdc

# LIBRARIES
# LVT first, SLVT for repair and the clock cells. RVT is read for the port driver and the RTL's clock gate, which the
# tree step replaces.
export ASAP7_USE_VT  = LVT SLVT RVT
export CORNERS       = slow fast
export MEMORIES      = fakeram_256x128 fakeram7_128x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The outline holds the first synthesis (4,299.4 um2, macros included) at 53%. The core is 319 rows tall,
# the least that holds the 84-um banks, and 1,744 sites wide.
export DIE_AREA        = 0 0 95.256 87.21
export CORE_AREA       = 0.54 0.54 94.716 86.67
export FOOTPRINT_TCL   = $(FLOW_SCRIPTS)/partition_pins.tcl
export PRE_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/partition_macros.tcl
export LOOP_CHANNEL    = 30.0
export PASS_BAND_DENSITY = 0.55
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL         = $(FLOW_SCRIPTS)/partition_pdn.tcl

# PLACEMENT
export SCAN_CHAINS     = 4
export SCAN_CHAIN_FIRST = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
# Spare groups for changes in the metal layers: each a name and the instances it stands beside, where a macro
# stands for the cells on its own nets. Every group holds these cells (LVT) and a tie cell, in three rows.
export SPARE_GROUPS    = {node_a u_node_a.*} {node_b u_node_b.*} {write_buffer u_write_buffer.*} \
                         {root_step u_root_step.*} {class_step class_* u_class_ram.*}
export SPARE_CELLS     = SDFHx1 4 NOR2x1 4 INVx1 4 NAND2x1 2 AND2x2 2 OR2x2 2 XNOR2x1 2 AND4x1 1 AO22x1 2 AO21x1 2 \
                         OA21x2 2 AOI21x1 1 BUFx4f 2
export SPARE_ROWS      = 3
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spare_cells.tcl
export PLACE_DENSITY   = 0.62
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export TNS_END_PERCENT = 100

# CLOCK TREE
# The RTL's clock gates (ICGx1, RVT) set the depth to which the tree balances every branch, so the tree takes the
# kit's ICGx4 in SLVT in their place, and its buffers in SLVT (Clock trees).
export CLOCK_GATE_CELL  = ICGx4_ASAP7_75t_SL
export PRE_CTS_TCL      = $(FLOW_SCRIPTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Registers that take inputs are clocked this far ahead of the tree's own latency, in ps. The input budgets' least
# delay is 0 at the mean arrival, against which hold takes the register's late arrival, 14 ps (SS) after its
# middle through the derates. Trials left 1,340 hold cells at 5 ps, 1,205 at 15 and 1,617 at 30.
export PORT_CLOCK_LEAD = 15
export POST_CTS_TCL     = $(FLOW_SCRIPTS)/post_cts.tcl
# Endpoints within 15 ps of the hold margin on global routes lost at most 2.4 ps to sign-off's extraction in
# runs p9 and t15, and all endpoints 5.8 ps at the first percentile. The repair on routed wires keeps 5 ps.
export HOLD_SLACK_MARGIN = 6

# GLOBAL ROUTING
# The repair at this stage is the hook's, so that hold repair alone takes the hold buffers.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_repair.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
