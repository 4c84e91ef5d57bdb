Static drop in the spine
========================

We estimated the top's static drop with ``make top-ir`` on the placed top:
the router's drop analysis fed at the bump points of ``power_sources.toml``
(0.7 V), each partition drawing 45 mW and the top's cells their own power at
SS. The partitions' views carry no power, so the 45 mW is our estimate
(16 mW of macros and about 29 mW of logic), not a measured figure.

Cause
-----

The first grid kept the top's M5 straps out of the spine in front of each
column of partitions, because the partitions' signal pins leave into the spine
on M5. The spine's rows were then fed only along the M1 and M2 rails, from the
straps in the channels and strips, up to 65 um away. That was far worse than
the rails could carry:

::

  Worstcase voltage: 5.94e-01 V
  Average IR drop  : 5.93e-03 V
  Worstcase IR drop: 1.06e-01 V
  Percentage drop  : 15.08 %

The lowest pins were those of the spine's cells at (106.3, 147.2), in front of
the middle of column 0.

Fix
---

The partitions' own M5 straps (VSS and VDD 0.192 um apart, every 5.4 um)
already stand in the gaps between their signal pins. The columns now repeat
at a multiple of 10.8 um, the least common multiple of that pitch and the M5
track pitch, and the top's M5 straps take the same pitch and places. They run
through the spine between the pins of every column, and the channels come out
between 1.2 and 12 um wide.

.. list-table::
   :header-rows: 1

   * - Figure
     - M5 kept out of the spine
     - M5 aligned with the partitions
   * - worst drop on VDD
     - 106 mV (15.1%)
     - 5.3 mV (0.75%)
   * - worst drop on VSS
     - not run
     - 5.4 mV (0.77%)
   * - partitions' supply pins, VDD
     - 0.6947 V
     - 0.6947 V
   * - channels
     - 6.19 um
     - 11.23 um

With the partition's later abstract (127.008 um wide, channels of 2.59 um)
the worst drop fell to 0.55% on VDD and 0.56% on VSS, against the top's
budget of 2.0%.

Unchecked
---------

Sign-off's own drop analysis has not run on the top. It takes each
partition's power from the partition's own run, which may differ from our
45 mW, and its resistances for M8 and M9 are the kit's, where we used those
of the extraction rules.
