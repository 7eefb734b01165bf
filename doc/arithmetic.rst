Arithmetic
==========

The block computes its weights on integers only. The QR slice keeps 16-bit
mantissas with two block exponents per column, sums every inner product exactly
and rounds at a handful of points, and the normalizer scales the returned
mantissas to fixed-point output weights. This chapter gives every format and
every rounding or shift bit for bit. The QR slice and the normalizer implement
it exactly, and the reference model in ``model/`` is its executable form
(``model/fixed.py`` for the shared operations, ``model/qr_slice.py`` for the
slice, ``model/normalizer.py`` for the normalizer, ``model/bfw.py`` for the
whole block). Where this text and the model disagree, the model is right and
the text gets fixed.

All arithmetic is on two's complement integers. An integer ``x`` at *scale*
``s`` stands for ``x * 2^s``. A stored column part has a *block exponent*
``E`` instead, with ``value = mantissa * 2^(E - 15)``, so the scale of its
mantissas is ``E - 15``.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Quantity
     - Format
     - Value
   * - CSI element, I and Q
     - 16-bit signed
     - ``m * 2^-15`` (Q1.15), -32768 allowed
   * - Working matrix element, I and Q
     - 16-bit signed
     - ``m * 2^(E - 15)`` with the block exponent of the column part
   * - Block exponent (slice internal)
     - 10-bit signed
     - Two per column: regularization rows and vector rows
   * - Returned weight, I and Q
     - 16-bit signed
     - ``m * 2^(F - 15)`` with the column exponent ``F`` of the return header
   * - Return column exponent ``F``
     - 8-bit signed
     - Saturated to -128 .. 127
   * - Output weight, I and Q
     - 16-bit signed
     - ``m * 2^-15`` (Q1.15), never outside -32767 .. 32767
   * - ``lambda[u]``
     - 16-bit unsigned
     - ``L * 2^-12`` (U4.12), 0 to 15.99976
   * - ``P[u]``
     - 16-bit unsigned
     - Layer power ``P * 2^-16`` of output full scale squared
   * - ``PA[p]``
     - 16-bit unsigned
     - Port power limit ``PA * 2^-16`` of output full scale squared

The CSI vectors are expected near unit norm (``sum |v_p|^2`` about 1, each
element about 0.18), which is what the lambda format is scaled for. Larger
vectors work as well, with lambda scaled along.

Shared operations
-----------------

Only a few operations round or shift. Every other step is exact.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Name
     - Definition
   * - shift(x, a)
     - ``x * 2^a``: a left shift when ``a >= 0`` (exact), an arithmetic right
       shift when ``a < 0`` (floor)
   * - round(x, a)
     - ``floor((x + 2^(a-1)) / 2^a)`` for ``a > 0`` (round half up), and an exact
       left shift by ``-a`` for ``a <= 0``
   * - round16(block)
     - One shift ``a >= 0`` for a whole complex block: ``a = max(0,
       bitlen(peak) - 15)``, plus one when ``round(peak, a)`` exceeds 32767.
       Every component is then ``round(x, a)``. ``peak`` is the largest
       ``|I|`` or ``|Q|`` of the block
   * - fit(B, limit)
     - Smallest integer ``u`` of either sign with ``B <= limit * 2^u``, for
       ``B >= 1``. It is ``bitlen(B) - bitlen(limit)`` or one more
   * - combine(parts)
     - Adds exact sums that stand at different scales. Parts equal to zero are
       ignored. With ``top = scale + bitlen(peak)`` of each part, the result
       scale is ``q = max(top) - 22``. Each part is shift()ed to scale ``q`` and
       the parts are added, so every component of the result lies in
       ``-2^23 .. 2^23 - 1``. When every part is zero, the result is 0
   * - rsqrt(N, q)
     - Reciprocal square root of ``N * 2^q`` for ``N > 0`` (see `Reciprocal
       square root`_)

Because round half up is ``floor(x + 1/2)``, a negative value never rounds to a
larger magnitude than the positive value of the same size, so checking the
positive ``peak`` is enough in round16.

QR slice
--------

The slice factors the 40x8 augmented matrix ``A`` by modified Gram-Schmidt. Rows
0 to 7 are the regularization rows and rows 8 to 39 the vector rows. The inner
product weights regularization row ``l`` by ``lambda_l``, so the Gram matrix is
``V^H V + Lambda``. Columns stay unnormalized. With ``c_k = 1 / <a_k, a_k>`` the
weights are

``W[p][l] = sum over k >= l of c_k * a_vec_k[p] * conj(a_reg_k[l])``,

which equals ``V (V^H V + Lambda)^-1``. A column whose norm counts as zero has
``c_k = 0``, so it leaves every later column as it is and adds nothing to any
weight. Its own weight column is zero, and the others are the weights of the
remaining layers alone. The regularization part of every column
is upper triangular (``a_reg_k[l] = 0`` for ``l > k``) and its diagonal stays
1.0. Columns ``n`` to 7 are skipped and return zero weights with a zero flag
of 0 and an exponent of 0.

Intake
~~~~~~

The feed's regularization rows (``16'h4000`` on the diagonal) take block
exponent +1 and its vector rows block exponent 0, so the matrix enters exactly.
Every column keeps the peak (largest ``|I|`` or ``|Q|``) of each of its two
parts. It is taken from the feed for the first pass and from the written values
after every update. A CSI element of -32768 gives a peak of 32768, and every
value that the slice writes lies within -32767 .. 32767. The peak of the fed
vector rows is also kept unchanged as the column's *fed peak* ``P0_k``.

In C0 the stacker feeds zero for every vector row of a muted port, a port whose
``PA`` entry is 0 in the job's tables (*Interface specification*, section Muted
ports). The slice does not know. Its peaks, ``P0_k`` included, are those of the
zeroed rows, and modified Gram-Schmidt keeps such a row exactly zero: an update
writes ``round(shift(0, a) - shift(t * 0, b), 4) = 0``, and the weight product
sums ``g_kl * 0``. The muted port's returned weights are therefore exactly zero,
and every other result is that of the same problem over the live ports. When all
32 ports are muted, every vector part is zero. A column with lambda 0 then has a
zero norm and is flagged, and a column with lambda above 0 has a zero vector part
and returns zero weights (case ``mute_all``).

Step k
~~~~~~

Step ``k`` runs for ``k = 0 .. n-1`` with pivot column ``a_k``. It updates every
column ``j`` with ``k < j < n``, and the columns are independent of each other
within a step, so their order does not change any result. The slice takes them
from ``n - 1`` down to ``k + 1``, so that the next pivot is written last.

1. **Weighted pivot.** The regularization rows of the pivot are weighted by the
   slot lambdas, ``z_l = L_l * a_k[l]`` (exact, 32-bit signed components), and
   rounded as one block: ``b = round16(z)`` with shift ``a_b``. The scale of
   ``b`` is ``a_b - 12 + E_reg[k] - 15``. Only the inner products use ``b``.
   The update uses the pivot itself.

2. **Norm.** Two exact sums: ``S_vec = sum |a_k[p]|^2`` over the vector rows at
   scale ``2*E_vec[k] - 30``, and ``S_reg = sum Re(conj(b_l) a_k[l])`` over the
   regularization rows at scale ``scale(b) + E_reg[k] - 15``. Both are
   non-negative, because ``b`` keeps the sign of the pivot component in every
   part. ``N = combine(S_vec, S_reg)`` is a 23-bit unsigned value with scale
   ``q_N``.

3. **Reciprocal.** The norm counts as zero when
   ``N * 2^q_N <= P0_k^2 * 2^-50``, that is at or below 2^-20 of the fed peak
   squared (an exact comparison of ``N`` shifted by ``q_N + 50`` with
   ``P0_k^2``). Then ``C_k = 0`` and the column's zero flag is set. Otherwise
   ``(Y, y) = rsqrt(N, q_N)`` and ``C_k = floor(Y^2 / 2^24)`` (below 2^24)
   with scale ``2y + 24``, so that ``c_k = C_k * 2^(2y + 24)``.

   The threshold is needed for lambda 0. A column that is a combination of
   earlier ones keeps only rounding noise of a few ulps per element after their
   projections are removed, about 2^-22 of its fed peak squared, and without the
   threshold that noise would be scaled up into large weights for this and
   every earlier layer. A column that is merely close to the earlier ones, with
   a residual of 2^-10 of its size, has a norm of about 2^-18 of its fed peak
   squared and is kept. Any
   lambda of at least 1 puts the norm at 2^-12 or more, so a regularized column
   is never taken as zero. A zero vector with lambda 0 has ``N = 0`` and
   ``P0_k = 0`` and is flagged as well.

4. **Projection.** For each column ``j``, two exact complex sums of
   ``conj(x) * y``: the pivot's vector rows against column ``j``'s vector rows
   (32 terms, scale ``E_vec[k] + E_vec[j] - 30``), and ``b`` against column
   ``j``'s regularization rows (8 terms, scale ``scale(b) + E_reg[j] - 15``).
   ``R = combine(both)`` is a complex value with 24-bit signed components and
   scale ``q_R``.

5. **Coefficient.** ``t = round16(R * C_k)`` (exact 48-bit product, then one
   rounding) with scale ``q_R + scale(c_k) + a_t``, where ``a_t`` is the
   round16 shift. A zero-norm pivot gives ``t = 0``. The product can lie
   within 2^32 of 2^47, where adding the rounding half in 48 bits would wrap.
   A0 to D1 add it so and then give ``t`` the wrong sign (for example
   -16384 for +16384), and E0 adds it with a guard bit.

6. **Growth bound.** For each of the two parts of column ``j`` separately,
   with peaks ``M_j`` of the column and ``M_k`` of the pivot:

   * ``term1 = M_j`` at scale ``E_j - 15``,
   * ``term2 = (|t_I| + |t_Q|) * M_k`` at scale ``scale(t) + E_k - 15``.

   The term at the smaller scale is shifted to the larger scale ``S`` and
   rounded up (ceiling), the two are added to ``B``, and the new block exponent
   is ``E'_j = fit(B, 32766) + S + 15``. A term that is zero is left out, and
   when both are zero the exponent stays. ``E'_j`` can be lower than ``E_j``,
   for example after a cancellation, and then the old mantissas are shifted left
   (exactly) on the next read. There is no cap on the change: the shifter covers
   the whole computed range.

7. **Update.** Every element of both parts of column ``j`` is rewritten as
   ``a_j = a_j - t * a_k``. The product ``P = t * a_k`` is exact (16 x 16
   complex). The old mantissa and ``P`` are both aligned to 4 bits below the
   new ulp by shift() (floor), subtracted, and rounded half up:

   ``m' = round(shift(m, E_j - E'_j + 4) - shift(P, scale(t) + E_k - E'_j + 4), 4)``

   The bound is taken against 32766 rather than 32767 to cover the two floor
   errors of the alignment, so every written value stays within -32767 ..
   32767 and no mantissa ever saturates. The update also runs when ``t = 0``,
   and then only renormalizes the column.

   Both alignment shifts are at most 18 to the left, because the bound holds
   every nonzero operand within ``32766 * 2^4`` after alignment. To the right, a
   shift of 16 or more leaves only the sign of the old mantissa (0 or -1), and
   one of 32 or more only the sign of the product, so the shifters can
   saturate their amounts there.

Every column ``j`` with ``k < j < n`` is updated in every step, so the
exponents and therefore the results do not depend on how the RTL schedules
the passes.

As an example take lambda 0, ``v_0 = 1/64`` (512) on every port and ``v_1`` at
32767 on 24 ports and -32767 on 8. Step 0 gives ``t`` close to 32. For the
regularization part of column 1 the bound is ``1.0 + 32 * 1.0 = 33``, so its
exponent goes from +1 to +6, and rows 0 and 1 become -16383 (-32.0) and 512
(the diagonal 1.0). For the vector part the bound is ``1.0 + 32 / 64 = 1.5``,
so its exponent goes from 0 to +1 and the rows become 8192 (0.5) and -24575
(-1.5). Weight column 0 returns 5461 and 16384 at exponent +3 (1.333 and
4.0), as the exact result has it (case ``growth``).

Weight product
~~~~~~~~~~~~~~

After step ``n - 1`` the slice forms the weights column by column.

1. For every ``k`` from ``l`` to ``n - 1``, ``G_kl = C_k * conj(a_reg_k[l])``
   is exact (24 x 16 bits). Terms with ``G_kl = 0`` or a zero vector part are
   left out of every step below, also from the choice of ``Phi_l``. The
   vector rows of column ``k`` are normalized for this pass by an exact left
   shift of ``lift_k = max(0, 15 - bitlen(M_vec[k]))``. The term's product scale
   is ``phi_kl = scale(c_k) + E_reg[k] - 15 + E_vec[k] - lift_k - 15``, and
   ``a_kl`` is the shift that round16 would give ``G_kl`` on its own.

2. The column's product scale is ``Phi_l = max over k of (phi_kl + a_kl)``. Each
   ``G_kl`` is rounded to 16 bits at it, ``g_kl = round(G_kl, Phi_l - phi_kl)``,
   so the largest term keeps full precision and all terms line up. ``G_kl`` has
   at most 42 bits, so ``g_kl`` is 0 for a shift of 43 or more. A0 to D1 give
   -1 there for a negative ``G_kl``, one output ulp at most, and E0 gives 0.

3. ``acc[p] = sum over k of g_kl * (a_vec_k[p] << lift_k)`` is exact (at most 8
   terms, 36-bit signed components).

4. The bound ``B_l = sum over k of (|g_I| + |g_Q|) * (M_vec[k] << lift_k)`` gives
   the output shift ``s_l = fit(B_l, 32767)``, and the returned mantissas are
   ``round(acc[p], s_l)``. The column exponent is ``F_l = Phi_l + s_l + 15``,
   saturated to the 8-bit field of the header. A column with ``B_l = 0`` is
   returned as zero with ``F_l = 0``.

The bound costs up to about two bits of the returned mantissa against the
true column peak. That is below the resolution of the output weights, because
the normalizer scales every column to a power of at most one full scale
shared over 32 ports. A saturated ``F_l`` changes only the return, never the
output, because the normalizer uses the mantissas alone (see `Normalizer`_).

Widths in the slice
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Signal
     - Width
     - Note
   * - Lane product ``conj(x) * y`` or ``x * y``, per component
     - 33 signed
     - exact
   * - Vector-row accumulator, per component
     - 38 signed
     - 32 terms, exact
   * - Regularization-row accumulator, per component
     - 36 signed
     - 8 terms, exact
   * - Weighted pivot ``z = L * m``
     - 32 signed
     - exact, then round16
   * - combine() result ``N`` or ``R``
     - 24 signed
     - N is 23 unsigned
   * - ``Y`` and ``C_k``
     - 24 unsigned
     - ``Y`` stays below 2^24
   * - ``R * C_k``, per component
     - 48 signed
     - exact, then round16
   * - Growth bound ``B``
     - 32 unsigned
     - ``term2`` 31 bits
   * - Update adder
     - 20 signed
     - 4 guard bits
   * - ``G_kl``, per component
     - 40 signed
     - exact
   * - Weight accumulator ``acc``, per component
     - 36 signed
     - at most 8 terms, exact

Every sum that the lanes build is exact, so the two lanes can split the rows of
a pass in any way and add their partial sums in any order. The lanes need only
one operation, a 16 x 16 complex multiply with an optional conjugate on the
first operand, followed by an exact accumulate. The weighted pivot and the
regularization rows of a projection can be taken last in a pass, so that ``b``
is formed while the vector rows run.

Reciprocal square root
----------------------

One definition serves the slice and the normalizer. For an integer ``N > 0`` at
scale ``q``:

1. **Normalize.** ``d = 24 - bitlen(N)``, less one when ``q - d`` is odd.
   ``X = shift(N, d)`` lies in ``2^22 .. 2^24 - 1``, so ``x = X * 2^-22`` lies in
   ``[1, 4)``, and ``h = (q - d + 22) / 2`` is an integer. In the slice ``N`` has
   at most 23 bits and the shift is always exact. Larger inputs (in the
   normalizer) are truncated here.

2. **Table.** ``i = X >> 18`` (16 .. 63) selects a 10-bit entry
   ``T[i] = round(1024 / sqrt((i + 0.5) / 16))`` (1008 down to 514), and
   ``Y0 = T[i] << 14``.

3. **Two Newton steps**, each with three truncated products:

   * ``Q = floor(Y^2 / 2^24)``
   * ``Z = floor(X * Q / 2^22)``
   * ``Y = floor(Y * (3 * 2^24 - Z) / 2^25)``

   ``Z`` stays close to 2^24, so no product is wider than 24 x 26 bits.

4. **Result.** ``Y`` has 24 fraction bits and scale ``-24 - h``, so
   ``1 / sqrt(N * 2^q)`` is close to ``Y * 2^(-24 - h)``.

Over every ``X`` from 2^22 to 2^24 - 1 the relative error of ``Y`` is below
2.46e-7 (2^-21.9), at most 1.47e-7 above the exact value, and ``Y`` never
reaches 2^24, so ``Y`` fits 24 bits. The check runs with ``python3
model/fixed.py``, and ``tests/cases/rsqrt/`` holds input and output pairs for a
unit test.

Normalizer
----------

The normalizer works on the 16-bit mantissas of a return and never reads the
column exponents. Scaling a column to a power of its own removes any factor
common to the column, so the exponents drop out exactly. It uses one more
shared operation, built on the reciprocal square root:

``ratio(A, X, q) = sqrt(A / (X * 2^q))``, computed as ``A * rsqrt(A * X, q)``.
The product ``A * X`` is exact, the rsqrt input step truncates it to 24 bits,
and ``A * Y`` is rounded to a 24-bit unsigned mantissa with the shift ``a =
max(0, bitlen(x) - 24)``, plus one when ``round(x, a)`` exceeds 2^24 - 1, where
``x = A * Y``. ``ratio(0, X, q)`` is 0.

Output units
~~~~~~~~~~~~

An output weight is a Q1.15 mantissa ``o`` (value ``o * 2^-15``). A power of
``P * 2^-16`` full scale squared is ``P * 2^14`` in units of ``o^2``.

Column step
~~~~~~~~~~~

For every column ``l``:

1. ``S_l = sum over ports of (I^2 + Q^2)`` is exact (37 bits). A column with
   ``S_l = 0`` stays zero, whatever its zero flag says.
2. ``P'_l = min(P_l, 0xFFF0)`` is the layer power of the slot's UE-layer.
3. ``(f_l, phi_l) = ratio(P'_l, S_l, -14)``, so ``f_l * 2^phi_l`` is close to
   ``sqrt(P'_l * 2^14 / S_l)``. A zero column or ``P'_l = 0`` gives ``f_l = 0``.

Port step
~~~~~~~~~

1. Every weight is scaled by its column factor and rounded half up to the
   output ulp, ``u_pl = round(w_pl * f_l, -phi_l)`` (16 bits, see `No weight
   clips`_).
2. ``Q_p = sum over l of |u_pl|^2`` is exact (35 bits). Ports with ``Q_p = 0``
   are left out.
3. The port ``p*`` with the smallest ``PA_p / Q_p`` is found by exact cross
   products (``PA_p * Q_q < PA_q * Q_p``, 51 bits), lowest port on a tie.
4. When no port is left, or ``Q_p* <= PA_p* * 2^14``, the factor is 1 and the
   output is ``o = u``.
5. Otherwise ``(s, sigma) = ratio(PA_p*, Q_p*, -14)``. Every column gets one
   factor ``h_l = f_l * s``, rounded to 24 bits with the shift ``a = max(0,
   bitlen(x) - 24)``, plus one when ``round(x, a)`` exceeds 2^24 - 1, where
   ``x = f_l * s`` (scale ``phi_l + sigma + a``), and the output is
   ``o = round(w * h_l, -scale(h_l))``. In A0 and B0 a limit of ``PA = 0`` on
   a port that has power gives ``s = 0`` and an all-zero job. In C0 a port with
   ``PA = 0`` is muted at the feed (see `Intake`_), so its ``Q_p`` is 0, step 2
   leaves it out, and ``s`` comes from the live ports.

The comparison in step 4 is exact, so a job whose ports are all within their
limits is rounded only once, and so is a job that the port step scales. Because
``Q_p`` is taken from the rounded ``u``, a port can end above its limit by the
output rounding, at most about one output ulp per weight.

No weight clips
~~~~~~~~~~~~~~~

Take a column with ``S_l > 0``. Each component of a weight is at most its
magnitude, and ``|w_pl|^2 <= S_l``, so the exact column-scaled weight has
components of at most ``sqrt(P'_l * 2^14) = 128 * sqrt(P'_l)``, which is at most
``128 * sqrt(65520) = 32763.999`` output ulps. The computed ``f_l`` exceeds the
exact factor by at most a relative 3.3e-7: 1.47e-7 from the rsqrt, 1.2e-7 from
the truncation of its input to 24 bits and 6e-8 from the rounding of ``A * Y``.
So ``|u| <= 32764 * (1 + 3.3e-7) + 0.5 < 32764.6`` and the rounding gives
``|u| <= 32764``. The port factor ``s`` is computed only when the exact ratio
is below 1, so it exceeds 1 by at most the same 3.3e-7, and the rounding of
``h_l`` adds 6e-8. So

``|o| <= 32764 * (1 + 3.3e-7)^2 * (1 + 6e-8) + 0.5 < 32764.6``,

and ``|o| <= 32764``. No output ever reaches -32768 or 32767, for any table
contents, because ``P'_l`` is limited to 0xFFF0 and ``s`` never exceeds 1 by
more than that margin. A column with all its power on one port at
``P = 0xFFF0`` reaches 32764 (case ``power_limits``).

Widths in the normalizer
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Signal
     - Width
     - Note
   * - Column power ``S_l``
     - 37 unsigned
     - exact
   * - ``f_l``, ``s`` and ``h_l`` mantissas
     - 24 unsigned
     - from ratio() and the product ``f_l * s``
   * - ``w * f_l`` or ``w * h_l``, per component
     - 40 signed
     - exact, then rounded to ``u`` or ``o``
   * - ``u`` and ``o``, per component
     - 16 signed
     - at most 32764 in magnitude
   * - Port power ``Q_p``
     - 35 unsigned
     - exact
   * - Cross products ``PA * Q``
     - 51 unsigned
     - exact

After the last return beat the normalizer needs 8 column ratios, one pass over
the 256 weights for ``u`` and ``Q_p`` (the minimum search runs along with it),
one ratio for ``s`` with 8 products for ``h_l``, and the output pass of 64
beats. Both passes use the same 16 x 24 multipliers, and ``I^2 + Q^2`` of 16-bit
values serves ``S_l`` during the return and ``Q_p`` in the first pass. With a
rsqrt of about 10 cycles this takes 344 cycles of the normalizer's own per
subband.

Configuration tables
--------------------

Every entry is 16 bits, unsigned. Every value is legal. The ranges below say
what a value does.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 24 26

   * - Entry
     - Index
     - Format
     - Range
     - Reset value
   * - ``lambda[u]``
     - 0 to 15
     - U4.12
     - 0 to 65535 (0 to 15.99976)
     - 0x0000 (no regularization)
   * - ``P[u]``
     - 16 to 31
     - ``P * 2^-16`` full scale squared
     - 0 to 0xFFF0, larger values act as 0xFFF0
     - 0x2000 (1/8, eight layers share full scale)
   * - ``PA[p]``
     - 32 to 63
     - ``PA * 2^-16`` full scale squared
     - 0 to 65535
     - 0xFFFF (a port may carry about full scale)

A lambda of 0 gives plain zero forcing, and then a zero vector or dependent
vectors give zero-norm columns and zero weights (see `Step k`_). A layer power
of 0 gives a zero column. A PA limit of 0 mutes the port in C0 (see `Intake`_).
The slice receives the lambda of each slot in the feed, and the normalizer uses
``P`` of each slot's UE-layer and ``PA`` of every port as they stood when the
job's decision was accepted. In C0 the stacker mutes ports from the same tables.

Accuracy
--------

The accuracy figure compares the model with ``V (V^H V + Lambda)^-1`` in
double precision on the same quantized vectors, for 1000 jobs with n from 1
to 8, random complex Gaussian vectors of about unit norm and lambdas drawn
log-uniform over the whole U4.12 range (one in ten is 0). The normalized
weights are compared with the double-precision result of the same two
normalization steps and tables. The error of a job is the Frobenius norm of the
difference over the norm of the reference. It is made by

``python3 model/accuracy.py``

For C0 the measurement runs again on 1000 jobs drawn in the same way (seed 2025),
each with 1 to 16 ports muted at random. The reference is the double-precision
result over the live ports, with the muted ports' elements set to zero and the
PA step taken over the live ports, and the error is taken over the live ports.
The run also checks that every muted port's output weights are exactly zero. The
patched model makes both sets of figures with

``make c0-source && python3 build/c0/src/model/accuracy.py``

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Weights
     - Worst, no port muted
     - Median, no port muted
     - Worst, 1 to 16 muted (C0)
     - Median, 1 to 16 muted (C0)
   * - Returned by the slice (mantissa and column exponent)
     - -74.9 dB
     - -81.1 dB
     - -74.1 dB
     - -81.4 dB
   * - Normalized output (Q1.15)
     - -56.8 dB
     - -70.0 dB
     - -52.5 dB
     - -70.6 dB
   * - Reference rounded to Q1.15
     - -62.9 dB
     - -71.3 dB
     - -63.0 dB
     - -72.5 dB

The median of the normalized output is within about 1 dB of the reference
rounded to the output format, which no implementation can beat. The worst jobs
have one layer with a lambda near the top of the range and the others near the
bottom. That layer's weight column is built from regularization entries of
about ``1 / lambda`` in the other columns, which share their block exponent
with the diagonal 1.0 and keep about 8 bits, so that one column has an error of
about -50 dB while the others stay near -75 dB. Outside random channels the
error grows with the condition number of ``V^H V + Lambda``. Dependent vectors
with lambda 1 (condition number about 4000) give about -20 dB, and with lambda 0
they give zero-norm columns instead (case ``dependent``). The generator prints
the worst slice error of every case against double precision, over the live
ports where the case mutes some.

The worst muted job is of the same kind, with n = 8, one lambda of 65366 beside
others down to 0, and 16 ports muted. With only 16 live ports for eight layers
the condition number of ``V^H V + Lambda`` is 76, against 34 with every port
live, and the job ends at -52.5 dB. With ports muted the medians stay within
2 dB of the rounded reference.
