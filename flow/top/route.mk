include $(dir $(lastword $(MAKEFILE_LIST)))cts.mk

# global route
export PRE_GLOBAL_ROUTE_TCL = $(SVU_ROOT)/flow/top/route_pre.tcl
# clock leaf nets whose flops see more than this slew at the slow corner on placement wires are split into runs of
# at most this span, each behind a buffer
export SVU_LEAF_SLEW = 55
export SVU_LEAF_SPAN = 30
export SVU_LEAF_CELL = BUFx12f_ASAP7_75t_L
export POST_GLOBAL_ROUTE_TCL = $(SVU_ROOT)/flow/top/stage_report.tcl
# repair after global route keeps 30% of slew in hand: the extracted wires of placement buffers' loads come out
# longer than their global routes (top run 2: 43 pins up to 7% over the 320 ps limit with no margin; top run 6: a
# net of 90 loads 12% over with 20% in hand)
export SLEW_MARGIN = 30
# hold repair at global route works to 5 ps: with 15, top run 7's repair met every endpoint but a few scan links
# behind late gated branches (-16.3 ps) within 25 minutes, then spent 25 more buffering endpoints that already met
# hold, one buffer a pass, without moving the total
export HOLD_SLACK_MARGIN = 5
# more hold uncertainty, in ps, at the top's registers behind the partitions' outputs: top run 7's fourth ECO round
# met u_core_regs.untagged_pulse[1] by 3.0 ps at the top and missed it by 2.9 ps flat at FF
export SVU_PARTITION_HOLD_EXTRA = 6

# detailed route
# the router's memory follows the routing state, not its threads (top run 6: 47.5 GB at six, 46.8 GB at twelve),
# so it takes twelve of the fifteen cores and runs alone
export PRE_DETAIL_ROUTE_TCL = $(SVU_ROOT)/flow/top/route_threads.tcl
export SVU_ROUTE_THREADS = 12
