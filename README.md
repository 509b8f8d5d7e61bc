# Huahine-SWR

Huahine-SWR is the 16-port SpaceWire routing switch of a spacecraft data-handling chip, in IHP SG13G2 at
133.3 MHz. It routes packets among payload instruments, mass memory and the processor over sixteen SpaceWire links,
whose codecs sit at the pad ring. The block is an L-shaped top level, `swr_top`, with two bufferless crossbar
planes, sixteen wormhole arbiters and an AHB-Lite register slave in a horizontal spine, and four instances of one
hardened port-group partition, `swr_port_group`, each serving four links with its own routing table and four
input buffers of 16 virtual output queues. The design holds 20 SRAMs.

<img src="doc/images/swr_top_place.png" width="360" alt="Placed top level: four partitions around the spine, notch at the top right">

The placed top level (run `swr_top_place_7`): the four partitions in blue, the spine between them, and the notch
for the processor cluster at the top right.

## Status

Both levels are placed at full size on their designed floorplans, with scan chains stitched. The partition has
also been taken through its clock tree and routing to a GDS with no router violation (run `swr_port_group_route_3`),
and a first sign-off run of it was stopped before its DRC, drop, gate-level, RTL-match and mutant checks had
finished. It misses setup by 0.719 ns at the slow corner with sign-off's parasitics and has slew and capacitance
misses (`signoff/pending`). The top has not been through its clock tree or routing. The design is **not signed
off**. The RTL testbench passes all eleven runs at both levels.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, permutation traffic | 200 Mbit/s on every link | 200.0 Mbit/s (`link_mbps_min`) | bench `workload`, 1e67478 |
| Header latency without contention | at most 15 cycles | 14 cycles (`header_latency_max`) | bench `latency`, 1e67478 |
| Setup at 133.3 MHz, slow corner, 5% OCV, 225 ps | slack >= 0 after routing | partition routed -0.719 ns (sign-off parasitics); placed -0.184 ns (partition), -0.062 ns (top), estimates | `swr_port_group_route_4`, `swr_port_group_place_4` (9f03a29), `swr_top_place_7` |
| Hold, fast corner, 50 ps | slack >= 0 | partition routed +0.007 ns (sign-off); top +0.083 ns placed with ideal clocks, estimate | `swr_port_group_route_4`, `swr_top_place_7` |
| Clock insertion delay | at most 5.1 ns | not built | |
| Clock skew across the hierarchy | at most 0.6 ns | not built | |
| Partition taps at both corners | within 120 ps | not built | |
| Hold buffers | at most 10% of cell area | not built | |
| Partition utilization at the start | 52% | 52.3% | `swr_port_group_place_3` |
| CI (`.ci/run` from a clean clone) | about 20 minutes | 14 min 40 s, exit 0 | b3d77bc |
| Channels between partitions | at most 30 um | 29.76 um | `swr_top_place_7` |
| Static IR drop | 1.5% a level, 3% in all | partition 6.0 mV on VSS (0.5%), the flow's own estimate; sign-off's check not finished | `swr_port_group_route_3` |
| Cells | about 74,000 (15,000 a partition, 14,000 top) | 137,000 logic cells (26,412 a partition, 31,352 top) | `runs/size_planes.rst` |
| Mutants caught (sign-off) | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 control | `signoff --only mutants` in CI, 3dadaae |
| Coverage | 90% of lines and branches | not run | |

The top's placed figures rest on views of the partition placed from the RTL before commit 1e67478, whose fix added
one flop and a comparator to the input buffer. Open items are listed in the open points of doc/floorplan.rst and
doc/verification.rst. The largest are the size of both levels against the plan, the link budgets of
the two levels, which leave 25 ps for the top's edge strip, and everything from the clock tree on.

## Tools

The project needs the tools of this machine kind, used where they lie:

- `signoff`, the sign-off command, which judges every level (`signoff help`). Only its SIGNOFF PASS counts as
  signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME`, with OpenROAD and Yosys (with `read_slang`), and the IHP SG13G2 kit in
  `$PDK_ROOT`.
- Verilator 5, Icarus Verilog, KLayout and Python 3.
- Rumur (Debian package `rumur`) for `make model`.

## Use

```sh
make ci          # the test command of CI: bench and mutants, partition flow, checks, early sign-off
make place       # both levels through detailed placement
make bench       # testbench and mutants at both levels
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
| `scripts/` | Floorplan, scan and flow-log checks |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification (`plan.rst`), interface, floorplan, verification, design review, integration notes |
| `runs/` | Table of runs and the records of runs that decided something |
