=========================
dursley-cfp specification
=========================

dursley-cfp prices one maturity slice of European calls under the Heston
model. A slice brings the five model parameters, the maturity, the forward,
the discount factor and up to sixteen strikes as FP32 numbers, and the engine
returns one FP32 price a strike. Sixteen identical tiles evaluate the
characteristic function in fixed point on a uniform frequency grid. The top
level converts and broadcasts the slice, sums the tiles' partial integrals and
forms the prices.

The arithmetic is defined bit for bit by the model in ``model/cfp_model.py``,
and the RTL must match it exactly. The cycle rules of the tile sequencer are
defined by the schedule model in ``model/cfp_schedule.py``. Where this document
and a model disagree, the model holds and the document is corrected. What is
seen at the ports and registers is specified in the interface description,
``doc/interface.rst``.


Function
========

Price
-----

For each strike :math:`K_s` of the slice the engine computes the Lewis
single-integral price on a midpoint grid:

.. math::

   C_s = DF - \frac{D\sqrt{F K_s}}{\pi}\, I_s, \qquad
   I_s = \sum_{j=0}^{N-1} w_j\,
         \frac{\operatorname{Re}\left[e^{i u_j k_s}\,\varphi(u_j - i/2)\right]}
              {u_j^2 + 1/4}, \qquad
   k_s = \ln(F/K_s)

The nodes are :math:`u_j = (j + 1/2)\,\Delta u` with :math:`\Delta u = U/N`, and
every weight is :math:`w_j = \Delta u`. N and U are set over AHB.

Characteristic function
-----------------------

:math:`\varphi` is the characteristic function of :math:`\ln(S_T/F)`. With
:math:`u' = u - i/2` and :math:`a = \kappa\theta/\sigma^2` it is taken in the
form whose complex logarithm stays on its principal branch along the grid.
The script letters keep its two functions apart from the price C_s and the
discount factor D:

.. math::

   \xi = \kappa - i\sigma\rho u', \qquad
   d = \sqrt{\xi^2 + \sigma^2 (u'^2 + i u')}, \qquad
   g_2 = \frac{\xi - d}{\xi + d}

   \mathcal{C} = a\left[(\xi - d)\tau
       - 2\ln\frac{1 - g_2 e^{-d\tau}}{1 - g_2}\right], \qquad
   \mathcal{D} = \frac{\xi - d}{\sigma^2}\,\frac{1 - e^{-d\tau}}{1 - g_2 e^{-d\tau}}, \qquad
   \varphi(u') = e^{\mathcal{C} + \mathcal{D} v_0}

On the grid :math:`u'^2 + iu' = u^2 + 1/4` is real, which simplifies every
term. With :math:`e = e^{-d\tau}` and :math:`q = \xi + d - (\xi - d)e`:

.. math::

   \xi = \kappa - \sigma\rho/2 - i\sigma\rho u, \qquad
   d^2 = \xi^2 + \sigma^2 (u^2 + 1/4)

   \mathcal{C} = a\tau(\xi - d) - 2a(\ln q - \ln 2 - \ln d), \qquad
   \mathcal{D} = -\frac{(u^2 + 1/4)(1 - e)}{q}

because the ratio in :math:`\mathcal{C}` equals :math:`q/(2d)`. The engine takes
:math:`\ln d = \tfrac12 \ln d^2` with the principal logarithm, so d is the
principal square root (:math:`\operatorname{Re} d \ge 0`), and :math:`\ln q` is
also a principal value. The argument of a logarithm lies in
:math:`[-\pi, \pi)`.

Log domain
----------

Each node is reduced to one complex number,

.. math::

   L_j = \mathcal{C}(u_j) + \mathcal{D}(u_j)\,v_0 - \ln(u_j^2 + 1/4) + \ln \Delta u

so that its term of :math:`I_s` is
:math:`e^{\operatorname{Re} L_j} \cos(\operatorname{Im} L_j + u_j k_s)`. The
node result :math:`(e^{\operatorname{Re} L}, \operatorname{Im} L, u)` serves all
strikes, and each strike then costs one circular rotation.
:math:`e^{\operatorname{Re} L}` never exceeds 2: the factor
:math:`\Delta u/(u_j^2 + 1/4)` is at most 2 on the midpoint grid, and
:math:`|\varphi(u - i/2)| \le 1`.

Tile t (0 to 15) owns the nodes :math:`j = t + 16i` for
:math:`i = 0, \ldots, N/16 - 1`, so every tile has N/16 nodes.


Configuration range
===================

N is 16 to 256 in steps of 16. U is held with 16 fraction bits and must lie in
0 < U < 64. The parameters must satisfy every condition of the table below.
The first seven rows keep the inputs and slice constants inside their formats.
The last five hold the node words inside their formats with enough precision
for the accuracy bound (section Accuracy).

.. list-table::
   :header-rows: 1
   :widths: 38 22 40

   * - quantity
     - range
     - limited by
   * - κ, θ, σ, v0, τ, F, D, every strike of the slice
     - positive normal FP32
     - ingress (input-invalid flag otherwise)
   * - ρ
     - \|ρ\| < 1, normal or zero
     - a correlation, held in P
   * - σ, τ
     - below 8
     - P format
   * - κ
     - below 128
     - W format
   * - a = κθ/σ²
     - below 8
     - KTS2 (P format)
   * - aτ
     - below 100
     - KT2 (aτ/2π below 16 turns)
   * - D·F
     - finite in FP32
     - egress
   * - \|(κ − σρ/2 − iσρ)² + 5σ²/4\|
     - below 128
     - D2S saturation
   * - β = σ·sqrt(1 − ρ²)
     - at least 1/16
     - D2S precision
   * - a and β
     - a below 2, or β at least 0.3
     - D2S precision times 2a
   * - v0
     - at most 16β²
     - G saturation
   * - κ·a·τ
     - at most 40
     - XMD cancellation in PHW

D2S holds :math:`d^2/4^s` in W, where :math:`s` is the node scale
(section Operation lists). Its modulus is largest at the nodes just below
u = 1, where it approaches the expression in the table, so that expression
must stay below 128. Its real part is at least :math:`\beta^2/4` at every node,
so β ≥ 1/16 keeps it at or above four least significant bits. 𝒞 multiplies
ln d by 2a, so a large a needs a larger β. G holds
:math:`v_0 (u^2 + 1/4)\,2^s/|q|^2` and approaches
:math:`v_0 2^s/(4\beta^2)` at high nodes. Saturation there is harmless while
:math:`e^{\operatorname{Re} L}` is negligible, and v0 ≤ 16β² keeps it away
from the nodes that carry the integral. XMD holds
:math:`(\xi - d)/2^s`, a difference of two close words at the low nodes when
κ is large, and PHW multiplies it by aτ. The error of
:math:`\operatorname{Re} L` therefore grows with κaτ. The last four limits
were set with the accuracy check.

Given a < 8 and τ < 8, aτ is below 64, so the KT2 limit is never reached.

Of these conditions the hardware checks only the first row and whether ρ is
normal or zero. A slice that breaks another condition is priced, but its
prices carry no accuracy bound.


Number formats
==============

Every fixed-point word is two's complement unless marked unsigned. A format
is written by its width and its fraction bits.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 24 42

   * - name
     - width
     - fraction
     - range
     - use
   * - W
     - 20
     - 12
     - −128 to 128 − 2⁻¹²
     - both halves of every context word, CORDIC results, slice constants
       A, SR, LNK, LNT, LNS, LNV, LNTAU, LNDU, T, T2, KT1, LFIN, fixed value
       of κ, node constants u, us, XS, SUH
   * - P
     - 20
     - 16
     - −8 to 8 − 2⁻¹⁶
     - fixed values of σ, ρ and τ, KTS2 (holds a), multiply-add constants
       1, 2 and 1/2π
   * - KT2
     - 20
     - 15
     - −16 to 16 turns
     - aτ/2π
   * - C
     - 20
     - 18
     - −2 to 2 − 2⁻¹⁸
     - CORDIC x and y, strike rotation result
   * - Z
     - 18
     - 18
     - −½ to ½ turn
     - circular angle, θ0, strike phase (wraps)
   * - ZH
     - 18
     - 16
     - −2 to 2 − 2⁻¹⁶
     - hyperbolic angle
   * - KT
     - 24
     - 18
     - −32 to 32 turns
     - strike phase slope k_s/2π
   * - DU
     - 20 unsigned
     - 18
     - 0 to 4 − 2⁻¹⁸
     - grid step Δu
   * - UF
     - 25 unsigned
     - 19
     - 0 to 64 − 2⁻¹⁹
     - node frequency u
   * - UQ
     - 24 unsigned
     - 12
     - 0 to 4096 − 2⁻¹²
     - u² + 1/4
   * - X0
     - 18 unsigned
     - 18
     - 0 to 1 − 2⁻¹⁸
     - node magnitude e^Re(L)/(2K_c)
   * - M
     - 19 unsigned
     - 18
     - 1 to 2
     - mantissa of a positive FP32 value
   * - E
     - 9
     - 0
     - −126 to 127 (Δu: −18 to 1)
     - exponent belonging to M
   * - ACC
     - 40
     - 18
     - ±2²¹
     - strike accumulators (halved terms)
   * - SUM
     - 44
     - 18
     - ±2²⁵
     - reduction chain
   * - TRUNC_U
     - 22 unsigned
     - 16
     - 0 to 64 − 2⁻¹⁶
     - truncation U
   * - FP32
     - 32
     -
     - normal numbers
     - slice input, price arithmetic, prices

Rounding and saturation
-----------------------

Every right shift that narrows a result rounds half up:
:math:`\mathrm{rhu}(x, n) = \lfloor (x + 2^{n-1})/2^n \rfloor`, so −2.5 rounds
to −2. Left shifts are exact. The one exception is the shifted term inside a
CORDIC micro-rotation, which is a plain arithmetic right shift
(:math:`\lfloor x/2^k \rfloor`).

Results saturate to the largest or smallest value of their format: both halves
of a multiply-add result (except a half that is marked as wrapping), every
CORDIC result written as W, KT words, and the ingress conversion to fixed
point. X0 is clamped to 1 − 2⁻¹⁸. Angles in turns wrap modulo one turn, and so
does the imaginary half of PHW, which holds a phase in turns in its low 18
bits. The x, y and z registers of the micro-rotations are 20, 20 and 18 bits
wide and wrap.

Intermediate sums inside one operation are kept wide enough to be exact. Only
the narrowings named in the operation tables round.

FP32 arithmetic
---------------

Multiplications, subtractions, square roots and the conversion of the 44-bit
sum round to nearest, ties to even. A result below the smallest normal
magnitude is flushed to zero with its sign. Every NaN result of this
arithmetic is the default NaN 0xFFC00000, whatever the operands. Inputs that
are not normal are handled by the ingress.

Broadcast word
--------------

The top sends the slice to the tiles as 64-bit words on ``bcast_data`` with a
5-bit address, one word a cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - parameter word (addresses 1 to 31)
   * - [19:0]
     - fixed value, in the format of the address
   * - [39:20]
     - M, zero-extended
   * - [48:40]
     - E
   * - [63:49]
     - zero

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - address
     - content
     - fixed value
     - M and E
   * - 1
     - κ
     - W
     - of κ
   * - 2
     - θ
     - unused
     - of θ
   * - 3
     - σ
     - P
     - of σ
   * - 4
     - ρ
     - P
     - unused
   * - 5
     - v0
     - unused
     - of v0
   * - 6
     - τ
     - P
     - of τ
   * - 7
     - F
     - unused
     - of F
   * - 8
     - Δu
     - DU
     - of Δu
   * - 16 + s
     - K_s
     - unused
     - of K_s

Unused fields carry no meaning and are ignored by the tiles. Address 0 is the
start word, which is sent after the slice's parameter words: [7:0] slice tag,
[12:8] strike count (1 to 16), [16:13] m = N/16 − 1, [17] input-invalid flag,
other bits zero. A tile holds parameter words in shadow registers and copies
them when the start word arrives, so the words of the next slice may be sent
at any time after the current slice's start word.


CORDIC
======

The CORDIC performs one micro-rotation a stage in 21 pipelined stages and
serves six functions. Each stage holds x and y (C format) and z (Z or ZH).
Stage k uses shift :math:`\ell_k` and angle :math:`\alpha_k`, and moves "up"
when z ≥ 0 in rotation mode or when y < 0 in vectoring mode:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - mode
     - up
     - down
   * - circular
     - x − (y >> ℓ_k), y + (x >> ℓ_k), z − α_k
     - x + (y >> ℓ_k), y − (x >> ℓ_k), z + α_k
   * - hyperbolic
     - x + (y >> ℓ_k), y + (x >> ℓ_k), z − α_k
     - x − (y >> ℓ_k), y − (x >> ℓ_k), z + α_k

The circular shifts ℓ_k are 0, 1, ..., 20, and the angles are
atan(2^−ℓ_k)/2π in turns with 18 fraction bits, rounded to nearest. The
hyperbolic shifts are 1, 2, 3, 4, 4, 5, ..., 12, 13, 13, 14, ..., 19, repeating
4 and 13 so that the iteration converges, and the angles are atanh(2^−ℓ_k)
with 16 fraction bits. The gains are
:math:`K_c = \prod_k \sqrt{1 + 2^{-2\ell_k}} \approx 1.646760` and
:math:`K_h = \prod_k \sqrt{1 - 2^{-2\ell_k}} \approx 0.828159` over the
respective sequences. The circular pass converges for angles up to about 0.277
turn, which the quadrant fold below keeps it within, and the hyperbolic pass
for angles up to about 1.118.

Constants
---------

Each constant is the nearest integer to the value shown.

.. list-table::
   :header-rows: 1
   :widths: 20 36 14 30

   * - name
     - value
     - integer
     - use
   * - PRE_REAL
     - 2¹⁸/K_h
     - 316538
     - EXPR start vector
   * - PRE_CPLX
     - 2¹⁸/(K_h K_c)
     - 192219
     - EXP and FIN start vector
   * - LN2_24
     - ln 2 · 2²⁴
     - 11629080
     - exponent of a logarithm
   * - NEG_LNKC_24
     - −ln K_c · 2²⁴
     - −8368641
     - LOG gain correction
   * - TWOPI_Q
     - 2π · 2¹⁴
     - 102944
     - turns to radians, then >> 20
   * - INV2PI_Q
     - 2²⁶/2π
     - 10680707
     - radians to turns, then >> 20
   * - INV2PI_T
     - 2²⁴/2π
     - 2670177
     - KLOG result to turns, then >> 30
   * - INVLN2_16
     - 2¹⁶/ln 2
     - 94548
     - range reduction
   * - LN2_16
     - ln 2 · 2¹⁶
     - 45426
     - range reduction
   * - TWO_LN2_W
     - 2 ln 2 · 2¹²
     - 5678
     - LFIN
   * - INV2PI_P
     - 2¹⁶/2π
     - 10430
     - KT2

The constant multiplications are built as shift-and-add networks with shared
subexpressions.

Functions
---------

Two conversions recur. A W angle becomes turns by
wrap18(rhu(v · INV2PI_Q, 20)), and a Z angle becomes a W word by
rhu(z · TWOPI_Q, 20). Range reduction for the exponential functions splits a W
input r into :math:`n = \mathrm{rhu}(r \cdot \mathrm{INVLN2\_16}, 28)` and the
ZH remainder :math:`r' = 16r - n \cdot \mathrm{LN2\_16}`, with
:math:`|r'| \le \ln 2/2`. A result scaled by :math:`2^{h}` is written as
sat20(v << h) for h ≥ 0 and sat20(rhu(v, −h)) for h < 0.

.. list-table::
   :header-rows: 1
   :widths: 9 21 70

   * - code
     - function
     - arithmetic
   * - 0
     - LOG(x, y, e)
     - ln((x + iy) · 2ᵉ) for W inputs. Front: if x < 0, negate x and y and
       start z at −½ turn, else at 0. A zero input returns (−128, 0). Shift
       both halves left by a signed count c so that the OR of their magnitudes
       is 17 bits long (a right shift rounds with rhu), and let the scale be
       e + 6 − c. Pass 1:
       circular vectoring gives x₁ = K_c·\|x + iy\| and z₁ = arg in turns.
       Re-entry: x = rhu(x₁ + 2¹⁸, 2), y = rhu(x₁ − 2¹⁸, 2), z = 0. Pass 2:
       hyperbolic vectoring gives z₂ = ½ ln x₁. Back: real = sat20(rhu((z₂ << 9)
       + NEG_LNKC_24 + scale · LN2_24, 12)), imaginary = z₁ as W.
   * - 1
     - LOGR(x, e)
     - ln(x · 2ᵉ) for an unsigned x of up to 24 bits with 12 fraction bits.
       x = 0 returns −128. Normalize x to 18 bits by a left shift of c (rhu
       when c < 0), scale = e + 6 − c, one
       hyperbolic vectoring pass on (rhu(x + 2¹⁸, 2), rhu(x − 2¹⁸, 2), 0).
       Back: sat20(rhu((z << 9) + scale · LN2_24, 12)), imaginary 0.
   * - 2
     - EXP(r, φ, e_o)
     - e^(r + iφ) · 2^e_o. Front: range reduction of r. Pass 1: hyperbolic
       rotation of (PRE_CPLX, 0, r') gives m = x + y = 2¹⁸ e^r'/K_c.
       Re-entry: θ = φ in turns; if θ lies outside [−¼, ¼) turn, add ½ turn and
       negate m. Pass 2: circular rotation of (m, 0, θ). Back: both halves
       scaled by 2^(n + e_o − 6).
   * - 3
     - EXPR(r, e_o)
     - e^r · 2^e_o. One hyperbolic rotation of (PRE_REAL, 0, r'), then
       x + y scaled by 2^(n + e_o − 6). Imaginary 0.
   * - 4
     - FIN(r, φ, ψ)
     - Node result. One hyperbolic rotation of (PRE_CPLX, 0, r'), m = x + y,
       X0 = min(m scaled by 2^(n − 1), 2¹⁸ − 1), which is
       e^r/(2K_c) with 18 fraction bits. θ0 = wrap18(φ in turns + ψ).
   * - 5
     - KLOG(M_F, E_F, M_K, E_K)
     - k/2π for k = ln(F/K). One hyperbolic vectoring pass on
       (rhu(M_F + M_K, 2), rhu(M_F − M_K, 2), 0) gives z = ½ ln(M_F/M_K).
       Back: sat24(rhu(((z << 9) + (E_F − E_K) · LN2_24) · INV2PI_T, 30)).

The input of each function is formed in front of the first stage from the
operands of the issuing operation:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - function
     - input
   * - EXP
     - r = t(a_re) + p, φ = t(a_im), where t halves with rhu(·, 1) or negates,
       as the operation asks, and p is a slice constant or zero
   * - EXPR
     - r = a_re − 2 b_re + p
   * - FIN
     - r = a_re + b_re + p, φ = a_im, ψ = b_im
   * - LOG, LOGR
     - a word and its exponent e
   * - KLOG
     - the mantissas and the exponent difference E_F − E_K

Pass timing
-----------

An operation issued in cycle t reads its operands in cycle t. The front end
takes two cycles, F1 (t+1) and F2 (t+2), for the input arithmetic,
normalization, range reduction and quadrant fold. The 21 stages follow in
t+3 to t+23, and the back end B1 (t+24) and B2 (t+25) applies the gain
correction, scaling and saturation. The result is valid in cycle t+26 and is
written at the end of that cycle. A pass therefore takes 27 cycles from
context read to write-back, and an operation that depends on the result may
issue in t+27.

LOG and EXP take two passes. The output of stage 20 in pass 1 (end of t+23)
enters F2 again in cycle t+24, with the side information of pass 1, and pass 2
runs its stages in t+25 to t+45. Its back end is t+46 and t+47, and its result
is valid in t+48. The first pass is not written back. The F2 slot is shared,
so the sequencer never issues an operation whose F2 slot (t+2) or re-entry
slot (t+24) meets the F2 or re-entry slot of another operation. The CORDIC
itself has no arbitration.

Multiply-add
============

The multiply-add forms a complex product of two 20-bit complex operands,
optionally a second product, and a 20-bit complex addend:

.. math::

   r = \mathrm{sat}_{20}\bigl(\mathrm{rhu}(P_1, h_1)
       + \mathrm{rhu}(P_2, h_2) + c\bigr)

Each product is rounded with its own shift, separately for the real and the
imaginary half. An operand may be conjugated, its imaginary half may be taken
as zero, a product may be negated before it is rounded, and the diagonal form
takes :math:`(a_r b_r, a_i b_i)` instead of the complex product. The addend
may be negated and its imaginary half taken as zero. The imaginary half of a
result may wrap instead of saturating. Because rounding is half up, a negated
product rounds differently from the negation of a rounded product, and the
operation tables below show where the negation sits.

Operands of product 1 are captured at the end of the issue cycle t, those of
product 2 at the end of t+1, and the addend at the end of t+2. The result is
valid in t+5 and written at the end of t+5. A fused operation (two products)
occupies the issue slots t and t+1, and a single one only t. The output
registers ``re_q`` and ``im_q`` are placed in bit-slice columns.


Operation lists
===============

Slice constants (prologue)
--------------------------

Each tile computes the slice constants after the start word, before and
between its node operations. "1" and "2" are the P constants 2¹⁶ and 2¹⁷,
and the multiply-add operands σ, ρ, τ are the fixed values of the broadcast.

.. list-table::
   :header-rows: 1
   :widths: 12 10 48 30

   * - constant
     - unit
     - arithmetic
     - value
   * - A
     - CMA
     - κ + rhu(−σρ, 21)
     - κ − σρ/2 (W)
   * - SR
     - CMA
     - rhu(σρ, 20)
     - σρ (W)
   * - LNK, LNT, LNS, LNV, LNTAU, LNDU
     - LOGR
     - LOGR(M, E − 6) of κ, θ, σ, v0, τ, Δu
     - ln of each (W)
   * - T
     - CMA
     - rhu(LNK · 1, 16) + LNT
     - ln κθ
   * - T2
     - CMA
     - rhu(−LNS · 2, 16) + T
     - ln(κθ/σ²)
   * - KTS2
     - EXPR
     - EXPR(T2, e_o = 4)
     - a (P)
   * - KT1
     - CMA
     - rhu(KTS2 · τ, 20)
     - aτ (W)
   * - KT2
     - CMA
     - rhu(KT1 · INV2PI_P, 13)
     - aτ/2π (KT2)
   * - LFIN
     - CMA
     - rhu(TWO_LN2_W · KTS2, 16) + LNDU
     - 2a ln 2 + ln Δu (W)
   * - KT_s, s = 0 to n−1
     - KLOG
     - KLOG(M_F, E_F, M_K, E_K) of F and K_s
     - ln(F/K_s)/2π (KT)

Node constants
--------------

The node generator forms these values for node j without the sequencer.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - name
     - arithmetic
     - value
   * - UF
     - (2j + 1) · DU
     - u (UF)
   * - u
     - rhu(UF, 7)
     - u (W)
   * - s
     - bit length of ⌊u⌋, 0 to 6
     - node scale, u/2ˢ < 1
   * - us
     - rhu(UF, 7 + s)
     - u/2ˢ (W)
   * - UQ
     - rhu(u², 12) + 2¹⁰
     - u² + 1/4 (UQ)
   * - XS
     - (rhu(A, s), −rhu(SR · us, 12))
     - ξ/2ˢ
   * - SUH
     - (rhu(σ · us, 16), rhu(σ, 5 + s))
     - σ(u + i/2)/2ˢ

The scale s keeps the node words of high frequencies inside W. Every word that
carries ξ, d or q is divided by 2ˢ, and the logarithms and exponentials take s
back as an exponent.

Node operations
---------------

A node runs these fifteen operations in order in its own context of twelve
words w0 to w11. "t+1" and "t+2" mark operands that the multiply-add reads one
or two cycles after issue.

.. list-table::
   :header-rows: 1
   :widths: 4 7 9 18 7 32 23

   * - step
     - name
     - unit
     - reads
     - writes
     - arithmetic
     - value
   * - 1
     - LU
     - LOGR
     - UQ
     - w0
     - LOGR(UQ, 0)
     - ln(u² + 1/4)
   * - 2
     - D2S
     - CMA, fused
     - XS, SUH
     - w1
     - rhu(XS · XS, 12) + rhu(SUH · conj SUH, 12)
     - d²/4ˢ
   * - 3
     - LD2
     - LOG
     - w1
     - w2
     - LOG(w1, 2s)
     - ln d²
   * - 4
     - TDV
     - EXP
     - w2, LNTAU
     - w3
     - EXP(w2 halved, p = LNTAU, e_o = 0)
     - dτ
   * - 5
     - DS
     - EXP
     - w2
     - w4
     - EXP(w2 halved, e_o = −s)
     - d/2ˢ
   * - 6
     - E
     - EXP
     - w3
     - w5
     - EXP(w3 negated, e_o = 0)
     - e = e^(−dτ)
   * - 7
     - XMD
     - CMA
     - w4, XS
     - w6
     - rhu(−w4 · 1, 16) + XS
     - (ξ − d)/2ˢ
   * - 8
     - PHW
     - CMA, diagonal
     - w6, KT1, KT2; w0 at t+2
     - w7
     - re: rhu(Re w6 · KT1, 12 − s) − Re w0; im: rhu(Im w6 · KT2, 9 − s),
       wrapped
     - re: aτ Re(ξ − d) − ln(u² + 1/4); im: aτ Im(ξ − d)/2π in turns
   * - 9
     - LDK
     - CMA
     - w2, KTS2
     - w8
     - rhu(w2 · KTS2, 16)
     - a ln d²
   * - 10
     - QS
     - CMA, fused
     - w6, w5; w4 at t+1; XS
     - w9
     - rhu(−w6 · w5, 12) + rhu(w4 · 1, 16) + XS
     - q/2ˢ
   * - 11
     - LQ
     - LOG
     - w9
     - w10
     - LOG(w9, s)
     - ln q
   * - 12
     - W1
     - CMA, fused
     - w9, w5; w9 at t+1
     - w11
     - rhu(−conj w9 · w5, 12) + rhu(conj w9 · 1, 16)
     - conj(q)(1 − e)/2ˢ
   * - 13
     - G
     - EXPR
     - w0, w10, LNV
     - w1
     - EXPR(Re w0 − 2 Re w10 + LNV, e_o = s)
     - v0 (u² + 1/4) 2ˢ/\|q\|²
   * - 14
     - LL
     - CMA, fused
     - w11, w1; w10 at t+1; w8 at t+2
     - w3
     - rhu(−w11 · w1, 12) + rhu(−w10 · KTS2, 15) + w8
     - 𝒟 v0 + 2a(ln d − ln q)
   * - 15
     - FIN
     - FIN
     - w3, w7, LFIN
     - strike queue
     - FIN(Re w3 + Re w7 + LFIN, Im w3, Im w7)
     - X0, θ0

G is real, so product 1 of LL multiplies w11 by the real word w1. LDK and
the second product of LL multiply by the real constant KTS2. A multiply by the
P constant 1 with a shift of 16 is exact, and it only routes a word through
the multiply-add.

Why the node result is L
------------------------

The operations assemble L from three words. LL holds

.. math::

   -\frac{v_0 (u^2 + 1/4)(1 - e)\,\bar q}{|q|^2} + 2a\ln d - 2a\ln q
   = \mathcal{D} v_0 + 2a(\ln d - \ln q)

because W1 · G is :math:`\bar q (1 - e)/2^s \cdot v_0 (u^2 + 1/4) 2^s/|q|^2`.
The real part of PHW is :math:`a\tau \operatorname{Re}(\xi - d) - \ln(u^2 + 1/4)`,
and LFIN is :math:`2a\ln 2 + \ln \Delta u`. Their sum is

.. math::

   \operatorname{Re}\bigl[a\tau(\xi - d) - 2a(\ln q - \ln 2 - \ln d) + \mathcal{D} v_0\bigr]
   - \ln(u^2 + 1/4) + \ln \Delta u
   = \operatorname{Re}\bigl[\mathcal{C} + \mathcal{D} v_0\bigr] - \ln(u^2 + 1/4) + \ln \Delta u
   = \operatorname{Re} L

The logarithms of :math:`u^2 + 1/4` and :math:`\Delta u` are real, so the
imaginary part of L is that of :math:`\mathcal{C} + \mathcal{D} v_0`. FIN converts Im LL to turns
and adds the imaginary part of PHW, which already holds
:math:`a\tau \operatorname{Im}(\xi - d)/2\pi` in turns, so
:math:`\theta_0 = \operatorname{Im} L/2\pi`. Its magnitude output is
:math:`X_0 = e^{\operatorname{Re} L}/(2K_c)`. A strike rotation of
:math:`(X_0, 0)` by :math:`\theta_0 + u k_s/2\pi` returns
:math:`\tfrac12 e^{\operatorname{Re} L}\cos(\operatorname{Im} L + u k_s)`,
which is half the node's term of :math:`I_s`, weight Δu included. The phase of
PHW is carried in turns because aτ Im(ξ − d) grows past the W range at high
nodes while only its fraction of a turn matters.


Sequencer
=========

The sequencer keeps up to NODE_CONTEXTS nodes in flight (parameter of
cfp_tile, legal 8 to 12, planned 12) and issues at most one CORDIC and one
multiply-add operation a cycle. Its rules are those of the schedule model.

Contexts
--------

Nodes enter in index order. A free context takes the next node once A and SR
are readable, and it is freed in the cycle its FIN issues, because FIN reads
all its operands at issue and its result goes to a strike-queue entry that
was reserved at issue.

Issue
-----

Within a context the fifteen operations issue in order. Across contexts the
order is free. In every cycle the candidates are taken in this priority, and
each is issued if it meets every condition below and its unit has not issued
in that cycle:

1. the next prologue operation, unless it is a KLOG,
2. the next operation of each context, oldest node first,
3. the next KLOG operation.

Prologue operations issue in the order of the prologue table. An operation
may issue in cycle t when

* every context word and slice constant it reads is readable when it reads it
  (scoreboard),
* no earlier operation of its context still has a write pending to its
  destination word,
* for a CORDIC operation, its F2 slot (t+2) and, for LOG and EXP, its re-entry
  slot (t+24) are not reserved,
* for a multiply-add operation, its issue slots (t, and t+1 if fused) are not
  reserved,
* for a result written to a context word, the write port is not reserved in
  its result cycle (t+5, t+26 or t+48),
* the read ports it needs are not reserved,
* for FIN, the strike queue has an entry free, counting entries reserved by
  FIN operations in flight.

Scoreboard and reservations
---------------------------

A result written at the end of cycle c is readable from cycle c+1. There is no
bypass around the context register file. The register file has two read ports
and one write port. A multiply-add operation reads its product-1 words at t
(one distinct word on port 1, two on ports 0 and 1), and each later operand on
port 1 in the cycle it is needed. A CORDIC operation reads its first word on
port 0 and its second on port 1, both at t. Issue reserves every slot that
the operation will use, so no conflict can arise after issue. Results written
to slice constants, strike phases (KT) or the strike queue do not use the
write port.


Strike queue and rotator
========================

The strike queue holds up to four node results (X0, θ0, UF). A FIN operation
reserves an entry at issue and fills it 26 cycles later, in issue order. The
rotator is a separate circular-rotation pipeline of 21 stages. When it is idle,
its queue holds an entry and every KT_s of the slice is ready, it takes the
oldest entry and issues that node's rotations in consecutive cycles, strikes
0 to n−1, and then takes the next entry.

A rotation issued in cycle r multiplies UF by KT_s in r+1, adds the phase and
folds the quadrant in r+2, runs its stages in r+3 to r+23 and is accumulated
at the end of r+24:

.. math::

   \psi = \mathrm{wrap}_{18}\bigl(\theta_0 + \mathrm{rhu}(UF \cdot KT_s, 19)\bigr)

If ψ lies outside [−¼, ¼) turn, ψ gains ½ turn and X0 is negated. The rotation
of (±X0, 0, ψ) returns the C word
:math:`x = \tfrac12 e^{\operatorname{Re} L}\cos(2\pi\psi)` in its x half.

Accumulators and unload
=======================

Sixteen 40-bit accumulators hold one sum a strike. The first rotation of a
slice for strike s loads accumulator s, and every later one adds to it; the
select and add complete in one cycle. Accumulators therefore need no reset or
clear, and a slice never reads a sum of the previous slice. The sums wrap at
40 bits, which the range of the terms never reaches.

After the last accumulation of a slice the tile unloads its sums on
``psum_data`` with ``psum_strike``, strikes 0 to n−1 in order, one word a
cycle while it is permitted. ``psum_valid`` marks each new word and is always
captured by the column stage. A tile that has sent the first unload word of a
slice accepts the start word of the next slice, and its accumulators finish
unloading while the new slice's prologue and first nodes run. After the start
word of the next slice, ``psum_ready`` may be low for at most 288 cycles in
all before the unload ends. A slice with the input-invalid flag is unloaded as
usual, n words whose values are free.


Top level
=========

Ingress
-------

The slice arrives in six 128-bit beats. Beat 0 holds κ, θ, σ and ρ, beat 1
holds v0, τ, F and D, and beats 2 to 5 hold the strikes, four a beat. Framing
and the error flags are specified in the interface description. The ingress
holds one slice and converts it for the broadcast:

* κ to W, and σ, ρ, τ to P: rhu of the signed significand at the binary point of
  the format, saturated to 20 bits, and zero for an input that is not normal,
* κ, θ, σ, v0, τ, F and every strike to M and E:
  M = rhu(1.f, 5) with 18 fraction bits, E = exponent − 127, and both zero
  for an input that is negative or not normal.

The slice is marked input-invalid when κ, θ, σ, v0, τ, F, D or one of its n
strikes is negative or not normal, or when ρ is neither normal nor zero. Its n
prices are then NaN (0x7FC00000) with flag bit 32 set.

Grid configuration
------------------

N and U are written to the AHB registers GRID_N and TRUNC_U and move to
clk_core together when CTRL.COMMIT is written, by a request and acknowledge
handshake with held data. STATUS.CFG_PENDING is 1 from the commit write until
the acknowledge returns. The core samples the pair it holds with beat 0 of a
slice, and the slice keeps that pair to its last price. The reset values are
N = 256 and U = 48.0.

The grid step is formed once per slice from m = N/16 − 1:

.. math::

   \Delta u = \mathrm{rhu}\bigl(U \cdot \mathrm{round}(2^{24}/(m + 1)),\ 26\bigr)

in DU, saturated at 2^20 − 1 because U just below 64 at N = 16 rounds up to
4.0, which DU cannot hold. Its M and E come from normalizing DU to 19 bits (rhu on a right shift),
with E = bit length − 19.

Broadcast and reduction
-----------------------

The broadcast runs along the spine through one register stage a column and
reaches every tile's port registers. Each column stage of the reduction adds
the north tile's sum, the south tile's sum (both sign-extended to 44 bits) and
the running sum from the west column, strike by strike in order, and passes
the result east. Column 0 starts from zero.

``psum_ready`` is registered on both sides of the tile boundary, so a tile
sees a change two cycles after the column stage makes it. Each tile input of
a column stage therefore has a four-entry buffer, and the stage lowers
``psum_ready`` when the buffer's next occupancy reaches two. The two words
that can still arrive then fit.

Egress
------

The egress receives the 44-bit sums of column 7 in strike order and forms each
price in FP32. The sequence below is exactly that of the model, with every
step rounded to nearest even and flushed to zero below the normal range:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - value
     - FP32 operations
   * - D·F
     - fl(D · F), once per slice
   * - √F
     - fl(sqrt F), once per slice
   * - P_s
     - fl(fl(D · fl(√F · fl(sqrt K_s))) · fl(1/π))
   * - I_s
     - the 44-bit sum times 2⁻¹⁷, rounded once to FP32
   * - C_s
     - fl(fl(D·F) − fl(P_s · I_s))

The sum holds halved terms with 18 fraction bits, hence the factor 2⁻¹⁷. The
prefactor is a product of two square roots, so F·K_s is never formed and
cannot overflow. Prices leave through a 16-entry price queue in slice order
and strike order, as ``price_data`` = {tag, strike index, flags, price}.

Admission
---------

The ingress takes beats 0 to 4 of a slice as they come. It holds beat 5 of
slice X (``slice_ready`` low) until both hold:

* every tile has sent the first unload word of slice X−1, or has no slice in
  progress, so that every tile will accept the start word of X within the
  conversion lead,
* the price queue has a place reserved for every price of slice X−1, so
  that the unload of X−1 can finish without waiting on ``price_ready`` and
  no accumulator of X−1 is loaded by X before it is unloaded.

The time from the last beat to the last price therefore never includes waiting
for the previous slice. The admission rule as seen at the ports, with its
exact conditions, is given in the interface description.


Slice time
==========

The slice time is measured from the last input beat to the last price. It must
be at most 720 cycles at N = 256 with 16 strikes. A slice with fewer nodes or
strikes takes no longer. The sequencer is sized
for at most 684 cycles (5% margin) in the schedule model. The schedule model
counts the tile from its start word to its last accumulation, and adds the
top-level overheads:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - stage
     - cycles
   * - last beat to the start word registered in column 7's tiles
     - 17
   * - tile, start word to last accumulation
     - from the schedule model
   * - unload, one word a strike
     - 16
   * - reduction, egress and price output after the last unload word
     - 20

The figures below are printed by ``python3 model/cfp_schedule.py`` (16 nodes
a tile, 16 strikes).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - NODE_CONTEXTS
     - tile
     - slice
     - meets 684
   * - 8
     - 680
     - 733
     - no, and above 720
   * - 9
     - 665
     - 718
     - no
   * - 10
     - 648
     - 701
     - no
   * - 11
     - 636
     - 689
     - no
   * - 12
     - 615
     - 668
     - yes

A node's chain takes about 240 cycles from its first operation to FIN, so two
waves of nodes follow each other, and the second wave's rotations queue on the
rotator at the end. More contexts make the second wave smaller. Twelve
contexts are the only count that meets 684 cycles, so NODE_CONTEXTS is 12
whatever the cell count (section Cell budget). The sustained testbench run measures the slice time and
the interval between slices.


Floorplan
=========

Tile
----

The tile is a rectangle about 80 µm wide and 120 µm tall (aspect 1:1.5) at
57% starting utilization. The outline follows from the cell area. About 7,500
scan flip-flops (SDFHx1, 1.35 × 0.27 µm, 0.36 µm²) take about 2,700 µm², and
the other 22,500 cells, at an average of about 0.12 µm², take about as much
again. That gives about 5,500 µm² of cells and 9,600 µm² of outline. The first
synthesis fixes both.

All signal pins lie on the edge that faces the spine, the south edge in R0, on
M5 and M3. The CORDIC bit-slice array is placed on its sites in the north-west.
The other units are placed by the placer without guides (runs/tile_placed.png).
The strike rotator and the accumulators lie along the pins, the slice
parameters, node generator and sequencer between them and the CORDIC, the
multiply-add on the east side of the middle, and the context register file in
the north-east, between the multiply-add and the CORDIC.

The register file was first planned across the middle, with the CORDIC and
the multiply-add beyond it. Held there by a region during global placement,
it cut the tile in two, and global routing failed with 18% of the die above
capacity (runs/floorplan_guides.rst), so no unit is guided.

The CORDIC array has one column per bit: x and y interleaved, then the angle,
58 columns at about 0.45 µm pitch. A scan flip-flop is 1.35 µm wide, so a
stage's registers are staggered over three rows, and the array is about 26 µm
wide. Stages run along the columns away from the register file, and the result
returns to the register file during the pass's two back-end cycles. A
placement script puts the stage registers ``x_q``, ``y_q`` and ``z_q`` of
every stage and the multiply-add output registers ``re_q`` and ``im_q`` on
their sites (21 × 58 + 40 registers), and each must stay within 1 µm of its
site after detailed placement and again after routing.

Routing uses M1 to M6. A third of the M6 tracks, in bands, carries nothing of
the tile, and the top routes its broadcast and reduction buses over the tile
there. At 0.064 µm pitch over 120 µm that is over 500 tracks a tile, against
about 120 bus bits. The tile's supply pins are its M6 straps.

Top
---

The tiles stand in two rows of eight, R0 in the north row and MX in the south
row, so that all pins face the central spine. Tile t sits in column t/2
(rounded down, west to east) and row t mod 2 (0 north). Columns are 10 µm
apart, within the 12 µm limit. The spine runs west to east. The AHB slave, the
crossings and the reset synchronizers stand in the west head, and the ingress
lies along the spine over the first two columns and in the channel between
them. Each
column's segment holds that column's broadcast and reduction stages and the
re-registered reset. The egress lies along the spine over columns 5 and 6,
next to the reduction stages that feed it, and its reset synchronizer stands at the
east end by the price pins (runs/top_placed.png). Buses that cross a whole row
run on the reserved M6 bands over the tiles, with their registers and
repeaters in the channels and the spine.

The ingress was first planned in the west head and the egress in the east
tail. The head and the tail are 20 µm wide, and a unit held there by a region
spreads about 35 µm above and below the spine, so that its wires all pass the
10 µm gap at the corner of the first or last tile column. Global routing
failed at those corners, with the head and tail guided and with the tail
alone (runs/floorplan_guides.rst), so no unit is guided.

Signals route up to M7. The power grid is an M8 and M9 mesh, joined by M7
straps to each tile's M6 straps. The first estimate of an 80 µm by 120 µm tile gave a die of
about 780 µm by 260 µm. The tile of the synthesis is larger (section
Cell budget), so the outlines at RTL freeze below follow from its cell area
instead. The slice input, AHB, clocks and resets enter on the west edge, and
the prices leave on the east edge.

Outlines at RTL freeze
----------------------

The RTL was frozen at commit 023366c. Two later changes, each with its reason
in its commit, leave the function and these outlines as they were: the reset
synchronizer's bypass (9254d3c) and a simulator directive in the carry-save
tree (558f5c7), whose synthesized netlists are byte-identical to those before
it. At 57% starting
utilization its cells give the outlines below, which join the targets. The
tile's 59,778 cells take 10,796.0 µm² with their scan flip-flops, and its core
keeps 1.08 µm to the die edge on every side. The top's die holds eight columns
of tiles with seven 10 µm channels and a 20 µm head and tail, and two rows
about a spine of 10.53 µm sized for its 28,629 cells (5,369.6 µm²) at 50%.

.. list-table::
   :header-rows: 1
   :widths: 16 28 22 34

   * - level
     - die (width × height)
     - die area
     - core
   * - cfp_tile
     - 114.534 µm × 170.910 µm
     - 19,575.0 µm²
     - 112.374 µm × 168.750 µm, 18,963.1 µm²
   * - cfp_top
     - 1,028.484 µm × 354.510 µm
     - 364,607.9 µm²
     - 1,026.324 µm × 352.350 µm, 361,625.3 µm²


Clocks, modes and resets
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - clock
     - period
     - func range
     - use
   * - clk_core
     - 0.9375 ns
     - 0.9375 to 10 ns
     - everything but the AHB slave, at both levels
   * - clk_fabric
     - 2.5 ns
     - 2.5 to 10 ns
     - AHB slave and registers, top only, asynchronous to clk_core

The design is timed at the periods of the table. In func each clock may run
at any period of its range, at any ratio to the other.

Configuration and status cross between the clocks only through cfp_cfg_cdc,
by request and acknowledge with held data, and through the two-flop
synchronizers of cfp_sync. Each level builds its own clock tree.
The top balances its tree against the tile's clock-pin latency from the
tile's Liberty model, and flat timing across the hierarchy confirms the
balance.

Both trees are built of SLVT buffers. The port budgets count from a reference
register's clock arrival, and OCV moves that arrival by 5% each way with no
credit for the shared part of the tree, so every 100 ps of insertion costs a
port path about 10 ps of setup and of hold. In RVT the tile's tree took 342 to
364 ps at SS and the top's, balanced against it, 866 to 891 ps, which left the
slice inputs 71 ps short of hold. In SLVT the tile's tree takes 247 to 268 ps
and the top's 367 to 621 ps, the early end at the tiles' clock pins and the
late end at the top's own registers, which meet the tiles' registers there.

Every tile port is registered inside the tile, and every spine register that
faces a tile is placed next to its pins. The tile budget therefore gives each
side half the period: input and output delay 0.47 ns at the tile in func.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - mode
     - setting
   * - func
     - both clocks at speed, scan_en = 0, test_mode = 0
   * - shift
     - scan shift, both clocks at 10 ns, scan_en = 1, test_mode = 1

Resets
------

rst_core_n and rst_fabric_n are asserted low, take effect asynchronously and
are released through cfp_reset_sync, two flip-flops with asynchronous reset
that are the only such flip-flops in the design. In test_mode the synchronizer
output follows its input. The bypass gates the raw reset with test_mode in a
gate of its own, so that test_mode = 0 leaves the raw reset only on the
synchronizers' clear pins. Every other flip-flop has a synchronous reset or
none. rst_n reaches the tiles through one register stage in each column's
spine segment.

``slice_ready``, ``price_valid`` and the AHB slave's acceptance of a new
transfer are gated by their domain's synchronized reset after the last
flip-flop. They fall as the reset is asserted, so no transfer completes at the
edge where the logic behind the port is reset. Clock-gate enables are forced on
while reset is asserted, so every register with a reset sees an edge.

A reset must stay asserted for at least 24 clk_core cycles and 8 clk_fabric
cycles, whichever is longer. That covers the synchronizer, the eight spine
stages and the tile's own stages of rst_n, and the synchronizers of the
configuration handshake.

Either reset may be asserted alone, and after either one both sides restart
the handshake and the fabric side resends its committed pair. A core reset
clears the ingress, the tiles, the reduction, the price queue and the core
side of the handshake, so the slices in flight and their prices are lost, and
``slice_ready`` stays low until the core has received the pair again. A fabric
reset returns the AHB registers to their reset values, so the pair it resends
is N = 256 and U = 48.0. The core keeps its old pair and goes on taking slices
until the new one arrives, and a slice always keeps the pair it sampled. The
effects as seen at the ports are listed in the interface description.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop, except the reset synchronizers, which
stay out of the chains. The tile has four chains. The top has sixteen clk_core
chains, each through one tile's four chains and part of the top's registers,
and one clk_fabric chain, so ``scan_in`` and ``scan_out`` are 17 bits wide.
Chains never mix clocks. Clock gates are the kit's ICGx1 behind cfp_clock_gate
with scan_en on the test enable. Section Clock gating lists them.

Power
-----

Static IR drop is limited to 3% per rail, shared as 1% in the tile and 2% at
the top because the drops add. SLVT cells are at most 35% of the cells at each
level.

Revision 1.2 cuts the tile's energy in the sustained workload by a tenth at
the same clock, outline and function. The figures are those of the sign-off's
power item: the typical corner, with the activity of the workload run on the
routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - level
     - figure
     - revision 1.1
     - revision 1.2
   * - cfp_tile
     - energy over the workload run
     - 32.70 nJ
     - at most 29.43 nJ
   * - cfp_tile
     - mean power over the workload run
     - 17.42 mW
     - at most 15.68 mW
   * - cfp_top
     - mean power, tiles included
     - 289.4 mW
     - at most 261.5 mW
   * - cfp_top
     - the top's own logic (power less the tiles')
     - 10.66 mW
     - at most 10.7 mW

Energy is the main figure, because a longer run lowers the mean power with no
work saved. The slice time stays at 673 cycles and the interval between
slices at 646 cycles in the sustained testbench run, as in revision 1.1, so
the workload run keeps its length.


Clock gating
============

Revision 1.2 clocks a register only in the cycles in which it may load a new
value, to cut the energy of the sustained workload (section Power). Every gate
is the kit's ICGx1 behind cfp_clock_gate, with ``scan_en`` on its test enable.
Where a gate's registers have a synchronous reset, its enable is also asserted
while the unit's ``rst_n`` is low, so that they see edges in reset. The tile
drives every unit's ``rst_n`` from its reset register ``reset_n_q``, never
from the port.

Valid bits stay on the ungated clock, because a valid bit must see an edge in
the cycle after its operation has moved on in order to clear. A register that
now holds its value in a cycle where it loaded before is read in no such
cycle, as each unit's text below shows. The tile's outputs therefore carry the
same values as in revision 1.1 in every cycle where their valid is asserted,
and no latency, issue slot or cycle count changes. The enables are registered
valid bits or shallow logic on registered bits, except in the sequencer, whose
enables also use each candidate's readiness (section Sequencer below). The
sign-off times every enable against its gate's own clock.

CORDIC
------


Every pipeline step of the CORDIC has a clock gate of its own and is clocked
only when an operation enters it. A gate's enable is the valid bit in front of
its step. The valid bits are on the ungated clock, because a valid bit must see
an edge in the cycle after its operation has moved on in order to clear. The
gated registers have no reset, so these enables are not forced on in reset.
Below, ``chain_valid[k]`` is the valid bit in front of stage k (index 0 is the entry register and index k + 1
the output of stage k), ``reentry`` is ``chain_valid[21]`` with a first-pass
code (6 or 7) in the side's op field, and a log-family op is LOG, LOGR or KLOG.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - gate
     - registers
     - enable
   * - ``u_gate_capture``
     - ``capture_*_q`` but ``capture_valid_q``
     - ``in_valid``
   * - ``u_gate_f1``
     - ``f1_*_q`` but ``f1_valid_q``
     - ``capture_valid_q``
   * - ``u_gate_entry``
     - ``entry_*_q`` but ``entry_valid_q``
     - ``f1_valid_q`` or ``reentry``
   * - ``gen_gate[k].u_gate``
     - ``x_q``, ``y_q``, ``z_q``, ``side_q``, ``hyperbolic_q`` and
       ``vectoring_q`` of stage k
     - ``chain_valid[k]``
   * - ``u_gate_scale``
     - ``scale_sum_q``, ``scale_carry_q``
     - ``chain_valid[18]`` with a log-family op in stage 17's side
   * - ``u_gate_term``
     - ``scale_term_q``
     - ``chain_valid[19]`` with a log-family op in stage 18's side
   * - ``u_gate_log``
     - ``log_sum_q``, ``klog_turns_sum_q``, ``klog_turns_carry_q``,
       ``angle_w_q``
     - ``chain_valid[20]`` with a log-family op in stage 19's side
   * - ``u_gate_b1``
     - ``b1_*_q`` but ``b1_valid_q``
     - ``chain_valid[21]`` and not ``reentry``
   * - ``u_gate_out``
     - ``out_func_q``, ``out_tag_q``, ``result_q``
     - ``b1_valid_q``

Every gated register is read only in the cycle after a load under its enable,
so the value that it holds between operations is never used. Only B1 reads the
logarithm side registers, and only for a log-family op, whose op field is the
same in stages 17 to 20. The output ports hold the last result between results.
The tile reads ``out_func``, ``out_tag``, ``out_re``, ``out_im`` and ``out_kt``
only under ``out_valid``, and the sequencer uses ``ahead_tag`` only together
with ``ahead_valid``. No latency changes with the gating.

Strike rotator
--------------

The issue, product and start registers of the rotator share one gate, and each
group of three stages has one, enabled while a rotation is in front of the
group or in it. The rotations of a node issue in consecutive cycles, so a gate
per stage would save little. The strike queue, the current node and the slice
settings change only when a FIN issues (``fin_issue``), a FIN result arrives (``fin_valid``), a
node starts (``start``) or a slice starts (``slice_start``). They are clocked
through ``u_gate_queue``, enabled by these four events or while ``rst_n`` is
low, and each register keeps its own load condition:

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - registers
     - load
   * - ``entry_uf_q``
     - ``fin_issue``, at the tail
   * - ``entry_x0_q``, ``entry_theta_q``
     - ``fin_valid``, at the oldest reserved entry
   * - ``tail_q``, ``fill_q``, ``head_q``, ``space_q``, ``entry_full_q``,
       ``head_full_q``, ``head_fill_q``
     - every enabled cycle, from the events
   * - ``node_uf_q``, ``node_x0_q``, ``node_theta_q``, ``first_node_q``,
       ``last_node_q``
     - ``start``
   * - ``node_index_q``
     - ``slice_start`` (cleared) or ``start``
   * - ``strikes_q``, ``nodes_q``
     - ``slice_start``

In a cycle without these events the queue's state does not change, and
``head_full_q`` and ``head_fill_q``, which are registered from its next state,
would reload their own values. ``strike_q`` is clocked through the front gate,
because it is read only while ``busy_q`` is set, in the cycle after an issue.


Multiply-add
------------

An operation issued in cycle t moves down one stage a cycle, and the valid
bits ``op_valid_q[k]`` (k = 1 to 5) mark the stages that hold one. The
product pipeline has its own valid bits, ``product_valid_q`` for the operand
registers and ``m1_valid_q`` for stage M1. A fused operation takes product 2
in cycle t+1, so ``product_valid_q`` and ``m1_valid_q`` are each asserted
for two cycles in a row. The sequencer never
issues in the cycle after a fused issue, so ``in_valid`` and the second
product's cycle (``op_valid_q[1] & op_fused_q[1]``) are never asserted
together.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - gate
     - registers
     - enable (besides ``~rst_n``)
   * - u_operand_gate
     - a_re_q, a_im_q, a_ri_q, b_re_q, b_im_q, modifiers_q, shift_re_q,
       shift_im_q, op_tag_q[1], op_fused_q[1], op_wrap_q[1],
       op_c_negate_q[1], second_modifiers_q, second_shift_q
     - ``in_valid | (op_valid_q[1] & op_fused_q[1])``
   * - u_product_gate
     - rr_q, ii_q, ri_q, ir_q, m1_shift_re_q, m1_shift_im_q,
       op_tag_q[2], op_fused_q[2], op_wrap_q[2], op_c_negate_q[2]
     - ``product_valid_q``
   * - u_sum_gate
     - sum_re_q, sum_im_q, m2_shift_re_q, m2_shift_im_q,
       op_tag_q[3], op_fused_q[3], op_wrap_q[3], op_c_negate_q[3]
     - ``m1_valid_q``
   * - u_addend_gate
     - c_re_q, c_im_q
     - ``op_valid_q[2]``
   * - u_first_gate
     - first_re_q, first_im_q, op_tag_q[4], op_fused_q[4],
       op_wrap_q[4]
     - ``op_valid_q[3]``
   * - u_result_gate
     - re_q, im_q, op_tag_q[5]
     - ``op_valid_q[4]``

An operation's first product is in stage M2 in the cycle where the operation
is in stage 3, so ``op_valid_q[3]`` is asserted in exactly the cycles where
the old enable ``m2_valid_q & ~m2_second_q`` was. With that enable the
second-product flags ``product_second_q``, ``m1_second_q`` and
``m2_second_q`` and the valid bit ``m2_valid_q`` have no reader left, and
they are removed. ``op_fused_q`` and ``op_wrap_q`` end at stage 4, where they
are last read. The operation tags are a packed array (``op_tag_q[5:1]``).

Each stage's enable is asserted at every edge where the stage before it holds
an operation, so every value is in place in the cycle it is read. The extra
edges (the second product's cycle at stage 1 and, for a fused operation, the
cycle after at stages 2 and 3) load values that nothing reads, because the
stage's valid bit is 0 in the cycle after them. Every reader of a stage is
qualified by that stage's valid bit: ``take_second`` by ``op_valid_q[1]``,
the M2 adders by the M2 gate, the addend negation by the first-product gate,
the second product's rounding, ``op_fused_q[4]`` and ``op_wrap_q[4]`` by the
result gate, ``ahead_tag`` by ``ahead_valid`` in the sequencer's hit
registers, and ``out_tag`` by ``out_valid`` in the write select, the
constant writes and the register file's word enables. ``second_modifiers_q``
and ``second_shift_q`` are read only at the edge after a fused issue, where
they still hold that operation's fields.

The seven valid bits (``op_valid_q``, ``product_valid_q``, ``m1_valid_q``)
stay on the free-running clock, because they have a
synchronous reset and must clear in the cycle after their stage empties.

Node generator
--------------

Lane U prepares a node in the cycle where ``u_prep`` is asserted, squares it
in the next (``u1_valid_q``) and writes its queue entry in the one after
(``u2_valid_q``). Lane X prepares a node when ``x_prep`` is asserted, forms
the SUH and XS products in the cycles where it issues them, and writes its
queue entry when the XS product leaves stage M1. ``u_prep`` and ``x_prep`` are
formed from the lane's own registers and the registered ``sr_ready``, and
``init_q`` marks the first cycle of a slice.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - gate
     - registers
     - enable (besides ``~rst_n``)
   * - u_prepare_u_gate
     - u_uf_q, u1_u_q, u1_uf_q, u1_s_q
     - ``init_q | u_prep``
   * - u_square_gate
     - u2_sum_q, u2_carry_q, u2_uf_q, u2_s_q
     - ``u1_valid_q``
   * - u_prepare_x_gate
     - x_uf_q, x_s_q, x_us_q
     - ``init_q | x_prep``
   * - u_product_gate
     - m1_sum_q, m1_carry_q, m1_s_q, m1_xs_q
     - ``x_issue_suh | x_issue_xs``
   * - u_suh_gate
     - suh_re_q
     - ``m1_valid_q & ~m1_xs_q``

``u_uf_q`` and ``x_uf_q`` take the first node at ``init_q`` and step by the
grid at each preparation. ``init_q`` never meets ``u_prep`` or ``x_prep``,
because the start word clears ``u_running_q`` and ``x_running_q`` in the cycle
before. At an ``init_q`` edge the stage-1 registers of both lanes load the
previous slice's last node, which nothing reads: ``u1_valid_q`` is 0 in the
next cycle, and lane X reads ``x_us_q`` and ``x_s_q`` only while
``x_held_q`` is set, which happens only at a preparation that reloads them.
``m1_sum_q``, ``m1_carry_q``, ``m1_s_q`` and ``m1_xs_q`` are read only while
``m1_valid_q`` is set, in the cycle after their issue. ``suh_re_q`` keeps a
node's SUH from its product's cycle to the queue write of the same node's XS,
which is the next lane X product, because XS issues only after SUH and the
next SUH only after XS.

The counters, pointers and flags of both lanes (``u_running_q``,
``u_prepared_q``, ``u_outstanding_q``, ``x_running_q``, ``x_prepared_q``,
``x_outstanding_q``, ``x_held_q``, ``x_suh_done_q``, the valid bits, the queue
pointers and counts, ``u_any_q``, ``u_one_q``, ``xs_valid_q``, ``x_pop_q`` and
``init_q``), about 45 bits, stay on the free-running clock. They are cleared
by reset or the start word, follow the lanes every cycle, and are too few to
fill a gate. The queue entries and the per-context constants keep their gates.

Parameters
----------

The port registers ``word_q`` and ``data_q`` stay on the free-running clock.
``bcast_valid`` is the only signal that announces a broadcast word, and a gate
enabled by it would place a clock gate on an input port's path, with its
clock pin well ahead of the mean arrival that the port budget counts from.
The shadow words, the running slice, the strike words and the slice constants
keep their gates, and no register of the unit changes.

The phase port and both constant ports are ANDed with their write strobes
(``phase_write``, ``constant_write_0``, ``constant_write_1``) ahead of the
strike and constant words, so the data pins of those words hold 0 between
writes instead of following the CORDIC and multiply-add result buses. A word
loads a port only while that port's strobe is asserted, so every write stores
the same value as before.

Strike accumulators
-------------------

The accumulators keep one gate each, with the enable ``acc_valid`` and the
strike's select, and the partial-sum port registers keep the send gate.
``ready_q``, ``unloading_q`` and ``psum_valid`` have a synchronous reset and
must follow every cycle. ``slice_strikes_q``, ``unload_last_q`` and
``unload_strike_q`` (12 bits) are too few to fill a gate of their own, and
their loads (start word, last rotation, send) match no existing enable, so
they stay on the free-running clock.

Context register file
---------------------

Each word keeps its own gate, enabled by the write port when it addresses the
word. Because a word is written at most once a cycle, one gate a word costs
one clock pin a word, far less than the 40 flip-flops it holds closed, and a
coarser gate would clock every word of a context at each write.

The write data reach each context's words through an AND with that context's
write select (``write_enable`` and ``write_context``), so the data pins of the
other contexts hold 0 and do not toggle with the result buses in the cycles
where no word of theirs is written. A word loads only when its gate is open,
which requires its context's select, so every write stores the same value as
before. The words have no reset. Their gates are open while ``rst_n`` is low,
so a word loads whatever its masked write data holds then, and its contents
are undefined until it is written. The sequencer reads no word before its
first write in the slice.


Sequencer
---------


The sequencer's registers sit behind seventeen clock gates, and the tile's
multiply-add operand registers behind one more. A gate's enable is high in
every cycle in which a register behind it would load a value other than the
one it holds, and in every cycle of reset. Apart from the word hits described
below, the gates therefore change neither the registers' contents nor the
issue order, and no latency or cycle count depends on them. The enables are taken from registered state and from the
readiness of each candidate, not from the pick, because the pick's age priority
and partner choice would leave too little of the cycle for a gate's enable. A
candidate that is ready but not picked keeps its gates open in every cycle
that it waits, and its registers reload their own values then. Readiness
counts the prologue and KLOG candidates too, and lu_issue, fin_issue and
d2s_issue are set only together with cordic_issue (LU, FIN) or cma_issue
(D2S), because each is a pick of that unit.

.. list-table::
   :header-rows: 1
   :widths: 20 40 8 32

   * - gate
     - registers
     - bits
     - enable (any of)
   * - u_slice_gate
     - older_q, active_q, next_node_q, initial_done_q, constant_now,
       constant_ready_q
     - 178
     - reset, slice start, initial_done_q low, a context ready with FIN next,
       a constant result ahead from either unit, constant_now not zero
   * - gen_context[c].u_context_gate, one for each context
     - pending_q[c], pc_q[c]
     - 16
     - reset, slice start, context c ready, cma_context_hit_q[c],
       cordic_context_hit_q[c]
   * - u_cma_hit_gate
     - cma_context_hit_q, cma_word_hit_q
     - 24
     - reset, a multiply-add word result ahead, either register not zero
   * - u_cordic_hit_gate
     - cordic_context_hit_q, cordic_word_hit_q
     - 24
     - reset, a CORDIC word result ahead, either register not zero
   * - u_issue_gate
     - cordic_issue, cordic_op, cordic_context, cordic_tag, cma_issue, cma_op,
       cma_context, cma_tag, lu_issue, d2s_issue, fin_issue, the read
       addresses, plus_1_address_q, plus_2_address_q, plus_2_late_address_q
     - 115
     - reset, slice start, any candidate ready, cordic_issue, cma_issue,
       cma_tag[8], plus_1_valid_q, plus_2_late_valid_q, read_1 address not
       zero, plus_2_late_address_q not zero
   * - u_flight_gate
     - entry_q, write_q, port_1_q, fused_q, the three plus valid bits,
       prologue_active_q, prologue_index_q, cordic_strike
     - 83
     - reset, slice start, any candidate ready, cordic_issue, cma_issue, any
       read bit of entry_q, write_q or port_1_q set, fused_q, any plus valid
       bit
   * - u_cma_operand_gate (cfp_tile)
     - cma_op_1_q, cma_op_2_q, cma_context_1_q, cma_context_2_q
     - 18
     - reset, cma_issue, cma_op_1_q or cma_op_2_q not 31

Each enable covers its registers' changes for these reasons:

* The age order and the active set change only at a slice start, at the
  initial allocation, which needs initial_done_q low, and when a context's FIN
  issues. constant_ready_q changes only when constant_now is set.
* A context's scoreboard and operation counter change only when it issues,
  which needs it to be ready, and when a result for it is written, which the
  hit registers flag a cycle ahead.
* The issue registers and read addresses load zero when nothing issues. A
  register that is not zero was loaded with a pick, so cordic_issue or
  cma_issue is set in the cycle in which it returns to zero. The one
  exception is a start word in the last cycle of reset, which loads OP_A and
  its constant tag while cma_issue is held low, and cma_tag[8] opens the gate
  in the cycle after. The read_1 address and plus_2_late_address_q also follow
  the plus valid bits and plus_2_address_q, so they keep their gate open while
  they are not zero.
* The reservation registers move only while a bit is set, and a new
  reservation needs a pick. cordic_strike follows prologue_index_q a cycle
  later, and prologue_index_q changes only at a slice start or a prologue or
  KLOG pick, each of which sets cma_issue or cordic_issue.
* No operation has the code 31, so the multiply-add operand pipeline is
  empty while both of its stages hold 31, and its context registers are zero
  then.

The word hits are decoded only for a result with a word tag and are zero
otherwise. They are read only through the context hit of the same cycle, so
the scoreboard sees the same clears as with a decode in every cycle. Bits 2
and 1 of entry_q and bits 5 to 1 of write_q are never read, are left out of
the flight enable and are removed by synthesis.

The registers of the tile that stay on the ungated clock are reset_n_q, which
carries the reset to every enable, tile_index_q, which follows a port, and the
single bits slice_start_q and kt_ready_q.



Accuracy
========

The bound covers the arithmetic of the engine. For every strike of a slice in
the configuration range,

.. math::

   |C_s - C_s^{\mathrm{grid}}| \le 2.0 \times 10^{-2} \cdot D\,\max\bigl(F, \sqrt{F K_s}\bigr)

where :math:`C_s^{\mathrm{grid}}` is the price in double precision on the same
grid (``model/cfp_reference.py``, same N and U). The scale is the forward
value, except for strikes far above the forward, where the price is a small
difference of two terms of size :math:`D\sqrt{F K_s}`. The error of the grid
itself against the converged integral is set by the choice of N and U and is
not part of the bound.

The table below is the output of ``python3 model/check_accuracy.py``. Each
named case is priced on nine grids (N of 16, 64 and 256 with U of 4, 24 and
63.984375) with 16 strikes from F·e^−1.5 to F·e^1.5, except the case of
extreme strikes, which spans 10⁻³⁰ to 3·10³⁸ at F = 100. The random row
draws 120 slices over the whole range with random N and U, and the edge row
draws 120 with a small κ and a or β just inside the row that couples them.
"error" is the largest normalized error of a case and N and U give the grid
where it occurred. "grid error" is the smallest error, over the case's grids,
of the same-grid reference against a converged reference, for comparison. The
last two rows are slices that meet every other row of the range table and
break the coupling of a and β. They are priced on the grids shown and must
exceed the bound. The script exits with an error when an error inside the
range exceeds the bound or a slice outside it does not.

.. code-block:: text

   ============================ ====== =========== ==== ========= ==========
   case                         slices       error    N         U grid error
   ============================ ====== =========== ==== ========= ==========
   typical                           9    4.12e-04  256 63.984375    9.0e-06
   short maturity                    9    4.88e-04  256  4.000000    1.6e-04
   long maturity                     9    5.44e-04  256 63.984375    2.9e-10
   fast reversion                    9    6.43e-04   16 24.000000    3.4e-06
   high vol of vol                   9    6.93e-04  256 63.984375    2.4e-05
   highest vol of vol                9    7.45e-04   64 63.984375    9.0e-06
   low vol of vol                    9    1.06e-03   64 63.984375    8.2e-06
   a near 8                          9    4.18e-03   64 63.984375    6.7e-15
   kappa a tau at 40                 9    7.05e-03   64 24.000000    6.5e-15
   a near 2, beta 1/16               9    4.83e-03   64 24.000000    9.0e-06
   a near 8, beta 0.3                9    9.41e-03   16 24.000000    1.1e-06
   rho -0.99                         9    4.47e-04   64 63.984375    2.5e-05
   rho +0.99                         9    4.28e-04  256 63.984375    2.4e-05
   high variance                     9    3.45e-04   64 63.984375    7.2e-15
   low variance                      9    3.90e-04  256  4.000000    2.4e-04
   large forward                     9    4.50e-04   64 63.984375    9.0e-06
   small forward                     9    4.12e-04  256 63.984375    9.0e-06
   extreme strikes                   9    4.72e-04  256 24.000000    3.3e-02
   random, seed 1                  120    4.68e-03  144 44.453125          -
   edge, seed 1                    120    7.23e-03   48 42.375000          -
   outside: a 7.0, beta 0.083        1    2.64e-02  144 58.000000          -
   outside: a 7.4, beta 0.064        3    3.53e-02   64 46.000000          -
   ============================ ====== =========== ==== ========= ==========
   largest error 9.41e-03 is within the bound 2.0e-02

The typical case (κ = 1.5, θ = 0.04, σ = 0.5, ρ = −0.7, v0 = 0.04, τ = 1,
F = 100, D = 0.97) stays near 4 × 10⁻⁴ of the forward. The largest errors
come from the two effects behind the last rows of the range table: large a
amplifies the error of ln d and ln q, most of all with a small κ and β, and
large κaτ amplifies the cancellation in XMD. The grid error of the extreme strikes is large because
the grid cannot resolve cos(u k_s) for :math:`|k_s|` near 80, which is the user's
choice of N and U and not the engine's.


Cell budget
===========

The tile is planned at 30,000 cells and the top's control at 16,000, about
496,000 cells in all. The locked ceilings in signoff/ are twice these,
60,000 and 32,000, because synthesis settings alone move a count by half, and
the project's own size report holds the planned sizes.

The estimate below was made for 8 contexts of 16 words (5,120 register-file
bits). The chosen tile has 12 contexts of 12 words (5,760 bits), an eighth
more, which moves the register-file estimate to about 14,100 cells.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - unit
     - estimated cells
   * - context register file (8 × 16 words)
     - 12,500
   * - CORDIC
     - 6,500
   * - strike queue and rotator
     - 4,500
   * - multiply-add
     - 4,500
   * - strike accumulators
     - 1,700
   * - sequencer, node generator and slice parameters
     - 2,500
   * - total
     - 32,200

NODE_CONTEXTS is 12, the only count that meets 684 cycles, so the cell count
has no choice to make among contexts. Where it leaves the tile off 30,000
cells, the planned size is corrected. Nothing
is padded and no function is cut to reach it.

The first synthesis of each level (``make synth-tile`` and ``make
synth-top`` at commit a4a9c52) gave:

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - level
     - cells
     - registers
     - note
   * - cfp_tile
     - 55,869
     - 15,490
     - NODE_CONTEXTS = 12; register file 13,264 cells, CORDIC 13,201,
       rotator 7,285, multiply-add 7,638
   * - cfp_top
     - 28,301
     - 8,895
     - control only, the sixteen tiles as black boxes

Both are well above the estimate, mostly from side information carried along the
CORDIC and rotator stages, the register file's read multiplexers and the
four-entry partial-sum buffers. With NODE_CONTEXTS fixed at 12 by the slice
time, the planned sizes are corrected to 60,000 cells a tile and 30,000 cells
of top-level control, within the locked ceilings; the tile outline and die
above follow from them. The timing work on the tile's carry chains (run
record ``runs/tile_adders.rst``) brought the tile to 59,765 cells and 15,726
registers at commit 9932334.
