# Buea-PFE

Buea-PFE is the stride-and-stream page prefetcher of a CXL flash-backed memory expander. It watches
every host read on the CXL.mem request path, learns sequential and strided page streams in a stream
table of 8 ways by 128 sets, and sends page prefetches to the flash back end far enough ahead to
cover the measured fill latency, never sending a page that is already being fetched. It is one flat
ASAP7 block with 20 SRAM macros, scan and memory BIST, at 850 MHz (SS, 0.63 V, 100 C), in an
L-shaped outline whose notch holds the DRAM-cache controller.

![Routed layout of run R3: the L-shaped outline with the notch at the upper right, the 20 register file macros outlined and labelled by unit (S0 to S7 tag and statistics, D0 to D3 dedupe), routing muted](runs/layout.png)

The block is **signed off** on the specification's outline: a whole `signoff run
signoff/buea_pfe.toml -D build=build/r3 --record` on the final database of run R3 ends in
`SIGNOFF PASS` (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not
applicable), both goals of the sign-off limits are met, `signoff/pending` is empty, and every own
check passes (`make own-checks`). RTL freeze is at commit `d4691d6`; the RTL has not changed
since. The figures below come from run R3, on the tree of commit `514123b` (flow scripts of
commit `571692d`, bench of commit `514123b`); `runs/outline-149.rst` is its record and
`runs/signoff-final.txt` holds the sign-off run's output and its worst paths. Release 1.0 is not
cut yet (see below).

| target | specification | measured | run |
|---|---|---|---|
| host reads accepted per cycle | 1.0 | 1.0 | sign-off `bench`, `test=workload seed=1` |
| prefetches per cycle that no completion takes | at least 1.0 (a goal of the sign-off limits) | 1.0 | same run |
| first prefetch after a host read | at most 11 cycles | 9 cycles | `test=streams` |
| MBIST March C- on 20 macros | under 20,000 cycles | 2,566 cycles on RTL; 2,566 cycles with `BIST_RESULT` 0 on the routed netlist | `test=mbist`; sign-off `gatesim` on R3's netlist |
| MBIST result per macro over AXI4-Lite | the faulty macro only | stuck-at in macro 6 and coupling fault in macro 11 give `BIST_RESULT` 0x840; stuck-at in macro 18 gives bit 18 | `test=mbist` with `sram_fault`, RTL and routed netlist |
| outline | 2:1 box, die area at most 44,430 um2 (a goal of the sign-off limits) | 298.08 x 149.04 um, 44,425.8 um2 box, L 35,540.7 um2, core L 33,627.8 um2 | R3, sign-off `goals` |
| utilization over the core L | 53% | 52.9% over the core L (cells and taps 12,158.9 um2, macros 5,617.9 um2; sign-off's 41.8% is over the core's bounding box) | R3, `make own-checks` |
| core clock at SS, setup | 1,176 ps, slack not negative | +3.4 ps in `func` and `mbist` (extracted, after the ECO; -4.9 ps before it) | R3, sign-off `slack` |
| hold, every mode and corner | slack not negative; the block keeps 5 ps at FF for flat timing at the chip | +6.0 ps worst (FF, `shift`; +6.1 ps in `func` and `mbist`) | R3, sign-off `slack` |
| clock-pin slew at TT | at most 60 ps | 55.7 ps worst register clock pin | R3, sign-off `clocks` |
| slew and capacitance | within the Liberty limits (320 ps) | no violation in any mode at SS, TT or FF | R3, sign-off `electrical` |
| SLVT cells | at most 28% | 0.6% (533 of 83,718) | R3, `make own-checks` |
| scan chains | 12, lengths within 5% | 12 of 898 to 899 flops (0.1%); all 10,780 flops shift through with the described inversions | R3, `make own-checks` |
| power in `func` at the workload | no target | 74.6 mW at TT, of which 48.4 mW in the macros (estimate: abstract macro model) | R3, sign-off `power` |
| static IR drop | at most 3% per rail | 0.95% (6.66 mV) in `func` (sign-off); 2.27% VDD, 1.46% VSS in MBIST (own check, estimate) | R3, sign-off `ir`, `make own-checks` |
| DRC and LVS | clean | 0 router violations; DRC deck clean (no judged marker) on 90 of 450 windows in each of five draws (seeds 0 to 4); LVS by tracing metal to cell pins (no LVS deck for the kit) | R3, sign-off `routing`, `drc`, `lvs` |
| MBIST collars | at most one 2:1 mux on any SRAM input, only fanout on read data | all 20 macros pass on the final netlist | R3, `make own-checks` |
| signal layers | M1 to M7 | M2 to M7 | sign-off `routing` |
| cells | about 50,000 (estimate) | 73,138 logic cells, 87,499 in all, 10,782 registers | sign-off `size` |
| mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 on the default draw (one further mutant in each draw was proved equivalent); seed 3 27 of 30 and 14 of 20, seed 17 24 of 30 and 18 of 20 | sign-off `mutants` |
| coverage | 90% of lines and branches | 100% of lines (1,526), 99.0% of branches (517 of 522) | sign-off `coverage` |

## Closed and open

Closed: the specification and review table, the reference model, the Murphi models of the dedupe
messages and of both pipelines (`make model`), the full-size RTL, the self-checking testbench
(12 runs, all passing, with the mutant and coverage bars met on the default draw), constraints for
`func`, `shift` and `mbist`, the flow from RTL to GDS on the L-shaped floorplan at the
specification's outline (placement, clock tree, hold repair in all three modes, routing, fill, a
scripted ECO whose closing report equals sign-off's timing in every mode at SS and FF), the whole
sign-off run, the hand-off views with their read-back (`make views views-check`), and the own
checks.

Open, and not failing any check:
- Release 1.0 is not cut yet: `make signoff` has not been run from a clean clone with an empty
  build folder on these scripts. The figures above come from the build folder of run R3, whose
  ECO stage was finished by hand from its clock pass (see `runs/outline-149.rst`).
- Margins are thin: setup +3.4 ps at SS, hold +6.0 ps at FF. The ten worst setup endpoints are
  in `runs/outline-149.rst`.
- The register file macro has an abstract, typical-only model, so power, IR drop, the macro
  clock arrival and the paths that touch a macro are estimates.
- Sign-off's DRC deck draws 90 of the die's 450 windows a run; five draws, all clean, are recorded in
  `runs/outline-149.rst`. The routing check held nets with the trunk rule to the LEF's spacing,
  not to the rule's double spacing.
- Mutants on further draws: seed 3 meets both bars (27 of 30, 14 of 20); seed 17 catches 24 of 30,
  under the bar of 26, and 18 of 20. Of its six survivors four are argued equivalent by reading
  the RTL (not proved) and two have no check yet: a one-cycle shift of the mark list's age and a
  scrub epoch one cycle longer (`runs/mutants-seeds.rst`). Two default-draw survivors are argued
  equivalent, not proved: a BIST read enable stuck at 1 and the demand queue's tail reset value.
- The review table gives the full-load limit of the dedupe filter (DR-14): with more than 64
  pages missing at once, repeats can still mark sets.
- The flow's hold repair after the tree (`flow/hold.tcl`) still frees `test_mode` in `shift` with
  the kit's clock gate models, so its figures differ slightly from sign-off's; the ECO, which
  decides the final figures, times as sign-off does (`runs/flow-vs-signoff-timing.rst`).

## Using the repository

Required tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with OpenROAD and
Yosys (`read_slang` built in), Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3,
and the Debian package `rumur` for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, the flow through global placement, `signoff --early` on the placed database, and the floorplan and scan checks |
| `make model` | the two Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make finish` | clock tree, hold repair, routing, fill, the ECO, GDS and the layout picture |
| `make views` | the hand-off views in `build/backend/handoff/`: GDS, netlists, SPEF, Liberty per corner, abstract, standalone SDC per mode and corner, pin list, chains, BIST table |
| `make views-check` | reads every view back and times each mode's SDC against the sign-off run |
| `make eco` | the timing ECO, from the routed database to the final one |
| `make own-checks` | outline, pins and chains, scan shift, four-state reset, collars, MBIST cycles, IR drop in MBIST |
| `make signoff` | every stage from a clean checkout, the views, `signoff --release`, the views' read-back and the own checks |
| `make report-endpoints` | the ten worst setup endpoints at SS with unit and logic depth |

Documents are in `doc/` (start at `doc/index.rst`), run records in `runs/`.
