# sse_top: SPDM secure-session engine

`sse_top` does the session cryptography of an SPDM 1.2 responder for a
root-of-trust chip: the SHA-384 transcript hash, the HMAC and HKDF key
schedule, AES-256-GCM secured messages, the accelerator link for ECDHE and
signatures, and IDE key programming. It is a flat hardened block on IHP
SG13G2 at 117.6 MHz, with six SRAM macros, taken from RTL to GDS by our own
Yosys and OpenROAD Tcl flow.

![Routed layout](runs/route.png)

Routed layout of run R12 (commit 6f41578): the receive and transmit banks in
the west column, the context store on the north edge, the key store in the
south-east corner, and the empty notch in the north-east.

The design is **not signed off**. The RTL is frozen. `make signoff` from a
clean export of commit 6f41578 (run R12) reached GDS and a whole sign-off
report in both modes, with DRC, LVS, routing, antenna and IR drop clean and
hold met. Its misses stand in signoff/pending with their figures. Run again
on R12's database with that list at commit 0800133, the sign-off reads
SIGNOFF OPEN: 26 checks pass, and slack, electrical, rtl and mutants are open. Two own checks were mended after the run and
run again on its database at 89b0419. Figures below are R12's unless the last
column says otherwise (records in runs/).

## Targets and results

| target | limit | result | run |
| --- | --- | --- | --- |
| SHA-384 block on an idle engine | 84 cycles | 84 cycles | bench workload, R12 |
| GCM block | 36 cycles planned at 8 S-boxes | 70 cycles at NSBOX 4 | bench workload, R12 |
| bench runs | all pass | 12 of 12, also on the synthesized and final netlists | R12 |
| RTL coverage, lines and branches | 90% | 98.9% and 98.0% | R12 |
| mutants over all modules | 26 of 30 | 24 of 30 (open) | R12 |
| setup at 8.5 ns, slow corner, extracted | no miss | -0.374 ns on 31 endpoints (open) | R12 |
| hold, fast corner, extracted | no miss | +0.034 ns | R12 |
| router violations, DRC, LVS | none | 0, 0, 0 | R12 |
| antenna | none | 0 nets | R12 |
| static IR drop | 3% | 0.13% | R12 |
| placed cells | about 31,000 | 97,636 (open) | R12 |
| cells in synthesis, buffers and ties aside | at most 93,000 (1.5 x the locked 62,000) | 66,513 at NSBOX 4 | R01 |
| utilization over the L-shaped core | 52% | 54.1% at the finish (open); 50.7% after placement | R12 |
| die (bounding box 1.4:1, north-east notch) | sized for 52% | 2,725.44 x 1,946.70 um, notch from (1,817.28, 1,168.02) | RTL freeze |
| every sign-off check | SIGNOFF PASS | OPEN: slack, electrical, rtl and mutants | R12 |

## What is closed and what is open

Closed:

* Specification, interface, review table (R1 to R16) and integration notes in
  doc/, with the RTL frozen and the outline stated in the plan.
* Reference model with its tests, the generated cases, and Murphi models of
  the secured-message protocol and the command pipeline (`make model`).
* Full RTL of every unit, with unit benches in tb/unit, and the top-level
  testbench, whose twelve runs pass on the RTL and the netlists.
* The flow from synthesis to GDS: floorplan, power grid, placement with scan
  stitching, clock trees, global and detailed routing, a scripted ECO stage,
  finish, GDS and the hand-off views (`make views`). Every stage writes a
  checkpoint and runs again only when the content of its inputs changes.
* `make signoff`, which runs the sign-off command and the project's own
  checks (below).
* Coverage runs in CI.

Open, each with its figure in signoff/pending:

* Setup at 8.5 ns: -0.374 ns at the slow corner on 31 endpoints, worst from
  the receive keep inputs into the frame lengths. Hold is met at every corner
  and shift timing is met.
* Electrical: 71 pins over the slew limit at the slow corner, one SRAM output
  over its 64 fF limit, and the eight scan outputs without a port buffer.
* The `rtl` check does not show 2,035 registers and 282 macro inputs equal to
  the RTL. The final netlist is proved equal to the synthesized one, and both
  pass the bench.
* Mutants: 24 of 30 over all modules, against 26.
* Size: 97,636 placed cells against the planned 31,000, and 54.1% of the L
  after routing against 52%. The clock trees are built of `sg13g2_buf_16`
  almost throughout and take half of the 97.8 mW.
* The abstract LEF blocks the notch, and the timing models carry no scan
  arcs (doc/integration.rst).

## Own checks

The sign-off command does not trace scan chains, measure TopMetal2 spacing,
check the cells of the clock trees or correlate the flow's estimates. These
scripts do, and `make signoff` runs them after it. Each has been seen to
fail, most of them on a damaged copy of their input.

| script | checks | input seen to fail it | R12 |
| --- | --- | --- | --- |
| checks/scan_shift.sh | a Verilator simulation of the netlist shifts through all 8 chains, with capture, `scan_out` low while `scan_mode` is low, and the key FIFO cleared on entry to test | a broken link, two swapped links, a clock gate's test enable tied low, the storage reset cut | pass |
| checks/four_state.sh | no control output is unknown after reset, in Icarus | copies without the reset of `rx_full` or `rx_ready` | pass |
| checks/floorplan.py | utilization, keep-outs, pin sides, macro orientation, chains, routing layers | R12's finished design, at 54.1% | fails: 54.1% utilization |
| checks/topmetal2.py | no shape on TopMetal2, and the kit's TM2.bR spacing if any | a pin in a child cell, two 6 um lines 3 um apart | pass, no shape |
| checks/cell_use.py | no don't-use cell at any checkpoint, only listed clock cells in the trees | a `buf_1` and a `nand2_1` in a clock path, a don't-use clock gate | pass |
| checks/layer_rc.tcl, .py | estimated against extracted capacitance per layer, and path delays | a truncated table, a missing layer | done, every layer within 5% |
| checks/stage_margins.py | each stage's WNS against the extracted sign-off slack | a missing report or figure | done, gaps -0.30 to +0.24 ns |

The SDC sets no slew limit on clock paths, so no clock-slew script of our own
is needed. The sign-off command judges clock-pin slew.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench; tb/unit holds unit benches |
| model/ | Python reference model, case generator, Murphi models |
| tests/cases/ | generated bench scripts (by model/gen_cases.py) |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | technology set-up and one script per stage |
| checks/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, generated power sources and open items |
| runs/ | table of runs, a record of each run that decided something, the layout pictures |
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
| `make ci` | the test command (18.7 min from a fresh clone of 0800133): model tests, `signoff run --only lock,design,bench,mutants,coverage`, the four-state check, then the flow through placement with its checks and `signoff run --early` |
| `make` | every stage to the hand-off views in build/views |
| `make signoff` | the views, then `signoff run signoff/sse.toml` and the own checks; hours, outside CI |
| `make place`, `cts`, `global_route`, `route`, `eco`, `finish`, `gds`, `views` | the flow up to that stage |
| `make four-state` | the Icarus check alone |
| `make route-picture` | runs/route.png from the finished GDS |
| `make model` | the Murphi models and their counterexamples |

The detailed router and the ECO run on 8 threads, fixed in the Makefile,
because their results depend on the thread count. CI runs `.ci/run`, which
installs the Python packages and calls `make ci`.
