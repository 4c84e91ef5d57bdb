Norm variants of the model and their accuracy
=============================================

Release 1.0 downdates each running norm by ``|r|^2`` at every step and never
takes it again from the working column. On ill-conditioned tones the pivot
norm then drifts from the column, or is clamped to zero, and q gets the wrong
length. The model now takes the norm arithmetic as an option,
``decompose(h, norms=...)``, so that the candidate fixes can be measured on the
same tones and the chosen one can become the bit-exact reference of the fixed
RTL. The variants are:

* ``downdate``, release 1.0 and the default. Selection, reciprocal and r_ii
  use the downdated running norms.
* ``pivot``. The reciprocal and r_ii take the squared norm of the pivot's
  working column, saturated to 26 bits. Selection still uses the running
  norms, downdated and clamped as in 1.0.
* ``refresh``. As ``pivot``, and every downdate starts from the squared norm
  of the column's working entries before the step's update, saturated to 26
  bits. The downdate of step 2 is not made, because step 3 has a single
  column to select, so it cannot clamp.
* ``exact``. Selection, reciprocal and r_ii use the squared norm of the
  working column at every step. There is no downdate and no clamp.
* ``reference``. As ``downdate``, but every pivot norm is the exact,
  unsaturated sum of squares of the working column. It is the yardstick of the
  other variants. The model raises an error if this norm ever exceeds the 26
  bits that the reciprocal's table covers. It did not on any tone measured
  here, and the error was seen on a made-up tone of 14-bit entries at 8191.

The default is unchanged. ``python3 model/gen_vectors.py`` rewrote
``tests/cases`` with no difference under ``git diff``, and
``python3 model/accuracy.py --scale 2`` printed output identical to that of
the unchanged checkout (compared with ``cmp``).

Runs
----

The tables below come from these runs on commit b514df3 with the model
changes in the working tree. Each ran alone on one thread (BLAS and OpenMP
limited to one thread)::

    python3 model/accuracy.py --scale 2 --norms V --against reference

for V in ``downdate``, ``pivot``, ``refresh``, ``exact`` and ``reference``.
The tones are those of the interface specification, section Accuracy: 20,000
uniform tones (seed 1) and 5,912 near-dependent tones (seed 2) that fill every
bin from a condition number of 100 up to 2,000 tones. Each run took 42 s to
45 s, and the default run without ``--against`` took 21 s.

``--against`` measures the second variant on the same tones. A figure (99th
percentile or worst of one measure in one bin) passes when it is at most twice
that of the reference. The comparison fails, and the script exits with status
1, when a figure misses or a tone of the measured variant clamps a norm.

Release 1.0
-----------

.. list-table:: ``downdate`` at scale 2
   :header-rows: 1

   * - Condition number
     - Orthogonality, median
     - 99%
     - Worst
     - Residual, median
     - 99%
     - Worst
     - Diagonal error, median
     - 99%
     - Worst
   * - below 10
     - 1.33e-3
     - 5.63e-3
     - 0.0185
     - 1.14e-3
     - 1.53e-3
     - 1.81e-3
     - 7.45e-4
     - 3.17e-3
     - 8.04e-3
   * - 10 to 100
     - 4.07e-3
     - 0.159
     - 1.55
     - 1.13e-3
     - 1.53e-3
     - 1.79e-3
     - 2.27e-3
     - 0.0784
     - 0.357
   * - 100 to 1e3
     - 0.261
     - 31.0
     - 31.0
     - 1.25e-3
     - 0.0374
     - 0.293
     - 0.123
     - 1.16
     - 2.33
   * - 1e3 to 1e4
     - 18.0
     - 31.0
     - 31.0
     - 1.67e-3
     - 0.0299
     - 1.07
     - 1.00
     - 24.0
     - 40.6
   * - above 1e4
     - 11.0
     - 31.0
     - 31.0
     - 1.35e-3
     - 0.0280
     - 10.5
     - 1.00
     - 123
     - 821
   * - all uniform tones
     - 1.52e-3
     - 0.0969
     - 31.0
     - 1.14e-3
     - 1.53e-3
     - 0.0352
     - 8.56e-4
     - 0.0484
     - 4.52

This run is expected to fail, and it does. The tail of its output:

.. code-block:: text

    downdate against reference: a figure passes when it is at most twice that of reference
    condition measure              99%    limit          worst    limit
    <10       orthogonality   5.63e-03 3.94e-03  MISS 1.85e-02 6.84e-03  MISS
    <10       residual        1.53e-03 3.05e-03  PASS 1.81e-03 3.87e-03  PASS
    <10       diagonal        3.17e-03 4.09e-03  PASS 8.04e-03 8.77e-03  PASS
    10-100    orthogonality   1.59e-01 1.58e-02  MISS 1.55e+00 4.08e-02  MISS
    10-100    residual        1.53e-03 3.08e-03  PASS 1.79e-03 3.51e-03  PASS
    10-100    diagonal        7.84e-02 1.87e-02  MISS 3.57e-01 4.95e-02  MISS
    100-1e3   orthogonality   3.10e+01 1.35e-01  MISS 3.10e+01 2.07e-01  MISS
    100-1e3   residual        3.74e-02 3.25e-03  MISS 2.93e-01 3.97e-03  MISS
    100-1e3   diagonal        1.16e+00 1.24e-01  MISS 2.33e+00 2.92e-01  MISS
    1e3-1e4   orthogonality   3.10e+01 1.34e+00  MISS 3.10e+01 1.59e+00  MISS
    1e3-1e4   residual        2.99e-02 3.38e-03  MISS 1.07e+00 3.91e-03  MISS
    1e3-1e4   diagonal        2.40e+01 1.75e+00  MISS 4.06e+01 4.08e+00  MISS
    >1e4      orthogonality   3.10e+01 1.88e+00  MISS 3.10e+01 2.00e+00  MISS
    >1e4      residual        2.80e-02 3.30e-03  MISS 1.05e+01 3.65e-03  MISS
    >1e4      diagonal        1.23e+02 2.01e+01  MISS 8.21e+02 8.28e+01  MISS
    uniform   orthogonality   9.69e-02 1.25e-02  MISS 3.10e+01 2.26e-01  MISS
    uniform   residual        1.53e-03 3.06e-03  PASS 3.52e-02 3.87e-03  MISS
    uniform   diagonal        4.84e-02 1.23e-02  MISS 4.52e+00 1.22e-01  MISS

    tones with norm_clamp       downdate   reference
    uniform                           13           2
    near-dependent                  2840        2148
    comparison FAIL: 29 of 36 figures miss, 2853 tones of downdate clamp a norm

Variants that take the pivot norm from the column
-------------------------------------------------

``pivot``, ``refresh``, ``exact`` and ``reference`` print the same table to
the three digits shown, bin for bin (the rows were compared with ``cmp``,
leaving out the order column). The table below therefore stands for each of
the four. Only the clamp counts and
the count of tones whose order differs from double-precision sorted QR
differ between them.

.. list-table:: ``pivot``, ``refresh``, ``exact`` and ``reference`` at scale 2
   :header-rows: 1

   * - Condition number
     - Orthogonality, median
     - 99%
     - Worst
     - Residual, median
     - 99%
     - Worst
     - Diagonal error, median
     - 99%
     - Worst
   * - below 10
     - 1.15e-3
     - 1.97e-3
     - 3.42e-3
     - 1.14e-3
     - 1.53e-3
     - 1.94e-3
     - 7.48e-4
     - 2.05e-3
     - 4.38e-3
   * - 10 to 100
     - 1.58e-3
     - 7.88e-3
     - 0.0204
     - 1.14e-3
     - 1.54e-3
     - 1.76e-3
     - 1.27e-3
     - 9.36e-3
     - 0.0248
   * - 100 to 1e3
     - 0.0115
     - 0.0676
     - 0.104
     - 1.20e-3
     - 1.62e-3
     - 1.98e-3
     - 8.03e-3
     - 0.0621
     - 0.146
   * - 1e3 to 1e4
     - 0.175
     - 0.669
     - 0.793
     - 1.21e-3
     - 1.69e-3
     - 1.96e-3
     - 0.107
     - 0.876
     - 2.04
   * - above 1e4
     - 0.469
     - 0.939
     - 1.00
     - 1.19e-3
     - 1.65e-3
     - 1.82e-3
     - 0.647
     - 10.1
     - 41.4
   * - all uniform tones
     - 1.22e-3
     - 6.23e-3
     - 0.113
     - 1.14e-3
     - 1.53e-3
     - 1.94e-3
     - 8.22e-4
     - 6.15e-3
     - 0.0610

.. list-table:: Tones with ``norm_clamp``, and tones whose order differs from double precision
   :header-rows: 1

   * - Variant
     - Clamped, uniform (of 20,000)
     - Clamped, near-dependent (of 5,912)
     - Other order, uniform
     - Other order, near-dependent
   * - ``downdate``
     - 13
     - 2,840
     - 2
     - 2
   * - ``pivot``
     - 2
     - 2,148
     - 3
     - 1
   * - ``refresh``
     - 0
     - 2
     - 3
     - 1
   * - ``exact``
     - 0
     - 0
     - 15
     - 2
   * - ``reference``
     - 2
     - 2,148
     - 3
     - 1

.. list-table:: Comparison against twice ``reference``
   :header-rows: 1

   * - Variant
     - Figures that miss (of 36)
     - Clamped tones
     - Result (exit status)
   * - ``downdate``
     - 29
     - 2,853
     - FAIL (1)
   * - ``pivot``
     - 0
     - 2,150
     - FAIL (1)
   * - ``refresh``
     - 0
     - 2
     - FAIL (1)
   * - ``exact``
     - 0
     - 0
     - PASS (0)
   * - ``reference``
     - 0
     - 2,150
     - FAIL (1)

``pivot`` gives the same results as ``reference`` bit for bit on all 25,912
tones and on the 1,451 tones of the vector set, because no pivot column
reached 2^26 and the saturation never acted. ``refresh`` and ``exact`` differ
from ``reference`` in Q, R or the order on 4 and 15 tones only. On every
other tone they differ only in ``norm_clamp``. We counted these with a
scratch script, not kept, that calls ``decompose`` and the tracing of
``model/accuracy.py`` on the same tones.

With the pivot norm taken from the column, q almost always has the right
length. Of the tones with an orthogonality above 0.05, 5 have their largest
entry of ``Q^H Q - I`` on the diagonal, against 5,863 in release 1.0. The
worst orthogonality of each of these variants is 1.00, on one of those five
(extra tone 890, condition number 2.0e4, the first of the worst tones that
each run prints). There the last working column rounds to zero in
14-bit integers, while r_33^2 is 1.7 LSB^2 in double precision, so the
reciprocal saturates and q_3 is zero. That limit comes from the integer
working columns and not from the norms.

Clamps left in ``pivot`` and ``reference`` sit in the selection path only.
In ``reference``, 2,149 of the 2,150 clamping tones clamp in the downdate of
step 2, whose result only feeds the selection of the single remaining column,
and the pivot norm is then taken from the column anyway. These clamps cost no
accuracy, but they set ``norm_clamp``. ``refresh`` drops exactly that
downdate. The step counts come from the same scratch script.

Refresh
-------

``refresh`` misses no figure. It fails the comparison only because two
near-dependent tones clamp a norm at step 1. The lines below were printed by
the tone details of ``model/accuracy.py``, called from the scratch script,
and are shortened:

.. code-block:: text

    refresh clamp: extra tone 1787, condition 7.95e+03
      order [0, 1, 2, 3], double precision [0, 1, 2, 3], flags norm_clamp 1 rsqrt_sat 0 norm_tie 0
      step 1 clamped a norm of 6049746 after r = -964.25+2262.75j
    refresh clamp: extra tone 3757, condition 7.2e+04
      order [2, 1, 3, 0], double precision [2, 1, 3, 0], flags norm_clamp 1 rsqrt_sat 0 norm_tie 0
      step 1 clamped a norm of 9013273 after r = -2060.5+2183.5j

In both tones the column is nearly parallel to the step 1 pivot. After the
exact projection its squared norm would keep 933 LSB^2 (tone 1787) and 488
LSB^2 (tone 3757). The reciprocal of the pivot norm is high by 4.5e-5 and
2.2e-5, which adds 547 and 401 LSB^2 to ``|r|^2``, and rounding r to a quarter
LSB adds 456 and 148 LSB^2. The downdate therefore overshoots by 70 and 60
LSB^2 and clamps. The clamped column is the smallest in any case, so the order
stays that of double precision. Tone 3757 comes out bit for bit as in
``reference``, and tone 1787 differs from it only in ``norm_clamp``. The
split of the overshoot was computed with the same scratch script from the
working columns at step 1.

With this reciprocal and this rounding, any downdate of a column nearly
parallel to its pivot can clamp, so of the five variants only ``exact`` meets
the clamp criterion. ``refresh`` matches ``exact`` on every accuracy figure to
the three digits printed.

Vector sets
-----------

``python3 model/gen_vectors.py --norms V --out DIR`` writes the same 1,451
tones for every variant, because the search for clamping tones keeps the
release arithmetic. We wrote one set per variant into a scratch folder. Their
tone files match ``tests/cases``, and each folder received a copy of its
README. The tones that carry ``norm_clamp`` are 132 under ``downdate``, 39
under ``pivot`` and ``reference``, 12 under ``refresh`` (all rank-deficient or
2-bit random tones) and none under ``exact``. A bench for ``exact`` would
therefore never see the flag. These sets were not simulated against any RTL.

Not run
-------

* Output scales other than 2, and seeds other than the defaults.
* Any RTL or gate-level simulation of a variant.
* The cost in hardware of each variant, which is not assessed here.
