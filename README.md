# Huahine-SWR

Huahine-SWR is the 16-port SpaceWire routing switch of a spacecraft data-handling chip, in IHP SG13G2 at
133.3 MHz. It routes packets among payload instruments, mass memory and the processor over sixteen SpaceWire links,
whose codecs sit at the pad ring. The block is an L-shaped top level, `swr_top`, with two bufferless crossbar
planes, sixteen wormhole arbiters and an AHB-Lite register slave in a horizontal spine, and four instances of one
hardened port-group partition, `swr_port_group`, each serving four links with its own routing table and four
input buffers of 16 virtual output queues. The design holds 20 SRAMs.

<img src="doc/images/swr_top_route.png" width="400" alt="Routed top level from its GDS: four partitions around the spine, notch at the top right">

The top level from its GDS (run `swr_top_route_23`, RTL of df5c6f3): the four partitions, the spine between them and the notch for
the processor cluster at the top right. The routed partition is in `doc/images/swr_port_group_route.png` (run
`swr_port_group_eco_8`; run eco 9 differs from it by 19 buffers).

## Status

The partition `swr_port_group` is **signed off** (SIGNOFF PASS, run `swr_port_group_eco_11`); the top `swr_top` is
**not**. The RTL is frozen at commit 5dd0ca9 (doc/plan.rst, RTL freeze), and both levels were laid out again from
it in an empty build folder. Against the earlier freeze at df5c6f3 it mends three faults, each with a testbench
section that fails on the earlier RTL (doc/verification.rst): a packet of only an end marker could be overtaken by
the next packet's header in the input buffer's fast path; an output left a packet that a disable cut after its
header without an end, and now transmits an EEP once the port is enabled again; and a write answered ERROR across a
short core reset could still take effect, because the core acted on the request before the bus side had seen the
reset. `hresetn` is now timed as an AHB-Lite input, with recovery and removal checked at the slave's registers;
only the path into its reset synchroniser keeps the 20 ns bound (constraints/swr_top.func.sdc).

The figures below come from the runs named in the table: the partition's run eco 11 (RTL of 5dd0ca9, its flow
unchanged since run eco 9) and the top's run 25 (RTL and constraints of 5dd0ca9 and 2d6b059, flow of ba80dbb) as far
as it had come when they were written, and the top's last whole sign-off, run 23, on the RTL of df5c6f3 and its
layout.

- Partition `swr_port_group` (run `swr_port_group_eco_11`, RTL of 5dd0ca9): from an empty build folder to its views
  in 3 h 23 min on ten threads, four routing rounds each ending with no violation, fill, GDS and a whole
  `signoff run --record`: **SIGNOFF PASS**, 28 checks passed, none failed. Setup +0.053 ns at slow, hold +0.020 ns
  at fast, no pin over the slew, capacitance or fanout limits; routing, antenna, DRC, LVS, IR drop, bench, coverage
  (97.1% of lines, 95.4% of branches), gate-level simulation, equivalence and mutants (27 of 30, all control
  mutants) pass. With the testbench of 77ad713, whose end-marker section covers every input and output pair, the
  partition's mutant check catches 28 of 30, the two survivors in the spare register (`--only` run). The outline
  grew to 1253.76 x 1258.74 um with the repairs' cells. The scan shift through both chains and the four-state reset
  run of its netlist pass.
- Top `swr_top`, run `swr_top_route_25` (views of run eco 11): every global route now holds back 5% of Metal4
  instead of 20%, because the vertical routes beside the planes had detoured up to 630 um for tracks
  (runs/swr_top_trial_detours.rst). Global route with no overflow and 94 nets detoured by more than 100 um (the
  register slave's nets round the partitions), -0.202 ns at slow after its repair (run 23: -1.177 ns), hold
  +0.083 ns, recovery and removal met; a first detailed route of two passes (27,720 and 10,750 violations); the
  repair on its extraction from -0.484 ns (run 23: -1.699 ns) to +0.169 ns at slow and +0.051 ns of hold in its own
  view. Its final route of six passes had left 2,150 violations after its fourth (run 23: 2,868) when these
  figures were written; its last passes, fill, GDS, sign-off and own checks were still running
  (runs/swr_top_route_25.rst), so the layout of the current RTL has no top-level sign-off yet.
- Top `swr_top`, run `swr_top_route_23` (RTL of df5c6f3, views of run eco 10, commit 0721efb), the last whole
  `signoff run --record` of the top: **SIGNOFF OPEN** with 23 checks passed. Setup -1.626 ns at slow on 19 of 3,779
  endpoints (TNS -3.629 ns), on two nets that the global route had detoured across the spine's middle; hold +0.053 ns;
  routing 1,123 violations, DRC 214 markers, LVS 49 shorts and antenna 251 nets at the final route's remaining
  violations after six passes; 10 pins over the slew limit and 4 over the capacitance limit on the detoured nets.
  Its own scripts: flat timing -1.625 ns at slow in func, clock insertion 2.720 ns, skew 0.557 ns, IR drop 0.432% and
  1.603% in all, scan shift and four-state runs pass.
- Mutants: the top's check catches 25 of 30 on the RTL of 5dd0ca9 with the testbench of 77ad713 (`--only` run;
  24 of 30 before the output-cut section covered every output), below its limit of 85%. Its proof gives each mutant
  20 s of processor time on the whole top and settles none of the five survivors, so the miss stands in
  `signoff/pending` as a fault of the command (a 'tool:' row). The five are those of the RTL of df5c6f3, four of
  which `make mutant_proofs` proves equivalent on their own modules (it passes on this RTL); the fifth is
  unreachable by a cycle count (doc/verification.rst, Mutants). The top's coverage is 97.6% of lines and 96.1% of
  branches on this RTL.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, permutation traffic | 200 Mbit/s on every link | 200.0 Mbit/s (`link_mbps_min`) | sign-off bench, RTL of 5dd0ca9 (run eco 11) |
| Header latency without contention | at most 15 cycles | 15 cycles (`header_latency_max`) | sign-off bench, RTL of 5dd0ca9 (run eco 11) |
| Setup at 133.3 MHz, slow corner, 5% OCV, 225 ps | slack >= 0 | partition +0.053 ns (sign-off); top: run 25 +0.169 ns in its repair's own view (not signed off), run 23 -1.626 ns on 19 of 3,779 endpoints at sign-off (RTL of df5c6f3) | `swr_port_group_eco_11` (RTL of 5dd0ca9), `swr_top_route_25` (ba80dbb), `swr_top_route_23` (0721efb) |
| Hold, fast corner, 50 ps | slack >= 0 | partition +0.020 ns (sign-off); top: run 25 +0.051 ns in its repair's own view, run 23 +0.053 ns at sign-off | `swr_port_group_eco_11`, `swr_top_route_25`, `swr_top_route_23` |
| Flat timing across both levels, extracted | slack >= 0 in each mode and corner | func slow -1.625 ns setup (TNS -3.435 ns); hold +0.011 ns at fast; shift mode met | `make checks_flat` on `swr_top_route_23` |
| Clock insertion delay | at most 5.1 ns | 2.720 ns slow, 1.257 ns fast (both levels flat, extracted) | `make checks_clock`, `swr_top_route_23` |
| Clock skew across the hierarchy | at most 0.6 ns | 0.557 ns slow, 0.355 ns fast (run 21: 0.428 and 0.300) | `make checks_clock`, `swr_top_route_23` |
| Partition taps at both corners | within 120 ps | 12.8 ps slow, 3.8 ps fast | `make checks_clock`, `swr_top_route_23` |
| Hold buffers | at most 10% of cell area | partition 0.98%, top 0.04% | `make checks_area` on the final databases of runs eco 10 and 23 |
| Partition utilization at the start | 52% | 51.9% (`floorplan.py`); 52.32% by `make checks_area` on run eco 10 | run eco 11, run eco 10 |
| Channels between partitions | at most 30 um | 29.76 um, no cells inside | `make checks_area`, run 23 |
| Static IR drop | 1.5% a level, 3% in all | partition 0.131% VDD, 1.258% VSS; top 0.301% VDD, 0.344% VSS; total 0.432% and 1.603% | `make checks_ir` on the sign-off parasitics of runs eco 10 and 23 |
| DRC and LVS | clean | partition clean (sign-off); top: LVS 49 shorts, DRC 214 markers over 7 rules (128 of M2.b, 33 of M4.b, 27 of M5.b and the rest) on run 23's layout | `swr_port_group_eco_11`, `swr_top_route_23` |
| Cells | about 74,000 (15,000 a partition, 14,000 top) | 29,402 a partition (RTL of 5dd0ca9) and 33,439 top (RTL of df5c6f3) at synthesis | sign-off `synth_cells`, runs eco 11 and 23 |
| Mutants caught (sign-off) | 85% of all, 70% of control | partition 28 of 30, all control mutants; top 25 of 30 (below the limit, 'tool:' row), 16 of 20 | `--only` runs on the RTL of 5dd0ca9 and the testbench of 77ad713 |
| Coverage (sign-off) | 90% of lines and branches | partition 97.1% / 95.4%, top 97.6% / 96.1% | `--only` runs on the RTL of 5dd0ca9 and the testbench of 77ad713 |
| Scan chains flushed with 0011 | every chain | 2 of 2 partition chains, 11 of 11 top chains (final netlists) | `make scan_shift_group` on run eco 11, `make scan_shift_top` on run 23 |
| CI (`.ci/run` from a clean clone, empty HOME) | about 20 minutes | 20.9 min (1,253 s), exit 0; the top's mutant check open (pending) | a87d7ae |

Open items are listed in `signoff/pending`, the open points of doc/floorplan.rst, doc/verification.rst,
doc/design_review.rst and the run records. The top's open problems are the spine's last routing violations and the
sign-off of its new layout. Run 23's six final passes left 1,225 violations, half of them on Metal2, and sign-off
counted 1,123 routing violations, 214 DRC markers and 49 LVS shorts on them; the antenna rounds after the router are
skipped while it stops at its bound. Run 25 removes the detours that cost run 23 its setup, slew and capacitance
misses, at the price of more Metal4 violations after the first route's second pass. The top's mutant figure is a
'tool:' row. The partition's hold margin at sign-off is 20 ps. A whole `make -k signoff` from an empty build folder
takes about 2 h 20 min for the partition on an otherwise idle machine (run eco 10; 3 h 23 min in run eco 11 beside
other runs), about 1 h 10 min for the top to its final route and 1 h 10 min for a final route of six passes
(runs 23 and 25), about 45 minutes for the top's sign-off and 50 for the partition's, and about 10 minutes for the own
checks.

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
again when the content of one of its inputs changes. The figures above come from the stages of `make -k signoff`'s
targets in a clean checkout, run one level at a time. On a 15-core machine the partition took 2 h 17 min from an
empty build folder to its views on 10 threads, each of its four routing rounds 24 to 40 minutes (run
`swr_port_group_eco_10`). The top's first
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
