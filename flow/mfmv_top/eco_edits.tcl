# ----------------------------------------------------------------------
# eco_edits.tcl  The top's edits on its repaired, routed database
# ----------------------------------------------------------------------

# Sourced by flow/eco_edit.tcl. Figures are of run top-l28, whose final
# database these edits were chosen on, unless a run is named.

# Boundary clock skew. The sequencer's source-valid and source-half
# registers drive the enables of the decompressors' half-buffer clock
# gates in the slices, and a gate's clock arrives near the root of its
# slice's tree. In flat timing at SS the capture less launch clock
# arrival on those paths was -292.8 ps (src_valid[2] into slice 2's half
# 1 gate), -282.9 ps (src_valid[2], slice 2, half 0), -269.3 ps
# (src_half, slice 1) and -258.9 ps (src_valid[1], slice 1); every other
# path across a slice's edge stood within 240 ps. The three registers
# hang on leaf buffers of 52 ps at SS (clkbuf_leaf_268 and _269, BUFx8)
# whose input net, from clkbuf_5_4_0, passes within 10 um of them. The
# earlier launch also widens setup from them into the slices (src_half
# into slice 3 was -31.2 ps on the patch stage's parasitics) and leaves
# setup into them at least 241 ps (run top-l29a).
eco_clock_up {u_sequencer/src_valid[2]$_SDFFE_PP0P_}
eco_clock_up {u_sequencer/src_valid[1]$_SDFFE_PP0P_}
eco_clock_up {u_sequencer/src_half$_DFFE_PP_}

# Hold after the earlier launch. The scan successors of two moved
# registers lie on other leaves: src_valid[1] into pipe 1's scan
# response register out_data[43] (SI) had 23.5 ps at FF and src_half into
# the sequencer's command_active (SI) 21.1 ps; with the registers moved,
# run top-l29a read -5.0 and +1.3 ps. A delay cell of about 26 ps at FF
# goes ahead of each. src_valid[2]'s successor, src_valid[3] (SI), kept
# 32.0 ps there, and every other path out of the three at least 26.9 ps
# (src_half into itself, which the move leaves as it was).
eco_delay_ahead_of {u_read_crossbar/g_pipe[1].u_pipe_port/u_scan_responses/out_data[43]$_DFFE_PP_/SI} HB3xp67_ASAP7_75t_R
eco_delay_ahead_of {u_sequencer/command_active$_SDFFE_PP0P_/SI} HB3xp67_ASAP7_75t_R

# Hold in flat timing. Slice 0's compressor output cw_data[31] into the
# write-back input register missed hold by 2.6 ps at SS in flat timing,
# where sign-off, with the slice's Liberty view, read +8.9 ps at SS and
# +21.7 ps at FF: the view's clock-to-output is 11.5 ps shorter than the
# slice's own cells give. Every other path across a slice's edge held at
# least 10 ps in flat timing at SS. Setup on the path is +503.9 ps.
eco_delay_ahead_of {u_write_back/g_input[0].u_input/out_data[31]$_DFFE_PP_/D} HB1xp67_ASAP7_75t_R
