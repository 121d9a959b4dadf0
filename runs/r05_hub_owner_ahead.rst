R05: hub owner picked ahead, queues sized per agent
===================================================

Run on commit b57a55b, ``make place THREADS=4``, 8 min 40 s.

Changes since R04
-----------------

* The hub picks each channel's owner a cycle ahead into a flop, and kept
  copies of it drive the data and mask selects.
* The hub's read and write queues are sized per agent. Only the SHA lane
  needs a beat a cycle; the AES lane takes one beat in two cycles.
* The accelerator link's request queue and key-store data and the message
  interface's last-word tests are decided a cycle early.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R04
     - R05
   * - WNS, slow corner
     - -0.947 ns
     - -1.135 ns
   * - TNS
     - -2.858 ns
     - -3.031 ns
   * - failing endpoints
     - 8
     - 10
   * - worst hold, slow and fast (ideal clocks)
     - -0.448 and -0.187 ns
     - -0.492 and -0.205 ns
   * - cells placed
     - 91,961
     - 86,012
   * - cell area
     - 1,492,890 um2
     - 1,403,547 um2

Diagnosis
---------

Every failing endpoint is now in the SHA lane, and no hub, link or AES path
fails. The worst paths from ``place_paths.rpt``::

   u_hkdf.ks_next_lock  -> sha_ks_wdata[46]          -1.13
   u_hkdf.ks_next_lock  -> sha_ks_wdata[44]          -0.57
   u_hkdf.word_count[0] -> u_hkdf.mismatch           -0.32
   u_hkdf.u_sha.e[52]   -> u_hkdf.u_sha.e[58]        -0.08
   u_hkdf.u_sha.ready[1] -> u_hkdf.u_sha.dhkw[62]    -0.02

The lock flop of the SHA lane's store port selects the next write word for
all 64 bits of its data register, and the verify compare still reduces in one
cycle. The small gain in the hub was spent by the placer on these paths, so
WNS moved by 0.19 ns while 5,950 cells were saved.

Fix
---

The SHA lane's store write data and verify compare are being split with
copies of their select flops and a registered per-byte compare.
