# sse_top: SPDM secure-session engine

`sse_top` does the session cryptography of an SPDM 1.2 responder for a
root-of-trust chip: the SHA-384 transcript hash, the HMAC and HKDF key
schedule, AES-256-GCM secured messages, the accelerator link for ECDHE and
signatures, and IDE key programming. It is a flat hardened block on IHP
SG13G2 at 117.6 MHz, with six SRAM macros, taken from RTL to GDS by our own
Yosys and OpenROAD Tcl flow.

![Routed layout](runs/route.png)

Routed layout of run R16 (commit b35fc16): the receive and transmit banks in
the west column, the context store on the north edge, the key store in the
south-east corner, and the empty notch in the north-east.

The block is **signed off**: one uninterrupted `make signoff` of a clean
export of commit b35fc16 (run R16) read `SIGNOFF PASS` with the locked limits
in both modes (setup +0.047 ns at 8.5 ns, hold +0.050 ns, DRC, LVS, the RTL
comparison, clock slew and every other check). Every own check passes except
one target of the project's own: utilization of the L-shaped core is 53.6%
against 52%, listed in signoff/pending with its cause and attempts. The RTL
was frozen at 4878c92 and changed after the freeze for the faults found on
R12's layout, each with its reason in doc/design_review.rst and in its
commit.

## Targets and results

Figures are R16's (`make signoff` of a clean export of commit b35fc16,
records in runs/) unless the last column says otherwise. R15 is the previous
full run.

| target | limit | R16 | R15 |
| --- | --- | --- | --- |
| SHA-384 block on an idle engine | 84 cycles | 84 cycles | 84 |
| GCM block | 36 cycles planned at 8 S-boxes | 70 cycles at NSBOX 4 | 70 |
| bench runs | all pass | 12 of 12, also on the synthesized and final netlists | same |
| RTL coverage, lines and branches | 90% | 99.0% and 98.7% | 99.0% and 98.7% |
| mutants, all modules and control logic | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | 26 of 30 and 18 of 20 |
| setup at 8.5 ns, slow corner, extracted, func | no miss | +0.047 ns (`u_hkdf.state_index[2]` into `sha_cs_wdata[20]`) | -0.035 ns on 1 endpoint |
| setup in shift (25 MHz), slow corner | no miss | +1.015 ns | +1.157 ns |
| hold, every corner and mode | no miss | +0.050 ns (fast corner) | +0.045 ns |
| slew, capacitance and fanout | within limits | 0 pins over | 0 pins over |
| clock-pin slew, typical corner | 150 ps | 79.7 ps | 261.7 ps, 3 pins over |
| router violations, DRC, LVS | none | 0, 0, 0 | 0, 0, 0 |
| antenna | none | 0 nets | 0 nets |
| static IR drop | 3% per rail | 0.087% (1.04 mV on VSS) | 0.08% |
| RTL against the final netlist (`rtl`) | every register shown equal | pass, every register paired | pass |
| power, workload at the typical corner | (none set) | 75.0 mW, 25.2 mW in the trees | 75.1 mW, 25.2 mW in the trees (R12: 97.8 and 48.8) |
| placed cells | planned 66,513 logic cells at R01; 31,000 was the first estimate | 99,449 placed; 72,570 logic cells in synthesis | 99,487 |
| utilization over the L-shaped core | 52% | 53.6% at the finish (open); 51.5% after placement | 53.6% (open) |
| die (bounding box 1.4:1, north-east notch) | at most 5,305,700 um2 | 2,725.44 x 1,946.70 um, 5,305,614 um2 | same |
| layer RC, median extracted over estimated capacitance, Metal2 to Metal5 | within 8% | 0.934 (Metal2, global route estimate) to 1.076 (Metal4), pass | pass |
| layer RC, 100 worst path delays | within 5% | worst -2.5% under the placement estimate and +1.4% under the global route estimate, pass | -2.9% and +2.5%, pass |
| stage margins against their gaps | each margin covers its gap | pass: synthesis 2.4 against 0.951, placement 0.3 against -0.101, tree 0.3 against -0.231, global route 0.1 against -0.367 ns | pass |
| every sign-off check | SIGNOFF PASS | SIGNOFF PASS, 29 checks | FAIL: slack and clocks |

## What is closed and what is open

Closed:

* Specification, interface, review tables (R1 to R27) and integration notes
  in doc/. The RTL was frozen at 4878c92 and changed after the freeze only
  for the faults found on R12's layout (doc/design_review.rst, R17 to R25).
* Reference model with its tests, the generated cases, and Murphi models of
  the secured-message protocol and the command pipeline (`make model`).
* Full RTL of every unit, with unit benches in tb/unit, and the top-level
  testbench, whose twelve runs pass on the RTL and the netlists.
* The flow from synthesis to GDS: floorplan, power grid, placement with scan
  stitching and registers held at their pins, clock trees sized to their
  loads with no register on a trunk net, global routing with repair, detailed
  routing, a two-round ECO on the routed and extracted database that moves
  only the cells it changes, finish, GDS and the hand-off views
  (`make views`). Every stage writes a checkpoint and runs again only when the
  content of its inputs changes.
* Stage margins in flow/margins.tcl, used as each stage's repair target and
  checked against the measured gaps.
* Hand-off views: GDS, netlist, SPEF and Liberty per corner (Liberty for both
  modes, with the scan arcs in the shift models), an abstract of the L that
  leaves the notch free, and a stand-alone SDC per mode.
* `make signoff`, which runs the sign-off command and the project's own
  checks (below), and coverage and mutants in CI.
* Sign-off: R16 read `SIGNOFF PASS` (runs/r16_signoff.rst).

Open:

* Utilization, a target of the project's own: 53.6% of the L at the finish
  against 52% (signoff/pending). The design holds 12,256 scan flops
  (0.78 mm2, 17% of the L), where the plan estimated 6,000; the port
  registers added 437. Three attempts (sized clock trees, removal of
  unreachable and repeated registers, repair on the global route) brought it
  from 54.1% in R12. Placement's repair adds about 15,700 buffers for the
  kit's fanout limit of 8; the next step would be the plan's list of
  removable unit state.
* Mutant survivors, with the bar met (26 of 30, 18 of 20): 21 and 24 are
  equivalent by construction; 28 and 98 change only timing that the
  interface leaves free; 31 changes a digest only past about 1.8e16 bytes in
  one context; 106 by reasoning changes no port, and the scan exposure of
  the keystream that its clear guards against is checked by nothing of ours.
  None has a catching bench run. runs/r16_signoff.rst gives each case.
* Metal and active density: the sign-off notes that it did not check
  density, and the flow draws no metal or active fill, only filler cells. The
  chip's fill must cover the block (doc/integration.rst).
* The accelerator request and key ports send one beat every second cycle
  since they were registered at their pins (doc/interface.rst).

## Own checks

The sign-off command does not trace scan chains, measure TopMetal2 spacing,
check the cells of the clock trees, read the abstract's outline or correlate
the flow's estimates. These scripts do, and `make signoff` runs them after it.
Each has been seen to fail, most of them on a damaged copy of their input.

| script | checks | input seen to fail it | R16 |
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

Release 1.0 is the commit tagged `v1.0`. Its RTL, testbench, constraints,
flow, checks and sign-off configuration are those of commit b35fc16, which
run R16 built and signed off; only documents, run records, the layout picture,
runs/signoff.csv and the open list changed after it. It hands to chip
integration:

* the RTL and its testbench, the constraints of both modes, and the flow that
  rebuilds the block with `make`;
* the views that `make views` writes from the finished database: GDS, the
  final netlist, SPEF and Liberty per corner (Liberty for both modes), the
  abstract LEF of the L and a stand-alone SDC per mode;
* doc/integration.rst, with pins, supply straps and feed points, the notch,
  clocks, resets, test entry, the scan chains and the SRAM ties.

`make signoff THREADS=8 SIGNOFF_ARGS=--record` in a clean export of b35fc16,
run once without a stop (R16, 2 h 31 min), read:

    SIGNOFF PASS sse: 29 passed; not applicable: lock, frozen, levels, faults, record

and `signoff run signoff/sse.toml --release --out build/signoff-release` on the
same database, after runs/signoff.csv was written, read:

    SIGNOFF PASS sse: 30 passed; not applicable: lock, frozen, levels, faults

The tagged commit itself was then rebuilt the same way (R17, `make signoff`
without `--record`): `SIGNOFF PASS sse: 30 passed`, with every recorded
figure equal to R16's and the GDS, netlist and abstract byte for byte equal.

`lock` does not apply in an export, which has no copy of the locked limits
beside it; in this repository `signoff run signoff/sse.toml --only lock`
passes. The project's own utilization target (53.6% against 52%) and the
mutant survivors above stay open.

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
