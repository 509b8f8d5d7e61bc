# Huahine-SWR

Huahine-SWR is the 16-port SpaceWire routing switch of a spacecraft data-handling chip, in IHP SG13G2 at
133.3 MHz. It routes packets among payload instruments, mass memory and the processor over sixteen SpaceWire links,
whose codecs sit at the pad ring. The block is an L-shaped top level, `swr_top`, with two bufferless crossbar
planes, sixteen wormhole arbiters and an AHB-Lite register slave in a horizontal spine, and four instances of one
hardened port-group partition, `swr_port_group`, each serving four links with its own routing table and four
input buffers of 16 virtual output queues. The design holds 20 SRAMs.

<img src="doc/images/swr_top_route.png" width="400" alt="Routed top level from its GDS: four partitions around the spine, notch at the top right">

The top level from its GDS (run `swr_top_route_20`): the four partitions, the spine between them and the notch for
the processor cluster at the top right. The routed partition is in `doc/images/swr_port_group_route.png` (run
`swr_port_group_eco_8`; run eco 9 differs from it by 19 buffers).

## Status

The partition `swr_port_group` is **signed off** (SIGNOFF PASS, run `swr_port_group_eco_9`); the top `swr_top` is
**not**. The RTL is frozen at commit df5c6f3 (doc/plan.rst, RTL freeze). Two faults were fixed after the first
freeze at 913a5b5. A port disabled and enabled again around single headers overran its input's free list
(doc/design_review.rst, T1), and after a cut by a disable the rest of the far end's packet was taken as a new
packet (T3). Since df5c6f3 the receive port discards the rest of a packet that a disable cuts, up to the far end's
next end marker (T2, T3). On that RTL the bench passes at both levels, coverage stays at 97.6% and 96.3% (top) and
97.0% and 95.5% (partition), and the partition's mutant check passes (28 of 30), but the top's catches 25 of 30,
one short of its limit. Its proof gives each mutant 20 s of processor time on the whole top and settles none of the
five survivors, so the miss stands in `signoff/pending` as a fault of the command (a 'tool:' row). In its place,
`make mutant_proofs` proves four of them equivalent on their own module, and the fifth is unreachable by a cycle
count (doc/verification.rst, Design fault and Mutants). The top was built on the routed partition of run eco 8 to GDS and signed off as a whole on this RTL for
the first time (run `swr_top_route_20`): SIGNOFF FAIL. A build of the top at HEAD on run eco 9's views (run
`swr_top_route_21`) went through the repair on its routed extraction (+0.136 ns in the repair's own view) into its
final route. A first start of that route was stopped half way through its fourth pass; the second, with the
flow's bound of ten passes, had 6,935 violations left after nine (passes of 26 to 84 minutes on 14 threads) when
this status was written, and its GDS and sign-off had not run. The figures come from the runs named in the table,
on commits up to 30d2faa (partition) and 8a30b79
(top; its figures are of run 20 on 99ca27a with da228d2). Run 21's figures, on commits 7242214 to 4fbca5f, are in
its record.

- Partition `swr_port_group` (run `swr_port_group_eco_9`, RTL of df5c6f3, commit 30d2faa): clock tree, three
  rounds of timing repair with extracted parasitics, routing with no violation left, fill, GDS and a whole
  `signoff run --record` in both modes at every corner: **SIGNOFF PASS**, 28 checks passed, none failed (frozen,
  rebuilt, levels, goals, faults and record not applicable). Setup +0.155 ns at slow, hold +0.011 ns at fast, no
  pin over the slew, capacitance or fanout limits, routing, antenna, DRC, LVS, IR drop, bench, coverage,
  gate-level simulation, equivalence, mutants (28 of 30, 20 of 20) and the rest pass. The last repair round now
  splits the loads of the nets whose extracted capacitance stays over its target (`flow/swr_port_group/
  split_loads.tcl`, 19 buffers); run eco 8 had left 3 pins over the limit (worst 308.3 fF against 300). Run eco 9
  is the last round of run eco 8 made again on three threads in a copy of its build folder; the partition's hold
  margin at fast is 11 ps.
- Top `swr_top` (run `swr_top_route_20`, commit 99ca27a with da228d2, on the routed views of run
  `swr_port_group_eco_8`, RTL of df5c6f3): placement with repeaters every 900 um, clock tree, global route with no
  overflow (-0.057 ns at slow, hold +0.087 ns at fast), a first detailed route of three passes (29,993
  violations), the repair on its extraction (`eco.tcl`: -0.811 ns extracted, +0.202 ns and hold +0.065 ns in its
  own view, 469 cells new, resized or moved), a second global route that leaves 42 gcells of the spine one track
  over, a final detailed route of three passes (32,347 violations left; the flow's bound is ten passes, set to
  three on the command line so that the run and its sign-off ended within the working day), fill, GDS and a whole
  `signoff run --record` in both modes at every corner. The verdict is SIGNOFF FAIL with 21 checks passed. Setup misses by 7.254 ns at
  slow on 388 of 3,779 endpoints (TNS -1,224 ns) and by 1.984 ns at typical: behind the repaired global route's
  overflow, the router's three passes left nets of the spine's middle with wires many times their span
  (`fanout7975`, whose eight loads lie within 550 um, drives 1,516 fF). 83 pins are over the slew limit and 8 over
  the capacitance limit at slow. Hold passes at every corner in both modes. Open besides: routing (15,665 violations over 14 rules), antenna (185 nets; the rounds after the router are
  skipped at its bound), DRC (5,397 markers over 9 rules (3,867 of M2.b, 645 of M4.b, 440 of M5.b and the rest)), LVS (1,140 shorts, 58 wires
  touching the partitions' inner Metal2), mutants (25 of 30), and `levels`, since this build's partition is run eco
  8's. `macros` failed (next item), and `record` failed only on a stale pending row, since removed. Lock, design,
  size, placement, crossings, grid, structure, bench, equivalence, RTL, coverage, clocks, constraints,
  exceptions, SDC, gate-level simulation, power, IR drop and goals pass.
- The `macros` check of run 20 found that the layout carried the abstract of the placed partition's views
  (obstructions from x 10.08 to 1,242.24 um) instead of the routed one's (1.775 to 1,243.825 um), since the
  floorplan starts from the database written at synthesis. Commit 16125e3 writes that database again at every
  floorplan, and run 21's floorplan read the routed abstract. Its global route then stopped with GRT-0229 (an edge
  usage underflow in the repair's incremental global route) after the flow's antenna repair had lifted segments of
  169 nets to higher layers. The antenna repair at global route now adds diodes alone (4fbca5f), and the stage
  then reads +0.110 ns at slow and hold +0.086 ns at fast with no overflow, against -0.057 ns in run 20.
- Own scripts on run 20's layout: scan shift through every chain (2 partition chains of 2,473 flops, 11 top
  chains) and the four-state reset run of the top's netlist (2,450 samples, no unknown control output) pass; hold
  buffers are 0.05% of the top's cell area and 0.98% of the partition's, utilization at the start 52.32%, both
  channels 29.76 um with no cell inside. Flat timing of both levels with the sign-off parasitics of each (`make checks_flat`): setup
  at slow in func -7.194 ns, every other mode and corner met, hold +0.011 ns at fast; clock insertion 2.864 ns,
  skew 0.422 ns and taps within 24 ps at slow (`make checks_clock`). Static drop (`make checks_ir`) passes: 0.435% (VDD) and 1.776% (VSS) in all; the
  partition's VSS at 1.258%, up from 0.362% in run 7's check, lies at the end of one Metal1 rail (y 510.3 um, x 753
  to 782 um), 29 um beyond the last TopMetal1 strap, where clock buffers beside the SRAM of port 3 gather. On the partition of run eco 9, `make scan_shift_group
  xcheck_group` passed (both chains flush 0011; 4,800 samples, no unknown output).
- Earlier whole sign-off of the top: run `swr_top_route_11` (RTL of 913a5b5, ten router passes, 1,097 violations
  left): SIGNOFF FAIL, 22 passed, setup -2.535 ns at slow on 637 endpoints (records in runs/). Trials since then
  (runs 12 to 19) raised the estimates' wire capacitance to the extraction's (2e76f19), added the repair on the
  routed extraction (`eco.tcl`), kept global routes off TopMetal1 over the partitions (ed862f3) and bounded wires
  at 900 um between repeaters (7c4df17); each is in its run record.
- `make -k signoff` has not run end to end in one checkout. Its pieces ran in clean checkouts: the partition to its
  views in 4 h 31 min on 8 threads from an empty build folder (run `swr_port_group_eco_8`), and the top from
  global placement to GDS in 4 h 44 min (run 20, final route bound at three passes); the top's ten router passes
  took 3 h 24 min on seven threads in run 11. The own checks, simulations and hand-off views are prerequisites of
  `signoff`, so that `-k` runs them after a failing sign-off. The whole command needs more than one working day on
  this machine. A `make -k signoff` in a clean clone of a87d7ae, at nice 19 beside run 21's final route, had
  synthesized, placed and routed the partition (2,034,704 um of wire and no violation, the same as in the build of
  run eco 8 on the same eight threads) and repaired it once when this status was written; it goes on from its
  stamps and has not yet ended.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, permutation traffic | 200 Mbit/s on every link | 200.0 Mbit/s (`link_mbps_min`) | `make bench_top`, ec1a9d7 |
| Header latency without contention | at most 15 cycles | 15 cycles (`header_latency_max`) | `make bench_top`, ec1a9d7 |
| Setup at 133.3 MHz, slow corner, 5% OCV, 225 ps | slack >= 0 | partition +0.155 ns (sign-off); top -7.254 ns on 388 of 3,779 endpoints (whole sign-off, 32,347 router violations left after three passes); the top's repair reached +0.202 ns in its own view on the extraction of its first route | `swr_port_group_eco_9` (30d2faa, RTL of df5c6f3), `swr_top_route_20` (99ca27a and da228d2, partition views of eco 8) |
| Hold, fast corner, 50 ps | slack >= 0 | partition +0.011 ns, top +0.069 ns (sign-off) | `swr_port_group_eco_9`, `swr_top_route_20` |
| Flat timing across both levels, extracted | slack >= 0 in each mode and corner | func slow -7.194 ns setup (TNS -1,214 ns); hold +0.011 ns at fast; shift mode met | `make checks_flat` on `swr_top_route_20` |
| Clock insertion delay | at most 5.1 ns | 2.864 ns slow, 1.344 ns fast (both levels flat, extracted) | `make checks_clock`, `swr_top_route_20` |
| Clock skew across the hierarchy | at most 0.6 ns | 0.422 ns slow, 0.296 ns fast | `make checks_clock`, `swr_top_route_20` |
| Partition taps at both corners | within 120 ps | 24.0 ps slow, 13.1 ps fast | `make checks_clock`, `swr_top_route_20` |
| Hold buffers | at most 10% of cell area | partition 0.98%, top 0.05% | `make checks_area` on the final databases of runs eco 8 and 20 |
| Partition utilization at the start | 52% | 52.32% | `make checks_area`, run eco 8 |
| Channels between partitions | at most 30 um | 29.76 um, no cells inside | `make checks_area`, run 20 |
| Static IR drop | 1.5% a level, 3% in all | partition 0.131% VDD, 1.258% VSS; top 0.304% VDD, 0.518% VSS; total 0.435% and 1.776% | `make checks_ir` on the sign-off parasitics of runs eco 8 and 20 |
| DRC and LVS | clean | partition clean (sign-off); top: LVS 1,140 shorts and 58 wires on the partitions' inner Metal2, DRC 5,397 markers over 9 rules (3,867 of M2.b, 645 of M4.b, 440 of M5.b and the rest) | `swr_port_group_eco_9`, `swr_top_route_20` |
| Cells | about 74,000 (15,000 a partition, 14,000 top) | 29,346 a partition and 33,439 top at synthesis | sign-off `synth_cells`, runs eco 9 and 20 |
| Mutants caught (sign-off) | 85% of all, 70% of control | partition 28 of 30, 20 of 20; top 25 of 30 (below the limit), 16 of 20 | whole sign-off of runs eco 9 and 20 (RTL of df5c6f3) |
| Coverage (sign-off) | 90% of lines and branches | top 97.6% / 96.3%, partition 97.0% / 95.5% | the same runs, 43048e9 |
| Scan chains flushed with 0011 | every chain | 2 of 2 partition chains, 11 of 11 top chains (final netlists) | `make scan_shift_group` on run eco 9, `make scan_shift_top` on run 20 |
| CI (`.ci/run` from a clean clone, empty HOME) | about 20 minutes | 20.9 min (1,253 s), exit 0; the top's mutant check open (pending) | a87d7ae |

Open items are listed in `signoff/pending`, the open points of doc/floorplan.rst, doc/verification.rst,
doc/design_review.rst and the run records. In order: run 21's final route must end and its GDS be signed off as a
whole. That route still had 6,935 violations after nine of its ten passes, each pass removing only 8 to 18% of
them: after pass 7, shorts on Metal2 (2,304), Metal5 (1,623), Metal3 (1,124) and Metal4 (860) and 982 spacing
violations on Metal2, and the repair's new repeaters left 43
gcells of the spine over at global route, where the router's detours made the worst paths of run 20; the spine's
horizontal capacity is the top's open physical problem. The antenna rounds after the router are skipped while it stops at its bound. The top's mutant check is one mutant short. The
partition's hold margin at sign-off is 11 ps. A whole `make -k signoff` takes more than a working day: the
partition 4 h 31 min to its views (run eco 8), the top about 45 minutes to global route, 32 minutes for the first
route's two passes and 25 minutes for the repair on 14 threads (run 21), and for the final route's ten passes
about seven and a half hours on 14 threads (run 21: nine passes in 6 h 35 min), more than a working day with its
sign-off.

## Tools

The project needs the tools of this machine kind, used where they lie:

- `signoff`, the sign-off command, which judges every level (`signoff help`). Only its SIGNOFF PASS counts as
  signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME`, with OpenROAD and Yosys (with `read_slang`), and the IHP SG13G2 kit in
  `$PDK_ROOT`.
- Verilator 5, Icarus Verilog, OpenSTA (`sta`), KLayout and Python 3.
- Rumur (Debian package `rumur`) for `make model`.
- SymbiYosys (`sby`) with Yices 2 and Yosys's ABC for `make mutant_proofs`.

## Use

```sh
make ci             # the test command of CI: bench, coverage and mutants, partition flow, checks, self-tests
make place          # both levels through detailed placement
make bench          # testbench, coverage and mutants at both levels
make -k signoff     # both levels to GDS, sign-off of each, own checks and simulations, hand-off views (hours)
make handoff        # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff
make mutant_proofs  # property checks of the top's mutant survivors, on their own modules
make model          # Murphi models of the flow control (outside CI)
make cases          # regenerate tests/cases from the reference model
```

`.ci/run` installs what it uses and calls `make ci`. Build results go to `build/`, and each stage of the flows runs
again when the content of one of its inputs changes. The figures above come from the stages of `make -k signoff`
in a clean checkout. On a 15-core machine the partition took 4 h 49 min to its views on 8 threads, each of its
four detailed routes about 50 minutes, and the top's detailed router 3 h 24 min on 7 threads for its ten passes
(run 11; 6 h 15 min in run 14, beside the partition's flow). The top's first detailed route now stops after
two passes (32 minutes on 14 threads, run 21) and serves as the extraction for the repair on the routed top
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
