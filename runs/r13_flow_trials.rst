R13: flow trials on R12's RTL
=============================

Two trials judged the flow's changes before the next full run, both on R12's
RTL and from R12's databases or netlist. Neither was a ``make signoff``.

* A tree trial ran the clock tree stage on R12's placed database with sized
  buffers (``sg13g2_buf_4`` leaves, ``sg13g2_buf_8`` trunks).
* A flow trial ran synthesis to global route at 4 threads with the fixed
  outline, the registers held at their pins, the 20% density north of the
  buffer column, the 1.12 and 0.88 capacitance scaling of the estimates and
  repair on the global route.

Diagnosis of R12
----------------

The ECO of R12 started from -1.65 ns, against -0.675 ns at global route. The
worst endpoints on R12's routed database, read with its extracted parasitics::

   u_msg_if.read_select[0]   tx_data[43] (output)               -1.65
   u_hkdf.state_index[0]     sha_ks_wdata[60]                   -1.32
   u_hub.return_sel[1]       u_hub.read_data[0][14]             -1.04
   u_hkdf.u_sha.feed_select  u_hkdf.u_sha.g_state[4].value[51]  -0.74

The outputs left a multiplexer, not a flop. The hub's read registers sat north
of ``u_tx0`` while their multiplexers sat in the transmit channel. Routed
length against the pins' bounding box over all signal nets of R12's routed
database::

   nets 93764  over 300 um 5650  detoured (length > 2 x HPWL + 100 um) 110
   excess length 72,528 um

   length  HPWL  net
     1616   504  net47224    wire47224 (430, 312) to max_length47223 (438, 531) and wire47220 (438, 807)
     1114   248  _012575_    _228301_ (467, 837) to u_hub.read_data[0][0] (469, 1083)
     1190   332  _012573_    _228298_ (466, 803) to u_hub.read_data[0][1] (463, 1132)

Each crosses a buffer macro upright, where only the horizontal Metal5 is free,
and goes round the column's east end at x = 885 um. 15,249 cells of R12's
placement, the round engine among them, sat north of ``u_tx0`` and west of
that end. The slew misses of sign-off are these nets: ``_228156_``, an
``sg13g2_o21ai_1``, drove 0.229 pF into ``u_hub.read_data[0][38]`` at
3.41 ns. The global route stage of R12 repaired nothing, so none of this was
seen before the ECO.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - R12
     - tree trial
     - flow trial
   * - placement WNS, TNS (ns)
     - -0.139, -0.511
     - (R12's)
     - -0.871, -0.884 (2 endpoints)
   * - placement utilization
     - 50.7%
     - (R12's)
     - 50.9%
   * - tree stage WNS, hold slow / fast (ns)
     - -0.141, +0.084 / +0.043
     - -0.107, +0.066 / +0.044
     - -0.182, +0.157 / +0.046
   * - tree stage utilization
     - 53.9%
     - 52.3%
     - 52.7%
   * - ``clk_core`` tree area
     - 135,425 um2
     - 63,727 um2
     -
   * - global route WNS before, after repair (ns)
     - -0.675 (no repair)
     -
     - -1.41, -0.215 (11 endpoints)
   * - global route utilization, overflow
     - 0
     -
     - 52.9%, 0

The flow trial's worst placed endpoint is ``rx_last`` into ``rx_ready``, a
port path of R12's RTL; the next is -0.01 ns. At global route the repair
fixed 45 slew and 32 fanout misses and worked on 532 setup endpoints.

Tool lines
----------

The first two attempts at repair on the global route stopped::

   [ERROR EST-0104] inconsistent parasitics state
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (95, 73) usage=65534 limit=2800

The macro diodes and their legalization had left stale estimates; the stage
now estimates again before routing. An incremental route wrapped round the
resizer, which reroutes what it changes by itself, drove an edge's usage below
zero; the stage now legalizes inside an incremental route after each repair
step, as the stock flow does.

What was not run
----------------

The flow trial stopped at global route, so its detailed route, extraction and
sign-off were not run. R14 is the full run with these changes and the new
RTL.
