# Huahine-SWR

Huahine-SWR is the 16-port SpaceWire routing switch of a spacecraft data-handling chip, in IHP SG13G2 at
133.3 MHz. It routes packets among payload instruments, mass memory and the processor over sixteen SpaceWire links,
whose codecs sit at the pad ring. The block is an L-shaped top level, `swr_top`, with two bufferless crossbar
planes, sixteen wormhole arbiters and an AHB-Lite register slave in a horizontal spine, and four instances of one
hardened port-group partition, `swr_port_group`, each serving four links with its own routing table and four
input buffers of 16 virtual output queues. The design holds 20 SRAMs.

<img src="doc/images/swr_top_place.png" width="360" alt="Placed top level: four partitions around the spine, notch at the top right">

The placed top level (run `swr_top_place_7`, before the spine grew): the four partitions in blue, the spine between them, and the notch
for the processor cluster at the top right.

## Status

The design is **not signed off**, and RTL freeze is **not declared**: the top's routing asks for an RTL change.

- Partition `swr_port_group`: clock tree, routing, two rounds of timing repair with extracted parasitics, fill and
  GDS, and a whole `signoff run` at both corners in both modes (run `swr_port_group_eco_4`, commit 69b0aa8). Its
  DRC, LVS, IR drop, gate-level, equivalence, crossings and coverage checks pass. Open: setup at the slow corner
  misses by 74 ps on 8 endpoints, and 5 slew and 4 capacitance pins are over their limits (`signoff/pending`).
- Top `swr_top`: built from synthesis on the partition's repaired views, with its own H-tree
  (`flow/swr_top/htree.tcl`), through global routing (runs `swr_top_route_1` to `_3`). The clock targets are met
  at placement parasitics. Setup misses by 0.89 ns at the slow corner on requests that cross the spine to a far
  arbiter. The plan keeps a spare cycle for a spine register there, and that RTL change is the next work. Detailed
  routing was stopped in its first pass, which takes about two hours, so the top has no GDS or sign-off run yet.
  The spine grew to 521.64 um for the 1,860 nets across it, and the die to 8.08 mm2.
- Own scripts: scan shift through every chain and the four-state reset run pass on the partition's final netlist
  and on the placed top. Flat timing, clock, area and IR checks have run only on the top's clock-tree database with
  estimated parasitics; their real runs need the routed top.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, permutation traffic | 200 Mbit/s on every link | 200.0 Mbit/s (`link_mbps_min`) | bench `workload`, 0ca723b |
| Header latency without contention | at most 15 cycles | 14 cycles (`header_latency_max`) | bench `latency`, 0ca723b |
| Setup at 133.3 MHz, slow corner, 5% OCV, 225 ps | slack >= 0 after routing | partition -0.074 ns (sign-off, 8 endpoints); top -0.890 ns at global route | `swr_port_group_eco_4` (69b0aa8), `swr_top_route_3` |
| Hold, fast corner, 50 ps | slack >= 0 | partition met (sign-off); top +0.037 ns at global route | `swr_port_group_eco_4`, `swr_top_route_3` |
| Clock insertion delay | at most 5.1 ns | 3.235 ns slow, 1.904 ns fast (placement parasitics) | `swr_top_route_3` |
| Clock skew across the hierarchy | at most 0.6 ns | 0.451 ns slow, 0.410 ns fast (placement parasitics) | `swr_top_route_3` |
| Partition taps at both corners | within 120 ps | 5 ps slow, 3 ps fast | `swr_top_route_3` |
| Hold buffers | at most 10% of cell area | partition 0.87% (first routing); top not measured on its final database | `checks_area` on route 3 |
| Partition utilization at the start | 52% | 52.3% | `swr_port_group_place_3` |
| CI (`.ci/run` from a clean clone) | about 20 minutes | 16 min 44 s, exit 0, with coverage, mutants and the self-tests | c947f82 |
| Channels between partitions | at most 30 um | 29.76 um, no rows left in them | `swr_top_route_3` |
| Static IR drop | 1.5% a level, 3% in all | partition: sign-off's `ir` passes; top: 0.85% VDD, 0.47% VSS on the clock-tree database, estimate | `swr_port_group_eco_4`; `checks_ir` on a copy |
| Cells | about 74,000 (15,000 a partition, 14,000 top) | 137,000 logic cells (26,412 a partition, 31,352 top) | `runs/size_planes.rst` |
| Mutants caught (sign-off) | 26 of 30, 14 of 20 control | partition 28 of 30, 20 of 20; top 26 of 30, 17 of 20 | 0ca723b, 937877b |
| Coverage (sign-off) | 90% of lines and branches | top 97.5% / 96.2%, partition 96.9% / 95.4% | 937877b |
| Scan chains flushed with 0011 | every chain | 2 of 2 partition chains (routed netlist), 11 of 11 top chains (placed netlist) | `make scan_shift_group scan_shift_top` |

Open items are listed in `signoff/pending`, the open points of doc/floorplan.rst, doc/verification.rst and the run
records. The largest are the spine register on far requests (an RTL change), the top's detailed routing and
sign-off, the partition's last 74 ps and its slew and capacitance pins, the size of both levels against the plan,
and the link budgets of the two levels, which leave 25 ps for the top's edge strip.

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
again when the content of one of its inputs changes.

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
