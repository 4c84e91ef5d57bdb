Latency of release 1.4 (run bench_latency_1_4)
==============================================

Run bench_latency_1_4 (2026-12-25, checkout of 89f357d, its own build
folder) ran the top bench on the release 1.4 sources, with the three runs
whose latency the interface gives::

  make check-top-bench-1_4 TOP_BENCH_RUNS="workload-1 block8-1 backpressure-1"

All three runs passed, and each tone met the bench's limit of 248 cycles in
the ``workload`` and ``block8`` runs. The bench prints the latency of every
tone as plain lines, which sign-off does not record. Excerpt of the three
simulation logs (build/release_1_4/checks/top_bench/\*/sim.log):

.. code-block:: text

  run block8: 275.0 decompositions per us
  LATENCY run=block8 to=transfer tones=640 min=133 median=221 max=230 cycles
  LATENCY run=block8 to=transfer tones=640 min=121.063 median=200.550 max=208.933 ns
  LATENCY run=block8 to=valid tones=640 min=133 median=221 max=230 cycles
  FIGURE decompositions_per_us 275.0
  LATENCY run=workload to=transfer tones=701 min=141 median=217 max=220 cycles
  LATENCY run=workload to=transfer tones=701 min=128.234 median=197.520 max=199.843 ns
  LATENCY run=workload to=valid tones=701 min=141 median=217 max=220 cycles
  run backpressure: det_ready low in 2240 of 4627 cycles, 7 long stalls
  LATENCY run=backpressure to=transfer tones=701 min=139 median=368 max=675 cycles
  LATENCY run=backpressure to=transfer tones=701 min=126.214 median=334.678 max=613.539 ns
  LATENCY run=backpressure to=valid tones=701 min=138 median=368 max=675 cycles
  LATENCY run=backpressure to=valid tones=701 min=125.305 median=334.274 max=613.539 ns

The figures equal those that the interface gave for the release 1.1 RTL,
and the 133 to 230 cycles back to back that the integration notes give
from the sign-off bench of run release_1_4, which runs the same three
tests on the same sources. The slowest back-to-back tone is in the
``block8`` run, 230 cycles (208.9 ns), 18 cycles below the limit.
