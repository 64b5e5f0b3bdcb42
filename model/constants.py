# Lag geometry, kept equal to rtl/ec_pkg.sv
LAG_OFFSET = 12   # centre-tap lag = LAG_OFFSET + b + s + mu
D_MIN = 15        # shortest centre-tap lag at commit (b = 1, s = 2, mu = 0)
LAG_COUNT = 128
BLOCK_LEN = 1024
