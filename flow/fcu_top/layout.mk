include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(FLOW_DIR)/layout.mk

# CLOCK TREE
# The top's tree hangs every partition and every group of top registers on a
# branch buffer of its own. The root nets are built to the branch buffers,
# each branch to its registers, and the post-tree hook then delays every
# branch to the latest arrival, counting each partition's own insertion from
# its report on the final layout.
export CLOCK_LAYERS = M6 M7
export CLOCK_GATE_FANOUT = 16
export CLOCK_BRANCH_CELL = BUFx12_ASAP7_75t_L
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
export CLOCK_DELAY_PS = 26
export CLOCK_MAX_WIRE_UM = 60
export CTS_BRANCH_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr full -obstruction_aware \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts_post.tcl
export TILE_CLOCK_REPORT = $(PROJECT_DIR)/build/fcu_tile/reports/asap7/fcu_tile/base/6_final_clock.rpt
export LINK_SELECT_CLOCK_REPORT = $(PROJECT_DIR)/build/fcu_link_select/reports/asap7/fcu_link_select/base/6_final_clock.rpt

# The top reads its partitions through views, which have left 23 to 27 ps of
# hold between a view and flat timing, so the top keeps more margin than a
# partition.
export HOLD_SLACK_MARGIN = 15

# ECO
# The ECO's view, in the flow's own mode with both corners loaded, read the
# chain head from scan_in[86] 7.6 ps better than sign-off's shift mode at FF
# (top_r13, -2.6 ps there), so the top's ECO keeps the same margin.
export ECO_HOLD_MARGIN = 15

# The top's hold buffers stood at 7.91% of its cell area (clean_2), under
# the 8% target by less than a dozen of the HB1xp67 that its ECO adds. Its
# ECO steps hold buffers down where each path through them keeps 25 ps of
# hold, 10 ps over its aim.
export ECO_HOLD_SURPLUS_PS = 25

# The top's slew buffers stand beside ports whose input buffers lie at the
# tiles' pins, across the link select. In clean_13 the ECO gave scan_in[13]
# and scan_in[8] of u_tile1 a BUFx4f at the port, and sign-off then read
# 387 and 371 ps at SS at input520/A and input515/A against 320 ps, over
# about 140 um of wire: the driver's resistance was the larger part, so the
# top's slew buffers are three times as strong.
export ECO_SLEW_BUFFER = BUFx12f_ASAP7_75t_R

# The global route repair of the top aims 40% under the slew limit, not 20%.
# With BUFx12f slew buffers clean_13 still left 323.7 and 321.0 ps at SS on
# the two scan input buffers at u_tile1's pins, since the ECO's buffer
# stands at the port and the long wire is still one. With this margin the
# repair after global route buffered 236 nets (exp_slew), and sign-off found
# no slew over the limit.
export SLEW_MARGIN = 40

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/grt_post.tcl
export CLOCK_BALANCE_TOLERANCE_PS = 20

# The rebalanced mean arrival at SS on global routes. clean_2 balanced to
# 540 ps there and came out at 530 ps of flat insertion, so 560 ps leaves
# 35 ps of the 595 ps insertion limit for routing and the partitions' own
# late sinks.
export CLOCK_TARGET_LIMIT_PS = 560

# GDS
export ADDITIONAL_GDS = $(TILE_VIEWS)/6_final.gds $(LINK_SELECT_VIEWS)/6_final.gds
