run,netlist,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC count,area with macros (um2),utilization (%),records
1,first synthesis (50613 cells),placement and IR estimate,+37.5,0.0,-8.9 (ideal clocks),0.0995,not routed,19176,54.6,placement_first.rst scan_stitch_order.rst ir_grid.rst
2,second synthesis (54598 cells),placement and IR estimate,+32.6,0.0,-8.5 (ideal clocks),0.0994,not routed,19744,54.6,placement_first.rst scan_stitch_order.rst ir_grid.rst
