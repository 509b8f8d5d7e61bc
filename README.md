# Huahine-SWR

Huahine-SWR is the 16-port SpaceWire routing switch of a spacecraft data-handling chip, in IHP SG13G2 at
133.3 MHz. It routes packets among payload instruments, mass memory and the processor over sixteen SpaceWire links,
whose codecs sit at the pad ring. The block is an L-shaped top level, `swr_top`, with two bufferless crossbar
planes, sixteen wormhole arbiters and an AHB-Lite register slave in a horizontal spine, and four instances of one
hardened port-group partition, `swr_port_group`, each serving four links with its own routing table and four
input buffers of 16 virtual output queues. The design holds 20 SRAMs.

<img src="doc/images/swr_top_route.png" width="400" alt="Routed top level from its GDS: four partitions around the spine, notch at the top right">

The top level from its GDS (run `swr_top_route_25`, RTL of 5dd0ca9, the final route's ten passes): the four
partitions, the spine between them and the notch for the processor cluster at the top right. The routed partition
is in `doc/images/swr_port_group_route.png` (run `swr_port_group_eco_13`).

## Status

The partition `swr_port_group` is **signed off**: run `swr_port_group_eco_13`, with the antenna diodes below, has
SIGNOFF PASS. The top `swr_top` is **not** signed off, and its figures below are still those of run
`swr_top_route_25`, laid out on the partition of run eco 11, before the diodes: its GDS holds that partition. The
top's run `swr_top_route_26` on the partition with the diodes was stopped in the last of its final route's ten
passes, which was falling more slowly than run 25's (below). The RTL is frozen at commit 5dd0ca9 (doc/plan.rst,
RTL freeze), and both levels were laid out again from it in an empty build folder. Against the earlier freeze at df5c6f3 it mends three faults, each with a testbench
section that fails on the earlier RTL (doc/verification.rst): a packet of only an end marker could be overtaken by
the next packet's header in the input buffer's fast path; an output left a packet that a disable cut after its
header without an end, and now transmits an EEP once the port is enabled again; and a write answered ERROR across a
short core reset could still take effect, because the core acted on the request before the bus side had seen the
reset. `hresetn` is now timed as an AHB-Lite input, with recovery and removal checked at the slave's registers;
only the path into its reset synchroniser keeps the 20 ns bound (constraints/swr_top.func.sdc). It meets both at
the top's sign-off. Every ECO of both levels is a stage of the flow that these layouts ran. The scripts in
`flow/swr_top/studies/` are trials outside the flow, the build and CI, each with its run record, and each runs at
the commit that added it: `via_columns.py` at f02aed8, `spine_crossings.py` at 9c52d71, `detours.tcl` at ba80dbb
and `route_end.tcl` at 23e6026.

The partition's flow now puts an antenna diode beside each SRAM input, each gate that an SRAM drives and each gate
behind a partition input (`flow/antenna/block_diodes.tcl`, doc/floorplan.rst). The sign-off command's antenna check
is `check_antennas` on the routed database, which reads an SRAM (and, at the top, the partition) by its LEF alone,
and it passed the partition of 358271d, whose GDS breaks the technology LEF's ratio inside the SRAM of port 2 at
`B_ADDR[0]` (236 on Metal3 against 200). `make checks_antenna` stands in for it: a stricter copy of the kit's antenna
deck, built at run time, on each level's GDS with the macros' metal and gates (`scripts/check_antenna_gds.py`). This
is a 'tool:' row in `signoff/pending`.

The figures below come from the runs named in the table: the partition's run eco 13 (RTL of 5dd0ca9, flow of
685a8c1) and the top's run 25 (RTL and constraints of 5dd0ca9 and
2d6b059, flow of ba80dbb), which was laid out on the views of the partition's run eco 11, before the diodes. The
partition's outline and pins are unchanged; the top has not been signed off on the views of run eco 13, and the
flat, clock and drop figures below are still those of runs eco 11 and 25.

- Partition `swr_port_group` (run `swr_port_group_eco_13`, RTL of 5dd0ca9): run eco 12's first three routing rounds
  (from an empty build folder, 1,131 diodes of the flow's procedure), then its last round again with a repair that
  judges each net it changes by that net's own global route instead of a placement estimate, which had read some
  long nets at half their routed wire: run eco 12's sign-off missed setup by 22 ps on a path where its repair read
  +0.076 ns (runs/swr_port_group_eco_13.rst). The last round's detailed route of every net ends with no violation
  (52 minutes on eight threads). Whole `signoff run --record`: **SIGNOFF PASS**, 28 checks passed; setup +0.127 ns
  at slow, hold +0.032 ns at fast; routing, antenna, DRC, LVS, IR drop, bench, coverage (97.1% of lines, 95.4% of
  branches), gate-level simulation, equivalence and mutants (28 of 30, all 20 control mutants; the two survivors in
  the spare register) pass. `make checks_antenna_group` passes on its GDS, SRAMs included: no gate over 220, two at
  200.8 inside the SRAM of port 0; the same check on the first detailed route of 358271d's flow finds two gates at
  235.0 on Metal3 inside the SRAM of port 2, beside its `B_ADDR[0]` pin (runs/swr_port_group_eco_12.rst). The
  outline is 1253.76 x 1258.74 um, as in run eco 11. The scan shift through both chains and the four-state reset
  run of its netlist pass.
- Top `swr_top`, run `swr_top_route_25` (views of the partition's run eco 11): every global route now holds back 5% of Metal4
  instead of 20%, because the vertical routes beside the planes had detoured up to 630 um for tracks
  (runs/swr_top_trial_detours.rst). Global route with no overflow, -0.202 ns at slow after its repair (run 23:
  -1.177 ns); the repair on the first route's extraction from -0.484 ns (run 23: -1.699 ns) to +0.169 ns in its own
  view; the final route's ten passes (the flow's bound) leave 125 violations (run 23: 1,225 after six). Its whole
  `signoff run --record` (commit 66764dd's configuration) is **SIGNOFF FAIL** with 22 checks passed: setup
  -0.230 ns at slow on 5 of 3,786 endpoints (TNS -0.659 ns; run 23: -1.626 ns on 19), hold +0.045 ns at fast,
  118 routing violations, 12 DRC markers and 10 LVS shorts (run 23: 1,123, 214 and 49), 239 antenna nets, 2 pins
  over the slew limit on `test_mode`, and the crossings check failed on a flop name in the configuration, which
  23e6026 mends (an `--only crossings` run then passes). The routing misses lie at about twenty places and further
  router passes do not clear them (runs/swr_top_trial_route_end.rst, doc/floorplan.rst, Open points). The antenna
  rounds that the bounded route skips are a stage of their own (`route_antenna.tcl`), which runs none by default:
  on run 25 two rounds took the antenna nets to none and the router's violations from 125 to 384. `make handoff`
  writes both levels' GDS, LEF, Liberty, netlist, SPEF and SDC from these layouts; the top's Liberty sessions read
  the sign-off's slack at each corner.
- Mutants: the top's check catches 25 of 30 on the RTL of 5dd0ca9 with the testbench of 77ad713 (in run 25's
  sign-off and in `--only` runs), below its limit of 85%. Its proof gives each mutant 20 s of processor time on the
  whole top and settles none of the five survivors, so the miss stands in `signoff/pending` as a fault of the
  command (a 'tool:' row). Four of the five are proved equivalent on their own modules by `make mutant_proofs` (it
  passes on this RTL); the fifth is unreachable by a cycle count (doc/verification.rst, Mutants). The top's coverage
  is 97.6% of lines and 96.1% of branches on this RTL.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, permutation traffic | 200 Mbit/s on every link | 200.0 Mbit/s (`link_mbps_min`) | sign-off bench, RTL of 5dd0ca9 (run eco 13) |
| Header latency without contention | at most 15 cycles | 15 cycles (`header_latency_max`) | sign-off bench, RTL of 5dd0ca9 (run eco 13) |
| Setup at 133.3 MHz, slow corner, 5% OCV, 225 ps | slack >= 0 | partition +0.127 ns at sign-off; top -0.230 ns on 5 of 3,786 endpoints at sign-off (run 23: -1.626 ns on 19) | `swr_port_group_eco_13` (RTL of 5dd0ca9), `swr_top_route_25` (RTL of 5dd0ca9) |
| Hold, fast corner, 50 ps | slack >= 0 | partition +0.032 ns, top +0.045 ns (`hresetn` removal at the slave) at sign-off | `swr_port_group_eco_13`, `swr_top_route_25` |
| Flat timing across both levels, extracted | slack >= 0 in each mode and corner | func slow -0.233 ns setup (TNS -0.796 ns); hold +0.020 ns at fast; shift mode met | `make checks_flat` on `swr_top_route_25` |
| Clock insertion delay | at most 5.1 ns | 2.687 ns slow, 1.199 ns fast (both levels flat, extracted) | `make checks_clock`, `swr_top_route_25` |
| Clock skew across the hierarchy | at most 0.6 ns | 0.571 ns slow, 0.313 ns fast (run 23: 0.557 and 0.355) | `make checks_clock`, `swr_top_route_25` |
| Partition taps at both corners | within 120 ps | 19.7 ps slow, 5.1 ps fast | `make checks_clock`, `swr_top_route_25` |
| Hold buffers | at most 10% of cell area | partition 0.69%, top 0.09% | `check_area.py` on the final database of run eco 13, `make checks_area` on run 25 |
| Partition utilization at the start | 52% | 51.9% (`floorplan.py`); 52.20% by `check_area.py` | runs eco 11 and 12 |
| Channels between partitions | at most 30 um | 29.76 um, no cells inside | `make checks_area`, run 25 |
| Static IR drop | 1.5% a level, 3% in all | partition 0.153% VDD, 0.350% VSS; top 0.455% VDD, 0.341% VSS; total 0.608% and 0.691% | `make checks_ir` on the sign-off parasitics of runs eco 11 and 25 |
| DRC and LVS | clean | partition clean (sign-off of run eco 13); top: DRC 12 markers (9 of M2.b, 2 of M2.a, 1 of M3.b), LVS 10 shorts (run 23: 214 and 49) | `swr_port_group_eco_13`, `swr_top_route_25` |
| Antenna ratio in the GDS, macros' metal and gates included | at most 200 (technology LEF; 220 may stand in the strict copy of the kit's deck) | partition: no gate over 220, two at 200.8 on Metal3 inside an SRAM stand (run eco 12: none over 200; 358271d's flow: 2 gates at 235.0 on Metal3 inside an SRAM); top: not run | `make checks_antenna_group` on runs eco 13 and 12 |
| Cells | about 74,000 (15,000 a partition, 14,000 top) | 29,402 a partition and 33,441 top at synthesis (RTL of 5dd0ca9) | sign-off `synth_cells`, runs eco 11 and 25 |
| Mutants caught (sign-off) | 85% of all, 70% of control | partition 28 of 30, all control mutants; top 25 of 30 (below the limit, 'tool:' row), 16 of 20 | run eco 13's sign-off (partition), run 25's sign-off and `--only` runs (top), RTL of 5dd0ca9 and the testbench of 77ad713 |
| Coverage (sign-off) | 90% of lines and branches | partition 97.1% / 95.4%, top 97.6% / 96.1% | run eco 13's sign-off (partition), `--only` runs (top), RTL of 5dd0ca9 and the testbench of 77ad713 |
| Scan chains flushed with 0011 | every chain | 2 of 2 partition chains, 11 of 11 top chains (final netlists) | `make scan_shift_group` on run eco 13, `make scan_shift_top` on run 25 |
| CI (`.ci/run` from a clean clone, empty HOME) | about 20 minutes | 21.7 min (1,300 s), passed, beside the top's detailed route | f7e3935 |

Open items are listed in `signoff/pending`, the open points of doc/floorplan.rst, doc/verification.rst,
doc/design_review.rst and the run records. In the partition, `make checks_antenna_group` lets two gates stand at
200.8 on Metal3 inside the SRAM of port 0, beside its A_DIN[8] pin, within the 220 that the strict deck allows;
run eco 12's layout had none over 200.

The top's open problems, after run 25's sign-off:

- Routing: 118 violations, 12 DRC markers and 10 LVS shorts at about twenty places of three kinds, which more
  router passes do not clear: one register net from `link_running[0]` that the global router sent up partition 0's
  edge on TopMetal1, a cluster of plane 0 placed at 90% density, and Metal2 beside three of the spine's clock
  buffers (runs/swr_top_trial_route_end.rst). Each needs a change before detailed routing: a global route that
  keeps the net off the partition's edge, a lower density there at placement, and room at those clock buffers.
- Setup -0.230 ns at slow on 5 endpoints behind small gates that drive long nets in the planes; the repair on the
  first route's extraction read them as met.
- Antenna: 239 nets, since the antenna rounds are skipped while the route is bounded. Run on the bounded route
  (`make top_route_antenna TOP_ANTENNA_ROUNDS=2`), they clear them at the cost of 259 more routing violations, so
  they wait for a route without the misses above.
- Slew on `test_mode` at two partition diodes (2.907 ns against 2.507 ns): the flow's port buffering skips an input
  under case analysis, so it has no input buffer.
- The top's mutant figure is a 'tool:' row.
- The top's layout on the partition with the diodes (run `swr_top_route_26`, runs/swr_top_route_26.rst) was
  placed, routed and repaired on the views of run eco 12, whose abstract obstructs 0.96 um more at the left edge
  than eco 13's and whose pins are the same, and is to take eco 13's GDS and views for its GDS and sign-off. Its
  final route held 759 violations after nine of its ten passes, against run 25's 170, 782 of the 958 after the
  sixth in 150 x 100 um of plane 0, the cluster of the routing problem above, whose cells cover 75% of that box.
  Its repair on the first route's extraction read -0.022 ns in its own view (run 25: +0.169 ns). It has no GDS,
  sign-off or `make checks_antenna_top`; the top's layout that the chip would take is still run
  25's, whose partitions lack the diodes.
- The top's repair on the routed extraction (`flow/swr_top/eco.tcl`) now runs the router's antenna repair before
  the final route (run 26: 514 diodes for 271 nets over the ratio less 30% on the first route's wires), since the
  bounded final route skips the stock antenna rounds. Its effect on the antenna count at sign-off has not been
  measured.

A whole `make -k signoff` from an empty build folder takes about 2 h 20 min for the partition on an otherwise idle
machine (run eco 10; 3 h 23 min in run eco 11 and 3 h 47 min in run eco 12 beside other runs), about 1 h 10 min for the top to its final route,
1 h 30 min for the final route's ten passes (run 25), about 50 minutes for the top's sign-off and the partition's
each, about 10 minutes for the own checks, and 19 minutes for the partition's strict antenna check on four
threads (`make checks_antenna_group`; the top's has not run).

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
make checks_antenna # antenna ratios of each level's GDS with the macros' metal and gates (strict deck)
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
(`make top_final`). `TOP_ROUTE_LAST_PASS` bounds that route (the flow's default is ten passes, which run 25
ran; runs 21 to 23 ran six), and `make top_route_antenna TOP_ANTENNA_ROUNDS=N` runs up to N of the antenna
rounds that the bounded route skips (none by default).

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
