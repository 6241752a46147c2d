# OUTLINE
# 54% starting utilization at 1.5 : 1 from the first synthesis: 8,086 um2 of cells after scan insertion and
# 14,111 um2 of macros.
set CORE_WIDTH 248.400
set CORE_HEIGHT 166.320

# Lowest starting utilization that the checks accept. The derivative starts at 53.9%, and without its
# cancellation unit it would start at 53.4%, which the six-term bar of 52.5% would pass.
set UTILIZATION_START_LOWEST 53.5

# PORT PATH FLOORS
# Worst setup slack of each edge and direction at SS in func and capture, in ps: within 10 ps of release 3.0's,
# the derivative's first (west +89.5 and +357.9, east +79.5 and +145.7, south +302.7 and +183.5, inputs then
# outputs), and the east input at +60 or more. The port path sizing of routing aims at them and the port path
# report fails under them.
set PORT_PATH_FLOORS {
  {west input} 79.5 {west output} 347.9
  {east input} 69.5 {east output} 135.7
  {south input} 292.7 {south output} 173.5
}

# NORTH MACRO ROW
# Eight macros, MY first, with the end macros backed onto the west and east core edges. Four channels of equal
# width serve all eight pin edges: bw0 | bw1 bw2 | bw3 ws0 | ws1 ws2 | ws3.
set NORTH_ROW_MACROS 8
set NORTH_ROW_FIRST_ORIENTATION MY
set NORTH_ROW_END_CHANNELS 0

# SPARE CELLS AND REVISION TIES
# The spare tiles keep about the six-term block's size. M2 is blocked over each revision tie pair on the two
# tracks that cross only one of its output pins, and V1 over each pin's tab, so that the bit's via can always move
# straight to the other pin.
set SPARE_COLUMNS 12
set SPARE_ROWS 8
set REVISION_TIE_PATTERN u_core.u_revision.g_bit*.u_tie_*
set REVISION_TIE_ACCESS_GUARD 1
