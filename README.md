# Huahine-SWR

Huahine-SWR is the 16-port SpaceWire routing switch of a spacecraft data-handling chip, in IHP SG13G2 at
133.3 MHz. It routes packets among payload instruments, mass memory and the processor over sixteen SpaceWire links,
whose codecs sit at the pad ring. The block is an L-shaped top level, `swr_top`, with two bufferless crossbar
planes, sixteen wormhole arbiters and an AHB-Lite register slave in a horizontal spine, and four instances of one
hardened port-group partition, `swr_port_group`, each serving four links with its own routing table and four
input buffers of 16 virtual output queues. The design holds 20 SRAMs.

<img src="doc/images/swr_top_route.png" width="400" alt="Routed top level from its GDS: four partitions around the spine, notch at the top right">

The top level from its GDS (run `swr_top_route_11`): the four partitions, the spine between them and the notch for
the processor cluster at the top right. The routed partition (run `swr_port_group_eco_8`) is in `doc/images/swr_port_group_route.png`.

## Status

The design is **not signed off**. The RTL is frozen at commit df5c6f3 (doc/plan.rst, RTL freeze). Two faults were
fixed after the first freeze at 913a5b5. A port disabled and enabled again around single headers overran its
input's free list (doc/design_review.rst, T1), and after a cut by a disable the rest of the far end's packet was
taken as a new packet (T3). Since df5c6f3 the receive port discards the rest of a packet that a disable cuts, up to
the far end's next end marker (T2, T3). On that RTL the bench passes at both levels, coverage stays at 97.6% and
96.3% (top) and 97.0% and 95.5% (partition), and the partition's mutant check passes (28 of 30), but the top's
catches 25 of 30, one short of its limit, on five survivors argued equivalent or unreachable (doc/verification.rst,
Design fault and Mutants). The partition has been built again from df5c6f3 in an empty build folder (run
`swr_port_group_eco_8`). The top's layout and whole sign-off below are still of the RTL of 913a5b5 (run
`swr_top_route_11`): no build of the top on the routed partition of df5c6f3 has reached GDS. Its trials since
(runs 16 and 17, on the partition's clock-tree views) were judged at global route and after the router's first
passes, and run 18 on the routed views reached global route. The figures come from the runs named in the table,
on commits up to 7c4df17.

- Partition `swr_port_group` (run `swr_port_group_eco_8`, RTL of df5c6f3, commit 70048bb): clock tree, three
  rounds of timing repair with extracted parasitics, routing with no violation left, fill, GDS, views and a whole
  `signoff run --record` in both modes at every corner. Setup passes at +0.112 ns at slow and hold at +0.011 ns at
  fast, and routing, antenna, DRC, LVS, IR drop, bench, coverage, gate-level simulation, mutants (28 of 30, 20 of
  20) and the other checks pass. Open: 3 pins over the capacitance limit at slow (worst 308.3 fF against 300,
  `electrical`), down from 5 in run eco 7 with the last round's repair to 80% of the limit. The verdict is SIGNOFF
  OPEN with 27 checks passed (`record` is not applicable in a run that records). Runs eco 5 to eco 7 were SIGNOFF
  OPEN with 28 passed.
- Top `swr_top` (run `swr_top_route_11`, scripts of 8c18c60, final partition views): placement, clock tree, global
  routing with no overflow, ten passes of detailed routing, fill, GDS and a whole `signoff run`. The detailed
  router's count, which earlier runs had stopped at about 22,000 after three passes, falls from the fourth pass on,
  to 1,097 after the tenth, 686 of them TopMetal1 shorts over the partitions on 13 `link_running` nets. Sign-off:
  setup misses by 2.535 ns at slow on 637 endpoints and recovery by 0.330 ns, 207 pins over the slew limit and 96
  over the capacitance limit, 231 antenna nets, 42 LVS shorts, 13 routing rules, and mutants 25 of 30 on this older
  RTL. DRC leaves 106 markers over 6 rules (44 of M2.b, 25 of TM2.b, 20 of M4.b and the rest), and `record` fails
  because the figures moved from run `swr_top_route_7`'s. Hold, clocks, crossings, equivalence, bench, gate-level
  simulation, coverage, power and IR drop pass. The verdict is SIGNOFF FAIL with 22 checks passed.
- Top routing since: commit ed862f3 keeps the global routes off TopMetal1 over the partitions, and the router's
  first pass then leaves 357 TopMetal1 shorts instead of 1,653 (run `swr_top_route_13`, stopped after that pass).
  A free site beside every cell did not lower the router's count (run `swr_top_route_12`, not taken).
- The top's setup miss comes from wire capacitance. Commit 2e76f19 raised the estimates' wire capacitance to the
  extraction's; run `swr_top_route_14` (a trial on the partition views of 913a5b5) then read +0.041 ns at global
  route and -0.913 ns at sign-off (`--only slack,electrical`: 117 endpoints, TNS -27.75 ns; 48 slew and 36
  capacitance pins at slow), against -2.535 ns in run 11. Net by net the estimate now matches the extraction
  over all nets (1.01), but a tenth of the nets of 50 to 400 fF have 1.6 to 1.8 times it, which no estimate
  before routing foresees (runs/swr_top_eco_1.rst).
- Repair on the routed top: `flow/swr_top/eco.tcl` extracts the routed top and repairs on it. On run 14 its own
  extraction read the sign-off figure (-0.913 ns), and the repair reached +0.203 ns in its own view with 209 cells
  changed. Routing only the changed nets over the kept wires failed in both routers, so the stage drops every
  wire and routes the whole top again. The flow now stops the first detailed route after three passes, repairs on
  its extraction (`make top_eco`) and routes the repaired top to GDS in the variant `eco`, which holds the top's
  final results (`make top_final`). That last route has not yet run through to GDS.
- Run `swr_top_route_16` (trial on the partition's clock-tree views): repeaters on every wire longer than the
  resizer's least-delay length (1,245 um) took the top from -0.441 ns (run 15) to -0.089 ns at global route
  (TNS -0.119 ns, hold +0.031 ns, no overflow). The router's first three passes left 50,916, 30,392 and 30,221
  violations, as in run 15. `make top_eco` on that short route read -0.711 ns extracted and +0.204 ns after its
  repair in its own view; 13 partition inputs keep a hold miss of up to 30 ps that the repair did not take.
- Run `swr_top_route_18`, the top on the routed partition views of run eco 8: -0.244 ns at global route on one
  endpoint (the same die-edge input, whose repeater drives 1,415 um of wire), hold +0.064 ns, no overflow; its
  first detailed route was running at the time of writing (50,519 violations after its first pass). From its
  global placement, repeaters every 900 um instead of 1,245 took global route to -0.057 ns on two endpoints, hold
  +0.087 ns, for 552 more cells (run `swr_top_route_19`); that bound is now the flow's.
- Run `swr_top_route_17` (experiment on run 16's tree): signal routes on TopMetal1 and TopMetal2 read +0.041 ns at
  the same stage (run 16: -0.116 ns), and the router's first pass left 48,170 violations; the shorts of the
  spine's Metal3 and Metal5 stayed. Not taken into the flow.
- Own scripts (on the runs of `swr_top_route_7`): scan shift through every chain (2 partition chains, 11 top
  chains) and the four-state reset runs pass on the final netlists. The hold-buffer, utilization, channel and IR
  checks pass. Flat timing across both levels with the extracted parasitics of both: setup at slow in the
  functional mode misses by 3.186 ns, and every other mode and corner passes. On the partition of run
  `swr_port_group_eco_8`, `make scan_shift_group xcheck_group` passed at 70048bb: both chains of 2,473 flops flush
  0011, and no control output of the partition's netlist is unknown after reset (4,800 samples); `xcheck_top` on
  the top's RTL passed at 7410747 (2,450 samples). The scripts that read the top's layout have not run on it since run 7.
- `make -k signoff` ran in one clean checkout in two pieces: from an empty build folder at 7007d8d, the partition
  to its views in 4 h 49 min on 8 threads (run `swr_port_group_eco_6`), and then at 8c18c60, whose partition inputs
  are the same, the top from placement to GDS and both `signoff run`s in 5 h 26 min (run `swr_top_route_11`), with
  its detailed router on seven threads for 3 h 24 min. It ended with exit 2 at the top's sign-off, and the own
  checks, simulations and hand-off views that followed in the same recipe were not run. They are now
  prerequisites of `signoff`, so that `-k` runs them after a failing sign-off. The whole command needs more than
  one working day on this machine.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, permutation traffic | 200 Mbit/s on every link | 200.0 Mbit/s (`link_mbps_min`) | `make bench_top`, ec1a9d7 |
| Header latency without contention | at most 15 cycles | 15 cycles (`header_latency_max`) | `make bench_top`, ec1a9d7 |
| Setup at 133.3 MHz, slow corner, 5% OCV, 225 ps | slack >= 0 | partition +0.112 ns (sign-off); top -2.535 ns on 637 endpoints (whole sign-off, 1,097 router violations left); top -0.913 ns on 117 endpoints on the raised estimates (`--only slack,electrical`, 3,288 router violations left) | `swr_port_group_eco_8` (70048bb, RTL of df5c6f3), `swr_top_route_11` (8c18c60, RTL of 913a5b5), `swr_top_route_14` (2e76f19, partition views of 913a5b5) |
| Hold, fast corner, 50 ps | slack >= 0 | partition +0.011 ns, top +0.026 ns in shift mode (sign-off) | `swr_port_group_eco_8`, `swr_top_route_11` |
| Flat timing across both levels, extracted | slack >= 0 in each mode and corner | func slow -3.186 ns setup; hold +0.044 ns at fast; shift mode met | `make checks_flat` on `swr_top_route_7` |
| Clock insertion delay | at most 5.1 ns | 2.954 ns slow, 1.417 ns fast (final database, extracted) | `make top_clock_final`, `swr_top_route_7` |
| Clock skew across the hierarchy | at most 0.6 ns | 0.463 ns slow, 0.262 ns fast | `make top_clock_final`, `swr_top_route_7` |
| Partition taps at both corners | within 120 ps | 34 ps slow, 27 ps fast | `make top_clock_final`, `swr_top_route_7` |
| Hold buffers | at most 10% of cell area | partition 1.43%, top 0.09% | `make checks_area` on the final databases |
| Partition utilization at the start | 52% | 52.33% | `make checks_area` |
| Channels between partitions | at most 30 um | 29.76 um, no cells inside | `make checks_area` |
| Static IR drop | 1.5% a level, 3% in all | partition 0.165% VDD, 0.362% VSS; top 0.648% VDD, 1.117% VSS; total 0.813% and 1.479% | `make checks_ir` on the sign-off parasitics |
| DRC and LVS | clean | partition clean (sign-off); top: 42 shorts in LVS, DRC 106 markers over 6 rules | `swr_port_group_eco_8`, `swr_top_route_11` |
| Cells | about 74,000 (15,000 a partition, 14,000 top) | 29,346 a partition (run eco 8) and 33,439 top (run 11) at synthesis | sign-off `synth_cells` |
| Mutants caught (sign-off) | 85% of all, 70% of control | partition 28 of 30, 20 of 20; top 25 of 30 (below the limit), 16 of 20 | `signoff run --only lock,design,bench,coverage,mutants` at each level, 43048e9 (RTL of df5c6f3) |
| Coverage (sign-off) | 90% of lines and branches | top 97.6% / 96.3%, partition 97.0% / 95.5% | the same runs, 43048e9 |
| Scan chains flushed with 0011 | every chain | 2 of 2 partition chains, 11 of 11 top chains (final netlists) | `make sims` |
| CI (`.ci/run` from a clean clone, empty HOME) | about 20 minutes | 27.6 min (1,659 s), exit 0, beside two detailed routes; the top's mutant check open (pending) | c4bfa13 |

Open items are listed in `signoff/pending`, the open points of doc/floorplan.rst, doc/verification.rst,
doc/design_review.rst and the run records. In order: the top must be built and signed off on the routed
partition of the RTL of df5c6f3, through the repair on its routed extraction (`make top_final`), since the
raised estimates leave it 0.9 ns short at sign-off. The top's detailed router leaves a few thousand violations at
its bound of ten passes (3,288 in run 14, 1,097 in run 11); the shorts lie mostly on the spine's horizontal layers
Metal3 and Metal5 (runs 16 and 17), and the antenna rounds after the router are skipped. The top's mutant check is
one mutant short. The partition has three capacitance pins open, and its hold margin at sign-off is 11 ps. A whole
`make -k signoff` takes more than a working day: the partition 4 h 31 min to its views (run eco 8), the top about
45 minutes to global route, 1 h 25 min for the first route's three passes on 7 threads and, from run 14's
figures, over 6 hours for the final route's ten.

## Tools

The project needs the tools of this machine kind, used where they lie:

- `signoff`, the sign-off command, which judges every level (`signoff help`). Only its SIGNOFF PASS counts as
  signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME`, with OpenROAD and Yosys (with `read_slang`), and the IHP SG13G2 kit in
  `$PDK_ROOT`.
- Verilator 5, Icarus Verilog, OpenSTA (`sta`), KLayout and Python 3.
- Rumur (Debian package `rumur`) for `make model`.

## Use

```sh
make ci          # the test command of CI: bench, coverage and mutants, partition flow, checks, self-tests
make place       # both levels through detailed placement
make bench       # testbench, coverage and mutants at both levels
make -k signoff  # both levels to GDS, sign-off of each, own checks and simulations, hand-off views (hours)
make handoff     # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff
make model       # Murphi models of the flow control (outside CI)
make cases       # regenerate tests/cases from the reference model
```

`.ci/run` installs what it uses and calls `make ci`. Build results go to `build/`, and each stage of the flows runs
again when the content of one of its inputs changes. The figures above come from the stages of `make -k signoff`
in a clean checkout. On a 15-core machine the partition took 4 h 49 min to its views on 8 threads, each of its
four detailed routes about 50 minutes, and the top's detailed router 3 h 24 min on 7 threads for its ten passes
(run 11; 6 h 15 min in run 14, beside the partition's flow). The top's first detailed route now stops after
three passes (about 1 h 25 min on 7 threads, run 16) and serves as the extraction for the repair on the routed top
(`make top_eco`); the second, in the flow variant `eco`, routes the repaired top to GDS (`make top_final`).

## Contents

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `swr_pkg` with `PLANES` |
| `tb/`, `model/`, `tests/cases/` | Testbench, reference model and the cases it generates, Murphi models |
| `constraints/` | SDC of each level in the modes `func` and `shift` |
| `flow/` | ORFS settings and Tcl hooks, floorplan scripts in Python, scan swap and stitching |
| `scripts/` | Floorplan, flow-log, flat timing, clock, area and IR checks, scan shift and four-state simulations |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification (`plan.rst`), interface, floorplan, verification, design review, integration notes |
| `runs/` | Table of runs and the records of runs that decided something |
