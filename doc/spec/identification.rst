Identification
--------------

The identification engine ``u_ident`` (ec_ident) finds the coupling delay and the four-term echo kernel in the background, from one captured block of each stream, and loads them into the live path. A run starts on CMD.START and goes through five phases: capture, lag search, Gram build, solve and commit. The arithmetic is done on L identical lanes (ec_lane, instances ``u_lane0`` to ``u_lane{L-1}`` at the top), each a complex multiply-accumulate unit with its own 256x64 accumulator bank. ec_ident keeps the capture RAMs ``u_cap_ref`` and ``u_cap_rx``, the sequencer, the cubic-basis unit, the peak search, the solver and the lane port column, which registers the operand bus and the lane commands and takes each lane's result into a register.

Every figure below follows from D_MIN = 15 and LAG_OFFSET = 12 (the live path's lag constants) and from L = LANES. Every sum of the lag search and the Gram build runs over the same window, n = D_MIN + 128 .. 1023 of the captured block, which is N = 881 samples. The largest lag, D_MIN + 127, and the outer basis sample x[n - D - 1] then never reach before the start of the block.

Capture
~~~~~~~

START is accepted only while the engine is idle. From the edge after the one that accepts it, every edge samples the pair (smp_ref, smp_rx). A pair with both valids high is written to address a of both capture RAMs, and a counts up. A pair with either valid low is not written, and the next pair goes to address 0 again, so the block is always 1,024 consecutive valid pairs. The capture ends with the write of address 1023, and the lag search starts at once. With both valids high throughout, the capture takes 1,024 pairs and 1,026 edges in all.

A capture word holds one complex sample, each part sign-extended to 16 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 31:16
     - I, sign-extended from 12 bits
   * - 15:0
     - Q, sign-extended from 12 bits

The engine reads bits 27:16 and 11:0 of a word and ignores the rest, which matters only for words written through the window.

Lanes
~~~~~

A lane forms one complex product per cycle and accumulates it. Its operands come from the broadcast operand bus, which carries four complex 18-bit values (slots 0 to 3), and from its own command, which selects two slots. The lane boundary is registered on both sides: the lane port column drives the bus and each command from registers, and the lane registers them again at its inputs. Each lane returns one registered 64-bit result.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - clk, rst_n
     - 1
     - in
     - core clock and core reset (asynchronous assertion)
   * - scan_en, scan_in
     - 1
     - in
     - scan shift enable (also the clock gate's test enable) and chain input
   * - scan_out
     - 1
     - out
     - chain output, tied low until the chains are stitched
   * - operand_bus
     - 144
     - in
     - slot s at bits 36s+35:36s, real part in the upper 18 bits
   * - command
     - 23
     - in
     - one command per cycle (below), 0 for no operation
   * - result
     - 64
     - out
     - real part in bits 63:32, imaginary part in bits 31:0
   * - result_valid
     - 1
     - out
     - high for the one cycle in which result holds a new value

.. list-table:: Command fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - op
     - 0 none, 1 LOAD, 2 MAC, 3 WRITE, 4 READ, 5 STORE
   * - 4:3
     - sel_a
     - slot of operand A
   * - 6:5
     - sel_b
     - slot of operand B
   * - 7
     - delay_b
     - take B from the slot as it was at the previous LOAD or MAC
   * - 8
     - conj
     - form A conj(B) instead of A B
   * - 9
     - clear
     - start a new sum with this product
   * - 10
     - subtract
     - subtract the product instead of adding it
   * - 11
     - pre
     - round the product to 2^6 before it is accumulated
   * - 12
     - emit
     - return the accumulator after this MAC
   * - 14:13
     - scale
     - shift of a returned or written accumulator: 0 for 2, 1 for 6, 2 and 3 for 8
   * - 22:15
     - address
     - bank address of WRITE, READ and STORE

The operations are:

- MAC multiplies A by B (or by conj B), rounds the product if pre is set, and adds it to both accumulators, or subtracts it, or starts the sum with it.
- LOAD only records slot sel_b for a later delay_b.
- WRITE writes the scaled accumulator to the bank at the address and returns the same value.
- READ returns the bank word at the address.
- STORE writes the bank word at the address from the low 16 bits of the four parts of slots 0 and 1, in the order slot 0 real, slot 0 imaginary, slot 1 real, slot 1 imaginary, from bit 63 down.

Every result leaves the lane exactly 4 edges after the edge that put its command into the lane port column's register, whether it comes from READ, from WRITE or from a MAC with emit. A WRITE reads the accumulator as left by the command before it. The lane gates its own clock (``u_clock_gate``, ec_clock_gate with scan_en on the test enable) whenever no command is in flight. The sequencer never gives one lane two results for the same edge and never lets a READ or STORE reach the bank in the cycle that a WRITE does.

The bank is reached at the edges below, counted from the edge that samples the command at the lane's command port (edge 0, one edge after the lane port column's register takes it). The bank's select, write enable, address and data are registered, so they are at the macro pins from the edge given until the next one, at which the macro acts on them.

.. list-table::
   :header-rows: 1

   * - command
     - bank pins driven from
     - bank acts at
     - result and result_valid from
   * - WRITE
     - edge 3
     - edge 4, writes the word
     - edge 3, the word written
   * - READ
     - edge 0
     - edge 1, reads
     - edge 3
   * - STORE
     - edge 0
     - edge 1, writes
     - no result

A READ sampled 1 or 2 edges after a WRITE returns the old word, and one sampled 4 or more edges after it returns the new word. A READ or STORE sampled exactly 3 edges after a WRITE meets it at the bank, at the WRITE's edge 4. The WRITE's word is written and the READ or STORE is dropped, so that READ gives no result. A STORE to the same address sampled 1 or 2 edges after a WRITE is overwritten by it. A MAC never reads the bank, and a WRITE leaves the accumulator as it is.

The lane arithmetic is exact up to two roundings, both half-up:

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - rule
   * - operands
     - 18 + 18 bits
     - two's complement, any value including -2^17
   * - product, each part
     - 37 bits
     - A_re B_re -/+ A_im B_im and A_im B_re +/- A_re B_im, never overflows
   * - pre-rounded product
     - 31 bits
     - (p + 2^5) >> 6
   * - accumulator, each part
     - 40 bits
     - wraps modulo 2^40, never reached in use (see `Widths and margins`_)
   * - scaled value
     - 32 bits
     - acc >> s (floor), saturated to 32 bits

Lag search
~~~~~~~~~~

The lag search forms, for each of the 128 lags d = D_MIN .. D_MIN + 127,

   r[d] = sum over n of rx[n] conj(ref[n - d])

with ref and rx as 12-bit integers. Lane k of pass P works on lag d = D_MIN + L P + k, so the search takes ceil(128/L) passes: 43 at L = 3 and 32 at L = 4. A lane whose lag lies beyond D_MIN + 127 sits out the last pass. Each sample enters the operand bus as an 18-bit operand, the 12-bit value shifted left by 6, so the pre-rounded product is the exact integer product times 2^6 and the sum is exact. WRITE with scale 8 stores r[d] / 4 (floor) at bank address P of lane k.

In every pass slot 0 carries rx[n] and slots 1 to 3 carry ref[n - d0], ref[n - d0 - 1] and ref[n - d0 - 2] with d0 = D_MIN + L P. Lane k takes slot 1 + k for k < 3, and lane 3 takes slot 3 one sample late through delay_b. A pass streams n from the first window sample minus 3 to 1023. The three leading samples fill the short reference shift register and, at n = D_MIN + 127, give lane 3 its LOAD. Reference addresses below zero wrap and are never used.

Peak
~~~~

The peak search takes each lag's value as its WRITE returns it, in increasing lag. For a value (re, im) it forms the metric

   e = max(0, bitlen(mag(re) or mag(im)) - 11),   m = (re >> e)^2 + (im >> e)^2,   metric = m 2^(2e)

where mag(v) is v, or -v - 1 for negative v, "or" is the bitwise OR and the shifts are floors. Both parts then fit in 12 bits, and the two squares are formed by the cubic-basis unit's two squarers, which are idle in this phase. The found delay D is the first lag with the largest metric. ``found_delay`` gives D and ``peak`` gives {3'b0, e[4:0], m[23:0]} of that lag, so that abs(r[D] / 4)^2 is about m 4^e. Both are updated when the search ends and hold until the next search ends.

Gram build
~~~~~~~~~~

The basis is centred on the found delay:

   phi = (x[n - D + 1], x[n - D], x[n - D - 1], c[n])

and the Gram build forms the 10 distinct entries of M[i][j] = sum conj(phi_i) phi_j and the 4 entries q[i] = sum conj(phi_i) rx[n]. The solution of M w = q is the least-squares kernel. x and rx enter as in the lag search.

The fourth term is not abs(x)^2 x but the centred term (abs(x)^2 - mu) x[n - D], scaled by a power of two 2^k. For a Gaussian-like reference with mu = 2 E abs(x)^2 it is uncorrelated with every linear term, which keeps M well conditioned. Without it, the cubic term is about 80% correlated with the centre tap, and the solver loses an order of magnitude in w3. The solver adds -mu w3 back to w1 at the end, so the committed taps are those of the plain term abs(x)^2 x.

mu and k come from M00 = sum abs(x[n - D + 1])^2, which the first Gram pass computes without the cubic term:

   mu = min((M00_re x 9) >> 16, 2^17 - 1),   k = min(12, max(0, 13 - bitlen(mu)))

where M00_re is the real part of the bank word of M00. mu has the LSB 2^-16 of full scale squared and is about 0.97 x 2 E abs(x)^2. k is 0 for a reference of -15 dBFS and above and grows by one for every halving of mu. The cubic-basis unit (``u_cubic``, four 12x12 multipliers) forms the fourth operand from the centre sample (i, q) in four pipeline stages:

1. t = i^2 + q^2 - 64 mu, 25 bits signed.
2. e = max(0, bitlen(mag(t)) - 11) and the mantissa m = sat12((t + 2^(e-1)) >> e), with no rounding term for e = 0.
3. p_i = m i and p_q = m q, 23 bits each.
4. c_i = sat18(p_i rounded by 16 - e - k bits) and likewise c_q, where a negative count shifts left.

c then carries (abs(x)^2 - mu) x 2^k with the LSB 2^-17, the same as the linear operands, and the floating mantissa keeps its relative error below 2^-11 at any level. Rounding can carry m to 2048 in step 2, where sat12 clips it, and the relative error then stays below 2^-11 as well. The operand saturates where a part of c exceeds 2^-k. Among the levels of the accuracy table this happens only at -9 dBFS, in about one sample in 68,000 (see Accuracy).

The 14 entries are taken in the order below, L to a pass, so the Gram build takes ceil(14/L) passes: 5 at L = 3 and 4 at L = 4. Entry e is formed by lane e mod L and written to bank address 0x80 + floor(e / L). A lane forms A conj(B).

.. list-table::
   :header-rows: 1

   * - e
     - entry
     - A
     - B
     - scale
   * - 0 to 5
     - M00, M01, M02, M11, M12, M22
     - phi_j
     - phi_i
     - 8
   * - 6 to 9
     - M03, M13, M23, M33
     - c
     - phi_i
     - 2
   * - 10
     - q3
     - rx
     - c
     - 2
   * - 11, 12, 13
     - q2, q0, q1
     - rx
     - phi_i
     - 8

The slots hold (x0, x1, x2, c) in a pass of M entries alone, (rx, x1, x2, c) in a pass with q3 or q2, and (x0, x1, x2, rx) in a pass with q0 or q1, where x0, x1 and x2 are the three linear basis samples. No pass needs more than four of the five sources in this order, at L = 3 or at L = 4, and the first pass never needs c. Entries with the cubic term are written with scale 2 instead of 8, so that they keep their precision when the reference is quiet. The solver accounts for the difference of 6 in the exponent.

Solver
~~~~~~

The solver runs Gauss-Seidel sweeps on the system in the tap variables, with M read back from the banks through the bank mux (M[i][j] for i > j is conj M[j][i]):

   sum over j of A[i][j] w_j = q[i],   A[i][j] = M[i][j] 2^(d_ij)

The exponent d_ij is 6 for an entry without the cubic term and 0 for one with it, and column 3 has k subtracted, because the solver's w3 is the plain cubic tap in the tap format. q[i] has 6 for i < 3 and 0 for i = 3.

Row scaling. Each row, q[i] included, is scaled by its own power of two, 2^-g_i, so that its largest part has exactly 17 magnitude bits. With bitlen(mag(re) or mag(im)) + d for every entry of the row whose bitlen is not zero, g_i is the largest of these minus 17 (0 for a row without such an entry). Every entry then becomes an 18-bit operand: the part is shifted right by g_i - d_ij bits with round-half-up, or left if the count is negative, and saturated to 18 bits.

An entry below the diagonal is the conjugate of its bank word, and both its bit length and its operand are taken after the imaginary part is negated. The length can then differ by one from that of the stored word, because a stored -2^n gains a bit as 2^n and a stored 2^n loses one. The cubic entries reach -2^31 when they saturate, which becomes 2^31 with 32 bits. Measuring the stored word would give such a row a scale one bit too small and saturate the operand.

Reciprocals. For each diagonal operand a = A[i][i] (real, imaginary part zero) the solver forms y = 17 - bitlen(a) and the mantissa m_i = floor((2^33 - 1) / (a 2^y)), which lies in [2^16, 2^17). A serial divider takes 17 cycles for each of the four. A diagonal of zero or less gives m_i = 0 and y = 0, and the tap stays zero.

Sweeps. Every sweep updates w0, w1, w2 and w3 in turn, starting from zero taps, SWEEPS times (register SWEEPS, default 32, taken at START; 0 commits zero taps). Tap i is updated in two lane operations:

1. Lane 0 forms the numerator q[i] 2^16 - sum over j != i of A[i][j] w_j, exactly, in its accumulator, and returns N = sat32(acc >> 6).
2. The solver shifts N by 11 - y to an 18-bit operand (round-half-up, saturated), lane 1 multiplies it by m_i and returns Y = sat32(acc >> 6), and the new tap is w_i = sat18((Y + 2^9) >> 10).

The tap operands have the live path's tap format, 18 bits with the LSB 2^-16, and the constant 2^16 is the operand 1.0. The result of step 2 is the quotient of the numerator by the diagonal to within about one LSB.

Back-translation. After the last sweep lane 1 forms w1 2^16 - mu w3 and the solver rounds it like a tap, which gives the w1 of the plain basis. w0, w2 and w3 are taken as they are.

Accuracy. The bit-exact model compares the committed taps with a floating-point least-squares solution over the same window and basis. Each row below takes the same 40 channels, with a reference band-limited to 96/102.4 of the sample rate, echo gains of 0.05 to 1 with random phase, cubic coupling up to 0.1 of the linear gain, fractional delays of -0.5 to 0.5 sample and noise at -60 dBFS. A four-term kernel echo follows the basis exactly, with the fraction on its outer taps, and a windowed-sinc echo delays the reference and its cubic term through a 48-tap windowed sinc. The table gives the largest difference of each tap over the 40 channels, in LSB of the tap format. It is generated by ``python3 model/ident.py accuracy --rst``, run from the top of the repository in about six seconds, and the same command without ``--rst`` prints the same figures as text.

.. list-table::
   :header-rows: 1

   * - echo
     - reference level
     - w0
     - w1
     - w2
     - w3
   * - four-term kernel
     - -9 dBFS
     - 1.4
     - 1.6
     - 1.1
     - 1.4
   * - four-term kernel
     - -12 dBFS
     - 1.2
     - 1.4
     - 1.3
     - 2.1
   * - four-term kernel
     - -15 dBFS
     - 1.1
     - 1.3
     - 1.2
     - 3.1
   * - four-term kernel
     - -18 dBFS
     - 1.2
     - 1.4
     - 1.1
     - 6.4
   * - windowed-sinc delay
     - -9 dBFS
     - 1.2
     - 1.6
     - 1.1
     - 1.8
   * - windowed-sinc delay
     - -12 dBFS
     - 1.1
     - 1.6
     - 1.0
     - 2.7
   * - windowed-sinc delay
     - -15 dBFS
     - 1.1
     - 1.5
     - 1.3
     - 3.6
   * - windowed-sinc delay
     - -18 dBFS
     - 1.3
     - 1.5
     - 1.4
     - 16.1

The figures are the largest over the table's 40 channels, not bounds. w3 grows as the reference gets quieter because the cubic term then carries little energy, and with a fractional delay the least-squares w3 also absorbs the part of the echo that three taps cannot follow, which makes it sensitive to the last bit of the basis.

The cubic operand saturates in a few blocks at -9 dBFS and in none at the lower levels of the table. ``python3 model/ident.py saturation --trials 1000`` (about 25 seconds with 6 jobs) draws 1,000 channels of each echo as the table does and counts, over the Gram window of 881 samples a block, the samples whose c saturates and apart from them the samples whose mantissa alone is clipped. The counts are the same for both echoes, which share their references. At -9 dBFS a saturated sample moved the committed taps far from the floating-point solution. A clipped mantissa changes c by less than 2^-11 of its value, and the blocks with only such clips stayed within 1.8 LSB of the solution on the linear taps, where the blocks with neither event reached 2.3 LSB.

.. list-table::
   :header-rows: 1

   * - reference level
     - samples with c saturated
     - blocks with one
     - largest difference in those blocks, linear taps (kernel / sinc)
     - the same, w3
     - samples with the mantissa alone clipped (blocks)
     - largest difference in those blocks, linear taps (kernel / sinc)
   * - -9 dBFS
     - 13 of 881,000
     - 13 of 1,000
     - 16.7 / 13.9 LSB
     - 76.5 / 62.0 LSB
     - 45 (42 of 1,000)
     - 1.5 / 1.8 LSB
   * - -12 dBFS
     - none
     - none
     - \-
     - \-
     - 45 (45 of 1,000)
     - 1.3 / 1.7 LSB
   * - -15 dBFS
     - none
     - none
     - \-
     - \-
     - 40 (40 of 1,000)
     - 1.5 / 1.5 LSB
   * - -18 dBFS
     - none
     - none
     - \-
     - \-
     - 24 (24 of 1,000)
     - 1.4 / 1.4 LSB

Commit
~~~~~~

After the back-translation the engine raises ``commit`` for one cycle with ``commit_b`` = D - LAG_OFFSET - 2 and the taps in ``commit_w_i`` and ``commit_w_q`` (tap k at bits 18k+17:18k). The live path places the centre tap at lag LAG_OFFSET + b + s with s = 2 and mu = 0. b lies in 1 .. 128 for D = D_MIN .. D_MIN + 127. ``ident_cycles`` takes the run's cycle count in the same cycle, and the engine returns to idle at the next edge.

Cycle count
~~~~~~~~~~~

``ident_cycles`` counts the edges from the one that accepts START to the one that raises commit. With both valids high during the capture it is

   1,026 + 885 P_lag + 18 + V + 885 P_gram + 17 + 14 + 49 + 48 S + 18

where P_lag = ceil(128/L), P_gram = ceil(14/L), V = 128 - L (P_lag - 1) is the number of lanes in the last lag pass and S = SWEEPS. The terms are:

- 1,026 edges of capture,
- 885 edges per pass: 881 products, three leading samples and the bank write, with the passes back to back,
- 18 + V edges from the last lag pass's write to the found delay (the bus, lane and result registers, then the peak of the last V values),
- 17 edges after the first Gram pass, until mu and k are in the cubic-basis unit,
- 14 edges after the last Gram pass, until its bank writes are done,
- 49 edges of solver set-up: 14 reads for the row scales, 4 diagonal reads and the first divisions, which overlap the first sweep,
- 12 edges per tap update, 48 per sweep,
- 18 edges for the last quotient, the back-translation and the commit.

.. list-table::
   :header-rows: 1

   * - L
     - passes (lag, Gram)
     - ident_cycles at S = 32
     - without capture, times L
   * - 3
     - 43, 5
     - 45,160
     - 132,402
   * - 4
     - 32, 4
     - 34,542
     - 134,064

PHASE changes at the boundaries of these terms, counted in edges from the one that accepts START:

.. list-table::
   :header-rows: 1

   * - PHASE
     - from edge
     - L = 3, S = 32
   * - 1 capture
     - 0
     - 0
   * - 2 search
     - capture end (1,026 with both valids high)
     - 1,026
   * - 3 gram
     - search start + 885 P_lag + 18 + V
     - 39,101
   * - 4 solve
     - gram start + 885 P_gram + 31
     - 43,557
   * - 5 commit
     - solve start + 67 + 48 S, the commit edge
     - 45,160
   * - 0 idle
     - commit edge + 1
     - 45,161

``found_delay`` and ``peak`` change at the edge before phase 3 starts.

Both stay inside the requirement of about 150,000/L. The testbench prints the measured count as ``FIGURE ident_cycles``.

Widths and margins
~~~~~~~~~~~~~~~~~~

- Products: two 18-bit operands of at most 2^17 give parts below 2^35, so 37 bits hold them. After pre-rounding they are below 2^29.
- Accumulators: 881 pre-rounded products stay below 881 x 2^29 < 2^39, so the 40-bit accumulator cannot overflow in the lag search or the Gram build, with a margin of 1024/881. In the solver the numerator stays below 2^33 + 3 x 2^35 < 2^37.
- Lag values and linear Gram entries: a part is at most 881 x 2 x 2^22 / 4 = 1.85 x 10^9, below 2^31, so the bank write with scale 8 never saturates, with a margin of 16%.
- Entries with the cubic term: with scale 2 they carry 64 times more resolution and can saturate in principle. M33 reaches 2^31 only for a reference of about -6 dBFS rms and above, where the converter already clips, and the other cubic entries stay below it.
- Peak metric: m is below 2^24 and e at most 20, so the metric fits in 64 bits.
- Solver: row scaling leaves every operand below 2^17 in magnitude, and the reciprocal mantissa is 17 bits, so a tap's quotient is known to about 2^-17 of its range.

Window access
~~~~~~~~~~~~~

Software reaches the capture RAMs and the banks through the indirect window of the core registers. The engine takes one access at a time, as a win_req pulse with the write flag, target, address and data held until the answering win_ack pulse. win_err is valid with win_ack.

.. list-table::
   :header-rows: 1

   * - win_target
     - memory
     - address bits used
     - word
     - win_ack after win_req
   * - 0
     - u_cap_ref
     - 9:0
     - 32 bits in win_wdata[31:0], read with the upper half zero
     - 4 edges
   * - 1
     - u_cap_rx
     - 9:0
     - as target 0
     - 4 edges
   * - 2 + k, k < L
     - bank of lane k
     - 7:0
     - 64 bits
     - 8 edges
   * - 2 + k, k >= L, and 6, 7
     - none
     - none
     - none
     - at once, with win_err

The latency counts the edges after the one that samples win_req, and "at once" means that this edge itself raises win_ack. While the engine is busy every access ends at once with win_err and no effect. While it is idle a read returns the addressed word in win_rdata and a write stores it. A bank keeps the values of the last identification until it is written or identified again, and the capture RAMs keep the last block, so software can read back every intermediate result.

Abort, mode change and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CMD.ABORT and mode_change (a write of CTRL.CLK_SEL) end a run at once, in any phase: the engine raises ``ident_error`` for one cycle, returns to idle at the same edge and issues no further lane command. Commands already in the lanes finish, so the banks and the capture RAMs hold partial results afterwards. Results still in flight are discarded. ``found_delay`` and ``peak`` keep the values of the last search that ended, and ``ident_cycles`` those of the last commit. ABORT and mode_change while idle have no effect. START while busy is ignored.

The core reset clears every control register of the engine and of the lanes: the engine is idle, ``found_delay``, ``peak``, ``ident_cycles`` and the taps are zero, and no command or result is in flight. Datapath registers (operands, products, accumulators and stream samples) are not reset, because each is written before it is read. The SRAM contents are not cleared. A START may follow in the first cycle after the reset ends.

Ports of ec_ident beyond the core registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ec_ident has the parameter LANES and drives the lanes through these ports, each a packed array indexed by lane. The top connects element k to ``u_lane{k}``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - lane port
   * - lane_operand_bus
     - out
     - 144
     - operand_bus of every lane
   * - lane_command
     - out
     - LANES x 23
     - command
   * - lane_result
     - in
     - LANES x 64
     - result
   * - lane_result_valid
     - in
     - LANES
     - result_valid
