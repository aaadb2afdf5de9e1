Release run rel3
================

``make -j3 THREADS=4 SIGNOFF_TOP_THREADS=8 signoff`` was run once from a clean checkout of commit 99e0235 with an
empty build folder, on 2026-12-24 from 06:16 UTC, and took 125 minutes. It laid out every level in 19 minutes,
every final DEF equal to those of run r8 (commit 504f1e9). The two partitions' whole sign-offs then ran side by
side (four threads each), the page manager's for 17 minutes and the lane's for 46, and the top's after them (eight
threads) for 60 minutes. The project's own checks ran beside them. A continuous-integration dry run shared the
machine for the first 20 minutes.

.. list-table:: Whole sign-off of each level
   :header-rows: 1

   * - level
     - verdict
     - setup, hold (ps)
     - static drop
     - mutants, all and control
   * - lane
     - SIGNOFF PASS
     - +3.8, +6.0
     - 0.30% VDD, 0.42% VSS
     - 28 of 30, 20 of 20
   * - page manager
     - SIGNOFF PASS
     - +8.6, +8.3
     - 0.13%, 0.14%
     - 27 of 30, 20 of 20
   * - top
     - SIGNOFF PASS
     - +0.8, +9.4
     - 1.16%, 0.96% at the planned bumps
     - 28 of 30, 18 of 20

The lock items read not applicable, since the clean checkout had no locked limits beside it, and each record item
compared the run's figures with ``runs/signoff.csv`` and passed. The own checks gave run r8's results: flat timing
fails on the skew window at the fast corner (271 pairs, listed as ``flat_timing``), so ``make signoff`` ends with an
error, and every other check passes, idle power at 13.9%.
