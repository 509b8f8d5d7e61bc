# Huahine-SWR

Huahine-SWR is the 16-port SpaceWire routing switch of a spacecraft data-handling chip, in IHP SG13G2 at
133.3 MHz. It routes packets among payload instruments, mass memory and the processor over sixteen SpaceWire links,
whose codecs sit at the pad ring. The block is an L-shaped top level, `swr_top`, with two bufferless crossbar
planes, sixteen wormhole arbiters and an AHB-Lite register slave in a horizontal spine, and four instances of one
hardened port-group partition, `swr_port_group`, each serving four links with its own routing table and four
input buffers of 16 virtual output queues. The design holds 20 SRAMs.

<img src="doc/images/swr_top_route.png" width="400" alt="Routed top level from its GDS: four partitions around the spine, notch at the top right">

The top level from its GDS (run `swr_top_route_7`): the four partitions, the spine between them and the notch for
the processor cluster at the top right. The routed partition is in `doc/images/swr_port_group_route.png`.

## Status

The design is **not signed off**. RTL freeze is declared at commit 913a5b5 (doc/plan.rst, RTL freeze). The figures
below come from the runs named in the table, made from an empty build folder. The partition's figures were made
twice: by the scripts of b95db16 (run `swr_port_group_eco_5`) and again from a clean checkout of 7007d8d, whose
partition flow is the same (run `swr_port_group_eco_6`), with the same result to the picosecond. The top's
sign-off figures come from the scripts of dafee42 (run `swr_top_route_7`); the top's flow has changed since, in
7007d8d and c7c80db, and has not been through sign-off again.

- Partition `swr_port_group`: clock tree, three rounds of timing repair with extracted parasitics, routing, fill,
  GDS and a whole `signoff run` in both modes at every corner, whose verdict is SIGNOFF OPEN with 28 checks passed
  (run `swr_port_group_eco_6`): setup and hold pass
  (+0.059 ns at slow, +0.044 ns at fast). Open: 3 pins 22 ps over the slew limit and one net 19 fF over the
  capacitance limit (`electrical`).
- Top `swr_top`: synthesis on the partition's final views, the H-tree of `flow/swr_top/htree.tcl`, placement,
  clock tree, global routing, two passes of detailed routing, fill, GDS and a whole `signoff run` (run
  `swr_top_route_7`). The clock targets are met on the final database, and the checks of design,
  size, placement, grid, crossings, equivalence, parasitics, corners, bench, gate-level simulation, coverage, power
  and IR drop pass. The detailed router did not converge on the spine: the flow stopped it after two passes with
  186,668 violations, so routing, LVS, antennas, electrical limits and setup (-3.231 ns at slow) stay open, as do
  the top's mutants (25 of 30, one short of the bar). Hold is met. The run's verdict is SIGNOFF FAIL with 21
  checks passed. Run again alone (`--only structure,levels`), `structure` passes and `levels` is open on the
  partition's electrical pins.
- Top routing since: the violations lay where the arbiter bands packed the cells to 84%, and about 2,100 nets
  crossed the spine's middle, 85% of its horizontal tracks, most of them buffer trees crossing up to five times.
  With the bands spread (run `swr_top_route_8`) and each tree crossing once (`split_crossings.tcl`, run
  `swr_top_route_10`), the router's first three passes leave 41,933, 22,666 and 22,785 violations instead of
  183,582 after one; 60% of what is left is on Metal2. These runs used views of the placed partition and stopped
  after detailed routing.
- Own scripts (on the runs of `swr_top_route_7`): scan shift through every chain (2 partition chains, 11 top
  chains) and the four-state reset runs pass on the final netlists. The hold-buffer, utilization, channel and IR
  checks pass. Flat timing across both levels with the extracted parasitics of both: setup at slow in the
  functional mode misses by 3.186 ns, and every other mode and corner passes.
- `make -k signoff` from a clean checkout (7007d8d) took the partition from synthesis to GDS and its views in
  4 h 49 min on 8 threads, beside the top's experiments, and reached the top's clock tree; it was stopped there,
  since the top's routing and sign-off could not end in the time the machine had left. The partition's `signoff run` was then
  run by hand in the same checkout. The command has not yet run to its end as one piece.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, permutation traffic | 200 Mbit/s on every link | 200.0 Mbit/s (`link_mbps_min`) | `make bench_top`, ec1a9d7 |
| Header latency without contention | at most 15 cycles | 15 cycles (`header_latency_max`) | `make bench_top`, ec1a9d7 |
| Setup at 133.3 MHz, slow corner, 5% OCV, 225 ps | slack >= 0 | partition +0.059 ns (sign-off); top -3.231 ns on 647 endpoints (sign-off, unfinished route) | `swr_port_group_eco_5` (b95db16) and `swr_port_group_eco_6` (7007d8d), `swr_top_route_7` (dafee42) |
| Hold, fast corner, 50 ps | slack >= 0 | partition +0.044 ns, top +0.047 ns (sign-off) | `swr_port_group_eco_5` and `_eco_6`, `swr_top_route_7` |
| Flat timing across both levels, extracted | slack >= 0 in each mode and corner | func slow -3.186 ns setup; hold +0.044 ns at fast; shift mode met | `make checks_flat` on `swr_top_route_7` |
| Clock insertion delay | at most 5.1 ns | 2.954 ns slow, 1.417 ns fast (final database, extracted) | `make top_clock_final`, `swr_top_route_7` |
| Clock skew across the hierarchy | at most 0.6 ns | 0.463 ns slow, 0.262 ns fast | `make top_clock_final`, `swr_top_route_7` |
| Partition taps at both corners | within 120 ps | 34 ps slow, 27 ps fast | `make top_clock_final`, `swr_top_route_7` |
| Hold buffers | at most 10% of cell area | partition 1.43%, top 0.09% | `make checks_area` on the final databases |
| Partition utilization at the start | 52% | 52.33% | `make checks_area` |
| Channels between partitions | at most 30 um | 29.76 um, no cells inside | `make checks_area` |
| Static IR drop | 1.5% a level, 3% in all | partition 0.165% VDD, 0.362% VSS; top 0.648% VDD, 1.117% VSS; total 0.813% and 1.479% | `make checks_ir` on the sign-off parasitics |
| DRC and LVS | clean | partition clean (sign-off); top: 609 shorts in LVS, DRC 24,991 markers over 17 rules | `swr_port_group_eco_5`, `swr_top_route_7` |
| Cells | about 74,000 (15,000 a partition, 14,000 top) | 29,563 a partition and 33,439 top at synthesis | sign-off `synth_cells` |
| Mutants caught (sign-off) | 85% of all, 70% of control | partition 28 of 30, 20 of 20; top 26 of 30, 16 of 20 | `signoff run signoff/swr_port_group.toml --only mutants`, `make bench_top` |
| Coverage (sign-off) | 90% of lines and branches | top 97.6% / 96.3%, partition 97.0% / 95.5% | `make bench_top`, `make bench_group` |
| Scan chains flushed with 0011 | every chain | 2 of 2 partition chains, 11 of 11 top chains (final netlists) | `make sims` |
| CI (`.ci/run` from a clean clone, empty HOME) | about 20 minutes | 17 min, exit 0, beside an 8-thread partition route | c7c80db |

Open items are listed in `signoff/pending`, the open points of doc/floorplan.rst, doc/verification.rst and the run
records. The largest is the top's detailed routing, which leaves 22,785 violations after three passes in its
latest form (run `swr_top_route_10`), most of them on Metal2 in the spine (doc/floorplan.rst, open points). The
top's setup, LVS, DRC, antenna and electrical misses of run `swr_top_route_7` follow from it. Then come four
electrical pins of the partition, and a `make -k signoff` that runs to its end from a clean checkout.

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
run one after another from an empty build folder. From a clean checkout the partition took 4 h 49 min to its
views on 8 threads of a 15-core machine that ran other builds beside it; each of its four detailed routes took
about 50 minutes. The command has not yet run to its end as one piece.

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
