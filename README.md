# rmt: page reverse-map tracker

`rmt` checks every DRAM write of one memory-controller group against the owner
of its page, so that a confidential VM's memory is written only under its own
encryption key ID. Four write-check ports return an allow, deny or miss verdict
within 8 cycles, at four checks per cycle. The table lives in 16
`fakeram_256x64` SRAMs, four slices of four ways, protected by a (64,56)
SEC-DED code. A reassignment engine changes a page's owner on a command from
the security processor: it blocks the page, purges and flushes it from every
sharer cluster, waits for the page's earlier writes to commit, and then writes
the new owner. It is a flat ASAP7 block at 1.125 GHz (889 ps, SS 0.63 V
100 C), signed off in the modes `func` and `shift`.

![Routed layout, run S8](runs/pictures/final_small.png)

RTL is frozen at commit 4fdcd12, with the outline of 217.188 x 144.720 um
(`doc/plan.rst`, RTL freeze). Run S8 is the run of record: one `make signoff`
from a fresh clone of commit a0f9efa with `build/` empty, pinned to 8 threads,
which ended in `SIGNOFF PASS` in both modes at SS, TT and FF once signed with
`SIGNOFF_FLAGS=--record` (its first sign-off failed only the `record` check,
whose figures were still those of run S5). The project's own scripts passed
on the same layout. `runs/signoff.csv` holds S8's figures, and
`runs/clean_runs_at_freeze.rst` records S6 to S8. Bench, coverage and
mutant figures come from the sign-off of S8.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Setup at SS, 889 ps, `func` | slack at least 0 | +8.5 ps | S8 (a0f9efa) |
| Hold, every mode and corner | slack at least 0 | +3.7 ps (FF) | S8 (a0f9efa) |
| `shift` mode, 10 ns | met | setup +7.15 ns, hold +3.7 ps | S8 (a0f9efa) |
| Port skew at port registers | within 5% of the period (44.5 ps) | 35.4 ps | S8 (a0f9efa) |
| Clock-pin slew at TT | at most 60 ps | 42.3 ps, with no register moved after routing | S8 (a0f9efa) |
| Slew and capacitance | within Liberty's limits | no pin over; worst slew 297 ps of 320 | S8 (a0f9efa) |
| Throughput without slice conflicts | 4 checks per cycle | 4.000 | S8 (a0f9efa) |
| Verdict latency, uncontended | at most 8 cycles | 6 | S8 (a0f9efa) |
| Scoreboard depth | 24 to 48 | 44 (the least for full rate) | P1 (fc36a88) |
| Standard cells | about 48,000 (estimate) | 58,484 synthesized, 68,914 placed with the tree, repair and scan | S8 (a0f9efa) |
| Outline | rectangle 1.5:1 | 217.188 x 144.720 um (1.501), frozen | S8 (a0f9efa) |
| Utilization after 1.5 um halos | 52% | 52.47% at the floorplan | S8 (a0f9efa) |
| SLVT share | at most 32% | 18.32% | S8 (a0f9efa) |
| M7 reserved for chip buses | one third of the tracks | 8 bands, no block shape inside | S8 (a0f9efa) |
| Static IR drop | at most 3% per rail | 2.04% (VSS), 1.98% (VDD) | S8 (a0f9efa) |
| Power, workload | reported | 82.7 mW at TT, 2.27 mW of it leakage | S8 (a0f9efa) |
| DRC, LVS | clean | 0 violations, LVS clean | S8 (a0f9efa) |
| Gate-level simulation | passes from random and all-ones starts | 20 of 20 runs | S8 (a0f9efa) |
| RTL against the final netlist | equal | outputs 229 of 229 proved; 9,271 of 9,275 register next states proved, the other 4 with no difference in 64 random runs of 20,000 cycles | S8 (a0f9efa) |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | S8 (a0f9efa) |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | S8 (a0f9efa) |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also uses OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, the ASAP7 platform of the flow, rumur (Debian
package) for the protocol models, and ImageMagick for `make pictures`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, the four-state reset simulation, the flow through global placement, the floorplan check and `signoff run --early` on the placed database (about 20 minutes) |
| `make bench` | the testbench's eleven runs of `design.json`, for development |
| `make mutants` | the mutant check through `signoff` |
| `make model` | the two Murphi models and their fault variants (outside CI, about 9 minutes) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow stages; each is redone when the content of its inputs changes (`eco` is the split and threshold-voltage repair after routing) |
| `make signoff` | the flow to GDS, the complete `signoff` run and the project's own scripts (about two hours on 8 cores); `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make own-checks`, `make own-faults` | the project's own scripts, and each of them failing on a planted fault |
| `make views` | the hand-off views of the final database in `build/views/`: GDS, LEF abstract, Liberty at SS, TT and FF for `func`, netlists with and without supplies, SPEF and the SDC of each mode; `make signoff` runs it first, and the sign-off compares the committed `views/` with it |
| `make pictures` | copies the flow's placement and layout pictures into `runs/pictures`, with small copies (ImageMagick) |

`build/` holds every result and is never committed.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets.
- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: notes for the chip's integrators: hand-off views, outline, pins, M7 bands, supplies, budgets and the rules at the ports.
- `views/`: the block's abstract and timing models, generated by `make views`.
- `tests/cases/`: the directed reset cases that the testbench reads. No test input is taken from elsewhere, so there is no `tests/fixtures/`.
- `runs/runs.rst`: the table of runs, with a record of each.

## Open items

- The `rtl` check proves every output and 9,271 of 9,275 register next
  states (run S8, commit a0f9efa). The four left are bits 1 to 4 of `u_regs.increment` for the
  unexpected-acknowledgement counter, the population count of 24 events.
  Synthesis builds that count as an adder tree of another shape than the RTL's
  sum of six nibble counts, and the check's SAT step reaches its conflict limit
  before it can match them. They rest on 64 random runs of 20,000 cycles, which
  found no difference. This is not a full proof.
- The DRC deck ran on 66 of the die's 330 windows, as `signoff` draws them
  (run S8).
- The limits name a planned size of 96,000 cells, twice the specification's
  estimate of about 48,000; it stands in `signoff/pending`. The design has
  58,484 cells after synthesis (run S8), over the estimate, with its full function
  (`doc/plan.rst`, Size by unit).
- Mutants 13, 25 and 99 survive the bench in run S8, for the reasons in
  `runs/bench.rst`.
- `make model` fails on one fault run, `queued-fill-not-joined`, which stops
  on another ownership assertion than the one it expects (run Q1, commit
  64cb867, `runs/model.rst`).
- The router's incremental pass can stop with DRT-1231 on a pin of a net that
  the split stage did not touch (runs S4 and S6). The fault lies in the
  router, so `flow/split.sh` runs the stage again with that net routed again.
- Clock skew that the tree does not intend remains: sign-off reads 93.7 ps at
  SS in run S8 (109 ps over all registers on the flow's own extraction), most
  of it in the quad band's gated leaves and the event
  counters (`doc/plan.rst`, Clock tree). A step that cut late upper nets in two
  lowered it by 4 ps but cost 20 ps of setup on run S6's placement, and was
  left out. Port skew is 35.4 ps of the 44.5 ps allowed in S8 (S7: 25.0 ps),
  since moving late port registers a whole tree level up overshoots.
- The swap stage's own report after its last swap read -927.6 ps in run S8,
  which a fresh read of the same database and parasitics does not repeat
  (+6.3 ps, and +8.5 ps at sign-off). The cause in that tool session is not
  explained.
- The own scripts stand in only where `signoff` measures nothing: the scan
  shift simulation, the four-state reset simulation, utilization after halos,
  the SLVT share and the M7 bands. Flat timing across a hierarchy does not
  apply to this flat block, and the SDCs set no clock-path slew limit, so no
  clock-slew script applies.
- The flow's SPEF, and the views' SPEF written from it, lose the parasitics of
  the cloned clock-gate nets when read back (STA-1650 and STA-1648 on names
  such as `clonenet_1_g_slice[0].u_slice/clk_e2`, 60 warnings a corner in run
  S8). The clone's net name puts a prefix before a hierarchical path, so its
  first path element names no instance and the reader cannot find the net.
  Not yet fixed; sign-off extracts every net itself.
- The views are not yet complete: one SPEF serves all corners, since the
  platform's extraction rules hold one RC corner, the Liberty files carry no
  leakage, and `make signoff` does not yet run `make views` or prove the
  committed views equal the built ones. There is no release yet.
