# OUTLINE
# Fixed from the top's synthesis of the frozen release 1.1 RTL on the placed lane's views:
# 43,147 cells (568,698 um2), three SRAMs (376,632 um2) and three lanes of 7,644 cells and a bank
# each (185,680 um2), 1,502,368 um2 in all, at 52% starting utilization and 1.5:1. The east column
# is 2,005.6 um high with 40 um channels and lanes of 457.38 um, so the cell area sets the die.
# 'make outline-top' derives it afresh. The outline is fixed rather than derived at each run,
# because a few cells more or less move the east edge, and with it the lanes and every TopMetal1
# strap, by a site.
export DIE_AREA = 0.000 0.000 1406.400 2109.600
export CORE_AREA = 9.600 11.340 1396.800 2097.900
