# OUTLINE
# Fixed at RTL freeze from release 1.1's netlist at 54% utilization. The chip's abstract holds it, so later
# netlists keep it.
set CORE_WIDTH 231.984
set CORE_HEIGHT 155.520

# Lowest starting utilization that the checks accept. Without its cancellation unit the netlist would start at
# 52.4%.
set UTILIZATION_START_LOWEST 52.5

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
