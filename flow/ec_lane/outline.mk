# OUTLINE
# Release 1.3's lane outline, derived then from 7,644 cells (92,499 um2) and the bank at 51.6%
# starting utilization, and kept so that the lane drops into the top's floorplan, grid and pins
# unchanged. 'make outline-top' still derives the lane's outline afresh for comparison.
export DIE_AREA = 0.000 0.000 809.760 457.380
export CORE_AREA = 4.800 3.780 804.960 453.600
