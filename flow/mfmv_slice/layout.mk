# ----------------------------------------------------------------------
# layout.mk  Slice settings from scan stitching to the final views
# ----------------------------------------------------------------------

# Read by the stages after detailed placement, on top of config.mk

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

# The SRAMs have a typical view only, derated in the SDC
export SLOW_MACRO_LIBS = $(ADDITIONAL_LIBS)
export FAST_MACRO_LIBS = $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

export SCAN_CHAIN_FIRST  = 0
export SCAN_CHAIN_COUNT  = 16
export SCAN_CHAIN_LENGTH = 600

# ----------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------

export CTS_ROOT_BUFFER      = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS          = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 20
export CTS_CLUSTER_DIAMETER = 40
export SETUP_MARGIN         = 10
export HOLD_MARGIN          = 15
# Repair after global routing aims 20% under the slew limit. Run
# slice-l11 signed off with 357 pins over 100 ps at SS (worst 165.4 ps,
# synthesis buffers of fanout 10 in u_resolver whose routed wire the
# global route's estimate had left under the target); at 40% the repair
# added 2,469 buffers on 1,443 nets, and setup after global routing went
# from -2.3 ps to -45.7 ps on 170 endpoints (first try of run slice-l12,
# stopped after global routing)
export SLEW_MARGIN          = 20

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Spare tracks kept for the detailed router on each layer
export MIN_CLOCK_LAYER = M4
export ADJUST_M2       = 0.15
export ADJUST_M3       = 0.1
export ADJUST_UPPER    = 0.05

# ----------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------

# The threshold swaps also take paths within 5 ps of failing, since
# slice-l15's final stage read +0.8 ps where sign-off read -0.9 ps.
# Buffers beside the ports whose nets break the slew limit (scan_out[15]
# and clk in slice-l16). In slice-l16's trials the router, reading the
# whole routed slice again, kept 76 M2 spacing violations away from the
# changed nets, all on clock nets with the tree's non-default rule, and
# ran out of memory (48 GB) in its fourth iteration; flow/eco_route.tcl
# now takes that rule off the kept nets.
export ECO_ROUTE_REPAIRS = ports
export ECO_PORT_BUFFER   = BUFx12f_ASAP7_75t_L
export ECO_ROUTE_ITERATIONS = 20
export ECO_SETUP_MARGIN  = 5
