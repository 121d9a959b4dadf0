# sse_top: SPDM secure-session engine

`sse_top` does the session cryptography of an SPDM 1.2 responder for a
root-of-trust chip: the SHA-384 transcript hash, the HMAC and HKDF key
schedule, AES-256-GCM secured messages, the accelerator link for ECDHE and
signatures, and IDE key programming. It is a flat hardened block on IHP
SG13G2 at 117.6 MHz, with six SRAM macros, taken from RTL to GDS by our own
Yosys and OpenROAD Tcl flow.

![Routed layout](runs/route.png)

Routed layout of run R19 (commit f97f4f2): the receive and transmit banks in
the west column, the context store on the north edge, the key store in the
south-east corner, and the empty notch in the north-east.

The block is **signed off**: one uninterrupted `make signoff` of a clean
export of commit f97f4f2 (run R19) read `SIGNOFF PASS` with the locked limits
in both modes (setup +0.084 ns at 8.5 ns, hold +0.048 ns, DRC, LVS, the RTL
comparison, clock slew and every other check), and every own check passes,
utilization of the L-shaped core included (52.8% against 52%, within the
floorplan check's one point). The RTL was frozen at 4878c92 and changed after
the freeze for the faults found on R12's layout, each with its reason in
doc/design_review.rst and in its commit.

## Targets and results

Figures are R19's (`make signoff` of a clean export of commit f97f4f2,
records in runs/). R16 is the previous signed-off run, the build of release
1.0.

| target | limit | R19 | R16 |
| --- | --- | --- | --- |
| SHA-384 block on an idle engine | 84 cycles | 84 cycles | 84 |
| GCM block | 36 cycles planned at 8 S-boxes | 70 cycles at NSBOX 4 | 70 |
| bench runs | all pass | 12 of 12, also on the synthesized and final netlists | same |
| RTL coverage, lines and branches | 90% | 99.0% and 98.7% | 99.0% and 98.7% |
| mutants, all modules and control logic | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | 26 of 30 and 18 of 20 |
| setup at 8.5 ns, slow corner, extracted, func | no miss | +0.084 ns (`u_hkdf.u_sha.feed_select[14]` into `g_state[7].value[57]`) | +0.047 ns |
| setup in shift (25 MHz), slow corner | no miss | +0.986 ns | +1.015 ns |
| hold, every corner and mode | no miss | +0.048 ns (fast corner, into an SRAM data pin) | +0.050 ns |
| slew, capacitance and fanout | within limits | 0 pins over | 0 pins over |
| clock-pin slew, typical corner | 150 ps | 76.9 ps | 79.7 ps |
| port register skew, func, slow corner, `clk_core` | 0.5 ns | 0.341 ns | 0.276 ns |
| router violations, DRC, LVS | none | 0, 0, 0 | 0, 0, 0 |
| antenna | none | 0 nets | 0 nets |
| static IR drop | 3% per rail | 0.081% (0.97 mV on VDD) | 0.087% |
| RTL against the final netlist (`rtl`) | every register shown equal | pass, every register paired | pass |
| power, workload at the typical corner | (none set) | 74.6 mW, 24.7 mW in the trees | 75.0 mW, 25.2 mW in the trees |
| placed cells | planned 66,513 logic cells at R01; 31,000 was the first estimate | 95,871 placed; 72,570 logic cells in synthesis | 99,449 |
| utilization over the L-shaped core | 52% | 52.8% at the finish; 50.9% after placement | 53.6% (over) |
| die (bounding box 1.4:1, north-east notch) | at most 5,305,700 um2 | 2,725.44 x 1,946.70 um, 5,305,614 um2 | same |
| layer RC, median estimated over extracted capacitance, Metal2 to Metal5 | within 8% | 0.925 (Metal4) to 0.994 (Metal5), pass | 0.929 to 0.995, pass |
| layer RC, 100 worst path delays | within 5% | worst -2.2% under the placement estimate and +2.8% under the global route estimate, pass | -2.5% and +1.4%, pass |
| stage margins against their gaps | each margin covers its gap | pass: synthesis 2.4 against 0.914, placement 0.3 against -0.138, tree 0.3 against -0.179, global route 0.1 against -0.431 ns | pass |
| every sign-off check | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |

## What is closed and what is open

Closed:

* Specification, interface, review tables (R1 to R30) and integration notes
  in doc/. The RTL was frozen at 4878c92 and changed after the freeze only
  for the faults found on R12's layout (doc/design_review.rst, R17 to R25).
* Reference model with its tests, the generated cases, and Murphi models of
  the secured-message protocol and the command pipeline (`make model`).
* Full RTL of every unit, with unit benches in tb/unit, and the top-level
  testbench, whose twelve runs pass on the RTL and the netlists.
* The flow from synthesis to GDS: floorplan, power grid, placement with scan
  stitching, registers held at their pins and tie cells shared up to the
  fanout limit, clock trees sized to their loads with no register on a trunk
  net, global routing with repair, detailed routing, a two-round ECO on the
  routed and extracted database that moves only the cells it changes and
  removes no buffers, finish, GDS and the hand-off views
  (`make views`). Every stage writes a checkpoint and runs again only when the
  content of its inputs changes.
* Stage margins in flow/margins.tcl, used as each stage's repair target and
  checked against the measured gaps.
* Hand-off views: GDS, netlist, SPEF and Liberty per corner (Liberty for both
  modes, with the scan arcs in the shift models), an abstract of the L that
  leaves the notch free, and a stand-alone SDC per mode.
* `make signoff`, which runs the sign-off command and the project's own
  checks (below), and coverage and mutants in CI.
* Sign-off: R19 read `SIGNOFF PASS` (runs/r19_signoff.rst), and every own
  check passes.
* Utilization, a target of the project's own: 52.8% of the L at the finish
  in R19, within the floorplan check's one point over 52% (R16: 53.6%). Tie
  cells shared up to 8 inputs and `sg13g2_buf_8` tree roots took 0.8 points
  (review items R28 and R29).

Open:

* Mutant survivors, with the bar met (26 of 30, 18 of 20): 21 and 24 are
  equivalent by construction; 28 and 98 change only timing that the
  interface leaves free; 31 changes a digest only past about 1.8e16 bytes in
  one context; 106 by reasoning changes no port, and the scan exposure of
  the keystream that its clear guards against is checked by nothing of ours.
  None has a catching bench run. R19 drew the same six survivors as R16,
  whose record (runs/r16_signoff.rst) gives each case.
* Metal and active density: the sign-off notes that it did not check
  density, and the flow draws no metal or active fill, only filler cells. The
  chip's fill must cover the block (doc/integration.rst).
* The accelerator request and key ports send one beat every second cycle
  since they were registered at their pins (doc/interface.rst).
* Since the ties were shared and the roots made smaller, the `clk_core`
  spread at the slow corner after the tree stage is 0.553 ns (R16 0.412),
  and the port register skew 0.341 ns (R16 0.276) against its 0.5 ns limit.
  The latest registers are the receive port's, whose leaf is fed across
  `u_rx1` (runs/r18_shared_ties.rst). Which of the two changes moved the
  spread was not tried apart.
* In the first ECO round of R18 and R19 the script found no wire left on
  the changed cells' nets to remove. The router routed them and LVS passed,
  but why the wires were already gone was not found.

## Own checks

The sign-off command does not trace scan chains, measure TopMetal2 spacing,
check the cells of the clock trees, read the abstract's outline or correlate
the flow's estimates. These scripts do, and `make signoff` runs them after it.
Each has been seen to fail, most of them on a damaged copy of their input.

| script | checks | input seen to fail it | R19 |
| --- | --- | --- | --- |
| checks/scan_shift.sh | a Verilator simulation of the netlist shifts through all 8 chains, with capture, `scan_out` low while `scan_mode` is low, and the key FIFO cleared on entry to test | a broken link, two swapped links, a clock gate's test enable tied low, the storage reset cut | pass |
| checks/four_state.sh | no control output is unknown after reset, in Icarus | copies without the reset of `rx_full` or `rx_ready` | pass |
| checks/floorplan.py | utilization, keep-outs, pin sides, macro orientation, chains through the scan output buffers, routing layers | R12's finished design, at 54.1%, and R16's at 53.6% | pass: 52.8% utilization |
| checks/topmetal2.py | no shape on TopMetal2, and the kit's TM2.bR spacing if any | a pin in a child cell, two 6 um lines 3 um apart | pass, no shape |
| checks/cell_use.py | no don't-use cell at any checkpoint, only listed clock cells in the trees | a `buf_1` and a `nand2_1` in a clock path, a don't-use clock gate | pass |
| checks/lef_notch.py | no obstruction or pin of the abstract on the notch, `SIZE` equal to the die, the L on `OVERLAP` | R12's abstract, which blocked the notch on six layers | pass |
| checks/liberty_arcs.py | `scan_in`, `scan_out` and `scan_en` arcs in each shift model | R12's functional slow model | pass |
| checks/layer_rc.tcl, .py | estimated against extracted capacitance per layer within 8%, and the 100 worst path delays within 5%, at the slow corner | a damaged path table (+20% on one endpoint) | pass |
| checks/stage_margins.py | each stage's margin in flow/margins.tcl against its gap to the sign-off slack | R12's reports with the old placement margin of 0.2 ns | pass |

The SDC sets no slew limit on clock paths, so no clock-slew script of our own
is needed. The sign-off command judges clock-pin slew.

## Release 1.1

Release 1.1 is the commit tagged `v1.1`. Its RTL, testbench, constraints,
flow, checks and sign-off configuration are those of commit f97f4f2, which
run R19 built and signed off; only documents, run records, the layout
picture, runs/signoff.csv and the open list changed after it. Against
release 1.0 the RTL, testbench and constraints are unchanged. Placement
shares tie cells, the tree roots are `sg13g2_buf_8`, and the ECO's setup
repair removes no buffers (review items R28 to R30), which brings
utilization within the project's target. It hands to chip integration the
same set as release 1.0 below, built from R19's finished database.

`make signoff THREADS=4 SIGNOFF_ARGS=--record` in a clean export of f97f4f2,
run once without a stop (R19, 2 h 37 min), read:

    SIGNOFF PASS sse: 29 passed; not applicable: lock, frozen, levels, faults, record

and `signoff run signoff/sse.toml --release --out build/signoff-release` on the
same database, after runs/signoff.csv was written, read:

    SIGNOFF PASS sse: 30 passed; not applicable: lock, frozen, levels, faults

Its `record` check found all 17 figures within 2% of the file that R19 had
just written. R18, the same build from commit 87a7cbd with its ECO stages run
again under f97f4f2's script, gave a GDS, netlist and abstract byte for byte
equal to R19's.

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
passes. At release 1.0 the project's own utilization target (53.6% against
52%) and the mutant survivors stayed open.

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
| `make ci` | the test command (14.8 min on 7 cores from a fresh clone of 87a7cbd with an empty HOME, beside a full run on the other 8): model tests, then side by side `signoff run --only lock,design,bench,mutants,coverage` with the four-state check, and the flow through placement with its checks and `signoff run --early` |
| `make` | every stage to the hand-off views in build/views |
| `make signoff` | the views, then `signoff run signoff/sse.toml` and the own checks; hours, outside CI |
| `make place`, `cts`, `global_route`, `route`, `eco`, `finish`, `gds`, `views` | the flow up to that stage |
| `make four-state` | the Icarus check alone |
| `make route-picture` | runs/route.png from the finished GDS |
| `make model` | the Murphi models and their counterexamples |

The detailed router and the ECO run on 8 threads, fixed in the Makefile,
because their results depend on the thread count. CI runs `.ci/run`, which
installs the Python packages and calls `make ci`.
