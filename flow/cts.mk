# ====================================================================
# cts.mk  Clock tree settings of cpmd
# ====================================================================

# LVT buffers and a BUFx12 root. The skew bound keeps the registers on
# port paths near the mean arrival, which the tree builder would
# otherwise spend on data paths. Register gates may be copied where
# one gate's fanout would add a tree level.
export CTS_ARGS               = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                                -root_buf BUFx12_ASAP7_75t_L -max_skew 25 -max_slew 60 -clone_clock_gates
export PRE_CTS_TCL            = $(FLOW_DIR)cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Memory clock pins hang on the register tree this far ahead of the
# registers' mean arrival at the fast corner, in ps, each behind a
# chain of its own from a tap on a tree net within reach, with a
# buffer every step (um). The offset is taken at the macro pin, behind
# the memory's gate.
export CTS_MEMORY_OFFSET      = 55
export CTS_MEMORY_REACH       = 250
export CTS_MEMORY_BUFFER      = BUFx8_ASAP7_75t_L

# A BUFx8 stage costs about 22 ps at the fast corner, nearly all of it
# in the buffer, so a step of 35 um spent 0.63 ps/um and left the far
# sample memories up to 80 ps late once the gate and its buffer took
# their 35 ps. Stages of 70 um cost 0.3 to 0.45 ps/um behind the first
# buffer, and the ranking of the taps takes 0.35.
export CTS_MEMORY_STEP        = 70
export CTS_MEMORY_DELAY       = 0.35

export HOLD_SLACK_MARGIN      = 15
