# Buea-PFE

Buea-PFE is the stride-and-stream page prefetcher of a CXL flash-backed memory expander. It watches
every host read on the CXL.mem request path, learns sequential and strided page streams in a stream
table of 8 ways by 128 sets, and sends page prefetches to the flash back end far enough ahead to
cover the measured fill latency, never sending a page that is already being fetched. It is one flat
ASAP7 block with 20 SRAM macros, scan and memory BIST, at 850 MHz (SS, 0.63 V, 100 C), in an
L-shaped outline whose notch holds the DRAM-cache controller. A 950 MHz speed grade is timed on
the same layout.

![Routed layout of run REL14: the L-shaped outline with the notch at the upper right, the 20 register file macros outlined and labelled by unit (S0 to S7 tag and statistics, D0 to D3 dedupe), the 62 spare cell groups marked in red, routing muted](runs/layout.png)

**Release 1.3** is commit `3b35d29`, **signed off** at 850 MHz and at the 950 MHz grade (`clk`
1.052 ns) on a new layout of mended RTL (run REL14, `runs/release-1.3.rst`,
`runs/signoff-rel14.txt`). The RTL of commit `90b663f` mends five faults at the ports: a request
or demand record removed from the middle of the issue queue or the demand-record queue now frees
its place at once (each queue keeps the order of arrival in an age matrix), and the feedback
window, the carry key and the stride-history difference no longer wrap round the ends of the
region or page range. The bench has a case for each, seen to fail on release 1.2's RTL
(`runs/queue-and-range-mends.rst`). The mends were laid out anew from synthesis with the flow
of release 1.2, so no ECO script or metal patch of release 1.2's database exists. Both
`signoff run --release` configurations ended in `SIGNOFF PASS` with `signoff/pending` empty, the
views' read-back in `READBACK PASS` and the own checks in `OWN CHECKS PASS`. At commit
`abbcc22`, whose MBIST cycle check compiles the bench's model without optimization, `make signoff`
on a clean clone passed every part in one invocation of 319 minutes and repeated REL14's figures
(run REL15, `runs/make-signoff-rel15.rst`).

**Release 1.2** is commit `09c3b27` (run REL13, `runs/release-1.2.rst`), **release 1.1** is
commit `a68cdd9` (run REL12, `runs/release-1.1.rst`), both signed off at both grades, and
**release 1.0** is commit `1047e8c`, signed off at 850 MHz (run REL, `runs/release-1.0.rst`).

Figures below are from run REL14 (RTL `90b663f`, flow and checks at `3b35d29`), which run REL15
at `abbcc22` repeated, except where a row names another run. Power, IR drop and the paths that
touch a macro rest on the abstract, typical-only register file model and are estimates.

| 950 MHz grade, run REL14 | figure |
|---|---|
| setup slack at SS (`func`, `mbist`) | +0.23 ps |
| hold slack at FF, every mode | +7.70 ps |
| power in `func` at the workload, TT | 83.4 mW |
| static IR drop in `func` (sign-off); in MBIST on `VDD` and `VSS` (own check) | 0.88%; 0.74% and 1.10% |
| cells; utilization over the core L | 84,138 placed, 481 SLVT (0.6%); 53.4%, the product's layout |

| target | specification | measured (850 MHz product) | run |
|---|---|---|---|
| host reads accepted per cycle | 1.0 | 1.0 | sign-off `bench`, `test=workload seed=1` |
| prefetches per cycle that no completion takes | at least 1.0 (a goal of the sign-off limits) | 1.0 | same run |
| first prefetch after a host read | at most 11 cycles | 9 cycles | `test=streams` |
| MBIST March C- on 20 macros | under 20,000 cycles | 2,566 cycles on RTL and on the routed netlist | `test=mbist`; sign-off `gatesim` (24 of 24) |
| MBIST result per macro over AXI4-Lite | the faulty macro only | stuck-at in macro 6 and coupling fault in macro 11 give `BIST_RESULT` 0x840; stuck-at in macro 18 gives bit 18 | `test=mbist` with `sram_fault`, RTL and routed netlist |
| outline | 2:1 box, die area at most 44,430 um2 (a goal of the sign-off limits) | 298.08 x 149.04 um, 44,425.8 um2 box, core L 33,627.8 um2 | sign-off `goals`, `make own-checks` |
| utilization over the core L | 53% | 53.4% (cells and taps 12,348.2 um2, spare cells and ties 111.2 um2 of them, macros 5,617.9 um2) | `make own-checks` |
| core clock at SS, setup | 1,176 ps, slack not negative | +124.2 ps in `func` and `mbist` (+0.23 ps at the grade's 1,052 ps) | sign-off `slack` |
| hold, every mode and corner | slack not negative; the block keeps 5 ps at FF for flat timing at the chip | +7.70 ps worst (FF, every mode) | sign-off `slack` |
| clock-pin slew at TT | at most 60 ps | 35.3 ps at register and macro clock pins (sign-off); 55.0 ps at every pin of the tree, clock gates included (views) | sign-off `clocks`, `make views` |
| slew and capacitance | within the Liberty limits (320 ps) | no violation in any mode at SS, TT or FF | sign-off `electrical` |
| SLVT cells | at most 28% | 0.6% (481 of 84,138) | `make own-checks` |
| scan chains | 12, lengths within 5% | 12 of 912 to 913 flops (0.1%); all 10,952 scan flops shift through | `make own-checks` |
| power in `func` at the workload | no target | 74.9 mW at TT, of which 48.4 mW in the macros | sign-off `power` |
| static IR drop | at most 3% per rail; the block keeps to 1.5% in MBIST, half the budget | 0.80% (5.57 mV) in `func`; in MBIST at the grade's clock 0.74% (4.65 mV) on `VDD`, 1.10% (6.96 mV) on `VSS` | sign-off `ir`, `make own-checks` |
| DRC and LVS | clean | 0 router violations; no judged DRC marker on the 90 windows drawn, nor in five draws covering 220 of the 366 windows over the L; LVS by tracing metal to cell pins (no LVS deck for the kit) | sign-off `routing`, `drc`, `lvs`; `runs/drc-windows-rel14.rst` |
| MBIST collars | at most one 2:1 mux on any SRAM input, only fanout on read data | all 20 macros pass on the final netlist | `make own-checks` |
| signal layers | M1 to M7 | M2 to M7 | sign-off `routing` |
| cells | about 50,000 (estimate) | 72,233 logic cells, 86,549 after synthesis, 10,954 registers; 84,138 placed, 806 of them spare cells in 62 groups | sign-off `size`, `placement` |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 at both grades (one further mutant proved equivalent); on release 1.1's RTL, seeds 3 and 17 gave 27 and 26 of 30 | sign-off `mutants`; `runs/mutants-seeds-1.1.rst` |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | sign-off `coverage` |

## Closed and open

Closed: the specification and review table, the reference model, the Murphi models of the dedupe
messages and of both pipelines (`make model`), the proofs in `make formal` (the dedupe table's
read slot, and the issue queue, intake and stream table against release 1.0, with the queue
mends applied to the release's copy), the full-size RTL,
the self-checking testbench (12 runs, all passing at both grades), constraints for `func`,
`shift` and `mbist` at each grade, the flow from RTL to GDS on the L-shaped floorplan at the
specification's outline (spare cells, placement, clock tree, hold repair in all three modes,
routing, fill, a scripted ECO whose closing report equals sign-off's timing), the register file
supply in MBIST (review case DR-18), the hand-off views with their read-back for each grade,
the own checks, releases 1.0, 1.1 and 1.2, and release 1.3 with the queue and range-end mends
and a bench case for each.

Open, and not failing any check:
- Sign-off's DRC deck draws 90 of the die's 450 windows a run. On REL14's layout five draws
  (seeds 0 to 4) ran, all with no judged marker, and reached 220 of the 366 windows over the L;
  seeds 5 to 9 were not run (`runs/drc-windows-rel14.rst`). The routing
  check held nets with the trunk rule to the LEF's spacing, not to the rule's double spacing.
- The grade's setup margin is +0.23 ps at SS, on the stream table's lookup.
- The dedupe table's changes are simulated, not proved, equal to release 1.0's: on the mended
  RTL the split proof (`make formal-dedupe`) closes five of its eight tasks, the queue task did
  not finish in 30 minutes, and the rows and table tasks, which did not finish before the
  mends, were not run (Timing equivalence proofs in the models chapter).
- No metal-only change has been made with the spare cells (the mends of release 1.3 were laid
  out anew), so their use rests on the integration notes, not on a run.
- The register file macro has an abstract, typical-only model, so power, IR drop, the macro
  clock arrival and the paths that touch a macro are estimates. The IR drop in shift was not
  analysed.
- Mutant survivors: the default draw's one survivor (an MBIST read enable stuck at 1) cannot
  show at the ports. On seeds 3 and 17, drawn on release 1.1's RTL, one survivor in the demand
  queue's head search, which the mends rewrote, was not traced to the ports, and the others are
  argued equivalent, not proved (`runs/mutants-seeds-1.1.rst`). The seeds were not drawn again
  on the mended RTL.
- The reference model works at page level without time, so the expected outcomes of the victim,
  mark and scrub cases come from the specification's rules, not from the model.
- The review table gives the full-load limit of the dedupe filter (DR-14): with more than 64
  pages missing at once, repeats can still mark sets.
- A set whose mark finds both entries of the list of marks taken is not released by its page's
  completion and drops candidates until the mark times out, as the specification states.

## Using the repository

Required tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with OpenROAD and
Yosys (`read_slang` built in), Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3,
SymbiYosys (`sby`) with Yices and the Debian package `z3` for `make formal`, and the Debian
package `rumur` for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command: the grade's design file check, the proofs, lock, design, bench, coverage and mutants through `signoff` (and lock, design and bench at 950 MHz), the flow through the placement stage, `signoff --early` of both grades on the placed database, and the floorplan, scan and spare checks |
| `make model` | the two Murphi models (outside CI) |
| `make formal` | the dedupe table's read-slot proof and the timing equivalence proofs of the changed modules, with mutants whose proofs must fail |
| `make grades` | writes `design_950.json`, the grade's design file, from `design.json` and `constraints/grade_950.sdc` |
| `make report-classes` | setup endpoints at SS by slack bin and path class, and the port paths, on a placed database |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make place` | synthesis, floorplan, power grid, scan, spare cells and placement (at 4 threads, at which the layout repeats exactly) |
| `make finish` | clock tree, hold repair, routing, fill, the ECO, GDS and the layout picture |
| `make views` | the hand-off views in `build/backend/handoff/`: GDS, netlists, SPEF, Liberty per corner, abstract, standalone SDC per mode and corner, pin list, chains, BIST table, spare cell list |
| `make views-check` | reads every view back and times each grade's SDC against that grade's sign-off run |
| `make eco` | the timing ECO, from the routed database to the final one |
| `make own-checks` | outline, pins, chains and spare cells, scan shift, four-state reset, collars, MBIST cycles (its bench build takes about 7 minutes and 6 GB, `runs/make-signoff-rel15.rst`), IR drop in MBIST |
| `make signoff` | every stage from a clean checkout, the views, `signoff --release` of both grades, the views' read-back and the own checks, one at a time (319 minutes in run REL15 on 15 cores); each part runs even when one before it fails, and the target then fails |
| `make report-endpoints` | the ten worst setup endpoints at SS with unit and logic depth |

Documents are in `doc/` (start at `doc/index.rst`), run records in `runs/`.
