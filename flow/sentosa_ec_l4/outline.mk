# OUTLINE
# Derived by make PRODUCT=sentosa_ec_l4 outline-top (flow/common/outline.py top --lanes 4 --column delay)
# from the four-lane top's synthesis on the placed lane's views, and fixed here:
# top cells 43382, cell area 575065.6 um2, SRAMs 376632.0 um2
# 4 lanes of 7644 cells, 92499.0 um2 of cells and 93180.5 um2 of bank each
# counted area 1694415.6 um2 at 52% gives 3258491.6 um2 of core
# die 1509.60 x 2264.40 um, core 1490.40 x 2241.54 um at 50.7% starting utilization
# all cells as placed 73958
# east column (delay) 2236.5 um high with 40 um channels, 4 lanes of 457.38 um: 5.1 um to spare around the delay line, the column sets the die, 17.76 um wider than the cell area needs
# The die area goal is 3,470,000 um2; this die is 3,418,338 um2.
export DIE_AREA = 0.000 0.000 1509.600 2264.400
export CORE_AREA = 9.600 11.340 1500.000 2252.880
export PLATFORM = ihp-sg13g2
