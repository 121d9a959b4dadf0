R09: placement after the four-state fixes
=========================================

Run on commit 0b7e4a2, ``make place THREADS=4``, 8 min 4 s. The RTL differs
from R07 by two changes that the four-state check called for: a cast on an
enum ternary in the SHA lane that Icarus rejected, and a reset on the keep and
last entries of the transmit queue, which the port showed while ``tx_valid``
was low.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R07
     - R09
   * - WNS, slow corner
     - +0.041 ns
     - -0.053 ns
   * - TNS
     - 0
     - -0.053 ns
   * - failing endpoints
     - 0
     - 1
   * - worst hold, slow and fast (ideal clocks)
     - -0.459 and -0.191 ns
     - -0.515 and -0.214 ns
   * - cells placed
     - 89,703
     - 89,885
   * - utilization over the L
     - 50.2%
     - 50.3%

The failing endpoint is ``u_hkdf.u_sha.phase[2]`` into ``k_word[29]`` of the
round engine, at -0.05 ns. The next paths are the receive keep inputs into
the frame lengths at +0.20 ns. The change of 0.09 ns from R07 is within what
a changed netlist moves the placement. The placed target, WNS no worse than
-0.43 ns (5% of the period), holds with 0.38 ns to spare.

The layout picture in the README is this run's.
