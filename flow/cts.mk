# ====================================================================
# cts.mk  Clock tree settings of cpmd
# ====================================================================

# LVT buffers and a BUFx12 root. The skew bound keeps the registers on
# port paths near the mean arrival, which the tree builder would
# otherwise spend on data paths.
export CTS_ARGS               = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                                -root_buf BUFx12_ASAP7_75t_L -max_skew 25 -max_slew 60
export PRE_CTS_TCL            = $(FLOW_DIR)cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Memory clock pins hang on the register tree this far ahead of the
# registers' mean arrival at the fast corner, in ps, each behind a
# chain of its own from a tap on a tree net within reach, with a
# buffer every step (um).
export CTS_MEMORY_OFFSET      = 55
export CTS_MEMORY_REACH       = 250
export CTS_MEMORY_STEP        = 35
export CTS_MEMORY_BUFFER      = BUFx8_ASAP7_75t_L

export HOLD_SLACK_MARGIN      = 15
