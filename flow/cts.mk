# ====================================================================
# cts.mk  Clock tree settings of cpmd
# ====================================================================

# LVT buffers up to BUFx24, with a BUFx24 root. The skew bound keeps
# the registers on port paths near the mean arrival, which the tree
# builder would otherwise spend on data paths. Register gates may be
# copied where one gate's fanout would add a tree level.
#
# The trunk's stages are long wires, up to 276 um of net span at
# BUFx12, which spent 40 to 60 ps a stage at SS. Stronger trunk cells
# and a buffer at least every 100 um (M5 wire delay grows with the
# square of the length and equals a buffer's delay at about 80 um at
# FF and 110 um at SS) took the mean arrival from 358.8 to 343.3 ps at
# SS and from 210.6 to 211.8 ps at FF after the ECO.
export CTS_ARGS               = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
                                           BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
                                -root_buf BUFx24_ASAP7_75t_L -max_skew 25 -max_slew 60 -clone_clock_gates \
                                -distance_between_buffers 100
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
