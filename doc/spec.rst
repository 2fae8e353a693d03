=========================
Fathom-SIC specification
=========================

Fathom-SIC equalizes one slice of 192 subcarriers of a massive-MIMO uplink carrier.
For every subcarrier of every symbol it takes the matched-filter vector of eight
layers, cancels the other layers with soft symbols through the Gram matrix, filters
the residual with a regularized inverse, and refines the soft symbols over three
sweeps. The unbiased estimates and a per-layer SINR go to the demapper. A chip carries
36 instances, 18 for each 100 MHz carrier.

The inverse is computed once per resource block (RB, 12 subcarriers) and slot by one
shared engine. Four lanes work on four subcarriers of the same RB in lock step, so one
matrix entry read per cycle serves all of them. The block is built in ASAP7 with one
core clock of 900 ps at the slow corner (1.11 GHz, SS, 0.63 V, 100 C). It has about
90,000 standard cells and 17 SRAM macros and is hardened flat as one level named
``fathom_sic``. The plan's 50,000 cells was corrected to this after trial synthesis, with
four lanes (see Lane count).

What is seen at the ports and registers is specified in the Fathom-SIC interface
document. The integration notes cover pins, power feed and hand-off views.


Algorithm
=========

Regularized inverse
-------------------

For each RB and slot the engine forms

.. math::

   A = v\,G + s\,I

where :math:`G` is the RB's 8x8 Gram matrix, :math:`s` its noise variance and
:math:`v` its average residual variance. It then computes :math:`B = A^{-1}` in three
steps:

* triangular factor :math:`A = L L^H`, with a real positive diagonal,
* triangular inverse :math:`M = L^{-1}`,
* multiply-back :math:`B = M^H M`.

This is the route of the reference paper on QR (modified Gram-Schmidt) matrix
inversion for MIMO MMSE detection (section III.C for the three steps and section IV for
their hardware). The paper decomposes the channel as :math:`QR`, inverts the triangular
:math:`R` and multiplies back. We start from the Gram matrix instead of the channel.
Because :math:`A = v\,\bar H^H \bar H` for the channel extended by
:math:`\sqrt{s/v}\,I`, our :math:`L^H` is the :math:`R` factor of the QR decomposition
of the regularized channel, and it is found column by column:

.. math::

   L_{ii} = \sqrt{d_i}, \qquad d_i = A_{ii} - \sum_{k<i} |L_{ik}|^2

   L_{ji} = \Big(A_{ji} - \sum_{k<i} L_{jk}\,\overline{L_{ik}}\Big)\,\frac{1}{L_{ii}}, \qquad j > i

The paper uses a square root and a divider for each norm. We use one reciprocal square
root per column, which gives :math:`1/L_{ii}` directly (``sic_rsqrt``), and
:math:`L_{ii} = d_i \cdot d_i^{-1/2}`. The triangular inverse is

.. math::

   M_{ii} = \frac{1}{L_{ii}}, \qquad
   M_{ji} = -\frac{1}{L_{jj}} \sum_{k=i}^{j-1} L_{jk}\,M_{ki}, \qquad j > i

and the multiply-back uses :math:`M` itself in place of the paper's :math:`Q^H`:

.. math::

   B_{ij} = \sum_{k \ge \max(i,j)} \overline{M_{ki}}\,M_{kj}

:math:`B` is Hermitian, so the engine computes and stores only its lower triangle.

Gain and noise terms
--------------------

From the diagonal and the row norms of :math:`B` the engine also delivers, per layer
:math:`i`,

.. math::

   \mu_i = 1 - s\,B_{ii}

   a_i = s^2 \Big(\sum_j |B_{ij}|^2 - B_{ii}^2\Big)

   b_i = s\,v\,\Big(B_{ii} - s \sum_j |B_{ij}|^2\Big)

together with :math:`1/\mu_i`, :math:`a'_i = a_i/\mu_i^2`, :math:`b'_i = b_i/\mu_i^2`
and the scaled filter :math:`B' = v\,B`. The row norms cost 64 more complex MACs per RB.

These terms follow from the filter. With the prior error :math:`e = x - \bar x` of
variance :math:`v` per layer, the filter output is
:math:`z = v B r = (I - sB)\,e + v B n'`, because :math:`vBG = I - sB`. The diagonal of
:math:`I - sB` is the gain :math:`\mu`. Its off-diagonal terms carry the other layers'
residual interference, which gives :math:`a` and scales with the sweep's own prior
variance. The noise through the filter gives :math:`b`.

Sweeps
------

Per subcarrier and sweep :math:`t` (1, 2, 3) a lane computes the residual and the
filter output

.. math::

   r = y - G\,\bar x, \qquad z = v\,B\,r = B'\,r

where :math:`\bar x` holds the soft means of sweep :math:`t-1` (zero in sweep 1). The
soft-symbol estimator forms the unbiased estimate and its noise variance per layer

.. math::

   \hat x_i = \bar x_i + \frac{z_i}{\mu_i}, \qquad
   \sigma_i^2 = \frac{v_t\,a_i + b_i}{\mu_i^2} = v_t\,a'_i + b'_i

with :math:`v_t = 1` in sweep 1 and, after that, the previous sweep's mean soft variance
over the symbol (all subcarriers and layers). When :math:`v_t = v` the noise variance
reduces to :math:`v\,(1-\mu_i)/\mu_i`.

The estimator then computes the soft mean and soft variance of the layer's
constellation (QPSK, 16-, 64- or 256-QAM, set per layer in register MOD). After the
third sweep the unbiased estimates go out, with :math:`\mathrm{SINR} = 1/\sigma_i^2` of
the third sweep per layer and RB.

Residual variance
-----------------

:math:`v` for slot :math:`k` is, per RB, the mean of the variances that the sweeps of
slot :math:`k-1` cancelled with (1 in sweep 1), over the three sweeps, the RB's 12
subcarriers, its 8 layers and every symbol of slot :math:`k-1` but its last. The last
symbol is left out because the engine inverts slot :math:`k` during it. In the first
slot after a core reset, in every slot while CTRL.v_fix is 1, while the estimator
holds no value yet, and after a slot of one symbol (syms_per_slot = 1), which counts no
symbol, :math:`v` is register V_INIT.

The last symbol of a slot is known only from CTRL.syms_per_slot, which the input
streams do not repeat. A slot that ends early, with fewer symbols than syms_per_slot,
never reaches its last symbol by count. It leaves the held :math:`v` as it was, so the
slot after it is inverted with the :math:`v` of the last slot that reached its count
(V_INIT if there is none), and only once its own first symbol has arrived. A slot with
more symbols than syms_per_slot updates the held :math:`v` at the symbol with index
syms_per_slot - 1 and counts none of its later symbols. Either way :math:`v` never
includes a slot's last symbol, the block does not wait for a symbol that never comes,
and the results do not depend on when the input arrives. Both cases set ERROR bit 2.

Because the inverse of slot :math:`k` is made during the last symbol of slot
:math:`k-1`, its clamps and its choice of :math:`v` (V_INIT, v_fix, V_MIN, S_MIN and
MU_MIN) come from the configuration active in slot :math:`k-1`. All 16 RBs of a slot use
the same values, however late its Gram arrives. The estimator in slot :math:`k` uses slot
:math:`k`'s MOD and syms_per_slot.

Clamps
------

A singular or noiseless RB must give saturated but defined results. The engine applies:

* :math:`v \ge` V_MIN and :math:`s \ge` S_MIN, and both at least one LSB, before
  :math:`A` is formed,
* a floor above zero on the input of the reciprocal square root (the pivot at
  :math:`2^{-22}` of the normalized matrix),
* :math:`\mathrm{MU\_MIN} \le \mu_i \le 1 - 2^{-15}`,
* :math:`b_i \ge 0`,
* saturation of :math:`1/\mu`, :math:`a'` and :math:`b'` at the top of their formats.

The model tests check that the output's mean squared error falls over the three sweeps
on a correlated pair of layers, and on Rayleigh channels in the second slot at each
constellation's working SNR (10, 16, 22 and 28 dB for QPSK to 256-QAM). In the first
slot, with :math:`v` = 1, it stays within 0.1 dB, and it does not rise without
interference or at high SNR. Below the working SNR the estimate is weaker. At 10 dB the
first slot's error for 16-, 64- and 256-QAM rises by 0.2 to 0.3 dB over the sweeps,
because the two-point posterior is far from exact there.


Numeric formats
===============

Every quantity that crosses a unit boundary has one fixed-point format. The reference
model is bit-exact to the RTL.

========================= ================================== =========================
quantity                  format                             real value
========================= ================================== =========================
y (input)                 16-bit signed I, Q                 code / 2^12
G (Gram)                  16-bit signed I, Q                 code / 2^12
s (noise variance)        16-bit unsigned                    code / 2^15
v, V_INIT, V_MIN, S_MIN,  16-bit unsigned                    code / 2^15
MU_MIN
G at the lanes            14-bit mantissa, e_G in 0..2 per   m * 2^e_G / 2^12
                          RB
B' = v*B at the lanes     14-bit mantissa, e_B in -16..15    m * 2^(e_B - 12)
                          per RB
soft mean                 8-bit signed I, Q                  code / 2^6
soft variance             5-bit code                         see the estimator
residual r                12-bit signed I, Q                 code / 2^8
lane accumulator          30-bit signed I, Q
filter output z_raw       30-bit signed I, Q                 z_raw * 2^(e_B - 20)
1/mu                      16-bit unsigned                    code / 2^11
a', b', noise variance    16-bit unsigned                    code / 2^14
unbiased estimate         10-bit signed I, Q                 code / 2^8
SINR                      16-bit unsigned                    code / 2^4
========================= ================================== =========================

Lane arithmetic
---------------

The Gram loader picks an exponent for each RB as the RB streams in. :math:`e_G` is 0 if
every I and Q code of the RB lies in [-8192, 8191], else 1 if every code lies in
[-16384, 16381], else 2. The broadcast converts each code :math:`c` to

.. math::

   m = \mathrm{sat}_{14}\big((c + h) \gg e_G\big), \qquad h = 2^{e_G - 1} \text{ for } e_G > 0, \; h = 0 \text{ otherwise}

with an arithmetic shift. Saturation is always applied, because a code of 16382 or
16383 with :math:`e_G = 1` rounds to 8192.

Cancel, for each row :math:`i` with :math:`j` running 0 to 7:

.. math::

   \mathrm{acc}_i = (y_i \ll 6) - \sum_j \big(m_G(i,j)\,\bar x_j\big) \ll e_G

in complex 30-bit arithmetic with exact 14 x 8-bit products. The residual is
:math:`r_i = \mathrm{sat}_{12}\big((\mathrm{acc}_i + 2^9) \gg 10\big)` for I and Q
apart.

Filter, for each row :math:`i`:

.. math::

   z_{\mathrm{raw},i} = \sum_j m_{B'}(i,j)\,r_j

where the entry for :math:`j > i` is the conjugate of the stored :math:`(j, i)`. The
filter neither rounds nor saturates, because 8 products of 14 x 12 bits cannot
overflow 30 bits. In sweep 1 every :math:`\bar x_j` is 0.

Inversion engine
----------------

The engine has one complex MAC with exact 17 x 17-bit products summed in a 48-bit
accumulator. Every result leaves the accumulator through one extract step, which is an
arithmetic shift right by -16 to 47 bits (a negative shift is a left shift), rounding
half up, and a clamp to the result's range. Shifts computed from exponents are limited
to the same range.

The reciprocal square root floors its input :math:`d` at 1 and normalizes it by an even
shift :math:`u` into :math:`[2^{14}, 2^{16})`. It returns the largest
:math:`r \le 65535` with :math:`r^2 d_n \le 2^{46}`, found exactly, one bit a cycle in
19 cycles, so that :math:`1/\sqrt d \approx r \cdot 2^{-23-u/2}`.

Per RB the engine runs these steps, with its matrices in the 64-word scratch:

#. Clamps. :math:`s_c = \max(s, \mathrm{S\_MIN}, 1)` and
   :math:`v_c = \max(v, \mathrm{V\_MIN}, 1)`, so zero values and zero minimums are
   defined.
#. Regularize. :math:`A = v_c G + s_c I` in units of :math:`2^{-27}`. A block exponent
   :math:`e_A = \max(\mathrm{bitlen}(\max_i A_{ii}) - 27, -14)` brings the largest
   diagonal into [1/2, 1). Off-diagonal entries are kept as 14-bit Q0.13 (clamped at
   ±8191) and the diagonal as 16-bit Q0.16.
#. Factor, by columns in place. Operands are the 14-bit codes as Q0.15 and sums are in
   units of :math:`2^{-30}`. The pivot :math:`d_j` is floored at 256 (:math:`2^{-22}`),
   which is the floor of the reciprocal square-root input. :math:`(r_j, u_j) =
   \mathrm{rsqrt}(d_j)` gives :math:`1/L_{jj} = r_j \cdot 2^{-8-u_j/2}`, and
   :math:`L_{ij} = \mathrm{ext}(\mathrm{ext}(\Sigma, 8 + u_j/2) \cdot r_j, 17)` as 14-bit
   Q0.13. The diagonal word keeps :math:`u_j/2` and :math:`r_j`.
#. Scalars. :math:`(r_v, u_v) = \mathrm{rsqrt}(2 v_c)` and
   :math:`\sqrt v = \mathrm{ext}(v_c\,r_v, 14 + u_v)`. With
   :math:`q_v = \mathrm{ext}(r_v^2, 16)` and :math:`n_s = 16 - \mathrm{bitlen}(s_c)`,
   :math:`\sigma = s/v` has the 16-bit mantissa
   :math:`\sigma_m = \mathrm{ext}(2^{n_s} s_c\,q_v, 16)` and the exponent
   :math:`e_\sigma = -13 - n_s - u_v`, so that :math:`\sigma = \sigma_m 2^{e_\sigma}`.
#. Triangular inverse, scaled by :math:`\sqrt v` so that :math:`B' = vB` comes out
   directly. Its diagonal is :math:`\rho_j = \mathrm{ext}(\sqrt v\,r_j, 18 + (u_j -
   u_{min})/2)` with :math:`u_{min} = \min_j u_j` and one block exponent
   :math:`e_L = u_v/2 - u_{min}/2 + 9` for the triangle, which puts the largest
   :math:`\rho` in :math:`[2^{12}, 2^{14})` and leaves 2 to 8 times headroom in 14 bits
   for the growth of the off-diagonal entries. Row by row in place, for :math:`i > j`,
   :math:`M'_{ij} = \mathrm{ext}(-\mathrm{ext}(\Sigma_{k=j}^{i-1} L_{ik} M'_{kj}, 8 +
   u_i/2) \cdot r_i, 17)` as 14-bit Q0.13, with :math:`M'_{jj} = \rho_j`. As in the
   factor, :math:`L` and the off-diagonal :math:`M'` enter the MAC as Q0.15, that is
   code x 4, and :math:`\rho` as it is.
#. Multiply-back. The column entries are :math:`c_{ki} = \rho_i` for :math:`k = i` and
   :math:`M'_{ki}` as Q0.15 (code x 4) for :math:`k > i`.
   :math:`e_B = \mathrm{clamp}(\mathrm{bitlen}(\max_i \Sigma_{k \ge i} |c_{ki}|^2)
   - 31 - e_A + 2e_L, -16, 15)`, taken from the largest diagonal of :math:`B'`, which
   bounds every off-diagonal entry. The mantissas are
   :math:`m_{ij} = \mathrm{ext}(\Sigma_{k \ge i} \overline{c_{ki}} c_{kj}, 18 + e_A + e_B -
   2e_L)` for :math:`j \le i`, clamped at ±8191.
#. Per-layer terms, from the stored mantissas that the lanes use. Every result is
   clamped at 0 and 0xFFFF, and shifts computed from exponents are limited to -16..47.

   * :math:`x = \mathrm{ext}(\sigma_m \mathrm{Re}(m_{kk}), -(e_\sigma + e_B + 4))`, which
     is :math:`s B_{kk}` in Q0.16.
   * :math:`\mu = \mathrm{clamp}(2^{16} - x, 2\,\mathrm{MU\_MIN}, 2^{16} - 2)` in Q0.16,
     :math:`(r_\mu, u_\mu) = \mathrm{rsqrt}(\mu)`, :math:`1/\mu =
     \mathrm{ext}(r_\mu^2, 19 + u_\mu)` in Q5.11 and :math:`q = \mathrm{ext}(r_\mu^2, 16)`.
   * The off-row energy :math:`O_k = \sum_{j \ne k} |m_{kj}|^2` is normalized by
     :math:`n_O = \max(\mathrm{bitlen}(O_k) - 16, 0)` to
     :math:`E = \mathrm{ext}(O_k, n_O)`, and :math:`E_\sigma = \mathrm{ext}(E\,\sigma_m,
     16)` with the exponent :math:`e_a = n_O + 2e_\sigma + 2e_B`.
   * :math:`a = \sigma^2 O_k = \mathrm{ext}(E_\sigma \sigma_m, -(e_a + 8))` in Q0.16, and
     :math:`b/v = \mathrm{ext}(2^{16} x - x^2 - 2^{16} a, 16)` in Q0.16, which is
     :math:`x - x^2 - a` clamped at 0.
   * :math:`a' = a\,(1/\mu)^2 = \mathrm{ext}(\mathrm{ext}(\mathrm{ext}(E_\sigma \sigma_m,
     16)\,q, 16)\,q, -(e_a + 10 - 2u_\mu))` in Q2.14.
   * :math:`b' = v\,(b/v)\,(1/\mu)^2 = \mathrm{ext}(\mathrm{ext}(\mathrm{ext}((b/v)\,v_c,
     15)\,q, 15 + u_\mu)\,q, 15 + u_\mu)` in Q2.14.

The engine's unit bench (``tb/unit/sic_inverse_tb.sv``) checks the RTL bit for bit
against the model on 208 RBs, and measured 1,235 cycles an RB with every store cycle
granted (1,236 at worst), within the budget of 1,344. The breakdown below was measured
on the version before the store request register, which added one cycle, at 1,234 cycles
in all:

=========================== ======
step                        cycles
=========================== ======
forming A                   72
factor                      349
sqrt(v), sigma, rho         31
triangular inverse          233
multiply-back               219
per-layer terms             309
final words                 20
=========================== ======

Accuracy is set by the 14-bit storage of :math:`A` and :math:`L` in the 64x28 scratch,
so the error grows as cond(:math:`A`) :math:`\cdot 2^{-13}`. A comparison of the model
with a floating-point inverse over 1,200 random RBs (half random Hermitian matrices with
condition numbers 1 to :math:`10^4`, half channel Grams) gave:

====================== ========================================= ==================
condition number of A  max error of B' / max abs B' (median,     significant bits
                       99th percentile, max)                     (median)
====================== ========================================= ==================
1 to 10                4.6e-4, 7.7e-4, 1.1e-3                    11.1
10 to 100              9.3e-4, 2.9e-3, 6.4e-3                    10.1
100 to 1,000           4.2e-3, 1.4e-2, 1.5e-2                    7.9
1,000 to 10,000        2.0e-2 (3 cases)                          5.7
====================== ========================================= ==================

For the design review's case OP-2 (G = I, s = 0.01, v = 0.005) the model gives
mu = 0.3335 and an SINR of 100.5 against 1/s = 99.9.


Soft-symbol estimator
---------------------

The estimator works on integers throughout. A right shift with its own rounding term
(:math:`+ 2^k`) rounds half up, and a right shift without one is a floor. Its constants are computed from real values by
one table generator, which also writes the RTL's tables.

Per RB, layer and sweep, when the RB's terms arrive, it forms the noise variance and its
reciprocal:

* :math:`n_v = \min(\mathtt{0xFFFF}, \max(1, ((v_t\,a' + 2^{14}) \gg 15) + b'))`, in
  Q2.14, with :math:`v_t` in Q1.15,
* :math:`p` is the position of the leading one of :math:`n_v`, and the reciprocal seed
  is :math:`R = \mathrm{RECIP}[(n_v \ll (15-p))_{14:7}]` with
  :math:`\mathrm{RECIP}[i] = \mathrm{round}(2^{24}/(256.5 + i))`, so that
  :math:`1/n_v = R \cdot 2^{-2-p}` within :math:`2^{-9}`,
* the SINR code is 0xFFFF for :math:`p < 2`, :math:`R` for :math:`p = 2`, and
  :math:`\min(\mathtt{0xFFFF}, (R + 2^{p-3}) \gg (p - 2))` for :math:`p > 2`, so that the
  real SINR is code / 16,
* the posterior gain :math:`2d^2/n_v` as a 12-bit mantissa and a right shift.
  :math:`P = R \cdot \mathrm{KD} + 2^{14}`, :math:`h = P \gg 27`,
  mantissa :math:`C = P \gg (15 + h)` and shift :math:`S = p + \mathrm{KX} + 3 - h`.

For each real dimension (I and Q) of each lane's result:

* :math:`Z = \mathrm{sat}_{18}(z_{\mathrm{raw}} \cdot 2^{e_B - 5})` in Q3.15 (left shifts
  saturate, right shifts round),
* :math:`X = \mathrm{sat}_{14}(64\,\bar x + ((Z \cdot (1/\mu) + 2^{13}) \gg 14))`, the
  unbiased estimate in Q1.12,
* the output estimate is :math:`\mathrm{sat}_{10}((X + 8) \gg 4)`, Q1.8,
* :math:`U = (X \cdot \mathrm{INV\_D} + 2^{11}) \gg 12`, the estimate in units of the
  point spacing, Q5.10,
* the nearest even point :math:`m = 2k` with
  :math:`k = \mathrm{clip}((U + 1024) \gg 11, \pm(L/2 - 1))` for :math:`L` levels a
  dimension (2, 4, 8, 16), and the offset :math:`f = \mathrm{clip}(U - 2048k, -4096, 4095)`,
* the table index :math:`I = \min(255, (|f| \cdot C + 2^{S-1}) \gg S)`, which is
  :math:`32\,|2d^2(u - m)/n_v|` rounded,
* :math:`t = \mathrm{sign}(f)\,\mathrm{TANH}[I]` and :math:`\mathrm{SECH2}[I]`, with
  :math:`\mathrm{TANH}[i] = \mathrm{round}(256\tanh(i/32))` and
  :math:`\mathrm{SECH2}[i] = \min(65535, \mathrm{round}(65536/\cosh^2(i/32)))`,
* the soft mean :math:`((512k + t) \cdot \mathrm{D\_Q14} + 2^{15}) \gg 16` in Q1.6. Its
  magnitude stays at or below 74, so it needs no saturation.

This is the posterior on the two points of the layer's PAM constellation nearest the
estimate, with QAM normalized to unit energy and point spacing :math:`2d`. With
:math:`n_v` per complex symbol the two neighbours have a log-likelihood ratio of
:math:`4d^2(u-m)/n_v`, so the mean is :math:`d\,(m + \tanh(2d^2(u - m)/n_v))` and the
variance :math:`d^2(1 - t^2)`. It is exact for QPSK and an approximation for the larger
constellations.

The layer's soft variance is
:math:`V = ((\mathrm{SECH2}_I + \mathrm{SECH2}_Q) \cdot \mathrm{KD}) \gg (\mathrm{KX} + 8)`
in Q0.20, without rounding. It is stored as a 5-bit code on a half-octave scale. The
code is the number of thresholds :math:`T_j = \mathrm{round}(2^{20 + (j - 31.5)/2})`,
j = 1 to 31, that :math:`V` reaches, and code :math:`c \ge 1` decodes to
:math:`\mathrm{round}(2^{15 + (c - 31)/2})` in Q1.15 (code 31 is 1.0, code 0 is 0).

=========== ====== ====== ====== ======
constant    QPSK   16-QAM 64-QAM 256-QAM
=========== ====== ====== ====== ======
d^2         1/2    1/10   1/42   1/170
INV_D       1448   3238   6636   13351
D_Q14       11585  5181   2528   1257
KD          2048   3328   3072   3072
KX          0      3      5      7
=========== ====== ====== ====== ======

:math:`\mathrm{INV\_D} = \mathrm{round}(1024/d)`, :math:`\mathrm{D\_Q14} =
\mathrm{round}(16384\,d)`, and KD is a multiple of 256 with
:math:`2d^2 \approx \mathrm{KD} \cdot 2^{-11-\mathrm{KX}}`.

:math:`v_t` is 1.0 (0x8000) in sweep 1. In sweeps 2 and 3 it is
:math:`(((\Sigma \gg 10) \cdot 21845) + 2^{14}) \gg 15`, where :math:`\Sigma` (26 bits)
is the sum of the decoded variance codes of the previous sweep's 1,536 results. That is
their mean within one LSB.

The estimator also keeps the residual variance for the next slot, per RB:

* a symbol is counted when its sweep 1 starts with index + 2 <= syms_per_slot and fewer
  than 31 symbols are counted, and sweep 1 of a slot's first symbol clears the sums,
* in sweeps 1 and 2 of a counted symbol every decoded code of the RB is added to the
  RB's 28-bit sum, since these are the variances that sweeps 2 and 3 cancel with,
* at the start of sweep 3 of the last counted symbol the mean over :math:`n` counted
  symbols is :math:`\max(\mathrm{V\_MIN}, ((\Sigma_{rb} + 3n \cdot 2^{20}) \cdot K_n +
  2^{28}) \gg 29)` with :math:`K_n = \mathrm{round}(2^{29}/(288n))`. The term
  :math:`3n \cdot 2^{20}` is sweep 1's variance of 1.0 over the RB's 96 entries,
* at the start of sweep 1 of the slot's last symbol the held value for the engine takes
  these means. A slot with no counted symbol (syms_per_slot = 1) leaves the held values
  as they are, since the engine takes V_INIT after such a slot.

After reset the held value is marked not valid, and the engine then uses V_INIT. The
held values change only at the start of a last symbol whose slot counted a symbol. By
then every RB of that slot has been inverted, so an inversion never sees them change.


Schedule and throughput
=======================

All lanes work on the same RB in lock step. Subcarrier :math:`12b + 4j + l` of RB
:math:`b` goes to lane :math:`l` in pass :math:`j` (0, 1, 2), so the four lanes finish
four neighbouring subcarriers together. Each sweep runs over the whole symbol, RB 0 to
15. The estimator's latency is therefore hidden, and each lane's soft-symbol store holds
the symbol's 48 x 8 entries between sweeps.

A pass is one subcarrier per lane in one sweep. It cancels with 64 Gram entries and
filters with 64 entries of :math:`B'`, one entry per cycle to all lanes.

=========================================== ==================================
step                                        cycles (plan)
=========================================== ==================================
cancel, 64 complex MACs                     64
filter, 64 complex MACs                     64
pipeline fill, phase change, margin         21
a pass                                      149
one subcarrier, three sweeps, per lane      448
one RB, three subcarriers per lane          1,344
one symbol, 16 RBs                          21,504 (19.4 us at 1.11 GHz)
symbol period, 35.7 us                      39,627
=========================================== ==================================

The plan is 112 cycles a subcarrier. The sequencer as built issues the 128 MAC slots of
a pass back to back and overlaps the pipeline fill with the next pass, so a symbol takes
3 x 16 x 3 x 128 = 18,432 issue cycles and 5 cycles of hand-over between symbols, one
more at a slot start. This holds for syms_per_slot of 2 or more. With syms_per_slot = 1
every symbol is the last of its slot, so the lanes wait for the engine and its 16 RBs of
1,235 cycles set the period at about 20,000 cycles a symbol, inside the 39,627 of the
bound.

The bench's workload run measures the sustained rate as ``FIGURE symbol_cycles N``
(cycles per symbol in steady state, with input always offered), and the specification's
bound is one symbol period, 39,627 cycles. The run ``test=workload`` measured 18,437
cycles a symbol, 47% of the bound and 86% of the plan's 21,504. The first symbol after a
reset takes about 36,000 cycles, because its first sweep waits for the engine RB by
RB.

The engine's budget is 1,344 cycles an RB when it gets every store cycle it asks for,
and its unit bench measured 1,235 (1,236 at worst). It starts about 30 cycles into the
last symbol of a slot and must finish RB :math:`b` before the lanes reach RB :math:`b`
in sweep 1 of the next slot's first symbol, 18,438 + 384 :math:`b` cycles after that
symbol's start. RB :math:`b` is ready after 30 + 1,235 (:math:`b` + 1) cycles, which is
earlier for every RB (RB 15 after 19,790 cycles against 24,198), so with syms_per_slot
of 2 or more the lanes do not wait for the engine in steady state. The last RBs of a slot are inverted after the next
slot has started, which the configuration rule of the section Residual variance allows
for.

Lane count
----------

The lane count is the top parameter ``LANES``, set to 4, and only 4 is built. The soft
store bounds it from below. A lane holds its subcarriers' entries for the whole symbol,
and at 21 bits an entry three fit a 64-bit word. Four lanes need
48 x 8 / 3 = 128 words, which fills the 128-word register file exactly. Three lanes
would need 64 x 8 / 3 = 171 words. They would also take about 26 us a symbol (four
passes an RB), which fits the period, but the store does not fit.

Five lanes gain nothing. An RB has 12 subcarriers, which five lanes still cover in three
passes, so a fifth of the lane slots of each RB stay idle and the rate is that of four
lanes. If trial synthesis lands far from 50,000 cells, the planned size is corrected,
never padded or cut.


Units
=====

================== ======================= ============================================== ========== ==========
unit               module                  job                                            cells      flops
                                                                                          (plan)     (first
                                                                                                     synthesis)
================== ======================= ============================================== ========== ==========
input buffer       ``sic_input``           mf skid register, packing of beats into lane   3,000      1,604
                                           words, ping-pong per symbol
Gram loader        ``sic_gram_load``       gram skid register, Gram words into the        2,500      914
                                           slot's buffer, s and e_G per RB, valid bits
matrix store       ``sic_matrix_store``    four 256x128 macros and their port priority
inversion engine   ``sic_inverse``,        regularize, factor, triangular inverse,        7,000      2,167
                   ``sic_rsqrt``           multiply-back, gain and noise terms
broadcast          ``sic_broadcast``       read schedule of G and B', conjugation,        1,500      762
                                           exponent, a register copy for each lane pair
lane (x4)          ``sic_lane``,           registers for every broadcast signal, complex  4 x 5,500  4 x 769
                   ``sic_cmac``            MAC, 30-bit accumulators, residual registers,
                                           soft-symbol store
estimator          ``sic_soft``            gain, soft mean and variance, v accumulation   5,000      3,334
output             ``sic_output``          subcarrier order, SINR header beats, output    3,000      952
                                           register
sequencer          ``sic_seq``             slot, symbol, RB, sweep and phase, ready       1,500      67
                                           flags
registers          ``sic_regs``            AHB-Lite slave, register file, crossings       2,000      593
pass-through       ``sic_pt_stage`` (x2)   the neighbour's 513-bit bus, one stage at      1,100      2 x 513
                                           each end
================== ======================= ============================================== ========== ==========

Flops are counted by register name in the flat netlist of the first synthesis, which
loses the hierarchy of the combinational cells. The whole netlist has 90,079 standard
cells against the plan's 50,000. The largest excesses are the lanes, whose 14 x 12-bit
complex product alone needs about 700 adder cells, and the engine, whose 17 x 17-bit
complex MAC is about half of its cells.

The slot pairing after a core reset (``sic_slot_pair``, three flops, and a flop and the
slot numbers in each input's skid registers) came after the first synthesis and is not
in these counts. Nor are three later additions: the engine's second write register (128
flops, one for each inverse buffer), its four macro selects, and 13 lane flags in the
input buffer.

The broadcast sits between the matrix macros in the middle of the die and the lanes are
in columns at its west and east edges, 100 to 150 um away. Each lane therefore registers
every broadcast signal on entry, before any logic, and the input buffer reads one cycle
later to match. The broadcast keeps one register copy for each lane pair. These copies,
the lanes' entry registers and the broadcast registers that load the same values carry
the keep attribute, so that synthesis does not merge them. The entry registers came
after the first synthesis (72 flops a lane) and are not in these counts. The extra cycle
of latency overlaps with the next pass, so the symbol time is unchanged.

SRAMs, clock gates and synchronizers sit behind wrappers (``sic_sram_256x64``,
``sic_sram_256x128``, ``sic_rf_128x64``, ``sic_sram_64x28``, ``sic_clock_gate``,
``sic_sync``, ``sic_reset_sync``). The lane's multiplier is split over two register
stages. The accumulator loop then holds only the clear mux and the 30-bit add, which
closes in one cycle and cannot be pipelined away.


Memories
========

=================== ====================== ===== ============= ======= ==============================================
use                 kit macro              count size (um)     words   content
=================== ====================== ===== ============= ======= ==============================================
input ping-pong     fakeram_256x64         8     16.72 x 42.0  192 of  48 subcarriers x 4 words of two layers
                                                               256
Gram, two slots     fakeram_256x128        2     16.72 x 84.0  256     16 RBs x 16 words of four entries
inverse, two slots  fakeram_256x128        2     16.72 x 84.0  256     16 RBs x 16 words, 13 of them used
soft symbols        fakeregfile_128x64     4     8.36 x 33.6   128     48 x 8 entries of 21 bits, three a word
scratch             fakeram7_64x28         1     14.63 x 6.0   64      L and its inverse in place, 14-bit I and Q
=================== ====================== ===== ============= ======= ==============================================

Macro area is 12,447 um2. Every macro has a behavioural model of our own with the LEF's
pins, because the kit's models are missing, have other ports, or OR their writes. A
write stores the word, a read returns the word in the next cycle, and a read of the
register file's address being written returns the old data. The kit's views are typical
only, so every figure that rests on them is an estimate.

Word layouts
------------

Input buffer of lane :math:`l`, banks 0 and 1. Subcarrier :math:`n` of a symbol goes to
lane :math:`n \,\mathrm{mod}\, 4` with lane index :math:`q = n \gg 2` (0 to 47). Word
:math:`4q + w` (w = 0 to 3) holds ``mf_data[64w +: 64]``, which is layer 2w in bits 31:0
and layer 2w+1 in bits 63:32, each with I in the low and Q in the high 16 bits. In RB
:math:`b` and pass :math:`j` the lane works on :math:`q = 3b + j`.

Gram buffer :math:`p` (slot parity). Word :math:`16\,rb + w` is the Gram stream's
matrix word :math:`w`, which holds row :math:`w \gg 1`, columns :math:`4(w \,\&\, 1)`
to :math:`4(w \,\&\, 1) + 3`, entry :math:`c` in bits :math:`[32c +: 32]` (Q3.12).

Inverse buffer :math:`p`, word :math:`16\,rb + w`:

========= ==========================================================================
word      content
========= ==========================================================================
0 to 8    lower triangle of B', row-major. Entry (i, j), j <= i, has index
          t = i(i+1)/2 + j and lies in word t >> 2 at bits [32(t & 3) +: 32]. The
          I mantissa is in bits 13:0 and the Q mantissa in bits 29:16, both 14-bit
          two's complement. Other bits are 0.
9         1/mu of layer k in bits [16k +: 16], unsigned Q5.11
10        a' of layer k in bits [16k +: 16], unsigned Q2.14
11        b' of layer k in bits [16k +: 16], unsigned Q2.14
12        e_B in bits 4:0, 5-bit two's complement. Other bits are 0.
13 to 15  written 0
========= ==========================================================================

Soft-symbol store of each lane. Word :math:`8\,rb + k` (layer :math:`k`) holds the
entries of the lane's three subcarriers of RB :math:`rb` at bits :math:`[21j +: 21]`
for pass :math:`j`. An entry is the soft mean I (bits 7:0) and Q (bits 15:8), 8-bit
two's complement Q1.6, and the variance code (bits 20:16). Bit 63 is unused. The
estimator writes each entry with a bit mask that covers exactly its 21 bits.

The scratch belongs to the engine alone.

Access schedule
---------------

The Gram and inverse buffers are ping-pong by slot parity. During slot :math:`k` the
lanes read Gram[:math:`k \,\mathrm{mod}\, 2`] and inverse[:math:`k \,\mathrm{mod}\, 2`]. The loader writes the
next Gram slot into the other parity, and during the last symbol of slot :math:`k` the
engine inverts slot :math:`k+1` into inverse[:math:`(k+1) \,\mathrm{mod}\, 2`], one RB in at most
1,344 cycles.

The loader's parity resets to 1 and toggles at every new Gram slot, so the first Gram
slot after reset goes to parity 0. Each parity has a busy flag, set when a Gram slot
starts in it and cleared when the sequencer releases that parity. The sequencer releases
the parity of a slot when the next slot starts. The loader counts the beats at its port,
and while the next beat would start a slot in a busy parity, ``gram_ready`` is 0. So the
Gram stream runs at most one slot ahead of the symbols, and a slot start for a busy
parity is never transferred.

Each buffer has a valid bit per RB, cleared by reset:

* a Gram RB becomes valid when its 17th beat is written, and the valid bits of a parity
  are cleared when the sequencer releases it and when a new Gram slot starts in it, so
  that a late Gram slot is never inverted from the words of two slots before,
* an inverse RB becomes valid when its 16 words are written, and the inverse valid bits
  of a parity are cleared when the sequencer releases it.

The release comes after the last read of the slot's final sweep, so a buffer is never
refilled while it is read. The loader starts a Gram slot only in a released parity and
writes only RBs whose Gram bit is clear, the engine writes only the inverse buffers and
only RBs whose inverse bit is clear, and the broadcast and the engine read only RBs
whose bit is set. A late Gram therefore holds the engine and then the lanes, and an
early one waits for the release. Assertions in the RTL check these rules in every
simulation.

The engine holds a credit of slots it may invert. After reset the credit is 1 and its
first slot is the first after reset, inverted with V_INIT. The sequencer adds one eight
cycles after sweep 1 of the symbol with index syms_per_slot - 1 starts. If a slot ends
before that index, it adds the credit when the next slot starts, so the credit grows by
exactly one a slot. Slots are inverted in order, slot :math:`n` into parity :math:`n \,\mathrm{mod}\, 2`, RBs
0 to 15 in order. An RB starts when the credit is above zero, a configuration is active,
and its Gram RB is valid. The credit falls after RB 15.

The lanes start an RB in a sweep only when its inverse RB and its Gram RB are both
valid.

Each 256x128 macro has one port and three requesters. The priority is fixed per macro:

#. broadcast, always granted,
#. engine,
#. loader.

Normally the engine and the loader work on the next parity and the broadcast on the
current one, so they meet only when the engine reads a Gram RB of the slot that the
loader is still writing. When a late Gram pushes the engine into the slot that reads its
buffer, the broadcast keeps the port and the engine takes the free cycles. The loader
holds ``gram_ready`` low for a beat that cannot be written.

The engine's request reaches the macros already decoded, as one registered select per
macro, and each inverse buffer has its own write register in the engine, loaded only for
writes of its parity. The Gram buffers take their write data from the loader alone.


Sequencing
==========

The input buffer fills the bank at its write pointer. Each lane writes a beat that it
takes as four 64-bit words in the next four cycles, lowest first, from a beat register
that shifts down one word a cycle. It can take its next beat in the last of these
cycles, so the four lanes together take one beat a cycle. After 192 beats the bank is
full and the write pointer flips. While the bank at the write pointer is full, ``mf_ready``
is 0, so the input runs at most one symbol ahead of processing.

The sequencer waits for a complete symbol in the input bank at the read pointer. At a
symbol that began with ``mf_slot_start``, or at the first symbol after reset, it starts a
new slot. It releases the parity of the slot that just ended (none for the first),
applies the pending configuration and counts the slot. The symbol index within the slot
counts from 0.

Each symbol is three sweeps over RBs 0 to 15, three passes an RB. Before each RB the
broadcast reads inverse words 9 to 12 for the estimator. After the third sweep the
sequencer releases the input bank, which flips the read pointer.

In the third sweep the sequencer waits at the start of each pass's filter until the
output has room for the pass, so backpressure on ``out_ready`` slows processing and
loses nothing.

The engine's credit for the next slot is given eight cycles after sweep 1 of the slot's
last symbol starts. The estimator updates its held :math:`v` at that sweep start, and the
engine reads the held value as soon as it has the credit, so the order matters.

The engine latches V_INIT, v_fix, V_MIN, S_MIN and MU_MIN, and whether syms_per_slot
is 1, when it receives a slot's credit (or when the first configuration arrives after
reset) and uses that copy for all 16 RBs of the slot. That keeps the configuration rule
of the section Residual variance while the last RBs of a slot are inverted after the
next slot has started. At a slot start the sequencer applies the new configuration at
the same clock edge that brings any credit it gives there, so that the engine copies
the old one, and two cycles before it decides whether the slot's first symbol is also
its last. That decision thus uses the new slot's syms_per_slot.

A slot whose symbol count differs from syms_per_slot sets ERROR bit 2, when the next
slot starts for a short slot and when the first extra symbol starts for a long one. The
symbol index stops at 31. The engine and the buffers stay paired, because the credit and
the parity follow slot starts, not the count.

A Gram slot start that comes early, before RB 15 of the slot is complete, restarts the
slot in its own parity and clears that parity's Gram valid bits. The loader's parity
thus stays in step with the slot count of the engine and the sequencer. The restart
beat waits in the loader's head register, and while it waits neither the engine nor the
lanes start an RB. It is taken once the engine is idle and seven cycles have passed
since the lanes' last MAC slot, which covers the broadcast's reads of that RB. So no
reader meets an RB whose bit is clear, and every RB is read from one set of words. RBs
that the engine finished before the restart keep their inverses from the interrupted
words, and the others are inverted from the new words. The lanes cancel each RB that
they start before the restart with the interrupted words and each later one with the
new words. A missing slot start
at the header of RB 0 is taken as a slot start in the other parity as usual. Both set
ERROR bit 1.

Slot pairing after reset
------------------------

Everything after the two inputs pairs the n-th symbol slot with the n-th Gram slot. That
order is lost in a core reset while the sources keep running: the Gram of the next slot
may already have been loaded and be lost with the buffers, or the Gram source may be
late. Both streams therefore carry the slot number modulo 4 with their slot start
(``mf_slot_id``, ``gram_slot_id``).

The first slot start of each stream after the reset follows the last one that it
transferred before, so the two numbers differ as the last slot starts taken before the
reset did. Two bits tell four differences apart, so the design keeps that difference
within -2 to +1 while it runs:

* the Gram stream runs at most one slot ahead, because a slot start for a busy parity
  is not transferred,
* ``sic_slot_pair`` counts the symbol slot starts taken at the input's port minus the
  new Gram slots taken at the loader's port, from the kept pair on, and the input holds
  ``mf_ready`` at 0 while that count is 2.

Without the count, a late Gram slot at syms_per_slot = 1 lets the input take two symbol
slots into its banks and the start of a third into its skid, and the numbers after a
reset differ by -3, which reads as one slot ahead. The hold comes only while the lanes
wait for the late Gram slot, so it costs no throughput.

After a core reset the input and the Gram loader discard beats up to their first slot
start and hold it there. ``sic_slot_pair`` compares the two numbers once both are
held. Equal numbers are kept, and from then on both units take their streams as before.
With the Gram slot one ahead, the input discards the symbol slot up to its next slot
start. With it one or two behind, the loader discards the Gram slot likewise, and the
numbers are compared again at the next slot start. Each drop sets ERROR bit 3. A dropped slot never reaches a buffer, so
nothing behind the inputs changes, and the first kept slot is the first slot after reset
(buffer 0, V_INIT).

The numbers are compared after a core reset only. In normal running the Gram slot is
loaded during the symbol slot before it, so comparing at every slot start would hold
the Gram stream until the next symbol slot arrived and leave the engine too little time
to invert it.


Clocks, resets and modes
========================

========= ============== ========================== ===============================
clock     port           period                     source
========= ============== ========================== ===============================
core_clk  ``core_clk``   0.9 ns, 10 ns in shift      chip PLL
hclk      ``hclk``       4 ns, 10 ns in shift        fabric, asynchronous to core_clk
========= ============== ========================== ===============================

Setup uncertainty is 27 ps and hold uncertainty 8 ps for both clocks in every mode.
Hold is also met at the fast corner.

Resets
------

``core_rst_n`` enters core_clk through ``sic_reset_sync``: two plain flops sample the
pin, and a register behind the second holds the core reset, so the core reset asserts as
well as releases on clock edges. Every other core
register takes the synchronizer's output as a synchronous reset, because no ASAP7 scan
flop has an asynchronous one. The gates of ``mf_ready``, ``gram_ready`` and
``out_valid`` use the same registered reset, so these outputs change only at core_clk
edges, and a neighbour that keeps running through our reset never sees them move inside
its setup window. In scan mode the synchronizer passes the pin through, so the reset is
controlled from the pin in test.

A copy of that register samples the same second stage, so it holds the same value on
every edge. It feeds only the reset term of the clock-gate enables (a gated register must
see clock edges while it is reset). Those gates are clocked ahead of the registers, and
from the core reset their paths ran through the buffer tree of the whole reset: twelfth
pass, -19.5 ps after the clock trim. The copy has a few dozen loads. Both registers sit
behind the second stage, because a synchronizer's first stage may feed only the next
flop.

The synchronizer catches a low level on the pin that covers a rising edge with the first
flop's setup and hold time met. The core needs two reset cycles (see below), so
``core_rst_n`` must be low for at least two core_clk periods plus that window, which is
1.8 ns and some tens of picoseconds at the specified clock. The core enters reset at the
third edge at which the pin is low, and stays in reset for one cycle per low edge.

``ahb_hresetn`` follows AHB. It is released synchronously to hclk, so the hclk logic
takes it directly as a synchronous reset and can accept a transfer in the first cycle
after release. It does not enter core_clk. The core side of each crossing is reset by
the core reset alone.

Clock gates are forced open while reset is asserted (enable = unit enable or reset), and
resets last at least two cycles, so that every gated register is reset too.

What each reset does alone:

* ``core_rst_n`` returns every core_clk register to reset, except the two pass-through
  stages, which have none and keep passing the bus. Buffers are empty, valid bits
  and busy flags are cleared, the engine's credit is 1 with its first slot marked first
  after reset, and the output queue is emptied. Data in flight is lost, including beats
  taken at the three edges before the reset takes effect. ``mf_ready``, ``gram_ready`` and
  ``out_valid`` are 0 from the third edge at which the pin is low until the release has
  passed the synchronizer. A transfer is possible in the first cycle after release, and
  the first slots of both streams are paired by number (section Slot pairing after
  reset). The core then asks hclk for the configuration and runs on reset values until it
  arrives, and no RB is inverted before it does. The register file is unchanged.
* ``ahb_hresetn`` returns the register file to its reset values and sends them to the
  core, where they become active at the next slot start, or at once if the core has
  none. The core keeps processing. An AHB transfer in the first hclk cycle after release
  is accepted.

The interface document gives the state of every output during and after each reset.

Crossings
---------

The configuration (CTRL, MOD, V_INIT, V_MIN, S_MIN, MU_MIN, 86 bits together) crosses
to core_clk as one word with a toggle request and acknowledge. The hclk side starts a
transfer after every write to one of these registers, after its own reset, and when the
core asks for one after a core reset. That request is a level, set by the core reset and
held until the word is taken, so a reset shorter than an hclk cycle is not missed. Writes made while a transfer is in flight go with
the next transfer, so the newest values win. The word lands in a pending register and
becomes active at the next slot start, or at once while the core has no active
configuration since its reset. Status returns to hclk by the same kind of handshake,
repeated continuously.

A reset of one side can withdraw a request that the other side is still taking. Each
side therefore waits before its first request after its own reset, 8 hclk cycles for the
configuration and 64 core_clk cycles for the status, which is more than four hclk
periods at the specified clocks. In reset, the acknowledging side follows the request
without taking it, so only a request made after the reset is taken. The acknowledge
flops take their reset value from the synchronized request, so at power-up both resets
must be low together for at least four hclk cycles. After that each reset can be used
alone.

Modes and scan
--------------

The SDC modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns,
``scan_en`` and ``scan_mode`` are 1, and every port gets 30% of the period. There are
eight chains. Chains 0 to 6 hold core_clk flops and chain 7 the hclk flops, so each chain
stays inside one clock domain. The first stages of the crossing synchronizers
(``sic_sync``) stay plain flops outside the chains, and no chain ends on one. Both flops
of the core reset synchronizer are scan flops in a core_clk chain. In run place-1 the chains were
7 x 2,033 core_clk flops and 267 hclk flops, so a load took 2,033 shift cycles, 20.3 us
at 10 ns. ``scan_en`` reaches its 14,811 SE pins through a tree of three levels, built by
location (16 pins under a BUFx6f, 12 of those under a BUFx12f, 8 of those under a
BUFx16f), because its functional budget of 270 ps leaves the tree about 600 ps. The clock
gates' SE pins form leaves of their own in the same tree.

Clock gates (ASAP7 ICG, ``ICGx1_ASAP7_75t_L``) gate each lane, the engine, the estimator
and the input packing. ``scan_en`` drives their test enable, so in shift every gated
register is clocked.

Constraints
-----------

The constraints are written per mode, in ps and fF, and every port delay counts from
the mean clock arrival at the port registers:

=============================================== ============== ===================
ports                                           func           shift
=============================================== ============== ===================
``mf_*``, ``gram_*`` inputs, ``out_ready``      360 ps         3,000 ps
``mf_ready``, ``gram_ready``, ``out_*`` outputs 405 ps         3,000 ps
``pt_*``, both sides                            315 ps         3,000 ps
``ahb_*``, ``ahb_hresetn`` included, on hclk    1,800 ps       3,000 ps
``scan_en``, chains 0 to 6 on core_clk          270 ps         3,000 ps
chain 7 on hclk                                 1,200 ps       3,000 ps
=============================================== ============== ===================

Every input is driven by a BUFx4_ASAP7_75t_L and every output loaded with 5 fF. Timing
derates are 0.95 early and 1.05 late on the whole design, and 0.90 and 1.10 on the cell
delays of the four fakeram masters, whose views are typical only. In ``func`` both
``scan_mode`` and ``scan_en`` are held at 0. The scan inputs' setup and hold checks stay,
since OpenSTA keeps them whatever SE holds. In ``shift`` both are held at 1, and
``core_rst_n`` is a clocked input, since the tester drives it and the bypass takes it to
every flop.

The flow repairs timing under the ``func`` constraints, which give ``core_rst_n`` no hold
check. The synchronizer's first flop is clocked about 60 ps after the mean arrival, so in
``shift`` that path missed hold by 54.7 ps at SS (run signoff-2). A stage after the tree
therefore reads the ``shift`` constraints alone and puts a hold cell in front of every
endpoint that a port reaches with less than 10 ps of hold slack. Paths between registers
are left to the functional repair, because they are timed alike in both modes.

The timing exceptions, each with its reason:

* ``core_rst_n`` is bounded to 900 ps from the pin with clock latency ignored, and has no
  hold check. It is asynchronous to core_clk and reaches only the synchronizer's first
  flop and the scan-mode bypass, so both its assertion and its release are retimed.
* Paths between hclk and core_clk are bounded to 900 ps (10 ns in ``shift``) with clock
  latency ignored, and have no hold check. The clocks are asynchronous and the words
  cross behind toggles through two-flop synchronizers, so the bound only keeps each held
  word ahead of its toggle.
* ``ahb_hresetn`` does not enter core_clk, so it needs no crossing bound.


Floorplan
=========

The core is a 2:1 rectangle with its long side west to east along the pass-through,
sized for 50% starting utilization. Utilization counts the standard cells of the
scan-replaced netlist and the macros over the core. The floorplan script takes both
areas from the netlist and the LEF views and derives the outline from them, so the
outline follows the design as synthesized.

The first synthesis (run synth-1) came out at 1.8 times the plan's cell count. The
figures below are the plan's, synth-1's, and those of the latest placement (run place-4,
with the engine's final adder and the scan-enable tree):

===================== ============== ======================== ========================
figure                plan estimate  synth-1                  place-4
===================== ============== ======================== ========================
standard cells        50,000         90,079                   91,544
flops                 about 8,000    14,505                   14,818
cell area after scan  6,800 um2      12,953.0 um2             13,193.8 um2
macro area            12,447 um2     12,447.2 um2             12,447.2 um2
core area at 50%      38,500 um2     50,804.6 um2             51,278.9 um2
core                  277 x 139 um   318.924 x 159.300 um     319.734 x 160.380 um
die                                  323.244 x 163.755 um     324.054 x 164.835 um
===================== ============== ======================== ========================

For place-4 the height is :math:`\sqrt{51{,}283/2} = 160.1` um, rounded to whole pairs of
rows (594 rows of 0.27 um, 160.38 um), and the width is 51,283 / 160.38 = 319.7 um on the
0.054 um site grid. A margin of 2.16 um
(40 sites, 8 rows) all round, and half a row more at the top, keeps the pins off the
rows. The lane count stays at 4,
because three lanes do not fit the soft store (section Lane count) and five gain no
rate, so the size is corrected and not cut.

After placement and repair, place-4 had 99,124 cells and 51.9% utilization against
50.0% at the start.

Frozen outline
--------------

The RTL is frozen at commit e83a414: the second review's fixes and the registers that the
first full pass's global-route timing called for. Its scan netlist sets the outline at 50%
starting utilization (floorplan of run place-6):

===================== ==================================
figure                frozen RTL (place-6)
===================== ==================================
standard cells        93,114 synthesized
flops                 15,358 (15,353 scan flops)
cell area after scan  13,433.9 um2
macro area            12,447.2 um2
core                  321.678 x 160.920 um = 51,764.4 um2
die                   325.998 x 165.375 um = 53,911.9 um2
core origin           2.160, 2.160 um from the die's south-west corner
===================== ==================================

The core is 596 rows of 0.27 um and 5,957 sites of 0.054 um. These are the outline and area
that chip integration plans with; the ECO revision keeps them. The floorplan script holds
this outline for every later netlist instead of sizing the core again, so a change after the
freeze moves the starting utilization, not the outline (49.99% for the loader change of commit
5d4a62c).

Regions
-------

Coordinates are in um from the core's south-west corner, as placed in run place-4:

========================================= =====================================================
region                                    content
========================================= =====================================================
south strip, y 0 to 24.8                  scratch flush with the south edge under the matrix
                                          block (x 142.6, pins west), estimator, sequencer,
                                          registers, output register south-east of centre
matrix block, x 103.8 to 195.9,           gram0 (MY), 12.5 um channel, inv0 (R0), gram1 (MY),
y 24.8 to 109.1                           12.5 um channel, inv1 (R0). The Gram and inverse
                                          buffers of one parity face one channel, which holds
                                          the engine's and broadcast's registers.
west lane column, x 0 to 53.9             lane 0 banks flush with the west edge (MY, pins east),
                                          a 12 um channel, lane 1 banks (R0, pins west), then
                                          the soft stores of lanes 0 and 1 stacked in one column
                                          (MY, pins east), then 50.0 um of lane logic
east lane column                          the same, mirrored, with the last macro 20 um from the
                                          east edge and 50.0 um of lane logic
north channel, y 109.1 to 160.4           pass-through stage A at the west end and stage B at
                                          the east end, repeaters between, mf and gram skid
                                          registers under their pins
========================================= =====================================================

The sizes follow from the macros and the pins:

* The matrix block is four 256x128 macros side by side (4 x 16.72 = 66.9 um) and two
  pin channels of 12.5 um, 92 um in all. The macros are 84 um tall, 84.24 um on the row
  grid.
* The fakeram pins are all on the macro's west edge on M4. R0 turns them west and MY
  east, so every macro faces a channel of at least 12 um. That leaves room for about five
  hold buffers an input, which the fakeram inputs need (about 50 ps of hold at every
  corner).
* The north channel must be at least 40 um. The pass-through takes 513 pins on each of
  the west and east edges, odd bits on M6 tracks two apart (0.128 um) and even bits on
  M4 between them. The band is 512 x 0.064 = 32.8 um, from y 157.2 down to 124.4. No
  M6 power strap comes within 4 um of its pins.
* The south strip must be at least 14 um, so that a macro off the edge leaves rows with
  their taps. The 21.9 um of height beyond both minimums is shared between them in
  whole rows, which gives 24.8 um south and 51.3 um north.
* The lane columns take what the matrix block leaves, and each lane logic channel is
  50.0 um wide.
* The scratch (14.63 x 6.0 um) sits flush with the south edge below the middle of the
  matrix block, with its pins west into the strip, because the matrix block's channels
  have no room for it.

The pass-through keeps one bit order. Each bit sits at the same height on both edges,
data bit 0 at the top of the band and the valid at the bottom.

The macros block M1 to M4 only, so the broadcast and estimator buses cross them on M5 to
M7. Macros lie flush with the core edge or 14 um or more from it, so that no short row
loses its taps (ASAP7 needs a tap within 30 um). They stay 20 um or more from the east
edge below the north channel, where the ECO revision places ``out_*``.

The flow's scripts find macros and pins by query and compute places from the core and
the macro sizes, rounded to sites and rows. Pin placement reads one table of edge and
range per interface:

=========== ============================= ====== =================== =====
interface   ports                         edge   range (fraction)    pins
=========== ============================= ====== =================== =====
mf          ``mf_*``                      north  0.06 to 0.60        262
gram        ``gram_*``                    north  0.64 to 0.92        133
ahb         ``hclk``, ``ahb_*``           south  0.08 to 0.34        88
scan        ``scan_*``                    south  0.37 to 0.46        18
clock       ``core_clk``, ``core_rst_n``  south  0.48 to 0.52        2
output      ``out_*``                     south  0.56 to 0.88        164
pass in     ``pt_in_*``                   west   0.74 to 0.98        513
pass out    ``pt_out_*``                  east   0.74 to 0.98        513
=========== ============================= ====== =================== =====

Ranges are fractions of the core's width (north, south) or height (west, east). North
and south pins are on M5.


Power
=====

The grid is built by the power-grid script from these layers:

======= ================================= ===========================================
layer   straps                            purpose
======= ================================= ===========================================
M1, M2  rails and followpins              standard-cell rows
M5      0.12 um every 2.7 um              joins the macros' M4 rails and the rows
M6      0.288 um every 2.7 um             the only bridge from M5 to M7
M7      0.544 um every 10.8 um
M8, M9  1.6 um every 5.2 um               mesh, block supply pins on M9
======= ================================= ===========================================

VDD and VSS straps on M8 and M9 stand 1 um apart, the kit's wide-metal spacing. Macro
grids join the SRAMs' M4 rails to the M5 straps. The vias between M6, M7, M8 and M9 use
cut pitches of 0.08, 0.08 and 0.114 um, because the default arrays break the kit's via
spacing. The pass-through pins take every other M6 track of their band on both edges, so
M6 obstructions over the band's rows (2 um above and below), from the die edge to 4 um
inside the core, keep the M6 straps away from the pins while the grid is built, and are
removed after. Further in, the band keeps its M6 straps, because M5 and M7 both run
north to south and only M6 joins them. The first grid passed the power-grid check with
VDD and VSS each in one piece.

The block is fed from a bump array over it, with 16 um pads on a 35 um checkerboard
centred on the core and VDD and VSS alternating, so that a rail's nearest bumps are
49.5 um apart.
On the current outline that is 9 columns by 5 rows, 45 bumps (23 VDD, 22 VSS). Each pad
covers three M9 straps of its net and feeds each at three points 5.2 um apart along it.
These points are the supply's sources in the drop analysis, not the whole top layer.
Signals route on M1 to M7 only.

The macros alone draw 46.5 mW at the specification's figures:

===================== ===== ============== ==========
macro                 count mW each        mW
===================== ===== ============== ==========
fakeram_256x128       4     4.0            16.0
fakeram_256x64        8     2.5            20.0
fakeregfile_128x64    4     2.5            10.0
fakeram7_64x28        1     0.5            0.5
total                                      46.5
===================== ===== ============== ==========

That is 0.9 W/mm2 over the 51,279 um2 core and about 2 W/mm2 over the matrix block
(16 mW in 92 x 84 um), before the standard cells. On this kit, at 1.6 W/mm2 with each
rail's bumps 50 um apart, one source point a bump gave 2.7% of drop and points on the
straps under a 16 um pad gave 1.3%. Scaled to 2 W/mm2 that is about 3.4% and 1.6%, so
the bump plan above takes the same pitch and pad and feeds each pad at several points.
The drop is checked at placement, not first at sign-off.
The specification's limit is 2.5% per rail at the workload's power.

The drop at placement is an estimate: TT at 0.70 V, cell power from static timing at 20%
input activity with the test and reset inputs still, the SRAMs at the figures above, and
the bump points as sources. Three grids were tried on the first placement:

=================================================== ======= ============== ==============
grid                                                power   worst VDD      worst VSS
=================================================== ======= ============== ==============
M6 left out of the whole band, M5 and M6 at 5.4 um  194 mW  395 mV (56%)   387 mV (55%)
(scan_en toggling)
M6 kept 4 um clear of the edges only, 5.4 um        138 mW  27.0 mV        22.7 mV
                                                            (3.86%)        (3.24%)
M5 and M6 at 2.7 um, as built now                   138 mW  12.8 mV        12.3 mV
                                                            (1.82%)        (1.76%)
=================================================== ======= ============== ==============

With no M6 in the band's 37 um of rows, the band's cells hung on 0.12 um M5 straps alone.
With M6 back, the busiest cells (lane CMACs and estimator multipliers, up to six times the
mean current) still loaded their M5 straps and two-cut V5 arrays with 0.5 to 2 mA each.
Halving the M5 and M6 pitch halved the drop. It costs M5 about 14% and M6 about 30% of
their tracks. By the same estimate, place-4 draws 154 mW and drops 16.41 mV (2.34%) on
VDD and 15.52 mV (2.22%) on VSS, worst in the north channel's skid and pass-through
registers. That is within 2.5% with little margin. More power would need M7 at 5.4 um or
bumps at 30 um. The drop at the workload's power waits for the routed design.

LVT is the main Vt, for the flops and the clock tree. SLVT is used on critical paths and
may be at most 35% of cells. Run place-1 used SLVT for 713 cells (0.7%) and place-3 for
68 (0.1%). The clock gates and latches stay LVT, because their SLVT cells are barred from
repair. The flops stay LVT too, except where a setup path under 5 ps at SS starts or ends
at one after the clock trim: the setup stage by flavour may change such a flop to SLVT,
with its hold paths kept at 3 ps. On final-24 that is 18 flops (setup-3).


Clock tree
==========

The first synthesis has 14,505 flops, all on core_clk except the hclk part of the register block,
21 clock gates and 21 macro clock pins (eight 256x64, four 256x128, two on each of the
four register files, and the scratch). The plan's targets are:

* skew at most 80 ps over all sinks,
* port registers (both pass-through stages, the skid registers, the output register and
  the AHB registers) within 30 ps of the mean arrival at SS and FF, inside sign-off's
  window of 45 ps (5% of 900 ps).

An 80 ps spread can put stage A 40 ps early and stage B 40 ps late, which meets 80 ps and
still fails the port window, so the port registers get their own target. Port skew is
checked at the clock-tree stage, because the ECO cannot touch the tree.

The tree is built in these steps:

#. Clock wires are estimated on M5, and the 21 SRAM clock pins are disconnected, because
   the tree builder would put them on a separate macro tree.
#. The tree builder makes a BUFx12 tree with sink clustering.
#. Gated branches are balanced. The builder treats the 21 clock gates as macro sinks on
   their own tree, so each gate's branch and the ungated registers get BUFx12 in front
   until they lie within one buffer delay (25 ps) of the latest large branch.
#. Each SRAM clock pin gets its own BUFx12 beside it, fed from the net above the nearest
   register leaf. Hung directly on the leaf, the SRAMs came 60 to 90 ps late.
#. Leaves a buffer delay or more early get a buffer in front, and leaves that far late
   move up one level.
#. The early end is raised to the late one. Every leaf whose earliest sink is more than
   65 ps ahead of the latest sink at SS gets another BUFx12 in front, in rounds, as long as
   its own latest sink stays behind the latest one.

The first tree (run cts-1, on place-1), measured by ``checks/skew.py`` from sign-off's
own latency figures with the 5% derates:

======================================= ======== ============ ======= ===================
tree                                    SS mean  SS spread    FF      port registers
                                                 (all sinks)  spread  against the mean
                                                                      (SS)
======================================= ======== ============ ======= ===================
tree builder alone, SRAMs on the leaves 512 ps   193 ps       137 ps  -26 to +36 ps
with gated branches balanced            520 ps   142 ps       116 ps  -34 to +28 ps
with SRAM buffers and leaf balancing    521 ps   92 ps        94 ps   -26 to +58 ps
======================================= ======== ============ ======= ===================

hclk has 270 registers, 142 ps of mean latency at SS and 6 ps of spread. The core_clk
tree still misses both targets: 92 ps of spread against 80, and one port register, a
register behind ``out_ready``, is 58 ps late at SS and 65 ps at FF against 30 (sign-off
allows 45). The
late tail, about 340 registers of the status crossing and the output unit, hangs on long
leaf wires at the end of one branch.

On the frozen RTL the late tail is about 230 registers under leaves 100 to 150 um from their
upper tree buffer in the matrix block. Repeaters, tighter clusters and moving the late leaves
each made the spread worse, so the last step raises the early leaves instead. It adds about 400
buffers and 6 ps of mean insertion at SS:

======================================= ======== ============ ======= ===================
tree (frozen RTL, after repair)         SS mean  SS spread    FF      port registers
                                                 (all sinks)  spread  against the mean
                                                                      (SS)
======================================= ======== ============ ======= ===================
steps 1 to 5 (run cts-4)                489 ps   97.0 ps      70.6 ps -12.1 to +17.9 ps
steps 1 to 6 (run cts-5)                495 ps   63.8 ps      55.3 ps -13.2 to +12.4 ps
steps 1 to 6, loader change (cts-7)     522 ps   67.6 ps      52.6 ps -12.6 to +29.3 ps
======================================= ======== ============ ======= ===================


ECO provisions
==============

The ECO revision moves ``out_*`` to the lower east edge, below the pass-through pins, and
tightens the stream budgets to 450 ps on inputs and 495 ps on outputs. We provide for it
from the first floorplan:

* the output register and its ``out_ready`` logic sit south-east of centre,
* the lower east corner is kept at low density,
* macros stay 20 um or more from the east edge below the north channel, which leaves
  free M4 for the 164 ``out_`` pins (about 16 um at two tracks),
* stream ports are registered at the pin,
* pin placement reads one table of edge and range per interface.

The ECO script runs on the routed base database. It adds, resizes or moves at most 4% of
the standard-cell instances, and new flops join existing clock leaves and scan chains.
RTL, clock tree, SRAMs and pass-through flops stay as they are. The result is proved
equivalent to the frozen RTL.
