export PLATFORM       = asap7
export DESIGN_NAME    = mashhad_pcl
export FLOW_SCRIPTS   = flow/scripts

# SYNTHESIS
# The netlist comes from the project's own synthesis step, with the partition as a hardened block.
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE            = constraints/mashhad_pcl.flow.sdc
export FLOW_SDC            = constraints/mashhad_pcl.flow.sdc

# LIBRARIES
# LVT first, SLVT for repair and the clock cells. RVT is read for the port driver and the RTL's clock gate, which the
# tree step replaces.
# The partitions' memories are read too, for the derates of flat timing.
export ASAP7_USE_VT  = LVT SLVT RVT
export CORNERS       = slow fast
export MEMORIES      = fakeram7_2048x39 fakeram_256x128 fakeram7_128x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef) $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_SLOW)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_FAST)

# FLOORPLAN
# Two partitions west and two east of a 140-um spine, a channel under 12 um between the rows, and 8-um bands
# of top rows along the north and south edges. The tables stand 12 um above the core's south edge and 5 um
# from the partitions.
export DIE_AREA        = 0 0 331.592 203.60
export CORE_AREA       = 0.54 0.54 331.052 203.06
export SPINE_WIDTH     = 140.0
export ROW_CHANNEL     = 11.9
export EDGE_BAND       = 8.0
export TABLE_EDGE_GAP  = 5.0
export TABLE_SOUTH_BAND = 12.0
export FOOTPRINT_TCL   = $(FLOW_SCRIPTS)/top_floorplan.tcl
export PRE_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL         = $(FLOW_SCRIPTS)/top_pdn.tcl

# PLACEMENT
# Chains 0 to 15 run through the partitions' chains of 392 or 393 flops, cut off their ports in the layout, and
# take 208 of the top's own flops each, so that all 20 chains hold about 600. Chains 16 to 19 share the rest.
export SCAN_CHAINS     = 20
export SCAN_CHAIN_FIRST = 0
export SCAN_CROSSING_FLOPS = 208
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
# Spare groups for changes in the metal layers: each a name and the instances it stands beside, where a macro
# stands for the cells on its own nets. A join step is its stage's registers and the table beside it. The top's
# groups hold a second slice of 2 registers, 4 NOR2, 2 INV and 2 AO22, since a change here spans more bits.
export SPARE_GROUPS    = {intake u_intake.*} {source_port u_l4.u_source_port.*} \
                         {destination_port u_l4.u_destination_port.*} {protocol u_l4.u_protocol.*} \
                         {slots u_slots.* u_tokens.*} \
                         {join_16 u_join.status_16* u_join.source_16* u_join.u_table_t0.*} \
                         {join_17 u_join.status_17* u_join.source_17* u_join.u_table_t1.*} \
                         {join_18 u_join.status_18* u_join.source_18* u_join.u_table_t2.*} \
                         {join_19 u_join.status_19* u_join.source_19* u_join.u_table_t3.*} \
                         {result u_join.res_*}
export SPARE_CELLS     = SDFHx1 6 NOR2x1 8 INVx1 6 NAND2x1 2 AND2x2 2 OR2x2 2 XNOR2x1 2 AND4x1 1 AO22x1 4 AO21x1 2 \
                         OA21x2 2 AOI21x1 1 BUFx4f 2
export SPARE_ROWS      = 3
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spare_cells.tcl
export PLACE_DENSITY   = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_ports.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
# After that repair and its legalization, a port's first cell that stands outside its edge band is fixed at
# the free site nearest its pin in the band.
export PLACE_EDITS_TCL = $(FLOW_SCRIPTS)/port_band.tcl
export TNS_END_PERCENT = 100

# CLOCK TREE
# The tree reaches the partitions' registers through the insertion delay of their views. Its gates and buffers are
# SLVT, as in the partition. The partitions' feed stays LVT: its long legs take about 23 ps of its delay in wire, the
# same at every corner, and in SLVT it scaled too little from FF to SS to stay in step with the trees (Clock trees).
export CLOCK_GATE_CELL  = ICGx4_ASAP7_75t_SL
export FEED_CELL        = BUFx16f_ASAP7_75t_L
export PRE_CTS_TCL      = $(FLOW_SCRIPTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL     = $(FLOW_SCRIPTS)/post_cts.tcl
# Endpoints within 15 ps of the hold margin on global routes lost at most 2.4 ps to sign-off's extraction in
# runs p9 and t15, and all endpoints 5.8 ps at the first percentile. The repair on routed wires keeps 5 ps.
export HOLD_SLACK_MARGIN = 6

# GLOBAL ROUTING
# The repair at this stage is the hook's, so that hold repair alone takes the hold buffers.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_repair.tcl

# ROUTING
# The partitions' clock feed is sized again on the extracted wires, against these offsets of the partitions'
# mean from the top's at SS and FF, in ps. Sign-off's extraction reads the partitions 7.7 ps (SS) and 4.7 ps (FF)
# later on the mean than the flow's session (runs t35 and t37), so these targets put them on the top's mean at
# both corners. With the partition laid out at 800 ps, three delay cells ahead of the top's tree left the corners
# 9 to 12 ps apart whatever their sizes (runs t35 to t38); the balance now tries a fourth (Clock trees).
export FEED_ROUTED_TARGETS = -7.7 -4.7
# Each partition's own feed buffer is then sized for its instance alone, against the target less a trim of its
# own (instance, SS and FF trims in ps): how much later than the mean sign-off's extraction read the instance
# against the flow's, the same within 0.3 ps in runs t35 and t37.
export FEED_ROUTED_TRIMS = u_src_high 1.05 0.95 u_dst_high 0.15 0.25 u_src_low -0.75 -0.55 u_dst_low -0.45 -0.65
# An instance's miss of its aim predicts its flat offset within about 2 ps on the flow's extraction (runs t29 and
# f4), so the flow stops beyond 4 ps, short of flat timing's 5-ps bound.
export FEED_AIM_GUARD = 4.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINISHING
# The stream takes in the routed partition's own layout.
export ADDITIONAL_GDS   = $(PARTITION_GDS)
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final.tcl
