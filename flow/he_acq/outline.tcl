# Fixed at RTL freeze. The routed cell, tap and macro areas of run b2 (26,040.2 um2) at 56% utilization and an
# aspect of 1.5 give 3,261 sites by 979 rows; with the 1.08 um margin the die is 178.254 x 266.490 um.
set core_width 176.094
set core_height 264.330
