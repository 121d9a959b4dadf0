R03: placement after registering the unit boundaries
====================================================

Run on commit 0838687 (``NSBOX`` 4), ``make place THREADS=4``, 7 min 49 s.
Placement still had no setup repair.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R02
     - R03
   * - WNS, slow corner
     - -11.418 ns
     - -6.799 ns
   * - TNS
     - -20,468 ns
     - -3,610 ns
   * - failing endpoints
     - 4,120
     - 1,735
   * - cells placed
     - 80,438
     - 91,695
   * - cell area
     - 1,216,163 um2
     - 1,487,402 um2
   * - utilization over the L
     - 49.2%
     - 49.0%

The cell area grew by a fifth, from the boundary registers, the hub's deeper
queues and the copies of select flops.

Diagnosis
---------

::

   count   worst  from                 to
     453   -6.80  u_hkdf               u_hkdf (store lock into the verify compare)
      64   -6.35  u_hkdf               SHA lane store write data
     520   -3.67  u_hkdf.u_sha         u_hkdf.u_sha (prime select into h+K+W)
     336   -3.05  u_hub                u_hub (read set-up into the channel write data)
      13   -1.39  u_pka                u_pka
      34   -1.07  u_aes                u_aes

No path crosses two units any more. The worst paths now lose most of their
time in chains of ``sg13g2_buf_1`` that the fanout repair builds on
high-fanout select and lock nets: the path from the SHA lane's store lock
spends 5.1 ns of its 14.7 ns in eleven such buffers, and the prime select of
the round engine 3.9 ns in seven. The kit's Liberty limits fanout to 8, so a
select that drives 256 flops needs three levels of buffers, and without setup
repair they stay at the smallest size.

Fix
---

* Placement gets setup repair, which resizes the fanout trees and the
  gates on the worst paths.
* The remaining wide selects in the SHA lane and the hub get flop copies per
  group of loads.
