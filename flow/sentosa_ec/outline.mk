# OUTLINE
# Fixed from the top's synthesis on the routed lane's views: 57,145 cells (719,388 um2), three
# SRAMs (376,632 um2) and three lanes of 8,464 cells and a bank each (193,164 um2), 1,675,512 um2
# in all, at 52% starting utilization and 1.5:1. 'make outline-top' derives it afresh. The
# outline is fixed rather than derived at each run, because a few cells more or less move the
# east edge, and with it the lanes and every TopMetal1 strap, by a site.
export DIE_AREA = 0.000 0.000 1484.160 2226.240
export CORE_AREA = 9.600 11.340 1474.560 2211.300
