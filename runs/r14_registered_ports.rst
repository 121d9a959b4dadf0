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

Every other check passed, DRC, LVS, routing, antenna, IR drop and clocks
among them. The run ended ``SIGNOFF FAIL sse (not signed off): 25 passed;
failed: mutants, rtl; open: slack, electrical``.

.. list-table::
   :header-rows: 1

   * - figure
     - R12
     - R14
   * - setup, func, slow (ns)
     - -0.374, 31 endpoints
     - -0.401, 1 endpoint
   * - setup, shift, slow (ns)
     - +0.336
     - +0.422
   * - hold, worst corner and mode (ns)
     - +0.034
     - +0.058
   * - slew and capacitance misses, slow corner
     - 71 and 1 pins
     - 1 and 0 pins
   * - ports without a buffer
     - 8
     - 0
   * - power (workload, typical)
     - 97.8 mW, 48.8 mW in the clock trees
     - 75.8 mW, 25.6 mW in the clock trees
   * - static IR drop
     - 0.13%
     - 0.07%
   * - placed cells, cell area
     - 97,636, 1.647 mm2
     - 100,009, 1.624 mm2
   * - utilization of the L at the finish
     - 54.1%
     - 53.6%
   * - flops
     - 11,983
     - 12,365

Own checks
----------

The scan shift simulation, the four-state check, TopMetal2, cell use and the
abstract's notch passed. The floorplan check failed on 53.6% utilization
against 52%. The stage margins failed at global route, whose +0.006 ns
stands 0.407 ns above the -0.401 ns of sign-off, because one ECO round left
the rerouted net of ``sha_cs_wdata[22]``. The layer correlation stopped with
a Tcl error, a global variable of the layer RC script named like the check's
own array; the check was mended and run again on this database by hand.

The layer correlation, run again by hand on this database with the mended
check (slow corner, estimates and extraction both at the 1.12 scaling)::

   layer     nets    layer_rc   median     mean  placement   global   fit_pf_um
   Metal2     205  1.4773e-04    1.032    1.017      1.058    0.954  1.4302e-04
   Metal3    3319  1.9690e-04    1.042    1.025      1.055    0.996  1.9927e-04
   Metal4    1527  1.6565e-04    1.086    1.086      1.225    1.053  1.8074e-04
   Metal5    1542  1.8827e-04    1.052    1.035      1.020    1.029  1.9810e-04

   arrival placement/extracted over 100 endpoints: median 1.017, max 1.050; worst error +5.0% at u_msg_if.queue_data[1][62]$_DFFE_PP_/SCE
   arrival global_routing/extracted over 100 endpoints: median 1.038, max 1.062; worst error +6.2% at u_msg_if.queue_data[1][62]$_DFFE_PP_/SCE

Every layer's median estimated over extracted capacitance holds within 8%
(Metal4 is the closest, at 0.921). The path delays do not hold within 5%:
the worst 100 endpoints under the placement estimate are scan-enable pins,
whose buffer trees both estimates time 5 to 6% slower than the extraction.
The estimates' capacitance is low, not high, on Metal4, so the excess
probably comes from the wires' resistance, which is still the platform's
figure and was never fitted. That was not measured.
