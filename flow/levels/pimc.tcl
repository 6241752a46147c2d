# OUTLINE
# Fixed at RTL freeze from release 1.1's netlist at 54% utilization. The chip's abstract holds it, so later
# netlists keep it.
set CORE_WIDTH 231.984
set CORE_HEIGHT 155.520

# Lowest starting utilization that the checks accept. Without its cancellation unit the netlist would start at
# 52.4%.
set UTILIZATION_START_LOWEST 52.5

# PORT PATH FLOORS
# Worst setup slack of each edge and direction at SS in func and capture, in ps: within 10 ps of release 2.1's
# (west +136.6 and +378.6, east +65.6 and +122.4, south +303.7 and +119.1, inputs then outputs), and the east
# input at +60 or more, as the specification's targets have it. The port path sizing of routing aims at them and
# the port path report fails under them.
set PORT_PATH_FLOORS {
  {west input} 126.6 {west output} 368.6
  {east input} 60.0 {east output} 112.4
  {south input} 293.7 {south output} 109.1
}

# NORTH MACRO ROW
# Six macros, R0 first, so the row has a pin channel at each end as well as two of MACRO_CHANNEL between the
# pairs: bw0 bw1 | bw2 ws0 | ws1 ws2.
set NORTH_ROW_MACROS 6
set NORTH_ROW_FIRST_ORIENTATION R0
set NORTH_ROW_END_CHANNELS 1
set MACRO_CHANNEL 25.0

# SPARE CELLS AND REVISION TIES
set SPARE_COLUMNS 10
set SPARE_ROWS 7
set REVISION_TIE_PATTERN u_revision.g_bit*.u_tie_*
set REVISION_TIE_ACCESS_GUARD 0
