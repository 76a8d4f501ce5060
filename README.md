# Buea-PFE

Buea-PFE is the stride-and-stream page prefetcher of a CXL flash-backed memory expander. It watches
every host read on the CXL.mem request path, learns sequential and strided page streams in a stream
table of 8 ways by 128 sets, and sends page prefetches to the flash back end far enough ahead to
cover the measured fill latency, never sending a page that is already being fetched. It is one flat
ASAP7 block with 20 SRAM macros, scan and memory BIST, at 850 MHz (SS, 0.63 V, 100 C), in an
L-shaped outline whose notch holds the DRAM-cache controller. A 950 MHz speed grade is planned
on the same layout.

![Routed layout of release 1.0: the L-shaped outline with the notch at the upper right, the 20 register file macros outlined and labelled by unit (S0 to S7 tag and statistics, D0 to D3 dedupe), routing muted](runs/layout.png)

**Release 1.0** is commit `1047e8c`, and it is **signed off** at 850 MHz on the specification's
outline. `make signoff` in a fresh clone of that commit, with an empty build folder, ran every
stage from synthesis to GDS, the hand-off views, the whole `signoff run --release`, the views'
read-back and the own checks in one command (run REL, 172 minutes at 8 threads a stage). It
ended in `SIGNOFF PASS` (29 checks passed; frozen, antenna, rebuilt, levels and faults not
applicable), `READBACK PASS` and every own check passing, with both goals of the sign-off limits
met and `signoff/pending` empty. Release 1.0's RTL freeze is `d4691d6`; `runs/release-1.0.rst`
is its record and `runs/signoff-final.txt` holds its sign-off output and worst paths.

**Release 1.1 is in progress and not signed off.** It adds a 950 MHz speed grade (`clk`
1.052 ns), signed off on the same layout as the 850 MHz product with its own configuration
`signoff/buea_pfe_950.toml`. The flow now closes at the grade. The RTL on main (freeze for the
grade at commit `a8ab3fc`) restructures the longest paths without moving any result to another
cycle. The issue queue, intake and stream table are proved equal to release 1.0's, and the
dedupe table is compared with it by a random-simulation miter of 100 M cycles (`make formal`).
The bench passes 15 of 15 at both periods. Run G2 took main's RTL through the whole flow (its
placement at 4 threads, so `make` at 8 threads places it anew) and sign-off of both grades gave
`SIGNOFF OPEN` with 27 checks passed and only the mutant bar open: 24 of 30 against 26, because
no check of the locked testbench tells victims apart by age (`runs/grade-950-rtl.rst`,
`runs/grade-950-layout.rst`, `runs/signoff-g2.txt`). Its own checks passed, and its hand-off
views read back within 0.1 ps of each grade's sign-off run. `make signoff` has not been run on
main.

| run G2, from the sign-off runs and own checks | 850 MHz product | 950 MHz grade |
|---|---|---|
| setup slack at SS | +124.6 ps | +0.57 ps |
| hold slack at FF, every mode | +5.22 ps | +5.22 ps |
| power in `func` at the workload, TT (estimate: abstract macro model) | 74.7 mW | 83.1 mW |
| static IR drop, `func` (sign-off) and MBIST on `VDD` (own check, estimate) | 0.95%; not run at 1.176 ns | 1.06%; 2.52% |
| cells | 85,794 after synthesis; 82,852 placed, 511 SLVT (0.6%) | the same layout |
| utilization over the core L | 52.8% | the same layout |

The table below gives release 1.0's figures (run REL), which no longer apply to main's RTL.

| target | specification | measured | run |
|---|---|---|---|
| host reads accepted per cycle | 1.0 | 1.0 | sign-off `bench`, `test=workload seed=1` |
| prefetches per cycle that no completion takes | at least 1.0 (a goal of the sign-off limits) | 1.0 | same run |
| first prefetch after a host read | at most 11 cycles | 9 cycles | `test=streams` |
| MBIST March C- on 20 macros | under 20,000 cycles | 2,566 cycles on RTL; 2,566 cycles with `BIST_RESULT` 0 on the routed netlist | `test=mbist`; sign-off `gatesim` on REL's netlist |
| MBIST result per macro over AXI4-Lite | the faulty macro only | stuck-at in macro 6 and coupling fault in macro 11 give `BIST_RESULT` 0x840; stuck-at in macro 18 gives bit 18 | `test=mbist` with `sram_fault`, RTL and routed netlist |
| outline | 2:1 box, die area at most 44,430 um2 (a goal of the sign-off limits) | 298.08 x 149.04 um, 44,425.8 um2 box, L 35,540.7 um2, core L 33,627.8 um2 | REL, sign-off `goals` |
| utilization over the core L | 53% | 52.9% over the core L (cells and taps 12,158.9 um2, macros 5,617.9 um2; sign-off's 41.8% is over the core's bounding box) | REL, `make own-checks` |
| core clock at SS, setup | 1,176 ps, slack not negative | +3.4 ps in `func` and `mbist` (extracted, after the ECO; -4.9 ps before it) | REL, sign-off `slack` |
| hold, every mode and corner | slack not negative; the block keeps 5 ps at FF for flat timing at the chip | +6.0 ps worst (FF, `shift`; +6.1 ps in `func` and `mbist`) | REL, sign-off `slack` |
| clock-pin slew at TT | at most 60 ps | 55.7 ps worst register clock pin | REL, sign-off `clocks` |
| slew and capacitance | within the Liberty limits (320 ps) | no violation in any mode at SS, TT or FF | REL, sign-off `electrical` |
| SLVT cells | at most 28% | 0.6% (533 of 83,718) | REL, `make own-checks` |
| scan chains | 12, lengths within 5% | 12 of 898 to 899 flops (0.1%); all 10,780 flops shift through with the described inversions | REL, `make own-checks` |
| power in `func` at the workload | no target | 74.6 mW at TT, of which 48.4 mW in the macros (estimate: abstract macro model) | REL, sign-off `power` |
| static IR drop | at most 3% per rail | 0.95% (6.66 mV) in `func` (sign-off); 2.27% VDD, 1.46% VSS in MBIST (own check, estimate) | REL, sign-off `ir`, `make own-checks` |
| DRC and LVS | clean | 0 router violations; DRC deck clean (no judged marker) on 90 of 450 windows (seed 0), and on nine further draws (seeds 1 to 4 of R3's GDS, which differs from the release's only in its dates, and 5 to 9 of the release's), 276 distinct windows in all; LVS by tracing metal to cell pins (no LVS deck for the kit) | REL, sign-off `routing`, `drc`, `lvs` |
| MBIST collars | at most one 2:1 mux on any SRAM input, only fanout on read data | all 20 macros pass on the final netlist | REL, `make own-checks` |
| signal layers | M1 to M7 | M2 to M7 | sign-off `routing` |
| cells | about 50,000 (estimate) | 73,138 logic cells, 87,499 in all, 10,782 registers | sign-off `size` |
| mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 on the default draw (one further mutant in each draw was proved equivalent); with the bench of `16308a5`, the same 28 and 20, seed 3 27 of 30 and 16 of 20, seed 17 25 of 30 and 20 of 20 | REL, sign-off `mutants`; the later bench and the seeds: `runs/dr17-check.rst`, `runs/mutants-seeds.rst` |
| coverage | 90% of lines and branches | 100% of lines (1,526), 99.0% of branches (517 of 522); 99.6% (520 of 522) with the bench of `9660e9d` and of `16308a5` | REL, sign-off `coverage`; `runs/mutants-seeds.rst`, `runs/dr17-check.rst` |

## Closed and open

Closed: the specification and review table, the reference model, the Murphi models of the dedupe
messages and of both pipelines (`make model`), the proof of the dedupe table's read slot
(`make formal`, in CI), the full-size RTL, the self-checking testbench
(12 runs, all passing, with the mutant and coverage bars met on the default draw), constraints for
`func`, `shift` and `mbist`, the flow from RTL to GDS on the L-shaped floorplan at the
specification's outline (placement, clock tree, hold repair in all three modes, routing, fill, a
scripted ECO whose closing report equals sign-off's timing in every mode at SS and FF), the whole
sign-off run, the hand-off views with their read-back (`make views views-check`, each mode's SDC
at its own corner within 0.2 ps of sign-off), the own checks, and release 1.0 from a clean clone.

Open for release 1.1:
- `make signoff` from a clean clone has not been run on main, and release 1.1 is not cut. The
  grade's setup margin in run G2 is +0.57 ps.
- MBIST's IR drop at the grade leaves the chip 3.0 mV, which review case DR-18 finds too small;
  MBIST in more groups is not done.
- Mutants of the changed RTL: 24 of 30 against the bar of 26 (control logic 19 of 20), listed in
  `signoff/pending`. Two survivors change only the stream ways' age classes, which only victim
  choice in a full set reads, and no check tells victims apart by age. A check bound inside the
  design is refused by sign-off, so the bar needs new stimulus in the locked testbench, or a
  model of the whole stream table in a new bench file that predicts every eviction
  (`runs/grade-950-rtl.rst`).
- The dedupe table's changes are simulated, not proved, equal to release 1.0's: the split proof
  (`make formal-dedupe`) closes six of its eight tasks, and the rows and table tasks do not
  finish (Timing equivalence proofs in the models chapter).

Open in release 1.0, and not failing any check:
- Margins are thin: setup +3.4 ps at SS, hold +6.0 ps at FF. The ten worst setup endpoints are
  in `runs/outline-149.rst`.
- The register file macro has an abstract, typical-only model, so power, IR drop, the macro
  clock arrival and the paths that touch a macro are estimates.
- Sign-off's DRC deck draws 90 of the die's 450 windows a run. Ten draws, all clean, cover 276
  distinct windows (`scripts/drc_window_union.py`, `runs/outline-149.rst`). The windows never
  drawn are those of the notch, which hold no layout, and others mostly along the die's edges.
  The routing check held nets with the trunk rule to the LEF's spacing, not to the rule's
  double spacing.
- Mutants on further draws, with the bench of commit `16308a5` (the same as with `9660e9d`):
  seed 3 meets both bars (27 of 30, 16 of 20); seed 17 catches 25 of 30, under the bar of 26,
  and 20 of 20. Its one open survivor, a scrub epoch one cycle longer, shows only in when the
  scrub clears an entry, which the specification does not bound; the others are argued
  equivalent by reading the RTL, not proved (`runs/mutants-seeds.rst`). Two default-draw
  survivors are argued equivalent, not proved: a BIST read enable stuck at 1 and the demand
  queue's tail reset value. The later bench passes on the release's synthesized and routed
  netlists (sign-off `gatesim`, 24 of 24 items).
- The review table gives the full-load limit of the dedupe filter (DR-14): with more than 64
  pages missing at once, repeats can still mark sets.
- A set whose mark finds both entries of the list of marks taken is not released by its page's
  completion and drops candidates until the mark times out, as the specification states.
- The block has no spare cells, so any functional change after release changes the base layers.
  A metal-only change would need spare cells placed and tied after global placement, in the
  next full build.
- Release 1.0's hold repair after the tree freed `test_mode` in `shift`. On main it keeps
  `test_mode` held and reads the clock gates as the ECO and sign-off do.

## Using the repository

Required tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with OpenROAD and
Yosys (`read_slang` built in), Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3,
SymbiYosys (`sby`) with Yices and the Debian package `z3` for `make formal`, and the Debian
package `rumur` for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command: the grade's design file check, the proofs, lock, design, bench, coverage and mutants through `signoff` (and lock, design and bench at 950 MHz), the flow through global placement, `signoff --early` of both grades on the placed database, and the floorplan and scan checks |
| `make model` | the two Murphi models (outside CI) |
| `make formal` | the dedupe table's read-slot proof and the timing equivalence proofs of the changed modules, with mutants whose proofs must fail |
| `make grades` | writes `design_950.json`, the grade's design file, from `design.json` and `constraints/grade_950.sdc` |
| `make report-classes` | setup endpoints at SS by slack bin and path class, and the port paths, on a placed database |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make finish` | clock tree, hold repair, routing, fill, the ECO, GDS and the layout picture |
| `make views` | the hand-off views in `build/backend/handoff/`: GDS, netlists, SPEF, Liberty per corner, abstract, standalone SDC per mode and corner, pin list, chains, BIST table |
| `make views-check` | reads every view back and times each grade's SDC against that grade's sign-off run |
| `make eco` | the timing ECO, from the routed database to the final one |
| `make own-checks` | outline, pins and chains, scan shift, four-state reset, collars, MBIST cycles, IR drop in MBIST |
| `make signoff` | every stage from a clean checkout, the views, `signoff --release` of both grades, the views' read-back and the own checks |
| `make report-endpoints` | the ten worst setup endpoints at SS with unit and logic depth |

Documents are in `doc/` (start at `doc/index.rst`), run records in `runs/`.
