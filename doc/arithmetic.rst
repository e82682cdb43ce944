Arithmetic
==========

This is the bit-exact definition of what the block computes for one frame. The reference model
implements it line by line, and the RTL must agree with it on every record. Integer division
``a / b`` below rounds toward minus infinity, ``>>`` is an arithmetic shift, and ``rne(a, s)`` is
``a / 2^s`` rounded half to even (``rne(a, 0) = a``).

Head
----

For cell features ``f[i]`` and weights ``w[c][i]`` (INT8, ``i`` = 0 to 127), output channel ``c``
(0 to 128) accumulates

``acc[c] = sum over i of w[c][i] * f[i]``

in INT32. The sum cannot overflow (at most 128 x 2^14 in magnitude).

Requantization
--------------

With the frame's scale set giving ``scale[c]`` (unsigned, 16 bits) and ``shift[c]`` (0 to 31),

``q[c] = clamp(rne(acc[c] * scale[c], shift[c]), -128, 127)``

The product needs 38 bits. Channels 0 to 64 are the heatmap logits ``q[0]`` to ``q[64]``, and
channel ``65 + k`` is coarse descriptor channel ``k`` of the cell.

Softmax
-------

The exponential is ``2^(-d/16)`` taken from a 16-entry table

``T[i] = round(32768 x 2^(-i/16))`` for ``i`` = 0 to 15

(32768, 31379, 30048, 28774, 27554, 26386, 25268, 24196, 23170, 22188, 21247, 20347, 19484,
18658, 17867, 17109). For ``d`` from 0 to 255, ``E(d) = T[d mod 16] >> (d / 16)``.

For one cell:

1. ``m`` = the largest of ``q[0]`` to ``q[64]``, the dustbin included.
2. ``e[k] = E(m - q[k])`` for ``k`` = 0 to 64.
3. ``S`` = the sum of ``e[0]`` to ``e[64]`` (at least 32768, below 2^22).
4. ``R = 2^32 / S`` (at most 131072).
5. ``s[k] = min(255, (e[k] * R) >> 24)`` for ``k`` = 0 to 63. The dustbin gets no score.

Score ``s[k]`` belongs to the pixel at column ``k mod 8`` and row ``k / 8`` of the cell, so the
pixel at ``(x, y)`` of the frame has the score ``s[8 (y mod 8) + (x mod 8)]`` of cell
``(y / 8, x / 8)``.

Selection
---------

For a frame of ``W`` x ``H`` cells (``8W`` x ``8H`` pixels) and threshold ``t``, pixel ``p`` at
``(x, y)`` is a candidate if all of these hold:

* ``s(p) > t``,
* ``4 <= x <= 8W - 5`` and ``4 <= y <= 8H - 5``,
* for every other pixel ``q`` with ``|x_q - x| <= 2`` and ``|y_q - y| <= 2``, either
  ``s(q) < s(p)``, or ``s(q) = s(p)`` and ``q`` comes after ``p`` in raster order
  (``y_q > y``, or ``y_q = y`` and ``x_q > x``).

The border pixels take part as neighbours. Band ``r`` holds the candidates with ``y / 8 = r``.
Its points are ordered by descending score, then ascending ``y``, then ascending ``x``, and the
first eight of that order are kept.

Descriptor
----------

Let ``D[r][c][k]`` be coarse descriptor channel ``k`` of cell ``(r, c)``. A point at ``(x, y)``
samples at ``u = 2x - 7`` and ``v = 2y - 7`` in sixteenths of a cell, measured from the centre
of cell ``(0, 0)``. With

``c0 = u >> 4``, ``fu = u mod 16``, ``r0 = v >> 4``, ``fv = v mod 16``,

both fractions are odd and the corners ``(r0, c0)``, ``(r0, c0 + 1)``, ``(r0 + 1, c0)`` and
``(r0 + 1, c0 + 1)`` lie inside the frame for every candidate. For each channel ``k``:

``v[k] = (16 - fu)(16 - fv) D[r0][c0][k] + fu (16 - fv) D[r0][c0+1][k]
+ (16 - fu) fv D[r0+1][c0][k] + fu fv D[r0+1][c0+1][k]``

which fits 16 bits signed. The squared norm is ``N = sum over k of v[k]^2`` (below 2^37).

Normalization
-------------

If ``N = 0`` the descriptor is all zeros. Otherwise:

1. ``e = floor(log2 N)`` and ``p = e / 2`` (0 to 18).
2. ``A = N << (34 - 2p)`` if ``2p <= 34``, else ``N >> (2p - 34)``. ``A`` lies in
   ``[2^34, 2^36)``.
3. ``a = A >> 20``, in ``[2^14, 2^16)``, is the mantissa with 14 fraction bits.
4. ``Y0 = SEED[a >> 10]`` with ``SEED[i] = round(32768 / sqrt((i + 0.5) / 16))`` for ``i`` = 16
   to 63 (a Q15 value).
5. ``t = (a * Y0 * Y0) >> 29`` and ``Y1 = (Y0 * (98304 - t)) >> 16``, one Newton step.
6. ``out[k] = clamp(rne(127 * v[k] * Y1, 15 + p), -127, 127)``.

The descriptor sent is ``out[0]`` to ``out[63]``, INT8.

Rounding of table values
------------------------

``round`` in the two table definitions rounds half away from zero, and both tables are computed
once in double precision. Their values are typed into the RTL and the model, and a test compares
the two with the formulas.
