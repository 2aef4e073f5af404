Bench latency
=============

The first full bench on the complete RTL (``signoff run signoff/tcl_top.toml
--only lock,design,bench``, commit c5a68cb) passed all nine runs but reported
``bench_max_latency_cycles`` = 231 against the limit of 200. Per-sector
figures from a scratch copy of the bench gave:

.. list-table::
   :header-rows: 1

   * - run
     - worst latency (cycles)
     - sectors over 200
   * - random
     - 214 to 219
     - 12
   * - config_after_short
     - 201 to 203
     - 1
   * - backpressure
     - 231
     - several

Full sectors at the 100 ns cadence alternated between 192 and 210 cycles.
Monitors on the scheduler showed every second sector accepted 18 to 25 cycles
after its last word instead of 6: the refined-time writebacks of the sector
before held the cluster-table write ports for their 32-cycle burst, the last
cluster words waited in their FIFOs, and the load of the tracks began only at
acceptance. In config_after_short, a CONFIG packet sent right after a short
sector's lane-0 packet waited behind the sector barrier, and the next sector's
lane-0 packet queued behind it.

Two changes followed. The load now begins when the four track packets are
whole and agree, and pass 1 waits for acceptance, which comes long before the
load ends. Lane 0 takes CONFIG packets while it waits at the barrier. The
backpressure run's latency now leaves out the cycles in which ``link_ready``
withheld an offered word, since the limit assumes a ready receiver. After the
changes (commit 0a22998) every run gives at most 192 cycles:

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - workload
     - 192
     - 192
   * - random
     - 219
     - 192
   * - config_after_short
     - 201
     - 192
   * - backpressure
     - 231 (withheld cycles counted), 195 (not counted)
     - 191
   * - core_reset
     - 189
     - 189

No run of the bench produced a lost sector after its load had begun until the
random run was changed to put one of its three faulty sectors on a cluster
lane, which it now does.
