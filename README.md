# rmt: page reverse-map tracker

`rmt` checks every DRAM write of one memory-controller group against the owner
of its page, so that a confidential VM's memory is written only under its own
encryption key ID. Four write-check ports return an allow, deny or miss verdict
within 8 cycles, at four checks per cycle. The table lives in 16
`fakeram_256x64` SRAMs, four slices of four ways, protected by a (64,56)
SEC-DED code. A reassignment engine changes a page's owner on a command from
the security processor: it blocks the page, purges and flushes it from every
sharer cluster, waits for the page's earlier writes to commit, and then writes
the new owner. It is a flat ASAP7 block at SS 0.63 V 100 C with the modes
`func` and `shift`, built at 1.125 GHz (889 ps).

Releases 1.1 to 1.3 are signed off (runs S12 and S13). Release 1.0 is not
signed off, because the project's own views check failed on four inputs in
its run S10. Release 1.4, new base layers with four repairs of the RTL (run
L7, commit ee7834d), is the current hand-off and is not signed off. It passes
the `signoff` command, and two of the project's own scripts miss in the same
run. The views check finds the timing models of `fill_data[40]` and
`fill_data[41]` up to 9.0 ps from flat timing against 5 ps, because placement
replaced their input buffers by wire buffers 70 um from the pins, which the
flow's buffer move does not take. The unintended clock skew is 60.7 ps at SS
against the 47 ps budget of the clock tree plan, from the late port registers
of the fabric interface against early leaves of slice 0. Release 2.0, one
layout at both 1.125 GHz and 1.25 GHz (800 ps), is in work.

![Routed layout of release 1.4, run L7](runs/pictures/final_l7_small.png)

## Release 1.4

Release 1.4 is new base layers built from RTL at 1.125 GHz, with release 1.3's
outline, macro places, pins, M7 bands and power grid (the floorplan scripts are
unchanged). Its RTL is release 2.0's frozen RTL (release 1.3's function with
three timing changes, Release 2.0 below) with four repairs, each with a test in
the project's testbench that fails on the RTL before it and passes after it:

- A reassignment now ends in bounded time while the walker keeps giving
  clusters access to the page after the command's handshake. A fill of the
  page accepted after the command's edge with the new owner's key no longer
  joins and starts no pass. Its sharers, and those of every fill that joined,
  are written with the new owner, so the next reassignment flushes them
  (`doc/interface.rst`, Reassignment; `test=reassign`, fills after the
  handshake and joined sharers). The protocol models follow the rule, and the
  earlier rule fails their pass bound (`late-fills-join`, run Q2). The table
  walker gives access after a purge, and after the command's handshake, only
  on a fill accepted after it (`doc/design_review.rst`, RA1 and RA4).
- An APB transfer reaches the core only from its access phase, and never at
  the edge at which an APB reset takes effect, so a write that its requester
  abandons in the setup phase acts once (`test=apb_reset`, abandoned setup
  phase at the first and the third `pclk` edge of the reset).
- `apb_rdata` loads only at a completion that `apb_ready` shows, so an
  abandoned read's data never reaches it (`test=apb_reset`, abandoned read).
- A second arming of `INJ_CTRL` that reaches the core as the slice takes the
  first either merges with it or arms the next table write, and no longer
  leaves `INJ_CTRL` armed for good (`test=ecc`, re-arm sweep).

The flow moves each input buffer that stands more than 40 um from its pin
beside it after placement, so that the timing models describe the ports, and
repairs input hold against the register nearest the fast corner's mean clock
arrival as well, as the sign-off takes it (`runs/release_1_4.rst`, runs L5 and
L6). `make signoff` runs the sign-off of `signoff/rmt.toml` and the own
scripts; the 1.25 GHz sign-off is `make signoff-1g25`.

Run L7 is the `make signoff` of release 1.4, `make signoff
'flow_pin=taskset -c 0-6' FLOW_CORES=7 THREADS=7 SIGNOFF_FLAGS=--record` from
a fresh clone of commit ee7834d with `build/` empty. It built the layout and
the views from RTL, equal to run L6's, ran the sign-off and then the own
scripts:

    SIGNOFF PASS rmt: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The sign-off passed under the bars of the lock; its lock item was not
applicable at the clone's location, and `record` wrote `runs/signoff.csv`
(15 figures). Layout to GDS took 56 minutes, the views 5 and the sign-off 51
on seven threads. Of the own scripts, `x_after_reset`, `utilization`,
`slvt_share`, `m7_bands`, `scan_shift` and the abstract part of `views_check`
passed. `views_check` and `clock_skew` failed (the last two rows below, Open
items), so `make signoff` exited with an error.

| Figure | Target | Measured (run L7, commit ee7834d) |
|---|---|---|
| Sign-off of `signoff/rmt.toml` | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks |
| Setup slack, func, SS / TT / FF | at least 0 | +11.1 / +139.5 / +186.8 ps |
| Setup slack, shift, SS | at least 0 | +7,110.3 ps |
| Hold slack, SS / TT / FF (both modes) | at least 0 | +11.3 / +4.6 / +3.0 ps |
| Port skew, core clock, SS | at most 44.5 ps | 34.6 ps |
| Clock slew at the register pins, TT | at most 60 ps | 54.4 ps |
| Power at TT, workload | - | 83.2 mW (2.3 mW leakage) |
| Static IR drop | at most 3% | 2.21% (15.5 mV) |
| DRC, LVS | pass | 0 violations; LVS passed |
| Synthesized cells (`size`, at most 72,000) | about 48,000 | 59,202 |
| Placed cells, cell area | - | 68,718, 9,662.3 um2 |
| Bench, gate-level runs | pass | 15 of 15 items; 22 of 22 gate-level runs (synthesized and final netlists, four start states each) |
| Checks per cycle, verdict latency | 4, at most 8 cycles | 4.000, 6 cycles |
| Coverage, lines and branches | 90% | 99.8%, 99.7% |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (survivors 13 and 100) |
| Utilization after halos (own) | 52% plus or minus 1 | 52.93% at the floorplan |
| SLVT share (own) | at most 32% | 18.28% |
| Scan shift (own) | every chain flushed | 17 chains |
| Views check (own) | every port within 5 ps | all but `fill_data[40]` and `[41]`: up to 9.0 ps at SS, over |
| Unintended clock skew at SS (own) | at most 47 ps | 60.7 ps, over |

Scripts and patches of the ECOs of releases 1.1 to 1.3, which release 1.4 no
longer needs, stay at commit 175409c (Releases 1.0 to 1.3).

## Release 2.0 (in work)

Release 2.0 is to be new base layers built from RTL: one layout, with release
1.3's outline, pins, SRAMs, function and interface, signed off by
`signoff/rmt.toml` at 1.125 GHz and by `signoff/rmt_1g25.toml` at 1.25 GHz.
It is not released yet, and its work waits for release 1.4. What stands on
main:

- Release 1.3's RTL: release 1.0's sources with the changes of ECO 1 (pin
  registers on the handshake outputs, the early term of the domain resets)
  and ECO 3 (the APB error flag only at a completion, revision 0x02) written
  into them, with release 1.3's testbench. `signoff run signoff/rmt.toml
  --only lock,design,bench` passed on it: bench 15 of 15 items, 4 checks per
  cycle, verdicts within 6 cycles (run G0, commit 7a592cf). `rtl/` now also
  holds release 1.4's repairs (Release 1.4).
- The constraints take the core period and the port budgets of the speed
  grade from the variables `RMT_CLK_PS`, `RMT_SOUTH_PS`, `RMT_NORTH_PS` and
  `RMT_WEST_PS`, and stop without them. Each sign-off configuration sets them
  for its modes. `make` sets 889, 355, 490 and 400 ps for the flow, which
  builds release 1.4 at 1.125 GHz; the G runs below set 800, 320, 441 and
  360 ps on the command line. Both configurations include
  `signoff/rmt_block.toml`, the part that they share.
- Three RTL changes followed from the path classes at 800 ps: the engine
  reads its ready pin register, a stage register in the walker interface
  splits the MSHR requests, and the scoreboard gives `marked_pending` as the
  OR of `marked_q`. The RTL of release 2.0 is frozen with them at commit
  169182c (`doc/plan.rst`, RTL freeze of release 2.0). A fourth change (the
  stage holding the four slices' offers) was tried and taken out, since it
  filled the outline to 53.20%, outside the floorplan check's 52% plus or
  minus one point.
- The tree stage has steps for 800 ps: the port step skips a level through a
  copy of the leaf's parent, each leaf is brought to the mean arrival without
  ever loading a clock gate's output, and a register far from its clock
  gate's others gets a copy of the gate. `make clock-skew` measures the
  unintended skew on the final layout, and `make signoff` fails above 47 ps
  (`doc/plan.rst`, Clock tree at 800 ps).

| Figure at 800 ps, SS | Target | Measured | Run (commit) |
|---|---|---|---|
| Bench, lock and design on release 1.3's RTL | pass | 15 of 15 items, 4 checks a cycle, verdicts within 6 cycles | G0 (7a592cf) |
| Setup, release 1.3's RTL, placed | within about 5% | -47.8 ps | G1 (7a592cf) |
| Setup, frozen RTL, placed | within about 5% | -5.3 ps (0.7%), 58,864 cells | G3 (5f9a3bd), G5 (8be6042) |
| Synthesized cells, `size` check of `signoff/rmt.toml` | at most 72,000 (1.5 times the estimate of about 48,000) | 58,848, with the full function (`doc/plan.rst`, Size by unit) | G6 (f78cbdd) |
| Utilization after halos, frozen RTL | 52% | 52.73% | G3 (5f9a3bd); CI floorplan check of 8be6042 |
| Unintended clock skew, tree stage estimate | at most 47 ps | 125.3 ps with release 1.3's tree steps; 43.2 ps with those for 800 ps | G2 (7a592cf with the engine and walker changes); G5 (8be6042, tree script of aa71bdf) |
| Register clock-pin slew, tree stage, SS | at most 55 ps (own) | 41.4 ps | G5 (8be6042, aa71bdf) |
| Setup after the tree stage, frozen RTL | slack at least 0 | -38.0 ps (TNS -1,121.3 ps), hold +9.2 ps | G5 (8be6042, aa71bdf) |
| Setup at global route, frozen RTL | slack at least 0 | -57.5 ps (TNS -477.1 ps), hold +5.7 ps, no overflow | G5 (8be6042, aa71bdf) |
| Setup at global route, RTL with the four offers | slack at least 0 | +3.9 ps (TNS 0), hold +12.7 ps | G4 (f2a5d8d RTL, tree of 603f5f3) |
| Coverage and mutants, frozen RTL | 90%; 26 of 30 and 14 of 20 | 99.8% lines, 99.7% branches; 28 of 30 and 18 of 20 | local CI run of 8be6042 |

Closed on main: release 1.3's function in `rtl/` with release 1.3's bench; both
grades configured from one constraint set; placed timing at 800 ps within 1%;
the RTL freeze; unintended skew within its budget at the tree stage. Open:
routed timing at 800 ps, the floorplan re-derivation, power, spares, views,
both sign-offs and the release (Open items).

![Placement of the frozen RTL at 800 ps, run G5, commit 8be6042](runs/pictures/place_g5_small.png)

The plan and its state: `doc/plan.rst`, Release 2.0 at 1.25 GHz.

## Releases 1.0 to 1.3

| Release | Commit of record | Run of record | What it is |
|---|---|---|---|
| 1.0 | ef1f7e4 | S10 | the layout from RTL |
| 1.1 | 0069911 | S12 | release 1.0 with ECO 1 |
| 1.2 | 175409c | S13 | release 1.1 with ECO 2, spare cells |
| 1.3 | 175409c | S13 | release 1.2 with ECO 3, the error flag and revision |

Commit 175409c builds all four: run S13 made releases 1.0 and 1.1 from it equal
to S12's byte for byte, and 1.2 and 1.3 (`runs/release_1_2.rst`). The ECO
scripts, patches, proofs, configurations, make rules and views that build
only releases 1.1 to 1.3 are kept at that commit and have left main.
`make releases-1` checks out commit 175409c as a git work tree in
`build/release_1/` and runs that commit's own make there
(`RELEASE_1_GOALS`, by default its `make signoff THREADS=12
SIGNOFF_FLAGS=--release`, about 4.5 hours). In that tree `signoff` compares
the project with the lock of today, which holds the 1.25 GHz limits and the
limits' planned size of 48,000 cells, so its lock item is not that of run
S13. How far the rule
was run: see Open items.

File names, make goals and configurations named in the sections on releases
1.0 to 1.3 below are those of commit 175409c.

### Release 1.3

Release 1.3 is commit 175409c: release 1.2 with ECO 3, a fix made in the
metal layers alone on release 1.2's spare cells. `apb_slverr` now changes
only with a completion that `apb_ready` shows, also when both reset pins fall
together during a read and in test mode just after `presetn` rises
(`doc/design_review.rst`, EC4 and EC6), and the identifier register's low
byte, now the revision, reads 0x02 (`doc/interface.rst`, Registers). The RTL
and testbench changes are the patches `eco/rmt_eco3.patch` and
`eco/rmt_eco3_tb.patch`, applied after ECO 1's; `test=apb_slverr` fails on
release 1.2's RTL and passes on the patched RTL and netlist, and the proofs of
`make eco3-proof` bound the change at the ports. `eco/rmt_eco3.tcl` maps the
change onto nine members of two spare groups and routes the 22 rewired nets,
so no cell is added, removed or moved, fill included. The detailed router
takes three of them to M5 (seven M5 wires of 25.9 um and 13 VIA45 cuts, 24.4
um of it on `u_regs/_2748_`; run V6, whose final DEF run S13 repeated), so the
masks changed are M1 to M5 and V1 to V4, and V0, V5 to V9 and M6 to M9 are
release 1.2's (Open items).

### Release 1.2

Release 1.2 is commit 175409c: release 1.1 with ECO 2, spare cells in the base
layers, since release 1.1 had none and a fix after it would have needed new
base layers. `eco/rmt_eco2.tcl` adds 82 groups of spare cells to release
1.1's final database, each with two inverters, a buffer, NAND, NOR,
AND-OR-invert, OR-AND-invert and XOR gates, a scan register and its own tie
cells, in sites that fill held: 902 cells, 111.2 um2 or 1.15% of the
standard-cell area, with every standard cell within 27.1 um of a complete
group (run S13, commit 175409c; `doc/plan.rst`, Spare cells). No functional
cell or connection changes.

Run S13 made both releases from a fresh clone of commit 175409c with `build/`
empty and an empty home folder: `make signoff THREADS=12
SIGNOFF_FLAGS=--release`, pinned to 8 flow threads, exited 0 after 4 h 29 min.
It built releases 1.0 and 1.1 as run S12 did and ran their sign-offs, then
ECO 2 and ECO 3, each on the final database of the one before, with its views
(equal to the committed `views/eco2/` and `views/eco3/`), its sign-off under
the release bars beside the next ECO, every own script on each layout and the
proofs of both RTL changes:

    SIGNOFF PASS rmt: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rmt_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rmt_eco2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rmt_eco3: 31 passed; not applicable: antenna, levels, faults

Each of S13's 15 recorded figures for each ECO equals, to the digits
recorded, the row of `runs/signoff.csv` that a trial run wrote (U3 for ECO 2,
V6 for ECO 3), and each ECO's final DEF equals that run's byte for byte (`runs/release_1_2.rst`, `runs/release_1_3.rst`).
The own spare reach check fails on release 1.3, as it must once spares are
used, and is printed, not counted.

Closed in releases 1.2 and 1.3 (run S13, commit 175409c): spare groups within
30 um of every standard cell in release 1.2, `apb_slverr` only with a
completion (EC4, EC6), the revision field, and one clean `make signoff` of one
commit for both. Open: M5 and V4 changed by ECO 3, the spare reach around the
fix in release 1.3, and the items listed at the end.

| Figure | Release 1.1 (S12, 0069911) | Release 1.2 (S13, 175409c) | Release 1.3 (S13, 175409c) |
|---|---|---|---|
| Setup slack, SS, func | +8.7 ps | +7.8 ps | +7.8 ps |
| Hold slack, FF | +2.6 ps | +3.5 ps | +3.5 ps |
| Port skew (limit 44.5 ps) | 35.5 ps | 35.5 ps | 35.5 ps |
| Synthesized cells | 58,539 | 58,539 | 58,585 |
| Placed cells | 69,049 | 69,951 | 69,951 |
| Spares free, of 902 | - | 902, every cell within 27.1 um of a complete group | 893; 320 cells beyond 30 um of a complete free group (39.1 um) |
| Power at TT, workload | 82.8 mW | 82.8 mW | 82.8 mW |
| Static IR drop | 2.04% | 2.04% | 2.04% |
| Frozen: cells added, removed, moved | 172, 37, 0 | 902, 0, 0 | 0, 0, 0 |
| Nets rerouted | 490 | 558 | 23 |
| Masks changed | all | all (new base-layer cells) | M1 to M5, V1 to V4 |
| `ID` register | 0x524D5401 | 0x524D5401 | 0x524D5402 |

![Spares of release 1.3: free green, in use red, SRAMs grey](runs/pictures/spares_eco3.png)

### Release 1.1

Release 1.1 is commit 0069911: release 1.0 with ECO 1, made on release 1.0's final database
as the specification's sign-off rules give it. Each handshake output
(`chkN_ready`, `vrdN_valid`, `cmd_ready`, `cmd_rsp_valid`, `miss_valid`,
`fill_ready`, `fab_req_valid`, `apb_ready`) now comes straight from a
flip-flop, and every input whose first cell stood more than 40 um from its
pin has a buffer beside the pin. In release 1.0 these outputs were a register
ANDed with the synchronized reset, so each had two clock-to-output paths and
the timing models kept only the late one (`cmd_rsp_valid` changed 216.8 ps
earlier at SS than its model said, run S10). The RTL change is the patch
`eco/rmt_eco1.patch`, which `make` applies to a copy: the clock copy of
`rst_n` and the APB copy of `presetn` get a third flop, and each pin register
takes its register's next value cleared by the synchronizer's output, which is
the domain reset of the next cycle (`doc/plan.rst`, Clocks and resets). Every
output keeps release 1.0's value relative to the domain reset; the reset acts
one edge later after the pin, and the outputs are defined from the fourth
clock edge of a reset instead of the third (`doc/interface.rst`, Resets).

Run S12 made release 1.1 from a fresh clone of commit 0069911 with `build/`
empty, pinned to 8 flow threads and 12 sign-off jobs: `make signoff` exited 0
after 2 h 34 min. It built release 1.0 to GDS with its views and ran its
sign-off (`SIGNOFF PASS`, 30 checks, the committed views of release 1.0
rebuilt byte for byte and its recorded figures unchanged), then ECO 1 on that
database, the ECO's views (equal to the committed `views/eco1/`) and its
sign-off (`SIGNOFF PASS`, 31 checks, the recorded figures among them), every
own script on both layouts and the ECO's proofs. `signoff run
signoff/rmt_eco1.toml --release` then passed on the same build (`SIGNOFF
PASS`, 31 checks under the release bars).
Each figure of S12 equals run S11's, which built the committed views of
release 1.1 and wrote its rows of `runs/signoff.csv`; S11 had moved its clone
forward before the ECO stages and run their last steps by hand, and S12
repeats it from one commit (`runs/release_1_1.rst`). The ECO session of S12,
with the script's lists computed once (commit 7b4d8b0), logged the same lines
as S11's apart from run times. Every figure of release 1.1 below comes from
S12.

| Figure | Release 1.0 (S10, ef1f7e4) | Release 1.1 (S12, 0069911; S11 gave the same) |
|---|---|---|
| Setup at SS, `func` | +8.5 ps | +8.7 ps |
| Hold, worst corner | +3.7 ps (FF) | +2.6 ps (FF, `fab_req_ready[8]`; cause in `runs/release_1_1.rst`) |
| `shift` setup at SS | +7.15 ns | +7.15 ns |
| Port skew at port registers (44.5 ps allowed) | 35.4 ps | 35.5 ps |
| Clock-pin slew at TT (60 ps allowed) | 42.3 ps | 42.3 ps |
| Views check, a corner | 1,164 of 1,172 checks within 5 ps, output hold not judged (222 outputs over at SS) | 1,394 of 1,394 within 5 ps, output hold judged; largest 3.6 ps |
| Handshake outputs with one clock-to-output path | 0 of 37 | 37 of 37 |
| Synthesized cells | 58,484 | 58,539 |
| Placed cells | 68,914 | 69,049 |
| Registers | 8,977 | 9,015 |
| Power at TT, workload | 82.7 mW (2.27 leakage) | 82.8 mW (2.27 leakage) |
| Static IR drop | 2.04% | 2.04% |
| DRC, LVS | clean | clean |

Closed in release 1.1 (run S12, commit 0069911): a single clock-to-output
path on every handshake output, the views check with output hold judged at
every corner, and the four inputs that release 1.0's models mistimed; the
views check's two rows have left `signoff/pending`. Open: the items listed at
the end.

The `frozen` check of run S12 (commit 0069911; S11 the same) kept ports, pins,
pin order, outline, placement and clock tree against release 1.0's final database, with each new register and each
removed cell listed under `except` with its reason (`signoff/rmt_eco1.toml`):
172 cells added (37 pin registers, 2 reset flops, their gates, inverters and
buffers, 15 input buffers, and 4 buffers of the ECO's repair), 37 removed (the
gates that ANDed a register with the reset for a port alone, the buffers that
fed only them, and the engine's response register), 3 resized by the swap
stage, 0 moved, and 490 nets routed again.

### Release 1.0

Release 1.0 is commit ef1f7e4. Run S10 started from a fresh clone of that
commit with `build/` empty and ran `make signoff SIGNOFF_FLAGS=--release`,
pinned to 8 threads: the flow to GDS, the hand-off views, every `signoff`
check under the release bars, and the project's own scripts. The sign-off
ended in `SIGNOFF PASS` in both modes at SS, TT and FF, with the committed
views equal to the ones just built. The own scripts passed except the views
check, which fails on four input ports (Open items), so `make signoff` exited
with status 1. Every figure below comes from S10 unless another run is named,
and `runs/release_1_0.rst` records S9, which built the committed views, and
S10. Runs S8 and S9 gave the same
figures. Commit 1f0dc26, after the release, moved the renaming of cloned
clock-gate names into the tree stage alone and shared the library reading of
the views; the tree stage and the views rebuilt from S10's databases came out
unchanged.

Closed in release 1.0: timing in both modes at every corner, port skew, clock
and signal slew, IR drop, DRC and LVS on the judged windows, the bench at RTL
and on both netlists, coverage and mutant bars, the outline, utilization, SLVT
share and M7 bands, scan, the views with their abstract read back, and the
integration notes (`doc/integration.rst`). Open: the items listed at the end.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Setup at SS, 889 ps, `func` | slack at least 0 | +8.5 ps | S10 (ef1f7e4) |
| Hold, every mode and corner | slack at least 0 | +3.7 ps (FF) | S10 (ef1f7e4) |
| `shift` mode, 10 ns | met | setup +7.15 ns, hold +3.7 ps | S10 (ef1f7e4) |
| Port skew at port registers | within 5% of the period (44.5 ps) | 35.4 ps | S10 (ef1f7e4) |
| Clock-pin slew at TT | at most 60 ps | 42.3 ps, with no register moved after routing | S10 (ef1f7e4) |
| Slew and capacitance | within Liberty's limits | no pin over; worst slew 297 ps of 320 | S10 (ef1f7e4) |
| Throughput without slice conflicts | 4 checks per cycle | 4.000 | S10 (ef1f7e4) |
| Verdict latency, uncontended | at most 8 cycles | 6 for each of the 16 port and slice pairs, at RTL and on the final netlist from four starts (table in `runs/release_1_0.rst`) | S10 (ef1f7e4) |
| Scoreboard depth | 24 to 48 | 44 (the least for full rate) | P1 (fc36a88) |
| Standard cells | about 48,000 (estimate) | 58,484 synthesized, 68,914 placed with the tree, repair and scan | S10 (ef1f7e4) |
| Outline | rectangle 1.5:1 | 217.188 x 144.720 um (1.501), frozen | S10 (ef1f7e4) |
| Utilization after 1.5 um halos | 52% | 52.47% at the floorplan | S10 (ef1f7e4) |
| SLVT share | at most 32% | 18.32% | S10 (ef1f7e4) |
| M7 reserved for chip buses | one third of the tracks | 8 bands, no block shape inside | S10 (ef1f7e4) |
| Static IR drop | at most 3% per rail | 2.04% (VSS), 1.98% (VDD) | S10 (ef1f7e4) |
| Power, workload | reported | 82.7 mW at TT, 2.27 mW of it leakage | S10 (ef1f7e4) |
| DRC, LVS | clean | 0 violations, LVS clean | S10 (ef1f7e4) |
| Gate-level simulation | passes from random and all-ones starts | the 11 bench runs from three random starts and all ones, on both netlists: 22 of 22 items | S10 (ef1f7e4) |
| RTL against the final netlist | equal | outputs 229 of 229 proved; 9,271 of 9,275 register next states proved, the other 4 with no difference in 64 random runs of 20,000 cycles | S10 (ef1f7e4) |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | S10 (ef1f7e4) |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | S10 (ef1f7e4) |
| Hand-off views | abstract, models at SS, TT, FF | built by `make signoff`, equal to `views/`; abstract read back clean; models within 5 ps of flat timing on 1,164 of 1,172 port checks a corner | S10 (ef1f7e4) |

Worst uncontended verdict latency in edges from acceptance, for each memory
port and table slice, from the `test=workload` runs of S10 on the final
netlist (three random starts and all ones, each giving the same table; at
least 512 uncontended checks per pair). The bound is 8.

| Port | Slice 0 | Slice 1 | Slice 2 | Slice 3 |
|---|---|---|---|---|
| 0 | 6 | 6 | 6 | 6 |
| 1 | 6 | 6 | 6 | 6 |
| 2 | 6 | 6 | 6 | 6 |
| 3 | 6 | 6 | 6 | 6 |

## Tools

The project needs the installed `signoff` command, which is its sign-off. A
release is signed off when one `make signoff` gives `SIGNOFF PASS` at every
level and every one of the project's own scripts passes in the same run. The
project also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
the flow, git for the work tree of `make releases-1`, rumur (Debian package)
for the protocol models, and ImageMagick for `make pictures`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff` at 1.125 GHz, the lock and design checks at 1.25 GHz, the four-state reset simulation, the flow through global placement at 1.125 GHz, the floorplan check and `signoff run --early` on the placed database at both grades (with `make -j3`) |
| `make bench` | the testbench's eleven runs of `design.json`, for development |
| `make mutants` | the mutant check through `signoff` |
| `make model` | the two Murphi models and their fault variants (outside CI, about 9 minutes) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow stages at the speed grade of the `RMT_*` variables (by default 1.125 GHz); each is redone when the content of its inputs or the grade changes (`eco` is the split and threshold-voltage repair after routing) |
| `make path-classes` | the worst setup and hold paths of a flow stage by unit class, with the logic, wire and boundary share of each class's worst path (`PATH_STAGE`, `PLACED=1` for a placed stage) |
| `make signoff` | the flow to GDS, the views, the complete `signoff` run of `signoff/rmt.toml` and the own scripts; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make signoff-1g25` | the complete `signoff` run of `signoff/rmt_1g25.toml` on the same layout and views |
| `make releases-1` | releases 1.0 to 1.3, rebuilt by commit 175409c's own make in a git work tree under `build/release_1/` |
| `make clock-skew` | the unintended clock skew at SS on the final layout's extraction, failing above the budget of `CLOCK_SKEW_BUDGET_PS` (47 ps, `doc/plan.rst`, Clock tree at 800 ps) |
| `make spare-reach` | the reach and area of the free spare groups on a final database |
| `make own-checks`, `make own-faults` | the project's own scripts, and each of them failing on a planted fault |
| `make views` | the hand-off views of the final database in `build/views/`: GDS, LEF abstract, Liberty at SS, TT and FF for `func`, netlists with and without supplies, SPEF and the SDC of each mode, and in `build/views_min/` the early library of each corner for min analysis; `make signoff` runs it first, and the sign-off compares the committed `views/` with it |
| `make pictures` | copies the flow's placement and layout pictures into `runs/pictures`, with small copies (ImageMagick) |

`build/` holds every result and is never committed.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets, and the plan of release 2.0.
- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: notes for the chip's integrators: hand-off views, outline, pins, M7 bands, supplies, budgets and the rules at the ports.
- `views/`: release 1.4's abstract and timing models, generated by `make views` from run L6's final database (commit 80626f6) and rebuilt equal by run L7. The views of releases 1.0 to 1.3 are kept at commit 175409c.
- `tests/cases/`: the directed reset cases that the testbench reads. No test input is taken from elsewhere, so there is no `tests/fixtures/`.
- `runs/runs.rst`: the table of runs, with a record of each.

## Open items

Release 1.4:

- `make clock-skew` fails: the unintended clock skew at SS is 60.7 ps on
  release 1.4's layout (run L7), over the tree plan's budget of 47 ps, from
  the late port registers of the fabric interface against early leaves of
  slice 0. The tree steps were planned at the tree stage, where run G5 read
  43.2 ps. The row `clock-skew` in `signoff/pending` holds it. The sign-off's
  own clock checks pass (port skew 34.6 ps of 44.5 ps).
- `make views-check` fails on two ports: the timing models of
  `fill_data[40]` and `fill_data[41]` lie up to 9.0 ps (SS), 7.7 ps (TT) and
  5.7 ps (FF) from flat timing against 5 ps, pessimistic for setup and
  optimistic for hold, against at least 39.1 ps of flat hold slack at FF (run
  L7). Timing-driven placement replaced their input buffers by wire buffers
  70 um away, which the step that moves input buffers beside their pins does
  not take (row `views-check`; `runs/release_1_4.rst`, run L6).
- The floorplan check passes at 52.98% after halos, 0.02 points inside its
  band of 52% plus or minus one point (commit ece5db8); synthesis maps the
  identical slices to areas up to 18 um2 apart from one RTL to the next, so a
  later change can leave the band.
- Mutants 13 and 100 survive (row `bench-mutants`): 13 changes only the time
  within a cycle at which a register loads, and 100 removes a term that no
  reachable cycle needs. Their causes are read from the RTL and one monitored
  simulation, not proved.
- The walker's rule for access after the command's handshake (review row RA4)
  is not in the protocol models, whose walker gives access only at its fill's
  acceptance; the bench case shows the dropped fill but not a walker that
  breaks the rule.
- At a core reset the message model frees the tag of a check without a
  verdict and drops its write, so the memory controller's rule of checking
  such a write again (interface specification, Integration rules) is not in
  the protocol models.
- The bench's first-cycle check of `apb_rdata` and `apb_slverr` at an APB
  reset accepts zero as well as the held value, where the interface
  specification holds both at R+1; only the refused-transfer case checks the
  held values (`runs/bench.rst`, run M6).

Release 2.0:

- Release 2.0 is not built yet: no layout at 800 ps has been routed in
  detail, and neither configuration has signed off a release 2.0 layout.
  On the frozen RTL the best figure is run G5's: -57.5 ps at SS at global
  route, on estimated parasitics, limited by the event counters' population
  count and the MSHR requests (runs/g1_g3_rtl_at_800.rst). Run G4 met
  +3.9 ps at global route on the RTL with the four offers, which was taken
  back for utilization.
- The unintended clock skew is measured only on tree-stage estimates so
  far (run G5: 43.2 ps at SS, budget 47 ps); no routed and extracted layout
  at 800 ps exists to measure it on.
- The floorplan (macro places, channels, pin positions), the power figures at
  1.25 GHz, the spares in the base layers, the views and the sign-off at
  both grades of release 2.0 are not done yet.
- On release 2.0's frozen RTL before the repairs, release 1.3's bench let
  mutant 106 survive besides 13, 26 and 99 (28 of 30 and 18 of 20, local CI
  run of commit 8be6042).
- The planted fault of `make clock-skew` has not been run on a layout that
  passes the check; the check itself was seen to fail on a release 1.0
  database (92.0 ps).
- `make releases-1` was run in this work only as far as its first step, the
  work tree of commit 175409c and that commit's synthesis (run G0R); the full
  rebuild of releases 1.0 to 1.3 (about 4.5 hours) was not run again after run
  S13.

- Two rules that the review of the timing changes added to the interface
  specification have no directed test (`doc/design_review.rst`, RT1 and RT2):
  a fill that frees an entry whose request was already taken, with
  `miss_ready` held low and all four slices offering, and a core reset on E6
  of a miss whose request has not reached the pins. The bench accepts
  either outcome of the first and places no reset on the second.
- In test mode, for two edges after a reset pin rises, the walker interface
  can hold a miss request in its valid register while the pin register is
  still cleared, and a transfer is decided on the register, so such a request
  can be lost. This is release 1.1's pin-register scheme, found by reasoning
  in the review; test mode is not a functional mode.

Releases 1.0 to 1.3:


- The `rtl` check proves every output and 9,271 of 9,275 register next
  states (run S10, commit ef1f7e4). The four left are bits 1 to 4 of `u_regs.increment` for the
  unexpected-acknowledgement counter, the population count of 24 events.
  Synthesis builds that count as an adder tree of another shape than the RTL's
  sum of six nibble counts, and the check's SAT step reaches its conflict limit
  before it can match them. They rest on 64 random runs of 20,000 cycles, which
  found no difference. This is not a full proof. Release 1.1 leaves the same
  four bits (4 of 28,776 compare points, run S12, commit 0069911; S11 the same),
  and so do releases 1.2 and 1.3 (run S13, commit 175409c).
- The DRC deck ran on 66 of the die's 330 windows, as `signoff` draws them
  (run S10, commit ef1f7e4, and run S12, commit 0069911).
- Mutants 13, 25 and 99 survive the bench in run S10, for the reasons in
  `runs/bench.rst`. On release 1.1's patched RTL the same three faults survive
  as mutants 13, 26 and 99 (run S12, commit 0069911; S11 the same): 28 of 30
  and 19 of 20 caught. Release 1.3's RTL leaves the same three (run S13,
  commit 175409c).
- `make model` can fail on one fault run, `queued-fill-not-joined`, which
  stops on another ownership assertion than the one it expects, depending on
  the search order (run Q1, commit 64cb867; it gave its expected result in run
  Q2, `runs/model.rst`).
- The router's incremental pass can stop with DRT-1231 on a pin of a net that
  the split stage did not touch (runs S4 and S6). The fault lies in the
  router, so `flow/split.sh` runs the stage again with that net routed again.
- Clock skew that the tree does not intend remains: sign-off reads 93.7 ps at
  SS in run S10 (109 ps over all registers on the flow's own extraction), most
  of it in the quad band's gated leaves and the event
  counters (`doc/plan.rst`, Clock tree). A step that cut late upper nets in two
  lowered it by 4 ps but cost 20 ps of setup on run S6's placement, and was
  left out. Port skew is 35.4 ps of the 44.5 ps allowed in S10 (S7: 25.0 ps),
  since moving late port registers a whole tree level up overshoots. Release
  1.1 reads 93.7 ps of clock skew and 35.5 ps of port skew (run S12, commit
  0069911).
- The swap stage's own report after its swaps read -927.6 ps in runs S8 to
  S10. The cause is the timer's: `replace_cell` and single-pin slack queries
  left three swapped registers with a stored required time of 0, which
  `report_worst_slack` then read (`runs/s3_repair_after_routing.rst`, Report
  after the swaps). The frozen stage keeps its report; the ECO script calls
  `sta::find_requireds` before it reads slack, and the figures above come
  from fresh sessions.
- The own scripts stand in only where `signoff` measures nothing: the scan
  shift simulation, the four-state reset simulation, utilization after halos,
  the SLVT share, the M7 bands and the views read back. Flat timing across a hierarchy does not
  apply to this flat block, and the SDCs set no clock-path slew limit, so no
  clock-slew script applies.
- Release 1.0's committed models fail the views check on four inputs at
  every corner (`fab_req_ready[5]`, `fill_data[44]`, `fill_data[47]`,
  `fill_data[49]`, up to 18.5 ps at SS) and, read alone, are optimistic for
  output hold by up to 216.8 ps (`cmd_rsp_valid`, run S10). Release 1.1's
  views replace them; `make signoff` still runs the check on release 1.0's
  models and prints it, but only the check of release 1.1's views counts.
- In test mode a pin register clears one edge after the reset pin is seen, so
  a ready can be high for one edge while its domain is held in reset
  (`doc/design_review.rst`, EC2). Test mode is not a functional mode.
- Releases 1.0 to 1.2 load `apb_slverr` without a visible completion when
  both reset pins fall together during an APB read (EC4) and for an access in
  the two `pclk` edges after `presetn` rises in test mode while the core is
  in reset (EC6). Release 1.3 fixes both (run S13, commit 175409c);
  `test=apb_slverr` fails on release 1.2's RTL and passes on release 1.3's.
- `apb_rdata` can take an abandoned read's data for one cycle as an APB reset
  takes effect, in releases 1.0 to 1.3, although the port table says it is
  held until the next completion (ER2). Release 1.4 repairs it.
- ECO 3 was meant to leave M5 and above unchanged, but three rewired nets
  reach M5 (`u_regs/_0041_` for 0.19 um, `u_regs/_1213_` for 1.30 um and
  `u_regs/_2748_` for its whole vertical run of 24.4 um), so V4 and M5 change
  as well (runs V3 and V6, and release 1.3's run S13, whose final DEF equals
  V6's); the item stands in commit 175409c's `signoff/pending` as the project's own row
  `eco3:masks`, which `signoff` does not judge. The script routes again five nets that only gain a
  load, `_2748_` among them; keeping those wires (trial run V7, not taken
  into the flow) kept `_2748_` below M5 but left the other two (ER4). Routing
  them with every other wire held as special wires kept V4 and M5 (run V4),
  but the router then left seven corner-spacing violations against the held
  wires, which it does not check; holding only the nets above M4 stopped on a
  global route to M5 (run V5). `runs/eco2_eco3_trials.rst` gives the runs.
- ECO 3 takes members of groups `spare_70` and `spare_76`, so the cells around
  the APB completer and the register file's read data have no complete free
  group within 30 um on release 1.3: 320 cells, the farthest 39.1 um away
  (run S13, commit 175409c). The spare reach check prints that figure there and does not count
  it (`doc/plan.rst`, Spare cells).
- The script of ECO 2 repeats the eleven lines of ECO 1's script that route a
  net again after DRT-1231, since ECO 1's script is kept as release 1.1 ran
  it.
- The testbench does not check the early clear of `fab_req_valid`,
  `miss_valid` and `cmd_rsp_valid`, since the interface allows them at R+1;
  the proofs of the patched units do.
- 21 of the 37 pin registers sit more than 10 um from their pins, beside the register
  whose clock leaf they share, where their register's setup slack or the
  clock tree allows no nearer place (run S12, commit 0069911; S11 the same;
  `runs/release_1_1.rst`).
- One SPEF serves every corner, since the kit's extraction rules hold one RC
  corner, and the models carry leakage but no internal or switching power.
- The SPEF item above stands in `signoff/pending` as the project's own row
  `views:spef`, which `signoff` does not judge.
