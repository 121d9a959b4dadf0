# sse_top: SPDM secure-session engine

`sse_top` does the session cryptography of an SPDM 1.2 responder for a
root-of-trust chip: the SHA-384 transcript hash, the HMAC and HKDF key
schedule, AES-256-GCM secured messages, the accelerator link for ECDHE and
signatures, and IDE key programming. It is a flat hardened block on IHP
SG13G2 at 117.6 MHz, with six SRAM macros, taken from RTL to GDS by our own
Yosys and OpenROAD Tcl flow.

![Routed layout](runs/route.png)

Routed layout of run R15 (commit c92af20): the receive and transmit banks in
the west column, the context store on the north edge, the key store in the
south-east corner, and the empty notch in the north-east.

The design is **not signed off**. `make signoff` of the build files of commit
c92af20 (run R15, which release 1.0 carries unchanged) reached GDS and a whole
sign-off in both modes. DRC, LVS, routing, antenna, IR drop, the RTL
comparison, mutants and coverage pass. One setup endpoint of the SHA-384
round loop is 35 ps short and three clock pins are over their slew limit at
the typical corner, so the run read `SIGNOFF FAIL` (its open list also kept an
electrical row that nothing failed under). Each miss stands in
signoff/pending with its figure and cause. The RTL was frozen at 4878c92 and
changed after the freeze for the faults found on R12's layout, each with its
reason in doc/design_review.rst and in its commit.

## Targets and results

Figures are R15's (`make signoff` of the tree of commit c92af20, records in
runs/) unless the last column says otherwise. R14 is the previous full run.

| target | limit | R15 | R14 |
| --- | --- | --- | --- |
| SHA-384 block on an idle engine | 84 cycles | 84 cycles | 84 |
| GCM block | 36 cycles planned at 8 S-boxes | 70 cycles at NSBOX 4 | 70 |
| bench runs | all pass | 12 of 12, also on the synthesized and final netlists | same |
| RTL coverage, lines and branches | 90% | 99.0% and 98.7% | 99.0% and 98.7% |
| mutants, all modules and control logic | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | 26 of 30 and 18 of 20 |
| setup at 8.5 ns, slow corner, extracted, func | no miss | -0.035 ns on 1 endpoint, the SHA-384 round loop (open) | -0.401 ns, 1 endpoint |
| setup in shift (25 MHz), slow corner | no miss | +1.157 ns | +0.422 ns |
| hold, every corner and mode | no miss | +0.045 ns (fast corner) | +0.058 ns |
| slew, capacitance and fanout | within limits | 0 pins over | 1 SRAM address pin 1.6% over its slew limit |
| router violations, DRC, LVS | none | 0, 0, 0 | 0, 0, 0 |
| antenna | none | 0 nets | 0 nets |
| static IR drop | 3% per rail | 0.08% (0.96 mV on VDD) | 0.07% |
| RTL against the final netlist (`rtl`) | every register shown equal | pass, every register paired | pass |
| power, workload at the typical corner | (none set) | 75.1 mW, 25.2 mW in the trees | 75.8 mW, 25.6 mW in the trees (R12: 97.8 and 48.8) |
| placed cells | planned 66,513 logic cells at R01; 31,000 was the first estimate | 99,487 placed; 72,570 logic cells in synthesis | 100,009 |
| utilization over the L-shaped core | 52% | 53.6% at the finish (open); 51.5% after placement | 53.6% (open) |
| die (bounding box 1.4:1, north-east notch) | at most 5,305,700 um2 | 2,725.44 x 1,946.70 um, 5,305,614 um2 | same |
| layer RC, median estimated over extracted capacitance, Metal2 to Metal5 | within 8% | 0.935 (Metal4) to 1.001 (Metal5), pass | 0.92 to 0.97 |
| layer RC, 100 worst path delays | within 5% | worst -2.9% under the placement estimate and +2.5% under the global route estimate, pass | placement +5.0%, global route +6.2% (open) |
| stage margins against their gaps | each margin covers its gap | pass: synthesis 2.4 against 1.033, placement 0.3 against -0.019, tree 0.3 against -0.195, global route 0.1 against 0.018 ns | global route 0.1 against 0.407 (open) |
| every sign-off check | SIGNOFF PASS | FAIL: slack and clocks open; the electrical row of the run's open list was stale (every item passed) | FAIL |

## What is closed and what is open

Closed:

* Specification, interface, review tables (R1 to R25) and integration notes
  in doc/. The RTL was frozen at 4878c92 and changed after the freeze only
  for the faults found on R12's layout (doc/design_review.rst, R17 to R25).
* Reference model with its tests, the generated cases, and Murphi models of
  the secured-message protocol and the command pipeline (`make model`).
* Full RTL of every unit, with unit benches in tb/unit, and the top-level
  testbench, whose twelve runs pass on the RTL and the netlists.
* The flow from synthesis to GDS: floorplan, power grid, placement with scan
  stitching and registers held at their pins, clock trees sized to their
  loads, global routing with repair, detailed routing, a two-round ECO on the
  routed and extracted database, finish, GDS and the hand-off views
  (`make views`). Every stage writes a checkpoint and runs again only when the
  content of its inputs changes.
* Stage margins in flow/margins.tcl, used as each stage's repair target and
  checked against the measured gaps.
* Hand-off views: GDS, netlist, SPEF and Liberty per corner (Liberty for both
  modes, with the scan arcs in the shift models), an abstract of the L that
  leaves the notch free, and a stand-alone SDC per mode.
* `make signoff`, which runs the sign-off command and the project's own
  checks (below), and coverage and mutants in CI.

Open, each with its figure and cause in signoff/pending:

* Setup at 8.5 ns in the functional mode: -0.035 ns on one bit of the
  SHA-384 round loop (`u_hkdf.u_sha.e[32]` into `a[36]`), the path that
  the plan names as the block's hardest. The second ECO round repaired it on
  its estimate, and the rerouted nets came out slower once extracted. Shift
  timing and hold are met.
* Clock-pin slew: 3 of 12,256 register clock pins (the worst is
  `u_msg_if.queue_data[0][19]`) see up to 262 ps at the typical corner
  against 150 ps. R14's tree, built the same way,
  passed, so the ECO's legalization is the first suspect (not checked).
* Utilization: 53.6% of the L at the finish against 52%. The design holds
  12,256 scan flops (0.78 mm2, 17% of the L), where the plan estimated
  6,000; the port registers added 437. Three attempts (sized clock trees,
  removal of unreachable and repeated registers, repair on the global route)
  brought it from 54.1% in R12.
* Not run for release 1.0: a third ECO round, and an ECO that keeps
  unchanged cells in place while it legalizes.

## Own checks

The sign-off command does not trace scan chains, measure TopMetal2 spacing,
check the cells of the clock trees, read the abstract's outline or correlate
the flow's estimates. These scripts do, and `make signoff` runs them after it.
Each has been seen to fail, most of them on a damaged copy of their input.

| script | checks | input seen to fail it | R15 |
| --- | --- | --- | --- |
| checks/scan_shift.sh | a Verilator simulation of the netlist shifts through all 8 chains, with capture, `scan_out` low while `scan_mode` is low, and the key FIFO cleared on entry to test | a broken link, two swapped links, a clock gate's test enable tied low, the storage reset cut | pass |
| checks/four_state.sh | no control output is unknown after reset, in Icarus | copies without the reset of `rx_full` or `rx_ready` | pass |
| checks/floorplan.py | utilization, keep-outs, pin sides, macro orientation, chains through the scan output buffers, routing layers | R12's finished design, at 54.1% | fails: 53.6% utilization |
| checks/topmetal2.py | no shape on TopMetal2, and the kit's TM2.bR spacing if any | a pin in a child cell, two 6 um lines 3 um apart | pass, no shape |
| checks/cell_use.py | no don't-use cell at any checkpoint, only listed clock cells in the trees | a `buf_1` and a `nand2_1` in a clock path, a don't-use clock gate | pass |
| checks/lef_notch.py | no obstruction or pin of the abstract on the notch, `SIZE` equal to the die, the L on `OVERLAP` | R12's abstract, which blocked the notch on six layers | pass |
| checks/liberty_arcs.py | `scan_in`, `scan_out` and `scan_en` arcs in each shift model | R12's functional slow model | pass |
| checks/layer_rc.tcl, .py | estimated against extracted capacitance per layer within 8%, and the 100 worst path delays within 5%, at the slow corner | a damaged path table (+20% on one endpoint) | pass |
| checks/stage_margins.py | each stage's margin in flow/margins.tcl against its gap to the sign-off slack | R12's reports with the old placement margin of 0.2 ns | pass |

The SDC sets no slew limit on clock paths, so no clock-slew script of our own
is needed. The sign-off command judges clock-pin slew.

## Release 1.0

Release 1.0 is the commit that carries this section. Its RTL, testbench,
constraints, flow, checks and sign-off configuration are those that run R15
built (the build files of commit c92af20; only documents, run records and the
open list changed after it). It hands to chip integration:

* the RTL and its testbench, the constraints of both modes, and the flow that
  rebuilds the block with `make`;
* the views that `make views` writes from the finished database: GDS, the
  final netlist, SPEF and Liberty per corner (Liberty for both modes), the
  abstract LEF of the L and a stand-alone SDC per mode;
* doc/integration.rst, with pins, supply straps and feed points, the notch,
  clocks, resets, test entry, the scan chains and the SRAM ties.

`signoff run signoff/sse.toml --release` on R15's database read:

    SIGNOFF FAIL sse (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: lock, frozen, levels, faults

`slack` and `clocks` are the open items above. `electrical` failed only on a
row of the open list that nothing failed under, and `record` because
runs/signoff.csv still held R12's figures when it ran; R15's `make signoff`
renewed it (`--record`).

The block is **not signed off** in release 1.0. What stays open is the list
above: one setup endpoint 35 ps short in the SHA-384 round loop, three clock
pins over the slew limit at the typical corner, and utilization 1.6 points over
52%.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench; tb/unit holds unit benches |
| model/ | Python reference model, case generator, Murphi models |
| tests/cases/ | generated bench scripts (by model/gen_cases.py) |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | technology set-up, margins and one script per stage |
| checks/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, generated power sources and open items |
| runs/ | table of runs, a record of each run that decided something, the layout pictures, the sign-off figures |
| doc/ | plan, interface, review table and integration notes |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog 13, KLayout with its Python module
(`PYTHON_EXE`), the IHP SG13G2 kit (`PDK_ROOT`), Python 3.11 with
`cryptography` and `pytest`, and rumur for `make model`.

## Commands

| command | what it does |
| --- | --- |
| `make ci` | the test command (13.2 min on 7 cores from a fresh clone of b35fc16 with an empty HOME): model tests, then side by side `signoff run --only lock,design,bench,mutants,coverage` with the four-state check, and the flow through placement with its checks and `signoff run --early` |
| `make` | every stage to the hand-off views in build/views |
| `make signoff` | the views, then `signoff run signoff/sse.toml` and the own checks; hours, outside CI |
| `make place`, `cts`, `global_route`, `route`, `eco`, `finish`, `gds`, `views` | the flow up to that stage |
| `make four-state` | the Icarus check alone |
| `make route-picture` | runs/route.png from the finished GDS |
| `make model` | the Murphi models and their counterexamples |

The detailed router and the ECO run on 8 threads, fixed in the Makefile,
because their results depend on the thread count. CI runs `.ci/run`, which
installs the Python packages and calls `make ci`.
