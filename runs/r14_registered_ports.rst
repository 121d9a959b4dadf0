R14: registered ports, sized trees and repair on the global route
=================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean export of commit
c629c4c, with an empty build folder. Three files were replaced in the export
while it ran, each before the stage that reads it, and each is in a later
commit: flow/route.tcl of 219e343 (repair on the global route without an
outer incremental route), checks/floorplan.py of 57f3e09 (chains through
the scan output buffers) and flow/eco.tcl of 640faa8. The run is therefore
not a build of one commit, and R15 is the run that is.

Against R12 the ports are registered at their pins, the hub's unused logic is
gone, synthesis keeps registers apart, the clock trees are sized, the area
north of the buffer column is held to 20%, every SRAM read register and port
register is placed at its pin, the estimates carry the slow and fast
capacitance scaling, and the global route stage repairs.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - R12 WNS (ns)
     - R14 WNS (ns)
     - R14 TNS (ns)
     - R14 hold slow / fast (ns)
     - R14 utilization
   * - synthesis (no wires)
     -
     - +1.221
     - 0
     -
     -
   * - placement
     - -0.139
     - -0.695
     - -0.739
     - -0.522 / -0.223
     - 51.5%
   * - clock tree
     - -0.141
     - -0.432
     - -0.902
     - +0.113 / +0.045
     - 53.3%
   * - global route, before and after repair
     - -0.675 (no repair)
     - -3.62, +0.006
     - -124.8, 0
     - +0.152 / +0.050
     - 53.6%
   * - detailed route, extracted
     - -1.65
     - -0.75
     - -6.54
     - +0.02
     -
   * - ECO, resizer's figure
     - -0.332
     - +0.055
     - 0
     - +0.030
     -
   * - finish, extracted at 1.12 and 0.88
     - -0.397 (nominal)
     - -0.511
     - -0.798
     - +0.141 / +0.031
     - 53.6%

Placement's two failing endpoints ran from ``tx_valid`` into the transmit
output register; the tree and the global route stage repaired them. The
global route stage found 48 slew, 32 fanout and 3 capacitance misses and 624
failing setup endpoints on the routed estimate, and fixed all of them with 88
buffers, 65 more, 170 resized cells and 127 hold buffers. Detailed routing
ended with no violation and 33 antenna nets.

The routed and extracted design started the ECO at -0.75 ns on 58
endpoints, against -1.65 ns on 726 in R12. The worst were select nets of
wide multiplexers::

   u_hkdf.state_index[1]      sha_cs_wdata[22]                   -0.75
   u_hkdf.state_index[1]      sha_cs_wdata[9]                    -0.44
   tx_valid                   u_msg_if.tx_data[15]               -0.37
   u_hkdf.u_sha.feed_select[5] u_hkdf.u_sha.g_state[1].value[53] -0.34

The ECO changed 84 cells and routed 80 nets again, with no router violation
and no antenna net left.

ECO failure and fix
-------------------

The first ECO stopped in setup repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout48391/X' and net 'net48391' at grid (1609200, 1206000): found route to 1 pins, expected 5

The repair ran inside an incremental route opened by the script, while the
resizer keeps its own. The ECO now takes the global route as the estimate's
source, reads the extracted parasitics over it, so every net that the repair
leaves alone keeps them, and lets the resizer reroute what it changes. Rerun
on the same routed database it repaired 58 setup and 5 hold endpoints.

The ECO repaired to +0.055 ns on its estimate, but the rerouted net of
``sha_cs_wdata[22]`` came out 0.5 ns slower once extracted. The flow now runs
the ECO in two rounds, the second on the first one's routed and extracted
result (R15).

Sign-off
--------

::

   OPEN  slack        setup/func/slow_1p08V_125C: -0.40141 ns, u_hkdf.state_index[1]$_DFF_PN0_/Q to sha_cs_wdata[22]$_DFFE_PN0P_/D; 1 of 25461 endpoints miss
   OPEN  electrical   slew/func/slow_1p08V_125C: 1 pins over; worst u_hub.u_rx0.u_macro/A_ADDR[0] 0.605 ns (at most 0.5952)
   PASS  clocks       22 of 22 items passed
   FAIL  rtl          7 of 8 items passed (nothing fails under the pending row sse:rtl)
   FAIL  mutants      2 of 3 items passed (nothing fails under the pending row sse:mutants)

The ``rtl`` check now pairs every register (38,968 compare points, one of
them, ``u_pka.ks_skid_addr[3]``, on 20,000 random cycles). Mutants catch 26
of 30 over all modules and 18 of 20 in control logic. Both failed only
because the open list of the export still named them. The 71 slew misses of
R12 are down to one SRAM address pin, 1.6% over its own limit, and the SRAM
output and the scan outputs pass.
