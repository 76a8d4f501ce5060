# Buea-PFE

Buea-PFE is the stride-and-stream page prefetcher of a CXL flash-backed memory expander. It watches
every host read on the CXL.mem request path, learns sequential and strided page streams in a stream
table of 8 ways by 128 sets, and sends page prefetches to the flash back end far enough ahead to
cover the measured fill latency, never sending a page that is already being fetched. It is one flat
ASAP7 block with 20 SRAM macros, scan and memory BIST, at 850 MHz (SS, 0.63 V, 100 C), in an
L-shaped outline whose notch holds the DRAM-cache controller.

![Routed layout: signal layers M2 to M7, one colour each, in the L-shaped outline with the notch at the upper right](runs/layout.png)

The block is **signed off**: a whole `signoff run signoff/buea_pfe.toml` on the routed database
of run R2 ends in `SIGNOFF PASS` (28 checks passed; frozen, antenna, rebuilt, levels, faults and
record not applicable), and `signoff/pending` is empty. RTL freeze is at commit `d4691d6`; the RTL
has not changed since. The layout figures come from run R2, made with the flow scripts of commit
`bb383e4` (`make place`, `make finish`); the other figures from the bench and the sign-off of the
same commit. Run names are those of `runs/index.rst`; `runs/signoff-final.txt` holds the sign-off
run's output and its worst paths.

| target | specification | measured | run |
|---|---|---|---|
| host reads accepted per cycle | 1.0 | 1.0 | sign-off `bench`, `test=workload seed=1` |
| prefetches per cycle that no completion takes | 1.0 | 1.0 | same run |
| first prefetch after a host read | at most 11 cycles | 9 cycles | `test=streams` |
| MBIST March C- on 20 macros | under 20,000 cycles | 2,566 cycles | `test=mbist` |
| MBIST result per macro over AXI4-Lite | the faulty macro only | stuck-at in macro 6 and coupling fault in macro 11 give `BIST_RESULT` 0x840; stuck-at in macro 18 gives bit 18 | `test=mbist` with `sram_fault` |
| core clock at SS, setup | 1,176 ps, slack not negative | +3.0 ps in `func` and `mbist` (extracted, after the ECO; -6.9 ps before it) | R2, sign-off `slack` |
| hold, every mode and corner | slack not negative | +5.3 ps worst (FF, all three modes) | R2, sign-off `slack` |
| clock-pin slew at TT | at most 60 ps | 48.9 ps worst register clock pin (sign-off); every clock pin under 57 ps after the ECO | R2, sign-off `clocks`, ECO log |
| utilization over the L | 53% | 51.4% over the core L (cells and taps 12,188.6 um2, macros 5,617.9 um2; sign-off's 40.7% is over the core's bounding box) | R2, `make check-placed` |
| SLVT cells | at most 28% | 0.7% (554 of 83,988) | R2, `make check-placed` |
| scan chains | 12, lengths within 5% | 12 of 898 to 899 flops (0.1%); all 10,780 flops shift through with the described inversions | R2, `make own-checks` |
| power in `func` at the workload | no target | 74.6 mW at TT, of which 48.4 mW in the macros (estimate: abstract macro model) | R2, sign-off `power` |
| static IR drop | at most 3% per rail | 1.0% (6.97 mV) in `func` (sign-off); 1.58% VDD, 1.54% VSS in MBIST (own check, estimate) | R2, sign-off `ir`, `make own-checks` |
| DRC and LVS | clean | 0 router violations; DRC deck clean on the 100 of 496 windows that sign-off drew; LVS by tracing metal to cell pins (no LVS deck for the kit) | R2, sign-off `routing`, `drc`, `lvs` |
| MBIST collars | at most one 2:1 mux on any SRAM input, only fanout on read data | all 20 macros pass on the final netlist | R2, `make own-checks` |
| signal layers | M1 to M7 | M2 to M7 | sign-off `routing` |
| cells | about 50,000 (estimate) | 73,138 logic cells, 87,499 in all, 10,782 registers | sign-off `size` |
| mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 (one further mutant in each draw was proved equivalent) | sign-off `mutants` on the bench of commit `3531bce` |
| coverage | 90% of lines and branches | 99.9% of lines, 98.5% of branches | sign-off `coverage` |

## Closed and open

Closed: the specification and review table, the reference model, the Murphi models of the dedupe
messages and of both pipelines (`make model`), the full-size RTL, the self-checking testbench
(12 runs, all passing, with the mutant and coverage bars met), constraints for `func`, `shift` and
`mbist`, the flow from RTL to GDS on the L-shaped floorplan (placement, clock tree, hold repair in
all three modes, routing, fill, a scripted ECO), the whole sign-off run, and the own checks.

Open, and not failing any check:
- Margins are thin: setup +3.0 ps at SS and hold +5.3 ps at FF. Before the ECO the flow's hold
  figures per mode differed from sign-off's (the flow read +1.0 ps in `func`, sign-off +12.7 ps
  there and +0.1 ps in `shift`); after it both read +5.3 ps.
- Utilization is 51.4% against 53%: the outline allowed 15% for repair, tree and hold buffers,
  and the flow used about 5%. The outline was fixed at RTL freeze and may only shrink.
- The register file macro has an abstract, typical-only model, so power, IR drop and the paths
  that touch a macro are estimates.
- Sign-off's DRC deck ran on 100 of the die's 496 windows, and the routing check held nets with
  the trunk rule to the LEF's spacing, not to the rule's double spacing.
- Three mutants survive that change nothing seen at the ports or registers in any run so far
  (found by reading the RTL, not proved): a BIST read enable stuck at 1, whose extra reads no
  compare uses; the demand queue's tail reset value, which lines up two cycles after reset,
  before the dedupe table accepts anything; and a mark-list page written without its valid bit.
  The review table gives the full-load limit of the dedupe filter (DR-14).
- The whole sign-off run judged the bench of commit `bb383e4`. The bench then gained six
  directed checks for surviving mutants (commit `3531bce`), and sign-off's design, bench,
  coverage and mutants checks were run again on it, all passing.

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
| `make views` | the hand-off views: LEF abstract, Liberty per corner, netlist, SPEF, SDC per mode |
| `make eco` | the timing ECO, from the routed database to the final one |
| `make own-checks` | outline, pins and chains, scan shift, four-state reset, collars, MBIST cycles, IR drop in MBIST |
| `make signoff` | every stage from a clean checkout, then `signoff` and the own checks |

Documents are in `doc/` (start at `doc/index.rst`), run records in `runs/`.
