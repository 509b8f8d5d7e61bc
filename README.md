# Huahine-SWR

Huahine-SWR is the 16-port SpaceWire routing switch of a spacecraft data-handling chip, in IHP SG13G2 at
133.3 MHz. It routes packets among payload instruments, mass memory and the processor over sixteen SpaceWire links,
whose codecs sit at the pad ring. The block is an L-shaped top level, `swr_top`, with two bufferless crossbar
planes, sixteen wormhole arbiters and an AHB-Lite register slave in a horizontal spine, and four instances of one
hardened port-group partition, `swr_port_group`, each serving four links with its own routing table and four
input buffers of 16 virtual output queues. The design holds 20 SRAMs.

<img src="doc/images/swr_top_route.png" width="400" alt="Routed top level from its GDS: four partitions around the spine, notch at the top right">

The top level from its GDS (run `swr_top_route_23`): the four partitions, the spine between them and the notch for
the processor cluster at the top right. The routed partition is in `doc/images/swr_port_group_route.png` (run
`swr_port_group_eco_8`; run eco 9 differs from it by 19 buffers).

## Status

The partition `swr_port_group` is **signed off** (SIGNOFF PASS, run `swr_port_group_eco_9`); the top `swr_top` is
**not** (SIGNOFF OPEN, run `swr_top_route_21`: every miss is on the pending list). The RTL is frozen at commit df5c6f3 (doc/plan.rst, RTL freeze). Two
faults were fixed after the first freeze at 913a5b5. A port disabled and enabled again around single headers
overran its input's free list (doc/design_review.rst, T1), and after a cut by a disable the rest of the far end's
packet was taken as a new packet (T3). Since df5c6f3 the receive port discards the rest of a packet that a disable
cuts, up to the far end's next end marker (T2, T3). On that RTL the bench passes at both levels, coverage stays at
97.6% and 96.3% (top) and 97.0% and 95.5% (partition), and the partition's mutant check passes (28 of 30), but the
top's catches 25 of 30, one short of its limit. Its proof gives each mutant 20 s of processor time on the whole top
and settles none of the five survivors, so the miss stands in `signoff/pending` as a fault of the command (a
'tool:' row). Run again with signoff 1.6d (`--only mutants`), the check kept the same limit and result. In its place, `make mutant_proofs` proves four of them equivalent on their own module, and the fifth
is unreachable by a cycle count (doc/verification.rst, Design fault and Mutants).

The figures below come from the runs named in the table: the partition on commits up to 30d2faa, the top's run 21
on commits 7242214 to 4fbca5f, signed off with the configuration of 9c04213. HEAD adds the two-column via stacks of f02aed8 and a spine
of 714.42 um instead of 521.64 um (9c52d71, 68ffafa). Run `swr_top_route_22` routed that floorplan to GDS; its whole
sign-off had not run when these figures were written (runs/swr_top_route_22.rst).

- Partition `swr_port_group` (run `swr_port_group_eco_9`, RTL of df5c6f3, commit 30d2faa): clock tree, three
  rounds of timing repair with extracted parasitics, routing with no violation left, fill, GDS and a whole
  `signoff run --record` in both modes at every corner: **SIGNOFF PASS**, 28 checks passed, none failed (frozen,
  rebuilt, levels, goals, faults and record not applicable). Setup +0.155 ns at slow, hold +0.011 ns at fast, no
  pin over the slew, capacitance or fanout limits, routing, antenna, DRC, LVS, IR drop, bench, coverage,
  gate-level simulation, equivalence, mutants (28 of 30, 20 of 20) and the rest pass. The last repair round splits
  the loads of the nets whose extracted capacitance stays over its target (`flow/swr_port_group/split_loads.tcl`,
  19 buffers). The partition's hold margin at fast is 11 ps.
- Top `swr_top` (run `swr_top_route_21`, on the routed views of run `swr_port_group_eco_9`, RTL of df5c6f3):
  placement with repeaters every 900 um, clock tree, global route with no overflow (+0.110 ns at slow, hold
  +0.086 ns at fast), a first detailed route of two passes (31,148 violations), the repair on its extraction
  (`eco.tcl`: -1.181 ns extracted, +0.136 ns and hold +0.065 ns in its own view, 518 cells new, resized or moved),
  a second global route that leaves 43 gcells of the spine over, a final detailed route of six passes (9,140
  violations left; the flow's bound is ten passes, set to six on the command line so that the run and its sign-off
  end within the working day), fill, GDS and a whole `signoff run --record` in both modes at every corner:
  **SIGNOFF OPEN** with 23 checks passed, not signed off. Setup misses by 5.650 ns at slow on 362 of 3,779 endpoints (TNS
  -1,137 ns) and by 0.583 ns at typical, on the spine's detoured wires (`rebuffer8249` drives 1,021 fF); hold passes
  at every corner in both modes (+0.038 ns at fast). 70 pins are over the slew limit and 11 over the capacitance
  limit at slow. Open besides: routing (8,677 violations over 14 rules, against 15,665 in run 20), antenna (198
  nets; the rounds after the router are skipped at its bound), LVS (205 shorts, against 1,140, among them VDD with VSS at
  one cell; no fault at the partitions' edges), DRC (1,328 markers over 9 rules, 784 of them M2.b, against 5,397) and mutants (25 of 30, the 'tool:' row). `macros` and
  `levels`, open in run 20, pass on the routed abstract of run eco 9. The route took 4 h 38 min on 14 threads, and
  its markers lie in the spine, 30% of them under the TopMetal1 straps' via stacks (runs/swr_top_route_21.rst).
- Own scripts on run 21's layout: hold buffers 0.04% of the top's cell area and 0.98% of the partition's,
  utilization at the start 52.32%, both channels 29.76 um with no cell inside (`make checks_area`); static drop
  (`make checks_ir`) 0.271% (VDD) and 0.311% (VSS) at the top, 0.131% and 1.258% in the partition, 0.402% and
  1.569% in all. The scan shift through all 11 top
  chains and the four-state reset run of the top's netlist (2,450 samples, no unknown control output) pass. Flat timing
  (`make checks_flat`) misses setup at slow in func by 5.650 ns (TNS -1,132 ns) and meets every other mode and
  corner; the clock figures pass (`make checks_clock`).
- Top `swr_top`, run `swr_top_route_22` (HEAD's floorplan, partition views of run eco 9): the spine is sized for
  the horizontal buses at 60% of the Metal3 and Metal5 tracks at its busiest cut, where run 21's routed wires took
  82% (2,033 crossings, `flow/swr_top/studies/spine_crossings.py`), and the global routes hold back 20% of Metal3 and
  15% of Metal5. The die grows from 8.08 to 8.56 mm2. Global route has no overflow (-0.050 ns at slow after its
  repair, hold +0.079 ns), the first route leaves 34,188 and 17,739 violations after its two passes (run 21: 52,590
  and 31,148), and the repair on its extraction reaches +0.081 ns from -0.702 ns. The final route's passes leave
  41,250, 18,315, 17,226, 5,868, 4,090 and 3,556 violations (run 21: 60,516, 32,227, 32,440, 15,116, 11,073 and
  9,140), half of them on Metal2, in 2 h 58 min on 14 threads (run 21: 4 h 38 min). A partial sign-off on its GDS
  (`--only slack,electrical`) reads setup -0.149 ns at slow on 3 of 3,779 endpoints (run 21: -5.650 ns on 362),
  hold +0.057 ns, 8 pins over the slew limit (worst 2.564 ns against 2.507) and none over the capacitance limit.
  The whole sign-off and the own scripts have not yet run on it.
- Earlier whole sign-offs of the top: run `swr_top_route_20` (three final passes, 32,347 router violations left):
  SIGNOFF FAIL, 21 passed, setup -7.254 ns; run `swr_top_route_11` (RTL of 913a5b5, ten passes, 1,097 left):
  SIGNOFF FAIL, 22 passed, setup -2.535 ns (records in runs/).
- `make -k signoff` has not run end to end in one checkout. Its pieces ran in clean checkouts: the partition to its
  views in 4 h 31 min on 8 threads from an empty build folder (run `swr_port_group_eco_8`), and the top from
  global placement to GDS in 4 h 44 min (run 20, final route bound at three passes). The own checks, simulations,
  property checks and hand-off views are prerequisites of `signoff`, so that `-k` runs them after a failing
  sign-off. With the flow's bound of ten final passes (about seven and a half hours on 14 threads, run 21) the whole
  command needs more than one working day on this machine. A `make -k signoff` in a clean clone (build folder
  under /var/cache), restarted from its stamps, has built the partition to its GDS and views, and the top, restarted
  at 68ffafa, has reached its first detailed route.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, permutation traffic | 200 Mbit/s on every link | 200.0 Mbit/s (`link_mbps_min`) | `make bench_top`, ec1a9d7 |
| Header latency without contention | at most 15 cycles | 15 cycles (`header_latency_max`) | `make bench_top`, ec1a9d7 |
| Setup at 133.3 MHz, slow corner, 5% OCV, 225 ps | slack >= 0 | partition +0.155 ns (sign-off); top -5.650 ns on 362 of 3,779 endpoints (whole sign-off, 9,140 router violations left after six passes); the top's repair reached +0.136 ns in its own view on the extraction of its first route | `swr_port_group_eco_9` (30d2faa, RTL of df5c6f3), `swr_top_route_21` (7242214 to 4fbca5f, partition views of eco 9) |
| Hold, fast corner, 50 ps | slack >= 0 | partition +0.011 ns, top +0.038 ns (sign-off) | `swr_port_group_eco_9`, `swr_top_route_21` |
| Flat timing across both levels, extracted | slack >= 0 in each mode and corner | func slow -5.650 ns setup (TNS -1,132 ns); hold +0.011 ns at fast; shift mode met | `make checks_flat` on `swr_top_route_21` |
| Clock insertion delay | at most 5.1 ns | 2.876 ns slow, 1.361 ns fast (both levels flat, extracted) | `make checks_clock`, `swr_top_route_21` |
| Clock skew across the hierarchy | at most 0.6 ns | 0.428 ns slow, 0.300 ns fast | `make checks_clock`, `swr_top_route_21` |
| Partition taps at both corners | within 120 ps | 42.4 ps slow, 26.2 ps fast | `make checks_clock`, `swr_top_route_21` |
| Hold buffers | at most 10% of cell area | partition 0.98%, top 0.04% | `make checks_area` on the final databases of runs eco 9 and 21 |
| Partition utilization at the start | 52% | 52.32% | `make checks_area`, run eco 8 |
| Channels between partitions | at most 30 um | 29.76 um, no cells inside | `make checks_area`, run 21 |
| Static IR drop | 1.5% a level, 3% in all | partition 0.131% VDD, 1.258% VSS; top 0.271% VDD, 0.311% VSS; total 0.402% and 1.569% | `make checks_ir` on the sign-off parasitics of runs eco 9 and 21 |
| DRC and LVS | clean | partition clean (sign-off); top: LVS 205 shorts, DRC 1,328 markers over 9 rules (784 of M2.b, 270 of M4.b, 138 of M5.b and the rest) | `swr_port_group_eco_9`, `swr_top_route_21` |
| Cells | about 74,000 (15,000 a partition, 14,000 top) | 29,346 a partition and 33,439 top at synthesis | sign-off `synth_cells`, runs eco 9 and 21 |
| Mutants caught (sign-off) | 85% of all, 70% of control | partition 28 of 30, 20 of 20; top 25 of 30 (below the limit; four survivors proved equivalent by `make mutant_proofs`), 16 of 20 | whole sign-off of runs eco 9 and 21 (RTL of df5c6f3), 94c7a3b |
| Coverage (sign-off) | 90% of lines and branches | top 97.6% / 96.3%, partition 97.0% / 95.5% | the same runs, 43048e9 |
| Scan chains flushed with 0011 | every chain | 2 of 2 partition chains, 11 of 11 top chains (final netlists) | `make scan_shift_group` on run eco 9, `make scan_shift_top` on run 21 |
| CI (`.ci/run` from a clean clone, empty HOME) | about 20 minutes | 20.9 min (1,253 s), exit 0; the top's mutant check open (pending) | a87d7ae |

Open items are listed in `signoff/pending`, the open points of doc/floorplan.rst, doc/verification.rst,
doc/design_review.rst and the run records. The top's open problem is the spine's routing. In run 21 the
horizontal buses filled 82% of the spine's Metal3 and Metal5 tracks at its busiest cut, and after six final passes
9,030 of the router's 9,140 violations lay in the spine, with the setup, slew, capacitance, LVS and DRC misses on
those wires. Run 22's taller spine and narrower via stacks leave 32 to 63% fewer violations after each pass, and
Metal2, where the cells' pins crowd, now holds half of the 3,556 left after six passes. Its whole sign-off is the
next step. The antenna rounds after the router are skipped while it stops at its bound. The partition's hold margin at
sign-off is 11 ps. A whole `make -k signoff` takes more than a working day: the partition 4 h 31 min to its views
(run eco 8), the top about an hour to global route and its repair, 52 minutes for the first route's two passes
(its first pass shared the processors) and 10 minutes for the repair on 14 threads (run 22), and about three
hours for the final route's six passes.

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
in a clean checkout. On a 15-core machine the partition took 2 h 17 min from an empty build folder to its views on
10 threads, each of its four routing rounds 24 to 40 minutes (run `swr_port_group_eco_10`). The top's first
detailed route stops after two passes (16 minutes on 14 threads, run 23) and serves as the extraction for the
repair on the routed top (`make top_eco`); the second, in the flow variant `eco`, routes the repaired top to GDS
(`make top_final`). `TOP_ROUTE_LAST_PASS` bounds that route (the flow's default is ten passes); runs 21 to 23 ran
six.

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
