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

![Placed layout, run P1](runs/pictures/place_small.png)

The design is not signed off. The figures below come from commit fc36a88
(run P1) and, for the bench, commit 5598eea (run B1).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS | 889 ps | +0.5 ps setup slack after global placement, ideal clocks | P1 |
| Setup and hold, both modes | met after routing | not yet routed | |
| Throughput without slice conflicts | 4 checks per cycle | 4.000 | B1 |
| Verdict latency, uncontended | at most 8 cycles | 6 | B1 |
| Scoreboard depth | 24 to 48 | 44 (the least for full rate) | P1 |
| Standard cells | about 48,000 (estimate) | 60,270 and 16 SRAMs | P1 |
| Outline | rectangle 1.5:1 | 217.8 x 145.3 um (1.499) | P1 |
| Utilization after 1.5 um halos | 52% | 52.00% | P1 |
| SLVT share | at most 32% | 27% of synthesized cells | P1 |
| M7 reserved for chip buses | one third of the tracks | 1,134 of 3,403 tracks in 8 bands | P1 |
| Static IR drop | at most 3% per rail | not yet measured | |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also uses OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, the ASAP7 platform of the flow, and rumur (Debian
package) for the protocol models.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and bench through `signoff`, the flow through global placement, the floorplan check and `signoff run --early` on the placed database |
| `make bench` | the testbench's ten runs, for development |
| `make mutants` | the mutant check through `signoff` |
| `make model` | the two Murphi models and their fault variants (outside CI, about 9 minutes) |
| `make synth`, `make floorplan`, `make place` | the flow stages; each is redone when the content of its inputs changes |

`build/` holds every result and is never committed.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets.
- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/design_review.rst`: the review table.
- `runs/runs.rst`: the table of runs, with a record of each.

## Open items

- Scan chains are swapped in but not stitched; clock tree, routing, GDS and
  the full sign-off run are not done yet.
- The limits name a planned size of 96,000 cells, twice the specification's
  estimate of about 48,000; it stands in `signoff/pending`.
