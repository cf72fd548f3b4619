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

![Routed layout, run S1](runs/pictures/final_small.png)

The design is not signed off: the first complete sign-off run (S1) ended in
`SIGNOFF FAIL`, and every miss stands in `signoff/pending`. RTL freeze is not
declared yet. Figures come from run S1 (RTL of commit affd8b6, stages of
commit 318f4eb), from run C1 (the same with the global-route margins of
318f4eb), and from bench runs B1, M2 and V1 (commits 5598eea and b8c3790); the
runs table in `runs/runs.rst` gives each.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 889 ps, `func` | slack at least 0 | -36.5 ps on 129 endpoints; -9.9 ps on 15 with new margins | S1, C1 |
| Hold, every mode and corner | slack at least 0 | +1.0 ps | S1 |
| `shift` mode, 10 ns | met | setup +7.1 ns, hold +1.0 ps | S1 |
| Port skew at port registers | within 5% of the period (44.5 ps) | 49.2 ps | S1 |
| Clock-pin slew at TT | at most 60 ps | 72.6 ps on 8 pins | S1 |
| Throughput without slice conflicts | 4 checks per cycle | 4.000 | B1 |
| Verdict latency, uncontended | at most 8 cycles | 6 | B1 |
| Scoreboard depth | 24 to 48 | 44 (the least for full rate) | P1 |
| Standard cells | about 48,000 (estimate) | 60,270 synthesized, 69,779 placed with the tree, repair and scan | P1, S1 |
| Outline | rectangle 1.5:1 | 218.2 x 145.5 um (1.499) | S1 |
| Utilization after 1.5 um halos | 52% | 51.91% at the floorplan | S1 |
| SLVT share | at most 32% | 17.5% | S1 |
| M7 reserved for chip buses | one third of the tracks | 1,136 of 3,409 tracks in 8 bands, no block shape inside | S1 |
| Static IR drop | at most 3% per rail | 1.94% | S1 |
| DRC, LVS | clean | 0 violations, LVS clean | S1 |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | V1 |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | M2 |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also uses OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, the ASAP7 platform of the flow, and rumur (Debian
package) for the protocol models.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, the four-state reset simulation, the flow through global placement, the floorplan check and `signoff run --early` on the placed database (about 20 minutes) |
| `make bench` | the testbench's ten runs, for development |
| `make mutants` | the mutant check through `signoff` |
| `make model` | the two Murphi models and their fault variants (outside CI, about 9 minutes) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages; each is redone when the content of its inputs changes |
| `make signoff` | the flow to GDS, the complete `signoff` run and the project's own scripts (about 90 minutes on 8 cores) |
| `make own-checks`, `make own-faults` | the project's own scripts, and each of them failing on a planted fault |

`build/` holds every result and is never committed.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets.
- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/design_review.rst`: the review table.
- `runs/runs.rst`: the table of runs, with a record of each.

## Open items

- Setup at SS misses by 9.9 ps on scoreboard paths with the current margins
  (run C1; run S2 on the current RTL reached -1.4 ps at global route and was
  ended before detailed routing), and port skew and clock-pin slew exceed their bounds (run S1); the clock
  tree needs a slew target and smaller gated clusters.
- Gate-level simulation from an all-ones start failed in run S1; the valid
  outputs are masked with the synchronised reset since commit 7b2e547, not yet
  simulated at gate level.
- The `rtl` check could not match 1,106 registers after synthesis merged and
  renamed them; register names must be kept through synthesis.
- `runs/signoff.csv` waits for a complete run with `--record`.
- The limits name a planned size of 96,000 cells, twice the specification's
  estimate of about 48,000; it stands in `signoff/pending`.
- The own scripts stand in only where `signoff` measures nothing: the scan
  shift simulation, the four-state reset simulation, utilization after halos,
  the SLVT share and the M7 bands. Flat timing across a hierarchy does not
  apply to this flat block, and the SDCs set no clock-path slew limit, so no
  clock-slew script applies.
