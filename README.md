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

The partition `swr_port_group` is **signed off** (SIGNOFF PASS, runs `swr_port_group_eco_9` and, from an empty
build folder with the same figures, `swr_port_group_eco_10`); the top `swr_top` is **not** (SIGNOFF OPEN, run
`swr_top_route_23`: every miss is on the pending list). The RTL is frozen at commit df5c6f3 (doc/plan.rst, RTL
freeze). Two faults were fixed after the first freeze at 913a5b5. A port disabled and enabled again around single
headers overran its input's free list (doc/design_review.rst, T1), and after a cut by a disable the rest of the far
end's packet was taken as a new packet (T3). Since df5c6f3 the receive port discards the rest of a packet that a
disable cuts, up to the far end's next end marker (T2, T3). On that RTL the bench passes at both levels, coverage
stays at 97.6% and 96.3% (top) and 97.0% and 95.5% (partition), and the partition's mutant check passes (28 of 30),
but the top's catches 25 of 30, one short of its limit. Its proof gives each mutant 20 s of processor time on the
whole top and settles none of the five survivors, so the miss stands in `signoff/pending` as a fault of the command
(a 'tool:' row). Run twice more with signoff 1.6d (`--only mutants`, and in run 23's whole sign-off), the check kept
the same limit and result. In its place, `make mutant_proofs` proves four of them equivalent on their own module,
and the fifth is unreachable by a cycle count (doc/verification.rst, Design fault and Mutants).

The figures below come from the runs named in the table: the partition on commits up to 30d2faa (run eco 9) and
89a0daa (run eco 10), the top's run 23 on 0721efb (global route and every later stage), signed off with the sign-off
configuration of 0721efb and the pending rows of run 21 (a3d6e72 gives them run 23's figures). HEAD adds `drive_loads.tcl` to the top's repair on its routed extraction (90d2125); run
`swr_top_route_24` routes that repair and had not ended when these figures were written.

- Partition `swr_port_group` (run `swr_port_group_eco_9`, RTL of df5c6f3, commit 30d2faa): clock tree, three
  rounds of timing repair with extracted parasitics, routing with no violation left, fill, GDS and a whole
  `signoff run --record` in both modes at every corner: **SIGNOFF PASS**, 28 checks passed, none failed (frozen,
  rebuilt, levels, goals, faults and record not applicable). Setup +0.155 ns at slow, hold +0.011 ns at fast, no
  pin over the slew, capacitance or fanout limits, routing, antenna, DRC, LVS, IR drop, bench, coverage,
  gate-level simulation, equivalence, mutants (28 of 30, 20 of 20) and the rest pass. The last repair round splits
  the loads of the nets whose extracted capacitance stays over its target (`flow/swr_port_group/split_loads.tcl`,
  19 buffers). The partition's hold margin at fast is 11 ps. Run `swr_port_group_eco_10` built the partition again
  from an empty build folder in 2 h 17 min on ten threads, and its whole sign-off gave SIGNOFF PASS with every
  figure of run eco 9.
- Top `swr_top` (run `swr_top_route_23`, on the views of run `swr_port_group_eco_10`, RTL of df5c6f3): the spine of
  714.42 um (die 8.56 mm2), global routes that leave 65% of Metal2 to the cells' pins and hold back 20% of Metal3
  and Metal4 and 15% of Metal5 (`flow/swr_top/grt_layers.tcl`), global route with no overflow, its repair (-1.177 ns
  at slow, TNS -2.3 ns, hold +0.078 ns), a first detailed route of two passes (28,491 and 9,576 violations, run 22:
  34,188 and 17,739), the repair on its extraction (-1.699 ns extracted, -0.200 ns in its own view), a final detailed
  route of six passes (37,672 ... 1,225 violations in 1 h 07 min on 14 threads; run 22: 3,556 in 2 h 58 min; the
  flow's bound is ten passes, set to six on the command line), fill, GDS and a whole `signoff run --record` in both
  modes at every corner: **SIGNOFF OPEN** with 23 checks passed, not signed off. Setup misses by 1.626 ns at slow on
  19 of 3,779 endpoints (TNS -3.629 ns; run 21: -5.650 ns on 362) and meets typical (+1.736 ns); hold passes at every
  corner in both modes (+0.053 ns at fast). 3.59 ns of the worst path lie in one gate that drives 386 fF on a net the
  global route took 630 um east and back across the spine's middle; 10 pins are over the slew limit and 4 over the
  capacitance limit at slow, on that net, one like it and their neighbours. Open besides: routing (1,123 violations
  over 12 rules; run 21: 8,677), antenna (251 nets; the rounds after the router are skipped at its bound), LVS (49
  shorts, among them VDD with VSS at one cell; run 21: 205), DRC (214 markers over 7 rules, 128 of them M2.b; run 21:
  1,328) and mutants (25 of 30, the 'tool:' row). The cells that legalisation moved about 700 um in runs 21 to 23
  are repair_design's buffers on the register slave's nets to the die's edges, placed over a partition where no row
  is (runs/swr_top_route_23.rst).
- Own scripts on run 23's layout: flat timing across both levels (`make checks_flat`) misses setup at slow in func
  by 1.625 ns (TNS -3.435 ns) and meets every other mode and corner (hold +0.011 ns at fast, inside the partition);
  clock insertion 2.720 ns at slow and 1.257 ns at fast, skew 0.557 ns and 0.355 ns, partition taps within 12.8 ps
  and 3.8 ps (`make checks_clock`); hold buffers 0.04% of the top's cell area and 0.98% of the partition's,
  utilization at the start 52.32%, both channels 29.76 um with no cell inside (`make checks_area`); static drop
  (`make checks_ir`) 0.301% (VDD) and 0.344% (VSS) at the top, 0.131% and 1.258% in the partition, 0.432% and 1.603%
  in all. The scan shift through all 11 top chains and both partition chains, and the four-state reset runs of the
  RTL and of both netlists (no unknown control output), pass (`make sims`).
- Earlier whole sign-offs of the top: run `swr_top_route_21` (old spine, 9,140 router violations left):
  SIGNOFF OPEN, 23 passed, setup -5.650 ns; run `swr_top_route_20`: SIGNOFF FAIL, 21 passed, setup -7.254 ns; run
  `swr_top_route_11` (RTL of 913a5b5, ten passes, 1,097 left): SIGNOFF FAIL, 22 passed, setup -2.535 ns. Run
  `swr_top_route_22` (taller spine, 50% of Metal2 held back) was routed to GDS with 3,556 violations; only its
  partial sign-off ran (records in runs/).
- `make -k signoff` ran in this build folder from empty, in one checkout: the partition to its views and sign-off
  (run eco 10), the top to GDS (run 23; the make was stopped and started again twice, for the new global route
  inputs and for the final route's bound, and continued from its stamps), and the own checks and simulations. Its
  top sign-off was run by hand with `--record`. With the final route's bound at six passes the top took 2 h 15 min
  from synthesis to GDS (its stages on six threads, its detailed routes on fourteen). The flow's own bound (ten passes) and the antenna rounds after the router
  have not yet run on the top; run `swr_top_route_24` runs them.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, permutation traffic | 200 Mbit/s on every link | 200.0 Mbit/s (`link_mbps_min`) | `make bench_top`, ec1a9d7 |
| Header latency without contention | at most 15 cycles | 15 cycles (`header_latency_max`) | `make bench_top`, ec1a9d7 |
| Setup at 133.3 MHz, slow corner, 5% OCV, 225 ps | slack >= 0 | partition +0.155 ns (sign-off); top -1.626 ns on 19 of 3,779 endpoints (whole sign-off, 1,225 router violations left after six passes), 3.59 ns of it in one gate on a detoured net | `swr_port_group_eco_9` (30d2faa, RTL of df5c6f3) and `_eco_10` (89a0daa), `swr_top_route_23` (0721efb, partition views of eco 10) |
| Hold, fast corner, 50 ps | slack >= 0 | partition +0.011 ns, top +0.053 ns (sign-off) | `swr_port_group_eco_9` and `_eco_10`, `swr_top_route_23` |
| Flat timing across both levels, extracted | slack >= 0 in each mode and corner | func slow -1.625 ns setup (TNS -3.435 ns); hold +0.011 ns at fast; shift mode met | `make checks_flat` on `swr_top_route_23` |
| Clock insertion delay | at most 5.1 ns | 2.720 ns slow, 1.257 ns fast (both levels flat, extracted) | `make checks_clock`, `swr_top_route_23` |
| Clock skew across the hierarchy | at most 0.6 ns | 0.557 ns slow, 0.355 ns fast (run 21: 0.428 and 0.300) | `make checks_clock`, `swr_top_route_23` |
| Partition taps at both corners | within 120 ps | 12.8 ps slow, 3.8 ps fast | `make checks_clock`, `swr_top_route_23` |
| Hold buffers | at most 10% of cell area | partition 0.98%, top 0.04% | `make checks_area` on the final databases of runs eco 10 and 23 |
| Partition utilization at the start | 52% | 52.32% | `make checks_area`, run eco 10 |
| Channels between partitions | at most 30 um | 29.76 um, no cells inside | `make checks_area`, run 23 |
| Static IR drop | 1.5% a level, 3% in all | partition 0.131% VDD, 1.258% VSS; top 0.301% VDD, 0.344% VSS; total 0.432% and 1.603% | `make checks_ir` on the sign-off parasitics of runs eco 10 and 23 |
| DRC and LVS | clean | partition clean (sign-off); top: LVS 49 shorts, DRC 214 markers over 7 rules (128 of M2.b, 33 of M4.b, 27 of M5.b and the rest) | `swr_port_group_eco_9` and `_eco_10`, `swr_top_route_23` |
| Cells | about 74,000 (15,000 a partition, 14,000 top) | 29,346 a partition and 33,439 top at synthesis | sign-off `synth_cells`, runs eco 10 and 23 |
| Mutants caught (sign-off) | 85% of all, 70% of control | partition 28 of 30, 20 of 20; top 25 of 30 (below the limit; four survivors proved equivalent by `make mutant_proofs`), 16 of 20 | whole sign-off of runs eco 10 and 23 (RTL of df5c6f3) |
| Coverage (sign-off) | 90% of lines and branches | top 97.6% / 96.3%, partition 97.0% / 95.5% | the same runs, 43048e9 |
| Scan chains flushed with 0011 | every chain | 2 of 2 partition chains, 11 of 11 top chains (final netlists) | `make scan_shift_group` on run eco 10, `make scan_shift_top` on run 23 |
| CI (`.ci/run` from a clean clone, empty HOME) | about 20 minutes | 20.9 min (1,253 s), exit 0; the top's mutant check open (pending) | a87d7ae |

Open items are listed in `signoff/pending`, the open points of doc/floorplan.rst, doc/verification.rst,
doc/design_review.rst and the run records. The top's open problems are the spine's last routing violations and two
detoured nets. With the spine sized for its buses (run 22) and 65% of Metal2 left to the cells' pins at global
route (run 23), six final passes leave 1,225 violations, half of them on Metal2, and sign-off counts 1,123 routing
violations, 214 DRC markers and 49 LVS shorts on them. The antenna rounds after the router are skipped while it stops
at its bound. The setup, slew and capacitance misses lie on two nets of plane 0 that the global route took 630 um
east and back across the spine's middle; the repair on the routed extraction now buffers such nets at their drivers
(`drive_loads.tcl`), and run `swr_top_route_24` routes it with the flow's own bound and the antenna rounds. The
partition's hold margin at sign-off is 11 ps. A whole `make -k signoff` from an empty build folder takes about
2 h 20 min for the partition (run eco 10), 2 h 15 min for the top to GDS with six final passes (run 23), about
45 minutes for the top's sign-off and 20 for the partition's, and about 10 minutes for the own checks.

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
